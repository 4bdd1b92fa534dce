#!/usr/bin/env python3
"""Functional ECO list: the logic that a new synthesized netlist adds to a routed netlist of the old one.

Each net of both synthesized netlists gets a structural key: a register output, a macro pin and a port
are keyed by name, and a gate output by its cell, pin and the keys of its inputs. An endpoint (a
register's data pin, a macro input or an output port) has changed when its key differs between the old
and the new synthesis. The gates of the new synthesis whose keys the old one lacks are the ones to add,
and every other input of theirs is an old net, found in the routed netlist by its driver. The old
logic that nothing reads once the changed endpoints are moved is left to the layout to remove.
"""
import argparse
import gzip
import hashlib
import json
import re
import sys
from pathlib import Path

import numpy as np

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
FAMILY = re.compile(r"^([A-Z]+[0-9]*?)x[0-9p]+_ASAP7_75t_(R|L|SL)$")


def family(cell):
    """Cell function without its size and threshold: AND2x2_ASAP7_75t_SL is AND2."""
    match = FAMILY.match(cell)
    return match.group(1) if match else cell
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*((?:\{[^}]*\})|(?:\\\S+)|[^()\s]*)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;", re.M)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def pin_directions(lef_files):
    """Output pins of every macro in the LEF files."""
    outputs = {}
    for path in lef_files:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                outputs[macro].add(pin.split("[")[0])
    return outputs


# Every bus draws its ones at a rate of its own in each word of 64 patterns, so that wide compares and
# reductions see both values too.
ONE_RATES = (0.02, 0.1, 0.5, 0.9, 0.98)
WORDS = 32
BUS_BIT = re.compile(r"\[\d+\]|\$.*$")


def cell_functions(liberty_files):
    """Output functions of the combinational cells, as Python expressions over their input pins."""
    functions = {}
    for path in liberty_files:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell_match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text):
            cell = cell_match.group(1)
            stop = text.find("\n  cell", cell_match.end())
            body = text[cell_match.end():stop if stop > 0 else len(text)]
            for pin, function in re.findall(r"pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{[^{}]*?function\s*:\s*\"([^\"]+)\"", body):
                expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
                functions.setdefault(family(cell), {})[pin] = expression
    return functions


def seed_of(text):
    return int.from_bytes(hashlib.sha1(text.encode()).digest()[:8], "little")


def leaf_signature(name):
    bus = BUS_BIT.sub("", name.split()[1]) if " " in name else name
    rates = np.array(ONE_RATES)[np.random.default_rng(seed_of(bus)).integers(0, len(ONE_RATES), WORDS)]
    bits = np.random.default_rng(seed_of(name)).random((WORDS, 64)) < rates[:, None]
    return (bits.astype(np.uint64) << np.arange(64, dtype=np.uint64)).sum(axis=1, dtype=np.uint64)


class Netlist:
    def __init__(self, path, outputs):
        text = Path(path).read_text()
        body = text[text.index(");") + 2:]
        self.ports = {}
        for match in PORT.finditer(body):
            direction, _, high, low, name = match.groups()
            bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            for bit in bits:
                self.ports[bit] = direction
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for match in INSTANCE.finditer(body):
            cell, name, pins = match.group(1), plain(match.group(2)), match.group(3)
            if cell in ("module", "input", "output", "wire"):
                continue
            if cell not in outputs:
                raise SystemExit(f"eco_netlist: {path}: cell {cell} of {name} is in no LEF")
            connections = {}
            for pin, net in CONNECTION.findall(pins):
                nets = [plain(n) for n in net.strip("{} ").split(",")] if net.startswith("{") else [plain(net)]
                nets = [n for n in nets if n]
                width = len(nets)
                for index, bit in enumerate(nets):
                    key = pin if width == 1 else f"{pin}[{width - 1 - index}]"
                    connections[key] = bit
            self.cells[name] = (cell, connections)
            for pin, net in connections.items():
                if pin.split("[")[0] in outputs[cell]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.outputs = outputs

    def is_leaf(self, name):
        cell = self.cells[name][0]
        return bool(SEQUENTIAL.match(cell)) or not cell[0].isupper() or cell.startswith("prach_")

    def signatures(self, functions):
        """Simulation signature of every net, from random values at registers, ports and macro outputs."""
        memo = {}
        ones = np.full(WORDS, np.iinfo(np.uint64).max, dtype=np.uint64)

        def value(net):
            if net in memo:
                return memo[net]
            if net == "1'b0":
                result = np.zeros(WORDS, dtype=np.uint64)
            elif net == "1'b1":
                result = ones.copy()
            elif net not in self.driver:
                result = leaf_signature(("port " if net in self.ports else "undriven ") + net)
            else:
                name, pin = self.driver[net]
                cell, connections = self.cells[name]
                function = family(cell)
                if self.is_leaf(name):
                    result = leaf_signature(f"leaf {name} {pin}")
                elif function == "TIEHI":
                    result = ones.copy()
                elif function == "TIELO":
                    result = np.zeros(WORDS, dtype=np.uint64)
                else:
                    if function not in functions or pin not in functions[function]:
                        raise SystemExit(f"eco_netlist: no function for {cell} pin {pin}")
                    memo[net] = None
                    inputs = {p: value(n) for p, n in connections.items() if p.split("[")[0] not in self.outputs[cell]}
                    result = eval(functions[function][pin], {"__builtins__": {}}, inputs)
            memo[net] = result
            return result

        sys.setrecursionlimit(200000)
        return lambda net: value(net).tobytes()

    def endpoints(self):
        """Inputs of registers, clock gates and macros, and output ports: (instance or port, pin) to net."""
        points = {}
        for name, (cell, connections) in self.cells.items():
            if not self.is_leaf(name):
                continue
            for pin, net in connections.items():
                if pin.split("[")[0] not in self.outputs[cell]:
                    points[(name, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                points[("port", port)] = port
        return points


def tcl(value):
    """A value as a Tcl word: dicts and lists nest in braces, and names keep their brackets and dollars."""
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl(key)} {tcl(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    text = str(value)
    if any(c in text for c in "{}\\"):
        raise SystemExit(f"eco_netlist: {text} can't be written as a Tcl word")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the routed design")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched design")
    parser.add_argument("--routed", required=True, help="netlist of the routed design")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files with the cells' functions")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--scope", nargs="+", required=True,
                        help="instance prefixes of the modules whose RTL changed; endpoints elsewhere keep their logic")
    parser.add_argument("--out", required=True, help="ECO list (JSON)")
    args = parser.parse_args()

    outputs = pin_directions(args.lef)
    old = Netlist(args.old, outputs)
    new = Netlist(args.new, outputs)
    routed = Netlist(args.routed, outputs)
    functions = cell_functions(args.liberty)
    old_key = old.signatures(functions)
    new_key = new.signatures(functions)

    old_nets = {}
    for net in old.driver:
        old_nets.setdefault(old_key(net), net)
    for port in old.ports:
        old_nets.setdefault(old_key(port), port)

    old_points = old.endpoints()
    new_points = new.endpoints()
    new_registers = sorted({name for name, _ in new_points if name != "port" and name not in old.cells})
    removed_registers = sorted({name for name, _ in old_points if name != "port" and name not in new.cells})
    # Outside the changed modules the RTL is the released one, so an endpoint there keeps its routed logic
    # even where the new synthesis built it otherwise. Sign-off's equivalence check proves the whole.
    def in_scope(name):
        return any(name.startswith(prefix) for prefix in args.scope)

    changed = []
    kept = 0
    for point, net in sorted(new_points.items()):
        if point[0] in new_registers:
            changed.append(point)
            continue
        if point not in old_points or old_key(old_points[point]) != new_key(net):
            if in_scope(point[0]):
                changed.append(point)
            else:
                kept += 1

    # An old net is reused where the routed design still has its driver with the same pin.
    def routed_net(key):
        net = old_nets.get(key)
        if net is None:
            return None
        if net in old.ports:
            return {"port": net}
        name, pin = old.driver[net]
        if name not in routed.cells or pin not in routed.cells[name][1]:
            return None
        if family(old.cells[name][0]) in ("TIEHI", "TIELO"):
            return None
        return {"instance": name, "pin": pin, "net": routed.cells[name][1][pin]}

    gates = {}
    order = []

    def need(net):
        """Source of a net of the new synthesis in the routed design, adding gates where none exists."""
        if net in ("1'b0", "1'b1"):
            return {"constant": net}
        found = routed_net(new_key(net))
        if found is not None:
            return found
        if net not in new.driver:
            raise SystemExit(f"eco_netlist: net {net} has no source in the routed design")
        name, pin = new.driver[net]
        if new.is_leaf(name):
            if name in new_registers:
                return {"new_register": name, "pin": pin, "net": args.prefix + "net_" + net}
            raise SystemExit(f"eco_netlist: register {name} is missing from the routed design")
        if name not in gates:
            gates[name] = None
            cell, connections = new.cells[name]
            inputs = {p: need(n) for p, n in sorted(connections.items()) if p.split("[")[0] not in outputs[cell]}
            outs = {p: args.prefix + "net_" + n for p, n in sorted(connections.items()) if p.split("[")[0] in outputs[cell]}
            gates[name] = {"name": args.prefix + name, "cell": cell, "inputs": inputs, "outputs": outs}
            order.append(name)
        return {"new_gate": args.prefix + name, "pin": pin, "net": gates[name]["outputs"][pin]}

    moves = []
    for point in changed:
        net = new_points[point]
        source = need(net)
        moves.append({"instance": point[0], "pin": point[1], "source": source})

    # A new register joins the clock tree beside the start registers of the same clock (the same port or
    # clock gate in the new synthesis).
    clocked = {}
    for name, (cell, connections) in new.cells.items():
        if name in routed.cells and "CLK" in connections and cell.startswith("DFFHQN"):
            clocked.setdefault(connections["CLK"], []).append(name)
    registers = []
    clock_groups = {}
    for name in new_registers:
        cell, connections = new.cells[name]
        clock = connections.get("CLK")
        siblings = sorted(clocked.get(clock, []))
        if not siblings:
            raise SystemExit(f"eco_netlist: no start register shares the clock of new register {name}")
        clock_groups.setdefault(clock, siblings)
        registers.append({"name": name, "cell": cell, "clock_group": clock,
                          "outputs": {p: args.prefix + "net_" + n for p, n in connections.items() if p.split("[")[0] in outputs[cell]}})

    result = {
        "old": args.old, "new": args.new, "routed": args.routed,
        "changed_endpoints": len(changed),
        "kept_outside_scope": kept,
        "new_registers": registers,
        "removed_registers": removed_registers,
        "gates": [gates[name] for name in order],
        "moves": moves,
        "clock_groups": clock_groups,
    }
    Path(args.out).write_text(json.dumps(result, indent=1) + "\n")
    Path(args.out).with_suffix(".tcl").write_text(
        "".join(f"dict set eco {key} {tcl(value)}\n" for key, value in result.items()))
    print(f"eco_netlist: {len(changed)} changed endpoints, {kept} outside the changed modules kept, "
          f"{len(registers)} new and {len(removed_registers)} removed "
          f"registers, {len(order)} new gates")


if __name__ == "__main__":
    main()
