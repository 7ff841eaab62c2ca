#!/usr/bin/env python3

import argparse
import gzip
import hashlib
import json
import re
import sys
import threading

SEQUENTIAL = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL|ICG|fakeram)")
BUFFER = re.compile(r"^(BUF|HB\d)")
GROUP = 256
BIASES = [(1, "and"), (2, "and"), (4, "and"), (7, "and"), (2, "or"), (4, "or"), (7, "or")]
TIE = {"TIEHIx1_ASAP7_75t_R": "1", "TIELOx1_ASAP7_75t_R": "0",
       "TIEHIx1_ASAP7_75t_L": "1", "TIELOx1_ASAP7_75t_L": "0",
       "TIEHIx1_ASAP7_75t_SL": "1", "TIELOx1_ASAP7_75t_SL": "0"}


def read_lef_pins(paths):
    directions = {}
    widths = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    match = re.match(r"^(.*)\[(\d+)\]$", pin)
                    base = match.group(1) if match else pin
                    directions[macro][base] = words[1]
                    if match:
                        widths.setdefault(macro, {})
                        widths[macro][base] = max(widths[macro].get(base, 0), int(match.group(2)) + 1)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions, widths


def split_terms(text):
    text = text.strip()
    if text.startswith("{"):
        inner = text[1:text.rindex("}")]
        return [part.strip() for part in inner.split(",")]
    return [text]


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return text


class Netlist:
    def __init__(self, path, directions, widths):
        self.cells = {}
        self.ports = {}
        self.drivers = {}
        self.loads = {}
        source = open(path).read()
        source = re.sub(r"//[^\n]*", "", source)
        body = source[source.index(";") + 1:source.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split()
            if words[0] in ("input", "output", "inout", "wire"):
                kind = words[0]
                if kind == "wire":
                    continue
                match = re.match(r"^(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
                for name in match.group(5).split(","):
                    name = net_name(name)
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports[f"{name}[{bit}]"] = kind
                    else:
                        self.ports[name] = kind
                continue
            if words[0] == "assign":
                raise SystemExit(f"{path}: assign statements are not handled: {statement[:80]}")
            master = words[0]
            rest = statement[len(master):].strip()
            if rest.startswith("\\"):
                name = rest[1:].split()[0]
                rest = rest[1 + len(name):].strip()
            else:
                name = rest.split("(")[0].strip()
                rest = rest[len(name):].strip()
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", rest):
                terms = split_terms(value)
                if not value.strip():
                    continue
                if len(terms) == 1 and not value.strip().startswith("{"):
                    pins[pin] = net_name(terms[0])
                else:
                    width = len(terms)
                    for index, term in enumerate(terms):
                        pins[f"{pin}[{width - 1 - index}]"] = net_name(term)
            if master not in directions:
                raise SystemExit(f"{path}: no LEF view of {master}")
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                base = pin.split("[")[0]
                direction = directions[master].get(base)
                if direction is None:
                    raise SystemExit(f"{path}: {master} has no pin {base}")
                if direction == "OUTPUT":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, kind in self.ports.items():
            if kind == "input":
                self.drivers[port] = ("port", port)
            else:
                self.loads.setdefault(port, []).append(("port", port))

    def sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as lib:
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[cell][pin] = text
    return functions


class Signatures:
    # A net's signature is its value over many patterns, where every register, macro
    # output and port takes random words. Equal functions give equal signatures, so the
    # changed registers and the nets that a patched cone can read are found by value. The
    # equivalence check of the sign-off proves the result.

    def __init__(self, netlist, functions, width, seed):
        self.netlist = netlist
        self.functions = functions
        self.mask = (1 << width) - 1
        self.width = width
        self.seed = seed
        self.memo = {}

    def words(self, key, count):
        digest = hashlib.sha256(f"{self.seed} {key}".encode()).digest()
        value = int.from_bytes(digest, "big")
        while value.bit_length() < count * GROUP:
            digest = hashlib.sha256(digest).digest()
            value = (value << 256) | int.from_bytes(digest, "big")
        return [(value >> (GROUP * index)) & ((1 << GROUP) - 1) for index in range(count)]

    def random(self, key):
        # Each source takes its own bias in each group of patterns, so that wide compares,
        # priority encoders and rare enables see both values.
        result = 0
        for group in range(self.width // GROUP):
            if group % 2:
                choice = hashlib.sha256(f"{self.seed} {key} {group}".encode()).digest()[0] % len(BIASES)
            else:
                choice = (group // 2) % len(BIASES)
            depth, mode = BIASES[choice]
            words = self.words(f"{key} {group}", depth)
            bits = words[0]
            for word in words[1:]:
                bits = (bits & word) if mode == "and" else (bits | word)
            result |= bits << (GROUP * group)
        return result

    def value(self, net):
        if net in self.memo:
            return self.memo[net]
        if net in ("1'b0", "1'h0"):
            result = 0
        elif net in ("1'b1", "1'h1"):
            result = self.mask
        elif net not in self.netlist.drivers:
            result = 0
        else:
            cell, pin = self.netlist.drivers[net]
            if cell == "port":
                result = self.random("port " + pin)
            else:
                master, pins = self.netlist.cells[cell]
                if master in TIE:
                    result = self.mask if TIE[master] == "1" else 0
                elif self.netlist.sequential(cell):
                    state = self.random("state " + cell + " " + pin.replace("QN", "Q"))
                    result = (~state & self.mask) if pin == "QN" else state
                else:
                    expression = self.functions.get(master, {}).get(pin)
                    if expression is None:
                        raise SystemExit(f"no function for {master}/{pin}")
                    self.memo[net] = 0
                    scope = {}
                    for name in set(re.findall(r"[A-Za-z_]\w*", expression)):
                        scope[name] = self.value(pins[name]) if name in pins else 0
                    result = eval(expression, {"__builtins__": {}}, scope) & self.mask
        self.memo[net] = result
        return result


def data_pins(master, pins, directions):
    return [p for p in pins if directions[master].get(p.split("[")[0]) != "OUTPUT" and p != "CLK"]


# The patched synthesis is compared with the routed netlist register by register. Each
# changed register's cone is copied from the patched synthesis, cut where the routed
# netlist already carries a net of the same function, and written as edits for the
# layout script.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched-synth", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--patterns", type=int, default=8192)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions, widths = read_lef_pins(args.lef)
    functions = read_functions(args.lib)
    patched = Netlist(args.patched_synth, directions, widths)
    routed = Netlist(args.routed, directions, widths)
    patched_values = Signatures(patched, functions, args.patterns, 1)
    routed_values = Signatures(routed, functions, args.patterns, 1)

    # registers whose next state differs from the routed netlist's, and new ones
    changed = []
    for name, (master, pins) in sorted(patched.cells.items()):
        if not patched.sequential(name):
            continue
        for pin in data_pins(master, pins, directions):
            if name in routed.cells:
                routed_pins = routed.cells[name][1]
                if pin in routed_pins and routed_values.value(routed_pins[pin]) == patched_values.value(pins[pin]):
                    continue
            changed.append((name, pin))
    # a register that reads a new register changes, however rarely the patterns show it
    new_cells = {n for n in patched.cells if patched.sequential(n) and n not in routed.cells}
    flagged = {name for name, _ in changed}

    def reads_new(net, seen):
        if net not in patched.drivers or net in seen:
            return False
        seen.add(net)
        cell, pin = patched.drivers[net]
        if cell == "port":
            return False
        if patched.sequential(cell):
            return cell in new_cells
        master, pins = patched.cells[cell]
        return any(reads_new(n, seen) for p, n in pins.items()
                   if directions[master].get(p.split("[")[0]) != "OUTPUT")

    for name, (master, pins) in sorted(patched.cells.items()):
        if not patched.sequential(name) or name in flagged:
            continue
        for pin in data_pins(master, pins, directions):
            if reads_new(pins[pin], set()):
                changed.append((name, pin))
    for port, kind in sorted(patched.ports.items()):
        if kind == "output" and not port.startswith("scan_out") and \
                patched_values.value(port) != routed_values.value(port):
            raise SystemExit(f"output {port} changed its function; only register cones are patched")
    gone = sorted(n for n in routed.cells if routed.sequential(n) and not n.startswith("scan_lockup")
                  and n not in patched.cells)
    new_registers = sorted({name for name, _ in changed if name not in routed.cells})

    # routed nets by value; constant and rarely toggling values are never taken as a match
    by_value = {}
    for net, (cell, pin) in routed.drivers.items():
        value = routed_values.value(net)
        ones = bin(value).count("1")
        if min(ones, args.patterns - ones) < 16:
            continue
        current = by_value.get(value)
        if current is None or (cell != "port" and current[1] == "port"):
            by_value[value] = (net, cell)

    def routed_input(port):
        loads = routed.loads.get(port, [])
        if len(loads) == 1 and loads[0][0] != "port" and BUFFER.match(routed.cells[loads[0][0]][0]):
            return routed.cells[loads[0][0]][1]["Y"]
        return port

    copied = {}
    new_nets = {}
    reused = {}
    cone = set()

    def resolve(net):
        if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            return ("tie", net[-1])
        if net in new_nets:
            return ("net", new_nets[net])
        cell, pin = patched.drivers[net]
        if cell == "port":
            return ("net", routed_input(pin))
        master, pins = patched.cells[cell]
        if master in TIE:
            return ("tie", TIE[master])
        if patched.sequential(cell):
            if cell in new_registers:
                return ("net", new_nets.setdefault(net, f"{args.prefix}_net_{len(new_nets)}"))
            return ("net", routed.cells[cell][1][pin])
        cone.add(cell)
        # a net that reads a new register has no counterpart in the routed netlist
        match = None if reads_new(net, set()) else by_value.get(patched_values.value(net))
        if match is not None:
            reused[net] = match[0]
            return ("net", match[0])
        name = f"{args.prefix}_net_{len(new_nets)}"
        new_nets[net] = name
        cell_name = f"{args.prefix}_cell_{len(copied)}"
        copied[cell_name] = {"master": master, "from": cell, "pins": {}}
        for p, n in pins.items():
            if directions[master].get(p.split("[")[0]) == "OUTPUT":
                if n == net:
                    copied[cell_name]["pins"][p] = ("net", name)
            else:
                copied[cell_name]["pins"][p] = resolve(n)
        return ("net", name)

    full_cone = set()

    def whole_cone(net):
        if net not in patched.drivers:
            return
        cell, pin = patched.drivers[net]
        if cell == "port" or cell in full_cone or patched.sequential(cell) or patched.cells[cell][0] in TIE:
            return
        full_cone.add(cell)
        master, pins = patched.cells[cell]
        for p, n in pins.items():
            if directions[master].get(p.split("[")[0]) != "OUTPUT":
                whole_cone(n)

    edits = []
    for name, pin in changed:
        whole_cone(patched.cells[name][1][pin])
        edits.append((name, pin, resolve(patched.cells[name][1][pin])))

    registers = {}
    for name in new_registers:
        master, pins = patched.cells[name]
        match = re.match(r"^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$", master)
        if not match:
            raise SystemExit(f"new register {name} is a {master}, which has no scan twin")
        outputs = {p: new_nets[n] for p, n in pins.items()
                   if directions[master].get(p) == "OUTPUT" and n in new_nets}
        registers[name] = {"master": f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}", "outputs": outputs}

    # edits for the layout script
    def tcl_ref(ref):
        return f"{ref[0]} {{{ref[1]}}}"

    with open(args.tcl, "w") as tcl:
        tcl.write("# generated by flow/oam_pipe/eco_cone.py\n")
        tcl.write("set eco_nets {\n")
        for net in sorted(set(new_nets.values()), key=lambda n: int(n.rsplit("_", 1)[1])):
            tcl.write(f"    {{{net}}}\n")
        tcl.write("}\nset eco_registers {\n")
        for name, register in registers.items():
            outputs = " ".join(f"{p} {{{n}}}" for p, n in register["outputs"].items())
            tcl.write(f"    {{{{{name}}} {register['master']} {{{outputs}}}}}\n")
        tcl.write("}\nset eco_cells {\n")
        for name, cell in copied.items():
            pins = " ".join(f"{p} {{{tcl_ref(r)}}}" for p, r in cell["pins"].items())
            tcl.write(f"    {{{name} {cell['master']} {{{pins}}}}}\n")
        tcl.write("}\nset eco_removed_registers {\n")
        for name in gone:
            tcl.write(f"    {{{name}}}\n")
        tcl.write("}\nset eco_inputs {\n")
        for name, pin, ref in edits:
            tcl.write(f"    {{{{{name}}} {pin} {{{tcl_ref(ref)}}}}}\n")
        tcl.write("}\n")

    by_type = {}
    for cell in copied.values():
        by_type[cell["master"]] = by_type.get(cell["master"], 0) + 1
    report = {
        "changed_inputs": [f"{n}/{p}" for n, p in changed],
        "new_registers": new_registers,
        "removed_registers": gone,
        "cone_cells": len(full_cone) + len(new_registers),
        "cone_cells_read_through": len(cone),
        "cells_copied": len(copied),
        "cells_copied_by_type": dict(sorted(by_type.items())),
        "nets_read": {k: v for k, v in sorted(reused.items())},
    }
    with open(args.report, "w") as out:
        json.dump(report, out, indent=1)
    print(f"changed register inputs: {len(changed)} ({len(new_registers)} new registers, {len(gone)} removed)")
    for name, pin in changed:
        print(f"  {name}/{pin}")
    print(f"cone of the patched synthesis: {len(full_cone) + len(new_registers)} cells with the new registers; "
          f"copied {len(copied)}; "
          f"routed nets read {len(set(reused.values()))}")


if __name__ == "__main__":
    sys.setrecursionlimit(200000)
    threading.stack_size(512 * 1024 * 1024)
    outcome = []

    def run():
        try:
            main()
            outcome.append(0)
        except SystemExit as stop:
            print(stop, file=sys.stderr)
            outcome.append(1)

    worker = threading.Thread(target=run)
    worker.start()
    worker.join()
    sys.exit(outcome[0] if outcome else 1)
