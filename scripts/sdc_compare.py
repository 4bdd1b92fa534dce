#!/usr/bin/env python3
"""Slack of each level, mode and corner under the project's SDC and under its resolved copy."""

import argparse
import csv
import os
import re
import sys

TOLERANCE_PS = 0.1
SESSIONS = [("joint_", "both corners"), ("", "one corner")]


def read_one(path):
    if not os.path.isfile(path):
        raise SystemExit(f"SDC COMPARE FAIL: {path} is missing, so its session did not run")
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise SystemExit(f"SDC COMPARE FAIL: {path} is empty")
    return rows


def reference_pins(path):
    """Reference registers of the budgets in a resolved SDC."""
    if not os.path.isfile(path):
        raise SystemExit(f"SDC COMPARE FAIL: {path} is missing")
    with open(path) as handle:
        pins = set(re.findall(r"-reference_pin \[get_pins \{([^}]+)\}\]", handle.read()))
    if not pins:
        raise SystemExit(f"SDC COMPARE FAIL: {path} has no budget with a reference pin")
    return sorted(pins)


def table(lines, header, rows):
    lines += [".. list-table::", "   :header-rows: 1", ""]
    for values in [header] + rows:
        for position, value in enumerate(values):
            lines.append(f"   {'* -' if position == 0 else '  -'} {value}")
    lines.append("")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder of the sessions' slack tables")
    parser.add_argument("--levels", nargs="+", default=["prach_tile", "prach_top"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    args = parser.parse_args()

    rows = []
    for prefix, sessions in SESSIONS:
        for level in args.levels:
            for mode in args.modes:
                for corner in args.corners:
                    stem = os.path.join(args.folder, f"{level}_{mode}_{corner}_{prefix}")
                    source = read_one(f"{stem}source.tsv")[0]
                    resolved = read_one(f"{stem}resolved.tsv")[0]
                    for key in ("setup_ps", "setup_tns_ps", "hold_ps", "hold_tns_ps"):
                        rows.append([level, mode, corner, sessions, "whole", key[:-3], source[key], resolved[key]])
                    source_ports = {(row["group"], row["direction"]): row for row in read_one(f"{stem}source.ports.tsv")}
                    resolved_ports = {(row["group"], row["direction"]): row for row in read_one(f"{stem}resolved.ports.tsv")}
                    if set(source_ports) != set(resolved_ports):
                        raise SystemExit(f"SDC COMPARE FAIL: {stem} times different port groups under the two files")
                    for group, direction in source_ports:
                        for key in ("setup_ps", "hold_ps"):
                            rows.append([level, mode, corner, sessions, f"{group} {direction}", key[:-3],
                                         source_ports[(group, direction)][key], resolved_ports[(group, direction)][key]])

    failures = []
    for row in rows:
        source, resolved = row[6], row[7]
        if source == "none" or resolved == "none":
            row.append("" if source == resolved else "untimed in one")
        else:
            row.append(f"{float(resolved) - float(source):+.2f}")
        mismatch = row[8] == "untimed in one" or (row[8] and abs(float(row[8])) > TOLERANCE_PS)
        if mismatch and row[3] == "both corners":
            failures.append(row)

    with open(os.path.join(args.folder, "sdc_compare.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "mode", "corner", "sessions", "paths", "check", "source_ps", "resolved_ps", "difference_ps"])
        writer.writerows(rows)

    def moved(chosen):
        values = [abs(float(row[8])) for row in chosen if row[8] not in ("", "untimed in one")]
        return max(values) if values else 0.0

    header = ["level", "mode", "corner", "paths", "check", "source", "resolved", "difference"]
    lines = ["Resolved SDC against the project's SDC", "=" * 38, ""]
    lines.append("The resolved SDC of each level and mode is written from a session of the routed level that holds "
                 "the slow and the fast corner, so every budget names the reference register that the project's "
                 "SDC picked for both corners at once. Both files are timed on the routed level in such a session, "
                 "and in one session a corner as sign-off times it. Slacks are in ps, source under the project's "
                 f"SDC and resolved under the copy. In the sessions with both corners, a difference over "
                 f"{TOLERANCE_PS} ps fails.")
    lines.append("")
    for level in args.levels:
        for mode in args.modes:
            pins = reference_pins(os.path.join(args.folder, f"{level}_{mode}.sdc"))
            lines.append(f"- {level} {mode}: budgets at {', '.join('``' + pin + '``' for pin in pins)}")
    lines.append("")
    for _, sessions in SESSIONS:
        title = f"Sessions with {sessions}" if sessions == "both corners" else "Sessions with one corner"
        lines += [title, "-" * len(title), ""]
        chosen = [row for row in rows if row[3] == sessions]
        table(lines, header, [row[:3] + row[4:] for row in chosen])
        whole = [row for row in chosen if row[4] == "whole"]
        ports = [row for row in chosen if row[4] != "whole"]
        lines.append(f"Whole levels differ by up to {moved(whole):.2f} ps and port groups by up to {moved(ports):.2f} ps.")
        if sessions == "one corner":
            largest = max(ports, key=lambda row: abs(float(row[8])) if row[8] not in ("", "untimed in one") else 0.0)
            lines.append(f"Alone in a session, each corner of the project's SDC picks its own reference register for "
                         f"the budgets, while the resolved copy keeps the one picked for both corners. The clock "
                         f"arrival at that register, and the clock path it shares with each port's register, then "
                         f"differ, which moves the port groups; the largest is {largest[0]} {largest[1]} {largest[2]} "
                         f"{largest[4]} {largest[5]} ({largest[8]} ps).")
        lines.append("")
    for row in failures:
        lines.append(f"FAIL {row[0]} {row[1]} {row[2]} {row[3]} {row[4]} {row[5]}: {row[6]} ps under the source, "
                     f"{row[7]} ps under the resolved copy")
    lines.append("SDC COMPARE FAIL" if failures else "SDC COMPARE PASS")
    with open(os.path.join(args.folder, "sdc_compare.rst"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("   ")))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
