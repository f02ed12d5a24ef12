#!/usr/bin/env python3
"""Print the edge windows of the block's signal pins from a DEF, for the integration notes."""
import collections
import re
import sys

text = open(sys.argv[1]).read()
section = text[text.index("\nPINS"):text.index("END PINS")]
pins = collections.defaultdict(list)
for entry in section.split("\n    - ")[1:]:
    name = entry.split()[0]
    place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry)
    if not place:
        continue
    index = re.findall(r"\[(\d+)\]", name)
    pins[re.sub(r"\[\d+\]", "", name)].append((int(index[0]) if index else 0, int(place.group(1)) / 1000, int(place.group(2)) / 1000))
if not pins:
    sys.exit(f"{sys.argv[1]}: no placed pin")


def window(label, points, axis):
    values = [point[axis] for point in points]
    print(f"{label:36s} {min(values):9.1f} {max(values):9.1f}")


for bus in ("s_axis_tdata", "m_axis_tdata"):
    for group in range(4):
        window(f"{bus}[{64 * group + 63}:{64 * group}] y", [p for p in pins[bus] if 64 * group <= p[0] < 64 * group + 64], 2)
for side in ("s_axis", "m_axis"):
    window(f"{side} control y", [p for name in pins if name.startswith(side) and not name.endswith("tdata") for p in pins[name]], 2)
north = [p for name in pins for p in pins[name] if not name.startswith(("s_axis", "m_axis"))]
window("north pins x", north, 1)
window("core_clk x", pins["core_clk"], 1)
