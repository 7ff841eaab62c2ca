#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import hashlib
import json
import os
import re
import sys
import tomllib
from pathlib import Path


class Missing(Exception):
    pass


def need(condition, item):
    if not condition:
        raise Missing(item)


def read_text(path, item):
    need(Path(path).is_file(), f"{item}: {path} not found")
    return Path(path).read_text()


# lef

def read_lef(path):
    # Quoted property strings can run over several lines, so they are taken whole.
    text = read_text(path, "LEF")
    tokens = [token for token in re.findall(r'"[^"]*"|#[^\n]*|[^\s"#]+', text) if not token.startswith("#")]
    macros = {}
    layers = []
    widths = {}
    vias = {}
    index = 0

    def statement(start):
        end = start
        while tokens[end] != ";":
            end += 1
        return tokens[start:end], end + 1

    while index < len(tokens):
        word = tokens[index]
        if word == "MACRO":
            name = tokens[index + 1]
            macro = {"size": None, "pins": {}}
            index += 2
            pin = None
            layer = None
            while not (tokens[index] == "END" and tokens[index + 1] == name):
                word = tokens[index]
                if word == "SIZE":
                    macro["size"] = (float(tokens[index + 1]), float(tokens[index + 3]))
                    index += 5
                elif word == "PIN":
                    pin = tokens[index + 1]
                    macro["pins"][pin] = []
                    index += 2
                elif word == "END" and pin is not None and tokens[index + 1] == pin:
                    pin = None
                    index += 2
                elif word == "OBS":
                    while tokens[index] != "END":
                        index += 1
                    index += 1
                elif word == "LAYER" and pin is not None:
                    layer = tokens[index + 1]
                    index += 3
                elif word == "RECT" and pin is not None:
                    values, index = statement(index + 1)
                    need(len(values) == 4, f"LEF {path}: pin {pin} of {name} has a shape this report cannot read")
                    macro["pins"][pin].append((layer, tuple(float(value) for value in values)))
                elif word in ("PORT", "END"):
                    index += 1
                else:
                    _, index = statement(index)
            macros[name] = macro
            index += 2
        elif word == "LAYER":
            name = tokens[index + 1]
            index += 2
            routing = False
            while not (tokens[index] == "END" and tokens[index + 1] == name):
                values, index = statement(index)
                if values[:2] == ["TYPE", "ROUTING"]:
                    routing = True
                elif values and values[0] == "WIDTH" and name not in widths:
                    widths[name] = float(values[1])
            if routing and name not in layers:
                layers.append(name)
            index += 2
        elif word == "VIA":
            name = tokens[index + 1]
            index += 2
            if tokens[index].upper() in ("DEFAULT", "GENERATED"):
                index += 1
            rects = []
            layer = None
            while not (tokens[index] == "END" and tokens[index + 1] == name):
                values, index = statement(index)
                if values and values[0] == "LAYER":
                    layer = values[1]
                elif values and values[0] == "RECT":
                    rects.append((layer, tuple(float(value) for value in values[1:5])))
            vias[name] = rects
            index += 2
        elif word in ("VIARULE", "SITE", "NONDEFAULTRULE"):
            name = tokens[index + 1]
            index += 2
            while not (tokens[index] == "END" and tokens[index + 1] == name):
                index += 1
            index += 2
        elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "BEGINEXT"):
            while not (tokens[index] == "END" and tokens[index + 1] == word):
                index += 1
            index += 2
        elif word == "END" and tokens[index + 1] == "LIBRARY":
            break
        else:
            _, index = statement(index)
    return {"macros": macros, "layers": layers, "widths": widths, "vias": vias}


# liberty

def liberty_tree(path):
    text = read_text(path, "Liberty")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[A-Za-z0-9_.\-+\[\]]+|[(){}:;,]', text)
    position = 0

    def group_body():
        nonlocal position
        entries = []
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1].strip('"')
                position += 2
                if tokens[position] == ";":
                    position += 1
                entries.append(("attribute", name, value))
            elif tokens[position] == "(":
                position += 1
                arguments = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if tokens[position] == "{":
                    position += 1
                    body = group_body()
                    position += 1
                    entries.append(("group", name, arguments, body))
                else:
                    if tokens[position] == ";":
                        position += 1
                    entries.append(("complex", name, arguments))
            else:
                raise Missing(f"Liberty {path}: unexpected '{tokens[position]}' after '{name}'")
        return entries

    need(tokens[:1] == ["library"], f"Liberty {path}: no library group")
    tokens.append("}")
    position = 0
    library = group_body()
    need(library and library[0][0] == "group", f"Liberty {path}: no library group")
    return library[0]


def children(group, kind, name=None):
    return [entry for entry in group[3] if entry[0] == kind and entry[1] == (name or entry[1])]


# def

def place_rect(rect, origin, orient, size):
    x1, y1, x2, y2 = rect
    width, height = size
    ox, oy = origin
    if orient == "N":
        return (ox + x1, oy + y1, ox + x2, oy + y2)
    if orient == "S":
        return (ox + width - x2, oy + height - y2, ox + width - x1, oy + height - y1)
    if orient == "FN":
        return (ox + width - x2, oy + y1, ox + width - x1, oy + y2)
    if orient == "FS":
        return (ox + x1, oy + height - y2, ox + x2, oy + height - y1)
    raise Missing(f"orientation {orient} of the PLL is not handled by this report")


def def_sections(path):
    need(Path(path).is_file(), f"DEF: {path} not found")
    sections = {"COMPONENTS": [], "SPECIALNETS": [], "NETS": [], "NONDEFAULTRULES": []}
    header = {}
    current = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in sections:
                    current = words[0]
                elif words[0] == "UNITS":
                    header["dbu"] = int(words[3])
                elif words[0] == "DESIGN":
                    header["design"] = words[1]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
                continue
            sections[current].append(line)
    need("dbu" in header, f"DEF {path}: no UNITS line")
    for name in ("COMPONENTS", "SPECIALNETS", "NETS"):
        need(sections[name], f"DEF {path}: no {name} section")
    return header, sections


def statements(lines):
    buffer = []
    for line in lines:
        buffer.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(buffer).split()
            buffer = []
    need(not buffer, "DEF: a statement without its closing ';'")


PLACEMENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


def components(lines):
    placed = []
    unplaced = []
    pending = ""
    for line in lines:
        pending += line
        if not line.rstrip().endswith(";"):
            continue
        match = PLACEMENT.match(pending.replace("\n", " "))
        if match:
            name, master, _, x, y, orient = match.groups()
            placed.append((name, master, int(x), int(y), orient))
        else:
            unplaced.append(pending.split()[1])
        pending = ""
    return placed, unplaced


def ndr_widths(lines):
    rules = {}
    for words in statements(lines):
        name = words[1]
        rules[name] = {}
        for index, word in enumerate(words):
            if word == "LAYER" and words[index + 2] == "WIDTH":
                rules[name][words[index + 1]] = int(words[index + 3])
    return rules


def net_shapes(words, widths, vias, dbu, rule):
    # One signal net's routing as (layer, rectangle) in DEF units. Segment ends carry the
    # default extension of half the wire width.
    shapes = []
    index = 0
    while index < len(words) and words[index] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
        index += 1
    layer = None
    width = 0
    last = None

    def start_wire(name, tapered):
        nonlocal layer, width, last
        need(name in widths, f"DEF: routing layer {name} is not in the technology LEF")
        layer = name
        default = round(widths[name] * dbu)
        width = default if tapered or rule is None else rule.get(name, default)
        last = None

    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            tapered = words[index + 2] in ("TAPER", "TAPERRULE")
            start_wire(words[index + 1], tapered)
            index += 2
            if words[index] == "TAPER":
                index += 1
            elif words[index] == "TAPERRULE":
                index += 2
        elif word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None:
                half = width // 2
                shapes.append((layer, (min(last[0], x) - half, min(last[1], y) - half,
                                       max(last[0], x) + half, max(last[1], y) + half)))
            last = (x, y)
            index = close + 1
        elif word == "RECT":
            dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:index + 6])
            shapes.append((layer, (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)))
            index += 7
        elif word == "VIRTUAL":
            close = words.index(")", index)
            last = (int(words[index + 2]), int(words[index + 3]))
            index = close + 1
        elif word in ("MASK", "STYLE"):
            index += 2
        elif word in (";", "+"):
            if word == "+" and index + 1 < len(words) and words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index += 1
                continue
            break
        else:
            need(word in vias, f"DEF: via {word} has no geometry in the technology LEF")
            need(last is not None, f"DEF: via {word} without a point")
            other = None
            for via_layer, rect in vias[word]:
                if via_layer in widths:
                    shapes.append((via_layer, (last[0] + round(rect[0] * dbu), last[1] + round(rect[1] * dbu),
                                               last[0] + round(rect[2] * dbu), last[1] + round(rect[3] * dbu))))
                    if via_layer != layer:
                        other = via_layer
            if other is not None:
                layer = other
                width = round(widths[other] * dbu)
            index += 1
    return shapes


def overlap(a, b):
    return a[2] > b[0] and a[0] < b[2] and a[3] > b[1] and a[1] < b[3]


def inside(inner, outer):
    return inner[0] >= outer[0] and inner[1] >= outer[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def clip(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


# report sections

def layout_section(args, lefs, tech, header, sections):
    dbu = header["dbu"]
    masters = {}
    for lef in lefs:
        for name, macro in lef["macros"].items():
            masters.setdefault(name, macro)
    need(args.pll_cell in masters, f"{args.pll_lef}: no MACRO {args.pll_cell}")
    pll_view = masters[args.pll_cell]
    need(pll_view["size"], f"{args.pll_lef}: {args.pll_cell} has no SIZE")

    placed, unplaced = components(sections["COMPONENTS"])
    need(not unplaced, f"DEF: {len(unplaced)} components without a placement (first: {unplaced[:1]})")
    plls = [component for component in placed if component[1] == args.pll_cell]
    need(len(plls) == 1, f"DEF: {len(plls)} instances of {args.pll_cell}, 1 expected")
    name, _, x, y, orient = plls[0]
    size = (round(pll_view["size"][0] * dbu), round(pll_view["size"][1] * dbu))
    box = place_rect((0, 0, size[0], size[1]), (x, y), orient, size)

    lines = ["placement and keep-out (measured on the layout)"]
    lines.append(f"  instance             {name} ({args.pll_cell}), orientation {orient}")
    lines.append(f"  outline              {um(box[0], dbu)} to {um(box[2], dbu)} x, {um(box[1], dbu)} to {um(box[3], dbu)} y um "
                 f"({pll_view['size'][0]:.3f} x {pll_view['size'][1]:.3f} um)")
    lines.append(f"  centre               ({um((box[0] + box[2]) / 2, dbu)}, {um((box[1] + box[3]) / 2, dbu)}) um")

    pins = {}
    for pin, shapes in pll_view["pins"].items():
        for layer, rect in shapes:
            scaled = tuple(round(value * dbu) for value in rect)
            pins.setdefault(pin, []).append((layer, place_rect(scaled, (x, y), orient, size)))
    lines.append("  pins")
    listed = []
    for pin, shapes in pins.items():
        layer, rect = shapes[0]
        if len(shapes) > 1:
            edge = f"{len(shapes)} straps across the macro"
        else:
            edge = "north edge" if (rect[1] + rect[3]) / 2 > (box[1] + box[3]) / 2 else "south edge"
        listed.append((len(shapes) > 1, edge, rect[0], f"    {pin:<18} {layer}, {edge}, x = {um((rect[0] + rect[2]) / 2, dbu)} um"))
    lines.extend(line for *_, line in sorted(listed))

    # keep-out, the outline grown by the halo
    halo = round(args.halo_um * dbu)
    nearest = None
    intruders = []
    for other, master, cx, cy, corient in placed:
        if other == name:
            continue
        need(master in masters and masters[master]["size"], f"DEF: master {master} of {other} is in no LEF given")
        width, height = (round(value * dbu) for value in masters[master]["size"])
        if corient in ("E", "W", "FE", "FW"):
            width, height = height, width
        gap = max(box[0] - (cx + width), cx - box[2], box[1] - (cy + height), cy - box[3], 0)
        if nearest is None or gap < nearest[0]:
            nearest = (gap, other, master)
        if gap < halo:
            intruders.append(other)
    need(nearest is not None, "DEF: no cell besides the PLL")
    lines.append(f"  keep-out             {args.halo_um:g} um on every side of the outline")
    lines.append(f"  nearest cell         {nearest[1]} ({nearest[2]}), {um(nearest[0], dbu)} um from the outline")
    lines.append(f"  cells in the halo    {len(intruders)}{'' if not intruders else ' (first: ' + intruders[0] + ')'}")

    # signal wiring over the macro
    rules = ndr_widths(sections["NONDEFAULTRULES"])
    levels = {layer: level + 1 for level, layer in enumerate(tech["layers"])}
    need(args.wire_layer in levels, f"{args.tech_lef}: no routing layer {args.wire_layer}")
    cutoff = levels[args.wire_layer]
    routed = 0
    own = []
    crossings = []
    for words in statements(sections["NETS"]):
        net = words[1]
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        if use in ("POWER", "GROUND"):
            continue
        rule = None
        if "NONDEFAULTRULE" in words:
            rule_name = words[words.index("NONDEFAULTRULE") + 1]
            need(rule_name in rules, f"DEF: net {net} names an unknown rule {rule_name}")
            rule = rules[rule_name]
        own_pins = [words[index + 2] for index, word in enumerate(words[:-2])
                    if word == "(" and words[index + 1] == name]
        shapes = net_shapes(words, tech["widths"], tech["vias"], dbu, rule)
        if not shapes:
            continue
        routed += 1
        entered = False
        crossed = False
        for layer, rect in shapes:
            if levels.get(layer, cutoff) >= cutoff or not overlap(rect, box):
                continue
            part = clip(rect, box)
            if any(pin_layer == layer and inside(part, pin_rect) for pin in own_pins for pin_layer, pin_rect in pins.get(pin, [])):
                entered = True
            else:
                crossed = True
                crossings.append(f"{net} on {layer}")
                break
        if entered and not crossed:
            own.append(net)
    need(routed > 0, "DEF: no routed signal net, so wiring over the PLL cannot be judged")
    lines.append(f"  wiring below {args.wire_layer:<7} {len(crossings)} of {routed} routed signal nets cross the outline"
                 f"{'' if not crossings else ' (first: ' + crossings[0] + ')'}")
    lines.append(f"  own pin wiring       {len(own)} nets enter the outline only on the PLL's own pins")
    verdicts = [("keep-out", not intruders and not crossings)]
    return lines, verdicts


def supply_section(args, header, sections):
    dbu = header["dbu"]
    net = args.supply_net
    lines = [f"supply {net} (estimate: the load is the specification's figure on the abstract view)"]

    feeds = tomllib.loads(read_text(args.power, "feed points")).get("power", {}).get("sources", {}).get(net)
    need(feeds, f"{args.power}: no power.sources.{net}")
    limits = tomllib.loads(read_text(args.limits, "limits"))
    pll_mw = limits.get("power", {}).get("macro_mw", {}).get(args.pll_cell)
    need(pll_mw is not None, f"{args.limits}: no power.macro_mw.{args.pll_cell}")

    library = liberty_tree(args.pll_lib)
    volts = [float(entry[2][1]) for entry in library[3]
             if entry[0] == "complex" and entry[1] == "voltage_map" and entry[2][0] == net]
    need(volts, f"{args.pll_lib}: no voltage_map for {net}")
    supply = volts[0]

    # straps of the rail on the feed layer, from the special wiring
    straps = []
    for words in statements(sections["SPECIALNETS"]):
        if words[1] != net:
            continue
        index = 0
        while index < len(words):
            if words[index] in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer, width = words[index + 1], words[index + 2]
                points = []
                index += 3
                while index < len(words) and words[index] not in ("NEW", ";"):
                    if words[index] == "(":
                        points.append((int(words[index + 1]), int(words[index + 2])))
                        index += 4
                    else:
                        index += 1
                if width.isdigit() and len(points) == 2:
                    half = int(width) // 2
                    (x1, y1), (x2, y2) = points
                    horizontal = y1 == y2
                    straps.append((layer, (min(x1, x2) - (0 if horizontal else half), min(y1, y2) - (half if horizontal else 0),
                                           max(x1, x2) + (0 if horizontal else half), max(y1, y2) + (half if horizontal else 0))))
            else:
                index += 1
    need(straps, f"DEF: no routed special wiring on {net}")

    ir = Path(args.signoff) / "ir"
    log = read_text(ir / f"{net}.log", f"IR log of {net}")
    figures = {}
    for key, label, unit in (("power", "Total power", "W"), ("supply", "Supply voltage", "V"), ("drop", "Worstcase IR drop", "V")):
        match = re.search(rf"{label}\s*:\s*(\S+) {unit}", log)
        need(match, f"{ir / (net + '.log')}: no '{label}' line")
        figures[key] = float(match.group(1))
    need(abs(figures["supply"] - supply) <= 0.005 * supply,
         f"IR run at {figures['supply']} V, the Liberty view's {net} is {supply} V")

    # feed boxes the solver was given, one for each feed point
    script = read_text(ir / f"{net}.tcl", f"IR script of {net}")
    boxes = [(layer, tuple(int(value) / dbu for value in values)) for layer, *values in
             re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', script)]
    need(len(boxes) == len(feeds), f"{ir / (net + '.tcl')}: {len(boxes)} feed boxes for {len(feeds)} feed points")
    matched = []
    for layer, fx, fy in feeds:
        hits = [box for box in boxes if box[0] == layer and box[1][0] <= fx <= box[1][2] and box[1][1] <= fy <= box[1][3]]
        need(len(hits) == 1, f"feed point ({fx}, {fy}) is in {len(hits)} of the solver's feed boxes")
        on = [rect for strap_layer, rect in straps if strap_layer == layer
              and rect[0] <= fx * dbu <= rect[2] and rect[1] <= fy * dbu <= rect[3]]
        need(on, f"feed point ({fx}, {fy}) is on no {layer} strap of {net}")
        matched.append((layer, fx, fy, hits[0][1], on[0]))

    # Each resistor of the solver's current file that leaves a feed box carries that feed's
    # current, since every node is below the supply.
    currents = [0.0] * len(matched)
    rows = 0
    current_file = ir / f"{net}.current.csv"
    need(current_file.is_file(), f"IR current file: {current_file} not found")
    with open(current_file) as stream:
        reader = csv.reader(stream)
        heading = next(reader, None)
        need(heading and len(heading) == 7 and heading[-1].strip() == "Current", f"{current_file}: unknown columns {heading}")
        for row in reader:
            rows += 1
            ends = []
            for layer, x, y in ((row[0], float(row[1]), float(row[2])), (row[3], float(row[4]), float(row[5]))):
                hit = None
                for number, (feed_layer, _, _, box, _) in enumerate(matched):
                    if layer == feed_layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                        hit = number
                ends.append(hit)
            if ends[0] != ends[1]:
                for end in ends:
                    if end is not None:
                        currents[end] += float(row[6])
    need(rows > 0, f"{current_file}: no resistor")
    total = sum(currents)
    solver_current = figures["power"] / figures["supply"]
    need(abs(total - solver_current) <= 0.02 * solver_current,
         f"{current_file}: feed currents add up to {total * 1e3:.3f} mA, the solver's load is {solver_current * 1e3:.3f} mA")

    voltage_file = ir / f"{net}.voltage.csv"
    need(voltage_file.is_file(), f"IR voltage file: {voltage_file} not found")
    with open(voltage_file) as stream:
        terminals = [row for row in csv.DictReader(stream) if row.get("Instance") == args.pll_instance and row.get("Terminal") == net]
    need(terminals, f"{voltage_file}: no {net} terminal of {args.pll_instance}")
    lowest = min(terminals, key=lambda row: float(row["Voltage"]))
    drop = supply - float(lowest["Voltage"])
    need(abs(drop - figures["drop"]) <= 0.02 * figures["drop"] + 5e-6,
         f"{voltage_file}: drop {drop * 1e3:.3f} mV, the log's worst case is {figures['drop'] * 1e3:.3f} mV")
    limit_match = re.search(r"\(at most ([0-9.]+)\)", ir_item(args, net)["text"])
    need(limit_match, f"report.json: no limit in ir item drop/{net}")
    limit = float(limit_match.group(1))

    specified = pll_mw / 1e3 / supply
    lines.append(f"  load                 {pll_mw:g} mW at {supply:.2f} V, {specified * 1e3:.2f} mA (the specification's figure)")
    lines.append(f"  load in the solver   {figures['power'] * 1e3:.3f} mW (IR log), {total * 1e3:.3f} mA through the feed points")
    lines.append("  feed points, current from the solver's per-resistor currents leaving each feed box")
    for number, ((layer, fx, fy, _, strap), current) in enumerate(zip(matched, currents)):
        lines.append(f"    bump point {number + 1}         ({fx:.3f}, {fy:.3f}) um on {layer}, strap x = {um(strap[0], dbu)} to "
                     f"{um(strap[2], dbu)} um: {current * 1e3:.3f} mA, {100 * current / total:.1f}%")
    lines.append(f"  static drop          {drop * 1e3:.2f} mV at ({lowest['X location']}, {lowest['Y location']}) um, "
                 f"{100 * drop / supply:.3f}% of {supply:.3f} V, limit {limit:g}% ({limit * supply * 10:.1f} mV)")
    lines.append(f"  path resistance      {drop / total:.3f} ohm from the bumps to the pins "
                 f"(limit {limit * supply / 100 / specified:.2f} ohm at {specified * 1e3:.2f} mA)")
    return lines, [("supply", 100 * drop / supply <= limit)]


def ir_item(args, net):
    report = load_report(args)
    items = [item for item in report["checks"].get("ir", {}).get("items", []) if item["name"] == f"drop/{net}"]
    need(items, f"report.json: no ir item drop/{net}")
    return items[0]


def load_report(args):
    path = Path(args.signoff) / "report.json"
    need(path.is_file(), f"sign-off report: {path} not found")
    return json.loads(path.read_text())


def timing_section(args):
    library = liberty_tree(args.pll_lib)
    cells = children(library, "group", "cell")
    cell = [group for group in cells if group[2] == [args.pll_cell]]
    need(cell, f"{args.pll_lib}: no cell {args.pll_cell}")
    views = {}
    for kind in ("pin", "bus"):
        for group in children(cell[0], "group", kind):
            views[group[2][0]] = group

    paths = [("enable", "in"), ("cfg", "in"), ("lock", "out")]
    for pin, _ in paths:
        need(pin in views, f"{args.pll_lib}: no pin {pin} on {args.pll_cell}")

    lock_arcs = children(views["lock"], "group", "timing")
    need(lock_arcs, f"{args.pll_lib}: lock has no timing arc")
    arc = lock_arcs[0]
    related = [entry[2] for entry in arc[3] if entry[0] == "attribute" and entry[1] == "related_pin"]
    rise = [entry for entry in arc[3] if entry[0] == "group" and entry[1] == "cell_rise"]
    need(related and rise, f"{args.pll_lib}: the lock arc has no related pin or delay")
    delay = [entry[2][0] for entry in rise[0][3] if entry[0] == "complex" and entry[1] == "values"]
    need(delay, f"{args.pll_lib}: the lock arc has no delay value")

    lines = ["interface paths, functional mode (estimate: the pins' loads and the lock arc are the abstract view's)"]
    lines.append(f"  lock                 driven {delay[0]} ps after {related[0]} in the {Path(args.pll_lib).name} view")
    verdicts = []
    crossings = load_crossings(args)
    for corner in args.corners:
        tsv = Path(args.signoff) / "timing" / "func" / corner / "sta.tsv"
        need(tsv.is_file(), f"timing report: {tsv} not found")
        slacks = []
        bounds = []
        for line in tsv.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] == "slack" and (fields[5].startswith(f"{args.pll_instance}/") or fields[6].startswith(f"{args.pll_instance}/")):
                slacks.append(fields)
            elif fields[0] == "sdc" and f"pins:{args.pll_instance}/" in line and fields[1] in ("set_max_delay", "set_false_path"):
                bounds.append(fields)
        lines.append(f"  {corner} corner ({tsv})")
        for pin, direction in paths:
            names = [f"{args.pll_instance}/{pin}"] if pin in ("enable", "lock") else \
                [f"{args.pll_instance}/{pin}[{bit}]" for bit in range(bus_width(views[pin], library))]
            for name in names:
                if direction == "in":
                    setup = [fields for fields in slacks if fields[1] == "max" and fields[5] == name]
                    hold = [fields for fields in slacks if fields[1] == "min" and fields[5] == name]
                    bound = [fields for fields in bounds if fields[1] == "set_max_delay" and f"pins:{name}" in " ".join(fields)]
                    need(setup, f"{tsv}: no setup slack at {name}")
                    need(bound, f"{tsv}: no set_max_delay to {name}")
                    source = bound[0][bound[0].index("-from") + 1] if "-from" in bound[0] else "?"
                    need(source == f"clocks:{args.register_clock}", f"{tsv}: the bound to {name} is from {source}, not {args.register_clock}")
                    if hold:
                        hold_text = f"hold {ps(hold[0][4])}"
                        verdicts.append((f"{pin} hold {corner}", float(hold[0][4]) >= 0))
                    else:
                        need(not children(views[pin], "group", "timing"), f"{tsv}: no hold slack at {name}, though the view has a check")
                        hold_text = "no hold check (none at the pin in the view)"
                    lines.append(f"    {name:<18} from {setup[0][6]}, {args.register_clock}, max delay {float(bound[0][-1]) * 1e3:.1f} ps: "
                                 f"slack {ps(setup[0][4])}, {hold_text}")
                    verdicts.append((f"{pin} {corner}", float(setup[0][4]) >= 0))
                else:
                    setup = [fields for fields in slacks if fields[1] == "max" and fields[6] == name]
                    need(setup, f"{tsv}: no setup slack from {name}")
                    end = setup[0][5]
                    clock = [row["clock_to"] for row in crossings if row["from"] == name.replace("/", ".")
                             and row["mode"] == "func" and end.startswith(row["to"])]
                    need(clock, f"crossings report: no crossing from {name} to {end}")
                    bound = [fields for fields in bounds if fields[1] == "set_max_delay" and f"pins:{name}" in " ".join(fields)]
                    cut = [fields for fields in bounds if fields[1] == "set_false_path" and "-hold" in fields
                           and f"pins:{name}" in " ".join(fields)]
                    need(bound, f"{tsv}: no set_max_delay through {name}")
                    need(cut, f"{tsv}: no hold exception through {name}, and no hold slack")
                    latency = " without clock latency" if "-ignore_clock_latency" in bound[0] else ""
                    lines.append(f"    {name:<18} to {end} ({clock[0]}), max delay {float(bound[0][-1]) * 1e3:.1f} ps{latency}: "
                                 f"slack {ps(setup[0][4])}, hold cut by set_false_path -hold")
                    verdicts.append((f"{pin} {corner}", float(setup[0][4]) >= 0))
    return lines, verdicts


def bus_width(group, library):
    if group[1] == "pin":
        return 1
    types = [entry for entry in group[3] if entry[0] == "attribute" and entry[1] == "bus_type"]
    need(types, "Liberty: bus without bus_type")
    for entry in library[3]:
        if entry[0] == "group" and entry[1] == "type" and entry[2] == [types[0][2]]:
            widths = [item[2] for item in entry[3] if item[0] == "attribute" and item[1] == "bit_width"]
            need(widths, f"Liberty: type {types[0][2]} without bit_width")
            return int(widths[0])
    raise Missing(f"Liberty: no type {types[0][2]}")


def load_crossings(args):
    path = Path(args.signoff) / "crossings" / "crossings.tsv"
    need(path.is_file(), f"crossings report: {path} not found")
    with open(path) as stream:
        rows = list(csv.reader(stream, delimiter="\t"))
    need(rows and rows[0][:6] == ["mode", "from", "clock", "to", "clock", "entry"], f"{path}: unknown columns {rows[:1]}")
    return [dict(zip(["mode", "from", "clock_from", "to", "clock_to", "entry"], row)) for row in rows[1:]]


def crossing_section(args):
    rows = [row for row in load_crossings(args) if row["from"] == f"{args.pll_instance}.lock" and row["mode"] == "func"]
    need(rows, f"crossings report: no crossing from {args.pll_instance}.lock in func")
    reset = [row for row in rows if fnmatch.fnmatchcase(row["to"], args.core_reset)]
    need(reset, f"crossings report: lock reaches no register matching {args.core_reset}")
    items = {item["name"]: item for item in load_report(args)["checks"].get("crossings", {}).get("items", [])}
    lines = ["lock crossings, functional mode (sign-off crossings report)"]
    verdicts = []
    for row in rows:
        item = items.get(row["entry"])
        need(item, f"report.json: no crossings item {row['entry']}")
        lines.append(f"  {row['from']} ({row['clock_from']}) to {row['to']} ({row['clock_to']}): "
                     f"{row['entry'].split('/')[0]} scheme, item {row['entry']} {item['status']} ({item['text']})")
        verdicts.append((f"crossing to {row['to']}", item["status"] == "pass"))
    lines.append(f"  core reset logic     lock reaches {len(reset)} registers of {args.core_reset}")
    return lines, verdicts


def um(value, dbu):
    return f"{value / dbu:.3f}"


def ps(nanoseconds):
    return f"{float(nanoseconds) * 1e3:+.1f} ps"


def layout_identity(args, report):
    path = Path(args.def_file)
    own = (Path(args.signoff) / "layout" / "final.def").resolve()
    if path.resolve() == own:
        return f"{args.def_file} (the sign-off run's own copy of its layout)"
    key = os.path.relpath(os.path.abspath(path), os.getcwd())
    recorded = report.get("inputs", {}).get(key)
    need(recorded, f"{args.def_file} is not a DEF that the sign-off run read")
    digest = hashlib.sha256(path.read_bytes()).hexdigest()
    need(digest == recorded, f"{args.def_file} has changed since the sign-off run read it (sha256 {digest[:12]}, run {recorded[:12]})")
    return f"{args.def_file} (sha256 {digest[:12]}, as the sign-off run read it)"


SECTIONS = ["keep-out", "supply", "timing", "crossings"]


def main():
    parser = argparse.ArgumentParser(description="Keep-out, supply and interface report of the PLL from a sign-off run of the top.")
    parser.add_argument("--run", default="r2", help="run name printed with every figure")
    parser.add_argument("--signoff", default="build/signoff/oam_stamper", help="sign-off run folder of the top")
    parser.add_argument("--def", dest="def_file", default="build/top/final.def")
    parser.add_argument("--power", default="signoff/oam_stamper.power.toml")
    parser.add_argument("--limits", default="signoff/oam_stamper.limits.toml")
    parser.add_argument("--pll-lef", default="views/oam_pll.lef")
    parser.add_argument("--pll-lib", default="views/oam_pll_ss.lib", help="the Liberty view whose rail voltage is the sign-off corner's")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", action="append", default=[], help="LEF of the other masters, repeated")
    parser.add_argument("--pll-cell", default="oam_pll")
    parser.add_argument("--pll-instance", default="u_pll")
    parser.add_argument("--supply-net", default="VDDPLL")
    parser.add_argument("--halo-um", type=float, default=10.0)
    parser.add_argument("--wire-layer", default="M8", help="signal wiring below this layer must not cross the PLL")
    parser.add_argument("--register-clock", default="reg_clk")
    parser.add_argument("--core-reset", default="u_clock_reset.u_core_reset_sync.*", help="registers of the core reset logic")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--only", nargs="+", choices=SECTIONS, default=SECTIONS, help="sections to report")
    parser.add_argument("--out", help="written only when every figure was found")
    args = parser.parse_args()

    errors = []
    lines = []
    verdicts = []

    def run(section, *section_args):
        try:
            result = section(*section_args)
        except Missing as missing:
            errors.append(str(missing))
            return None
        except (OSError, ValueError, IndexError, KeyError, TypeError, tomllib.TOMLDecodeError) as fault:
            errors.append(f"{section.__name__.replace('_section', '')}: {type(fault).__name__}: {fault}")
            return None
        lines.extend([""] + result[0])
        verdicts.extend(result[1])
        return result

    heading = [f"PLL report, run {args.run}"]
    try:
        report = load_report(args)
        heading.append(f"  sign-off run         {args.signoff}, {report.get('name')}, verdict {report.get('verdict')}")
        heading.append(f"  layout               {layout_identity(args, report)}")
        if args.only != SECTIONS:
            heading.append(f"  sections             {', '.join(args.only)} only")
    except Missing as missing:
        errors.append(str(missing))
    except OSError as fault:
        errors.append(f"layout: {fault}")

    layout = None
    if {"keep-out", "supply"} & set(args.only):
        try:
            tech = read_lef(args.tech_lef)
            lefs = [read_lef(args.pll_lef)] + [read_lef(path) for path in args.cell_lef]
            header, sections = def_sections(args.def_file)
            layout = (tech, lefs, header, sections)
        except Missing as missing:
            errors.append(str(missing))
        except (OSError, ValueError, IndexError) as fault:
            errors.append(f"layout views: {type(fault).__name__}: {fault}")

    if layout and "keep-out" in args.only:
        run(layout_section, args, layout[1], layout[0], layout[2], layout[3])
    if layout and "supply" in args.only:
        run(supply_section, args, layout[2], layout[3])
    if "timing" in args.only:
        run(timing_section, args)
    if "crossings" in args.only:
        run(crossing_section, args)

    if errors:
        for error in errors:
            print(f"error: {error}", file=sys.stderr)
        print(f"pll report: missing or unusable items: {len(errors)}, no report written", file=sys.stderr)
        if args.out and Path(args.out).exists():
            Path(args.out).unlink()
        return 1

    missed = [name for name, met in verdicts if not met]
    lines.append("")
    lines.append(f"targets: {len(verdicts) - len(missed)} of {len(verdicts)} met" + ("" if not missed else ", missed: " + ", ".join(missed)))
    text = "\n".join(heading + lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
