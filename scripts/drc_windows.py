#!/usr/bin/env python3
"""Run the flow's KLayout DRC deck on every 10 um window of a part of the
die, as sign-off's drc check does on the windows that it draws.

Sign-off draws a fifth of the windows and favours those with many signal
wires, so the macro row, where the SRAM grid's vias are, is seldom drawn.
This runs the same deck, cut the same way (every shape that touches the
window, 0.6 um around, drawn whole, and the nearest tap), on the windows of
a box. The SRAMs have no layout: their LEF pins are drawn in, and markers on
a pin's own layer inside it are the abstract's. Rules that stock blocks break
(sign-off's list) are counted apart.

    python3 scripts/drc_windows.py build/kufstein_gbx/final.gds --top kufstein_gbx \
      --lef /opt/orfs/flow/platforms/asap7/lef/fakeregfile_128x64.lef \
      --deck /opt/orfs/flow/platforms/asap7/drc/asap7.lydrc --box 50 45 156 84 --out build/drc_row
"""

import argparse
import collections
import concurrent.futures
import math
import re
import subprocess
from pathlib import Path
from xml.etree import ElementTree

import klayout.db as db

LAYERS = {"M1": 19, "V1": 21, "M2": 20} | {f"M{n}": 10 * n for n in range(3, 10)} | {f"V{n}": 10 * n + 5 for n in range(2, 10)}
DRAWN, PIN = 0, 251
WINDOW_UM, MARGIN_UM = 10, 0.6
# sign-off's rules that stock blocks break too (signoff/asap7.py, STOCK)
STOCK = {
    *"GATE.ACTIVE.S.4 GATE.S.1 LIG.LISD.S.7 LIG.S.4-5 LIG.SDT.S.8 NSELECT.W.1 PSELECT.W.1 V0.S.1 V1.S.4 M1.S.2 M1.S.4-5 M1.S.6".split(),
    *(f"M{n}.S.{rule}" for n in range(4, 8) for rule in (3, 4, 5)),
    *(f"M{n}.{rule}" for n in (8, 9) for rule in ("S.3", "S.6", "S.7", "S.8", "W.2", "W.3", "W.4")), "V8.M8.EN.1", "V8.M9.EN.2",
    *(f"V{n}.M{n + 1}.AUX.2" for n in range(1, 8)), "M5.W.2",
}


def lef_pins(path):
    """{layer: [(x1, y1, x2, y2)]} of every pin of the one macro in a LEF, and its size."""
    text = Path(path).read_text()
    size = [float(v) for v in re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text).groups()]
    pins = collections.defaultdict(list)
    for body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        layer = None
        for line in body[1].splitlines():
            if found := re.match(r"\s*LAYER\s+(\S+)", line):
                layer = found[1]
            elif found := re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line):
                pins[layer].append(tuple(float(v) for v in found.groups()))
    return pins, size


def rule_of(name):
    name = (name.strip() or "M1.S.2").split(" :")[0]
    return name[:len(name) // 2] if name == name[:len(name) // 2] * 2 else name


def markers(report):
    root = ElementTree.parse(report).getroot()
    found = []
    for item in root.iterfind("items/item"):
        rule = rule_of(item.findtext("category", "").strip("'\""))
        shapes = " ".join(value.text or "" for value in item.iterfind("values/value"))
        numbers = [float(v) for v in re.findall(r"-?\d+(?:\.\d+)?", shapes.split(":", 1)[-1])]
        xs, ys = numbers[0::2], numbers[1::2]
        if xs:
            found.append((rule, (min(xs), min(ys), max(xs), max(ys))))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", required=True, help="LEF of the macro that has no layout")
    parser.add_argument("--deck", required=True)
    parser.add_argument("--box", type=float, nargs=4, required=True, help="left bottom right top in um; windows touching it run")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--reuse", action="store_true", help="read the reports of an earlier run in --out")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    macro, size = lef_pins(args.lef)
    master = Path(args.lef).stem
    # as sign-off does: each macro's pins on a layer are one box, their extent
    abstracts = collections.defaultdict(db.DBox)
    search = top.begin_instances_rec()
    search.targets = master
    for number, found in enumerate(search.each()):
        place = found.trans() * found.inst_trans()
        for layer, rects in macro.items():
            for rect in rects:
                box = place * db.DBox(*rect).to_itype(layout.dbu)
                top.shapes(layout.layer(LAYERS[layer], PIN)).insert(box)
                abstracts[number, layer + "."] += box.enlarged(1, 1).to_dtype(layout.dbu)
    search = top.begin_instances_rec()
    search.targets = "TAPCELL*"
    taps = [(found.inst_cell(), found.trans() * found.inst_trans()) for found in search.each()]

    die = top.dbbox()
    columns, lines = (math.ceil(size / WINDOW_UM) for size in (die.width(), die.height()))
    step_x, step_y = die.width() / columns, die.height() / lines
    wanted = db.DBox(*args.box)
    windows = [db.DBox(die.left + i * step_x, die.bottom + j * step_y, die.left + (i + 1) * step_x, die.bottom + (j + 1) * step_y)
               for i in range(columns) for j in range(lines)]
    windows = [window for window in windows if window.overlaps(wanted)]
    deck = out / "deck.drc"
    text = ElementTree.parse(args.deck).findtext("text")
    deck.write_text(re.sub(r"^(deep|threads\(.*|tiles\(.*|tile_borders\(.*|verbose\(.*)$", "", text, flags=re.M) + '\nputs "DECK FINISHED"\n')

    files = []
    for index, window in enumerate(windows):
        part = db.Layout()
        part.dbu = layout.dbu
        cell, zone = part.create_cell(top.name), window.enlarged(MARGIN_UM, MARGIN_UM).to_itype(layout.dbu)
        nearest = sorted(taps, key=lambda tap: (tap[1].disp - zone.center().to_v()).length())[:1]
        for layer in layout.layer_indexes():
            info = layout.get_info(layer)
            if info.datatype == DRAWN or info.datatype == PIN and info.layer in LAYERS.values():
                shapes = cell.shapes(part.layer(info.layer, DRAWN))
                shapes.insert(db.Region(top.begin_shapes_rec_touching(layer, zone)))
                for tap, place in nearest:
                    shapes.insert(db.Region(tap.begin_shapes_rec(layer)).transformed(place))
        path = out / f"window{index}.gds"
        part.write(str(path))
        files.append(path)

    def run(path):
        report = path.with_suffix(".lyrdb")
        if args.reuse and report.exists():
            return markers(report)
        command = ["klayout", "-b", "-r", str(deck), "-rd", f"in_gds={path}", "-rd", f"report_file={report}",
                   "-rd", f"input={path}", "-rd", f"report={report}", "-rd", f"top_cell={args.top}", "-rd", f"topcell={args.top}",
                   "-rd", "thr=1", "-rd", "threads=1"]
        with open(path.with_suffix(".log"), "w") as log:
            subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, check=True)
        return markers(report)

    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(run, files))

    counted, stock = collections.defaultdict(list), collections.Counter()
    for window, found in zip(windows, results):
        for rule, box in found:
            spot = db.DBox(*box)
            if not spot.touches(window):
                continue
            if any(rule.startswith(layer) and spot.inside(pins) for (_, layer), pins in abstracts.items()):
                continue
            if rule in STOCK:
                stock[rule] += 1
            else:
                counted[rule].append(box)
    with open(out / "violations.txt", "w") as stream:
        for rule in sorted(counted):
            for box in counted[rule]:
                stream.write(f"{rule} {' '.join(f'{v:g}' for v in box)}\n")
    print(f"drc_windows.py: {len(windows)} windows in {wanted}; {sum(stock.values())} markers in {len(stock)} stock rules, not judged")
    for rule in sorted(counted):
        print(f"  {rule}: {len(counted[rule])}, first at {' '.join(f'{v:g}' for v in counted[rule][0])}")
    print(f"drc_windows.py: {sum(len(v) for v in counted.values())} markers in other rules; {out / 'violations.txt'}")


if __name__ == "__main__":
    main()
