#!/usr/bin/env python3
"""Summarize full timing paths: start, end, logic levels, cell and wire delay, slack."""

import argparse
import re
import sys

MARK = re.compile(r"\s[\^v]\s(\S+)(?:\s+\((\S+)\))?\s*$")
NUMBER = re.compile(r"-?\d+\.?\d*")


def paths(text):
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        group = re.search(r"Path Group: (.+)", block).group(1).strip()
        kind = re.search(r"Path Type: (\w+)", block).group(1)
        slack = re.search(r"(-?[\d.]+)\s+slack", block)
        arrival = block.split("data arrival time")[0]
        levels = 0
        cell = 0.0
        wire = 0.0
        launch = True
        for line in arrival.splitlines():
            found = MARK.search(line)
            if not found or "clock" in line.split("(")[0] and "/" not in found.group(1):
                continue
            numbers = NUMBER.findall(line[:found.start()])
            if len(numbers) < 2:
                continue
            delay = float(numbers[-2])
            if len(numbers) >= 4:
                if launch:
                    cell += delay
                    launch = False
                    continue
                levels += 1
                cell += delay
            elif "/" in found.group(1):
                wire += delay
        yield {"start": start, "end": end, "group": group, "kind": kind, "levels": levels, "cell": cell, "wire": wire,
               "slack": float(slack.group(1)) if slack else None}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--group", default="core_clk")
    parser.add_argument("--count", type=int, default=10)
    args = parser.parse_args()

    with open(args.report) as stream:
        found = [path for path in paths(stream.read()) if path["group"] == args.group and path["kind"] == "max" and path["slack"] is not None]
    if not found:
        sys.exit(f"path_summary.py: no paths of group {args.group} in {args.report}")
    found.sort(key=lambda path: path["slack"])
    print(f"{'slack ps':>9} {'levels':>6} {'cell ps':>8} {'wire ps':>8}  start -> end")
    for path in found[:args.count]:
        print(f"{path['slack']:9.1f} {path['levels']:6d} {path['cell']:8.1f} {path['wire']:8.1f}  "
              f"{path['start']} -> {path['end']}")


if __name__ == "__main__":
    main()
