#!/usr/bin/env python3
"""Port path slack of a level's timing views read back, beside the routed level and sign-off."""

import argparse
import csv
import os
import re
import sys

CORNERS = [("slow", "SS"), ("typical", "TT"), ("fast", "FF")]


def fail(message):
    raise SystemExit(f"VIEW READ-BACK FAIL: {message}")


def read_table(path):
    """Rows of a session's port table, keyed by (group, direction)."""
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        fail(f"{path} holds no port group")
    table = {}
    for row in rows:
        for side in ("setup_ps", "hold_ps"):
            if row[side] != "none":
                try:
                    float(row[side])
                except ValueError:
                    fail(f"{path}: {row['group']} {row['direction']} has {side} '{row[side]}'")
        table[(row["group"], row["direction"])] = row
    return table


def read_members(path):
    """{port: (group, direction)} from a session's .ports file."""
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    members = {}
    with open(path) as handle:
        for line in handle.read().splitlines():
            fields = line.split("\t")
            if len(fields) != 3:
                fail(f"{path}: line '{line}' is not group, direction and port")
            members[fields[2]] = (fields[0], fields[1])
    return members


def read_signoff(path, members):
    """Worst setup and hold slack in ps of each group in a sign-off timing table, by its ports:
    the start of paths from inputs and the end of paths to outputs."""
    worst = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 7 or fields[1] not in ("max", "min"):
                fail(f"{path}: slack line '{line.strip()}' is not understood")
            side = "setup_ps" if fields[1] == "max" else "hold_ps"
            endpoint, startpoint = fields[5], fields[6]
            key = None
            if startpoint in members and members[startpoint][1] == "in":
                key = members[startpoint]
            elif endpoint in members and members[endpoint][1] == "out":
                key = members[endpoint]
            if key is None:
                continue
            value = float(fields[4]) * 1000.0
            if (key, side) not in worst or value < worst[(key, side)]:
                worst[(key, side)] = value
    return worst


def number(value):
    return None if value in (None, "none", "") else float(value)


def cell(value):
    return "none" if value is None else f"{value:.1f}"


def difference(view, other):
    return "" if view is None or other is None else f"{view - other:+.1f}"


def read_credits(path):
    """{(group, direction, check): ps} of the clock reconvergence pessimism credit on each worst path
    of a routed session's path report."""
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    credits = {}
    key = None
    with open(path) as handle:
        for line in handle:
            heading = re.match(r"### (\S+) (in|out) \((max|min)\)", line)
            if heading:
                key = (heading.group(1), heading.group(2), "setup" if heading.group(3) == "max" else "hold")
                credits[key] = 0.0
                continue
            credit = re.match(r"\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism", line)
            if credit and key is not None:
                # Hold reports the credit as a negative step of the required time.
                credits[key] += abs(float(credit.group(1)))
    if not credits:
        fail(f"{path} holds no path")
    return credits


def spread(rows, key):
    values = [row[key] for row in rows if row[key] is not None]
    return f"{min(values):+.1f} to {max(values):+.1f} ps" if values else "no figure"


def derate_section(rows):
    """What the view's arcs carry: the view against the routed level with derates on both sides,
    on neither, and with the global derates applied to the view as a chip's SDC would."""
    for row in rows:
        row["bare"] = None if row["view"] is None or row["routed"] is None else row["view"] - row["routed"]
        row["derated"] = None if row["derated_view"] is None or row["routed"] is None else row["derated_view"] - row["routed"]
        row["plain"] = None if row["plain_view"] is None or row["plain_routed"] is None else row["plain_view"] - row["plain_routed"]
        row["rest"] = None if row["plain"] is None or row["credit"] is None else row["plain"] + row["credit"]
    lines = ["", "Derates in the view", "-" * 19, ""]
    lines.append("The routed level is timed with the project's 5% derates. Three read-backs show what the view "
                 "carries: the view without derates (as in the table above), the view with the SDC's global derates "
                 "kept, as a chip's own SDC applies them to the view's arcs, and both sides without derates. Each "
                 "figure is the view's slack minus the routed level's, in ps, over the groups of one direction. The "
                 "last column is the clock reconvergence pessimism credit that the routed level without derates gives "
                 "on those paths, between the launching register and the budget's reference register.")
    lines.append("")
    lines.append(".. list-table::")
    lines.append("   :header-rows: 1")
    lines.append("")
    for position, title in enumerate(["ports", "corner", "check", "view without derates", "view with derates",
                                      "both without derates", "common path credit"]):
        lines.append(f"   {'* -' if position == 0 else '  -'} {title}")
    for direction in ("in", "out"):
        for corner, _ in CORNERS:
            for check in ("setup", "hold"):
                chosen = [row for row in rows if row["direction"] == direction and row["corner"] == corner
                          and row["check"] == check]
                values = [f"{direction}puts", corner, check, spread(chosen, "bare"), spread(chosen, "derated"),
                          spread(chosen, "plain"), spread(chosen, "credit").replace("+", "")]
                for position, value in enumerate(values):
                    lines.append(f"   {'* -' if position == 0 else '  -'} {value}")
    lines.append("")

    def largest(direction, key):
        values = [abs(row[key]) for row in rows if row["direction"] == direction and row[key] is not None]
        return max(values) if values else None

    inputs_bare = largest("in", "bare")
    outputs_rest = largest("out", "rest")
    outputs_bare = largest("out", "bare")
    if inputs_bare is not None and inputs_bare <= 0.5:
        lines.append(f"The input checks carry the derates: without derates in the read-back they match the derated "
                     f"routed level within {inputs_bare:.1f} ps, and the global derates, which reach no check, "
                     "leave them unchanged.")
    else:
        lines.append(f"The input checks differ from the derated routed level by up to {inputs_bare:.1f} ps.")
    lines.append("")
    if outputs_rest is not None and outputs_rest <= 3.0:
        lines.append(f"The output arcs carry no derate. With derates on neither side, the view's output slack is the "
                     f"routed level's less the common path credit, which a view cannot give, within {outputs_rest:.1f} ps. "
                     f"Timed bare, the outputs read {spread([row for row in rows if row['direction'] == 'out'], 'bare')} "
                     "from the routed level. A chip must therefore time the view under its own global derates "
                     "(set_timing_derate on cell and net delays, which reaches the view's arcs), as the column "
                     f"'view with derates' does. It then reads {spread([row for row in rows if row['direction'] == 'out'], 'derated')}, "
                     "pessimistic by the derate on the clock path that the launching and the reference registers share.")
    else:
        lines.append(f"Derates and the common path credit do not explain the outputs: up to {outputs_rest:.1f} ps remain "
                     f"(bare, up to {outputs_bare:.1f} ps).")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--views", required=True, help="folder of the routed sessions' tables")
    parser.add_argument("--readback", required=True, help="folder of the read-back tables")
    parser.add_argument("--signoff", required=True, help="sign-off's timing folder of the func mode")
    parser.add_argument("--flat", help="folder of the flat port tables (top only)")
    parser.add_argument("--plain-views", required=True, help="folder of the routed sessions without derates")
    parser.add_argument("--plain-readback", required=True, help="folder of the read-back under those sessions' budgets")
    parser.add_argument("--derated-readback", required=True, help="folder of the read-back with the global derates kept")
    parser.add_argument("--out", required=True, help="report path, without extension")
    args = parser.parse_args()

    rows = []
    notes = []
    for corner, tag in CORNERS:
        routed = read_table(os.path.join(args.views, f"{args.cell}_{corner}.routed.tsv"))
        members = read_members(os.path.join(args.views, f"{args.cell}_{corner}.routed.ports"))
        view = read_table(os.path.join(args.readback, f"{args.cell}_{corner}.readback.tsv"))
        signoff_path = os.path.join(args.signoff, tag, "sta.tsv")
        signoff = read_signoff(signoff_path, members) if os.path.isfile(signoff_path) else None
        if signoff is None:
            notes.append(f"Sign-off has no {tag} timing of the func mode ({signoff_path}).")
        flat = None
        if args.flat:
            flat_path = os.path.join(args.flat, f"{args.cell}_{tag}.flat.tsv")
            if os.path.isfile(flat_path):
                flat = read_table(flat_path)
            else:
                notes.append(f"No flat timing at {tag} ({flat_path}).")
        plain_routed = read_table(os.path.join(args.plain_views, f"{args.cell}_{corner}.routed.tsv"))
        credits = read_credits(os.path.join(args.plain_views, f"{args.cell}_{corner}.routed.paths.rpt"))
        plain_view = read_table(os.path.join(args.plain_readback, f"{args.cell}_{corner}.readback.tsv"))
        derated_view = read_table(os.path.join(args.derated_readback, f"{args.cell}_{corner}.readback.tsv"))
        if not set(view) == set(routed) == set(plain_routed) == set(plain_view) == set(derated_view):
            fail(f"the read-back and the routed sessions at {corner} time different port groups")
        for key in routed:
            for side in ("setup_ps", "hold_ps"):
                entry = {
                    "group": key[0], "direction": key[1], "corner": corner, "check": side[:-3],
                    "view": number(view[key][side]), "routed": number(routed[key][side]),
                    "signoff": None if signoff is None else signoff.get((key, side)),
                    "flat": None if flat is None or key not in flat else number(flat[key][side]),
                    "plain_view": number(plain_view[key][side]), "plain_routed": number(plain_routed[key][side]),
                    "derated_view": number(derated_view[key][side]),
                    "credit": credits.get((key[0], key[1], side[:-3])),
                }
                # The SRAMs have a typical view only, so slow and fast figures on a path through one
                # are estimates.
                through_sram = routed[key]["sram"] == "yes" or (flat is not None and key in flat and flat[key]["sram"] == "yes")
                entry["estimate"] = "yes" if through_sram and corner != "typical" else "no"
                rows.append(entry)

    with open(args.out + ".csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["group", "direction", "corner", "check", "view_ps", "routed_ps", "signoff_ps", "flat_ps",
                         "view_minus_routed_ps", "view_minus_signoff_ps", "view_minus_flat_ps",
                         "derated_view_minus_routed_ps", "plain_view_minus_plain_routed_ps", "sram_estimate"])
        for row in rows:
            writer.writerow([row["group"], row["direction"], row["corner"], row["check"], cell(row["view"]),
                             cell(row["routed"]), cell(row["signoff"]), cell(row["flat"]),
                             difference(row["view"], row["routed"]), difference(row["view"], row["signoff"]),
                             difference(row["view"], row["flat"]), difference(row["derated_view"], row["routed"]),
                             difference(row["plain_view"], row["plain_routed"]), row["estimate"]])

    lines = [f"Read-back of the {args.cell} timing views", "=" * (len(args.cell) + 30), ""]
    lines.append("Worst port path slack in ps of each group, with the view in a wrapper (view), the routed "
                 "level timed without input drivers as the view was written (routed), sign-off's timing "
                 "(sign-off)" + (" and the flat timing of both levels (flat)" if args.flat else "") + ".")
    lines.append("Figures marked * rest on the SRAMs' typical-only view and are estimates.")
    lines.append("")
    header = ["group", "corner", "check", "view", "routed", "sign-off"] + (["flat"] if args.flat else []) + \
        ["view - routed", "view - sign-off"] + (["view - flat"] if args.flat else [])
    lines.append(".. list-table::")
    lines.append("   :header-rows: 1")
    lines.append("")
    for position, title in enumerate(header):
        lines.append(f"   {'* -' if position == 0 else '  -'} {title}")
    for row in rows:
        mark = "*" if row["estimate"] == "yes" else ""
        values = [f"{row['group']} {row['direction']}", row["corner"], row["check"], cell(row["view"]) + mark,
                  cell(row["routed"]) + mark, cell(row["signoff"]) + mark]
        if args.flat:
            values.append(cell(row["flat"]) + mark)
        values += [difference(row["view"], row["routed"]), difference(row["view"], row["signoff"])]
        if args.flat:
            values.append(difference(row["view"], row["flat"]))
        for position, value in enumerate(values):
            lines.append(f"   {'* -' if position == 0 else '  -'} {value}")
    lines.append("")
    estimates = sum(1 for row in rows if row["estimate"] == "yes")
    lines.append(f"{estimates} figures rest on a path through an SRAM." if estimates else
                 "No worst port path of the routed or flat sessions runs through an SRAM, so no figure rests "
                 "on the SRAMs' typical-only view.")
    lines += derate_section(rows)
    for note in notes:
        lines.append("")
        lines.append(note)
    with open(args.out + ".rst", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
