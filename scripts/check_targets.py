#!/usr/bin/env python3
"""Measure the clock tree, skew schedule, hold-buffer, threshold and utilization targets of a layout."""

import argparse
import re
import statistics
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

DESIGN = "kufstein_gbx"
PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER"}
TREE_CELLS = re.compile(r"(BUF|HB|INV|CKINV)")
# The hold repair names every buffer it inserts hold<N>, and no other step
# uses that prefix, so the name identifies a hold buffer at any later stage.
HOLD_BUFFER = re.compile(r"hold\d+")
TREE_SHARE = 0.9


class Check:
    def __init__(self):
        self.misses = []

    def figure(self, key, name, value, passed, target):
        verdict = "ok  " if passed else "FAIL"
        print(f"{verdict} {name:46s} {value:>20s}   target {target}")
        if not passed:
            self.misses.append((key, f"{name} {value} against {target}"))

    def note(self, name, value):
        print(f"     {name:46s} {value:>20s}")


def read_table(path):
    table = {"cells": [], "sinks": [], "groups": []}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind == "cell" and len(fields) == 5:
            table["cells"].append((fields[1], fields[2], fields[3], float(fields[4])))
        elif kind == "sink" and len(fields) == 6:
            arrival = None if fields[3] in ("", "NaN", "INF", "-INF") else float(fields[3])
            table["sinks"].append({"pin": fields[1], "clocks": [c for c in fields[2].split(",") if c],
                                   "arrival": arrival, "driver": fields[4], "group": fields[5]})
        elif kind == "group" and len(fields) == 4:
            table["groups"].append((fields[1], float(fields[2]), int(fields[3])))
        elif kind in ("database", "corner", "core", "parasitics") and len(fields) == 2:
            table[kind] = fields[1]
        else:
            raise SystemExit(f"check_targets: {path}:{number}: unparsed line {line[:100]!r}")
    for key in ("database", "core", "cells"):
        if not table.get(key):
            raise SystemExit(f"check_targets: {path} has no {key}")
    return table


def logic_cells(table):
    return [cell for cell in table["cells"]
            if cell[2] != "BLOCK" and cell[2] not in PHYSICAL_TYPES
            and not re.match(r"(TAPCELL|FILLER|DECAP)", cell[1])]


def utilization(table):
    macros = sum(area for _, _, kind, area in table["cells"] if kind == "BLOCK")
    cells = sum(cell[3] for cell in logic_cells(table))
    return (cells + macros) / float(table["core"])


def stage_of(table):
    return Path(table["database"]).stem


def clock_trees(check, table, clocks):
    """Whether each clock's sinks hang on a built tree, judged by the cells that drive them."""
    built = True
    for clock in clocks:
        sinks = [sink for sink in table["sinks"] if clock in sink["clocks"]]
        on_tree = sum(1 for sink in sinks if TREE_CELLS.match(sink["driver"]))
        share = on_tree / len(sinks) if sinks else 0.0
        if share < TREE_SHARE:
            built = False
        check.note(f"{clock} sinks driven by tree buffers", f"{on_tree} of {len(sinks)}")
    return built


def unscheduled(table, clock):
    return [sink for sink in table["sinks"] if clock in sink["clocks"] and sink["group"] == "-"]


def check_tree(check, tables, limits, built):
    insertion_limit = limits["insertion_delay_ps"]
    skew_limit = limits["skew_ps"]
    for corner, table in tables.items():
        for clock in limits["clocks"]:
            sinks = unscheduled(table, clock)
            arrivals = [sink["arrival"] for sink in sinks if sink["arrival"] is not None]
            label = f"{clock} at {corner}"
            if not built:
                check.figure("targets_insertion", f"{label}: insertion delay", "no clock tree", False,
                             f"<= {insertion_limit} ps")
                check.figure("targets_skew", f"{label}: skew", "no clock tree", False, f"<= {skew_limit} ps")
                continue
            if not arrivals or len(arrivals) != len(sinks):
                check.figure("targets_insertion", f"{label}: sinks with an arrival",
                             f"{len(arrivals)} of {len(sinks)}", False, "every sink, at least one")
                continue
            latest = max(arrivals)
            skew = latest - min(arrivals)
            late = max(sinks, key=lambda sink: sink["arrival"])["pin"]
            check.figure("targets_insertion", f"{label}: insertion delay, {len(sinks)} sinks", f"{latest:.1f} ps",
                         latest <= insertion_limit, f"<= {insertion_limit} ps")
            check.figure("targets_skew", f"{label}: skew", f"{skew:.1f} ps", skew <= skew_limit,
                         f"<= {skew_limit} ps")
            check.note("latest sink", late)


def check_schedule(check, tables, limits, built):
    tolerance = limits["tolerance_ps"]
    offset_limit = limits["offset_limit_ps"]
    reference_clock = limits["reference_clock"]
    judged = limits["corner"]
    table = tables[judged]
    if not table["groups"]:
        check.figure("targets_offsets", "skew schedule groups", "none", False, "at least one")
        return
    for corner, corner_table in tables.items():
        sinks = unscheduled(corner_table, reference_clock)
        arrivals = [sink["arrival"] for sink in sinks if sink["arrival"] is not None]
        reference = statistics.fmean(arrivals) if arrivals else None
        for group, planned, count in corner_table["groups"]:
            label = f"{group} at {corner}"
            members = [sink for sink in corner_table["sinks"] if sink["group"] == group]
            if corner == judged:
                check.figure("targets_offsets", f"{group}: planned offset", f"{planned:+.0f} ps",
                             abs(planned) <= offset_limit, f"within +-{offset_limit} ps")
                check.figure("targets_offsets", f"{group}: sinks", str(count), count > 0 and count == len(members),
                             "at least one register clock pin")
            if not built:
                if corner == judged:
                    check.figure("targets_offsets", f"{label}: achieved offset", "no clock tree", False,
                                 f"{planned:+.0f} +- {tolerance} ps")
                continue
            offsets = [sink["arrival"] - reference for sink in members
                       if sink["arrival"] is not None and reference is not None]
            if not offsets or len(offsets) != len(members):
                check.figure("targets_offsets", f"{label}: sinks with an arrival",
                             f"{len(offsets)} of {len(members)}", False, "every sink")
                continue
            low, high = min(offsets), max(offsets)
            value = f"{low:+.1f} to {high:+.1f} ps"
            if corner == judged:
                passed = (max(abs(low - planned), abs(high - planned)) <= tolerance
                          and max(abs(low), abs(high)) <= offset_limit)
                check.figure("targets_offsets", f"{label}: achieved offset", value, passed,
                             f"{planned:+.0f} +- {tolerance} ps")
            else:
                check.note(f"{label}: achieved offset", value)
        if reference is not None:
            check.note(f"{reference_clock} mean arrival at {corner}", f"{reference:.1f} ps")


def check_cells(check, table, limits, built):
    cells = logic_cells(table)
    area = sum(cell[3] for cell in cells)
    hold = [cell for cell in cells if HOLD_BUFFER.fullmatch(cell[0])]
    hold_area = sum(cell[3] for cell in hold)
    hold_limit = limits["hold_buffer_area_pct"]
    share = 100.0 * hold_area / area if area else 0.0
    if built:
        check.figure("targets_hold_buffers", f"hold buffers, {len(hold)} cells, {hold_area:.1f} um2",
                     f"{share:.2f}%", share < hold_limit, f"< {hold_limit}% of {area:.1f} um2")
    else:
        check.figure("targets_hold_buffers", "hold buffers", "no clock tree", False,
                     f"< {hold_limit}% of cell area")

    slvt = sum(1 for cell in cells if cell[1].endswith("_SL"))
    slvt_limit = limits["slvt_instances_pct"]
    share = 100.0 * slvt / len(cells) if cells else 100.0
    check.figure("targets_slvt", f"SLVT instances, {slvt} of {len(cells)}", f"{share:.2f}%",
                 share <= slvt_limit, f"<= {slvt_limit}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="table of the floorplan database")
    parser.add_argument("--slow", required=True, help="table of the layout at the slow corner")
    parser.add_argument("--fast", required=True, help="table of the layout at the fast corner")
    parser.add_argument("--limits", required=True)
    args = parser.parse_args()

    with open(args.limits, "rb") as stream:
        limits = tomllib.load(stream)
    floorplan = read_table(args.floorplan)
    tables = {"SS": read_table(args.slow), "FF": read_table(args.fast)}
    if tables["SS"]["database"] != tables["FF"]["database"]:
        raise SystemExit("check_targets: the slow and fast tables come from different databases")
    layout = tables["SS"]

    check = Check()
    check.note("database", stage_of(layout))
    check.note("parasitics", layout.get("parasitics", "none"))
    tree = limits["clock_tree"]
    built = clock_trees(check, layout, tree["clocks"])

    print("clock tree")
    check_tree(check, tables, tree, built)
    print("skew schedule")
    check_schedule(check, tables, limits["skew_schedule"], built)
    print("cells")
    check_cells(check, layout, limits["cells"], built)

    print("utilization")
    start = 100.0 * utilization(floorplan)
    target = limits["utilization"]["start_pct"]
    tolerance = limits["utilization"]["start_tolerance_pct"]
    check.figure("targets_utilization", f"starting utilization, {stage_of(floorplan)}", f"{start:.2f}%",
                 abs(start - target) <= tolerance, f"{target} +- {tolerance}%")
    check.note(f"utilization, {stage_of(layout)}", f"{100.0 * utilization(layout):.2f}%")

    if check.misses:
        rows = defaultdict(list)
        for key, text in check.misses:
            rows[f"{DESIGN}_{key}"].append(text)
        print("misses:")
        for key, texts in rows.items():
            print(f"{key}  " + "; ".join(texts))
        print(f"TARGETS CHECK FAILED: {len(check.misses)} misses")
        sys.exit(1)
    print("TARGETS CHECK PASSED")


if __name__ == "__main__":
    main()
