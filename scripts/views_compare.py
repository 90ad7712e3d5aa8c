#!/usr/bin/env python3
"""Compare the port timing of the block's Liberty model with the routed block's own, corner by corner."""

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
        if fields[0] in ("side", "corner") and len(fields) == 2:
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
    if not side["ports"] or "corner" not in side:
        sys.exit(f"views_compare: {path} holds no port timing")
    return side


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", nargs="+", required=True, help="the routed block's port timing, one file a corner")
    parser.add_argument("--model", nargs="+", required=True, help="the model in the layout tool, one file a corner")
    parser.add_argument("--timer", nargs="+", required=True, help="the model in the static timer, one file a corner")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference on one port, ps")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    readers = {"model": [read_side(path) for path in args.model], "timer": [read_side(path) for path in args.timer]}
    blocks = {side["corner"]: side for side in map(read_side, args.block)}
    misses = []
    rows = []
    for reader, sides in readers.items():
        for model in sides:
            corner = model["corner"]
            block = blocks.get(corner)
            if block is None:
                sys.exit(f"views_compare: no block timing at {corner}")
            if set(model["ports"]) != set(block["ports"]):
                misses.append(f"{reader} at {corner}: ports differ from the block's")
                continue
            if reader == "model":
                width, height, pins = model["outline"]
                die = block["outline"]
                if abs(width - die[0]) > 0.001 or abs(height - die[1]) > 0.001 or pins != die[2]:
                    misses.append(f"abstract {width} x {height} um with {pins} pins against the die "
                                  f"{die[0]} x {die[1]} um with {die[2]} ports")
            groups = {}
            for port, (group, direction, clock, slack) in block["ports"].items():
                groups.setdefault((group, direction, clock), []).append(port)
            for (group, direction, clock), ports in groups.items():
                period = block["periods"][clock]
                for name, figure, worst in FIGURES[direction]:
                    ours = []
                    theirs = []
                    largest = 0.0
                    unconstrained = 0
                    for port in ports:
                        mine = block["ports"][port][3]
                        other = model["ports"][port][3]
                        if None in mine:
                            continue
                        if None in other:
                            unconstrained += 1
                            continue
                        ours.append(figure(period, mine))
                        theirs.append(figure(period, other))
                        largest = max(largest, abs(ours[-1] - theirs[-1]))
                    if unconstrained or not ours:
                        misses.append(f"{reader} at {corner}: {group}, {name}: {unconstrained} ports untimed "
                                      f"in the model, {len(ours)} compared")
                    if largest > args.tolerance:
                        misses.append(f"{reader} at {corner}: {group}, {name}: differs by {largest:.1f} ps")
                    rows.append((reader, corner, group, len(ports), name,
                                 f"{worst(ours):.1f}" if ours else "-", f"{worst(theirs):.1f}" if theirs else "-",
                                 f"{largest:.1f}"))

    readers_text = {"model": "layout tool, LEF and Liberty", "timer": "static timer, Liberty"}
    lines = [".. generated by scripts/views_compare.py; do not edit", "",
             "Port timing of the views against the routed block",
             "=================================================", "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - Reader", "     - Corner", "     - Ports", "     - Figure",
             "     - Block (ps)", "     - Model (ps)", "     - Largest difference (ps)"]
    for reader, corner, group, count, name, ours, theirs, largest in rows:
        lines += [f"   * - {readers_text[reader]}", f"     - {corner}", f"     - {group} ({count})", f"     - {name}",
                  f"     - {ours}", f"     - {theirs}", f"     - {largest}"]
    lines.append("")
    Path(args.output).write_text("\n".join(lines))

    print(f"{'reader':6s} {'corner':6s} {'ports':24s} {'figure':28s} {'block':>8s} {'model':>8s} {'largest':>8s}")
    for reader, corner, group, count, name, ours, theirs, largest in rows:
        print(f"{reader:6s} {corner:6s} {f'{group} ({count})':24s} {name:28s} {ours:>8s} {theirs:>8s} {largest:>8s}")
    if misses:
        for miss in misses:
            print(f"FAIL {miss}")
        print(f"VIEWS CHECK FAILED: {len(misses)} misses, tolerance {args.tolerance} ps")
        sys.exit(1)
    print(f"VIEWS CHECK PASSED: every port within {args.tolerance} ps")


if __name__ == "__main__":
    main()
