#!/usr/bin/env python3
"""Power of the tile's sign-off run by group, unit, cell kind, threshold voltage and clock gating."""

import argparse
import collections
import csv
import json
import os
import re
import sys

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]

OUTPUT_PINS = {"Y", "QN", "CON", "SN", "GCLK", "L", "H", "rd_out"}
INPUT_PINS = {"A", "A1", "A2", "A3", "B", "B1", "B2", "B3", "C", "C1", "C2", "CI", "D", "E", "CLK", "ENA", "SE", "SI",
              "clk", "ce_in", "we_in", "addr_in", "wd_in", "w_mask_in"}

UNITS = [
    ("u_spec_buf", "spectrum buffers (u_spec_buf)"),
    ("u_spec_writer", "spectrum writer (u_spec_writer)"),
    ("u_load", "load and conjugate multiply (u_load)"),
    ("u_butterfly", "butterfly (u_butterfly)"),
    ("g_twiddle_mult[1]", "twiddle multiplier 1 (g_twiddle_mult[1])"),
    ("g_twiddle_mult[2]", "twiddle multiplier 2 (g_twiddle_mult[2])"),
    ("g_twiddle_mult[3]", "twiddle multiplier 3 (g_twiddle_mult[3])"),
    ("u_twiddle", "twiddle table (u_twiddle)"),
    ("u_scale", "scale (u_scale)"),
    ("u_fft_control", "FFT bank control (u_fft_control)"),
    ("u_fft_a", "FFT set A (u_fft_a)"),
    ("u_fft_b", "FFT set B (u_fft_b)"),
    ("u_power", "power unit (u_power)"),
    ("u_profile", "profile banks (u_profile)"),
    ("u_readout", "readout and sum adder (u_readout)"),
    ("u_ring_node", "ring node (u_ring_node)"),
    ("ports", "port registers"),
    ("clock", "clock tree"),
    ("outputs", "cells that drive only output ports"),
    ("unloaded", "cells with no load"),
]
UNIT_LABELS = dict(UNITS)
PORT_REGISTER = re.compile(r"(east_)?(spec|root)_\w+|(east_)?rst_n|(east_)?tile_id")
PORT_GATE = re.compile(r"u_(spec|root)_gate")
REPAIR_PREFIXES = ("rebuffer", "split", "wire", "input", "output", "max_", "load_slew")
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")

# Registers whose clock runs at least this share of the cycles count as always clocked.
FULL_DUTY = 0.95


def fail(message):
    raise SystemExit(f"power_breakdown: {message}")


def need(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    return path


# INPUTS
def read_figures(folder):
    path = need(os.path.join(folder, "report.json"))
    try:
        with open(path) as handle:
            figures = json.load(handle)["figures"]
    except (ValueError, KeyError) as error:
        fail(f"{path} can't be read ({error})")
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{path} lacks the figures {', '.join(missing)}")
    return figures


def read_instances(folder):
    path = need(os.path.join(folder, "power", "instances.tsv"))
    columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    instances = {}
    with open(path) as handle:
        reader = csv.reader(handle, delimiter="\t")
        if next(reader, None) != columns:
            fail(f"{path} does not start with the header {' '.join(columns)}")
        for number, row in enumerate(reader, 2):
            if len(row) != len(columns):
                fail(f"{path}:{number}: {len(row)} fields where {len(columns)} are expected")
            try:
                internal, switching, leakage, total = (float(value) * 1e3 for value in row[2:])
            except ValueError:
                fail(f"{path}:{number}: a power is not a number")
            instances[row[0]] = (row[1], internal, switching, leakage, total)
    if not instances:
        fail(f"{path} lists no instance")
    return instances


def read_activity(folder):
    path = need(os.path.join(folder, "activity", "activity.tcl"))
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = re.fullmatch(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}\s*', line)
            if not match:
                fail(f"{path}:{number}: activity line can't be read")
            activity[match.group(1).replace("\\", "")] = float(match.group(2))
    if not activity.get("clk"):
        fail(f"{path} gives no toggle rate for the clk port")
    return activity


def direction(pin, where):
    if pin in OUTPUT_PINS:
        return "out"
    if pin in INPUT_PINS:
        return "in"
    fail(f"{where}: pin {pin} has no known direction")


def read_netlist(folder):
    """Cells with their pins, the drivers and loads of every net, and the ports."""
    path = need(os.path.join(folder, "layout", "final.v"))
    cells = {}
    inputs = set()
    outputs = set()
    name = None
    text = ""
    header = True
    ended = False
    start = re.compile(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)$")
    pin_line = re.compile(r"\s*\.\w+\((\w[\w\[\]]*)?\)[),;]*\s*")
    bus_open = re.compile(r"\s*\.\w+\(\{\w[\w\[\]]*,\s*")
    bus_word = re.compile(r"\s*\w[\w\[\]]*(,|\}\)[),;]*)\s*")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            where = f"{path}:{number}"
            if name is not None:
                if not (pin_line.fullmatch(line) or bus_open.fullmatch(line) or bus_word.fullmatch(line)):
                    fail(f"{where}: netlist line inside cell {name} can't be read: {line.strip()}")
                text += line
                if line.rstrip().endswith(";"):
                    cells[name] = parse_pins(name, cells[name], text, where)
                    name = None
                continue
            stripped = line.strip()
            if header:
                header = not stripped.endswith(");")
                continue
            if ended and stripped:
                fail(f"{where}: text after endmodule")
            ended |= stripped == "endmodule"
            if not stripped or ended:
                continue
            declaration = re.fullmatch(r"(input|output|wire)\s+(\[(\d+):(\d+)\]\s+)?(\w+);", stripped)
            if declaration:
                kind, _, high, low, port = declaration.groups()
                bits = [port] if high is None else [f"{port}[{bit}]" for bit in range(int(low), int(high) + 1)]
                (inputs if kind == "input" else outputs if kind == "output" else set()).update(bits)
                continue
            match = start.match(line)
            if not match:
                fail(f"{where}: netlist line can't be read: {stripped}")
            cell, instance, rest = match.groups()
            name = instance.lstrip("\\")
            if name in cells:
                fail(f"{where}: instance {name} appears twice")
            cells[name] = cell
            text = rest + "\n"
            if not (pin_line.fullmatch(rest + "\n") or bus_open.fullmatch(rest + "\n")):
                fail(f"{where}: first line of cell {name} can't be read: {stripped}")
            if stripped.endswith(";"):
                cells[name] = parse_pins(name, cell, text, where)
                name = None
    if name is not None:
        fail(f"{path} ends inside cell {name}")
    if not ended:
        fail(f"{path} ends before endmodule")
    if not cells or "clk" not in inputs:
        fail(f"{path} holds no cells or no clk port")

    drivers = {net: ("port", net) for net in inputs}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, nets in pins.items():
            for net in nets:
                if direction(pin, f"{path}: {name}") == "out":
                    if net in drivers:
                        fail(f"{path}: net {net} has two drivers, {drivers[net][0]} and {name}")
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    return cells, drivers, loads, outputs


def parse_pins(name, cell, text, where):
    pins = {}
    for pin, connection in re.findall(r"\.(\w+)\(\s*(\{[^{}]*\}|[^(){}]*)\s*\)", text):
        nets = [net.strip() for net in connection.strip("{}").split(",") if net.strip()]
        if pin in pins:
            fail(f"{where}: pin {pin} of {name} is connected twice")
        pins[pin] = nets
    if not pins:
        fail(f"{where}: cell {name} has no pins")
    return cell, pins


# CLASSES
def cell_kind(name, cell):
    if cell.startswith(PHYSICAL_PREFIXES):
        return "physical"
    if cell.startswith("fakeram"):
        return "macro"
    if cell.startswith("ICG"):
        return "gate"
    if cell.startswith(("SDF", "DFF", "DHL", "DLL")):
        return "register"
    if name.startswith(("clkbuf", "clkload")):
        return "clock"
    if name.startswith("hold") or cell.startswith("HB"):
        return "hold"
    if name.startswith(REPAIR_PREFIXES):
        return "repair"
    return "logic"


def threshold_of(cell):
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
    if not match:
        fail(f"cell {cell} has no threshold voltage suffix")
    return match.group(1)


def unit_of(name):
    if "." in name:
        head = name.split(".")[0]
        unit = head if head.startswith("g_twiddle_mult[") else re.sub(r"\[\d+\]$", "", head)
        if PORT_GATE.fullmatch(head):
            unit = "ports"
    else:
        base = re.sub(r"\[\d+\]$", "", re.sub(r"\$.*", "", name))
        unit = "ports" if PORT_REGISTER.fullmatch(base) else None
    if unit not in UNIT_LABELS:
        fail(f"{name} belongs to no unit of the tile")
    return unit


def group_of(name):
    return re.sub(r"\[\d+\]", "", re.sub(r"\$.*", "", name))


# TABLES
def table(title, headers, rows, notes=()):
    print(title)
    print("-" * len(title))
    print()
    for note in notes:
        print(note)
        print()
    text = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in text + [headers]) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip())
    print(rule)
    for row in text:
        cells = [row[0].ljust(widths[0])]
        cells += [cell.rjust(width) if re.fullmatch(r"[-\d.]+( %)?", cell) else cell.ljust(width)
                  for cell, width in zip(row[1:], widths[1:])]
        print("  ".join(cells).rstrip())
    print(rule)
    print()


def mw(value):
    return f"{value:.3f}"


def share(part, whole):
    return f"{100 * part / whole:.1f} %" if whole else "-"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="sign-off folder of the tile, such as build/signoff/prach_tile")
    args = parser.parse_args()

    figures = read_figures(args.folder)
    instances = read_instances(args.folder)
    activity = read_activity(args.folder)
    cells, drivers, loads, outputs = read_netlist(args.folder)
    clock_rate = activity["clk"]

    # INSTANCES AGAINST THE NETLIST
    kinds = {}
    for name, (cell, *_) in instances.items():
        kind = cell_kind(name, cell)
        if kind != "physical" and name not in cells:
            fail(f"instance {name} of instances.tsv is not in the netlist")
        if kind != "physical" and cells[name][0] != cell:
            fail(f"instance {name} is {cell} in instances.tsv and {cells[name][0]} in the netlist")
        kinds[name] = kind
    for name in cells:
        if name not in instances:
            fail(f"netlist instance {name} has no power in instances.tsv")

    def rate(pin):
        if pin not in activity:
            fail(f"activity.tcl has no toggle rate for {pin}")
        return activity[pin]

    # GROUPS
    macro_liberty = sum(values[4] for name, values in instances.items() if kinds[name] == "macro")
    instance_total = sum(values[4] for values in instances.values())
    macro_count = collections.Counter(values[0] for name, values in instances.items() if kinds[name] == "macro")
    logic_power = figures["power_mw"] - figures["macro_power_mw"]
    allowance = figures["macro_power_mw"] - macro_liberty
    rows = [(name, mw(figures[name])) for name in FIGURES]
    rows += [
        ("logic power (power_mw - macro_power_mw)", mw(logic_power)),
        ("macros at the workload, Liberty", mw(macro_liberty)),
        ("macro allowance (macro_power_mw - Liberty)", mw(allowance)),
        ("sum of instances.tsv", mw(instance_total)),
    ]
    table("Power groups of the report", ["figure", "mW"], rows,
          [f"The tile holds {', '.join(f'{count} {cell}' for cell, count in sorted(macro_count.items()))}."])

    # FAN-OUT OF LOGIC
    sys.setrecursionlimit(max(10000, 4 * len(cells)))
    memo = {}

    def reach(name):
        if name in memo:
            return memo[name]
        memo[name] = frozenset()
        found = set()
        to_port = False
        for pin, nets in cells[name][1].items():
            if direction(pin, name) != "out":
                continue
            for net in nets:
                to_port |= net in outputs
                for load, _ in loads.get(net, []):
                    kind = kinds[load]
                    if kind in ("register", "gate", "macro"):
                        found.add(unit_of(load))
                    elif kind == "clock":
                        found.add("clock")
                    else:
                        found |= reach(load)
        if not found:
            found = {"outputs"} if to_port else {"unloaded"}
        memo[name] = frozenset(found)
        return memo[name]

    # UNITS
    columns = ["register", "logic", "repair", "hold", "macro"]
    units = collections.defaultdict(lambda: collections.Counter())
    for name, (cell, internal, switching, leakage, total) in instances.items():
        kind = kinds[name]
        if kind == "physical":
            continue
        if kind in ("register", "macro"):
            units[unit_of(name)][kind] += total
            units[unit_of(name)]["cells"] += 1
        elif kind in ("clock", "gate"):
            units["clock"]["clock"] += total
            units["clock"]["cells"] += 1
        else:
            destinations = reach(name)
            for unit in destinations:
                units[unit][kind] += total / len(destinations)
                units[unit]["cells"] += 1 / len(destinations)
    rows = []
    sums = collections.Counter()
    for unit, label in UNITS:
        if unit not in units:
            continue
        values = units[unit]
        total = sum(values[column] for column in columns + ["clock"])
        sums.update(values)
        rows.append([label] + [mw(values[column]) if values[column] else "-" for column in columns]
                    + [mw(total), f"{values['cells']:.0f}"])
    grand = sum(sums[column] for column in columns + ["clock"])
    rows.append(["sum"] + [mw(sums[column]) for column in columns] + [mw(grand), f"{sums['cells']:.0f}"])
    table("Power by unit (mW)",
          ["unit", "registers", "logic", "repair buffers", "hold cells", "macro", "total", "cells"], rows,
          ["Logic, repair buffers and hold cells go to the units of the registers, clock gates and macros that "
           "their fan-out reaches, split evenly among them, so the cell counts hold fractions. The clock tree row "
           "holds the clock buffers and every clock gate."])

    # CELL KINDS
    kind_rows = [("clock", "clock buffers"), ("gate", "clock gates"), ("register", "registers (scan flops)"),
                 ("hold cells HB", "hold cells (HB)"), ("hold buffers", "hold buffers (hold*, BUF)"),
                 ("repair", "repair buffers"), ("logic", "other logic"), ("macro", "macros"),
                 ("physical", "physical cells")]
    by_kind = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage, total) in instances.items():
        kind = kinds[name]
        if kind == "hold":
            kind = "hold cells HB" if cell.startswith("HB") else "hold buffers"
        entry = by_kind[kind]
        entry[0] += 1
        for index, value in enumerate((internal, switching, leakage, total), 1):
            entry[index] += value
    rows = []
    for kind, label in kind_rows:
        count, internal, switching, leakage, total = by_kind[kind]
        rows.append([label, count, mw(internal), mw(switching), mw(leakage), mw(total), share(total, instance_total)])
    rows.append(["sum", len(instances), "", "", "", mw(instance_total), ""])
    table("Power by cell kind (mW)", ["kind", "cells", "internal", "switching", "leakage", "total", "share"], rows)

    # THRESHOLD VOLTAGE
    by_threshold = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage, total) in instances.items():
        if kinds[name] == "physical":
            continue
        key = "macros" if kinds[name] == "macro" else threshold_of(cell)
        entry = by_threshold[key]
        entry[0] += 1
        for index, value in enumerate((internal, switching, leakage, total), 1):
            entry[index] += value
    standard = sum(by_threshold[key][0] for key in ("R", "L", "SL"))
    rows = []
    for key, label in (("R", "RVT (_R)"), ("L", "LVT (_L)"), ("SL", "SLVT (_SL)"), ("macros", "macros")):
        count, internal, switching, leakage, total = by_threshold[key]
        cell_share = share(count, standard) if key != "macros" else "-"
        rows.append([label, count, cell_share, mw(internal + switching), mw(leakage), mw(total)])
    table("Power by threshold voltage (mW)",
          ["threshold", "cells", "share of cells", "dynamic", "leakage", "total"], rows,
          ["Physical cells are left out. The share counts standard cells only."])

    # REGISTER CLOCKS
    sources = {}

    def clock_source(net):
        """The clock gate that a clock net comes from, or None for the clk port."""
        path = []
        while net not in sources:
            path.append(net)
            if len(path) > 64:
                fail(f"clock net {net} does not reach a source within 64 cells")
            if net not in drivers:
                fail(f"clock net {net} has no driver")
            driver, pin = drivers[net]
            if driver == "port":
                if net != "clk":
                    fail(f"clock net {net} comes from the port {net}, not clk")
                sources[net] = None
                break
            cell = cells[driver][0]
            if kinds[driver] == "gate":
                sources[net] = driver
                break
            if not cell.startswith(("BUF", "INV")):
                fail(f"clock net {net} is driven by {driver} ({cell})")
            net = cells[driver][1]["A"][0]
        for step in path:
            sources[step] = sources[net]
        return sources[path[0]] if path else sources[net]

    registers = [name for name in cells if kinds[name] == "register"]
    register_data = {}
    for name in registers:
        clock_net = cells[name][1]["CLK"][0]
        clocked = rate(f"{name}.CLK") / 2
        register_data[name] = {
            "unit": unit_of(name), "gate": clock_source(clock_net), "leaf": drivers[clock_net][0],
            "clocked": clocked, "duty": 2 * clocked / clock_rate, "toggles": rate(f"{name}.QN"),
            "internal": instances[name][1], "cell": cells[name][0]}

    # Clock pin energy of each flop type: internal power fitted to clocked cycles and Q toggles.
    def fit(samples):
        xx = sum(clocked * clocked for clocked, _, _ in samples)
        xq = sum(clocked * toggles for clocked, toggles, _ in samples)
        qq = sum(toggles * toggles for _, toggles, _ in samples)
        xy = sum(clocked * power for clocked, _, power in samples)
        qy = sum(toggles * power for _, toggles, power in samples)
        determinant = xx * qq - xq * xq
        if len(samples) < 8 or determinant <= 1e-9 * xx * qq:
            return None
        return (xy * qq - qy * xq) / determinant, (qy * xx - xy * xq) / determinant

    samples = collections.defaultdict(list)
    for data in register_data.values():
        samples[data["cell"]].append((data["clocked"], data["toggles"], data["internal"]))
    pooled = fit([sample for group in samples.values() for sample in group])
    if pooled is None or pooled[0] <= 0:
        fail("the registers' internal power gives no clock energy")
    energies = {}
    rows = []
    for cell in sorted(samples):
        own = fit(samples[cell])
        energies[cell] = own if own and own[0] > 0 else pooled
        rows.append([cell, len(samples[cell]), f"{energies[cell][0] * 1e12:.3f}", f"{energies[cell][1] * 1e12:.3f}",
                     "own" if energies[cell] is own else "all registers"])
    for data in register_data.values():
        data["clock_power"] = energies[data["cell"]][0] * data["clocked"]
    table("Clock energy of the registers",
          ["cell", "registers", "fJ per clocked cycle", "fJ per Q toggle", "fitted on"], rows,
          ["Each flop type's internal power is fitted as a clock energy times its clocked cycles plus a toggle "
           "energy times its Q toggles (least squares). The clock pin power below is that clock energy at the "
           "register's own clock rate, an estimate."])

    gated = [name for name in registers if register_data[name]["gate"]]
    rows = []
    for unit, label in UNITS:
        members = [register_data[name] for name in registers if register_data[name]["unit"] == unit]
        if not members:
            continue
        behind = sum(1 for data in members if data["gate"])
        clocked = sum(data["clocked"] for data in members)
        rows.append([label, len(members), behind, share(behind, len(members)),
                     f"{sum(data['duty'] for data in members) / len(members):.3f}",
                     f"{sum(data['toggles'] for data in members) / clocked:.3f}" if clocked else "-",
                     mw(sum(data["clock_power"] for data in members))])
    everyone = list(register_data.values())
    rows.append(["all registers", len(everyone), len(gated), share(len(gated), len(everyone)),
                 f"{sum(data['duty'] for data in everyone) / len(everyone):.3f}",
                 f"{sum(data['toggles'] for data in everyone) / sum(data['clocked'] for data in everyone):.3f}",
                 mw(sum(data["clock_power"] for data in everyone))])
    table("Registers behind a clock gate",
          ["unit", "registers", "behind a gate", "share", "clock duty", "Q toggles per clocked cycle",
           "clock pin power"], rows,
          [f"A register is behind a gate when its clock net leads back through buffers to a clock gate, and "
           f"not to the clk port. Clock duty is the CLK pin's toggle rate over the clk port's "
           f"({clock_rate:.4g} toggles/s)."])

    # ALWAYS-CLOCKED REGISTER GROUPS
    leaf_sinks = collections.Counter(data["leaf"] for data in register_data.values())
    for name in cells:
        if kinds[name] in ("gate", "macro"):
            pin = "CLK" if kinds[name] == "gate" else "clk"
            leaf = drivers.get(cells[name][1][pin][0], ("port",))[0]
            leaf_sinks[leaf] += 1
    groups = collections.defaultdict(list)
    for name, data in register_data.items():
        leaf = data["leaf"]
        data["leaf_share"] = instances[leaf][4] / leaf_sinks[leaf] if leaf in instances else 0.0
        groups[group_of(name)].append(data)
    ranked = []
    for group, members in groups.items():
        duty = sum(data["duty"] for data in members) / len(members)
        if duty < FULL_DUTY:
            continue
        pin_power = sum(data["clock_power"] for data in members)
        leaf_power = sum(data["leaf_share"] for data in members)
        toggles = sum(data["toggles"] for data in members) / sum(data["clocked"] for data in members)
        ranked.append((pin_power + leaf_power, group, len(members), duty, toggles, pin_power, leaf_power))
    ranked.sort(reverse=True)
    full_duty = [data for data in register_data.values() if data["duty"] >= FULL_DUTY]
    rows = [[group, count, f"{duty:.3f}", f"{toggles:.3f}", f"{100 * (1 - toggles):.1f} %", mw(pin_power),
             mw(leaf_power), mw(total)]
            for total, group, count, duty, toggles, pin_power, leaf_power in ranked[:25]]
    table("Register groups clocked in every cycle, top 25 by clock power",
          ["group", "registers", "clock duty", "Q toggles per clocked cycle", "cycles without a change", "clock pin",
           "leaf share", "clock power"], rows,
          [f"Groups are registers of one name with the bit indices removed, at a mean clock duty of "
           f"{FULL_DUTY} or more. The leaf share is the leaf buffer's power split evenly over its sinks. "
           f"All {len(full_duty)} such registers ({len(ranked)} groups) take "
           f"{mw(sum(data['clock_power'] + data['leaf_share'] for data in full_duty))} mW this way."])

    # CLOCK TREE
    buffers = [name for name in cells if kinds[name] == "clock"]
    tree = collections.defaultdict(lambda: [0, 0.0, 0.0, collections.Counter()])
    domain_power = collections.Counter()
    for name in buffers:
        output = cells[name][1]["Y"][0]
        level = "leaf" if any(kinds[load] != "clock" for load, _ in loads.get(output, [])) else "upper"
        domain = "behind a gate" if clock_source(output) else "clk, duty 1.0"
        entry = tree[(domain, level)]
        entry[0] += 1
        entry[1] += instances[name][4]
        entry[2] += rate(f"{name}.Y") / clock_rate
        entry[3][cells[name][0].replace("_ASAP7_75t", "")] += 1
        domain_power[domain] += instances[name][4]
    rows = []
    for (domain, level), (count, power, duty_sum, sizes) in sorted(tree.items(), reverse=True):
        listed = ", ".join(f"{cell} {number}" for cell, number in sizes.most_common(4))
        rest = sum(sizes.values()) - sum(number for _, number in sizes.most_common(4))
        listed += f", {rest} others" if rest else ""
        rows.append([domain, level, count, listed, f"{duty_sum / count:.3f}", mw(power)])
    gate_power = sum(instances[name][4] for name in cells if kinds[name] == "gate")
    gate_count = sum(1 for name in cells if kinds[name] == "gate")
    gate_cells = collections.Counter(cells[name][0].replace("_ASAP7_75t", "") for name in cells if kinds[name] == "gate")
    rows.append(["clk, duty 1.0", "gates", gate_count, ", ".join(f"{cell} {number}" for cell, number in
                                                                 gate_cells.most_common()), "1.000", mw(gate_power)])
    full_pins = sum(data["clock_power"] for data in full_duty)
    always_on = domain_power["clk, duty 1.0"] + gate_power + full_pins
    table("Clock tree",
          ["clock", "level", "cells", "kinds", "mean duty", "power"], rows,
          ["A leaf buffer drives register, gate or macro clock pins, an upper one only buffers. The clock gates "
           "see the clock at duty 1.0 on their CLK pins.",
           f"Buffers at duty 1.0 take {mw(domain_power['clk, duty 1.0'])} mW, buffers behind gates "
           f"{mw(domain_power['behind a gate'])} mW and the clock gates {mw(gate_power)} mW "
           f"(report clock_power_mw {mw(figures['clock_power_mw'])}). With the estimated clock pin power of "
           f"the {len(full_duty)} registers clocked at duty {FULL_DUTY} or more ({mw(full_pins)} mW), the clock "
           f"that runs in every cycle takes {mw(always_on)} mW."])
    return 0


if __name__ == "__main__":
    sys.exit(main())
