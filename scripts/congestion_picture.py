#!/usr/bin/env python3
"""Draws the global router's congestion map that flow/common/congestion.tcl dumped.

Each gcell is coloured by its demand against its capacity: white at 0%, yellow at 50%, red at 100%
and black over 100% (overflow). The macros are painted pale grey with their outlines on top (tiles
in teal, SRAMs in dark grey), and a scale from 0% to 110% in steps of 10% runs along the bottom. The PNG is written with the
standard library alone.

    congestion_picture.py MAP.csv MACROS.txt OUT.png [--scale PIXELS_PER_UM]

It fails on a map with no gcells, a line it can't read, or a die that no gcell covers.
"""
import argparse
import csv
import struct
import sys
import zlib


def colour(percent):
    """White to yellow to red over 0..100%, black above 100%."""
    if percent > 100.0:
        return (0, 0, 0)
    value = max(0.0, percent) / 100.0
    if value <= 0.5:
        step = value / 0.5
        return (255, 255, int(round(255 * (1.0 - step))))
    step = (value - 0.5) / 0.5
    return (255, int(round(255 * (1.0 - step))), 0)


def read_map(path):
    cells = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if not header or len(header) < 5 or not header[0].startswith("x0"):
            raise ValueError(f"{path}: no heat map header")
        for number, row in enumerate(reader, start=2):
            if len(row) < 5:
                raise ValueError(f"{path}:{number}: unreadable line {row!r}")
            x0, y0, x1, y1, value = (float(item) for item in row[:5])
            cells.append((x0, y0, x1, y1, value))
    if not cells:
        raise ValueError(f"{path}: no gcells")
    return cells


def read_macros(path):
    die = None
    macros = []
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "die" and len(fields) == 5:
                die = tuple(float(item) for item in fields[1:5])
            elif fields[0] == "macro" and len(fields) == 6:
                macros.append((tuple(float(item) for item in fields[1:5]), fields[5]))
            else:
                raise ValueError(f"{path}:{number}: unreadable line {line.rstrip()!r}")
    if die is None:
        raise ValueError(f"{path}: no die line")
    return die, macros


def write_png(path, width, height, pixels):
    raw = bytearray()
    for row in range(height):
        raw.append(0)
        raw.extend(pixels[row * width * 3:(row + 1) * width * 3])

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("map")
    parser.add_argument("macros")
    parser.add_argument("out")
    parser.add_argument("--scale", type=float, default=4.0)
    args = parser.parse_args()

    cells = read_map(args.map)
    die, macros = read_macros(args.macros)
    dx0, dy0, dx1, dy1 = die
    scale = args.scale
    legend = 40
    width = int(round((dx1 - dx0) * scale))
    plot = int(round((dy1 - dy0) * scale))
    height = plot + legend
    pixels = bytearray([255]) * (width * height * 3)

    def put(px, py, rgb):
        if 0 <= px < width and 0 <= py < height:
            index = (py * width + px) * 3
            pixels[index:index + 3] = bytes(rgb)

    def to_pixel(x, y):
        return int((x - dx0) * scale), plot - 1 - int((y - dy0) * scale)

    covered = 0
    worst = 0.0
    for x0, y0, x1, y1, value in cells:
        worst = max(worst, value)
        px0, py1 = to_pixel(x0, y0)
        px1, py0 = to_pixel(x1, y1)
        rgb = colour(value)
        for py in range(max(py0, 0), min(py1 + 1, plot)):
            for px in range(max(px0, 0), min(px1, width)):
                put(px, py, rgb)
                covered += 1
    if covered == 0:
        raise ValueError("no gcell falls on the die")

    def frame(box, rgb, thickness):
        x0, y0, x1, y1 = box
        px0, py1 = to_pixel(x0, y0)
        px1, py0 = to_pixel(x1, y1)
        for step in range(thickness):
            for px in range(px0, px1 + 1):
                put(px, py0 + step, rgb)
                put(px, py1 - step, rgb)
            for py in range(py0, py1 + 1):
                put(px0 + step, py, rgb)
                put(px1 - step, py, rgb)

    # A macro's area is blocked to the top's routing below its own layers, so the map reads 100%
    # there; it is painted grey so that the routable area stands out.
    for box, master in macros:
        x0, y0, x1, y1 = box
        px0, py1 = to_pixel(x0, y0)
        px1, py0 = to_pixel(x1, y1)
        for py in range(max(py0, 0), min(py1 + 1, plot)):
            for px in range(max(px0, 0), min(px1 + 1, width)):
                put(px, py, (214, 220, 226))
        frame(box, (47, 111, 115) if master == "ola_tile" else (74, 90, 107), 2)
    frame(die, (32, 48, 64), 2)

    # Scale: 0% to 110% along the bottom, with ticks every 10%.
    bar_top = plot + 10
    for px in range(10, width - 10):
        percent = (px - 10) / (width - 20) * 110.0
        for py in range(bar_top, bar_top + 16):
            put(px, py, colour(percent))
    for tick in range(0, 111, 10):
        px = 10 + int(tick / 110.0 * (width - 21))
        for py in range(bar_top + 16, bar_top + 24):
            put(px, py, (32, 48, 64))

    write_png(args.out, width, height, pixels)
    print(f"congestion picture: {len(cells)} gcells, worst {worst:.1f}%, {args.out}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        print(f"congestion picture: {error}", file=sys.stderr)
        sys.exit(1)
