#!/usr/bin/env python3
"""Count the distinct DRC windows of several sign-off draws and list their judged markers."""

import argparse
import json
import sys
from pathlib import Path

import klayout.db as db


WINDOW_UM = 10.0


def window_box(path):
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"drc_windows: {path} has {len(tops)} top cells")

    # Rails and straps run on past the window, so the window is the part that
    # the layers cut to its size have in common.
    clipped = db.DBox()
    for layer in layout.layer_indexes():
        region = db.Region(tops[0].begin_shapes_rec(layer))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if box.width() <= 1.5 * WINDOW_UM and box.height() <= 1.5 * WINDOW_UM:
            clipped = clipped + box
    if clipped.empty():
        sys.exit(f"drc_windows: {path} has no layer cut to a window")
    centre = clipped.center()
    return int(centre.x // WINDOW_UM), int(centre.y // WINDOW_UM)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="sign-off output folders of --only drc runs")
    args = parser.parse_args()

    covered = {}
    for run in map(Path, args.runs):
        report = run / "report.json"
        if not report.exists():
            sys.exit(f"drc_windows: {report} is missing")
        check = json.loads(report.read_text())["checks"].get("drc")
        if not check or check["status"] not in ("pass", "fail"):
            sys.exit(f"drc_windows: {run} has no finished drc check")
        windows = sorted((run / "drc").glob("window*.gds"))
        if not windows:
            sys.exit(f"drc_windows: {run} has no window")
        boxes = {window_box(path) for path in windows}
        new = boxes - set(covered)
        for box in boxes:
            covered.setdefault(box, run.name)
        judged = check["figures"]["drc_violations"]["value"]
        stock = check["figures"]["drc_stock_markers"]["value"]
        print(f"{run.name}: {check['status']}, {len(windows)} windows, {len(new)} not seen before, "
              f"{judged} judged markers, {stock} stock markers")
        for item in check["items"]:
            if item["status"] != "pass":
                print(f"  {item['name']}: {item['text']}")
    print(f"{len(covered)} distinct windows in {len(args.runs)} draws")


if __name__ == "__main__":
    main()
