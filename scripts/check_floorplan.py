#!/usr/bin/env python3
"""Hold the floorplan, the placed design and the flow's settings to the floorplan and scan targets."""

import argparse
import re
import sys
import tomllib
from collections import defaultdict


class Check:
    def __init__(self):
        self.failures = 0

    def figure(self, name, value, passed, target):
        verdict = "ok  " if passed else "FAIL"
        if not passed:
            self.failures += 1
        print(f"{verdict} {name:34s} {value:>14s}   target {target}")


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "nets": {}, "rows": []}
    with open(path) as stream:
        text = stream.read()
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = [int(value) for value in die.groups()]

    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        design["rows"].append((x, y, x + count_x * step_x, y + max(count_y, 1) * max(step_y, 1)))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        found = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not found:
            continue
        name, master, rest = found.groups()
        component = {"master": master, "placed": False}
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
        if place:
            component.update(placed=True, x=int(place.group(2)), y=int(place.group(3)), orient=place.group(4))
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", rest)
        if halo:
            component["halo"] = [int(value) for value in halo.groups()]
        design["components"][name] = component

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";\n"):
        found = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", entry, re.S)
        if not found or "+ SPECIAL" in found.group(3):
            continue
        name, net, rest = found.groups()
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        place = re.search(r"\+\s+(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        pin = {"net": net, "layer": None, "x": None, "y": None}
        if layer and place:
            x, y = int(place.group(2)), int(place.group(3))
            left, bottom, right, top = (int(value) for value in layer.groups()[1:])
            pin.update(layer=layer.group(1), x=x, y=y, box=(x + left, y + bottom, x + right, y + top))
        design["pins"][name] = pin

    found = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if found:
        for entry in found.group(1).split(";"):
            if "PLACEMENT" not in entry:
                continue
            partial = re.search(r"\+\s+PARTIAL\s+([\d.]+)", entry)
            rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if rect:
                kind = "soft" if "+ SOFT" in entry else f"partial {partial.group(1)}" if partial else "hard"
                design["blockages"].append({"kind": kind, "rect": [int(value) for value in rect.groups()]})

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in section.split(";\n"):
        found = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not found:
            continue
        name, rest = found.groups()
        rest = rest.split("+ ROUTED")[0]
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest)
    return design


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    macro = found.group(1)
                    sizes[macro] = {"class": None}
                found = re.match(r"\s*CLASS\s+(.+?)\s*;", line)
                if found and macro and sizes[macro]["class"] is None:
                    sizes[macro]["class"] = found.group(1)
                found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if found and macro:
                    sizes[macro]["width"] = float(found.group(1))
                    sizes[macro]["height"] = float(found.group(2))
    return sizes


def read_make_variables(paths):
    """Variables of the settings files in the order that make reads them, a later file overriding
    an earlier one. Include lines are not followed, so every file is named."""
    variables = {}
    for path in paths:
        with open(path) as stream:
            for line in stream:
                found = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*([:?]?)=\s*(.*?)\s*$", line)
                if found and not (found.group(2) == "?" and found.group(1) in variables):
                    variables[found.group(1)] = found.group(3)
    return variables


def bus_order(names, bus):
    bits = []
    for name in names:
        found = re.fullmatch(re.escape(bus) + r"\[(\d+)\]", name)
        if found:
            bits.append((int(found.group(1)), name))
    return [name for _, name in sorted(bits)]


def lane_order(pins, word, flag, width):
    words = bus_order(pins, word)
    flags = bus_order(pins, flag)
    order = []
    for lane, flag_name in enumerate(flags):
        order += words[lane * width:(lane + 1) * width] + [flag_name]
    return order


def check_outline(check, floorplan, config, limits, targets, dbu):
    die = [round(value / dbu, 3) for value in floorplan["die"]]
    typed = [float(value) for value in config["DIE_AREA"].split()]
    check.figure("die as typed in the settings", " ".join(f"{value:.3f}" for value in die),
                 all(abs(a - b) < 0.001 for a, b in zip(die, typed)), "DIE_AREA " + config["DIE_AREA"])
    width = die[2] - die[0]
    height = die[3] - die[1]
    aspect = targets["floorplan"]["aspect"]
    tolerance = targets["floorplan"]["aspect_tolerance"]
    check.figure("die width x height um", f"{width:.3f} x {height:.3f}", width > height,
                 "long edges north and south")
    check.figure("die aspect ratio", f"{width / height:.3f}", abs(width / height - aspect) <= tolerance,
                 f"{aspect} +- {tolerance}")
    goals = [goal for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
    if not goals:
        check.figure("die area um2", f"{width * height:.1f}", False, "a die_area_um2 goal in the limits")
        return
    check.figure("die area um2", f"{width * height:.1f}", width * height <= goals[0]["max"],
                 f"at most {goals[0]['max']}")


def check_utilization(check, floorplan, config, targets, sizes, dbu):
    core = [float(value) for value in config["CORE_AREA"].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    rows = floorplan["rows"]
    row_box = [min(r[0] for r in rows) / dbu, min(r[1] for r in rows) / dbu,
               max(r[2] for r in rows) / dbu, max(r[3] for r in rows) / dbu]
    inside = all(abs(a - b) <= 2.0 for a, b in zip(row_box, core))
    check.figure("rows within the core outline", "yes" if inside else "no", inside, "core " + config["CORE_AREA"])

    cell_area = 0.0
    macro_area = 0.0
    for component in floorplan["components"].values():
        size = sizes.get(component["master"])
        if size is None:
            check.figure(f"LEF size of {component['master']}", "missing", False, "every master known")
            continue
        area = size["width"] * size["height"]
        if size["class"].startswith("BLOCK"):
            macro_area += area
        elif "WELLTAP" not in size["class"]:
            cell_area += area
    target = targets["utilization"]["start_pct"] / 100
    tolerance = targets["utilization"]["start_tolerance_pct"] / 100
    utilization = (cell_area + macro_area) / core_area
    frozen = targets["utilization"].get("outline_frozen_at")
    if frozen:
        check.figure("start utilization", f"{utilization:.4f}", True,
                     f"recorded: the outline is the one sized at {target:.3f} for the netlist of {frozen}")
    else:
        check.figure("start utilization", f"{utilization:.4f}", abs(utilization - target) <= tolerance,
                     f"{target:.3f} +- {tolerance:.3f}")
    return core_area


def report_placed_area(check, placed, sizes, core_area):
    cells = 0
    cell_area = 0.0
    macro_area = 0.0
    for component in placed["components"].values():
        size = sizes[component["master"]]
        area = size["width"] * size["height"]
        if size["class"].startswith("BLOCK"):
            macro_area += area
        elif "WELLTAP" not in size["class"]:
            cells += 1
            cell_area += area
    check.figure("placed cells, taps aside", str(cells), True, "recorded")
    check.figure("placed standard-cell area um2", f"{cell_area:.1f}", True, "recorded")
    check.figure("placed utilization", f"{(cell_area + macro_area) / core_area:.4f}", True, "recorded")


def check_macros(check, placed, sizes, config, dbu):
    core = [float(value) for value in config["CORE_AREA"].split()]
    core_width = core[2] - core[0]
    core_middle_y = (core[1] + core[3]) / 2
    macros = {}
    for name, component in placed["components"].items():
        if sizes.get(component["master"], {}).get("class", "").startswith("BLOCK"):
            index = re.findall(r"\[(\d+)\\?\]", name)
            macros[int(index[-1]) if index else -1] = (name, component)
    check.figure("macros", str(len(macros)), sorted(macros) == list(range(8)), "8, numbered 0 to 7")
    if sorted(macros) != list(range(8)):
        return

    halo_x, halo_y = (float(value) for value in config["MACRO_PLACE_HALO"].split())
    channel = float(config["MACRO_CHANNEL"])
    rows = {component["y"] for _, component in macros.values()}
    check.figure("macro rows", str(len(rows)), len(rows) == 1, "1")
    first = macros[0][1]
    size = sizes[first["master"]]
    centre_y = first["y"] / dbu + size["height"] / 2
    check.figure("macro row centre offset um", f"{centre_y - core_middle_y:+.2f}",
                 abs(centre_y - core_middle_y) <= 1.1, "within 1.1 of the core's middle")

    west = min(component["x"] for _, component in macros.values()) / dbu
    east = max(component["x"] for _, component in macros.values()) / dbu + size["width"]
    span = ((west - core[0]) / core_width, (east - core[0]) / core_width)
    check.figure("macro row span, share of width", f"{span[0]:.3f}-{span[1]:.3f}",
                 span[0] >= 0.23 and span[1] <= 0.77, "middle half, 0.25-0.75 +- 0.02")

    for index in range(8):
        name, component = macros[index]
        expected = "FN" if index % 2 == 0 else "N"
        check.figure(f"macro {index} orientation", component["orient"], component["orient"] == expected,
                     "MY (FN) for even, R0 (N) for odd")
        halo = [value / dbu for value in component.get("halo", [0, 0, 0, 0])]
        check.figure(f"macro {index} halo um", " ".join(f"{value:.1f}" for value in halo),
                     halo[0] >= halo_x and halo[2] >= halo_x and halo[1] >= halo_y and halo[3] >= halo_y,
                     f">= {halo_x} {halo_y}")

    for pair in range(4):
        west_macro = macros[2 * pair][1]
        east_macro = macros[2 * pair + 1][1]
        gap = (east_macro["x"] - west_macro["x"]) / dbu - size["width"]
        centre = ((west_macro["x"] + east_macro["x"]) / dbu + size["width"]) / 2
        target = core[0] + (4 * pair + 10) / 32 * core_width
        check.figure(f"pair {pair} pin channel um", f"{gap:.2f}", abs(gap - channel) <= 0.1, f"{channel} +- 0.1")
        check.figure(f"pair {pair} centre offset um", f"{centre - target:+.2f}", abs(centre - target) <= 0.5,
                     "(4k+10)/32 of the width +- 0.5")
        channel_west = west_macro["x"] + size["width"] * dbu
        channel_east = east_macro["x"]
        blocked = [b for b in placed["blockages"]
                   if b["kind"] != "hard"
                   and channel_west <= b["rect"][0] and b["rect"][2] <= channel_east
                   and b["rect"][2] - b["rect"][0] >= (channel_east - channel_west) / 2]
        check.figure(f"pair {pair} channel keep-out", blocked[0]["kind"] if blocked else "none",
                     bool(blocked), "a soft or partial placement blockage")


def check_pins(check, placed, dbu, config):
    pins = placed["pins"]
    xlo, ylo, xhi, yhi = placed["die"]
    names = list(pins)
    south_expected = lane_order(names, "rx_word", "rx_valid", 67)
    tx_lanes = lane_order(names, "tx_word", "tx_req", 67)
    middle = len(tx_lanes) // 2
    north_expected = tx_lanes[:middle] + ["core_clk", "core_rst_n"] + tx_lanes[middle:]
    west_expected = (["reg_clk", "reg_rst_n", "reg_req", "reg_we"] + bus_order(names, "reg_addr")
                     + bus_order(names, "reg_wdata") + ["reg_ack"] + bus_order(names, "reg_rdata")
                     + ["scan_clk", "scan_mode", "scan_en"] + bus_order(names, "scan_in") + bus_order(names, "scan_out"))

    def edge_of(pin):
        if pin["x"] is None:
            return "unplaced"
        left, bottom, right, top = pin["box"]
        if bottom <= ylo:
            return "south"
        if top >= yhi:
            return "north"
        if left <= xlo:
            return "west"
        if right >= xhi:
            return "east"
        return "inside"

    sides = defaultdict(list)
    for name, pin in pins.items():
        sides[edge_of(pin)].append(name)
    layers = {"south": config["PIN_LAYER_VERTICAL"], "north": config["PIN_LAYER_VERTICAL"],
              "west": config["PIN_LAYER_HORIZONTAL"]}

    for edge, expected, key in (("south", south_expected, "x"), ("north", north_expected, "x"),
                                ("west", west_expected, "y")):
        on_edge = sorted(sides[edge], key=lambda name: pins[name][key])
        buses = ", ".join(sorted({re.sub(r"\[.*", "", name) for name in expected}))
        check.figure(f"{edge} edge pins", str(len(on_edge)), sorted(on_edge) == sorted(expected),
                     f"{len(expected)} ({buses})")
        misplaced = sum(1 for a, b in zip(on_edge, expected) if a != b)
        order = "lane order from the west end" if edge != "west" else "register then scan ports from the south end"
        check.figure(f"{edge} edge pins out of order", str(misplaced), misplaced == 0, f"0, {order}")
        wrong_layer = sum(1 for name in on_edge if pins[name]["layer"] != layers[edge])
        check.figure(f"{edge} edge pins off {layers[edge]}", str(wrong_layer), wrong_layer == 0, "0")
    others = len(sides["east"]) + len(sides["inside"]) + len(sides["unplaced"])
    check.figure("pins elsewhere", str(others), others == 0, "0")

    width = xhi - xlo
    for name in ("core_clk", "core_rst_n"):
        if pins.get(name, {}).get("x") is not None:
            offset = (pins[name]["x"] - xlo) / width - 0.5
            check.figure(f"{name} offset from north middle", f"{offset:+.4f}", abs(offset) <= 0.01, "within 1% of the width")


def check_layers(check, config, limits, placed):
    top = limits.get("routing", {}).get("top_layer")
    check.figure("lowest signal layer", config.get("MIN_ROUTING_LAYER", "unset"),
                 config.get("MIN_ROUTING_LAYER") == "M2", "M2")
    check.figure("highest signal layer", config.get("MAX_ROUTING_LAYER", "unset"),
                 config.get("MAX_ROUTING_LAYER") == top == "M7", f"M7, the specification's top_layer {top}")
    high = sum(1 for pin in placed["pins"].values()
               if pin["layer"] and int(pin["layer"].lstrip("M") or 0) > 7)
    check.figure("signal pins above M7", str(high), high == 0, "0")


def check_chains(check, placed, config):
    components = placed["components"]
    loads = defaultdict(list)
    driver_net = {}
    for net, terms in placed["nets"].items():
        for inst, pin in terms:
            loads[net].append((inst, pin))
            driver_net[(inst, pin)] = net

    def followers(net):
        """Cells reached from a net through buffers and inverters, with the pin they are reached on."""
        found = []
        for inst, pin in loads.get(net, []):
            if inst == "PIN":
                found.append(("PIN", pin))
                continue
            master = components[inst]["master"]
            if re.match(r"(BUF|HB|INV)", master) and pin == "A":
                found += followers(driver_net.get((inst, "Y")))
            else:
                found.append((inst, pin))
        return found

    scan_flops = {name for name, c in components.items() if c["master"].startswith("SDFH")}
    # nets that carry scan_en itself, through buffers and pairs of inverters
    enable_nets = set()
    visited = set()
    pending = [(driver_net.get(("PIN", "scan_en")), 0)]
    while pending:
        net, inverted = pending.pop()
        if net is None or (net, inverted) in visited:
            continue
        visited.add((net, inverted))
        if not inverted:
            enable_nets.add(net)
        for inst, pin in loads.get(net, []):
            if inst == "PIN" or pin != "A":
                continue
            master = components[inst]["master"]
            if re.match(r"(BUF|HB)", master):
                pending.append((driver_net.get((inst, "Y")), inverted))
            elif master.startswith("INV"):
                pending.append((driver_net.get((inst, "Y")), 1 - inverted))
    expected = int(config["SCAN_CHAINS"])
    lengths = []
    seen = set()
    ends_on_first_stage = 0
    ungated = 0
    lockups = 0
    chain = 0
    while True:
        port = f"scan_in[{chain}]"
        if port not in placed["pins"]:
            break
        net = placed["pins"][port]["net"]
        count = 0
        last = None
        for _ in range(len(scan_flops) + 100):
            nexts = [(inst, pin) for inst, pin in followers(net) if pin in ("SI", "D", "A", "B") and inst != "PIN"]
            step = [(inst, pin) for inst, pin in nexts
                    if (inst in scan_flops and pin == "SI")
                    or (components[inst]["master"].startswith("DLL") and pin == "D")
                    or inst.startswith("scan_out_gate")]
            if len(step) != 1:
                break
            inst, pin = step[0]
            if inst.startswith("scan_out_gate"):
                other = "B" if pin == "A" else "A"
                gated = driver_net.get((inst, other)) in enable_nets
                reaches_port = any(i == "PIN" and p.startswith("scan_out")
                                   for i, p in followers(driver_net.get((inst, "Y"))))
                ungated += 0 if gated and reaches_port else 1
                break
            if inst in scan_flops:
                count += 1
                seen.add(inst)
                last = inst
                net = driver_net.get((inst, "QN"))
            else:
                lockups += 1
                net = driver_net.get((inst, "Q"))
        lengths.append(count)
        if last and "first_stage" in last:
            ends_on_first_stage += 1
        chain += 1

    check.figure("scan chains", str(len(lengths)), len(lengths) == expected, f"{expected}")
    if lengths and sum(lengths):
        check.figure("scan chain length, flops", f"{min(lengths)}-{max(lengths)}", max(lengths) - min(lengths) <= 1,
                     "balanced, within 1 flop")
    check.figure("scan flops in no chain", str(len(scan_flops - seen)), not scan_flops - seen, "0")
    check.figure("chains ending on a first stage", str(ends_on_first_stage), ends_on_first_stage == 0, "0")
    check.figure("chains not reaching scan_out", str(ungated), ungated == 0, "0")
    check.figure("lockup latches", str(lockups), True, "where a chain changes clock tree")
    plain = sorted(name for name, c in components.items()
                   if re.match(r"DFF", c["master"]) and "rst_sync" not in name)
    check.figure("flops left without scan", str(len(plain)), not plain, "0 outside the reset synchronizers")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--config", required=True, nargs="+", help="settings files, included ones first")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--targets", required=True)
    parser.add_argument("--goals", nargs="+", default=[], help="sign-off configurations whose goals count as well")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    check = Check()
    sizes = read_lef_sizes(args.lef)
    config = read_make_variables(args.config)
    with open(args.limits, "rb") as stream:
        limits = tomllib.load(stream)
    for path in args.goals:
        with open(path, "rb") as stream:
            limits.setdefault("goal", []).extend(tomllib.load(stream).get("goal", []))
    with open(args.targets, "rb") as stream:
        targets = tomllib.load(stream)
    floorplan = read_def(args.floorplan)
    placed = read_def(args.placed)
    dbu = placed["dbu"]

    check_outline(check, placed, config, limits, targets, dbu)
    core_area = check_utilization(check, floorplan, config, targets, sizes, dbu)
    report_placed_area(check, placed, sizes, core_area)
    check_macros(check, placed, sizes, config, dbu)
    check_pins(check, placed, dbu, config)
    check_layers(check, config, limits, placed)
    check_chains(check, placed, config)

    if check.failures:
        print(f"FLOORPLAN CHECK FAILED: {check.failures} misses")
        sys.exit(1)
    print("FLOORPLAN CHECK PASSED")


if __name__ == "__main__":
    main()
