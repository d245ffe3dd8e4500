#!/usr/bin/env python3
"""Write the eqcheck job of a netlist against the reference of gatesyn ref, and its inputs."""

import argparse
import os
import re
import shutil
import sys


def remove_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"equiv_job: module {top} not found in the netlist")
    names = header.group(1)
    for port in ports:
        declaration = re.compile(
            r"^(\s*)output(\s+wire)?\s*(\[[^\]]*\])?\s*" + re.escape(port) + r"\s*;", re.M)
        if not re.search(r"\b" + re.escape(port) + r"\b", names) or not declaration.search(text):
            sys.exit(f"equiv_job: {top} has no output port {port}")
        names = re.sub(r"\s*\b" + re.escape(port) + r"\b\s*,", "", names, count=1)
        names = re.sub(r",\s*\b" + re.escape(port) + r"\b\s*$", "", names, count=1)
        text = declaration.sub(lambda m: f"{m.group(1)}wire {m.group(3) or ''} {port};", text, count=1)
    start, end = header.span(1)
    return text[:start] + names + text[end:]


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--remove-port", nargs="*", default=[])
    parser.add_argument("--constant", nargs="*", default=[], help="NAME=VALUE")
    parser.add_argument("--budget", type=int, default=1800, help="wall seconds")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--several-clocks", action="store_true")
    args = parser.parse_args()

    # eqcheck refuses paths through a symbolic link, and inputs in its own folder
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    os.makedirs(inputs, exist_ok=True)

    with open(args.netlist) as source:
        netlist = source.read()
    with open(os.path.join(inputs, "netlist.v"), "w") as copy:
        copy.write(remove_ports(netlist, args.top, args.remove_port))

    if not os.path.isdir(args.stages):
        sys.exit(f"equiv_job: no synthesis stages in {args.stages}")
    shutil.rmtree(os.path.join(inputs, "stages"), ignore_errors=True)
    shutil.copytree(args.stages, os.path.join(inputs, "stages"))

    for lib in args.lib:
        if not os.path.isfile(lib):
            sys.exit(f"equiv_job: no library {lib}")

    constants = ", ".join(f"{name}: {value}" for name, value in
                          (item.split("=", 1) for item in args.constant))

    lines = [
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        "  - ['in/netlist.v', 'in/reference.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(os.path.realpath(lib) for lib in args.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
        "hints: ['in/stages']",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "log_file: 'equiv.log'",
        "report_json: 'report.json'",
    ]
    if constants:
        lines.append(f"constants: {{{constants}}}")

    # the top's clock mux and divider count as further clocks for the pulse guard, which then
    # refuses to answer. with the guard off, glitches and crossings are left to sign-off.
    if args.several_clocks:
        lines.append("control_rule: off")
    with open(os.path.join(work, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
