#!/usr/bin/env python3
"""Setup margin of a sign-off run at one corner: the worst end of each kind, and the borrow at the latches."""

import argparse
import re
import statistics
import sys
from pathlib import Path

KINDS = ("register", "macro", "output", "latch")


class Missing(Exception):
    pass


def read_facts(path):
    if not path.is_file():
        raise Missing(f"{path}: no such file")
    ends = []
    macro_pins = set()
    worst = None
    complete = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "slack" and len(fields) > 1 and fields[1] == "max":
            if len(fields) != 7:
                raise Missing(f"{path}:{number}: cannot read the slack row '{line}'")
            try:
                slack = float(fields[4])
            except ValueError:
                raise Missing(f"{path}:{number}: slack '{fields[4]}' is no number")
            ends.append({"role": fields[2], "port": fields[3] == "1", "slack": slack, "pin": fields[5], "start": fields[6]})
        elif fields[0] == "macro_pin" and len(fields) == 2:
            macro_pins.add(fields[1])
        elif fields[0] == "worst" and len(fields) == 3 and fields[1] == "max":
            worst = float(fields[2])
        elif fields[0] == "end":
            complete = True
    if not complete:
        raise Missing(f"{path}: the timing session did not finish its facts (no end row)")
    if not ends or worst is None:
        raise Missing(f"{path}: no setup slack rows or no worst setup slack")
    return ends, macro_pins, worst


def kind_of(end, macro_pins):
    if end["role"] == "latch setup":
        return "latch"
    if end["role"] == "output setup":
        return "output"
    if end["role"] == "setup":
        return "macro" if end["pin"] in macro_pins else "register"
    return end["role"]


def read_borrow(path):
    """{latch instance: (actual, max) borrow in ns} of the latch paths in a setup report."""
    if not path.is_file():
        raise Missing(f"{path}: no such file")
    found = {}
    for block in re.split(r"^Startpoint: ", path.read_text(), flags=re.M)[1:]:
        end = re.search(r"^Endpoint: (\S+)\s*\n?\s*\(([^)]*)\)", block, re.M)
        if not end:
            raise Missing(f"{path}: a path without a readable endpoint")
        if "latch" not in end.group(2):
            continue
        actual = re.search(r"^actual time borrow\s+(-?[\d.]+)", block, re.M)
        limit = re.search(r"^max time borrow\s+(-?[\d.]+)", block, re.M)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \(", block, re.M)
        if not actual or not limit or not slack:
            raise Missing(f"{path}: the latch path to {end.group(1)} has no borrow or slack lines")
        found[end.group(1)] = (float(actual.group(1)), float(limit.group(1)))
    return found


def ps(seconds):
    return f"{seconds * 1000:+.1f}"


def report_mode(run, mode, corner, lines):
    folder = run / "timing" / mode / corner
    ends, macro_pins, worst = read_facts(folder / "sta.tsv")
    borrow = read_borrow(folder / "setup.rpt")

    least = min(end["slack"] for end in ends)
    if abs(least - worst) > 1e-6:
        raise Missing(f"{folder}/sta.tsv: worst setup {worst} ns, but its ends reach {least} ns")

    by_kind = {}
    for end in ends:
        by_kind.setdefault(kind_of(end, macro_pins), []).append(end)
    if not by_kind.get("register"):
        raise Missing(f"{folder}/sta.tsv: no register end")

    lines.append(f"{mode} {corner}: worst setup {ps(worst)} ps over {len(ends)} ends")
    lines.append(f"  {'end':<10}{'ends':>7}{'worst':>10}  at (from)")
    for kind in list(KINDS) + sorted(set(by_kind) - set(KINDS)):
        group = by_kind.get(kind)
        if not group:
            lines.append(f"  {kind:<10}{0:>7}")
            continue
        first = min(group, key=lambda end: end["slack"])
        lines.append(f"  {kind:<10}{len(group):>7}{ps(first['slack']):>10}  {first['pin']} ({first['start']})")

    latches = by_kind.get("latch", [])
    if not latches:
        return
    # A latch that borrows shows zero slack, and only its report path tells how much it took.
    borrowing = [end for end in latches if end["slack"] <= 1e-9]
    known = {}
    unknown = []
    for end in borrowing:
        name = end["pin"].rsplit("/", 1)[0]
        if name in borrow:
            known[name] = borrow[name]
        else:
            unknown.append(name)
    others = [end for end in latches if end not in borrowing]
    text = f"  latches: {len(borrowing)} of {len(latches)} borrow"
    if others:
        first = min(others, key=lambda end: end["slack"])
        text += f", the least slack of the others {ps(first['slack'])} ps at {first['pin']}"
    lines.append(text)
    if borrowing and not known:
        raise Missing(f"{folder}/setup.rpt: {len(borrowing)} latches borrow, and the report gives the borrow of none")
    if known:
        taken = sorted((figures[0] for figures in known.values()), reverse=True)
        name, (most, limit) = max(known.items(), key=lambda item: item[1][0])
        lines.append(f"  borrow of the {len(known)} in the report: worst {most * 1000:.1f} ps at {name} "
                     f"(of {limit * 1000:.1f} ps allowed), median {statistics.median(taken) * 1000:.1f} ps, "
                     f"least {taken[-1] * 1000:.1f} ps")
    if unknown:
        lines.append(f"  borrow not in the report: {' '.join(sorted(unknown))}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="folder of a sign-off run, holding timing/MODE/CORNER")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--mode", action="append", help="default: every mode of the run")
    args = parser.parse_args()

    run = Path(args.run)
    modes = args.mode or sorted(path.name for path in (run / "timing").glob("*") if (path / args.corner).is_dir())
    if not modes:
        print(f"setup_margin: {run}/timing holds no mode timed at {args.corner}")
        return 1

    lines = [f"Setup margin of {run} at {args.corner} (ps)"]
    try:
        for mode in modes:
            report_mode(run, mode, args.corner, lines)
    except Missing as problem:
        print("\n".join(lines))
        print(f"setup_margin: {problem}")
        return 1
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
