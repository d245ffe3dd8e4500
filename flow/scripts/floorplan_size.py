#!/usr/bin/env python3
"""Size a partition's core from its synthesized netlist and write the outline as Tcl."""

import argparse
import re
import sys
from collections import Counter

from settings import read_settings

ROW_HEIGHT = 0.270
SITE_WIDTH = 0.054
# lowest common step of rows and M4 tracks, so that sram pins land on tracks
Y_STEP = 2.160
X_STEP = 0.432


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif words[0] == "SIZE" and name:
                    sizes[name] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes


def netlist_masters(path):
    masters = Counter()
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign", "inout"):
                masters[match.group(1)] += 1
    return masters


def scan_twin(master):
    return re.sub(r"^DFF([HL])QNx(\d)", r"SDF\1x\2", master)


def snap(value, step):
    return round(round(value / step) * step, 4)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    settings = read_settings(args.settings)
    utilization = settings["utilization"]
    aspect_ratio = settings["aspect_ratio"]
    margin = settings["core_margin"]

    sizes = lef_sizes(args.lef)
    masters = netlist_masters(args.netlist)
    missing = sorted(master for master in masters if master not in sizes)
    if missing:
        sys.exit(f"floorplan_size: no LEF size for {', '.join(missing)}")

    cell_area = macro_area = scan_area = 0.0
    cells = macros = 0
    for master, count in masters.items():
        width, height = sizes[master]
        if height > ROW_HEIGHT + 1e-6:
            macro_area += count * width * height
            macros += count
            continue
        cell_area += count * width * height
        cells += count
        twin = scan_twin(master)
        if twin != master:
            if twin not in sizes:
                sys.exit(f"floorplan_size: {master} has no scan twin {twin}")
            scan_area += count * (sizes[twin][0] - width) * height

    # the scan flops are counted in, since they replace the plain flops right after the floorplan
    needed = cell_area + scan_area + macro_area
    core_area = needed / utilization
    core_height = snap((core_area / aspect_ratio) ** 0.5, Y_STEP)
    core_width = snap(core_area / core_height, X_STEP)
    die_width = round(core_width + 2 * margin, 4)
    die_height = round(core_height + 2 * margin, 4)
    reached = needed / (core_width * core_height)

    with open(args.out, "w") as out:
        out.write(f"set die_width {die_width}\n")
        out.write(f"set die_height {die_height}\n")
    print(f"cells {cells}, cell area {cell_area:.1f} um2, scan flop growth {scan_area:.1f} um2")
    print(f"macros {macros}, macro area {macro_area:.1f} um2")
    print(f"core {core_width} x {core_height} um, die {die_width} x {die_height} um, "
          f"utilization {100 * reached:.1f}%")


if __name__ == "__main__":
    main()
