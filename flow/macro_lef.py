#!/usr/bin/env python3
"""Write a run-time copy of the SRAM abstract for the router: its M4 supply
stripes stop short of the signal pin column, and M5 is blocked over that
column, so that every pin is reached along M4 from outside the macro."""

import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--output", required=True)
    parser.add_argument("--supply-start", type=float, required=True,
                        help="least distance in um from the pin edge to a supply stripe")
    parser.add_argument("--pin-width", type=float, default=0.024,
                        help="width in um of the signal pin column")
    args = parser.parse_args()

    pin = None
    layer = None
    trimmed = 0
    lines = []
    with open(args.lef) as stream:
        for line in stream:
            found = re.match(r"\s*PIN\s+(\S+)", line)
            if found:
                pin = found.group(1)
            if re.match(r"\s*END\s+(\S+)", line) and pin and line.split()[1] == pin:
                pin = None
            found = re.match(r"\s*LAYER\s+(\S+)", line)
            if found:
                layer = found.group(1)
            found = re.match(r"(\s*RECT\s+)([\d.]+)(\s+.*)", line)
            if found and pin in ("VDD", "VSS") and layer == "M4" and float(found.group(2)) < args.supply_start:
                line = f"{found.group(1)}{args.supply_start:.3f}{found.group(3)}\n"
                trimmed += 1
            lines.append(line)

    if trimmed == 0:
        raise SystemExit(f"macro_lef.py: no M4 supply stripe in {args.lef} starts within {args.supply_start} um")

    text = "".join(lines)
    found = re.search(r"(\n\s*OBS\s*\n)", text)
    height = re.search(r"SIZE\s+[\d.]+\s+BY\s+([\d.]+)", text)
    if not found or not height:
        raise SystemExit(f"macro_lef.py: {args.lef} has no OBS section or SIZE")
    column = f"    LAYER M5 ;\n    RECT 0.000 0.000 {2 * args.pin_width:.3f} {float(height.group(1)):.3f} ;\n"
    text = text[:found.end()] + column + text[found.end():]
    with open(args.output, "w") as stream:
        stream.write(text)
    print(f"macro_lef.py: {trimmed} supply stripes start at {args.supply_start} um in {args.output}")


if __name__ == "__main__":
    main()
