import argparse

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
parser.add_argument("--map", required=True, help="KLayout technology file with the LEF and DEF layer map")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

# layer map and reader settings of the kit
technology = db.Technology()
technology.load(arguments.map)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = arguments.lef
config.read_lef_with_def = False
config.macro_resolution_mode = 0
config.macro_layout_files = arguments.gds

layout = db.Layout()
layout.dbu = config.dbu
layout.read(arguments.def_file, options)

top_cells = layout.top_cells()
top = max(top_cells, key=lambda cell: cell.bbox().area())
for other in top_cells:
    if other.cell_index() != top.cell_index():
        layout.prune_cell(other.cell_index(), -1)

# Cells that no layout holds stay as empty cells of their LEF name, like the SRAMs,
# whose kit ships no GDS. They are named so that the hand-off says which are black boxes.
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index())
if empty:
    print("cells without a layout: " + " ".join(empty))

# pins onto the drawn layers
# The reader puts port shapes on datatype 251 alone. The DRC deck and the top's
# connectivity read datatype 0, so each port shape is copied there too.
pin_datatype = 251
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != pin_datatype:
        continue
    if top.shapes(index).is_empty():
        continue
    top.shapes(layout.layer(info.layer, 0)).insert(top.shapes(index))
    print(f"pins on {info.layer}/{pin_datatype} copied to {info.layer}/0: {top.shapes(index).size()} shapes")

save = db.SaveLayoutOptions()
save.format = "GDS2"
save.write_context_info = False
layout.write(arguments.output, save)
print(f"wrote {arguments.output}: top cell {top.name}, {layout.cells()} cells")
