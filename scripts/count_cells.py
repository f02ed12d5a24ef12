#!/usr/bin/env python3
"""Count cells and registers by unit in a netlist whose units are kept as modules."""
import collections
import re
import sys

netlist = sys.argv[1]
module_start = re.compile(r"^\s*module\s+\\?(\S+?)\s*[(#;]")
instance = re.compile(r"^\s*(\\?\S+)\s+(\\?\S+)\s*\($")

cells = collections.Counter()
registers = collections.Counter()
children = collections.defaultdict(list)
module = None
modules = set()
with open(netlist) as handle:
    lines = handle.read().splitlines()
for line in lines:
    start = module_start.match(line)
    if start:
        module = start.group(1)
        modules.add(module)
        continue
    if line.strip().startswith("endmodule"):
        module = None
        continue
    found = instance.match(line)
    if module is None or not found:
        continue
    master = found.group(1).lstrip("\\")
    if master in ("module", "input", "output", "wire", "assign"):
        continue
    if master.startswith("sg13g2_") or master.startswith("RM_IHPSG13_"):
        cells[module] += 1
        if re.match(r"sg13g2_s?df", master):
            registers[module] += 1
    else:
        children[module].append(master)

if not cells:
    sys.exit(f"{netlist}: no cell found")


def total(name, counter):
    return counter[name] + sum(total(child, counter) for child in children[name])


top = [name for name in modules if not any(name in kids for kids in children.values())]
if len(top) != 1:
    sys.exit(f"{netlist}: expected one top module, found {sorted(top)}")
top = top[0]
rows = [(child, total(child, cells), total(child, registers)) for child in children[top]]
rows.append((f"{top} (own cells)", cells[top], registers[top]))
print(f"{'unit':28s} {'cells':>8s} {'registers':>10s}")
for name, count, flops in sorted(rows, key=lambda row: -row[1]):
    print(f"{name:28s} {count:8d} {flops:10d}")
print(f"{'total':28s} {total(top, cells):8d} {total(top, registers):10d}")
