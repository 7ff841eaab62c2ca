import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draw the assembled top from its GDS.")
parser.add_argument("--gds", required=True)
parser.add_argument("--abstract", nargs="+", required=True, help="LEFs of the cells that have no layout (SRAMs, PLL)")
parser.add_argument("--halo", type=float, required=True, help="PLL halo in um")
parser.add_argument("--width", type=int, default=800)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.gds)
top = layout.top_cell()

# picture layers, numbered above the kit's
sram_layer = layout.layer(1000, 0)
pll_layer = layout.layer(1001, 0)
halo_layer = layout.layer(1002, 0)
legend_layers = {name: layout.layer(1010 + number, 0) for number, name in enumerate(["partition", "top", "text"])}

# abstracts
# The SRAMs and the PLL are empty cells in the GDS, so each is drawn as the outline of its LEF
# macro.
abstract_options = db.LoadLayoutOptions()
abstract_options.lefdef_config.produce_cell_outlines = True
abstract_options.lefdef_config.cell_outline_layer = "OUTLINE (1/0)"
for lef in arguments.abstract:
    abstract = db.Layout()
    abstract.read(lef, abstract_options)
    for macro in abstract.each_cell():
        cell = layout.cell(macro.name)
        if cell is None:
            raise SystemExit(f"{macro.name} of {lef} is not in {arguments.gds}")
        target = pll_layer if macro.name == "oam_pll" else sram_layer
        for shape in macro.shapes(abstract.layer(1, 0)).each():
            cell.shapes(target).insert(shape.dbox)
        print(f"{macro.name}: outline {macro.dbbox()} um from {lef}")

# pll halo
halo = int(round(arguments.halo / layout.dbu))
for instance in top.each_inst():
    if instance.cell.name == "oam_pll":
        top.shapes(halo_layer).insert(instance.bbox().enlarged(halo, halo))
if top.shapes(halo_layer).is_empty():
    raise SystemExit("no oam_pll instance in the top cell")

# Fill, decap and tap cells are left out, so that the cell boundaries show where logic is
# placed. A hidden cell would still be drawn as its frame.
layout.delete_cells([cell.cell_index() for cell in layout.each_cell() if cell.name.startswith(("FILLER", "DECAP", "TAPCELL"))])

# legend below the die
die = top.dbbox()
legend = [(legend_layers["partition"], "partition cells"), (legend_layers["top"], "top cells"), (sram_layer, "SRAM"),
          (pll_layer, "PLL"), (halo_layer, f"PLL halo {arguments.halo:g} um")]
swatch = 8.0
for position, (layer, text) in enumerate(legend):
    left = die.left + 10.0 + position * 105.0
    top.shapes(layer).insert(db.DBox(left, die.bottom - 6.0 - swatch, left + swatch, die.bottom - 6.0))
    label = db.DText(text, db.DTrans(left + swatch + 3.0, die.bottom - 6.0 - swatch / 2))
    label.valign = db.VAlign.VAlignCenter
    top.shapes(legend_layers["text"]).insert(label)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "0")
view.set_config("text-color", "#202020")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


def show(source, color, frame=None, hollow=False, width=1):
    node = lay.LayerPropertiesNode()
    node.source = source
    node.fill_color = color
    node.frame_color = color if frame is None else frame
    node.dither_pattern = 1 if hollow else 0
    node.width = width
    view.insert_layer(view.end_layers(), node)


# Hierarchy level 1 holds the top's own cells and level 2 those of the partitions.
partition_cells = 0x7fa7c9
top_cells = 0x1a6e1a
show("100/0 #2..3", partition_cells)
show("1010/0", partition_cells)
show("100/0 #1..2", top_cells)
show("1011/0", top_cells)
show("1000/0", 0xf0a030, 0x9a5a00)
show("1001/0", 0xb0306a, 0x6a103a)
show("1002/0", 0xd01010, hollow=True, width=2)
show("235/0", 0x404040, hollow=True, width=2)
show("1012/0", 0x202020)

box = top.dbbox().enlarged(4.0, 4.0)
height = int(round(arguments.width * box.height() / box.width()))
view.save_image_with_options(arguments.output, arguments.width, height, 0, 2, 0, box, False)
print(f"wrote {arguments.output}: {arguments.width} x {height} px")
