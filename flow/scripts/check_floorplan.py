#!/usr/bin/env python3
"""Hold a placed partition (DEF) and its flow settings to the floorplan and scan targets."""

import argparse
import re
import sys

from settings import read_settings

MACRO_PATTERN = r"fakeram"
FOLLOW_THROUGH = re.compile(r"^(BUF|INV|HB)")
DRIVER_PINS = {"Y", "Q", "QN", "CON", "SN", "H", "L", "GCLK"}
PIN_EDGE_TOLERANCE = 1.0
TRACK_STEP_Y = 0.048


def statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [" ".join(part.split()) for part in match.group(1).split(";") if part.strip().startswith("-")]


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


class Design:
    def __init__(self, path):
        text = open(path).read().replace("\\", "")
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [float(value) / self.units for value in re.search(
            r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        self.die = die
        self.components = {}
        for statement in statements(text, "COMPONENTS"):
            words = statement.split()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            location = None
            if place:
                location = (float(place.group(2)) / self.units, float(place.group(3)) / self.units, place.group(4))
            self.components[words[1]] = (words[2], location)
        self.pins = {}
        for statement in statements(text, "PINS"):
            name = statement.split()[1]
            layer = re.search(r"\+ LAYER (\S+)", statement)
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
            use = re.search(r"\+ USE (\S+)", statement)
            self.pins[name] = (
                layer.group(1) if layer else None,
                (float(place.group(2)) / self.units, float(place.group(3)) / self.units) if place else None,
                use.group(1) if use else "SIGNAL")
        self.nets = {}
        self.net_of = {}
        for statement in statements(text, "NETS"):
            name = statement.split()[1]
            connections = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
            self.nets[name] = connections
            for instance, pin in connections:
                self.net_of[(instance, pin)] = name


def check_utilization(design, settings, sizes, failures):
    margin = settings["core_margin"]
    core_width = design.die[2] - design.die[0] - 2 * margin
    core_height = design.die[3] - design.die[1] - 2 * margin
    area = 0.0
    for master, _ in design.components.values():
        if master not in sizes:
            failures.append(f"no LEF size for {master}")
            return
        if re.match(r"(FILLER|DECAP)", master):
            continue
        width, height = sizes[master]
        area += width * height
    utilization = area / (core_width * core_height)
    target = settings["utilization"]
    tolerance = settings["utilization_tolerance"]
    print(f"utilization {100 * utilization:.1f}% of a {core_width:.2f} x {core_height:.2f} um core "
          f"(target {100 * target:.0f} +/- {100 * tolerance:.0f}%)")
    if abs(utilization - target) > tolerance:
        failures.append(f"utilization {100 * utilization:.1f}% is not within {100 * tolerance:.0f} points "
                        f"of {100 * target:.0f}%")


def check_pins(design, settings, failures):
    edge = settings["pin_edge"]
    lx, ly, ux, uy = design.die
    signal = supply = 0
    for name, (layer, location, use) in design.pins.items():
        if use in ("POWER", "GROUND"):
            supply += 1
            if layer != settings["grid_pin_layer"]:
                failures.append(f"supply pin {name} is on {layer}, not {settings['grid_pin_layer']}")
            continue
        signal += 1
        if location is None:
            failures.append(f"pin {name} is not placed")
            continue
        x, y = location
        distance = {"bottom": y - ly, "top": uy - y, "left": x - lx, "right": ux - x}[edge]
        if distance > PIN_EDGE_TOLERANCE:
            failures.append(f"pin {name} at ({x:.3f}, {y:.3f}) is not on the {edge} edge")
        level = int(re.sub(r"\D", "", layer or "0") or 0)
        if level > int(re.sub(r"\D", "", settings["max_routing_layer"])):
            failures.append(f"pin {name} is on {layer}, above {settings['max_routing_layer']}")
    print(f"{signal} signal pins on the {edge} edge checked, {supply} supply pins")
    if supply == 0:
        failures.append("no supply pins")


def check_macros(design, settings, macro_sizes, failures):
    margin = settings["core_margin"]
    core = (design.die[0] + margin, design.die[1] + margin, design.die[2] - margin, design.die[3] - margin)
    boxes = {}
    for name, (master, location) in design.components.items():
        if not re.match(MACRO_PATTERN, master):
            continue
        if location is None:
            failures.append(f"macro {name} is not placed")
            continue
        x, y, orientation = location
        width, height = macro_sizes[master]
        boxes[name] = (x, y, x + width, y + height, orientation)
        if x < core[0] - 1e-6 or y < core[1] - 1e-6 or x + width > core[2] + 1e-6 or y + height > core[3] + 1e-6:
            failures.append(f"macro {name} lies outside the core")
        if orientation not in ("N", "FN"):
            failures.append(f"macro {name} is {orientation}, not R0 or MY, which keep its pins on the M4 tracks of a vertical edge")
        if abs(round(y / TRACK_STEP_Y) * TRACK_STEP_Y - y) > 1e-6:
            failures.append(f"macro {name} at y {y:.3f} puts its pins off the M4 tracks")
    for name, (lx, ly, ux, uy, orientation) in boxes.items():
        for other, (olx, oly, oux, ouy, _) in boxes.items():
            if other != name and lx < oux and olx < ux and ly < ouy and oly < uy:
                failures.append(f"macros {name} and {other} overlap")
        # the pin edge must face a logic channel: R0 (N) has pins west, MY (FN) east
        facing = [core[0]] if orientation == "N" else [core[2]]
        for other, (olx, oly, oux, ouy, _) in boxes.items():
            if other == name or not (ly < ouy and oly < uy):
                continue
            if orientation == "N" and oux <= lx:
                facing.append(oux)
            if orientation == "FN" and olx >= ux:
                facing.append(olx)
        gap = lx - max(facing) if orientation == "N" else min(facing) - ux
        if gap < settings["channel_least"] - 1e-6:
            failures.append(f"macro {name} has {gap:.2f} um in front of its pins, "
                            f"less than {settings['channel_least']} um")
    print(f"{len(boxes)} macros checked")
    if len(boxes) != int(settings["macro_count"]):
        failures.append(f"{len(boxes)} macros, expected {int(settings['macro_count'])}")


def chain_step(design, flops, loads, net):
    """The next flop on a chain from this net, through buffers and inverters, or the nets reached."""
    reached, frontier = {net}, [net]
    while frontier:
        following = []
        for current in frontier:
            for instance, pin in loads.get(current, []):
                if instance in flops and pin == "SI":
                    return instance, reached
                master = design.components.get(instance, ("", None))[0]
                if FOLLOW_THROUGH.match(master):
                    output = design.net_of.get((instance, "Y"))
                    if output and output not in reached:
                        reached.add(output)
                        following.append(output)
        frontier = following
    return None, reached


def check_scan(design, settings, failures):
    flops = {name for name, (master, _) in design.components.items() if re.match(r"SDF[HL]x", master)}
    plain = [name for name, (master, _) in design.components.items() if re.match(r"DFF", master)]
    if plain:
        failures.append(f"{len(plain)} flops without scan, such as {plain[0]}")
    loads = {}
    for net, connections in design.nets.items():
        loads[net] = [(instance, pin) for instance, pin in connections
                      if instance != "PIN" and pin not in DRIVER_PINS]
    chained = 0
    for chain in range(int(settings["scan_chains"])):
        net = design.net_of.get(("PIN", f"scan_in[{chain}]"))
        if net is None:
            failures.append(f"scan_in[{chain}] has no net")
            continue
        length, visited = 0, set()
        while True:
            flop, reached = chain_step(design, flops, loads, net)
            if flop is None or flop in visited:
                break
            visited.add(flop)
            length += 1
            net = design.net_of.get((flop, "QN"))
        if not any(("PIN", f"scan_out[{chain}]") in design.nets.get(end, []) for end in reached):
            failures.append(f"chain {chain} ends after {length} flops on net {net}, not at scan_out[{chain}]")
        print(f"chain {chain}: {length} flops")
        chained += length
    if chained != len(flops):
        failures.append(f"{chained} of {len(flops)} scan flops are on a chain")


def check_settings(settings, failures):
    if settings["max_routing_layer"] != "M6" or settings["grid_pin_layer"] != "M6":
        failures.append(f"partition layers: signals to {settings['max_routing_layer']}, "
                        f"supply pins on {settings['grid_pin_layer']}, both must be M6")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    settings = read_settings(args.settings)
    sizes = lef_sizes(args.lef)
    design = Design(args.layout)

    failures = []
    check_settings(settings, failures)
    check_utilization(design, settings, sizes, failures)
    check_pins(design, settings, failures)
    check_macros(design, settings, sizes, failures)
    check_scan(design, settings, failures)
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(f"check_floorplan: {len(failures)} faults in {args.layout}")
    print("check_floorplan: pass")


if __name__ == "__main__":
    main()
