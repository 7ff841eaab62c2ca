"""Give each pin of the partition's abstract the obstruction shapes of its own net.

The abstract's edge detail writes every shape near the boundary as an obstruction, the
pins' own metal and the wire behind them included. The top router and a fresh rule check
then see a foreign shape at each pin's line end, where the flat layout has one net. An
obstruction rectangle that overlaps the port of one signal pin on the same layer, and
no other, is moved into that pin's port. Supply pins keep their obstructions.

The abstract has no cut layers either, so the top router once dropped a via onto a pin 24 nm
from the partition's own via at its end (V4 spacing, 116 markers). The partition's vias
within the edge band are taken from its GDS and added as cut obstructions.
"""

import argparse
import re
import sys

CUT_LAYERS = {"V1": (21, 0), "V2": (25, 0), "V3": (35, 0), "V4": (45, 0), "V5": (55, 0), "V6": (65, 0)}

RECT = re.compile(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;\s*$")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def parse(lines):
    pins = {}
    supplies = set()
    obstructions = []
    pin = None
    in_obs = False
    layer = None
    for number, line in enumerate(lines):
        stripped = line.strip()
        if stripped.startswith("PIN "):
            pin = stripped.split()[1]
            pins[pin] = []
        elif pin and stripped == f"END {pin}":
            pin = None
        elif pin and stripped in ("USE POWER ;", "USE GROUND ;"):
            supplies.add(pin)
        elif stripped == "OBS":
            in_obs = True
        elif in_obs and stripped == "END":
            in_obs = False
        match = LAYER.match(line)
        if match:
            layer = match.group(1)
        match = RECT.match(line)
        if match:
            box = tuple(float(value) for value in match.groups())
            if pin:
                pins[pin].append((layer, box, number))
            elif in_obs:
                obstructions.append((layer, box, number))
    for name in supplies:
        del pins[name]
    return pins, obstructions


def claim(pins, obstructions):
    owner = {}
    for index, (obs_layer, obs_box, _) in enumerate(obstructions):
        names = {name for name, ports in pins.items()
                 for layer, box, _ in ports if layer == obs_layer and overlaps(box, obs_box)}
        if len(names) == 1:
            owner[index] = names.pop()
    return owner


def rewrite(lines, pins, obstructions, owner):
    moved = {name: [] for name in pins}
    dropped = set()
    for index, name in owner.items():
        layer, box, number = obstructions[index]
        moved[name].append((layer, box))
        dropped.add(number)
    output = []
    pin = None
    for number, line in enumerate(lines):
        stripped = line.strip()
        if number in dropped:
            continue
        if stripped.startswith("PIN "):
            pin = stripped.split()[1]
        if pin and stripped == "END" and moved.get(pin):
            # close the last port with the claimed shapes in a port of their own
            output.append(line)
            output.append("    PORT\n")
            for layer, box in moved[pin]:
                output.append(f"      LAYER {layer} ;\n")
                output.append("        RECT  {:g} {:g} {:g} {:g} ;\n".format(*box))
            output.append("    END\n")
            moved[pin] = []
            continue
        if pin and stripped == f"END {pin}":
            pin = None
        output.append(line)
    return [line for index, line in enumerate(output)
            if not (LAYER.match(line) and index + 1 < len(output) and not RECT.match(output[index + 1]))]


def band_cuts(gds, cell_name, band):
    import klayout.db as db
    layout = db.Layout()
    layout.read(gds)
    cell = layout.cell(cell_name)
    if cell is None:
        sys.exit(f"{gds}: no cell {cell_name}")
    outline = db.Region(cell.bbox())
    inner = outline.sized(-round(band / layout.dbu))
    cuts = []
    for name, (layer, datatype) in CUT_LAYERS.items():
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        region = db.Region(cell.begin_shapes_rec(index)) & (outline - inner)
        for box in region.merged().each():
            box = box.bbox().to_dtype(layout.dbu)
            cuts.append((name, (box.left, box.bottom, box.right, box.top)))
    return cuts


def add_cuts(lines, cuts):
    output = []
    for line in lines:
        if line.strip() == "OBS" and cuts:
            output.append(line)
            for layer in sorted({name for name, _ in cuts}):
                output.append(f"    LAYER {layer} ;\n")
                for name, box in cuts:
                    if name == layer:
                        output.append("     RECT  {:g} {:g} {:g} {:g} ;\n".format(*box))
            cuts = []
            continue
        output.append(line)
    return output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--gds", help="the partition's GDS, for the cut layers near its edges")
    parser.add_argument("--cell", default="oam_pipe")
    parser.add_argument("--band", type=float, default=1.0, help="depth of the edge band in um")
    args = parser.parse_args()
    with open(args.source) as stream:
        lines = stream.readlines()
    pins, obstructions = parse(lines)
    if not pins or not obstructions:
        sys.exit(f"{args.source}: no pins or no obstructions read")
    owner = claim(pins, obstructions)
    output = rewrite(lines, pins, obstructions, owner)
    if args.gds:
        cuts = band_cuts(args.gds, args.cell, args.band)
        if not cuts:
            sys.exit(f"{args.gds}: no via within {args.band} um of the edges")
        output = add_cuts(output, cuts)
        print(f"{len(cuts)} cut shapes of the edge band added as obstructions")
    with open(args.output, "w") as stream:
        stream.writelines(output)
    print(f"{len(owner)} obstruction shapes moved into the ports of {len(set(owner.values()))} of {len(pins)} pins")


if __name__ == "__main__":
    main()
