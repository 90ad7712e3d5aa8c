#!/usr/bin/env python3
"""Hold slack of a sign-off run by mode, corner and class of timed end, as a reStructuredText table."""

import argparse
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("FF", "TT", "SS")
CLASSES = ("port", "inside", "scan hop", "SRAM pin")
SRAM = "u_sram.u_macro/"
LOCKUP = "scan_lockup_"


def end_class(end, start):
    if "/" not in end or "/" not in start:
        return "port"
    if SRAM in end:
        return "SRAM pin"
    instance, pin = end.rsplit("/", 1)
    if pin == "SI" or instance.split(".")[-1].startswith(LOCKUP):
        return "scan hop"
    return "inside"


def read_ends(path):
    """Worst hold slack in ps and its start point, for each timed end."""
    ends = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[:3] != ["slack", "min", "hold"]:
                continue
            if len(fields) != 7:
                sys.exit(f"hold_classes: {path}:{number}: unparsed hold line")
            try:
                slack = float(fields[4]) * 1000.0
            except ValueError:
                sys.exit(f"hold_classes: {path}:{number}: unparsed slack '{fields[4]}'")
            end, start = fields[5], fields[6]
            if end not in ends or slack < ends[end][0]:
                ends[end] = (slack, start)
    if not ends:
        sys.exit(f"hold_classes: {path} holds no hold slack")
    return ends


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", help="the timing folder of a sign-off run")
    parser.add_argument("--below", type=float, default=8.0, help="count the ends under this slack, ps")
    parser.add_argument("--output", help="write the table here as well")
    args = parser.parse_args()

    rows = []
    worst = {}
    for mode in MODES:
        for corner in CORNERS:
            path = Path(args.timing) / mode / corner / "sta.tsv"
            if not path.is_file():
                sys.exit(f"hold_classes: no {path}")
            ends = read_ends(path)
            for name in CLASSES:
                members = [(slack, end, start) for end, (slack, start) in ends.items() if end_class(end, start) == name]
                if not members:
                    rows.append((mode, corner, name, "0", "", "", ""))
                    continue
                slack, end, start = min(members)
                under = sum(1 for member in members if member[0] < args.below)
                rows.append((mode, corner, name, str(len(members)), str(under), f"{slack:+.1f}", f"{start} to {end}"))
                if corner == "FF":
                    worst[(mode, name)] = slack

    header = ("Mode", "Corner", "Class", "Ends", f"Under {args.below:g} ps", "Worst, ps", "Worst path")
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in (header, *rows):
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" if cell else "     -" for cell in row[1:])
    text = "\n".join(lines) + "\n"
    print(text)
    if args.output:
        Path(args.output).write_text(text)

    under = [f"{mode} {name} {slack:+.1f} ps" for (mode, name), slack in sorted(worst.items()) if slack < args.below]
    if under:
        print(f"hold_classes: under {args.below:g} ps at FF: " + ", ".join(under))
        sys.exit(1)
    print(f"hold_classes: every class at least {args.below:g} ps at FF in both modes")


if __name__ == "__main__":
    main()
