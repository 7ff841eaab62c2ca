#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def masters_in_def(text):
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError("no COMPONENTS section")
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)


def masters_in_verilog(text):
    text = re.sub(r"//.*", "", text)
    return re.findall(r"^\s*([A-Za-z0-9_]+)\s+(?:\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(", text, re.M)


def count(path):
    with open(path) as stream:
        text = stream.read()
    masters = masters_in_def(text) if path.endswith(".def") else masters_in_verilog(text)
    threshold = Counter()
    for master in masters:
        match = CELL.match(master)
        if match and not master.startswith(PHYSICAL):
            threshold[match.group(1)] += 1
    if not threshold:
        raise ValueError("no standard cell found")
    return threshold


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share in percent")
    parser.add_argument("inputs", nargs="+", help="netlist or DEF, optionally NAME*COPIES")
    args = parser.parse_args()

    total = Counter()
    for item in args.inputs:
        path, _, copies = item.partition("*")
        try:
            found = count(path)
        except (OSError, ValueError) as error:
            print(f"check slvt: cannot read {path}: {error}")
            return 1
        copies = int(copies or 1)
        cells = sum(found.values())
        print(f"check slvt {path} x{copies}: {cells} cells, "
              + ", ".join(f"{vt} {n}" for vt, n in sorted(found.items())))
        for vt, n in found.items():
            total[vt] += n * copies

    cells = sum(total.values())
    share = 100.0 * total["SL"] / cells
    verdict = "pass" if share <= args.limit else "FAIL"
    print(f"check slvt: {share:.2f}% of {cells} cells (limit {args.limit:g}%): {verdict}")
    return 0 if share <= args.limit else 1


if __name__ == "__main__":
    sys.exit(main())
