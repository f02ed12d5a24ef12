import os
import sys

import pya

# gds, top, die ("width height" in um) and macro come from the command line
width, height = (float(value) for value in die.split())
name = gds.rsplit("/", 1)[-1]
failures = []

if not os.path.isfile(gds) or os.path.getsize(gds) == 0:
    print(f"FAIL: {name}: missing or empty")
    sys.exit(1)
layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    print(f"FAIL: {name}: does not read: {error}")
    sys.exit(1)

tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    print(f"FAIL: {name}: top cells are {tops}, not [{top!r}]")
    sys.exit(1)
cell = layout.top_cell()

box = cell.dbbox()
if (box.left, box.bottom, box.right, box.top) != (0, 0, width, height):
    failures.append(f"bounding box is {box}, the die (0,0;{width:g},{height:g})")

# every cell that the top places is drawn, the SRAM among them
children = [layout.cell(index) for index in cell.each_child_cell()]
empty = sorted(child.name for child in children if child.is_empty())
if empty:
    failures.append(f"{len(empty)} placed cells have no shapes: {', '.join(empty[:5])}")
macros = sum(1 for instance in cell.each_inst() if instance.cell.name == macro)
if macros == 0:
    failures.append(f"places no {macro}")

for failure in failures:
    print(f"FAIL: {name}: {failure}")
if failures:
    sys.exit(1)
print(f"{name}: top cell {top}, {box.width():g} x {box.height():g} um from (0, 0), {len(children)} cells placed,"
      f" {macros} {macro}")
