"""Give each pin of the partition's abstract the obstruction shapes of its own net.

The abstract's edge detail writes every shape near the boundary as an obstruction, the
pins' own metal and the wire behind them included. The top router and a fresh rule check
then see a foreign shape at each pin's line end, where the flat layout has one net. An
obstruction rectangle that overlaps the port of one signal pin on the same layer, and
no other, is moved into that pin's port. Supply pins keep their obstructions.
"""

import argparse
import re
import sys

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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()
    with open(args.source) as stream:
        lines = stream.readlines()
    pins, obstructions = parse(lines)
    if not pins or not obstructions:
        sys.exit(f"{args.source}: no pins or no obstructions read")
    owner = claim(pins, obstructions)
    output = rewrite(lines, pins, obstructions, owner)
    with open(args.output, "w") as stream:
        stream.writelines(output)
    print(f"{len(owner)} obstruction shapes moved into the ports of {len(set(owner.values()))} of {len(pins)} pins")


if __name__ == "__main__":
    main()
