#!/usr/bin/env python3
"""Hold the port arcs of a level's Liberty views against the flat timing at the same ports."""

import argparse
import bisect
import re
import sys
from collections import defaultdict
from pathlib import Path

# timing types of a write_timing_model view; the clock pin's own checks and tree delays are not compared
COMPARED = {"rising_edge", "setup_rising", "hold_rising"}
KNOWN = COMPARED | {"min_pulse_width", "minimum_period", "max_clock_tree_path", "min_clock_tree_path"}


class LibertyError(Exception):
    pass


TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def tokens(text):
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"line {line}: cannot read '{text[position:position + 20]}'")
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
            raise LibertyError("file ends inside a group")
        word, line = stream[position]
        if expected and word != expected:
            raise LibertyError(f"line {line}: '{expected}' expected, '{word}' found")
        position += 1
        return word, line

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
                args = []
                while stream[position][0] != ")":
                    word, _ = take()
                    if word != ",":
                        args.append(word.strip('"'))
                take(")")
                if stream[position][0] == "{":
                    take("{")
                    group.groups.append(body(Group(name, args, line)))
                else:
                    if stream[position][0] == ";":
                        take(";")
                    group.attributes.setdefault(name, args)
            else:
                raise LibertyError(f"line {line}: '{name}' is followed by '{word}'")

    kind, line = take()
    take("(")
    args = []
    while stream[position][0] != ")":
        word, _ = take()
        if word != ",":
            args.append(word.strip('"'))
    take(")")
    take("{")
    library = body(Group(kind, args, line))
    if position != len(stream):
        raise LibertyError(f"line {stream[position][1]}: text after the library")
    return library


def numbers(values, line):
    try:
        return [[float(item) for item in row.replace("\\", "").split(",") if item.strip()] for row in values]
    except ValueError as error:
        raise LibertyError(f"line {line}: {error}") from None


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0] if group.args else "", {})
        self.variables = [template.get(f"variable_{index}") for index in (1, 2)]
        self.indices = []
        for index in (1, 2):
            key = f"index_{index}"
            source = group.attributes.get(key, template.get(key))
            if source is not None:
                self.indices.append(numbers(source, group.line)[0])
        self.variables = self.variables[:len(self.indices)]
        if "values" not in group.attributes:
            raise LibertyError(f"line {group.line}: table without values")
        self.values = numbers(group.attributes["values"], group.line)
        rows = len(self.indices[0]) if self.indices else 1
        columns = len(self.indices[1]) if len(self.indices) > 1 else None
        if columns is None and len(self.indices) == 1:
            self.values = [[value] for value in self.values[0]] if len(self.values) == 1 else self.values
        shape = (len(self.values), {len(row) for row in self.values})
        if shape != (rows, {columns or 1}):
            raise LibertyError(f"line {group.line}: table of {shape[0]} rows does not fit its indices")
        if None in self.variables:
            raise LibertyError(f"line {group.line}: table without variables")

    def __call__(self, **point):
        try:
            coordinates = [point[variable] for variable in self.variables]
        except KeyError as error:
            raise LibertyError(f"no figure for table variable {error}") from None
        if not self.indices:
            return self.values[0][0]
        if len(self.indices) == 1:
            return interpolate(self.indices[0], [row[0] for row in self.values], coordinates[0])
        column = [interpolate(self.indices[1], row, coordinates[1]) for row in self.values]
        return interpolate(self.indices[0], column, coordinates[0])


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    at = min(max(bisect.bisect_right(index, x) - 1, 0), len(index) - 2)
    x0, x1 = index[at], index[at + 1]
    return values[at] + (values[at + 1] - values[at]) * (x - x0) / (x1 - x0)


def arcs(path):
    """{pin: {timing_type: [(table kind, Table)]}} of the one cell of a view, and the timing types not compared"""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise LibertyError(str(error)) from None
    library = parse(text)
    templates = {}
    for group in library.find("lu_table_template"):
        template = {name: value for name, value in group.attributes.items()}
        templates[group.args[0]] = template
    cells = library.find("cell")
    if len(cells) != 1:
        raise LibertyError(f"{len(cells)} cells, one expected")
    pins = {}
    skipped = defaultdict(int)
    pin_groups = list(cells[0].find("pin"))
    for bus in cells[0].find("bus"):
        pin_groups.extend(bus.find("pin"))
    for pin in pin_groups:
        entry = pins.setdefault(pin.args[0], {"direction": pin.attributes.get("direction"), "arcs": defaultdict(list)})
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin")
            if kind not in KNOWN:
                raise LibertyError(f"line {timing.line}: pin {pin.args[0]} has an arc of type {kind}")
            if kind not in COMPARED or related != "clk":
                skipped[f"{kind} from {related}"] += 1
                continue
            wanted = ("cell_rise", "cell_fall") if kind == "rising_edge" else ("rise_constraint", "fall_constraint")
            tables = {group.kind: group for group in timing.groups if group.kind in wanted}
            if set(tables) != set(wanted):
                raise LibertyError(f"line {timing.line}: {kind} arc of {pin.args[0]} lacks {set(wanted) - set(tables)}")
            entry["arcs"][kind].append({name: Table(group, templates) for name, group in tables.items()})
    return pins, dict(skipped)


def read_timing(path):
    """flat figures of one corner from the view timing session"""
    figures = {"clock": {}, "input": {}, "output": {}}
    header = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        sys.exit(f"view arcs: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        kind = fields[0]
        try:
            if kind in ("corner", "period") and len(fields) == 2:
                header[kind] = fields[1] if kind == "corner" else float(fields[1])
            elif kind in ("uncertainty", "derate") and len(fields) == 3:
                header[fields[1]] = float(fields[2])
            elif kind == "clock" and len(fields) == 11:
                figures["clock"][fields[1]] = values(fields[3:])
            elif kind in ("input", "output") and len(fields) == 4 and fields[3] in ("unloaded", "undriven"):
                figures[kind][(fields[1], fields[2])] = None
            elif kind == "input" and len(fields) == 11:
                figures["input"][(fields[1], fields[2])] = values(fields[3:])
            elif kind == "output" and len(fields) == 8:
                figures["output"][(fields[1], fields[2])] = values(fields[3:])
            else:
                raise ValueError("unknown line")
        except ValueError as error:
            sys.exit(f"view arcs: {path}:{number}: cannot read '{line}' ({error})")
    for key in ("corner", "period", "setup", "hold", "early", "late"):
        if key not in header:
            sys.exit(f"view arcs: {path}: no {key} line")
    return header, figures


def values(fields):
    return [None if field == "none" else float(field) for field in fields]


EDGES = ("max_rise", "max_fall", "min_rise", "min_fall")


def by_edge(values):
    return dict(zip(EDGES, values))


def group_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def compare(level, lib_pins, header, figures, late):
    """rows of (group, arc, pins, liberty, flat, least difference, largest difference); problems"""
    period = header["period"]
    side = "max" if late else "min"
    owners = ["top"] if level == "top" else sorted(owner for owner in figures["clock"] if owner != "top")
    results = defaultdict(list)
    unmatched = defaultdict(int)
    problems = []
    for owner in owners:
        if owner not in figures["clock"]:
            problems.append(f"{owner}: no clock line")
            continue
        clock = figures["clock"][owner]
        arrival = by_edge(clock[:4])
        slew = by_edge(clock[4:])
        clock_slew = slew[f"{side}_rise"]
        for direction in ("input", "output"):
            for other, pin in figures[direction]:
                if other == owner and pin not in lib_pins:
                    problems.append(f"{owner}/{pin}: not in the view")
        for pin, entry in sorted(lib_pins.items()):
            if pin == "clk":
                continue
            direction = entry["direction"]
            if direction not in ("input", "output"):
                problems.append(f"{pin}: direction {direction}")
                continue
            key = (owner, pin)
            if key not in figures[direction]:
                problems.append(f"{owner}/{pin}: not in the flat timing")
                continue
            kind = "rising_edge" if direction == "output" else "setup_rising" if late else "hold_rising"
            if not entry["arcs"].get(kind):
                unmatched[kind] += 1
                continue
            flat = figures[direction][key]
            if flat is None:
                problems.append(f"{owner}/{pin}: no driver or load in the flat timing")
                continue
            tables = entry["arcs"][kind]
            if direction == "output":
                edges = by_edge(flat[:4])
                load = flat[4]
                times = [edges[f"{side}_{edge}"] for edge in ("rise", "fall")]
                launch = arrival[f"{side}_rise"]
                if None in times or launch is None:
                    problems.append(f"{owner}/{pin}: clock-to-output untimed in the flat timing")
                    continue
                flat_value = (max if late else min)(times) - launch
                derate = header["late" if late else "early"]
                lib_values = [derate * table[name](input_net_transition=clock_slew, total_output_net_capacitance=load)
                              for table in tables for name in ("cell_rise", "cell_fall")]
                arc = "clock to output, latest" if late else "clock to output, earliest"
            else:
                required = by_edge(flat[:4])
                data_slew = by_edge(flat[4:])
                flat_values = []
                for edge in ("rise", "fall"):
                    value = required[f"{side}_{edge}"]
                    if value is None:
                        continue
                    if late:
                        flat_values.append(arrival["min_rise"] + period - header["setup"] - value)
                    else:
                        flat_values.append(value - arrival["max_rise"] - header["hold"])
                if not flat_values:
                    problems.append(f"{owner}/{pin}: {kind.split('_')[0]} untimed in the flat timing")
                    continue
                flat_value = max(flat_values)
                lib_values = []
                for table in tables:
                    for name, edge in (("rise_constraint", "rise"), ("fall_constraint", "fall")):
                        point = {"related_pin_transition": clock_slew,
                                 "constrained_pin_transition": data_slew[f"{side}_{edge}"]}
                        lib_values.append(table[name](**point))
                arc = "setup" if late else "hold"
            lib_value = (max if late or direction == "input" else min)(lib_values)
            results[(group_name(pin), arc)].append((lib_value, flat_value))
    rows = []
    for (group, arc), pairs in sorted(results.items(), key=lambda item: (item[0][1], item[0][0])):
        worst = max if arc != "clock to output, earliest" else min
        differences = [lib - flat for lib, flat in pairs]
        rows.append((group, arc, len(pairs), worst(lib for lib, _ in pairs), worst(flat for _, flat in pairs),
                     min(differences), max(differences)))
    return rows, problems, dict(unmatched)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=("slice", "top"))
    parser.add_argument("--view", action="append", default=[], metavar="CORNER=LIBERTY", required=True)
    parser.add_argument("--timing", action="append", default=[], metavar="CORNER=TSV", required=True)
    parser.add_argument("--late", default="SS", help="corner of the setup and latest clock-to-output figures")
    parser.add_argument("--early", default="FF", help="corner of the hold and earliest clock-to-output figures")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    views = dict(item.split("=", 1) for item in args.view)
    timings = dict(item.split("=", 1) for item in args.timing)
    for corner in (args.late, args.early):
        if corner not in views or corner not in timings:
            sys.exit(f"view arcs: no view or flat timing for {corner}")
    lines = []
    failed = []
    for corner, late in ((args.late, True), (args.early, False)):
        try:
            lib_pins, skipped = arcs(views[corner])
        except LibertyError as error:
            sys.exit(f"view arcs: {views[corner]}: {error}")
        header, figures = read_timing(timings[corner])
        if header["corner"] != corner:
            sys.exit(f"view arcs: {timings[corner]} is timed at {header['corner']}, not {corner}")
        rows, problems, unmatched = compare(args.level, lib_pins, header, figures, late)
        compared = sum(row[2] for row in rows)
        lines.append(f"{args.level} {corner}: {views[corner]} against {timings[corner]}")
        lines.append(f"  {compared} pin arcs compared; not compared: "
                     + (", ".join(f"{count} {kind}" for kind, count in sorted(skipped.items())) or "none")
                     + "; pins without the arc: "
                     + (", ".join(f"{count} {kind}" for kind, count in sorted(unmatched.items())) or "none"))
        lines.append(f"  {'group':24} {'arc':26} {'pins':>5} {'view':>8} {'flat':>8} {'view-flat':>17}")
        for group, arc, count, lib, flat, low, high in rows:
            lines.append(f"  {group:24} {arc:26} {count:5d} {lib:8.1f} {flat:8.1f} {low:8.1f} {high:8.1f}")
        for problem in problems:
            lines.append(f"  problem: {problem}")
        if problems or not rows:
            failed.append(f"{corner}: {len(problems)} problems, {len(rows)} groups")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failed:
        sys.exit("view arcs: " + "; ".join(failed))


if __name__ == "__main__":
    main()
