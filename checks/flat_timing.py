#!/usr/bin/env python3
"""Judge the flat timing sessions of the cluster against the slice port budgets and the clock plan."""

import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
LEVELS = ("cluster", "slice")

def read_session(path):
    rows = {}
    with open(path) as text:
        for line in text:
            fields = line.rstrip("\n").split("\t")
            rows.setdefault(fields[0], []).append(fields[1:])
    return rows


def budget_rows(path):
    """Rows of port_budgets in the slice budget file, in order: name, mode, direction, share and least delay."""
    text = Path(path).read_text()
    block = re.search(r"^set\s+port_budgets\s+\{\n(.*?)^\}", text, re.M | re.S)
    if not block:
        sys.exit(f"flat_timing: {path} sets no port_budgets")
    found = []
    for line in block.group(1).splitlines():
        if not line.strip():
            continue
        row = re.fullmatch(r"\s*(\w+)\s+(input|output)\s+(0\.\d+)\s+(\d+)\s+(\d+|-)\s+\{[^{}]+\}\s*", line)
        if not row:
            sys.exit(f"flat_timing: {path}: cannot read the budget row '{line.strip()}'")
        # the scan rows are timed in the shift mode, the others in the functional mode
        mode = "shift" if row.group(1).startswith("scan_") else "func"
        found.append((row.group(1), mode, row.group(2), float(row.group(3)), float(row.group(4))))
    if not found:
        sys.exit(f"flat_timing: {path} has no budget rows")
    return found


def number(text):
    return float(text) if text not in ("", "none") else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sessions", required=True, help="folder of the session results")
    parser.add_argument("--budgets", default="constraints/llc_slice_budgets.tcl")
    parser.add_argument("--slice-insertion", type=float, required=True)
    parser.add_argument("--slice-skew", type=float, required=True)
    parser.add_argument("--input", action="append", default=[], help="NAME=PATH, listed in the report")
    parser.add_argument("--note", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    failures = []

    def fail(text):
        failures.append(text)
        return "FAIL"

    sessions = {}
    for level in LEVELS:
        for mode in MODES:
            for corner in CORNERS:
                path = Path(args.sessions) / f"{level}_{mode}_{corner}.tsv"
                if not path.is_file() or "wns" not in (rows := read_session(path)):
                    fail(f"session {level} {mode} {corner} gave no results ({path})")
                    continue
                sessions[level, mode, corner] = rows

    lines.append("Flat timing of llc_cluster with its slices linked as hierarchy")
    lines.append("")
    for item in args.input:
        name, _, path = item.partition("=")
        lines.append(f"{name:<20} {path}")
    for note in args.note:
        lines.append(f"note: {note}")
    lines.append("")

    # parasitics read for every driver with a load
    for (level, mode, corner), rows in sessions.items():
        found = rows.get("unannotated")
        if not found:
            fail(f"session {level} {mode} {corner} did not count its unannotated drivers")
        elif int(found[0][0]) or int(found[0][1]):
            fail(f"session {level} {mode} {corner}: {found[0][0]} loaded drivers without parasitics and "
                 f"{found[0][1]} in part, such as {' '.join(found[0][2:3])}")

    # whole design
    lines.append("Slack (ps)")
    lines.append(f"{'level':<10}{'mode':<7}{'corner':<8}{'setup WNS':>11}{'setup TNS':>13}{'hold WNS':>11}{'hold TNS':>11}")
    for (level, mode, corner), rows in sessions.items():
        figures = {(side, kind): float(value) for kind in ("wns", "tns") for side, value in rows[kind]}
        state = "not judged" if level == "slice" else ""
        if level == "cluster" and (figures["max", "wns"] < 0 or figures["min", "wns"] < 0):
            state = fail(f"flat slack {mode} {corner}: setup {figures['max', 'wns']:.1f}, hold {figures['min', 'wns']:.1f}")
        lines.append(f"{level:<10}{mode:<7}{corner:<8}{figures['max', 'wns']:>11.1f}{figures['max', 'tns']:>13.1f}"
                     f"{figures['min', 'wns']:>11.1f}{figures['min', 'tns']:>11.1f}  {state}".rstrip())
    lines.append("")

    # slice port budgets
    lines.append("Slice port budgets (ps): top share of the period against its budget, the earliest arrival of")
    lines.append("an input against its least delay, and the flat slack")
    lines.append(f"{'crossing':<17}{'mode':<7}{'corner':<8}{'pins':>6}{'top share':>11}{'budget':>9}"
                 f"{'earliest':>10}{'least':>7}{'setup':>9}{'hold':>9}")
    paths = []
    for name, mode, direction, budget_share, least in budget_rows(args.budgets):
        for corner in CORNERS:
            rows = sessions.get(("cluster", mode, corner))
            if rows is None:
                continue
            period = float(rows["period"][0][0])
            budget = budget_share * period
            found = [row for row in rows.get("crossing", []) if row[0] == name]
            if not found or len(found[0]) < 6:
                state = fail(f"crossing {name} {mode} {corner} was not timed ({' '.join(found[0]) if found else 'no line'})")
                lines.append(f"{name:<17}{mode:<7}{corner:<8}{'':>6}{'':>11}{budget:>9.0f}{'':>10}{'':>7}{'':>9}{'':>9}"
                             f"  {state}")
                continue
            _, pins, share, setup, hold, earliest = found[0][:6]
            share, setup, hold = float(share), float(setup), number(hold)
            state = []
            if share > budget:
                state.append(fail(f"crossing {name} {mode} {corner}: top share {share:.1f} ps over {budget:.0f} ps"))
            # an input may change no earlier than its least delay after the mean arrival at the slice's registers
            least_text = "-"
            if direction == "input":
                earliest = number(earliest)
                least_text = f"{least:.0f}"
                if earliest is None:
                    state.append(fail(f"crossing {name} {mode} {corner}: no earliest arrival"))
                elif earliest < least:
                    state.append(fail(f"crossing {name} {mode} {corner}: earliest arrival {earliest:.1f} ps, "
                                      f"before its least delay of {least:.0f} ps"))
            earliest_text = "-" if earliest in ("-", None) else f"{earliest:.1f}"
            if setup < 0 or (hold is not None and hold < 0):
                state.append(fail(f"crossing {name} {mode} {corner}: slack setup {setup:.1f}, hold {hold}"))
            hold_text = f"{hold:.1f}" if hold is not None else "-"
            lines.append(f"{name:<17}{mode:<7}{corner:<8}{pins:>6}{share:>11.1f}{budget:>9.0f}{earliest_text:>10}"
                         f"{least_text:>7}{setup:>9.1f}{hold_text:>9}  {' '.join(sorted(set(state)))}".rstrip())
            for row in rows.get("crossing_path", []):
                # the latest paths at the slow corner, the earliest at the fast one
                if row[0] == name and (corner == "FF") == (row[1] == "earliest"):
                    paths.append(f"{name} {mode} {corner} worst {row[1]}: {row[2]} -> {row[3]} -> {row[4]}")

    for corner in CORNERS:
        rows = sessions.get(("cluster", "func", corner))
        if rows is None:
            continue
        for name in ("request_to_grant", "grant_to_slice"):
            found = [row for row in rows.get("half", []) if row[0] == name]
            if not found or len(found[0]) < 4:
                lines.append(f"{name:<17}{'func':<7}{corner:<8}  {fail(f'arbiter half {name} {corner} was not timed')}")
                continue
            setup = float(found[0][1])
            state = fail(f"arbiter half {name} {corner}: slack {setup:.1f}") if setup < 0 else ""
            lines.append(f"{name:<17}{'func':<7}{corner:<8}{'':>6}{'':>11}{'':>9}{setup:>9.1f}{'':>9}  {state}".rstrip())
            if corner == "SS":
                paths.append(f"{name} func worst slack: {found[0][2]} -> {found[0][3]}")

    for mode in MODES:
        for corner in CORNERS:
            rows = sessions.get(("cluster", mode, corner))
            if rows is None:
                continue
            for port in ("mesh_in", "mesh_out"):
                found = [row for row in rows.get("port", []) if row[0] == port]
                if not found or len(found[0]) < 3:
                    lines.append(f"{port:<17}{mode:<7}{corner:<8}  {fail(f'{port} {mode} {corner} was not timed')}")
                    continue
                setup, hold = float(found[0][1]), float(found[0][2])
                state = fail(f"{port} {mode} {corner}: slack setup {setup:.1f}, hold {hold:.1f}") if min(setup, hold) < 0 else ""
                lines.append(f"{port:<17}{mode:<7}{corner:<8}{'':>6}{'':>11}{'':>9}{setup:>9.1f}{hold:>9.1f}  {state}".rstrip())
    lines.append("")

    # clock arrival, midway between early and late, at the rising-edge registers of clk
    lines.append("Clock arrival at the registers of clk (ps, midway between early and late)")
    lines.append(f"{'group':<12}{'mode':<7}{'corner':<8}{'registers':>10}{'min':>9}{'mean':>9}{'max':>9}{'skew':>8}"
                 f"{'root':>9}{'insertion':>11}")
    for (level, mode, corner), rows in sessions.items():
        if level != "cluster" or mode != "func":
            continue
        roots = {row[0]: float(row[2]) for row in rows.get("root", [])}
        for group, count, low, mean, high, *ends in rows.get("latency", []):
            low, mean, high = float(low), float(mean), float(high)
            skew = high - low
            root_text = insertion_text = ""
            state = []
            if group in roots:
                insertion = mean - roots[group]
                root_text, insertion_text = f"{roots[group]:.1f}", f"{insertion:.1f}"
                if insertion > args.slice_insertion:
                    state.append(fail(f"{group} {corner}: insertion {insertion:.1f} ps over {args.slice_insertion:g}"))
                if skew > args.slice_skew:
                    state.append(fail(f"{group} {corner}: skew {skew:.1f} ps over {args.slice_skew:g}"))
            lines.append(f"{group:<12}{mode:<7}{corner:<8}{count:>10}{low:>9.1f}{mean:>9.1f}{high:>9.1f}{skew:>8.1f}"
                         f"{root_text:>9}{insertion_text:>11}  {' '.join(sorted(set(state)))}".rstrip())
        latency = {row[0]: row for row in rows.get("latency", [])}
        count = int(rows["slices"][0][0]) if rows.get("slices") else 0
        if not count:
            lines.append(f"{'':<27}{fail(f'no slices found in the {corner} session')}")
        for index in range(count):
            group = f"u_slice_{index}"
            if group not in latency or group not in roots:
                lines.append(f"{group:<12}{mode:<7}{corner:<8}  {fail(f'{group} {corner}: no register arrival or clock root')}")
        if "top" in latency and "slices" in latency:
            offset = float(latency["top"][3]) - float(latency["slices"][3])
            lines.append(f"{'':<27}top registers against the slice registers: {offset:+.1f} ps")
            if len(latency["top"]) >= 7:
                lines.append(f"{'':<27}earliest top register {latency['top'][5]}, latest {latency['top'][6]}")
        reference = rows.get("reference")
        if not reference or len(reference[0]) < 5 or not int(reference[0][4]):
            lines.append(f"{'':<27}{fail(f'the top port delays of the {corner} session were not set from the top registers')}")
        else:
            sinks, mean, arrival, name, replayed = reference[0][:5]
            lines.append(f"{'':<27}top port delays from {name} ({float(arrival):.1f} ps), nearest the mean "
                         f"{float(mean):.1f} ps of {sinks} top registers ({replayed} port delays)")
    for (level, mode, corner), rows in sessions.items():
        if level == "slice" and mode == "func":
            for group, count, low, mean, high, *ends in rows.get("latency", []):
                low, mean, high = float(low), float(mean), float(high)
                lines.append(f"{'alone':<12}{mode:<7}{corner:<8}{count:>10}{low:>9.1f}{mean:>9.1f}{high:>9.1f}{high - low:>8.1f}")
    lines.append("")

    # slice-internal hold
    lines.append("Worst hold inside a slice, register to register (ps)")
    lines.append(f"{'mode':<7}{'corner':<8}{'alone':>9}{'flat worst':>12}{'change':>9}  slice")
    for mode in MODES:
        for corner in CORNERS:
            flat = sessions.get(("cluster", mode, corner))
            alone = sessions.get(("slice", mode, corner))
            if flat is None or alone is None:
                continue
            holds = [(float(row[1]), row[0]) for row in flat.get("inner_hold", []) if row[1] != "none"]
            alone_holds = [float(row[1]) for row in alone.get("inner_hold", []) if row[1] != "none"]
            if not holds or not alone_holds:
                lines.append(f"{mode:<7}{corner:<8}  {fail(f'inner hold {mode} {corner} was not timed')}")
                continue
            worst, slice_name = min(holds)
            lines.append(f"{mode:<7}{corner:<8}{alone_holds[0]:>9.1f}{worst:>12.1f}{worst - alone_holds[0]:>+9.1f}  {slice_name}")
    lines.append("")

    if paths:
        lines.append("Worst paths of each crossing, latest at SS and earliest at FF (start -> pin behind the slice boundary -> end)")
        lines.extend(paths)
        lines.append("")

    # the slice alone, for comparison with its own sign-off
    lines.append("Slice alone, not judged (ps): the reference register of its port delays, clocked early and late,")
    lines.append("and the worst setup slack at an output port and at any other end")
    lines.append(f"{'mode':<7}{'corner':<8}{'early':>8}{'late':>8}{'output':>9}{'other':>9}  reference, worst output, worst other end")
    for mode in MODES:
        for corner in CORNERS:
            rows = sessions.get(("slice", mode, corner))
            if rows is None:
                continue
            reference = rows.get("port_reference", [])
            ends = {row[0]: row[1:] for row in rows.get("worst_end", [])}
            if not reference or len(reference[0]) < 3 or any(len(ends.get(kind, [])) < 3 for kind in ("output", "inner")):
                lines.append(f"{mode:<7}{corner:<8}  {fail(f'slice session {mode} {corner} gave no port reference or worst ends')}")
                continue
            name, early, late = reference[0][0], float(reference[0][1]), float(reference[0][2])
            output, inner = ends["output"], ends["inner"]
            lines.append(f"{mode:<7}{corner:<8}{early:>8.1f}{late:>8.1f}{float(output[0]):>9.1f}{float(inner[0]):>9.1f}"
                         f"  {name}, {output[2]}, {inner[2]}")
    lines.append("")
    lines.append("The slice-alone rows are not judged, because the slice's own sign-off judges the slice and")
    lines.append("this session constrains its output ports differently. An output delay counts from the clock")
    lines.append("arrival at the reference register. At the capture edge this timer takes that register's early")
    lines.append("arrival and credits the clock path that it shares with the launch, where sign-off takes the")
    lines.append("late arrival and gives no credit. Every output therefore reads less slack here than in")
    lines.append("sign-off, by about the gap between late and early, less the credit. Inputs and register ends are")
    lines.append("timed alike in both, with the hand-off parasitics here against sign-off's own extraction.")
    lines.append("")

    if failures:
        lines.append(f"{len(failures)} failures:")
        lines.extend(f"  {text}" for text in failures)
        lines.append("FLAT TIMING FAIL")
    else:
        lines.append("FLAT TIMING PASS")
    report = "\n".join(lines) + "\n"
    Path(args.out).write_text(report)
    print(report, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
