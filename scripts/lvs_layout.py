import re
import sys

import pya

# gds, cdl, top and gds_out come from the command line

# kit netlists that the CDL includes, and their subcircuits without a device
includes = []
with open(cdl) as stream:
    for line in stream:
        match = re.match(r'\.INCLUDE\s+"?([^"\s]+)"?', line, re.IGNORECASE)
        if match:
            includes.append(match.group(1))
        elif re.match(r"\.SUBCKT\s", line, re.IGNORECASE):
            break
empty = set()
for path in includes:
    name = None
    devices = 0
    with open(path, errors="replace") as stream:
        for line in stream:
            if re.match(r"\.SUBCKT\s", line, re.IGNORECASE):
                name = line.split()[1]
                devices = 0
            elif re.match(r"\.ENDS", line, re.IGNORECASE):
                if name and devices == 0:
                    empty.add(name)
                name = None
            elif name and re.match(r"\s*[A-Za-z]", line):
                devices += 1

layout = pya.Layout()
layout.read(gds)
if layout.cell(top) is None:
    print(f"FAIL: {gds}: no cell {top}")
    sys.exit(1)

# cells without devices go, with every instance of them
removed = {}
for name in sorted(empty):
    cell = layout.cell(name)
    if cell is None:
        continue
    removed[name] = sum(1 for instance in cell.each_parent_inst())
    layout.delete_cell(cell.cell_index())

# vias of the routing become shapes of the cell that places them
vias = [cell for cell in layout.each_cell() if cell.name.startswith("VIA_")]
via_count = 0
for cell in vias:
    for parent in cell.each_parent_inst():
        for transformation in parent.child_inst().cell_inst.each_cplx_trans():
            layout.flatten_into(cell.cell_index(), parent.parent_cell_index(), transformation, -1)
            via_count += 1
layout.delete_cells([cell.cell_index() for cell in vias])

layout.write(gds_out)
print(f"lvs layout: {top} without {sum(removed.values())} instances of cells without devices"
      f" ({', '.join(removed) or 'none'}), {via_count} vias of {len(vias)} kinds flattened")
