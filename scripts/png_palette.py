#!/usr/bin/env python3
"""Reduce a layout picture to a few colours and write it as a palette PNG.

With --marks, the markers of a second picture of the same framing (drawn
in M9's green by the layout tool, over the grey cells) are painted over the
first in one bright colour before the reduction: a pixel is a marker's where
the two pictures differ and the second is green rather than grey."""

import argparse
import struct
import sys
import zlib
from collections import Counter

CHANNELS = {0: 1, 2: 3, 4: 2, 6: 4}
MARK = bytes([255, 64, 0])


def read_png(path):
    with open(path, "rb") as stream:
        data = stream.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit(f"png_palette.py: {path} is not a PNG file")
    position = 8
    compressed = b""
    header = None
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        position += 12 + length
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            compressed += body
        elif kind == b"IEND":
            break
    if header is None:
        sys.exit(f"png_palette.py: {path} has no header")
    width, height, depth, colour, _, _, interlace = header
    if depth != 8 or colour not in CHANNELS or interlace:
        sys.exit(f"png_palette.py: {path} has depth {depth}, colour type {colour}, interlace {interlace}; "
                 "only 8-bit non-interlaced pictures are read")
    channels = CHANNELS[colour]
    raw = zlib.decompress(compressed)
    stride = width * channels
    rows = []
    previous = bytearray(stride)
    for row in range(height):
        start = row * (stride + 1)
        kind = raw[start]
        line = bytearray(raw[start + 1:start + 1 + stride])
        for index in range(stride):
            left = line[index - channels] if index >= channels else 0
            up = previous[index]
            corner = previous[index - channels] if index >= channels else 0
            if kind == 1:
                line[index] = (line[index] + left) & 0xFF
            elif kind == 2:
                line[index] = (line[index] + up) & 0xFF
            elif kind == 3:
                line[index] = (line[index] + (left + up) // 2) & 0xFF
            elif kind == 4:
                guess = left + up - corner
                distances = (abs(guess - left), abs(guess - up), abs(guess - corner))
                nearest = left if distances[0] <= distances[1] and distances[0] <= distances[2] \
                    else up if distances[1] <= distances[2] else corner
                line[index] = (line[index] + nearest) & 0xFF
            elif kind != 0:
                sys.exit(f"png_palette.py: {path} row {row} has filter type {kind}")
        rows.append(line)
        previous = line
    pixels = []
    for line in rows:
        for column in range(width):
            value = line[column * channels:(column + 1) * channels]
            if channels < 3:
                value = bytes([value[0]] * 3)
            pixels.append(bytes(value[:3]))
    return width, height, pixels


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)


def write_palette_png(path, width, height, palette, indices):
    raw = bytearray()
    for row in range(height):
        raw.append(0)
        raw.extend(indices[row * width:(row + 1) * width])
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        stream.write(chunk(b"PLTE", b"".join(palette)))
        stream.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--colours", type=int, default=16)
    parser.add_argument("--marks", help="a picture of the same framing whose green pixels that differ from the first are markers")
    args = parser.parse_args()

    width, height, pixels = read_png(args.input)
    if args.marks:
        marks_width, marks_height, marks = read_png(args.marks)
        if (marks_width, marks_height) != (width, height):
            sys.exit(f"png_palette.py: {args.marks} is {marks_width} x {marks_height}, "
                     f"{args.input} is {width} x {height}")
        painted = 0
        for index, (red, green, blue) in enumerate(marks):
            if marks[index] != pixels[index] and green >= red and green > blue + 24:
                pixels[index] = MARK
                painted += 1
        if painted == 0:
            sys.exit(f"png_palette.py: {args.marks} has no marker pixel")
        print(f"png_palette.py: {painted} marker pixels from {args.marks}")
    palette = [colour for colour, _ in Counter(pixels).most_common(args.colours)]

    # every other colour takes its nearest palette entry
    nearest = {}
    indices = bytearray()
    for pixel in pixels:
        if pixel not in nearest:
            nearest[pixel] = min(range(len(palette)),
                                 key=lambda entry: sum((a - b) ** 2 for a, b in zip(pixel, palette[entry])))
        indices.append(nearest[pixel])
    write_palette_png(args.output, width, height, palette, indices)
    print(f"png_palette.py: {width} x {height}, {len(Counter(pixels))} colours to {len(palette)}, {args.output}")


if __name__ == "__main__":
    main()
