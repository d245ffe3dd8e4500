#!/usr/bin/env python3
"""Hold the share of SLVT cells in a netlist or DEF to the specification's limit."""

import argparse
import re
import sys
from collections import Counter

LIMIT = 0.25
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
# taps, fillers and decaps carry no logic and are left out of the count
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def def_masters(path):
    masters = Counter()
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if match:
                    masters[match.group(1)] += 1
    if not inside:
        sys.exit(f"slvt_share: no COMPONENTS in {path}")
    return masters


def netlist_masters(path, top):
    masters = Counter()
    inside = False
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            if re.match(rf"\s*module\s+{re.escape(top)}\b", line):
                inside = True
            elif inside and re.match(r"\s*endmodule", line):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    masters[match.group(1)] += 1
    if not inside:
        sys.exit(f"slvt_share: no module {top} in {path}")
    return masters


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="layout")
    source.add_argument("--netlist")
    parser.add_argument("--top", help="module of the netlist")
    args = parser.parse_args()

    if args.netlist:
        if not args.top:
            sys.exit("slvt_share: --netlist needs --top")
        masters = netlist_masters(args.netlist, args.top)
    else:
        masters = def_masters(args.layout)

    flavors = Counter()
    for master, count in masters.items():
        match = FLAVOR.search(master)
        if match and not PHYSICAL_ONLY.match(master):
            flavors[match.group(1)] += count
    cells = sum(flavors.values())
    if not cells:
        sys.exit("slvt_share: no standard cells found")

    share = flavors["SL"] / cells
    print(f"slvt_share: {flavors['SL']} SLVT of {cells} standard cells, {100 * share:.1f}% "
          f"(limit {100 * LIMIT:.0f}%)")
    if share > LIMIT:
        sys.exit("slvt_share: FAIL")
    print("slvt_share: PASS")


if __name__ == "__main__":
    main()
