#!/usr/bin/env python3
"""Hold the die outline of a DEF to an aspect ratio (width over height)."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--ratio", type=float, default=2.0)
    parser.add_argument("--tolerance", type=float, default=0.05, help="relative")
    args = parser.parse_args()

    units = None
    corners = None
    with open(args.layout) as layout:
        for line in layout:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA\s+(.*);", line)
            if match:
                corners = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(1))]
                break
    if units is None or not corners:
        sys.exit(f"outline_ratio: no UNITS or DIEAREA in {args.layout}")

    xs = [x for x, _ in corners]
    ys = [y for _, y in corners]
    width = (max(xs) - min(xs)) / units
    height = (max(ys) - min(ys)) / units
    if len(corners) > 2 and len(set(xs)) * len(set(ys)) != 4:
        sys.exit(f"outline_ratio: the outline of {args.layout} is not a rectangle")
    ratio = width / height
    low = args.ratio * (1 - args.tolerance)
    high = args.ratio * (1 + args.tolerance)
    print(f"outline_ratio: {width:.2f} x {height:.2f} um, ratio {ratio:.3f} (allowed {low:.2f} to {high:.2f})")
    if not low <= ratio <= high:
        sys.exit("outline_ratio: FAIL")
    print("outline_ratio: PASS")


if __name__ == "__main__":
    main()
