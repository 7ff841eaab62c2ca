import argparse
import colorsys
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draw the partition's clock gates and the registers and SRAMs behind them.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the cells and macros")
parser.add_argument("--width", type=int, default=700)
parser.add_argument("--output", help="picture; without it only the table is printed")
arguments = parser.parse_args()


def fail(message):
    print(f"gates picture: FAIL {message}")
    sys.exit(1)


# cell sizes and pins from the LEFs
masters = {}
for lef in arguments.lef:
    macro = pin = None
    with open(lef) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = masters.setdefault(words[1], {"size": None, "pins": {}})
            elif macro is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = macro["pins"].setdefault(words[1], {"direction": None, "box": None})
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "RECT" and pin is not None and pin["box"] is None:
                pin["box"] = [float(value) for value in words[1:5]]
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in macro["pins"]:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] in masters:
                macro = None


def place_point(point, size, orient):
    x, y = point
    width, height = size
    return {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
            "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x)}[orient]


# components and connections from the DEF
components = {}
nets = {}
pins_of = {}
section = None
net = None
scale = 1000.0
die = None
with open(arguments.def_file) as stream:
    for number, line in enumerate(stream, 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            scale = float(words[3])
        elif words[0] == "DIEAREA":
            die = [float(value) / scale for value in (words[2], words[3], words[6], words[7])]
        elif words[0] in ("COMPONENTS", "NETS") and section is None:
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if not match:
                fail(f"{arguments.def_file} line {number}: unplaced or unread component")
            name, master, x, y, orient = match.groups()
            if master not in masters or masters[master]["size"] is None:
                fail(f"{arguments.def_file} line {number}: no LEF for {master}")
            components[name] = (master, float(x) / scale, float(y) / scale, orient)
        elif section == "NETS":
            if words[0] == "-":
                net = words[1]
                nets[net] = []
                text = line.split(None, 2)[2] if len(words) > 2 else ""
            elif net is not None and words[0] == "(":
                text = line
            else:
                net = None
                continue
            head = re.split(r"\+|;", text)[0]
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                if instance == "PIN":
                    continue
                if instance not in components:
                    fail(f"{arguments.def_file} line {number}: net {net} reaches unknown instance {instance}")
                nets[net].append((instance, pin))
                pins_of.setdefault(instance, {})[pin] = net
            if head != text:
                net = None
if die is None:
    fail(f"{arguments.def_file}: no DIEAREA")


def pin_point(instance, pin):
    master, x, y, orient = components[instance]
    cell = masters[master]
    box = cell["pins"].get(pin, {}).get("box")
    if box is None:
        fail(f"{master} has no pin {pin} in the LEFs")
    dx, dy = place_point(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2), cell["size"], orient)
    return x + dx, y + dy


def cell_box(instance):
    master, x, y, orient = components[instance]
    width, height = masters[master]["size"]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


def kind(master):
    if master.startswith(("DFF", "SDF", "ASYNC")):
        return "flop"
    if master.startswith(("DLL", "DHL")):
        return "latch"
    if master.startswith("fakeram"):
        return "sram"
    if master.startswith("ICG"):
        return "gate"
    if re.match(r"(BUF|INV|HB)", master):
        return "buffer"
    return "logic"


# sinks of every gate
# The walk follows the gated clock through buffers and inverters to the clock pins that it
# reaches. Anything else on a gated clock net stops the script, since the picture would
# then hide part of the tree.
gates = sorted(name for name, (master, *_) in components.items() if kind(master) == "gate")
if not gates:
    fail(f"no clock gate (ICG cell) in {arguments.def_file}")
sinks = {}
buffers = {}
owner = {}
for gate in gates:
    sinks[gate] = []
    buffers[gate] = 0
    pending = [(pins_of.get(gate, {}).get("GCLK"), gate)]
    while pending:
        current, driver = pending.pop()
        if current is None:
            continue
        for instance, pin in nets[current]:
            if instance == driver:
                continue
            master = components[instance][0]
            direction = masters[master]["pins"].get(pin, {}).get("direction")
            if direction != "INPUT":
                fail(f"{gate}: net {current} is driven by {instance}/{pin} as well")
            sort = kind(master)
            if sort == "buffer":
                buffers[gate] += 1
                outputs = [name for name, shape in masters[master]["pins"].items() if shape["direction"] == "OUTPUT"]
                pending.append((pins_of[instance].get(outputs[0]), instance))
            elif sort in ("flop", "latch", "sram") and pin in ("CLK", "clk"):
                if instance in owner:
                    fail(f"{instance} is behind {owner[instance]} and {gate}")
                owner[instance] = gate
                sinks[gate].append((instance, pin, sort))
            else:
                fail(f"{gate}: gated clock reaches {instance}/{pin} ({master}), not a register or SRAM clock pin")

# one hue for each unit, and one for the SRAM gates; gates of a unit differ in shade
unit_hues = {"u_input": 0.60, "u_parser": 0.50, "u_record_builder": 0.76, "u_realigner": 0.0,
             "u_histogram": 0.33, "u_regs": 0.13, "sram": 0.90}
unit_names = {"u_input": "u_input", "u_parser": "u_parser", "u_record_builder": "u_record_builder",
              "u_realigner": "u_realigner", "u_histogram": "u_histogram, flops", "u_regs": "u_regs",
              "sram": "u_histogram, SRAMs"}


def group(gate):
    if any(sort == "sram" for _, _, sort in sinks[gate]):
        return "sram"
    unit = gate.split(".")[0]
    return unit if unit in unit_hues else "other"


groups = {}
for gate in gates:
    groups.setdefault(group(gate), []).append(gate)
colour = {}
for name, members in groups.items():
    hue = unit_hues.get(name, 0.0)
    saturation = 0.85 if name in unit_hues else 0.0
    for index, gate in enumerate(members):
        lightness = 0.32 + 0.30 * index / max(1, len(members) - 1)
        red, green, blue = colorsys.hls_to_rgb(hue, lightness, saturation)
        colour[gate] = (int(red * 255) << 16) | (int(green * 255) << 8) | int(blue * 255)

# table
free = sorted(name for name, (master, *_) in components.items() if kind(master) == "flop" and name not in owner)
latches_free = sum(1 for name, (master, *_) in components.items() if kind(master) == "latch" and name not in owner)
print(f"{'gate':<54} {'cell':<18} {'unit':<17} {'flops':>5} {'latches':>7} {'SRAMs':>5} {'buffers':>7} {'to centroid um':>14}")
unloaded = []
centroids = {}
for gate in gates:
    points = [pin_point(instance, pin) for instance, pin, _ in sinks[gate]]
    counts = {sort: sum(1 for *_, other in sinks[gate] if other == sort) for sort in ("flop", "latch", "sram")}
    if points:
        centroids[gate] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        centre = cell_box(gate).center()
        # Manhattan distance, as the flow's gate report gives it
        distance = f"{abs(centre.x - centroids[gate][0]) + abs(centre.y - centroids[gate][1]):.1f}"
    else:
        unloaded.append(gate)
        distance = "-"
    name = gate.replace("\\", "")
    print(f"{name:<54} {components[gate][0]:<18} {gate.split('.')[0]:<17} {counts['flop']:>5} {counts['latch']:>7} "
          f"{counts['sram']:>5} {buffers[gate]:>7} {distance:>14}")
gated_flops = sum(1 for gate in gates for *_, sort in sinks[gate] if sort == "flop")
gated_srams = sum(1 for gate in gates for *_, sort in sinks[gate] if sort == "sram")
srams = sorted(name for name, (master, *_) in components.items() if kind(master) == "sram")
print(f"total: {len(gates)} gates, {gated_flops} gated flops, {len(free)} free flops, {gated_srams} of {len(srams)} SRAMs "
      f"gated, {latches_free} latches on the free clock")
if unloaded:
    fail(f"{len(unloaded)} of {len(gates)} gates drive no register or SRAM: " + ", ".join(gate.replace("\\", "") for gate in unloaded))
if not arguments.output:
    sys.exit(0)

# picture
# Each gate's sinks go on a layer of their own in its colour. Free flops are grey, SRAMs are
# outlines in the colour of their gate, and each gate is a diamond joined by a line to the
# centroid of its sinks. The legend stands to the right of the die, and its text has a fixed
# size in pixels, so its width sets the scale.
legend = [(None, f"{len(gates)} clock gates, {gated_flops} gated flops", 1.4)]
for name in ["u_input", "u_parser", "u_record_builder", "u_realigner", "u_histogram", "u_regs", "sram", "other"]:
    if name in groups:
        members = groups[name]
        flops = sum(1 for gate in members for *_, sort in sinks[gate] if sort == "flop")
        count = sum(1 for gate in members for *_, sort in sinks[gate] if sort == "sram")
        what = f"{count} SRAMs" if name == "sram" else f"{flops} flops"
        legend.append((members[len(members) // 2], f"{unit_names.get(name, name)}: {len(members)} gates, {what}", 1.0))
legend += [("free", f"free clock: {len(free)} flops", 1.4), (None, "diamond: gate, in its own shade", 1.0),
           (None, "line: gate to the centroid of its sinks", 1.0), (None, "outline: SRAM, in its gate's colour", 1.0)]
legend_pixels = 8 * max(len(text) for _, text, _ in legend) + 40
if arguments.width < legend_pixels + 200:
    fail(f"a width of {arguments.width} px leaves no room for the die")
die_box = db.DBox(*die)
pixels = (arguments.width - legend_pixels) / (die_box.width() + 6.0)
legend_left = die_box.right + 16.0 / pixels
box = db.DBox(die_box.left - 3.0, die_box.bottom - 3.0, die_box.right + 3.0 + legend_pixels / pixels, die_box.top + 3.0)
line_um = 17.0 / pixels

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("gates")
layers = []


def layer(fill, frame=None, hollow=False, width=1):
    index = layout.layer(len(layers) + 1, 0)
    layers.append((len(layers) + 1, fill, fill if frame is None else frame, hollow, width))
    return index


def diamond(centre, radius):
    return db.DPolygon([db.DPoint(centre.x, centre.y + radius), db.DPoint(centre.x + radius, centre.y),
                        db.DPoint(centre.x, centre.y - radius), db.DPoint(centre.x - radius, centre.y)])


die_layer = layer(0x404040, hollow=True)
top.shapes(die_layer).insert(die_box)
free_layer = layer(0xc4c4c4)
for flop in free:
    top.shapes(free_layer).insert(cell_box(flop))

for gate in gates:
    sink_layer = layer(colour[gate])
    for instance, _, sort in sinks[gate]:
        if sort != "sram":
            top.shapes(sink_layer).insert(cell_box(instance))

sram_layers = {}
for sram in srams:
    gate = owner.get(sram)
    line = colour[gate] if gate else 0x808080
    if line not in sram_layers:
        sram_layers[line] = layer(line, hollow=True, width=3)
    top.shapes(sram_layers[line]).insert(cell_box(sram))

link_layer = layer(0x202020)
for gate in gates:
    x, y = centroids[gate]
    top.shapes(link_layer).insert(db.DPath([cell_box(gate).center(), db.DPoint(x, y)], 0.35))
    top.shapes(link_layer).insert(db.DBox(x - 0.7, y - 0.7, x + 0.7, y + 0.7))
marker_layers = {}
for gate in gates:
    marker_layers[gate] = layer(colour[gate], frame=0x000000, width=2)
    top.shapes(marker_layers[gate]).insert(diamond(cell_box(gate).center(), 2.6))

# legend
# the frame in the background colour hides the mark at each text origin
text_layer = layer(0x202020, frame=0xffffff)
swatch = 0.6 * line_um
y = die_box.top - 0.5 * line_um
for key, label, spacing in legend:
    y -= (spacing - 1.0) * line_um
    if key == "free":
        top.shapes(free_layer).insert(db.DBox(legend_left, y - swatch / 2, legend_left + swatch, y + swatch / 2))
    elif key is not None:
        top.shapes(marker_layers[key]).insert(diamond(db.DPoint(legend_left + swatch / 2, y), swatch / 2))
    text = db.DText(label, db.DTrans(legend_left + swatch + 14.0 / pixels, y))
    text.halign = db.HAlign.HAlignLeft
    text.valign = db.VAlign.VAlignCenter
    top.shapes(text_layer).insert(text)
    y -= line_um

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
for number, fill, frame, hollow, width in layers:
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 1 if hollow else 0
    node.width = width
    view.insert_layer(view.end_layers(), node)

height = int(round(arguments.width * box.height() / box.width()))
view.save_image_with_options(arguments.output, arguments.width, height, 0, 2, 0, box, False)
print(f"wrote {arguments.output}: {arguments.width} x {height} px")
