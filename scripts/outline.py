#!/usr/bin/env python3
"""Outline of the block by the plan's rule, from the synthesized netlist.

Macros and cells, every flop counted as the scan flop and synthesis buffers left out (placement
rebuilds the trees), plus 0.04 mm2 for clock and hold cells, fill 62% of the core; the die is
1.5:1 and adds the core margins. With --max-die-area the die is the one of largest core, within
the die area and within 1% of the aspect ratio (the derivative's slot), on the same grid.
"""
import argparse
import collections
import math
import re

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("liberty")
parser.add_argument("--macro-area", type=float, default=93180.53, help="um2 of one SRAM macro")
parser.add_argument("--macros", type=int, default=9)
parser.add_argument("--utilization", type=float, default=0.62)
parser.add_argument("--clock-hold-um2", type=float, default=40000.0)
parser.add_argument("--scan-flop", default="sg13g2_sdfrbpq_1")
parser.add_argument("--core-left", type=float, default=4.8)
parser.add_argument("--core-bottom", type=float, default=7.56)
parser.add_argument("--site-width", type=float, default=0.48)
parser.add_argument("--row-height", type=float, default=3.78)
parser.add_argument("--aspect", type=float, default=1.5)
parser.add_argument("--max-die-area", type=float, help="um2; the die may not exceed it")
args = parser.parse_args()

text = open(args.liberty).read()
area = {match.group(1): float(match.group(2))
        for match in re.finditer(r'cell\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*area\s*:\s*([\d.]+)', text)}
masters = collections.Counter(re.findall(r"^\s*(sg13g2_\w+)\s+\\?\S+\s*\(", open(args.netlist).read(), re.M))
if not masters:
    raise SystemExit(f"{args.netlist}: no cell found")

cells = 0.0
flops = 0
buffers = 0
for master, count in masters.items():
    if master not in area:
        raise SystemExit(f"{master} has no area in {args.liberty}")
    if master.startswith("sg13g2_buf_"):
        buffers += count
        continue
    if re.match(r"sg13g2_s?df", master):
        flops += count
        cells += area[args.scan_flop] * count
    else:
        cells += area[master] * count

macros = args.macros * args.macro_area
total = cells + macros + args.clock_hold_um2
core = total / args.utilization


def core_area(die_width, die_height):
    core_height = math.floor((die_height - 2 * args.core_bottom) / args.row_height) * args.row_height
    core_width = math.floor((die_width - 2 * args.core_left) / args.site_width) * args.site_width
    return core_width, core_height


# die at the aspect ratio, height in steps of 5 um and width in steps of 10 um, core no smaller
# than the rule's
if args.max_die_area is None:
    die_height = 5 * math.floor((math.sqrt(core / args.aspect) + 2 * args.core_bottom) / 5)
    while True:
        die_width = 10 * round(args.aspect * die_height / 10)
        core_width, core_height = core_area(die_width, die_height)
        if core_width * core_height >= core:
            break
        die_height += 5
else:
    fits = []
    for die_height in range(5 * math.floor(math.sqrt(args.max_die_area / args.aspect) * 0.9 / 5),
                            5 * math.ceil(math.sqrt(args.max_die_area / args.aspect) * 1.1 / 5), 5):
        for die_width in range(10 * math.floor(args.aspect * die_height * 0.98 / 10),
                               10 * math.ceil(args.aspect * die_height * 1.02 / 10) + 10, 10):
            core_width, core_height = core_area(die_width, die_height)
            if (abs(die_width / die_height - args.aspect) <= 0.01 * args.aspect
                    and die_width * die_height <= args.max_die_area and core_width * core_height >= core):
                fits.append((core_width * core_height, die_width, die_height))
    if not fits:
        raise SystemExit(f"no die within {args.max_die_area:,.0f} um2 and 1% of {args.aspect}:1 holds the core")
    for area, die_width, die_height in sorted(fits, reverse=True):
        print(f"fits: die {die_width} x {die_height} um ({die_width / die_height:.3f}:1, {die_width * die_height:,} um2), core {area:,.0f} um2")
    _, die_width, die_height = max(fits)
    core_width, core_height = core_area(die_width, die_height)
print(f"cells {cells:,.0f} um2 ({flops} flops as {args.scan_flop}, {buffers} synthesis buffers left out)")
print(f"macros {macros:,.0f} um2, clock and hold cells {args.clock_hold_um2:,.0f} um2, total {total:,.0f} um2")
print(f"core at {args.utilization:.0%}: {core:,.0f} um2 needed, {core_width:.2f} x {core_height:.2f} um given ({total / (core_width * core_height):.1%})")
print(f"die {die_width:.0f} x {die_height:.0f} um, die_area_um2 {die_width * die_height:,.0f}")
