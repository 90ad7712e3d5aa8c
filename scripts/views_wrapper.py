#!/usr/bin/env python3
"""Write a wrapper module that instantiates the block, with the block's ports, from its netlist."""

import argparse
import re
import sys
from pathlib import Path

DECLARATION = re.compile(r"\s*(input|output|inout)\s+(?:wire\s+)?(\[\d+:\d+\]\s*)?(\S+?)\s*;")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--block", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    ports = []
    inside = False
    with open(args.netlist) as stream:
        for line in stream:
            if re.match(rf"\s*module\s+{re.escape(args.block)}\b", line):
                inside = True
                continue
            if not inside:
                continue
            if re.match(r"\s*(wire|reg|endmodule)\b", line) or re.match(r"\s*\w+\s+\S+\s*\(", line):
                break
            found = DECLARATION.match(line)
            if found:
                direction, width, name = found.groups()
                ports.append((direction, (width or "").strip(), name))
    if not ports:
        sys.exit(f"views_wrapper: no ports of module {args.block} in {args.netlist}")

    lines = [f"module {args.top} ({', '.join(name for _, _, name in ports)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in ports]
    lines.append(f"  {args.block} u_block (")
    lines.append(",\n".join(f"    .{name}({name})" for _, _, name in ports))
    lines += ["  );", "endmodule", ""]
    Path(args.output).write_text("\n".join(lines))
    print(f"views_wrapper: {args.top} with {len(ports)} ports written to {args.output}")


if __name__ == "__main__":
    main()
