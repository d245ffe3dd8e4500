#!/usr/bin/env python3
"""Judge the hand-off constraints against the committed ones, port by port."""

import argparse
import math
import re
import sys
from pathlib import Path

COLUMNS = ["port", "direction", "setup", "hold"]
SHOWN = 5


def read_slacks(path):
    """{port: (direction, setup, hold)}; INF for an unconstrained side."""
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise ValueError(f"{path}: no header {' '.join(COLUMNS)}")
    slacks = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4 or fields[1] not in ("input", "output"):
            raise ValueError(f"{path}:{number}: unparsed line {line!r}")
        values = []
        for field in fields[2:]:
            if field == "INF":
                values.append(math.inf)
                continue
            try:
                values.append(float(field))
            except ValueError:
                raise ValueError(f"{path}:{number}: slack {field!r} is no number") from None
        if fields[0] in slacks:
            raise ValueError(f"{path}:{number}: {fields[0]} twice")
        slacks[fields[0]] = (fields[1], *values)
    if not slacks:
        raise ValueError(f"{path}: no port")
    return slacks


def constraint_lines(path):
    """Constraints as read, with reference pins and comments taken out."""
    lines = []
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        lines.append(re.sub(r"-reference_pin \[get_pins \{[^}]*\}\]", "-reference_pin REFERENCE", line))
    if not lines:
        raise ValueError(f"{path}: empty")
    return lines


def compare(name, folder, tolerance):
    problems = []
    committed = read_slacks(folder / f"{name}_committed.tsv")
    handoff = read_slacks(folder / f"{name}_handoff.tsv")
    for port in sorted(set(committed) ^ set(handoff)):
        side = "committed" if port in committed else "hand-off"
        problems.append(f"{name}: {port} is timed with the {side} constraints only")
    written = constraint_lines(folder / f"{name}_committed.sdc")
    read_back = constraint_lines(folder / f"{name}_handoff.sdc")
    if sorted(written) != sorted(read_back):
        only_committed = sorted(set(written) - set(read_back))
        only_handoff = sorted(set(read_back) - set(written))
        problems.append(f"{name}: the constraints as read differ beyond the reference pin, "
                        f"{len(only_committed)} lines committed only (first: {only_committed[:1]}), "
                        f"{len(only_handoff)} hand-off only (first: {only_handoff[:1]})")
    worst = {"setup": (0.0, "-"), "hold": (0.0, "-")}
    for port in sorted(set(committed) & set(handoff)):
        if committed[port][0] != handoff[port][0]:
            problems.append(f"{name}: {port} changes direction")
            continue
        for index, side in ((1, "setup"), (2, "hold")):
            before, after = committed[port][index], handoff[port][index]
            if math.isinf(before) or math.isinf(after):
                if before != after:
                    problems.append(f"{name}: {port} {side} slack {before} with the committed constraints, {after} with the hand-off")
                continue
            difference = after - before
            if abs(difference) > abs(worst[side][0]):
                worst[side] = (difference, port)
            if abs(difference) > tolerance:
                problems.append(f"{name}: {port} {side} slack {before:.3f} ps committed, {after:.3f} ps hand-off "
                                f"({difference:+.3f} ps, at most {tolerance} ps)")

    row = (name, len(committed), worst["setup"], worst["hold"], len(problems))
    if len(problems) > SHOWN:
        problems = problems[:SHOWN] + [f"{name}: and {len(problems) - SHOWN} more"]
    return row, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sessions", type=Path, required=True, help="folder of the check sessions")
    parser.add_argument("--session", action="append", required=True, help="LEVEL_MODE_CORNER, one a session pair")
    parser.add_argument("--tolerance", type=float, default=1.0, help="largest slack difference, ps")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    rows = []
    problems = []
    failed = 0
    for name in arguments.session:
        try:
            row, found = compare(name, arguments.sessions, arguments.tolerance)
        except (OSError, ValueError) as error:
            problems.append(f"{name}: {error}")
            failed += 1
            continue
        rows.append(row)
        problems.extend(found)
        failed += row[-1]

    report = ["session\tports\tlargest setup difference (ps)\tport\tlargest hold difference (ps)\tport\tproblems"]
    for name, count, (setup, setup_port), (hold, hold_port), found in rows:
        report.append(f"{name}\t{count}\t{setup:+.3f}\t{setup_port}\t{hold:+.3f}\t{hold_port}\t{found}")
    report.extend(problems)
    verdict = "HANDOFF SDC FAIL" if failed else "HANDOFF SDC PASS"
    report.append(f"{verdict}: {len(rows)} of {len(arguments.session)} sessions compared, "
                  f"{failed} problems, tolerance {arguments.tolerance} ps")
    text = "\n".join(report) + "\n"
    arguments.out.write_text(text)
    sys.stdout.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
