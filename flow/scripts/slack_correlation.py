#!/usr/bin/env python3
"""Compare the layout flow's setup slack with sign-off's at the same ends, by path class."""

import argparse
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path


def signoff_slacks(path):
    slacks = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and len(fields) >= 7 and fields[1] == "max":
            slacks[fields[5].replace("\\", "")] = (float(fields[4]) * 1000, fields[6])
    if not slacks:
        sys.exit(f"slack_correlation: no setup slack rows in {path}")
    return slacks


def group(pin):
    name = re.sub(r"\[.*", "", pin.split("/")[0])
    return re.sub(r"\$.*", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off timing facts (sta.tsv) of one mode and corner")
    parser.add_argument("--within", type=float, default=30.0, help="ends within this sign-off slack, in ps")
    parser.add_argument("--ends", help="write the chosen ends here")
    parser.add_argument("--flow", help="the flow's slack at each end, as written by slack_correlation.tcl")
    args = parser.parse_args()

    slacks = signoff_slacks(args.signoff)
    chosen = sorted(pin for pin, (slack, _) in slacks.items() if slack < args.within)
    if args.ends:
        Path(args.ends).write_text("".join(f"{pin}\n" for pin in chosen))
        print(f"slack_correlation: {len(chosen)} ends within {args.within} ps")
    if not args.flow:
        return 0

    classes = defaultdict(list)
    for line in Path(args.flow).read_text().splitlines():
        pin, value = line.split("\t")
        if value == "missing" or pin not in slacks:
            sys.exit(f"slack_correlation: the flow has no slack at {pin}")
        slack, start = slacks[pin]
        classes[(group(start), group(pin))].append(float(value) - slack)
    print("start\tend\tends\tmedian_ps\tmax_ps\tmin_ps")
    for (start, end), gaps in sorted(classes.items(), key=lambda item: -len(item[1])):
        print(f"{start}\t{end}\t{len(gaps)}\t{statistics.median(gaps):.1f}\t{max(gaps):.1f}\t{min(gaps):.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
