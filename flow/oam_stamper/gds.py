import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream the routed top to GDS with the layouts of its cells and partitions.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell, partition and macro LEFs")
parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and the partition")
parser.add_argument("--map", required=True, help="KLayout technology file with the LEF and DEF layer map")
parser.add_argument("--black-box", nargs="*", default=[], help="cells that have no layout by design")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

technology = db.Technology()
technology.load(arguments.map)
options = technology.load_layout_options
config = options.lefdef_config
# The reader takes relative paths from the DEF's folder.
config.lef_files = [os.path.abspath(path) for path in arguments.lef]
config.read_lef_with_def = False
config.macro_layout_files = [os.path.abspath(path) for path in arguments.gds]

# Every macro is taken from its layout, also where its LEF names no FOREIGN cell, as the
# partition's abstract does not.
config.macro_resolution_mode = 2

layout = db.Layout()
layout.dbu = config.dbu
layout.read(arguments.def_file, options)

top_cells = layout.top_cells()
top = max(top_cells, key=lambda cell: cell.bbox().area())
for other in top_cells:
    if other.cell_index() != top.cell_index():
        layout.prune_cell(other.cell_index(), -1)

empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index())
print("cells without a layout: " + " ".join(empty))
missing = [name for name in empty if name not in arguments.black_box and not name.startswith("fakeram")]
if missing:
    sys.exit("no layout found for " + " ".join(missing))

for instance in top.each_inst():
    if instance.cell.name == "oam_pipe":
        print(f"partition at {instance.trans}")

# pins onto the drawn layers
# The reader puts port shapes on datatype 251 alone, and the checks read datatype 0.
pin_datatype = 251
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != pin_datatype or top.shapes(index).is_empty():
        continue
    top.shapes(layout.layer(info.layer, 0)).insert(top.shapes(index))
    print(f"pins on {info.layer}/{pin_datatype} copied to {info.layer}/0: {top.shapes(index).size()} shapes")

save = db.SaveLayoutOptions()
save.format = "GDS2"
save.write_context_info = False
layout.write(arguments.output, save)
print(f"wrote {arguments.output}: top cell {top.name}, {layout.cells()} cells")
