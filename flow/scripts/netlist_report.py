#!/usr/bin/env python3
"""Count the cells of a synthesized netlist by kind and threshold flavor, and hold SLVT to its share."""

import argparse
import re
import sys
from collections import Counter

SLVT_LIMIT = 0.25
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def instances(path, top):
    masters = Counter()
    inside = False
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            if re.match(rf"\s*module\s+{top}\b", line):
                inside = True
            elif inside and re.match(r"\s*endmodule", line):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    masters[match.group(1)] += 1
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    masters = instances(args.netlist, args.top)
    flavors = Counter()
    others = Counter()
    registers = 0
    for master, count in masters.items():
        match = re.match(r".*_ASAP7_75t_(R|L|SL|SRAM)$", master)
        if match:
            flavors[FLAVORS[match.group(1)]] += count
            if re.match(r"(DFF|SDF)", master):
                registers += count
        else:
            others[master] += count
    cells = sum(flavors.values())
    if not cells:
        sys.exit(f"netlist_report: no standard cells in {args.top}")

    print(f"standard cells {cells}, of them registers {registers}")
    for flavor in ("RVT", "LVT", "SLVT", "SRAM"):
        print(f"  {flavor:5} {flavors[flavor]:7} {100 * flavors[flavor] / cells:5.1f}%")
    for master, count in sorted(others.items()):
        print(f"macro {master} {count}")
    share = flavors["SLVT"] / cells
    if share > SLVT_LIMIT:
        sys.exit(f"netlist_report: SLVT share {100 * share:.1f}% is over {100 * SLVT_LIMIT:.0f}%")


if __name__ == "__main__":
    main()
