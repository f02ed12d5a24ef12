#!/usr/bin/env python3
"""Top netlist of the integration trial: the block as one instance, with a top port on each of its ports."""
import argparse
import re
import sys


def block_ports(path, design):
    header = []
    with open(path) as handle:
        found = False
        for line in handle:
            if not found:
                found = re.match(rf"\s*module\s+{re.escape(design)}\b", line) is not None
                continue
            if re.match(r"\s*(wire|endmodule)\b", line):
                break
            header.append(line)
    if not found:
        sys.exit(f"trial_probe: no module {design} in {path}")
    declarations = re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", "".join(header), re.M)
    if not declarations:
        sys.exit(f"trial_probe: module {design} in {path} declares no ports")
    return declarations


def write_netlist(path, ports, design, top, instance):
    names = [name for _, _, _, name in ports]
    lines = [f"module {top} ({', '.join(names)});"]
    for direction, high, low, name in ports:
        width = f"[{high}:{low}] " if high else ""
        lines.append(f"  {direction} {width}{name};")
    connections = ",\n".join(f"    .{name}({name})" for name in names)
    lines.append(f"  {design} {instance} (\n{connections});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# Each top net joins its port to the block's pin through a negligible resistor and no capacitance.
# Without it the block's port nets are not joined to their top drivers or loads, and the timer
# drops their wire delay.
def write_ideal_parasitics(path, ports, top, instance):
    lines = [
        '*SPEF "ieee 1481-1999"', f'*DESIGN "{top}"', '*DATE ""', '*VENDOR ""', '*PROGRAM ""', '*VERSION ""',
        '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []",
        "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", "",
    ]
    for direction, high, low, name in ports:
        bits = [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)] if high else [name]
        port_side, pin_side = ("I", "O") if direction == "input" else ("O", "I")
        for bit in bits:
            lines += [f"*D_NET {bit} 0", "*CONN", f"*P {bit} {port_side}", f"*I {instance}:{bit} {pin_side}",
                      "*CAP", f"1 {bit} 0", "*RES", f"1 {bit} {instance}:{bit} 0.001", "*END", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--design", default="ec_engine")
    parser.add_argument("--top", default="ec_engine_probe")
    parser.add_argument("--instance", default="block")
    parser.add_argument("--out", required=True)
    parser.add_argument("--ideal-spef")
    args = parser.parse_args()

    ports = block_ports(args.netlist, args.design)
    write_netlist(args.out, ports, args.design, args.top, args.instance)
    print(f"{args.out}: {args.top} with the {len(ports)} ports of {args.design} on instance {args.instance}")
    if args.ideal_spef:
        write_ideal_parasitics(args.ideal_spef, ports, args.top, args.instance)
        print(f"{args.ideal_spef}: ideal top nets")


if __name__ == "__main__":
    main()
