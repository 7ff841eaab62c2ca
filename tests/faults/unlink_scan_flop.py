#!/usr/bin/env python3
"""Deliberate test bug: one scan flop in the middle of a chain takes SI from logic.

The first scan flop whose D input comes from a logic gate, not a buffer or inverter, gets
that gate's output on SI as well, so the chain is cut there, as in
tests/cases/scan_unlinked_flop.v.
"""
import re
import sys

path = sys.argv[1]
with open(path) as stream:
    text = stream.read()

instances = list(re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M))
gates = {}
for instance in instances:
    for net in re.findall(r"\.Y\(\s*([^()\s]+)\s*\)", instance.group(3)):
        gates[net] = instance.group(1)

for flop in instances:
    if not flop.group(1).startswith("SDFH"):
        continue
    pins = dict(re.findall(r"\.(\w+)\(\s*([^()\s]*)\s*\)", flop.group(3)))
    data, scan = pins.get("D"), pins.get("SI")
    if data in gates and not re.match(r"(BUF|HB|INV)", gates[data]) and scan and scan != data \
            and not scan.startswith("scan_in"):
        start, end = flop.span(3)
        cut = re.sub(r"\.SI\(\s*[^()\s]*\s*\)", f".SI({data})", flop.group(3), count=1)
        with open(path, "w") as stream:
            stream.write(text[:start] + cut + text[end:])
        print(f"{flop.group(2)}: SI now from {data} ({gates[data]}), was {scan}")
        sys.exit(0)

print(f"no scan flop with a logic gate on D in {path}")
sys.exit(1)
