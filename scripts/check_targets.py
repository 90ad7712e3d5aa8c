#!/usr/bin/env python3
"""Measure the clock tree, skew schedule, hold-buffer, threshold and utilization targets of a layout."""

import argparse
import re
import statistics
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER"}
TREE_CELLS = re.compile(r"(BUF|HB|INV|CKINV)")
# The hold repair names every buffer it inserts hold<N>, and no other step
# uses that prefix, so the name identifies a hold buffer at any later stage.
# Release 1.3's hold ECO renames its cells with the prefix eco_.
HOLD_BUFFER = re.compile(r"(eco_)?hold\d+(_\d+)?")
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
    table = {"cells": [], "sinks": [], "groups": [], "clocks": []}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind == "cell" and len(fields) == 5:
            table["cells"].append((fields[1], fields[2], fields[3], float(fields[4])))
        elif kind == "sink" and len(fields) == 6:
            arrival = None if fields[3] in ("", "NaN", "INF", "-INF") else float(fields[3])
            table["sinks"].append({"pin": fields[1], "clocks": [c for c in fields[2].split(",") if c],
                                   "arrival": arrival, "driver": fields[4], "group": fields[5]})
        elif kind == "group" and len(fields) == 6:
            table["groups"].append((fields[1], float(fields[2]), int(fields[3])))
            table.setdefault("group_notes", {})[fields[1]] = {"sinks": fields[4], "reason": fields[5]}
        elif kind == "clock" and len(fields) == 2:
            table["clocks"].append(fields[1])
        elif kind in ("database", "corner", "mode", "core", "parasitics") and len(fields) == 2:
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


def clock_trees(check, tables, clocks):
    """Whether each clock's sinks hang on a built tree, judged by the cells that drive them."""
    built = True
    for mode, names in clocks.items():
        table = next((table for (table_mode, _), table in tables.items() if table_mode == mode), None)
        if table is None:
            return False
        for clock in names:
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
    for (mode, corner), table in tables.items():
        listed = limits["clocks"].get(mode, [])
        for clock in sorted(set(table["clocks"]) - set(listed)):
            check.figure("targets_insertion", f"{clock} in {mode} mode", "not listed", False,
                         "every clock of the mode listed")
        for clock in listed:
            label = f"{clock}, {mode} at {corner}"
            if clock not in table["clocks"]:
                check.figure("targets_insertion", label, "no such clock", False, "a clock of the mode")
                continue
            sinks = unscheduled(table, clock)
            arrivals = [sink["arrival"] for sink in sinks if sink["arrival"] is not None]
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


def schedule_offsets(table, reference_clock):
    """The achieved offset of every scheduled sink: its clock arrival less the mean
    arrival at the unscheduled sinks of the reference clock. None where a sink has
    no arrival."""
    sinks = unscheduled(table, reference_clock)
    arrivals = [sink["arrival"] for sink in sinks if sink["arrival"] is not None]
    reference = statistics.fmean(arrivals) if arrivals and len(arrivals) == len(sinks) else None
    offsets = {}
    for group, _, _ in table["groups"]:
        members = [sink for sink in table["sinks"] if sink["group"] == group]
        offsets[group] = [None if sink["arrival"] is None or reference is None else sink["arrival"] - reference
                          for sink in members]
    return reference, len(sinks), offsets


def check_schedule(check, tables, limits, built):
    """Each group's offset at each corner, against the plan that the schedule gives for that corner."""
    tolerance = limits["tolerance_ps"]
    offset_limit = limits["offset_limit_ps"]
    reference_clock = limits["reference_clock"]
    mode = limits["mode"]
    names = None
    for corner in limits["corners"]:
        table = tables.get((mode, corner))
        if table is None:
            check.figure("targets_offsets", f"skew schedule, {mode} at {corner}", "no table", False, "a table")
            continue
        if not table["groups"]:
            check.figure("targets_offsets", f"skew schedule groups at {corner}", "none", False, "at least one")
            continue
        groups = [group for group, _, _ in table["groups"]]
        if names is not None and groups != names:
            check.figure("targets_offsets", f"skew schedule groups at {corner}", ", ".join(groups), False,
                         ", ".join(names))
        names = names or groups
        reference, reference_count, achieved = schedule_offsets(table, reference_clock)
        if reference is None:
            check.figure("targets_offsets", f"{reference_clock} mean arrival at {corner}",
                         f"no arrival at some of {reference_count} sinks", False, "every unscheduled sink")
        for group, planned, count in table["groups"]:
            label = f"{group} at {corner}"
            members = achieved[group]
            check.figure("targets_offsets", f"{label}: planned offset", f"{planned:+.0f} ps",
                         abs(planned) <= offset_limit, f"within +-{offset_limit} ps")
            check.figure("targets_offsets", f"{label}: sinks", str(count), count > 0 and count == len(members),
                         "at least one clock pin")
            if not built:
                check.figure("targets_offsets", f"{label}: achieved offset", "no clock tree", False,
                             f"{planned:+.0f} +- {tolerance} ps")
                continue
            offsets = [offset for offset in members if offset is not None]
            if not offsets or len(offsets) != len(members):
                check.figure("targets_offsets", f"{label}: sinks with an arrival",
                             f"{len(offsets)} of {len(members)}", False, "every sink")
                continue
            low, high = min(offsets), max(offsets)
            passed = (max(abs(low - planned), abs(high - planned)) <= tolerance
                      and max(abs(low), abs(high)) <= offset_limit)
            check.figure("targets_offsets", f"{label}: achieved offset",
                         f"{low:+.1f} to {high:+.1f} ps", passed, f"{planned:+.0f} +- {tolerance} ps")
            check.note(f"{label}: mean offset", f"{statistics.fmean(offsets):+.1f} ps")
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
    parser.add_argument("--layout", required=True, nargs="+", help="tables of the layout, one for each mode and corner")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--design", default="kufstein_gbx", help="prefix of the pending keys of the misses")
    args = parser.parse_args()

    with open(args.limits, "rb") as stream:
        limits = tomllib.load(stream)
    floorplan = read_table(args.floorplan)
    tables = {}
    for path in args.layout:
        table = read_table(path)
        key = (table.get("mode"), table.get("corner"))
        if not all(key):
            raise SystemExit(f"check_targets: {path} names no mode or corner")
        if key in tables:
            raise SystemExit(f"check_targets: two tables of {key[0]} mode at {key[1]}")
        tables[key] = table
    if len({table["database"] for table in tables.values()}) != 1:
        raise SystemExit("check_targets: the layout tables come from different databases")
    layout = next(iter(tables.values()))

    check = Check()
    check.note("database", stage_of(layout))
    check.note("parasitics", layout.get("parasitics", "none"))
    tree = limits["clock_tree"]
    expected = [(mode, corner) for mode in tree["clocks"] for corner in tree["corners"]]
    for mode, corner in expected:
        if (mode, corner) not in tables:
            check.figure("targets_insertion", f"table of {mode} mode at {corner}", "missing", False, "given")
    for mode, corner in tables:
        if (mode, corner) not in expected:
            check.figure("targets_insertion", f"table of {mode} mode at {corner}", "not judged", False,
                         "a listed mode and corner")
    built = clock_trees(check, tables, tree["clocks"])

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
    frozen = limits["utilization"].get("outline_frozen_at")
    if frozen:
        check.note(f"starting utilization, {stage_of(floorplan)}", f"{start:.2f}%")
        print(f"     the outline is the one sized at {target}% for the netlist of {frozen}")
    else:
        check.figure("targets_utilization", f"starting utilization, {stage_of(floorplan)}", f"{start:.2f}%",
                     abs(start - target) <= tolerance, f"{target} +- {tolerance}%")
    check.note(f"utilization, {stage_of(layout)}", f"{100.0 * utilization(layout):.2f}%")

    if check.misses:
        rows = defaultdict(list)
        for key, text in check.misses:
            rows[f"{args.design}_{key}"].append(text)
        print("misses:")
        for key, texts in rows.items():
            print(f"{key}  " + "; ".join(texts))
        print(f"TARGETS CHECK FAILED: {len(check.misses)} misses")
        sys.exit(1)
    print("TARGETS CHECK PASSED")


if __name__ == "__main__":
    main()
