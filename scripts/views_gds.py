#!/usr/bin/env python3
"""Check that the GDS view has one top cell with the abstract's name and outline."""

import argparse
import fnmatch
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--lef", required=True, help="the abstract LEF of the same block")
    parser.add_argument("--allow-empty", nargs="*", default=[], help="cell name patterns that may be empty")
    args = parser.parse_args()

    with open(args.lef) as stream:
        text = stream.read()
    macro = re.search(r"^MACRO\s+(\S+)", text, re.M)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    if not (macro and size):
        sys.exit(f"views_gds: {args.lef} has no MACRO or SIZE")
    name = macro.group(1)
    width, height = float(size.group(1)), float(size.group(2))

    layout = db.Layout()
    layout.read(args.gds)
    misses = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [name]:
        misses.append(f"top cells {tops}, expected [{name!r}]")
    else:
        box = layout.top_cell().dbbox()
        print(f"views_gds: {name} spans {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um")
        if max(abs(box.left), abs(box.bottom), abs(box.right - width), abs(box.top - height)) > 0.001:
            misses.append(f"outline {box} against the abstract's {width} x {height} um")
    empty = [layout.cell(index).name for index in range(layout.cells()) if layout.cell(index).is_empty()]
    unexpected = [cell for cell in empty if not any(fnmatch.fnmatch(cell, pattern) for pattern in args.allow_empty)]
    print(f"views_gds: {layout.cells()} cells, empty: {', '.join(empty) or 'none'}")
    if unexpected:
        misses.append(f"empty cells {', '.join(unexpected)}")
    for miss in misses:
        print(f"FAIL {miss}")
    if misses:
        sys.exit(1)


if __name__ == "__main__":
    main()
