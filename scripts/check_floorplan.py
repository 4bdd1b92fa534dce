#!/usr/bin/env python3

import argparse
import glob
import os
import re
import sys

# TARGETS
UTILIZATION_PCT = 53.0
MAX_ASPECT = 1.25
MIN_CHANNEL_UM = 14.0
TOP_LAYER = "M6"
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
SCAN_CHAINS = 8
CHAIN_END_SHARE = 0.25  # a chain starts in the west quarter and ends in the east quarter
SRAM_GROUPS = {"u_spec_buf": 2, "u_fft_a": 4, "u_fft_b": 4, "u_profile": 4}
PIN_FACING = {"N": "west", "FN": "east"}  # fakeram pins are on the west edge in R0


def read_settings(path):
    """Scalars and brace lists of the layout settings, as written with Tcl's set."""
    text = open(path).read()
    settings = {}
    for match in re.finditer(r"^set (\w+) (\{[^{}\n]*\}|\{.*?^\}|\S+)", text, re.M | re.S):
        name, value = match.groups()
        if value.startswith("{") and "\n" not in value:
            settings[name] = value[1:-1].split()
        elif value.startswith("{"):
            settings[name] = [line.split("#")[0].strip() for line in value[1:-1].splitlines()
                              if line.split("#")[0].strip()]
        else:
            settings[name] = value
    return settings


def number(settings, name):
    if name not in settings:
        raise SystemExit(f"the settings lack {name}")
    return float(settings[name])


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Die, rows, components, pins and nets of a DEF, in microns."""
    layout = {"rows": [], "components": {}, "pins": {}, "nets": {}, "special_layers": set()}
    section = None
    statement = ""
    scale = 1000.0
    for line in open(path):
        stripped = line.strip()
        if section is None:
            words = stripped.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                values = [float(value) / scale for value in re.findall(r"-?\d+", stripped)]
                layout["die"] = values
            elif words[:1] == ["ROW"]:
                x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                layout["rows"].append((x / scale, y / scale, (x + count * step) / scale))
            elif words[:1] in (["COMPONENTS"], ["PINS"], ["NETS"], ["SPECIALNETS"]):
                section = words[0]
            continue
        if stripped.startswith("END " + section):
            section = None
            continue
        statement += " " + stripped
        if not stripped.endswith(";"):
            continue
        words = statement.split()
        statement = ""
        if words[:1] != ["-"]:
            continue
        if section == "COMPONENTS":
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(words))
            if not place:
                raise SystemExit(f"component {words[1]} is not placed")
            layout["components"][unescape(words[1])] = {
                "master": words[2], "x": float(place.group(2)) / scale, "y": float(place.group(3)) / scale,
                "orient": place.group(4)}
        elif section == "PINS":
            text = " ".join(words)
            if "+ USE POWER" in text or "+ USE GROUND" in text:
                for layer in re.findall(r"\+ LAYER (\w+)", text):
                    layout["special_layers"].add(layer)
                continue
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", text)
            layer = re.search(r"\+ LAYER (\w+)", text)
            if not place or not layer:
                raise SystemExit(f"port {words[1]} has no placed pin")
            layout["pins"][unescape(words[1])] = {
                "x": float(place.group(2)) / scale, "y": float(place.group(3)) / scale, "layer": layer.group(1)}
        elif section == "NETS":
            pins = re.findall(r"\( (\S+) (\S+) \)", " ".join(words))
            layout["nets"][unescape(words[1])] = [(unescape(inst), unescape(pin)) for inst, pin in pins]
        elif section == "SPECIALNETS":
            for layer in re.findall(r"(?:ROUTED|NEW|SHAPE \w+) (M\d)", " ".join(words)):
                layout["special_layers"].add(layer)
    return layout


class Checker:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


def check_settings(settings, check):
    """The flow's settings against the targets, before any layout."""
    width = number(settings, "tile_width")
    height = number(settings, "tile_height")
    check.expect(width / height <= MAX_ASPECT,
                 f"the outline {width} x {height} um is more than {MAX_ASPECT} times as wide as high")
    check.expect(number(settings, "utilization_target") == UTILIZATION_PCT,
                 f"the settings aim at {settings.get('utilization_target')}% utilization, not {UTILIZATION_PCT}%")
    check.expect(number(settings, "min_channel") >= MIN_CHANNEL_UM,
                 f"channels may be {settings['min_channel']} um, under {MIN_CHANNEL_UM} um")
    check.expect(number(settings, "macro_halo_x") > 0 and number(settings, "macro_halo_y") > 0,
                 "the SRAMs have no keep-out")
    check.expect(settings.get("max_routing_layer") == TOP_LAYER,
                 f"signals route up to {settings.get('max_routing_layer')}, not {TOP_LAYER}")
    check.expect(settings.get("min_routing_layer") in LAYERS[:LAYERS.index(TOP_LAYER)],
                 f"signals route from {settings.get('min_routing_layer')}")
    check.expect(settings.get("supply_pin_layer") == TOP_LAYER,
                 f"supply pins are on {settings.get('supply_pin_layer')}, not {TOP_LAYER}")
    check.expect(int(number(settings, "scan_chains")) == SCAN_CHAINS,
                 f"the settings stitch {settings.get('scan_chains')} chains, not {SCAN_CHAINS}")
    banks = {}
    for column in settings.get("macro_columns", []):
        if column == "channel":
            continue
        words = re.findall(r"\{[^}]*\}|\S+", column.strip("{}"))
        group, bank_list, facing = words[0], words[1].strip("{}").split(), words[2]
        check.expect(facing in ("east", "west"), f"column {column} faces {facing}")
        for bank in bank_list:
            banks[(group, int(bank))] = facing
    for group, count in SRAM_GROUPS.items():
        for bank in range(count):
            check.expect((group, bank) in banks, f"no column holds {group}[{bank}]")
    return banks


def sram_key(name):
    match = re.search(r"(u_spec_buf|u_fft_a|u_fft_b|u_profile)\[(\d)\]", name)
    return (match.group(1), int(match.group(2))) if match else None


def check_layout(settings, banks, layout, sizes, check):
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    check.expect(abs(width - number(settings, "tile_width")) < 1e-3
                 and abs(height - number(settings, "tile_height")) < 1e-3,
                 f"the die is {width} x {height} um, not the settings' outline")
    rows = layout["rows"]
    check.expect(rows, "the layout has no rows")
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + 0.27)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # AREAS
    cell_area = macro_area = 0.0
    macros = {}
    for name, component in layout["components"].items():
        master = component["master"]
        if master not in sizes:
            check.expect(False, f"{name} is of {master}, which no LEF gives")
            continue
        size = sizes[master]
        if master.startswith("fakeram"):
            macro_area += size[0] * size[1]
            macros[name] = component
        else:
            cell_area += size[0] * size[1]
    utilization = 100 * (cell_area + macro_area + number(settings, "hold_buffer_area")) / core_area
    tolerance = number(settings, "utilization_tolerance")
    check.expect(abs(utilization - UTILIZATION_PCT) <= tolerance,
                 f"utilization with the hold allowance is {utilization:.1f}%, not {UTILIZATION_PCT} +- {tolerance}%")
    print(f"utilization {utilization:.1f}% (cells {cell_area:.0f}, SRAMs {macro_area:.0f}, "
          f"hold allowance {number(settings, 'hold_buffer_area'):.0f}, core {core_area:.0f} um2)")

    # SRAMS
    boxes = {}
    for name, component in macros.items():
        size = sizes[component["master"]]
        key = sram_key(name)
        if not check.expect(key in banks, f"SRAM {name} is in no column of the settings"):
            continue
        box = (component["x"], component["y"], component["x"] + size[0], component["y"] + size[1])
        boxes[name] = box
        facing = PIN_FACING.get(component["orient"])
        check.expect(facing == banks[key],
                     f"{name} is placed {component['orient']}, so its pins face {facing}, not {banks[key]}")
        check.expect(core[0] - 1e-3 <= box[0] and box[2] <= core[2] + 1e-3
                     and core[1] - 1e-3 <= box[1] and box[3] <= core[3] + 1e-3, f"{name} leaves the core")
    check.expect(len(boxes) == sum(SRAM_GROUPS.values()),
                 f"{len(boxes)} SRAMs are placed, not {sum(SRAM_GROUPS.values())}")

    # CHANNELS
    # Within the channel width beyond each SRAM's pin edge there is neither another SRAM nor the core's edge.
    for name, box in boxes.items():
        if PIN_FACING.get(macros[name]["orient"]) == "east":
            reach = (box[2], box[1], box[2] + MIN_CHANNEL_UM, box[3])
            check.expect(reach[2] <= core[2] + 1e-3, f"the pins of {name} face the core's edge")
        else:
            reach = (box[0] - MIN_CHANNEL_UM, box[1], box[0], box[3])
            check.expect(reach[0] >= core[0] - 1e-3, f"the pins of {name} face the core's edge")
        for other, other_box in boxes.items():
            if other != name and overlap(reach, other_box):
                check.expect(False, f"{other} stands within {MIN_CHANNEL_UM} um of the pins of {name}")

    # KEEP-OUTS
    halo_x, halo_y = number(settings, "macro_halo_x"), number(settings, "macro_halo_y")
    intruders = []
    for name, component in layout["components"].items():
        if name in macros or component["master"] not in sizes:
            continue
        size = sizes[component["master"]]
        cell = (component["x"], component["y"], component["x"] + size[0], component["y"] + size[1])
        for box in boxes.values():
            if overlap(cell, (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)):
                intruders.append(name)
    check.expect(not intruders, f"{len(intruders)} cells lie in SRAM keep-outs, such as {intruders[:3]}")

    # PINS
    pins = layout["pins"]
    macro_bottom = min(box[1] for box in boxes.values()) if boxes else height
    side_layer, south_layer = settings.get("side_pin_layer"), settings.get("south_pin_layer")
    for name, pin in pins.items():
        if name.startswith("west_"):
            twin = re.sub(r"^west_scan_in", "east_scan_out", name).replace("west_", "east_", 1)
            check.expect(pin["x"] <= 0.1, f"{name} is not on the west edge")
            check.expect(pin["y"] < macro_bottom, f"{name} at {pin['y']} um is above the south strip")
            check.expect(pin["layer"] == side_layer, f"{name} is on {pin['layer']}")
            if check.expect(twin in pins, f"{name} has no twin {twin}"):
                check.expect(abs(pins[twin]["y"] - pin["y"]) < 1e-3,
                             f"{name} and {twin} are at {pin['y']} and {pins[twin]['y']} um")
        elif name.startswith("east_"):
            check.expect(pin["x"] >= width - 0.1, f"{name} is not on the east edge")
            check.expect(pin["layer"] == side_layer, f"{name} is on {pin['layer']}")
        else:
            check.expect(pin["y"] <= 0.1, f"{name} is not on the south edge")
            check.expect(pin["layer"] == south_layer, f"{name} is on {pin['layer']}")
    for name in ("clk", "scan_en"):
        check.expect(name in pins, f"the layout has no pin {name}")

    # ROUTING LAYERS
    top = LAYERS.index(TOP_LAYER)
    for layer in layout["special_layers"] | {pin["layer"] for pin in pins.values()}:
        check.expect(layer in LAYERS[:top + 1], f"the layout uses {layer} above {TOP_LAYER}")
    check.expect(TOP_LAYER in layout["special_layers"], f"the supply has no {TOP_LAYER} pins or straps")

    check_chains(layout, width, check)


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def check_chains(layout, width, check):
    """Trace each chain from its scan input through buffers and scan flops to its scan output."""
    components = layout["components"]
    flops = {name for name, component in components.items() if component["master"].startswith("SDFH")}
    plain = [name for name, component in components.items() if component["master"].startswith("DFF")]
    check.expect(not plain, f"{len(plain)} flops were not swapped for scan flops, such as {plain[:3]}")
    loads = {}
    port_nets = {}
    for net, pins in layout["nets"].items():
        for inst, pin in pins:
            loads.setdefault(net, []).append((inst, pin))
            if inst == "PIN":
                port_nets[pin] = net
    output_net = {}
    for net, pins in layout["nets"].items():
        for inst, pin in pins:
            if inst in components and (pin in ("QN", "Y")):
                output_net[inst] = net
    # Repairs may put buffers or pairs of inverters between two flops of a chain.
    buffers = {name for name, component in components.items() if re.match(r"(BUF|INV|HB|CKINV)", component["master"])}

    def reach(net, end):
        """Scan inputs and the chain's end that a net reaches through buffers and inverters."""
        found, nets = [], [net]
        while nets:
            for inst, pin in loads.get(nets.pop(), []):
                if (inst in flops and pin == "SI") or (inst, pin) == ("PIN", end):
                    found.append(inst if inst != "PIN" else end)
                elif inst in buffers and pin == "A" and inst in output_net:
                    nets.append(output_net[inst])
        return found

    stitched = set()
    lengths = []
    for chain in range(SCAN_CHAINS):
        start, end = f"west_scan_in[{chain}]", f"east_scan_out[{chain}]"
        if not check.expect(start in port_nets, f"{start} drives nothing"):
            continue
        net = port_nets[start]
        order = []
        while True:
            step = reach(net, end)
            if not check.expect(len(step) == 1, f"chain {chain} reaches {len(step)} scan inputs from net {net}"):
                break
            if step[0] == end:
                break
            inst = step[0]
            if not check.expect(inst not in stitched, f"{inst} stands in two chains"):
                break
            stitched.add(inst)
            order.append(inst)
            net = output_net.get(inst)
        if not check.expect(step == [end], f"chain {chain} does not reach {end}"):
            continue
        if not check.expect(order, f"chain {chain} holds no flop"):
            continue
        lengths.append(len(order))
        first, last = components[order[0]]["x"], components[order[-1]]["x"]
        check.expect(first <= CHAIN_END_SHARE * width,
                     f"chain {chain} starts at x = {first:.1f} um, not beside the west edge")
        check.expect(last >= (1 - CHAIN_END_SHARE) * width,
                     f"chain {chain} ends at x = {last:.1f} um, not beside the east edge")
    check.expect(stitched == flops, f"{len(flops - stitched)} scan flops are in no chain")
    if lengths:
        check.expect(max(lengths) - min(lengths) <= 1, f"chain lengths range from {min(lengths)} to {max(lengths)}")
        print(f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops")


def main():
    parser = argparse.ArgumentParser(description="Holds the placed tile and the layout settings to the floorplan and scan targets.")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                            "platforms", "asap7"))
    args = parser.parse_args()

    check = Checker()
    settings = read_settings(args.settings)
    banks = check_settings(settings, check)
    lefs = sorted(glob.glob(os.path.join(args.platform, "lef", "*.lef")))
    if not lefs:
        raise SystemExit(f"no LEF files under {args.platform}")
    layout = read_def(args.def_file)
    check_layout(settings, banks, layout, read_lef_sizes(lefs), check)

    for failure in check.failures:
        print("FAIL", failure)
    print("FLOORPLAN FAIL" if check.failures else "FLOORPLAN PASS")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
