#!/usr/bin/env python3
"""Compare the port timing of the block's Liberty models with the routed block's own, by mode and corner."""

import argparse
import math
import sys
from pathlib import Path

FIGURES = {
    "input": (("setup before the clock pin", lambda period, slack: period - slack[0], max),
              ("hold after the clock pin", lambda period, slack: -slack[1], max)),
    "output": (("clock to output, latest", lambda period, slack: period - slack[0], max),
               ("clock to output, earliest", lambda period, slack: slack[1], min)),
}
READERS = {"model": "layout tool, LEF and Liberty", "timer": "static timer, Liberty"}


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if math.isfinite(value) and abs(value) < 1e20 else None


def read_side(path):
    side = {"ports": {}, "periods": {}}
    for line_number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] in ("side", "mode", "corner", "library") and len(fields) == 2:
            side[fields[0]] = fields[1]
        elif fields[0] == "outline" and len(fields) == 4:
            side["outline"] = (float(fields[1]), float(fields[2]), int(fields[3]))
        elif fields[0] == "period" and len(fields) == 3:
            side["periods"][fields[1]] = float(fields[2])
        elif fields[0] == "port" and len(fields) == 7:
            group, port, direction, clock = fields[1:5]
            side["ports"][port] = (group, direction, clock, (number(fields[5]), number(fields[6])))
        else:
            sys.exit(f"views_compare: {path}:{line_number}: unparsed line {line[:100]!r}")
    if not side["ports"] or "mode" not in side or "corner" not in side:
        sys.exit(f"views_compare: {path} holds no port timing")
    if side.get("side") == "model" and "library" not in side:
        sys.exit(f"views_compare: {path} names no model library")
    side["view"] = (side["mode"], side["corner"])
    return side


def compare(reader, model, block, tolerance, rows, misses):
    """Compare one reading of a model with the block in its mode and corner, and return its summary row."""
    mode, corner = model["view"]
    where = f"{reader} {mode} at {corner}"
    if set(model["ports"]) != set(block["ports"]):
        misses.append(f"{where}: ports differ from the block's")
        return (reader, mode, corner, model["library"], 0, 0, None)
    if reader == "model":
        width, height, pins = model["outline"]
        die = block["outline"]
        if abs(width - die[0]) > 0.001 or abs(height - die[1]) > 0.001 or pins != die[2]:
            misses.append(f"{where}: abstract {width} x {height} um with {pins} pins against the die "
                          f"{die[0]} x {die[1]} um with {die[2]} ports")

    groups = {}
    for port, (group, direction, clock, slack) in block["ports"].items():
        groups.setdefault((group, direction, clock), []).append(port)
    compared = set()
    untimed = set()
    view_largest = 0.0
    for (group, direction, clock), ports in groups.items():
        period = block["periods"][clock]
        for name, figure, worst in FIGURES[direction]:
            ours = []
            theirs = []
            largest = None
            only_block = 0
            only_model = 0
            for port in ports:
                mine = block["ports"][port][3]
                other = model["ports"][port][3]
                if None not in mine:
                    ours.append(figure(period, mine))
                if None not in other:
                    theirs.append(figure(period, other))
                if None in mine and None in other:
                    untimed.add(port)
                elif None in mine:
                    only_model += 1
                elif None in other:
                    only_block += 1
                else:
                    compared.add(port)
                    difference = abs(figure(period, mine) - figure(period, other))
                    largest = difference if largest is None else max(largest, difference)
            if only_block or not ours:
                misses.append(f"{where}: {group}, {name}: {only_block} of {len(ours)} ports timed in the block "
                              f"are untimed in the model")
            if only_model:
                misses.append(f"{where}: {group}, {name}: {only_model} ports timed in the model but not in the block")
            if largest is not None and largest > tolerance:
                misses.append(f"{where}: {group}, {name}: differs by {largest:.1f} ps")
            if largest is not None:
                view_largest = max(view_largest, largest)
            rows.append((reader, mode, corner, group, len(ports), name,
                         f"{worst(ours):.1f}" if ours else "-", f"{worst(theirs):.1f}" if theirs else "-",
                         "-" if largest is None else f"{largest:.1f}"))
    return (reader, mode, corner, model["library"], len(compared), len(untimed - compared),
            view_largest if compared else None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", nargs="+", required=True, help="the routed block's port timing, one file a view")
    parser.add_argument("--model", nargs="+", required=True, help="each model in the layout tool, one file a view")
    parser.add_argument("--timer", nargs="+", required=True, help="each model in the static timer, one file a view")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference on one port, ps")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    blocks = {side["view"]: side for side in map(read_side, args.block)}
    readers = {"model": [read_side(path) for path in args.model], "timer": [read_side(path) for path in args.timer]}
    misses = []
    rows = []
    summary = []
    for reader, sides in readers.items():
        views = sorted(side["view"] for side in sides)
        if views != sorted(blocks):
            misses.append(f"{reader}: views {views} against the block's {sorted(blocks)}")

        # a top that loads several models tells them apart by library name
        libraries = {}
        for side in sides:
            libraries.setdefault(side["library"], []).append(side["view"])
        for library, named in libraries.items():
            if len(named) > 1:
                misses.append(f"{reader}: library {library} is read for {len(named)} views, {named}")

        for model in sides:
            block = blocks.get(model["view"])
            if block is None:
                sys.exit(f"views_compare: no block timing in {model['mode']} mode at {model['corner']}")
            summary.append(compare(reader, model, block, args.tolerance, rows, misses))

    lines = [".. generated by scripts/views_compare.py; do not edit", "",
             "Port timing of the views against the routed block",
             "=================================================", "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - Reader", "     - Mode", "     - Corner", "     - Library", "     - Ports compared",
             "     - Ports untimed in both", "     - Largest difference (ps)"]
    for reader, mode, corner, library, compared, untimed, largest in summary:
        lines += [f"   * - {READERS[reader]}", f"     - {mode}", f"     - {corner}", f"     - {library}",
                  f"     - {compared}", f"     - {untimed}", f"     - {'-' if largest is None else f'{largest:.1f}'}"]
    lines += ["", ".. list-table::", "   :header-rows: 1", "",
              "   * - Reader", "     - Mode", "     - Corner", "     - Ports", "     - Figure",
              "     - Block (ps)", "     - Model (ps)", "     - Largest difference (ps)"]
    for reader, mode, corner, group, count, name, ours, theirs, largest in rows:
        lines += [f"   * - {READERS[reader]}", f"     - {mode}", f"     - {corner}", f"     - {group} ({count})",
                  f"     - {name}", f"     - {ours}", f"     - {theirs}", f"     - {largest}"]
    lines.append("")
    Path(args.output).write_text("\n".join(lines))

    print(f"{'reader':6s} {'mode':5s} {'corner':6s} {'ports':24s} {'figure':28s} {'block':>8s} {'model':>8s} "
          f"{'largest':>8s}")
    for reader, mode, corner, group, count, name, ours, theirs, largest in rows:
        print(f"{reader:6s} {mode:5s} {corner:6s} {f'{group} ({count})':24s} {name:28s} {ours:>8s} {theirs:>8s} "
              f"{largest:>8s}")
    print()
    print(f"{'reader':6s} {'mode':5s} {'corner':6s} {'library':24s} {'compared':>8s} {'untimed':>8s} {'largest':>8s}")
    for reader, mode, corner, library, compared, untimed, largest in summary:
        print(f"{reader:6s} {mode:5s} {corner:6s} {library:24s} {compared:8d} {untimed:8d} "
              f"{'-' if largest is None else f'{largest:.1f}':>8s}")
    if misses:
        for miss in misses:
            print(f"FAIL {miss}")
        print(f"VIEWS CHECK FAILED: {len(misses)} misses, tolerance {args.tolerance} ps")
        sys.exit(1)
    print(f"VIEWS CHECK PASSED: every port of {len(summary)} readings within {args.tolerance} ps")


if __name__ == "__main__":
    main()
