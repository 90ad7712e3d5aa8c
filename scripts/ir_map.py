#!/usr/bin/env python3
"""Draw a static IR drop map of one supply net from the sign-off run's ir/NET.voltage.csv."""

import argparse
import csv
import re

import klayout.db as db
import klayout.lay as lay

# blue through green and yellow to red, one colour a band, and one above the limit
BANDS = [0x2c3e91, 0x2166ac, 0x4393c3, 0x5ab4ac, 0x66bd63, 0xa6d96a, 0xd9ef8b,
         0xfee08b, 0xfdae61, 0xf46d43, 0xd73027, 0xa50026]
OVER = 0x67001f
OUTLINE, PIN, TEXT = 0x000000, 0x7f7f7f, 0x000000
# the fakeregfile abstract's size, um
SRAM_SIZE = {"fakeregfile_128x64": (8.36, 33.6)}


def read_drops(path, net, volts):
    """(x, y, drop in mV, instance) of each instance pin on the net."""
    power = not re.search(r"VSS|GND", net, re.I)
    rows = []
    with open(path) as stream:
        for row in csv.DictReader(stream):
            value = float(row["Voltage"])
            rows.append((float(row["X location"]), float(row["Y location"]),
                         1e3 * ((volts - value) if power else value), row["Instance"].replace("\\", "")))
    return rows


def read_def(path, net):
    """Die box, SRAM boxes with their index, and the net's full-height M9 pin rectangles, in um."""
    with open(path) as stream:
        text = stream.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = re.search(r"\nCOMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S)[1]
    macros = []
    for found in re.finditer(r"- (\S+) (fakeregfile_\S+) .*?\( (-?\d+) (-?\d+) \) (\S+)", components):
        width, height = SRAM_SIZE.get(found[2], (8.36, 33.6))
        x, y = int(found[3]) / units, int(found[4]) / units
        index = re.search(r"\[(\d+)\\?\]", found[1])
        macros.append((x, y, x + width, y + height, index[1] if index else ""))
    pins = []
    section = re.search(r"\nPINS \d+ ;(.*?)END PINS", text, re.S)[1]
    for block in re.split(r"\n\s*- ", section):
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N\b", block)
        if not re.search(rf"\+ NET {re.escape(net)}\b", block) or not place:
            continue
        px, py = int(place[1]) / units, int(place[2]) / units
        for found in re.finditer(r"\+ LAYER M9 \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block):
            x1, y1, x2, y2 = (int(v) / units for v in found.groups())
            if y2 - y1 > 0.8 * (die[3] - die[1]):
                pins.append((px + x1, py + y1, px + x2, py + y2))
    return die, macros, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--net", required=True)
    parser.add_argument("--panel", nargs=3, action="append", required=True, metavar=("VOLTAGE_CSV", "DEF", "TITLE"),
                        help="a run's voltage file, its layout's DEF and a title; give one for each panel")
    parser.add_argument("--volts", type=float, default=0.7, help="supply voltage")
    parser.add_argument("--limit-pct", type=float, default=2.5, help="drop limit, % of the supply")
    parser.add_argument("--tile", type=float, default=2.16, help="tile size in um")
    parser.add_argument("--width", type=int, default=760, help="picture width in pixels")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    limit_mv = args.limit_pct / 100 * args.volts * 1e3
    band_mv = limit_mv / len(BANDS)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("IR")
    layers = [layout.layer(index + 1, 0) for index in range(len(BANDS) + 1)]
    outline, pin_layer, text_layer = layout.layer(100, 0), layout.layer(101, 0), layout.layer(102, 0)

    def band_of(drop):
        return min(int(drop / band_mv), len(BANDS) - 1) if drop < limit_mv else len(BANDS)

    def frame(x1, y1, x2, y2, width):
        top.shapes(outline).insert(db.DPath([db.DPoint(x1, y1), db.DPoint(x2, y1), db.DPoint(x2, y2), db.DPoint(x1, y2),
                                             db.DPoint(x1, y1)], width))

    def text(words, x, y):
        top.shapes(text_layer).insert(db.DText(words, db.DTrans(x, y)))

    span = None
    for number, (voltage_csv, def_file, title) in enumerate(args.panel):
        drops = read_drops(voltage_csv, args.net, args.volts)
        die, macros, pins = read_def(def_file, args.net)
        height = die[3] - die[1] + 36.0
        shift = -number * height
        if span is None:
            span = (die, height)

        def box(x1, y1, x2, y2):
            return db.DBox(x1, y1 + shift, x2, y2 + shift)

        inside_sram = lambda x, y: any(a <= x <= c and b <= y <= d for a, b, c, d, _ in macros)
        tiles = {}
        for x, y, drop, _ in drops:
            if not inside_sram(x, y):
                key = (int(x // args.tile), int(y // args.tile))
                tiles[key] = max(tiles.get(key, 0.0), drop)
        for (i, j), drop in tiles.items():
            top.shapes(layers[band_of(drop)]).insert(box(i * args.tile, j * args.tile, (i + 1) * args.tile, (j + 1) * args.tile))
        frame(die[0], die[1] + shift, die[2], die[3] + shift, 0.3)
        for x1, y1, x2, y2, index in macros:
            inside = [drop for x, y, drop, _ in drops if x1 <= x <= x2 and y1 <= y <= y2]
            if inside:
                top.shapes(layers[band_of(max(inside))]).insert(box(x1, y1, x2, y2))
                low = 4.0 if not index or int(index) % 2 == 0 else 8.0
                text(f"{max(inside):.1f}", x1 + 0.5, y1 - low + shift)
            frame(x1, y1 + shift, x2, y2 + shift, 0.25)
            if index:
                text(index, x1 + 2.5, y2 + 1.0 + shift)
        for x1, y1, x2, y2 in pins:
            top.shapes(pin_layer).insert(box(x1, die[3] + 1.0, x2, die[3] + 4.0))
            top.shapes(pin_layer).insert(box(x1, die[1] - 4.0, x2, die[1] - 1.0))
        worst = max(drops, key=lambda row: row[2])
        cells = max((row for row in drops if not inside_sram(row[0], row[1])), key=lambda row: row[2])
        where = re.search(r"\[(\d+)\]", worst[3]) if inside_sram(worst[0], worst[1]) else None
        text(f"{title}: worst {worst[2]:.1f} mV ({100 * worst[2] / (args.volts * 1e3):.2f}%) at "
             f"{'SRAM ' + where[1] if where else worst[3]}, cells {cells[2]:.1f} mV", die[0], die[3] + 7.0 + shift)
        print(f"ir_map.py: {title}: {args.net} worst {worst[2]:.2f} mV at {worst[3]} ({worst[0]:g}, {worst[1]:g}),"
              f" worst cell {cells[2]:.2f} mV at {cells[3]}")

    die, height = span
    bottom = die[1] - (len(args.panel) - 1) * height
    scale_x, step = die[2] + 6.0, (die[3] - bottom) / (len(BANDS) + 1)
    for band in range(len(BANDS) + 1):
        y = bottom + band * step
        top.shapes(layers[band]).insert(db.DBox(scale_x, y, scale_x + 6.0, y + step))
        text(f"{band * band_mv:.1f}" if band < len(BANDS) else f">{limit_mv:.1f}", scale_x + 8.0, y + step / 3)
    text("mV", scale_x, die[3] + 2.0)
    text(f"{args.net} static drop, limit {args.limit_pct:g}% ({limit_mv:.1f} mV); grey: {args.net} M9 pins; numbers: SRAM drop, mV", die[0], die[3] + 14.0)

    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("text-color", "#000000"), ("default-text-size", "3.0"),
                       ("text-font", "0"), ("grid-visible", "false")):
        view.set_config(key, value)
    view.show_layout(layout, False)
    view.clear_layers()

    def add(layer_index, colour, dither=0):
        node = lay.LayerPropertiesNode()
        info = layout.get_info(layer_index)
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = node.frame_color = colour
        node.dither_pattern = dither
        view.insert_layer(view.end_layers(), node)

    for band, colour in enumerate(BANDS + [OVER]):
        add(layers[band], colour)
    add(pin_layer, PIN)
    add(outline, OUTLINE)
    add(text_layer, TEXT, dither=1)
    view.max_hier()
    area = db.DBox(die[0] - 3, bottom - 12, die[2] + 36, die[3] + 20)
    view.zoom_box(area)
    view.save_image(args.output, args.width, int(args.width * area.height() / area.width()))


if __name__ == "__main__":
    main()
