#!/usr/bin/env python3
"""Cycles of one job in which each clock gate of a tile is open, from a VCD of the gate enables."""

import argparse
import collections
import os
import re
import sys

JOB_CYCLES = 2400


def fail(message):
    raise SystemExit(f"gate_windows: {message}")


# VCD
def read_vcd(path, scope):
    """Per clk rising edge, the value of every signal just before that edge."""
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    names = {}
    stack = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                stack.append(words[2])
            elif words[0] == "$upscope":
                stack.pop()
            elif words[0] == "$var":
                full = ".".join(stack)
                if full == scope or full.startswith(scope + "."):
                    local = ".".join(stack[len(scope.split(".")):] + [words[4]])
                    names[words[3]] = local
            elif words[0] == "$enddefinitions":
                break
        else:
            fail(f"{path} has no $enddefinitions")
        by_name = {name: code for code, name in names.items()}
        for needed in ("clk", "west_root_first", "west_root_valid", "west_spec_valid"):
            if needed not in by_name:
                fail(f"{path} holds no {scope}.{needed}")
        gates = sorted(name for name in by_name if name.endswith(".enable"))
        if not gates:
            fail(f"{path} holds no clock gate enable under {scope}")

        order = ["west_root_first", "west_root_valid", "west_spec_valid"] + gates
        index = {by_name[name]: position for position, name in enumerate(order)}
        clock = by_name["clk"]
        current = ["x"] * len(order)
        before = list(current)
        clock_value = "x"
        rose = False
        samples = []
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("$"):
                continue
            if line[0] == "#":
                if rose:
                    samples.append(before)
                before = list(current)
                rose = False
                continue
            match = re.fullmatch(r"([01xzXZ])(\S+)", line)
            if not match:
                fail(f"{path}: value change '{line}' can't be read")
            value, code = match.group(1).lower(), match.group(2)
            if code == clock:
                rose |= clock_value == "0" and value == "1"
                clock_value = value
            elif code in index:
                current[index[code]] = value
        if rose:
            samples.append(before)
    if len(samples) < 3 * JOB_CYCLES:
        fail(f"{path} holds only {len(samples)} clk cycles")
    return gates, samples


# ACTIVITY
def read_duties(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    rates = {}
    with open(path) as handle:
        for line in handle:
            match = re.fullmatch(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}\s*', line)
            if match:
                rates[match.group(1).replace("\\", "")] = float(match.group(2))
    if not rates.get("clk"):
        fail(f"{path} gives no toggle rate for clk")
    return rates


def write_probe(netlist, scope, vcd):
    """A module that dumps the enable of every clock gate that the tile's netlist holds."""
    if not os.path.isfile(netlist):
        fail(f"{netlist} is missing")
    gates = []
    with open(netlist) as handle:
        for line in handle:
            match = re.match(r"\s*ICG\w+\s+\\?(\S+)\.u_icg\s", line)
            if match:
                gates.append(match.group(1))
    if not gates:
        fail(f"{netlist} holds no clock gate")
    print("// Dumps the clock gate enables of one tile for the gate window measurement.")
    print("module gate_probe;")
    print("  initial begin")
    print(f'    $dumpfile("{vcd}");')
    for signal in ("clk", "west_root_first", "west_root_valid", "west_spec_valid"):
        print(f"    $dumpvars(1, {scope}.{signal});")
    for gate in gates:
        print(f"    $dumpvars(1, {scope}.{gate}.enable);")
    print("  end")
    print("endmodule")
    return 0


def spans(cycles):
    """Open cycles as first-last runs."""
    runs = []
    for cycle in sorted(cycles):
        if runs and cycle == runs[-1][1] + 1:
            runs[-1][1] = cycle
        else:
            runs.append([cycle, cycle])
    return runs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--scope", default="prach_tb.dut.u_tile[0]", help="the tile's scope in the testbench")
    commands = parser.add_subparsers(dest="command", required=True)
    probe = commands.add_parser("probe", help="print a module that dumps the gate enables")
    probe.add_argument("netlist", help="the tile's routed netlist, whose ICG cells name the gates")
    probe.add_argument("vcd", help="the VCD file that the module writes")
    windows = commands.add_parser("windows", help="print the open cycles of each gate")
    windows.add_argument("vcd", help="VCD with clk, west_root_*, west_spec_valid and the gate enables of one tile")
    windows.add_argument("--activity", help="activity.tcl of the tile's sign-off run, for the workload duty")
    args = parser.parse_args()
    if args.command == "probe":
        return write_probe(args.netlist, args.scope, args.vcd)

    gates, samples = read_vcd(args.vcd, args.scope)
    first, valid, spectrum = 0, 1, 2
    column = {gate: position for position, gate in enumerate(gates, 3)}
    total = len(samples)

    # JOBS AND TRAINS
    starts = [cycle for cycle, values in enumerate(samples) if values[first] == "1" and values[valid] == "1"]
    trains = []
    for start in starts:
        if trains and start - trains[-1][-1] == JOB_CYCLES:
            trains[-1].append(start)
        else:
            trains.append([start])
    trains = [train for train in trains if len(train) >= 3]
    if not trains:
        fail(f"no three jobs {JOB_CYCLES} cycles apart in {args.vcd}")

    def is_open(cycle, gate):
        return samples[cycle][column[gate]] == "1"

    rises = [cycle for cycle in range(1, total) if samples[cycle][spectrum] == "1"
             and samples[cycle - 1][spectrum] != "1"]

    # The first job of a train has no predecessor and the last no successor, so together they give one
    # job's own cycles. Every middle job's period must hold as many.
    def measure(train, gate):
        later = [cycle for cycle in starts if cycle > train[-1]]
        limit = min(later[:1] + [cycle for cycle in rises if cycle > train[-1]][:1] + [total]) - train[-1]
        fill_start = max([cycle for cycle in rises if cycle < train[0]] or [0])
        own = {cycle for cycle in range(JOB_CYCLES) if is_open(train[0] + cycle, gate)}
        own |= {cycle for cycle in range(JOB_CYCLES, limit) if is_open(train[-1] + cycle, gate)}
        if limit >= 2 * JOB_CYCLES and any(cycle >= 2 * JOB_CYCLES - 1 for cycle in own):
            fail(f"{gate} is still open {2 * JOB_CYCLES - 1} cycles after root_first")
        for middle in train[1:-1]:
            steady = sum(is_open(middle + cycle, gate) for cycle in range(JOB_CYCLES))
            if steady != len(own):
                fail(f"{gate}: {steady} open cycles in the period of job {middle}, {len(own)} in one job")
        filling = sum(is_open(cycle, gate) for cycle in range(fill_start, train[0]))
        return len(own), filling, own

    # Each occasion takes one spectrum buffer, so a gate is measured in the train where it opens most.
    windows = {}
    for gate in gates:
        measured = [measure(train, gate) + (number,) for number, train in enumerate(trains, 1)]
        _, filling, own, number = max(measured, key=lambda entry: (entry[0], entry[1]))
        whole = sum(is_open(cycle, gate) for cycle in range(total))
        windows[gate] = (own, filling, whole, number)

    duties = read_duties(args.activity) if args.activity else None

    # TABLE
    title = "Clock gate windows of one job"
    print(title)
    print("-" * len(title))
    print()
    print(f"Tile scope {args.scope}, {total} clk cycles, {len(starts)} jobs in {len(trains)} trains, so jobs fill "
          f"{100 * len(starts) * JOB_CYCLES / total:.1f} % of the run. Cycles count from root_first at the tile's "
          f"west port. The spectrum column counts the open cycles from the occasion's first sample to its first "
          f"job. Duties are open cycles over all cycles of the run.")
    print()
    def flow_order(gate):
        own = windows[gate][0]
        return (min(own) if own else -1, gate)

    rows = []
    for gate in sorted(gates, key=flow_order):
        own, filling, whole, number = windows[gate]
        runs = spans(own)
        window = f"{runs[0][0]} to {runs[-1][1]}" if runs else "-"
        bursts = [run for run in runs if run[1] - run[0] >= 7]
        shown = ", ".join(f"{low}-{high}" for low, high in bursts[:6]) + (" ..." if len(bursts) > 6 else "")
        row = [gate.removesuffix(".enable"), str(number), window, str(len(runs)), shown or "-", str(len(own)),
               f"{100 * len(own) / JOB_CYCLES:.1f} %", str(filling), f"{whole / total:.3f}"]
        if duties is not None:
            pin = gate.removesuffix(".enable") + ".u_icg.GCLK"
            if pin not in duties:
                fail(f"{args.activity} has no toggle rate for {pin}")
            row.append(f"{duties[pin] / duties['clk']:.3f}")
        rows.append(row)
    headers = ["gate", "train", "first to last", "runs", "runs of 8 cycles or more", "open cycles", "share of 2,400",
               "spectrum", "duty, this run"] + (["duty, activity"] if duties is not None else [])
    widths = [max(len(row[index]) for row in rows + [headers]) for index in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
