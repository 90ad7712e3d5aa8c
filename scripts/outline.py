#!/usr/bin/env python3
"""Derive the die and core outline from a netlist's cell area, for flow/config.mk."""

import argparse
import gzip
import math
import re
import sys
from collections import Counter

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
MARGIN = 2.16


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def liberty_areas(paths):
    areas = {}
    cell = None
    for path in paths:
        with open_text(path) as stream:
            for line in stream:
                found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
    return areas


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    macro = found.group(1)
                found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if found and macro:
                    sizes[macro] = float(found.group(1)) * float(found.group(2))
    return sizes


def netlist_cells(path):
    counts = Counter()
    with open(path) as stream:
        for line in stream:
            found = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(\s*$", line)
            if found and found.group(1) not in ("module", "input", "output", "wire"):
                counts[found.group(1)] += 1
    return counts


def scan_twin(cell):
    found = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(\w+)", cell)
    return f"SDFHx{found.group(1)}_ASAP7_75t_{found.group(2)}" if found else cell


def snap(value, step):
    return round(value / step) * step


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--aspect", type=float, required=True)
    args = parser.parse_args()

    areas = liberty_areas(args.liberty)
    macros = lef_sizes(args.lef)
    counts = netlist_cells(args.netlist)
    if not counts:
        sys.exit(f"outline.py: no cells found in {args.netlist}")

    cell_area = 0.0
    macro_area = 0.0
    scan_flops = 0
    for cell, count in counts.items():
        if cell in macros:
            macro_area += count * macros[cell]
            continue
        twin = scan_twin(cell)
        if twin not in areas:
            sys.exit(f"outline.py: no Liberty area for {twin}")
        scan_flops += count if twin != cell else 0
        cell_area += count * areas[twin]

    # The die, not the core, keeps the aspect ratio, so the core is solved
    # from aspect * (h + 2m) = w + 2m and w * h = area.
    core_area = (cell_area + macro_area) / args.utilization
    linear = 2 * MARGIN * (args.aspect - 1)
    core_height = (-linear + math.sqrt(linear ** 2 + 4 * args.aspect * core_area)) / (2 * args.aspect)
    core_height = snap(core_height, ROW_HEIGHT)
    core_width = snap(core_area / core_height, SITE_WIDTH)
    die_width = core_width + 2 * MARGIN
    die_height = core_height + 2 * MARGIN

    print(f"cells {sum(counts.values())}, scan flops {scan_flops}, "
          f"standard-cell area {cell_area:.1f} um2, macro area {macro_area:.1f} um2")
    print(f"core {core_width:.3f} x {core_height:.3f} um, die {die_width:.3f} x {die_height:.3f} um, "
          f"aspect {die_width / die_height:.3f}, utilization {(cell_area + macro_area) / (core_width * core_height):.4f}")
    print(f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}")
    print(f"export CORE_AREA = {MARGIN:.3f} {MARGIN:.3f} {MARGIN + core_width:.3f} {MARGIN + core_height:.3f}")


if __name__ == "__main__":
    main()
