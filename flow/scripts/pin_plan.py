#!/usr/bin/env python3
"""Write the pin constraints of a partition: port groups side by side along one edge."""

import argparse
import re
import sys

from settings import read_settings

# west to east along the edge
GROUPS = [
    ("west request", r"west_req_"),
    ("response", r"rsp_"),
    ("clock and reset", r"(clk|rst_n)$"),
    ("scan and test", r"(scan_|test_mode$)"),
    ("configuration", r"cfg_"),
    ("east request", r"east_req_"),
]
GROUP_GAP = 2.0
GROUP_LEAST = 4.0


def module_ports(path, top):
    ports = []
    inside = False
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+?);")
    with open(path) as netlist:
        for line in netlist:
            if re.match(rf"\s*module\s+{top}\b", line):
                inside = True
            elif inside and re.match(r"\s*endmodule", line):
                break
            elif inside:
                match = declaration.match(line)
                if not match:
                    continue
                for name in match.group(4).split(","):
                    name = name.strip()
                    if match.group(2) is None:
                        ports.append(name)
                    else:
                        high, low = int(match.group(2)), int(match.group(3))
                        step = 1 if high >= low else -1
                        ports.extend(f"{name}[{bit}]" for bit in range(low, high + step, step))
    return ports


def bit_order(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--size", required=True, help="Tcl file with die_width")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    settings = read_settings(args.settings)
    die_width = read_settings(args.size)["die_width"]
    margin = settings["core_margin"]
    edge = settings["pin_edge"]

    ports = module_ports(args.netlist, settings["design"])
    if not ports:
        sys.exit(f"pin_plan: no ports of {settings['design']} in {args.netlist}")
    groups = []
    for title, pattern in GROUPS:
        members = sorted((port for port in ports if re.match(pattern, port)), key=bit_order)
        groups.append((title, members))
    grouped = {port for _, members in groups for port in members}
    stray = [port for port in ports if port not in grouped]
    if stray:
        sys.exit(f"pin_plan: ports in no group: {' '.join(stray)}")

    # small groups get a least width, the rest is split by pin count
    span = die_width - 2 * margin - GROUP_GAP * (len(groups) - 1)
    spare = span - GROUP_LEAST * len(groups)
    start = margin
    with open(args.out, "w") as out:
        for title, members in groups:
            width = GROUP_LEAST + spare * len(members) / len(ports)
            out.write(f"# {title}\n")
            out.write(f"set_io_pin_constraint -region {edge}:{start:.3f}-{start + width:.3f} \\\n")
            out.write(f"    -pin_names {{{' '.join(members)}}}\n")
            out.write(f"set_io_pin_constraint -group -order -pin_names {{{' '.join(members)}}}\n\n")
            start += width + GROUP_GAP
    print(f"{len(ports)} pins in {len(groups)} groups on the {edge} edge")


if __name__ == "__main__":
    main()
