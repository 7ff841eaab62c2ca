import argparse
import re
import sys

import klayout.db as db

TOLERANCE_UM = 0.1


def die_area(def_path):
    unit = None
    with open(def_path) as stream:
        for line in stream:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                unit = int(found.group(1))
            found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found and unit:
                return [int(value) / unit for value in found.groups()]
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    options = parser.parse_args()

    label = f"check gds {options.gds}:"
    die = die_area(options.def_path)
    if die is None:
        print(f"{label} FAIL no die area in {options.def_path}")
        return 1

    layout = db.Layout()
    try:
        layout.read(options.gds)
    except Exception as error:
        print(f"{label} FAIL unreadable: {error}")
        return 1

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [options.cell]:
        print(f"{label} FAIL top cells {tops or 'none'}, expected {options.cell} alone")
        return 1
    cell = layout.cell(options.cell)
    box = cell.dbbox()
    if cell.is_empty() or box.empty():
        print(f"{label} FAIL {options.cell} holds no shape")
        return 1

    # Pin shapes may stand a little past the die edge.
    edges = [box.left, box.bottom, box.right, box.top]
    gaps = [abs(edge - bound) for edge, bound in zip(edges, die)]
    width = die[2] - die[0]
    height = die[3] - die[1]
    text = (f"{options.cell} spans {box.width():.3f} x {box.height():.3f} um against the die of "
            f"{width:.3f} x {height:.3f} um, {len(list(layout.each_cell()))} cells")
    if max(gaps) > TOLERANCE_UM:
        print(f"{label} FAIL {text}, an edge {max(gaps):.3f} um off")
        return 1
    print(f"{label} PASS {text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
