#!/usr/bin/env python3
"""Trace the scan chains of a netlist for the shift bench, and the scan flops at the sensor's pins."""

import argparse
import re
import sys
from collections import defaultdict

FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
FALLING_FLOP = re.compile(r"^SDFL")
BUFFER = re.compile(r"^(BUFx\w+|HB\d\w*|CKBUF\w*)_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INVx\w+|CKINV\w+)_ASAP7_75t_\w+$")
LATCH = re.compile(r"^DLLx\d+_ASAP7_75t_\w+$")
SENSOR_CELL = "thermal_voltage_sensor"
SENSOR_INPUTS = ["start"] + [f"channel[{bit}]" for bit in range(4)]
SENSOR_OUTPUTS = ["done"] + [f"code[{bit}]" for bit in range(12)]
CAPTURES_PER_PIN = 4


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def name(token):
    # escaped names end at white space; the space is dropped so that references match
    return re.sub(r"\s+", "", token)


def split_concatenation(expression):
    expression = expression.strip()
    if expression.startswith("{") and expression.endswith("}"):
        return [name(part) for part in expression[1:-1].split(",")]
    return [name(expression)]


class Module:
    def __init__(self, module_name):
        self.name = module_name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.readers = defaultdict(list)
        self.pin_nets = {}
        self.aliases = {}

    def bits(self, net):
        """Bit names of a net reference (bus names expand to their bits, msb first)."""
        if net in self.widths:
            high, low = self.widths[net]
            step = -1 if high >= low else 1
            return [f"{net}[{bit}]" for bit in range(high, low + step, step)]
        return [net]


def parse_netlist(path):
    with open(path) as source:
        text = strip_comments(source.read())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
        module = Module(match.group(1))
        for statement in match.group(3).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            if declaration:
                kind = declaration.group(1)
                for net in declaration.group(5).split(","):
                    net = name(net)
                    if declaration.group(2):
                        module.widths[net] = (int(declaration.group(3)), int(declaration.group(4)))
                    if kind != "wire":
                        module.ports[net] = kind
                continue
            if statement.startswith("assign"):
                left, right = statement[len("assign"):].split("=", 1)
                module.aliases[name(right)] = name(left)
                continue
            instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                continue
            cell, instance_name, body = instance.groups()
            instance_name = name(instance_name)
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
                pins[pin.group(1)] = pin.group(2)
            module.instances[instance_name] = (cell, pins)
        modules[module.name] = module
    return modules


def connect(modules):
    """Fill each module's readers (net bit to instance pins) and the net of every instance pin bit."""
    for module in modules.values():
        for instance_name, (cell, pins) in module.instances.items():
            child = modules.get(cell)
            for pin, expression in pins.items():
                if not expression.strip():
                    continue
                nets = []
                for part in split_concatenation(expression):
                    nets.extend(module.bits(part))
                if child is not None and pin in child.widths:
                    pin_bits = child.bits(pin)
                else:
                    pin_bits = [pin] if len(nets) == 1 else [f"{pin}[{len(nets) - 1 - index}]" for index in range(len(nets))]
                for net, pin_bit in zip(nets, pin_bits):
                    module.readers[net].append((instance_name, pin_bit))
                    module.pin_nets[(instance_name, pin_bit)] = net


def output_net(module, instance_name, pin):
    return module.pin_nets.get((instance_name, pin))


class Chain:
    def __init__(self):
        self.flops = []
        self.parity_after = []
        self.inversions = 0
        self.latches = []
        self.segments = []

    @property
    def length(self):
        return len(self.flops)


def trace(module, chain_index, traced):
    """Walk scan_in[chain] to scan_out[chain] through buffers, inverters, lockup latches and partitions."""
    chain = Chain()
    net = f"scan_in[{chain_index}]"
    target = f"scan_out[{chain_index}]"
    visited = set()
    while True:
        found = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            current, parity = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == target:
                found.append(("port", None, parity))
            if current in module.aliases:
                frontier.append((module.aliases[current], parity))
            for instance_name, pin in module.readers.get(current, []):
                cell = module.instances[instance_name][0]
                if FLOP.match(cell) and pin == "SI":
                    found.append(("flop", instance_name, parity))
                elif BUFFER.match(cell) and pin == "A":
                    frontier.append((output_net(module, instance_name, "Y"), parity))
                elif INVERTER.match(cell) and pin == "A":
                    frontier.append((output_net(module, instance_name, "Y"), parity ^ 1))
                elif LATCH.match(cell) and pin == "D":
                    chain.latches.append(instance_name)
                    frontier.append((output_net(module, instance_name, "Q"), parity))
                elif cell in traced and pin.startswith("scan_in["):
                    found.append(("partition", (instance_name, int(pin[8:-1])), parity))
        if len(found) != 1:
            places = ", ".join(f"{kind} {where}" for kind, where, _ in found) or "nothing"
            last = chain.flops[-1] if chain.flops else f"scan_in[{chain_index}]"
            sys.exit(f"trace_chains: chain {chain_index} of {module.name}: after {last} the scan path reaches {places}")
        kind, where, parity = found[0]
        chain.inversions += parity
        if kind == "port":
            return chain
        if kind == "flop":
            # the bench shifts on rising edges only
            if FALLING_FLOP.match(module.instances[where][0]):
                sys.exit(f"trace_chains: chain {chain_index} of {module.name} holds the falling-edge flop {where}")
            if where in visited:
                sys.exit(f"trace_chains: chain {chain_index} of {module.name} loops at {where}")
            visited.add(where)
            chain.flops.append(where)
            chain.inversions += 1
            chain.parity_after.append(chain.inversions % 2)
            net = output_net(module, where, "QN")
        else:
            instance_name, inner_index = where
            inner = traced[module.instances[instance_name][0]][inner_index]
            chain.flops.extend(f"{instance_name}.{flop}" for flop in inner.flops)
            chain.parity_after.extend((chain.inversions + parity) % 2 for parity in inner.parity_after)
            chain.latches.extend(f"{instance_name}.{latch}" for latch in inner.latches)
            chain.inversions += inner.inversions
            chain.segments.append((instance_name, inner_index, inner.length))
            net = module.pin_nets.get((instance_name, f"scan_out[{inner_index}]"))
        if net is None:
            sys.exit(f"trace_chains: chain {chain_index} of {module.name} ends unconnected after {chain.flops[-1]}")


def chain_count(module):
    if "scan_in" not in module.widths:
        return 1
    high, low = module.widths["scan_in"]
    return abs(high - low) + 1


def sensor_report(module, chains):
    """The scan flop behind each sensor input and the scan flops that each sensor output reaches."""
    sensors = [item for item, (cell, _) in module.instances.items() if cell == SENSOR_CELL]
    if not sensors:
        return None
    sensor = sensors[0]
    position = {}
    for index, chain in chains.items():
        for place, flop in enumerate(chain.flops):
            position[flop] = (index, place, chain.parity_after[place])
    drivers = {}
    connections = {}
    for (instance_name, pin), net in module.pin_nets.items():
        if pin in ("Y", "QN", "Q"):
            drivers[net] = (instance_name, pin)
        if instance_name == sensor:
            connections[pin] = net

    report = {"instance": sensor, "inputs": {}, "outputs": {}}
    for pin in SENSOR_INPUTS:
        net = connections.get(pin)
        parity = 0
        while net in drivers:
            instance_name, out_pin = drivers[net]
            cell = module.instances[instance_name][0]
            if FLOP.match(cell):
                chain, place, before = position.get(instance_name, (None, None, 0))
                report["inputs"][pin] = {"flop": instance_name, "chain": chain, "position": place,
                                         "parity": (before + parity) % 2, "net": connections.get(pin)}
                break
            if BUFFER.match(cell) or INVERTER.match(cell):
                parity ^= 1 if INVERTER.match(cell) else 0
                net = module.pin_nets.get((instance_name, "A"))
                continue
            report["inputs"][pin] = {"flop": None, "cell": f"{instance_name} ({cell})", "net": connections.get(pin)}
            break
        else:
            report["inputs"][pin] = {"flop": None, "cell": "no driver", "net": connections.get(pin)}

    for pin in SENSOR_OUTPUTS:
        net = connections.get(pin)
        captured = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            current, depth = frontier.pop()
            if current is None or current in seen or depth > 8:
                continue
            seen.add(current)
            for instance_name, in_pin in module.readers.get(current, []):
                cell = module.instances[instance_name][0]
                if FLOP.match(cell):
                    if in_pin == "D":
                        chain, place, _ = position.get(instance_name, (None, None, 0))
                        captured.append({"flop": instance_name, "chain": chain, "position": place, "depth": depth})
                    continue
                for out_pin in ("Y", "QN", "Q"):
                    out = output_net(module, instance_name, out_pin)
                    if out:
                        frontier.append((out, depth + 1))
        report["outputs"][pin] = {"net": net, "captured_by": sorted(captured, key=lambda item: item["depth"])}
    return report


def reference(flop, pin):
    # an escaped name ends at white space
    return f"dut.{flop} .{pin}" if flop.startswith("\\") else f"dut.{flop}.{pin}"


def array(kind, name, values):
    return f"localparam {kind} {name} [{len(values)}] = '{{{', '.join(values)}}};\n"


def sensor_include(sensor):
    """Positions of the sensor's scan flops and a function that reads the capture flops' D pins."""
    inputs = [sensor["inputs"][pin] for pin in SENSOR_INPUTS]
    captures = []
    for index, pin in enumerate(SENSOR_OUTPUTS):
        for entry in sensor["outputs"][pin]["captured_by"][:CAPTURES_PER_PIN]:
            if entry["chain"] is not None:
                captures.append((index, entry))
    text = "`define SENSOR_PROBES\n"
    text += array("string", "SENSOR_INPUT_NAME", [f'"{pin}"' for pin in SENSOR_INPUTS])
    text += array("string", "SENSOR_INPUT_FLOP", ['"' + (entry["flop"] or "none").replace("\\", "\\\\") + '"'
                                                   for entry in inputs])
    text += array("int", "SENSOR_INPUT_CHAIN", [str(entry["chain"] if entry["flop"] else -1) for entry in inputs])
    text += array("int", "SENSOR_INPUT_POSITION", [str(entry["position"] if entry["flop"] else -1) for entry in inputs])
    text += array("bit", "SENSOR_INPUT_PARITY", [str(entry.get("parity", 0)) for entry in inputs])
    text += array("string", "SENSOR_OUTPUT_NAME", [f'"{pin}"' for pin in SENSOR_OUTPUTS])
    text += f"localparam int CAPTURES = {max(len(captures), 1)};\n"
    if not captures:
        captures_fields = (["-1"], ["0"], ["0"], ['"none"'])
    else:
        captures_fields = ([str(index) for index, _ in captures],
                           [str(entry["chain"]) for _, entry in captures],
                           [str(entry["position"]) for _, entry in captures],
                           ['"' + entry["flop"].replace("\\", "\\\\") + '"' for _, entry in captures])
    text += array("int", "CAPTURE_PIN", captures_fields[0])
    text += array("int", "CAPTURE_CHAIN", captures_fields[1])
    text += array("int", "CAPTURE_POSITION", captures_fields[2])
    text += array("string", "CAPTURE_FLOP", captures_fields[3])
    text += "function automatic logic [CAPTURES-1:0] capture_inputs();\n"
    text += "  logic [CAPTURES-1:0] values = '0;\n"
    for number, (_, entry) in enumerate(captures):
        text += f"  values[{number}] = {reference(entry['flop'], 'D')};\n"
    text += "  return values;\nendfunction\n"
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True, help="the top's netlist first, then its partitions")
    parser.add_argument("--include", required=True, help="SystemVerilog include for the shift bench")
    args = parser.parse_args()

    modules = {}
    for path in args.netlist:
        modules.update(parse_netlist(path))
    if args.top not in modules:
        sys.exit(f"trace_chains: no module {args.top}")
    connect(modules)

    # partitions first, so that the top's walk can step over them
    traced = {}
    top = modules[args.top]
    for module in modules.values():
        if module is top or "scan_in" not in module.ports:
            continue
        if not any(cell == module.name for other in modules.values() for cell, _ in other.instances.values()):
            continue
        traced[module.name] = {index: trace(module, index, {}) for index in range(chain_count(module))}
    chains = {index: trace(top, index, traced) for index in range(chain_count(top))}

    for module_name, module_chains in traced.items():
        for index, chain in module_chains.items():
            print(f"{module_name} chain {index}: {chain.length} flops, {chain.inversions} inversions")
    for index, chain in chains.items():
        through = "".join(f", {instance} chain {inner} ({length} flops)" for instance, inner, length in chain.segments)
        latches = f", lockup {', '.join(chain.latches)}" if chain.latches else ""
        print(f"{args.top} chain {index}: {chain.length} flops, {chain.inversions} inversions{through}{latches}")

    sensor = sensor_report(top, chains)
    if sensor:
        for pin, entry in sensor["inputs"].items():
            if entry["flop"]:
                print(f"sensor {pin}: driven by {entry['flop']} (chain {entry['chain']}, position {entry['position']})")
            else:
                print(f"sensor {pin}: no scan flop behind it ({entry['cell']})")
        for pin, entry in sensor["outputs"].items():
            flops = ", ".join(f"{item['flop']} (chain {item['chain']}, position {item['position']})"
                              for item in entry["captured_by"]) or "no scan flop"
            print(f"sensor {pin}: captured by {flops}")

    lengths = [chains[index].length for index in range(len(chains))]
    inversions = [chains[index].inversions % 2 for index in range(len(chains))]
    with open(args.include, "w") as include:
        include.write(f"`define SCAN_DESIGN {args.top}\n")
        include.write(f"localparam string DESIGN = \"{args.top}\";\n")
        include.write(f"localparam int CHAINS = {len(chains)};\n")
        include.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        include.write(f"localparam bit INVERTED [CHAINS] = '{{{', '.join(map(str, inversions))}}};\n")
        include.write(f"localparam int LONGEST = {max(lengths)};\n")
        if sensor:
            include.write(sensor_include(sensor))


if __name__ == "__main__":
    main()
