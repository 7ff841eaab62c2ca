"""Static IR drop per rail through both levels.

The top's analysis gives each hardened partition one voltage, at the node where its current
enters, and the partition's own analysis gives its drop behind ideal pins. The two add. The
worst of that sum over the partition instances, and of the top's own worst cell, is checked
against the rail's limit in percent of the supply. With --share, the top's own worst drop and
the partition's own worst drop are also held to their shares of that limit.
"""

import argparse
import csv
import re
import sys
from pathlib import Path


def supply_volts(folder):
    volts = []
    for log in sorted(Path(folder).glob("*.log")):
        match = re.search(r"^Supply voltage\s*:\s*(\S+) V", log.read_text(), re.MULTILINE)
        if match:
            volts.append(float(match.group(1)))
    if not volts or max(volts) <= 0:
        sys.exit(f"check ir: FAIL no supply voltage in {folder}/*.log")
    return max(volts)


def read_voltages(folder, net):
    path = Path(folder) / f"{net}.voltage.csv"
    if not path.is_file():
        sys.exit(f"check ir/{net}: FAIL {path} is missing")
    rows = []
    with open(path) as stream:
        for row in csv.DictReader(stream):
            try:
                rows.append((row["Instance"], float(row["Voltage"])))
            except (KeyError, TypeError, ValueError):
                sys.exit(f"check ir/{net}: FAIL unreadable row in {path}: {row}")
    if not rows:
        sys.exit(f"check ir/{net}: FAIL {path} has no rows")
    return rows


def drop(volts, supply, ground):
    return volts if ground else supply - volts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top's folder of voltage files")
    parser.add_argument("--block", required=True, help="the partition's folder of voltage files")
    parser.add_argument("--instances", required=True, help="comma-separated partition instances")
    parser.add_argument("--limit", action="append", required=True, help="NET=PERCENT, with NET=PERCENT:top for a rail of the top alone")
    parser.add_argument("--share", action="append", default=[], help="NET=TOP:PARTITION, each level's own share in percent")
    parser.add_argument("--ground", action="append", default=[], help="nets at ground")
    args = parser.parse_args()

    supply = supply_volts(args.top)
    block_supply = supply_volts(args.block)
    instances = args.instances.split(",")
    shares = {}
    for share in args.share:
        net, _, bounds = share.partition("=")
        try:
            top_share, block_share = (float(bound) for bound in bounds.split(":"))
        except ValueError:
            sys.exit(f"check ir/{net}: FAIL unreadable share {share}")
        shares[net] = (top_share, block_share)
    failed = 0
    for limit in args.limit:
        net, _, bound = limit.partition("=")
        top_only = bound.endswith(":top")
        bound = float(bound.removesuffix(":top"))
        ground = net in args.ground
        top = read_voltages(args.top, net)
        name, worst = max(((inst, drop(volts, supply, ground)) for inst, volts in top), key=lambda item: item[1])
        text = f"top alone {100 * worst / supply:.3f}% at {name}"
        total = worst
        if not top_only:
            block = read_voltages(args.block, net)
            block_name, block_worst = max(((inst, drop(volts, block_supply, ground)) for inst, volts in block),
                                          key=lambda item: item[1])
            seen = {inst: drop(volts, supply, ground) for inst, volts in top if inst in instances}
            missing = [inst for inst in instances if inst not in seen]
            if missing:
                print(f"check ir/{net}: FAIL no top voltage for {', '.join(missing)}")
                failed += 1
                continue
            inst = max(seen, key=seen.get)
            through = seen[inst] + block_worst
            text += (f"; through {inst} {100 * seen[inst] / supply:.3f}% + partition {100 * block_worst / block_supply:.3f}%"
                     f" at {block_name} = {100 * through / supply:.3f}%")
            total = max(total, through)
            if net in shares:
                top_share, block_share = shares.pop(net)
                for level, level_drop, level_supply, level_bound, at in (
                        ("top", worst, supply, top_share, name),
                        ("partition", block_worst, block_supply, block_share, block_name)):
                    level_percent = 100 * level_drop / level_supply
                    level_status = "PASS" if level_percent <= level_bound else "FAIL"
                    failed += level_status == "FAIL"
                    print(f"check ir/{net}/{level}: {level_status} {level_percent:.3f}% (share {level_bound:g}%) at {at}")
        percent = 100 * total / supply
        status = "PASS" if percent <= bound else "FAIL"
        failed += status == "FAIL"
        print(f"check ir/{net}: {status} {percent:.3f}% of {supply:.3f} V (limit {bound:g}%): {text}")
    for net in shares:
        print(f"check ir/{net}: FAIL a share is given for a rail without a summed limit")
        failed += 1
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
