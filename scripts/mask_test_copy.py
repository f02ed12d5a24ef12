import sys

import pya

# gds, out and top come from the command line
layout = pya.Layout()
layout.read(gds)
cell = layout.cell(top)
if cell is None:
    print(f"FAIL: {gds} has no top cell {top}")
    sys.exit(1)

# one box on Activ in the middle of the block
center = cell.bbox().center()
box = pya.Box(center.x - 500, center.y - 500, center.x + 500, center.y + 500)
cell.shapes(layout.layer(1, 0)).insert(box)

# one Metal2 wire fewer
wires = cell.shapes(layout.layer(10, 0))
wire = next((shape for shape in wires.each() if shape.is_path()), None)
if wire is None:
    print(f"FAIL: {top} has no Metal2 wire")
    sys.exit(1)
print(f"mask_test_copy: Activ box {box.to_dtype(layout.dbu)} added, Metal2 wire {wire.dpath} removed")
wires.erase(wire)

layout.write(out)
