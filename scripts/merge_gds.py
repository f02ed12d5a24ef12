import sys

import pya

# LEF files are named with their whole paths, since a technology file counts them from the DEF's
# folder and the vias of a DEF streamed from elsewhere are then lost without an error
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = layer_map
lefdef.lef_files = lef_files.split()
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# the abstracts from LEF give way to the drawn cells
abstracts = {cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index()
             and not cell.name.startswith("VIA_")}
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in gds_files.split():
    layout.read(path, cell_options)

# every cell that the DEF places must have a drawn layout
missing = []
for name in sorted(abstracts):
    cell = layout.cell(name)
    if cell is None or cell.is_empty():
        missing.append(name)
if missing:
    print("FAIL: no drawn layout for " + ", ".join(missing[:20]))
    sys.exit(1)

# nothing outside the design's own tree is written
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())
layout.write(gds_out)
print(f"gds: {top.name} with {len(abstracts)} cells from the kit and the SRAM written to {gds_out}")
