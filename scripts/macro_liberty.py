#!/usr/bin/env python3
"""Run-time copy of a macro's Liberty view with its capacitance limits in the library's unit.

The SRAM views give max_capacitance in farads (6.4e-14) while capacitive_load_unit is the
picofarad, so OpenSTA reads a limit of almost zero. Sign-off reads 64 fF. The copy writes the
same 64 fF in picofarads, so that the flow repairs the SRAM outputs against the limit that
sign-off checks.
"""
import argparse
import re
import sys

UNITS = {"ff": 1e-15, "pf": 1e-12, "nf": 1e-9}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("copy")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    unit = re.search(r"capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)", text)
    if not unit:
        sys.exit(f"macro_liberty: no capacitive_load_unit in {args.source}")
    scale = float(unit.group(1)) * UNITS[unit.group(2).lower()]

    rewritten = 0

    def convert(match):
        nonlocal rewritten
        value = float(match.group(2))
        # a limit below a millionth of the unit can only be a value in farads
        if value >= 1e-6:
            return match.group(0)
        rewritten += 1
        return f'{match.group(1)}"{value / scale:.6g}"'

    text = re.sub(r'(max_capacitance\s*:\s*)"?([0-9.eE+-]+)"?', convert, text)
    with open(args.copy, "w") as handle:
        handle.write(text)
    print(f"macro_liberty: {rewritten} capacitance limits written in units of {scale:g} F to {args.copy}")


if __name__ == "__main__":
    main()
