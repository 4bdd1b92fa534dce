#!/usr/bin/env python3
"""Placement density of the top's west column, in total and per band, from a placed or routed DEF."""
import argparse
import glob
import os
import re
import sys

FILL_PREFIXES = ("FILLER", "FILLERxp5", "DECAP")


def cell_areas(lef_paths):
    areas = {}
    for path in lef_paths:
        name = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    name = match.group(1)
                    continue
                match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and name:
                    areas[name] = float(match.group(1)) * float(match.group(2))
    if not areas:
        sys.exit("no cell sizes in " + " ".join(lef_paths))
    return areas


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units or "\nCOMPONENTS" not in text:
        sys.exit(f"{path}: no units or no COMPONENTS section")
    dbu = int(units.group(1))
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, _ = match.groups()
        rows.append((int(x) / dbu, int(y) / dbu, int(count_x) * int(step_x) / dbu, int(count_y)))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = []
    for line in section.split(";")[1:]:
        line = " ".join(line.split())
        if not line.startswith("- "):
            continue
        match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", line)
        if not match:
            if "UNPLACED" in line:
                sys.exit(f"{path}: unplaced component: {line[:80]}")
            sys.exit(f"{path}: unparsed component: {line[:80]}")
        name, master, _, x, y = match.groups()
        components.append((name.replace("\\", ""), master, int(x) / dbu, int(y) / dbu))
    regions = {}
    if "\nREGIONS" in text:
        block = text[text.index("\nREGIONS"):text.index("END REGIONS")]
        for match in re.finditer(r"- (\S+)((?: \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))+)", block):
            numbers = [int(value) / dbu for value in re.findall(r"-?\d+", match.group(2))]
            regions[match.group(1)] = numbers[:4]
    return rows, components, regions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="*", default=None)
    parser.add_argument("--report", default=None)
    args = parser.parse_args()
    for path in [args.def_path]:
        if not os.path.isfile(path):
            sys.exit(f"missing {path}")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lefs = args.lef or sorted(glob.glob(f"{flow_home}/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
    areas = cell_areas(lefs)
    rows, components, regions = read_def(args.def_path)

    # The column ends at the first tile's west edge.
    tiles = [x for _, master, x, _ in components if master == "prach_tile"]
    if not tiles:
        sys.exit(f"{args.def_path}: no prach_tile instance")
    edge = min(tiles)

    # Row area west of the edge, per band where the DEF has the bands as regions
    boxes = {"column": (0.0, -1e9, edge, 1e9)}
    for name in ("north", "ring", "south"):
        if name in regions:
            boxes[name] = tuple(regions[name])
    row_area = {name: 0.0 for name in boxes}
    cell_area = {name: 0.0 for name in boxes}
    cell_count = {name: 0 for name in boxes}
    for x, y, length, count_y in rows:
        for name, (x0, y0, x1, y1) in boxes.items():
            if y0 - 1e-3 <= y and y + 0.27 <= y1 + 1e-3:
                overlap = max(0.0, min(x + length, x1) - max(x, x0))
                row_area[name] += overlap * 0.27 * count_y
    for name, master, x, y in components:
        if master == "prach_tile" or master.startswith(FILL_PREFIXES):
            continue
        if master not in areas:
            sys.exit(f"no size for {master} ({name})")
        for band, (x0, y0, x1, y1) in boxes.items():
            if x0 <= x < x1 and y0 - 1e-3 <= y < y1:
                cell_area[band] += areas[master]
                cell_count[band] += 1

    lines = [f"{'area':8s} {'cells':>7s} {'cell um2':>10s} {'row um2':>10s} {'density':>8s}"]
    for name in boxes:
        if row_area[name] <= 0:
            sys.exit(f"no rows in {name}")
        lines.append(f"{name:8s} {cell_count[name]:7d} {cell_area[name]:10.1f} {row_area[name]:10.1f} "
                     f"{cell_area[name] / row_area[name]:8.3f}")
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(f"Placement density of the west column of {args.def_path}, taps and hold cells included, fill left out\n")
            handle.write(text + "\n")


if __name__ == "__main__":
    main()
