#!/usr/bin/env python3
"""Count the distinct DRC windows of several sign-off draws and list their judged markers.

The sign-off command names in its drc note how many windows the die has.
Their count equals the die's size in 10 um steps, rounded up, in x times y
(21 x 13 = 273 here), and the windows' GDS cuts show that the die is split
evenly into them (9.807 x 9.886 um here), each cut with about 0.5 um of
halo. A window's place is the grid cell that holds the centre of its cut.
"""

import argparse
import json
import math
import re
import sys
from pathlib import Path

import klayout.db as db


STEP_UM = 10.0
DIE_LAYER = (235, 0)


def window_centre(path):
    """Centre of a window's cut, and the die's size, both in um."""
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"drc_windows: {path} has {len(tops)} top cells")
    die = None
    cut = db.DBox()
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        region = db.Region(tops[0].begin_shapes_rec(layer))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if (info.layer, info.datatype) == DIE_LAYER:
            die = box
        # Rails and straps run on past the window; the layers that the cut
        # keeps to about a window's size give its place.
        elif box.width() <= 1.5 * STEP_UM and box.height() <= 1.5 * STEP_UM:
            cut = cut + box
    if die is None:
        sys.exit(f"drc_windows: {path} has no die outline on layer {DIE_LAYER[0]}/{DIE_LAYER[1]}")
    if cut.empty():
        sys.exit(f"drc_windows: {path} has no layer cut to a window")
    centre = cut.center()
    return (centre.x - die.left, centre.y - die.bottom), (die.width(), die.height())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="sign-off output folders of --only drc runs")
    parser.add_argument("--map", action="store_true", help="also map the windows that no draw covered")
    args = parser.parse_args()

    covered = {}
    grid = None
    for run in map(Path, args.runs):
        report = run / "report.json"
        if not report.exists():
            sys.exit(f"drc_windows: {report} is missing")
        check = json.loads(report.read_text())["checks"].get("drc")
        if not check or check["status"] not in ("pass", "fail"):
            sys.exit(f"drc_windows: {run} has no finished drc check")
        counts = [re.search(r"of the die's (\d+) windows", note) for note in check.get("notes", [])]
        counts = [int(found.group(1)) for found in counts if found]
        if len(counts) != 1:
            sys.exit(f"drc_windows: {run}'s drc check does not say how many windows the die has")
        windows = sorted((run / "drc").glob("window*.gds"))
        if not windows:
            sys.exit(f"drc_windows: {run} has no window")
        places = set()
        for path in windows:
            (x, y), (width, height) = window_centre(path)
            columns, rows = math.ceil(width / STEP_UM), math.ceil(height / STEP_UM)
            if columns * rows != counts[0]:
                sys.exit(f"drc_windows: a die of {width} x {height} um gives {columns} x {rows} windows, "
                         f"and {run}'s drc check says {counts[0]}")
            if grid not in (None, (columns, rows)):
                sys.exit(f"drc_windows: {run} has another die than the draws before it")
            grid = (columns, rows)
            place = (int(x // (width / columns)), int(y // (height / rows)))
            if not (0 <= place[0] < columns and 0 <= place[1] < rows):
                sys.exit(f"drc_windows: {path}'s cut lies outside the die")
            places.add(place)
        if len(places) != len(windows):
            sys.exit(f"drc_windows: {run}'s {len(windows)} windows fall on only {len(places)} places")
        new = places - set(covered)
        for place in places:
            covered.setdefault(place, run.name)
        judged = check["figures"]["drc_violations"]["value"]
        stock = check["figures"]["drc_stock_markers"]["value"]
        print(f"{run.name}: {check['status']}, {len(windows)} windows, {len(new)} not seen before, "
              f"{judged} judged markers, {stock} stock markers")
        for item in check["items"]:
            if item["status"] != "pass":
                print(f"  {item['name']}: {item['text']}")
    columns, rows = grid
    print(f"{len(covered)} distinct windows of {columns * rows} in {len(args.runs)} draws")
    if args.map:
        print(f"map of {columns} x {rows} windows, north at the top: # drawn, . in no draw")
        for row in reversed(range(rows)):
            print("  " + "".join("#" if (column, row) in covered else "." for column in range(columns)))


if __name__ == "__main__":
    main()
