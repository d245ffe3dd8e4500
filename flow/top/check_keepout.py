#!/usr/bin/env python3
"""Check that the routed top keeps its signal wires out of the sensor keep-out."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "scripts"))
from settings import read_settings  # noqa: E402


def read_macro(path, name):
    """Return the size of a LEF macro and the box around its signal pins, in um."""
    size = None
    pins = []
    inside = False
    pin = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if words[:2] == ["MACRO", name]:
            inside = True
        elif inside and words[:1] == ["SIZE"]:
            size = (float(words[1]), float(words[3]))
        elif inside and words[:1] == ["PIN"]:
            pin = words[1]
        elif inside and pin and words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
            pin = None
        elif inside and pin and words[:1] == ["RECT"]:
            pins.append(tuple(float(word) for word in words[1:5]))
        elif inside and words[:2] == ["END", name]:
            break
    if size is None or not pins:
        sys.exit(f"keep-out: no macro {name} with signal pins in {path}")
    return size, (min(box[0] for box in pins), min(box[1] for box in pins),
                  max(box[2] for box in pins), max(box[3] for box in pins))


def sections(text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}")
    if start < 0 or end < 0:
        sys.exit(f"keep-out: the DEF has no {name} section")
    return text[start:end]


def wire_segments(body, scale):
    """Yield (layer, x1, y1, x2, y2) in um for each wire and via of a routed net."""
    for part in re.split(r"\+\s*ROUTED|\bNEW\b", body)[1:]:
        words = part.replace("(", " ( ").replace(")", " ) ").split()
        layer = words[0]
        points = []
        index = 1
        while index < len(words):
            if words[index] == "(" and words[index - 1] != "RECT":
                x, y = words[index + 1], words[index + 2]
                last = points[-1] if points else (None, None)
                point = (last[0] if x == "*" else int(x) / scale, last[1] if y == "*" else int(y) / scale)
                points.append(point)
                index = words.index(")", index) + 1
            elif words[index] == "RECT":
                close = words.index(")", index)
                dx1, dy1, dx2, dy2 = (int(word) / scale for word in words[index + 2:close])
                x, y = points[-1]
                yield layer, x + dx1, y + dy1, x + dx2, y + dy2
                index = close + 1
            elif words[index] in ("+", ";"):
                break
            else:
                index += 1
        if len(points) == 1:
            yield layer, *points[0], *points[0]
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            yield layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)


def overlaps(shape, box):
    return shape[0] < box[2] and shape[2] > box[0] and shape[1] < box[3] and shape[3] > box[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="deck", required=True)
    parser.add_argument("--lef", required=True, help="LEF of the sensor")
    parser.add_argument("--settings", default="flow/top/settings.tcl")
    args = parser.parse_args()
    settings = read_settings(args.settings)
    master = settings["sensor_master"]
    halo = settings["sensor_halo"]
    (width, height), pin_box = read_macro(args.lef, master)

    text = open(args.deck).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    placed = re.search(r"-\s+(\S+)\s+" + master + r"\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                       sections(text, "COMPONENTS"))
    if not placed:
        sys.exit(f"keep-out: no placed {master} in {args.deck}")
    if placed.group(4) != "N":
        sys.exit(f"keep-out: {master} stands {placed.group(4)}; only R0 (N) is handled")
    instance = placed.group(1)
    x, y = int(placed.group(2)) / scale, int(placed.group(3)) / scale

    # Wires of the sensor's own nets may pass the west halo within the pin span and 1 um either side,
    # and reach the pins on the macro's edge. No other signal wire may enter the macro or its halo.
    keepout = (x - halo, y - halo, x + width + halo, y + height + halo)
    corridor = (x - halo, y + pin_box[1] - 1.0, x + pin_box[2], y + pin_box[3] + 1.0)

    faults = []
    nets = 0
    for match in re.finditer(r"\n\s*-\s+(\S+)(.*?);", sections(text, "NETS"), re.S):
        name, body = match.groups()
        if "ROUTED" not in body:
            continue
        nets += 1
        own = re.search(r"\(\s*" + re.escape(instance) + r"\s+\S+\s*\)", body) is not None
        for shape in wire_segments(body, scale):
            if not overlaps(shape[1:], keepout):
                continue
            inside = (max(shape[1], keepout[0]), max(shape[2], keepout[1]),
                      min(shape[3], keepout[2]), min(shape[4], keepout[3]))
            if own and inside[0] >= corridor[0] and inside[2] <= corridor[2] \
                    and inside[1] >= corridor[1] and inside[3] <= corridor[3]:
                continue
            faults.append(f"{name} {shape[0]} ({shape[1]:.3f} {shape[2]:.3f}) ({shape[3]:.3f} {shape[4]:.3f})")
    if nets == 0:
        sys.exit(f"keep-out: {args.deck} has no routed nets")
    for fault in faults[:20]:
        print(f"keep-out: {fault}")
    if faults:
        sys.exit(f"keep-out: {len(faults)} wire shapes of signal nets inside the sensor keep-out "
                 f"({keepout[0]:.3f} {keepout[1]:.3f} {keepout[2]:.3f} {keepout[3]:.3f})")
    print(f"keep-out: {nets} routed nets, none inside the sensor keep-out but the sensor's own in its corridor")


if __name__ == "__main__":
    main()
