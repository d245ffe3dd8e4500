#!/usr/bin/env python3
"""Draw the static drop of one supply net over the die as a PNG, from a voltage file of the IR check."""

import argparse
import csv
import re
import struct
import sys
import zlib

# blue, cyan, green, yellow, red from no drop to the largest
COLOURS = ((0, 0, 160), (0, 170, 230), (40, 190, 60), (240, 220, 0), (220, 30, 20))
BACKGROUND = (235, 235, 235)


def read_def(path):
    """Return the die size in um and the placement of every component as name -> (master, x, y, orient)."""
    units = None
    die = None
    places = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as deck:
        for line in deck:
            words = line.replace(";", " ").split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [float(word) for word in words if word.lstrip("-").isdigit()]
                die = (max(numbers[0::2]) / units, max(numbers[1::2]) / units)
            else:
                match = pattern.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    places[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
    if die is None:
        sys.exit(f"ir_map: no UNITS or DIEAREA in {path}")
    return die, places


def read_sizes(paths):
    """Return the size in um of every macro of the given LEF files."""
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0) * (len(COLOURS) - 1)
    index = min(int(fraction), len(COLOURS) - 2)
    part = fraction - index
    low, high = COLOURS[index], COLOURS[index + 1]
    return tuple(round(a + (b - a) * part) for a, b in zip(low, high))


def write_png(path, rows, comment):
    width = len(rows[0]) // 3
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, len(rows), 8, 2, 0, 0, 0)))
        image.write(chunk(b"tEXt", b"Comment\x00" + comment.encode()))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--voltage", required=True, help="NET.voltage.csv of the IR check")
    parser.add_argument("--def", dest="deck", required=True, help="DEF of the analysed layout")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files of macros drawn at their full size")
    parser.add_argument("--supply", type=float, required=True, help="rail voltage in V, 0 for a ground net")
    parser.add_argument("--scale-mv", type=float, required=True, help="drop drawn in red, in mV")
    parser.add_argument("--step", type=float, default=2.0, help="um per pixel")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    (die_width, die_height), places = read_def(args.deck)
    sizes = read_sizes(args.lef)
    columns = int(die_width / args.step) + 1
    lines = int(die_height / args.step) + 1
    drops = [[None] * columns for _ in range(lines)]

    def mark(column, line, drop):
        if 0 <= column < columns and 0 <= line < lines:
            if drops[line][column] is None or drop > drops[line][column]:
                drops[line][column] = drop

    count = 0
    worst = None
    with open(args.voltage, newline="") as stream:
        reader = csv.DictReader(stream)
        missing = {"Instance", "X location", "Y location", "Voltage"} - set(reader.fieldnames or [])
        if missing:
            sys.exit(f"ir_map: {args.voltage} has no column {', '.join(sorted(missing))}")
        for row in reader:
            volts = float(row["Voltage"])
            drop = 1e3 * (args.supply - volts if args.supply > 0 else volts)
            count += 1
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"], row["X location"], row["Y location"])
            place = places.get(row["Instance"].replace("\\", ""))
            if place and place[0] in sizes:
                # a macro has one row at its middle; it is drawn over its whole outline
                master, left, bottom, orient = place
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                for line in range(int(bottom / args.step), int((bottom + height) / args.step) + 1):
                    for column in range(int(left / args.step), int((left + width) / args.step) + 1):
                        mark(column, line, drop)
            else:
                mark(int(float(row["X location"]) / args.step), int(float(row["Y location"]) / args.step), drop)
    if count == 0:
        sys.exit(f"ir_map: {args.voltage} has no rows")

    rows = []
    for line in reversed(range(lines)):
        pixels = []
        for column in range(columns):
            drop = drops[line][column]
            pixels.extend(BACKGROUND if drop is None else colour(drop / args.scale_mv))
        rows.append(pixels)
    write_png(args.out, rows, f"generated by flow/scripts/ir_map.py from {args.voltage}, "
                              f"drop from 0 (blue) to {args.scale_mv:g} mV (red), {args.step:g} um a pixel")
    print(f"ir_map: {count} rows, worst {worst[0]:.2f} mV at {worst[1]} ({worst[2]}, {worst[3]}), "
          f"{columns} x {lines} pixels to {args.out}")


if __name__ == "__main__":
    main()
