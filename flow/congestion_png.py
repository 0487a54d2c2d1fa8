#!/usr/bin/env python3
"""Routing congestion heat map as a PNG, from the CSV that the layout viewer dumps."""

import argparse
import csv
import struct
import sys
import zlib


def colour(value):
    # Blue through green and yellow to red at full, white above it
    if value > 100.0:
        return (255, 255, 255)
    steps = [(0.0, (20, 20, 90)), (50.0, (30, 150, 60)), (80.0, (230, 210, 40)), (100.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(steps, steps[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(round(a + share * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return steps[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("csv")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=600)
    args = parser.parse_args()

    cells = []
    with open(args.csv, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or len(header) != 5:
            sys.exit(f"{args.csv}: no heat map header")
        for number, row in enumerate(reader, start=2):
            try:
                cells.append(tuple(float(field) for field in row))
            except ValueError:
                sys.exit(f"{args.csv} line {number}: cannot read {row}")
    if not cells:
        sys.exit(f"{args.csv}: no gcells")

    die_width = max(cell[2] for cell in cells)
    die_height = max(cell[3] for cell in cells)
    scale = args.width / die_width
    height = max(1, round(die_height * scale))
    pixels = bytearray(args.width * height * 3)
    for x0, y0, x1, y1, value in cells:
        rgb = colour(value)
        for row in range(round(y0 * scale), min(height, round(y1 * scale))):
            flipped = height - 1 - row
            for column in range(round(x0 * scale), min(args.width, round(x1 * scale))):
                offset = (flipped * args.width + column) * 3
                pixels[offset:offset + 3] = bytes(rgb)
    write_png(args.png, args.width, height, pixels)

    values = [cell[4] for cell in cells]
    full = sum(value >= 90.0 for value in values)
    print(f"congestion: {len(values)} gcells, worst {max(values):.0f}%, {full} at 90% or more "
          f"({100.0 * full / len(values):.2f}%), mean {sum(values) / len(values):.1f}%")


if __name__ == "__main__":
    main()
