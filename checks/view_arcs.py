#!/usr/bin/env python3
"""Judge a level's timing views against flat timing of the routed top: a view may be pessimistic, never optimistic."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# timing types of a write_timing_model view; the clock pin's own checks and tree delays are not compared
COMPARED = {"rising_edge", "setup_rising", "hold_rising"}
KNOWN = COMPARED | {"min_pulse_width", "minimum_period", "max_clock_tree_path", "min_clock_tree_path"}

EDGES = ("rise", "fall")


class Problem(Exception):
    pass


TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def tokens(text):
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Problem(f"line {line}: cannot read '{text[position:position + 20]}'")
        word = match.group()
        if not (word.isspace() or word.startswith("/*") or word.startswith("//") or word == "\\\n"):
            yield word, line
        line += word.count("\n")
        position = match.end()


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse(text):
    stream = list(tokens(text))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(stream):
            raise Problem("file ends inside a group")
        word, line = stream[position]
        if expected and word != expected:
            raise Problem(f"line {line}: '{expected}' expected, '{word}' found")
        position += 1
        return word, line

    def arguments():
        args = []
        while stream[position][0] != ")":
            word, _ = take()
            if word != ",":
                args.append(word.strip('"'))
        take(")")
        return args

    def body(group):
        while True:
            word, line = take()
            if word == "}":
                return group
            name = word
            word, line = take()
            if word == ":":
                value = []
                while stream[position][0] != ";":
                    value.append(take()[0])
                take(";")
                group.attributes[name] = " ".join(value).strip('"')
            elif word == "(":
                args = arguments()
                if stream[position][0] == "{":
                    take("{")
                    group.groups.append(body(Group(name, args, line)))
                elif stream[position][0] == ";":
                    take(";")
            else:
                raise Problem(f"line {line}: '{name}' is followed by '{word}'")

    kind, line = take()
    take("(")
    args = arguments()
    take("{")
    library = body(Group(kind, args, line))
    if position != len(stream):
        raise Problem(f"line {stream[position][1]}: text after the library")
    return library


def view_pins(path):
    """{pin: (direction, set of compared timing types)} of the one cell of a view, and {arc: count} not compared"""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Problem(str(error)) from None
    cells = parse(text).find("cell")
    if len(cells) != 1:
        raise Problem(f"{len(cells)} cells, one expected")
    groups = list(cells[0].find("pin"))
    for bus in cells[0].find("bus"):
        groups.extend(bus.find("pin"))
    pins = {}
    skipped = defaultdict(int)
    for pin in groups:
        kinds = set()
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin")
            if kind not in KNOWN:
                raise Problem(f"line {timing.line}: pin {pin.args[0]} has an arc of type {kind}")
            if kind in COMPARED and related == "clk":
                kinds.add(kind)
            else:
                skipped[f"{kind} of {pin.args[0]}" if related is None else f"{kind} from {related}"] += 1
        pins[pin.args[0]] = (pin.attributes.get("direction"), kinds)
    return pins, dict(skipped)


def number(field):
    return None if field == "none" else float(field)


def read_session(path, form):
    """header and figures of one view timing session"""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Problem(str(error)) from None
    header = {}
    figures = {}
    for count, line in enumerate(lines, 1):
        fields = line.split("\t")
        kind = fields[0]
        try:
            if kind in ("corner", "mode", "form", "view") and len(fields) == 2:
                header[kind] = fields[1]
            elif kind == "period" and len(fields) == 2:
                header[kind] = float(fields[1])
            elif kind == "clock" and len(fields) == 10:
                header["clock"] = [number(field) for field in fields[2:]]
            elif kind in ("input", "output") and len(fields) == 4 and fields[3] in ("unconnected", "unloaded"):
                figures[(kind, fields[1], fields[2], "")] = None
            elif kind in ("input", "output") and fields[1] == "top" and len(fields) == 11:
                figures[(kind, "top", fields[2], "")] = [number(field) for field in fields[3:]]
            elif kind == "input" and len(fields) == 10:
                # slack of the paths through a slice input, taken from the arrival at its driver's inputs
                slacks = [number(field) for field in fields[6:]]
                latest, earliest = number(fields[4]), number(fields[5])
                figures[(kind, fields[1], fields[2], "")] = \
                    [None if value is None or latest is None else value + latest for value in slacks[:2]] \
                    + [None if value is None or earliest is None else value - earliest for value in slacks[2:]] \
                    + [fields[3], latest, earliest]
            elif kind == "output" and len(fields) == 12:
                figures[(kind, fields[1], fields[2], fields[3])] = [number(field) for field in fields[4:]]
            else:
                raise ValueError("unknown line")
        except ValueError as error:
            raise Problem(f"line {count}: {error}") from None
    for key in ("corner", "mode", "form", "period", "clock"):
        if key not in header:
            raise Problem(f"no {key} line")
    if header["form"] != form:
        raise Problem(f"written by the {header['form']} form, not {form}")
    if form != "flat" and "view" not in header:
        raise Problem("no view line")
    return header, figures


def group_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


SIDES = (("max", "rise"), ("max", "fall"), ("min", "rise"), ("min", "fall"))


def margins(key, view, flat):
    """(arc, edge, view figure, flat figure, margin) of one pin, the margin positive where the view is pessimistic"""
    found = []
    for index, (side, edge) in enumerate(SIDES):
        a, b = view[index], flat[index]
        if key[0] == "output":
            # arrival at the top's load or port
            arc = "clock to output, latest" if side == "max" else "clock to output, earliest"
            margin = None if a is None or b is None else (a - b if side == "max" else b - a)
        else:
            # slack of the paths through the input
            arc = "setup" if side == "max" else "hold"
            margin = None if a is None or b is None else b - a
        found.append((arc, edge, a, b, margin))
    return found


def judge(level, mode, corner, view_path, view_header, view_figures, flat_header, flat_figures, tolerance):
    lines = []
    problems = []
    for header, name in ((view_header, "view"), (flat_header, "flat")):
        if header["corner"] != corner or header["mode"] != mode:
            problems.append(f"the {name} session is timed in {header['mode']} at {header['corner']}")
    if view_header["period"] != flat_header["period"]:
        problems.append(f"periods differ: {view_header['period']} and {flat_header['period']}")
    try:
        pins, skipped = view_pins(view_path)
    except Problem as error:
        return [f"  problem: {view_path}: {error}"], [f"{view_path}: {error}"], 0

    owners = {"top"} if level == "top" else {key[1] for key in flat_figures if key[1] != "top"}
    flat_keys = {key for key in flat_figures if key[1] in owners}
    view_keys = set(view_figures)
    for key in sorted(flat_keys - view_keys):
        problems.append(f"{key[1]}/{key[2]} {key[3]}: in the flat timing only")
    for key in sorted(view_keys - flat_keys):
        problems.append(f"{key[1]}/{key[2]} {key[3]}: in the view timing only")
    timed_pins = {key[2] for key in view_keys}
    for pin in sorted(pins):
        if pin != "clk" and pin not in timed_pins:
            problems.append(f"view pin {pin}: not timed in the design")

    rows = defaultdict(list)
    upstream = 0.0
    untimed = defaultdict(set)
    view_only = defaultdict(set)
    for key in sorted(flat_keys & view_keys):
        view, flat = view_figures[key], flat_figures[key]
        pin = key[2]
        if view is None or flat is None:
            # a slice input that drives no cell in the slice has no arc in the view
            if view is None and flat is None or flat is None and key[0] == "input" and view[:4] == [None] * 4:
                untimed["no cell behind the pin or no arc"].add(pin)
            else:
                problems.append(f"{key[1]}/{pin}: unconnected or unloaded in one form only")
            continue
        if level == "slice" and key[0] == "input":
            if view[4] != flat[4]:
                problems.append(f"{key[1]}/{pin}: driven by {view[4]} in the view timing, {flat[4]} flat")
            shifts = [abs(a - b) for a, b in zip(view[5:7], flat[5:7]) if a is not None and b is not None]
            upstream = max([upstream] + shifts)
        for arc, edge, view_value, flat_value, margin in margins(key, view, flat):
            if flat_value is None and view_value is None:
                untimed[arc].add(pin)
            elif flat_value is None:
                view_only[arc].add(pin)
            elif view_value is None:
                problems.append(f"{key[1]}/{pin}: {arc} ({edge}) timed flat at {flat_value:.1f} ps, not through the view")
            else:
                rows[(group_name(pin), arc)].append((margin, f"{key[1]}/{pin}" + (f" to {key[3]}" if key[3] else "") + f" ({edge})",
                                                     view_value, flat_value))

    compared = sum(len(items) for items in rows.values())
    failures = [item for items in rows.values() for item in items if item[0] < -tolerance]
    lines.append(f"{level} {mode} {corner}: {view_path}, {compared} edges compared, {len(failures)} optimistic beyond {tolerance:g} ps")
    if level == "slice":
        lines.append(f"  arrivals at the top's drivers of slice inputs differ between the forms by up to {upstream:.2f} ps, "
                     "which the setup and hold figures take out")
    lines.append("  not compared: " + (", ".join(f"{count} {kind}" for kind, count in sorted(skipped.items())) or "none"))
    for label, table in (("untimed in both", untimed), ("timed through the view only", view_only)):
        if table:
            lines.append(f"  {label}: " + "; ".join(f"{arc} of {len(names)} pins ({', '.join(sorted({group_name(name) for name in names}))})"
                                                     for arc, names in sorted(table.items())))
    lines.append(f"  {'group':28} {'arc':26} {'edges':>5} {'least':>7} {'largest':>7}  least at")
    for (group, arc), items in sorted(rows.items(), key=lambda item: (item[0][1], item[0][0])):
        least = min(items)
        lines.append(f"  {group:28} {arc:26} {len(items):5d} {least[0]:7.1f} {max(items)[0]:7.1f}  {least[1]}")
    for margin, where, view_value, flat_value in sorted(failures)[:20]:
        lines.append(f"  optimistic: {where}, view {view_value:.1f} ps, flat {flat_value:.1f} ps, margin {margin:.1f} ps")
    if len(failures) > 20:
        lines.append(f"  optimistic: {len(failures) - 20} more")
    for problem in problems[:40]:
        lines.append(f"  problem: {problem}")
    if len(problems) > 40:
        lines.append(f"  problem: {len(problems) - 40} more")
    if not compared:
        problems.append("nothing compared")
    return lines, problems + [f"{len(failures)} optimistic edges"] * bool(failures), compared


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=("slice", "top"))
    parser.add_argument("--sessions", required=True, type=Path, help="folder of the view timing sessions FORM_MODE_CORNER.tsv")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--tolerance", required=True, type=float, help="ps a view may be optimistic by")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    lines = [f"margin, ps: the view's latest arrival less the flat one, the flat earliest arrival less the view's, the flat "
             f"setup or hold slack less the view's; a view fails below -{args.tolerance:g} ps"]
    failed = []
    total = 0
    for mode in args.modes:
        for corner in args.corners:
            name = f"{mode}_{corner}"
            try:
                flat_header, flat_figures = read_session(args.sessions / f"flat_{name}.tsv", "flat")
                view_header, view_figures = read_session(args.sessions / f"{args.level}_{name}.tsv", args.level)
            except Problem as error:
                lines.append(f"{args.level} {mode} {corner}: {error}")
                failed.append(f"{name}: {error}")
                continue
            found, problems, compared = judge(args.level, mode, corner, view_header["view"], view_header, view_figures,
                                              flat_header, flat_figures, args.tolerance)
            lines.extend(found)
            total += compared
            failed.extend(f"{name}: {problem}" for problem in problems)
    verdict = "FAIL" if failed else "PASS"
    lines.append(f"view arcs {args.level}: {verdict}, {total} edges in {len(args.modes) * len(args.corners)} sessions, "
                 f"tolerance {args.tolerance:g} ps")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failed:
        sys.exit(f"view arcs {args.level}: " + "; ".join(failed[:10]) + ("; ..." if len(failed) > 10 else ""))


if __name__ == "__main__":
    main()
