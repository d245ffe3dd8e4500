#!/usr/bin/env python3
"""Hold the top's DEF, placed or routed, to the floorplan targets of the specification."""

import argparse
import re
import sys
from collections import defaultdict

LAYERS = [f"M{level}" for level in range(1, 8)]
EDGE_TOLERANCE = 1.0
# orientation of each slice row, by DEF name
ROW_ORIENTATION = {"north": "N", "south": "FS"}
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP)")


def read_lef(paths):
    sizes, widths = {}, {}
    for path in paths:
        name = layer = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if words[:1] == ["MACRO"]:
                    name, layer = words[1], None
                elif words[:1] == ["LAYER"] and len(words) == 2 and name is None:
                    layer = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
                elif words[:1] == ["WIDTH"] and layer and layer not in widths:
                    widths[layer] = float(words[1])
                elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
                    layer = None
    return sizes, widths


def statements(lines):
    """Yield each statement of a DEF section as one string, up to its closing semicolon."""
    parts = []
    for line in lines:
        if line.startswith("END "):
            return
        parts.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(parts)
            parts = []


class Layout:
    def __init__(self, path):
        self.components = {}
        self.pins = {}
        self.blockages = defaultdict(list)
        self.rows = []
        self.nets = {}
        self.special = {}
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    self.scale = float(words[3])
                elif words[0] == "DIEAREA":
                    values = [float(value) / self.scale for value in re.findall(r"-?\d+", line)]
                    self.die = tuple(values[:4])
                elif words[0] == "ROW":
                    self.rows.append(line)
                elif words[0] == "COMPONENTS":
                    for statement in statements(text):
                        self.add_component(statement)
                elif words[0] == "PINS":
                    for statement in statements(text):
                        self.add_pin(statement)
                elif words[0] == "BLOCKAGES":
                    for statement in statements(text):
                        match = re.search(r"- LAYER (\S+).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
                        if match:
                            self.blockages[match.group(1)].append(
                                tuple(float(value) / self.scale for value in match.groups()[1:]))
                elif words[0] in ("NETS", "SPECIALNETS"):
                    target = self.nets if words[0] == "NETS" else self.special
                    for statement in statements(text):
                        name = statement.split()[1]
                        head, _, wiring = statement.partition("+ ROUTED")
                        target[name] = (re.findall(r"\( (\S+) (\S+) \)", head), wiring)

    def add_component(self, statement):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        location = None
        if place:
            location = (float(place.group(2)) / self.scale, float(place.group(3)) / self.scale, place.group(4))
        self.components[words[1].replace("\\", "")] = (words[2], location)

    def add_pin(self, statement):
        name = statement.split()[1]
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        self.pins[name] = (float(place.group(2)) / self.scale, float(place.group(3)) / self.scale) if place else None

    def core(self):
        boxes = []
        for row in self.rows:
            match = re.search(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", row)
            x, y, across, up, step_x, step_y = (int(value) for value in match.groups())
            boxes.append((x, y, x + across * step_x, y + max(up * step_y, 1)))
        if not boxes:
            return None
        return tuple(value / self.scale for value in (min(box[0] for box in boxes), min(box[1] for box in boxes),
                                                       max(box[2] for box in boxes), max(box[3] for box in boxes)))


def box_of(location, size):
    x, y, orientation = location
    width, height = size
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grown(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def uncovered(region, rects):
    """Boxes of the region that no rectangle covers, on the grid of all their edges."""
    xs = sorted({region[0], region[2]} | {value for rect in rects for value in (rect[0], rect[2])
                                           if region[0] < value < region[2]})
    ys = sorted({region[1], region[3]} | {value for rect in rects for value in (rect[1], rect[3])
                                           if region[1] < value < region[3]})
    open_boxes = []
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            middle = ((x0 + x1) / 2, (y0 + y1) / 2)
            if not any(rect[0] <= middle[0] <= rect[2] and rect[1] <= middle[1] <= rect[3] for rect in rects):
                open_boxes.append((x0, y0, x1, y1))
    return open_boxes


def wire_shapes(wiring, scale, widths):
    """Yield (layer, box) for every wire segment, via point and patch of a routed statement."""
    for part in re.split(r"\bNEW\b", wiring):
        words = part.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        layer = words[0]
        half = widths.get(layer, 0.0) / 2
        if len(words) > 1 and re.fullmatch(r"\d+", words[1]):
            half = int(words[1]) / scale / 2
        points = []
        index = 1
        while index < len(words):
            word = words[index]
            if word == "(" and words[index - 1] != "RECT":
                close = words.index(")", index)
                x, y = words[index + 1], words[index + 2]
                last = points[-1] if points else (0.0, 0.0)
                points.append((last[0] if x == "*" else int(x) / scale, last[1] if y == "*" else int(y) / scale))
                index = close + 1
            elif word == "RECT":
                close = words.index(")", index)
                dx0, dy0, dx1, dy1 = (int(value) / scale for value in words[index + 2:close] if value not in "()")
                x, y = points[-1] if points else (0.0, 0.0)
                yield layer, (x + dx0, y + dy0, x + dx1, y + dy1)
                index = close + 1
            elif word in ("+", ";") and points:
                break
            else:
                index += 1
        if len(points) == 1:
            x, y = points[0]
            yield layer, (x - half, y - half, x + half, y + half)
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            yield layer, (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)


def utilization(layout, sizes, failures, label, core):
    if core is None:
        failures.append(f"{label}: the DEF has no rows")
        return None
    area = 0.0
    for name, (master, _) in layout.components.items():
        if PHYSICAL_ONLY.match(master):
            continue
        if master not in sizes:
            failures.append(f"{label}: no LEF size for {master}")
            return None
        area += sizes[master][0] * sizes[master][1]
    return area / ((core[2] - core[0]) * (core[3] - core[1]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="top DEF, placed or routed")
    parser.add_argument("--slice-def", required=True, help="the partition's own DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--slice-master", default="llc_slice")
    parser.add_argument("--sensor", default="u_sensor")
    parser.add_argument("--sensor-supplies", nargs="+", default=["VDD_SENSOR", "VSS_SENSOR"])
    parser.add_argument("--channel", type=float, required=True, help="widest channel between slice columns, um")
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--utilization-tolerance", type=float, required=True)
    parser.add_argument("--halo", type=float, required=True, help="sensor keep-out around the macro, um")
    parser.add_argument("--sensor-fraction", type=float, required=True, help="sensor centre over the die width")
    parser.add_argument("--sensor-tolerance", type=float, required=True, help="allowed offset of the centre, um")
    args = parser.parse_args()

    sizes, widths = read_lef(args.lef)
    layout = Layout(args.def_path)
    failures = []
    lx, ly, ux, uy = layout.die
    print(f"die {ux - lx:.3f} x {uy - ly:.3f} um, {len(layout.components)} components")

    # slice rows and channels
    slices = {name: location for name, (master, location) in layout.components.items() if master == args.slice_master}
    if len(slices) != 8:
        failures.append(f"{len(slices)} instances of {args.slice_master}, not 8")
    rows = defaultdict(list)
    for name, location in sorted(slices.items()):
        if location is None:
            failures.append(f"{name} is not placed")
            continue
        box = box_of(location, sizes[args.slice_master])
        row = "north" if (box[1] + box[3]) / 2 > (ly + uy) / 2 else "south"
        rows[row].append((box, name, location[2]))
        if location[2] != ROW_ORIENTATION[row]:
            failures.append(f"{name} in the {row} row is {location[2]}, not {ROW_ORIENTATION[row]}")
    for row, members in sorted(rows.items()):
        members.sort()
        print(f"{row} row: " + ", ".join(f"{name} {orientation} at x {box[0]:.3f}" for box, name, orientation in members))
        for (left, left_name, _), (right, right_name, _) in zip(members, members[1:]):
            channel = right[0] - left[2]
            print(f"channel {left_name} to {right_name}: {channel:.3f} um")
            if channel > args.channel + 1e-6 or channel < 0:
                failures.append(f"channel {left_name} to {right_name} is {channel:.3f} um, limit {args.channel:g}")

    # utilization, the partition against its start figure, the top for the record
    # The top has rows in the spine and channels only, so its figure is taken over the die.
    top_use = utilization(layout, sizes, failures, "top", layout.die)
    if top_use is not None:
        print(f"top utilization {100 * top_use:.1f}% (cells, slices and sensor over the die)")
    slice_layout = Layout(args.slice_def)
    slice_use = utilization(slice_layout, sizes, failures, args.slice_master, slice_layout.core())
    if slice_use is not None:
        print(f"{args.slice_master} utilization {100 * slice_use:.1f}% (cells and srams over the core), "
              f"target {100 * args.utilization:.0f}% +/- {100 * args.utilization_tolerance:.0f}")
        if abs(slice_use - args.utilization) > args.utilization_tolerance:
            failures.append(f"{args.slice_master} utilization {100 * slice_use:.1f}% is off the target")

    # sensor place and keep-out
    if args.sensor not in layout.components or layout.components[args.sensor][1] is None:
        failures.append(f"no placed {args.sensor}")
        report(failures)
    master, location = layout.components[args.sensor]
    sensor = box_of(location, sizes[master])
    keepout = grown(sensor, args.halo)
    centre = (sensor[0] + sensor[2]) / 2
    print(f"{args.sensor} centre at x {centre:.3f} um, {100 * (centre - lx) / (ux - lx):.2f}% of the width")
    if abs(centre - (lx + args.sensor_fraction * (ux - lx))) > args.sensor_tolerance:
        failures.append(f"{args.sensor} centre is not at {100 * args.sensor_fraction:g}% of the width")

    near = [name for name, (cell, place) in layout.components.items()
            if name != args.sensor and place is not None and cell in sizes and overlaps(box_of(place, sizes[cell]), keepout)]
    print(f"cells within {args.halo:g} um of {args.sensor}: {len(near)}")
    if near:
        failures.append(f"{len(near)} cells within the keep-out, such as {near[0]}")

    # blockages: every routing layer closed over macro and halo but for a corridor on the west side
    for layer in LAYERS:
        gaps = uncovered(keepout, layout.blockages.get(layer, []))
        stray = [gap for gap in gaps if gap[2] > sensor[0] + 1e-6]
        corridor = sum((gap[3] - gap[1]) for gap in gaps if gap[2] <= sensor[0] + 1e-6 and gap[0] <= keepout[0] + 1e-6)
        print(f"{layer} blockage: {len(gaps)} open boxes, {corridor:.3f} um of corridor on the west edge")
        if stray:
            failures.append(f"{layer} keep-out is open off the west corridor at {stray[0]}")

    # on a routed layout, only the sensor's own nets may have wires in the keep-out
    own = {name for name, (connections, _) in layout.nets.items() if any(inst == args.sensor for inst, _ in connections)}
    own |= set(args.sensor_supplies)
    routed = sum(1 for _, wiring in layout.nets.values() if wiring.strip())
    if routed:
        intruders = []
        for group in (layout.nets, layout.special):
            for name, (_, wiring) in group.items():
                if name in own or not wiring.strip():
                    continue
                for layer, shape in wire_shapes(wiring, layout.scale, widths):
                    if layer in LAYERS and overlaps(shape, keepout):
                        intruders.append(f"{name} on {layer}")
                        break
        print(f"{routed} routed nets, {len(own)} of the sensor's own; other nets with wires in the keep-out: {len(intruders)}")
        if intruders:
            failures.append(f"{len(intruders)} other nets have wires in the keep-out, such as {intruders[0]}")
    else:
        print("no routed nets: wires in the keep-out unchecked")

    # mesh ports on their own edges
    sides = {"west_": ("west", lambda x, y: x - lx), "east_": ("east", lambda x, y: ux - x)}
    for prefix, (side, distance) in sides.items():
        names = [name for name in layout.pins if name.startswith(prefix)]
        off = [name for name in names if layout.pins[name] is None or distance(*layout.pins[name]) > EDGE_TOLERANCE]
        print(f"{len(names)} {prefix}* pins, {len(off)} off the {side} edge")
        if not names:
            failures.append(f"no {prefix}* pins")
        if off:
            failures.append(f"{len(off)} {prefix}* pins off the {side} edge, such as {off[0]}")

    report(failures)


def report(failures):
    for failure in failures:
        print(f"FAIL {failure}")
    print("TOP FLOORPLAN " + ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
