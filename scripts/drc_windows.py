#!/usr/bin/env python3
"""Counts the DRC deck's sampled windows of the top by the partition or area they fall on."""
import argparse
import glob
import os
import re
import sys

import klayout.db as db


def placements(def_path):
    text = open(def_path).read()
    unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    places = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        if master in ("oam_pipe", "oam_pll"):
            places[name] = (master, int(x) / unit, int(y) / unit, orient)
    return places, [int(value) / unit for value in die.groups()]


def macro_size(lef_path, macro):
    text = open(lef_path).read()
    block = re.search(r"MACRO %s\b(.*?)END %s" % (macro, macro), text, re.S)
    if not block:
        sys.exit(f"error: no MACRO {macro} in {lef_path}")
    width, height = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", block.group(1)).groups()
    return float(width), float(height)


def window_centre(path):
    # A window holds every shape that crosses it, unclipped, so on each axis the layers
    # whose shapes stay short there bound the window. Their centres' median is taken as
    # the window's, which places a window of about 10 um to within a few um.
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == (235, 0):
            continue
        box = top.dbbox_per_layer(index)
        if not box.empty():
            boxes.append(box)
    centre = []
    for extent, middle in ((lambda box: box.width(), lambda box: box.center().x),
                           (lambda box: box.height(), lambda box: box.center().y)):
        short = sorted(middle(box) for box in boxes if extent(box) < 20.0)
        if not short:
            sys.exit(f"error: {path}: no layer stays inside 20 um, so the window cannot be placed")
        centre.append(short[len(short) // 2])
    return centre[0], centre[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--drc", required=True, help="the sign-off run's drc folder")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--pipe-lef", required=True)
    parser.add_argument("--pll-lef", required=True)
    options = parser.parse_args()

    windows = sorted(glob.glob(os.path.join(options.drc, "window*.gds")))
    if not windows:
        sys.exit(f"error: no window*.gds in {options.drc}")
    places, die = placements(options.def_path)
    if sum(1 for master, *_ in places.values() if master == "oam_pipe") != 4:
        sys.exit(f"error: {options.def_path} does not place four oam_pipe instances")
    sizes = {"oam_pipe": macro_size(options.pipe_lef, "oam_pipe"), "oam_pll": macro_size(options.pll_lef, "oam_pll")}

    counts = {name: 0 for name in sorted(places)}
    counts["spine, bands and channels"] = 0
    for path in windows:
        x, y = window_centre(path)
        if not (die[0] <= x <= die[2] and die[1] <= y <= die[3]):
            sys.exit(f"error: {path}: centre ({x:.1f}, {y:.1f}) lies off the die")
        owner = "spine, bands and channels"
        for name, (master, px, py, orient) in places.items():
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            if px <= x <= px + width and py <= y <= py + height:
                owner = name
        counts[owner] += 1

    print(f"sampled windows: {len(windows)}")
    for name, count in counts.items():
        orient = places[name][3] if name in places else ""
        print(f"  {name:28s} {orient:3s} {count}")


if __name__ == "__main__":
    main()
