#!/usr/bin/env python3
"""List the cells that an ECO added to a layout and the cells it removed, from the COMPONENTS of two DEF files."""

import argparse
import re
from collections import Counter

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def components(path):
    cells = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    cells[match.group(1)] = match.group(2)
    return cells


def group(name, master):
    if master.startswith(("DFF", "SDF")):
        return "flops"
    if name.startswith("eco_"):
        return "eco logic"
    if master.startswith("HB") or "hold" in name:
        return "hold buffers"
    if master.startswith("BUF"):
        return "buffers"
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="DEF before the ECO")
    parser.add_argument("new", help="DEF after the ECO")
    parser.add_argument("--output", required=True, help="file for the names of the added cells")
    arguments = parser.parse_args()

    old = components(arguments.old)
    new = components(arguments.new)
    if not old or not new:
        raise SystemExit("eco_cells.py: a DEF has no components")
    added = sorted(name for name in new if name not in old and not PHYSICAL.match(new[name]))
    removed = sorted(name for name in old if name not in new and not PHYSICAL.match(old[name]))

    added_groups = Counter(group(name, new[name]) for name in added)
    removed_masters = Counter(re.sub(r"_ASAP7_75t_\w+$", "", old[name]) for name in removed)
    print(f"added: {len(added)} cells")
    for kind, count in sorted(added_groups.items()):
        print(f"  {kind}: {count}")
    print(f"removed: {len(removed)} cells")
    for master, count in sorted(removed_masters.items()):
        print(f"  {master}: {count}")
    with open(arguments.output, "w") as stream:
        stream.write("".join(f"{name}\n" for name in added))


if __name__ == "__main__":
    main()
