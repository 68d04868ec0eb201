#!/usr/bin/env python3
"""Congestion picture of a global route

Draws the overflow of each routing cell from the global router's congestion report over the
outlines of the macros in a DEF, as a PNG. Red is horizontal overflow, blue vertical.
"""

import argparse
import re
import struct
import sys
import zlib


def read_def(path):
    """Return the die box and the placed macro boxes (name, x1, y1, x2, y2) in um."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    return units, die, text


def macro_boxes(text, units, sizes):
    boxes = []
    for match in re.finditer(r"- (\S+) (\S+)\s+\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", text):
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(x) / units, int(y) / units
        boxes.append((name, x, y, x + width, y + height))
    return boxes


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_congestion(path):
    """Return (direction, overflow, x1, y1, x2, y2) for each violation of the report."""
    cells = []
    direction = None
    overflow = None
    for line in open(path):
        line = line.strip()
        if line.startswith("violation type:"):
            direction = "H" if "Horizontal" in line else "V"
            overflow = None
        elif line.startswith("comment:"):
            match = re.search(r"congestion:(\d+)", line)
            if not match:
                sys.exit(f"congestion_map: no overflow figure in '{line}'")
            overflow = int(match.group(1))
        elif line.startswith("bbox ="):
            numbers = [float(v) for v in re.findall(r"-?\d+\.?\d*", line)]
            if overflow is None or direction is None or len(numbers) < 4:
                sys.exit(f"congestion_map: violation without type or figure before '{line}'")
            cells.append((direction, overflow, *numbers[:4]))
    return cells


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", required=True, help="global router congestion report")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the same database")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the macros' sizes")
    parser.add_argument("--width", type=int, default=2400)
    parser.add_argument("--scale", type=float, default=10.0, help="overflow drawn at full colour")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    units, die, text = read_def(args.def_path)
    boxes = macro_boxes(text, units, lef_sizes(args.lef))
    cells = read_congestion(args.report)
    print(f"congestion_map: {len(cells)} routing cells over capacity, {len(boxes)} macros")

    # Scale the die to the picture, stretching the height threefold so that the band can be seen
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    scale = args.width / die_width
    stretch = 3.0
    height = int(die_height * scale * stretch) + 1
    width = args.width
    pixels = bytearray([255] * (width * height * 3))

    def to_pixel(x, y):
        column = int((x - die[0]) * scale)
        row = height - 1 - int((y - die[1]) * scale * stretch)
        return min(max(column, 0), width - 1), min(max(row, 0), height - 1)

    def fill(x1, y1, x2, y2, colour):
        c1, r2 = to_pixel(x1, y1)
        c2, r1 = to_pixel(x2, y2)
        for row in range(r1, r2 + 1):
            for column in range(c1, c2 + 1):
                offset = (row * width + column) * 3
                pixels[offset:offset + 3] = bytes(colour)

    # Shade the macros, then draw the overflow on top
    for name, x1, y1, x2, y2 in boxes:
        fill(x1, y1, x2, y2, (215, 215, 215))
    totals = {}
    for direction, overflow, x1, y1, x2, y2 in cells:
        key = (x1, y1, x2, y2)
        horizontal, vertical = totals.get(key, (0, 0))
        if direction == "H":
            horizontal += overflow
        else:
            vertical += overflow
        totals[key] = (horizontal, vertical)
    for (x1, y1, x2, y2), (horizontal, vertical) in totals.items():
        red = min(1.0, horizontal / args.scale)
        blue = min(1.0, vertical / args.scale)
        colour = (255 - int(200 * blue), 255 - int(220 * max(red, blue)), 255 - int(200 * red))
        fill(x1, y1, x2, y2, colour)

    # Outline the macros
    for name, x1, y1, x2, y2 in boxes:
        c1, r2 = to_pixel(x1, y1)
        c2, r1 = to_pixel(x2, y2)
        for column in range(c1, c2 + 1):
            for row in (r1, r2):
                pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = b"\x40\x40\x40"
        for row in range(r1, r2 + 1):
            for column in (c1, c2):
                pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = b"\x40\x40\x40"

    write_png(args.output, width, height, pixels)
    print(f"congestion_map: wrote {args.output} ({width} x {height})")


if __name__ == "__main__":
    main()
