#!/usr/bin/env python3
"""Sum the repeater runs of the spine crossings into delay per mm and repeater spacing."""

import argparse
import statistics
import sys
from collections import defaultdict
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", help="repeater runs as written by spine_delay.tcl")
    parser.add_argument("--shortest", type=float, default=50.0, help="least length of a crossing, in um")
    args = parser.parse_args()

    lines = Path(args.runs).read_text().splitlines()
    if not lines or lines[0].split("\t")[0] != "crossing":
        sys.exit(f"spine_delay: {args.runs} has no header")
    crossings = defaultdict(list)
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            sys.exit(f"spine_delay: cannot read '{line}'")
        crossing, _, runs, length, delay, buffers = fields
        if float(length) >= args.shortest:
            crossings[crossing].append((float(length), float(delay), int(buffers)))
    if not crossings:
        sys.exit(f"spine_delay: no crossing of {args.shortest} um or more in {args.runs}")
    print("crossing\tpaths\tps_per_mm\tum_per_buffer\tlongest_um\tits_delay_ps")
    for crossing, paths in crossings.items():
        length = sum(path[0] for path in paths)
        delay = sum(path[1] for path in paths)
        buffers = sum(path[2] for path in paths)
        longest = max(paths)
        print(f"{crossing}\t{len(paths)}\t{1000 * delay / length:.0f}\t{length / max(buffers, 1):.0f}\t"
              f"{longest[0]:.0f}\t{longest[1]:.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
