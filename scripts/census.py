#!/usr/bin/env python3
"""Tables of cell area, power and hold buffers of a routed layout, by class of cell."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
HOLD_BUFFER = re.compile(r"hold\d+")
CLOCK_TREE = re.compile(r"clkbuf_.*|clock_early_\d+|scan_clk_delay_\d+|u_(core|reg)_clk_mux\.u_mux|.*_scan_clk_buffer")

# buffers and inverters that repair and scan stitching insert, by name
INSERTED = [
    ("rebuffer<N>", "setup repair", re.compile(r"rebuffer\d+")),
    ("input<N>", "port buffering", re.compile(r"input\d+")),
    ("output<N>", "port buffering", re.compile(r"output\d+")),
    ("max_length<N>", "design repair, wire length", re.compile(r"max_length\d+")),
    ("load_slew<N>", "design repair, slew", re.compile(r"load_slew\d+")),
    ("split<N>", "setup repair, load split", re.compile(r"split\d+")),
    ("wire<N>", "design repair, long wire", re.compile(r"wire\d+")),
    ("max_cap<N>", "design repair, capacitance", re.compile(r"max_cap\d+")),
    ("scan_out_buffer_<N>", "scan stitching", re.compile(r"scan_out_buffer_\d+")),
    ("scan_en_buffer", "scan stitching", re.compile(r"scan_en_buffer")),
]

CLASSES = ["registers", "lockup latches", "clock gates", "clock tree", "combinational logic",
           "inserted buffers", "tie cells", "hold buffers"]

RUN = "m01"


def fail(message):
    sys.exit(f"census: {message}")


def read_census(path):
    path = Path(path)
    if not path.is_file():
        fail(f"no census table {path}")
    table = {"cells": {}, "hold": {}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "database" and len(fields) == 2:
            table["database"] = fields[1]
        elif fields[0] == "cell" and len(fields) == 6:
            name = fields[1].replace("\\", "")
            table["cells"][name] = (fields[2], fields[3], float(fields[4]), fields[5] == "1")
        elif fields[0] == "hold" and len(fields) == 8:
            table["hold"][fields[1]] = {"chain": int(fields[2]), "si": int(fields[3]), "scan_out": int(fields[4]),
                                        "functional": int(fields[5]), "port": int(fields[6]), "pin": fields[7]}
        else:
            fail(f"{path}:{number}: unparsed line {line[:100]!r}")
    if not table["cells"] or "database" not in table:
        fail(f"{path} holds no cells")
    return table


def classify(name, master, kind, clock):
    if kind == "BLOCK":
        return "SRAMs"
    if PHYSICAL.match(master):
        return "physical"
    if HOLD_BUFFER.fullmatch(name):
        return "hold buffers"
    if master.startswith(("SDF", "DFF")):
        return "registers"
    if master.startswith("DLL"):
        return "lockup latches"
    if master.startswith("ICG"):
        return "clock gates"
    if CLOCK_TREE.fullmatch(name) or clock:
        return "clock tree"
    if master.startswith("TIE"):
        return "tie cells"
    if any(pattern.fullmatch(name) for _, _, pattern in INSERTED):
        return "inserted buffers"
    return "combinational logic"


def masters(cells, limit=8):
    counts = Counter(master.replace("_ASAP7_75t", "") for master in cells)
    listed = sorted(counts.items(), key=lambda item: (-item[1], item[0]))
    text = ", ".join(f"{count:,} {master}" for master, count in listed[:limit])
    if len(listed) > limit:
        text += f", {len(listed) - limit} more"
    return text


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def hold_kind(entry):
    kinds = [kind for kind in ("si", "scan_out", "functional", "port") if entry[kind]]
    if not kinds:
        return "no load"
    return kinds[0] if len(kinds) == 1 else "mixed"


def read_power(path, cells):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"no power table {path}")
    lines = path.read_text().splitlines()
    if lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path} does not start with the power table's header")
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: unparsed line {line[:100]!r}")
        power[fields[0]] = tuple(float(value) for value in fields[2:])
    missing = set(cells) - set(power)
    extra = set(power) - set(cells)
    if missing or extra:
        fail(f"{path} and the layout differ: {len(missing)} cells without power "
             f"(such as {sorted(missing)[:3]}), {len(extra)} unknown instances (such as {sorted(extra)[:3]})")
    return power


def read_repair(path):
    if not Path(path).is_file():
        fail(f"no repair table {path}")
    figures = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "repair" or len(fields) < 5:
            fail(f"{path}: unparsed line {line[:100]!r}")
        figures["mode"], figures["corner"] = fields[1:3]
        figures[fields[3]] = fields[4:]
    for key in ("margin", "removed", "si_before", "worst_before", "added", "si_after", "worst_after"):
        if key not in figures:
            fail(f"{path} gives no {key}")
    return figures


def worst_hold(path):
    match = re.search(r"^worst slack min (\S+)", Path(path).read_text(), re.M)
    if not match:
        fail(f"{path} gives no worst hold slack")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("final", help="census table of the routed layout")
    parser.add_argument("--release", required=True, help="census table of the previous release's routed layout")
    parser.add_argument("--stage", nargs=2, action="append", default=[], metavar=("LABEL", "TABLE"),
                        help="census table of a stage database of the previous release, in flow order")
    parser.add_argument("--power", required=True, help="power per instance at the workload")
    parser.add_argument("--release-power", help="the previous release's power per instance")
    parser.add_argument("--cell-area", type=float, required=True, help="sign-off's standard-cell area, um2")
    parser.add_argument("--repair", nargs="*", default=[], help="tables of the hold repair without the scan hop buffers")
    parser.add_argument("--timing", help="folder of the previous release's flow timing reports")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    final = read_census(args.final)
    release = read_census(args.release)
    cells = final["cells"]
    classes = {name: classify(name, master, kind, clock) for name, (master, kind, _, clock) in cells.items()}
    lines = []

    # area by class
    logic = [name for name, kind in classes.items() if kind not in ("SRAMs", "physical")]
    area = sum(cells[name][2] for name in logic)
    if abs(area - args.cell_area) >= 0.05:
        fail(f"standard-cell area {area:.2f} um2, sign-off gives {args.cell_area:.1f} um2")
    members = defaultdict(list)
    for name in logic:
        members[classes[name]].append(name)
    if set(members) - set(CLASSES):
        fail(f"unknown classes {sorted(set(members) - set(CLASSES))}")
    rows = []
    for kind in CLASSES:
        names = members.get(kind, [])
        class_area = sum(cells[name][2] for name in names)
        rows.append([kind, f"{len(names):,}", f"{class_area:,.1f}", f"{100 * class_area / area:.2f}%",
                     masters(cells[name][0] for name in names)])
    rows.append(["total", f"{len(logic):,}", f"{area:,.1f}", "100.00%", ""])
    lines += ["Area by class", "-------------", ""]
    lines += list_table(["Class", "Cells", "Area (um2)", "Share", "Masters"], rows)

    # clock tree by name, and cells that drive a clock net under another name
    tree = members["clock tree"]
    by_name = [name for name in tree if CLOCK_TREE.fullmatch(name)]
    by_net = sorted(set(tree) - set(by_name))
    off_clock = [name for name in by_name if not cells[name][3]]
    lines += [f"Clock tree: {len(by_name)} cells by name, {len(by_net)} more by the clock net they drive "
              f"({', '.join(by_net) or 'none'}), {len(off_clock)} named cells drive no clock net "
              f"({', '.join(off_clock[:5]) or 'none'}).", ""]

    # inserted buffers by pattern
    rows = []
    for label, origin, pattern in INSERTED:
        names = [name for name in members["inserted buffers"] if pattern.fullmatch(name)]
        if names:
            rows.append([f"``{label}``", origin, f"{len(names):,}", f"{sum(cells[n][2] for n in names):,.1f}",
                         masters(cells[n][0] for n in names)])
    lines += list_table(["Name", "Inserted by", "Cells", "Area (um2)", "Masters"], rows)

    # hold buffers by the stage that inserted them
    hold = members["hold buffers"]
    stages = [(label, {name for name in read_census(path)["cells"] if HOLD_BUFFER.fullmatch(name)})
              for label, path in args.stage]
    released = {name for name in release["cells"] if HOLD_BUFFER.fullmatch(name)}
    stages.append(("post-route ECO of the previous release", released))
    stage_of = {}
    for name in hold:
        stage_of[name] = next((label for label, names in stages if name in names), "this release's ECO")

    # A name that leaves a later stage and comes back was reused, and its
    # stage would be wrong.
    broken = []
    for name in hold:
        later = False
        for label, names in stages:
            later = later or label == stage_of[name]
            if later and name not in names:
                broken.append(name)
                break
    if broken:
        fail(f"{len(broken)} hold buffers leave a later stage database and come back, such as {broken[:3]}")
    rows = []
    for label in [label for label, _ in stages] + ["this release's ECO"]:
        names = [name for name in hold if stage_of[name] == label]
        rows.append([label, f"{len(names):,}", f"{sum(cells[n][2] for n in names):,.1f}",
                     masters(cells[n][0] for n in names)])
    rows.append(["total", f"{len(hold):,}", f"{sum(cells[n][2] for n in hold):,.1f}",
                 masters(cells[n][0] for n in hold)])
    lines += ["Hold buffers by stage", "---------------------", ""]
    lines += list_table(["Inserted by", "Cells", "Area (um2)", "Masters"], rows)

    # hold buffers by what they finally drive
    if set(final["hold"]) != set(hold):
        fail("the hold buffers of the connectivity table are not those of the cell table")
    kinds = Counter(hold_kind(entry) for entry in final["hold"].values())
    labels = {"si": "scan inputs (SI) alone", "scan_out": "scan_out ports alone",
              "functional": "functional pins alone", "port": "other output ports alone",
              "mixed": "a mix", "no load": "nothing"}
    rows = []
    for kind, label in labels.items():
        names = [name for name, entry in final["hold"].items() if hold_kind(entry) == kind]
        by_stage = Counter(stage_of[name] for name in names)
        rows.append([label, f"{len(names):,}", f"{sum(cells[n][2] for n in names):,.1f}",
                     ", ".join(f"{count:,} {label}" for label, count in by_stage.most_common())])
    hops = {name: entry for name, entry in final["hold"].items() if hold_kind(entry) == "si"}
    pins = Counter(entry["pin"] for entry in hops.values())
    chains = Counter(pins.values())
    lines += ["Hold buffers by load", "--------------------", ""]
    lines += list_table(["Final loads", "Cells", "Area (um2)", "By stage"], rows)
    lines += [f"The {len(hops):,} scan hop buffers sit on {len(pins):,} SI pins: "
              + ", ".join(f"{count:,} pins with {depth}" for depth, count in sorted(chains.items())) + ".", ""]

    # power by class
    power = read_power(args.power, cells)
    lines += ["Power by class", "--------------", ""]
    lines += power_table(power, classes)
    if args.release_power:
        release_classes = {name: classify(name, master, kind, clock)
                           for name, (master, kind, _, clock) in release["cells"].items()}
        release_power = read_power(args.release_power, release["cells"])
        lines += ["Previous release:", ""]
        lines += power_table(release_power, release_classes)

    # one mode alone on the scan hops
    if args.repair:
        rows = []
        for path in args.repair:
            run = read_repair(path)
            removed, before, added = run["removed"], run["si_before"], run["added"]
            rows.append([f"{run['mode']} {run['corner']}", f"{float(run['margin'][0]):g}", f"{int(removed[1]):,}",
                         f"{float(before[0]):+.1f}", f"{int(before[1]):,} of {int(before[2]):,}",
                         f"{float(run['worst_before'][0]):+.1f}", f"{int(added[1]):,}", f"{int(added[2]):,}",
                         f"{int(added[3]):,}", f"{float(run['si_after'][0]):+.1f}",
                         f"{float(run['worst_after'][0]):+.1f}"])
        lines += ["Hold repair without the scan hop buffers", "----------------------------------------", ""]
        lines += list_table(["Mode, corner", "Hold margin (ps)", "Buffers removed", "SI hold slack (ps)", "SI pins under 10 ps",
                             "Worst hold (ps)", "Hold buffers added", "of them on scan hops", "Cells resized",
                             "SI hold slack after (ps)", "Worst hold after (ps)"], rows)

    # worst hold before and after the previous release's post-route ECO
    if args.timing:
        rows = []
        for mode in ("func", "shift"):
            for corner in ("FF", "SS"):
                before = worst_hold(Path(args.timing) / f"route_timing_{mode}_{corner}.rpt")
                after = worst_hold(Path(args.timing) / f"eco_timing_{mode}_{corner}.rpt")
                rows.append([f"{mode} {corner}", f"{before:+.2f}", f"{after:+.2f}"])
        lines += ["Post-route ECO of the previous release", "--------------------------------------", ""]
        lines += list_table(["Mode, corner", "Worst hold before (ps)", "Worst hold after (ps)"], rows)

    text = f".. written by scripts/census.py (run {RUN}) from {final['database']}\n\n" + "\n".join(lines)
    Path(args.output).write_text(text)
    print(text)


def power_table(power, classes):
    totals = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0])
    for name, values in power.items():
        entry = totals[classes[name]]
        for index, value in enumerate(values):
            entry[index] += value
        entry[4] += 1
    order = CLASSES + ["SRAMs", "physical"]
    grand = [sum(totals[kind][index] for kind in order) for index in range(4)]
    if grand[3] <= 0:
        fail("the power table sums to zero")
    rows = []
    for kind in order:
        internal, switching, leakage, total, count = totals[kind]
        rows.append([kind, f"{count:,}", f"{1e3 * internal:.3f}", f"{1e3 * switching:.3f}",
                     f"{1e3 * leakage:.3f}", f"{1e3 * total:.3f}", f"{100 * total / grand[3]:.1f}%"])
    rows.append(["total", f"{sum(totals[kind][4] for kind in order):,}"]
                + [f"{1e3 * value:.3f}" for value in grand] + ["100.0%"])
    return list_table(["Class", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)",
                       "Share"], rows)


if __name__ == "__main__":
    main()
