#!/usr/bin/env python3
# Scan chains traced through a stitched netlist, checked against the chain order files

import argparse
import re
import sys


class NetlistError(Exception):
    pass


COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", flags=re.S)
TOKEN = re.compile(r"\\\S+|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|[(){}\[\],;.:#=]|\S")


def tokens(text):
    text = COMMENT.sub(" ", text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def read_range(stream, position):
    # [msb:lsb] after a declaration keyword
    if stream[position] != "[":
        return None, position
    msb = int(stream[position + 1])
    lsb = int(stream[position + 3])
    return (msb, lsb), position + 5


def read_expression(stream, position):
    # One connection: a bit, a whole net, a part select, a constant or a concatenation
    token = stream[position]
    if token == "{":
        parts = []
        position += 1
        while stream[position] != "}":
            if stream[position] == ",":
                position += 1
                continue
            part, position = read_expression(stream, position)
            parts.extend(part)
        return parts, position + 1
    if "'" in token:
        return [("const", token)], position + 1
    if position + 1 < len(stream) and stream[position + 1] == "[":
        first = int(stream[position + 2])
        if stream[position + 3] == ":":
            second = int(stream[position + 4])
            step = -1 if first >= second else 1
            return [("bit", token, index) for index in range(first, second + step, step)], position + 6
        return [("bit", token, first)], position + 4
    return [("net", token)], position + 1


def parse(paths):
    modules = {}
    for path in paths:
        try:
            with open(path) as handle:
                stream = list(tokens(handle.read()))
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error}")
        position = 0
        module = None
        while position < len(stream):
            token = stream[position]
            if token == "module":
                module = Module(stream[position + 1])
                modules[module.name] = module
                position = stream.index(";", position) + 1
            elif token == "endmodule":
                module = None
                position += 1
            elif module is None:
                position += 1
            elif token in ("input", "output", "inout", "wire"):
                span, position = read_range(stream, position + 1)
                while stream[position] != ";":
                    if stream[position] != ",":
                        name = stream[position]
                        if token != "wire":
                            module.directions[name] = token
                        if span is not None:
                            module.widths[name] = span
                    position += 1
                position += 1
            elif token == "assign":
                left, position = read_expression(stream, position + 1)
                right, position = read_expression(stream, position + 1)
                module.assigns.append((left, right))
                position += 1
            else:
                cell = token
                position += 1
                if stream[position] == "#":
                    raise NetlistError(f"{path}: parameters on instance of {cell} are not expected in a netlist")
                name = stream[position]
                position += 1
                if stream[position] != "(":
                    raise NetlistError(f"{path}: unparsed statement at {cell} {name}")
                position += 1
                pins = {}
                while stream[position] != ")":
                    if stream[position] == ",":
                        position += 1
                        continue
                    if stream[position] != ".":
                        raise NetlistError(f"{path}: connection by order in {name}")
                    pin = stream[position + 1]
                    if stream[position + 3] == ")":
                        pins[pin] = []
                        position += 4
                        continue
                    expression, position = read_expression(stream, position + 3)
                    pins[pin] = expression
                    position += 1
                module.instances.append((cell, name, pins))
                if stream[position + 1] != ";":
                    raise NetlistError(f"{path}: unparsed end of instance {name}")
                position += 2
    return modules


def read_outputs(paths):
    # Output pins of every library cell and macro, from their simulation models
    outputs = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error}")
        text = COMMENT.sub(" ", text)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            pins = outputs.setdefault(match.group(1), set())
            for declaration in re.finditer(r"\boutput\b(?:\s+(?:wire|reg))?(?:\s*\[[^]]*\])?\s*([^;]*);", match.group(2)):
                pins.update(name.strip() for name in declaration.group(1).split(",") if name.strip())
    return outputs


class Design:
    """Drivers of every net bit of one module, with its submodules resolved on demand"""

    def __init__(self, modules, name, outputs):
        if name not in modules:
            raise NetlistError(f"module {name} not found")
        self.modules = modules
        self.module = modules[name]
        self.drivers = {}
        self.connections = {}
        for cell, instance, pins in self.module.instances:
            child = modules.get(cell)
            for pin, expression in pins.items():
                if child is not None:
                    direction = child.directions.get(pin)
                    if direction is None:
                        raise NetlistError(f"{cell} has no port {pin} (instance {instance})")
                    is_output = direction == "output"
                    width = child.widths.get(pin)
                    bits = abs(width[0] - width[1]) + 1 if width else 1
                    if len(self.expand(expression)) != bits:
                        raise NetlistError(f"{instance}.{pin} connects {len(self.expand(expression))} bits to {bits}")
                    low = min(width) if width else None
                else:
                    if cell not in outputs:
                        raise NetlistError(f"no model of {cell} (instance {instance})")
                    is_output = pin in outputs[cell]
                    low = None
                expanded = self.expand(expression)
                for offset, bit in enumerate(reversed(expanded)):
                    index = (low + offset) if low is not None else (offset if len(expanded) > 1 else None)
                    self.connections[(instance, pin, index)] = bit
                    if is_output:
                        if bit in self.drivers:
                            raise NetlistError(f"net {bit} has two drivers")
                        self.drivers[bit] = (cell, instance, pin, index)
        for left, right in self.module.assigns:
            left_bits = self.expand(left)
            right_bits = self.expand(right)
            if len(left_bits) != len(right_bits):
                raise NetlistError("assign with unequal widths")
            for target, source in zip(left_bits, right_bits):
                self.drivers[target] = ("assign", source, None, None)

    def expand(self, expression):
        bits = []
        for part in expression:
            if part[0] == "net":
                width = self.module.widths.get(part[1])
                if width is None:
                    bits.append(part[1])
                else:
                    step = -1 if width[0] >= width[1] else 1
                    bits.extend(f"{part[1]}[{index}]" for index in range(width[0], width[1] + step, step))
            elif part[0] == "bit":
                bits.append(f"{part[1]}[{part[2]}]")
            else:
                bits.append(part[1])
        return bits

    def pin(self, instance, pin, index=None):
        key = (instance, pin, index)
        if key not in self.connections:
            raise NetlistError(f"pin {instance}/{pin} is not connected")
        return self.connections[key]

    def port_of(self, net):
        match = re.fullmatch(r"(.+)\[(\d+)\]", net)
        if match and self.module.directions.get(match.group(1)) == "input":
            return match.group(1), int(match.group(2))
        if self.module.directions.get(net) == "input":
            return net, None
        return None


def from_scan_enable(design, net, limit=256, want_inverted=False):
    # True if the net is scan_en (or its inverse), through buffers and inverters
    inverted = False
    for _ in range(limit):
        port = design.port_of(net)
        if port is not None:
            return port[0] == "scan_en" and inverted == want_inverted
        driver = design.drivers.get(net)
        if driver is None or not re.match(r"sg13g2_(buf|dlygate|inv)", driver[0]):
            return False
        if driver[0].startswith("sg13g2_inv"):
            inverted = not inverted
        net = design.pin(driver[1], "A")
    return False


def trace(designs, name, start, visited, path):
    """Walk back from a net to a scan input port; return the port bit reached"""
    design = designs[name]
    net = start
    inverted = False
    while True:
        if net in visited:
            raise NetlistError(f"loop at {net}")
        visited.add(net)
        port = design.port_of(net)
        if port is not None:
            if port[0] != "scan_in":
                raise NetlistError(f"chain reaches input {net} instead of scan_in")
            if inverted:
                raise NetlistError(f"chain inverts on the way from {net}")
            return port[1]
        if "'" in net:
            raise NetlistError(f"chain tied to the constant {net}")
        driver = design.drivers.get(net)
        if driver is None:
            raise NetlistError(f"net {net} has no driver")
        cell, instance, pin, index = driver
        if cell == "assign":
            net = instance
        elif re.match(r"sg13g2_(buf|dlygate)", cell):
            net = design.pin(instance, "A")
        elif re.match(r"sg13g2_inv_", cell):
            inverted = not inverted
            net = design.pin(instance, "A")
        elif re.match(r"sg13g2_n?and2_", cell):
            if cell.startswith("sg13g2_nand2"):
                inverted = not inverted
            first = design.pin(instance, "A")
            second = design.pin(instance, "B")
            if from_scan_enable(design, first):
                net = second
            elif from_scan_enable(design, second):
                net = first
            else:
                raise NetlistError(f"AND gate {instance} on the chain is not gated by scan_en")
            path.append(("gate", name, instance))
        elif re.match(r"sg13g2_nor2b_", cell):
            # Y = B_N and not A: synthesis maps the scan_out AND this way,
            # with scan_en inverted on A
            first = design.pin(instance, "A")
            second = design.pin(instance, "B_N")
            if from_scan_enable(design, first, want_inverted=True):
                net = second
            elif from_scan_enable(design, second):
                inverted = not inverted
                net = first
            else:
                raise NetlistError(f"NOR gate {instance} on the chain is not gated by scan_en")
            path.append(("gate", name, instance))
        elif re.match(r"sg13g2_sdfrbpq?_", cell) and pin == "Q":
            path.append(("flop", name, instance))
            net = design.pin(instance, "SCD")
        elif re.match(r"sg13g2_dllrq_", cell) and pin == "Q":
            path.append(("latch", name, instance))
            net = design.pin(instance, "D")
        elif cell in designs:
            if pin != "scan_out":
                raise NetlistError(f"chain enters {instance} at {pin} instead of scan_out")
            inner_path = []
            entry = trace(designs, cell, f"scan_out[{index}]", set(), inner_path)
            path.append(("block", instance, cell, index, entry, inner_path))
            net = design.pin(instance, "scan_in", entry)
        else:
            raise NetlistError(f"chain passes {cell} {instance} pin {pin} at net {net}")


def read_order(path):
    segments = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6:
                    raise NetlistError(f"{path}:{number}: expected 6 fields")
                segment, position, instance, tree = int(fields[0]), fields[1], fields[2], fields[3]
                kind = "latch" if tree == "-" else "flop"
                segments.setdefault(segment, []).append((kind, instance.replace("\\", "")))
    except (OSError, ValueError) as error:
        raise NetlistError(f"cannot read chain order {path}: {error}")
    return segments


def flatten(path):
    # Elements of one chain from scan_in to scan_out, each named by its level
    elements = []
    for entry in reversed(path):
        if entry[0] == "block":
            for inner in reversed(entry[5]):
                if inner[0] != "gate":
                    elements.append((inner[0], "lane", inner[2]))
        elif entry[0] != "gate":
            elements.append((entry[0], entry[1], entry[2]))
    return elements


def handoff_elements(path):
    # Elements of one chain from scan_in to scan_out, each by its full instance path
    elements = []
    for entry in reversed(path):
        if entry[0] == "block":
            elements.append(("scan_in", entry[1], f"{entry[1]}/scan_in[{entry[4]}]"))
            for inner in reversed(entry[5]):
                if inner[0] != "gate":
                    elements.append((inner[0], entry[1], f"{entry[1]}/{inner[2]}"))
            elements.append(("scan_out", entry[1], f"{entry[1]}/scan_out[{entry[3]}]"))
        elif entry[0] != "gate":
            elements.append((entry[0], entry[1], entry[2]))
    return elements


def write_handoff(path, level, chains, clocks):
    # The hand-off file: every chain in shift order, with its lock-up latches
    # and the partition pins that it passes
    with open(path, "w") as handle:
        handle.write(f"# Scan chains of {level} in shift order, from scan_in to scan_out, traced in the netlists.\n")
        handle.write("# Generated by tests/scan/chains.py --handoff; do not edit.\n")
        handle.write("# chain\tposition\tkind\tinstance\tclock\n")
        for chain, elements in sorted(chains.items()):
            handle.write(f"{chain}\t-\tport\tscan_in[{chain}]\t-\n")
            position = 0
            for kind, _, name in elements:
                if kind in ("scan_in", "scan_out"):
                    handle.write(f"{chain}\t-\tpin\t{name}\t-\n")
                    continue
                inside = "/" in name
                leaf = name.split("/", 1)[-1]
                clock = clocks["lane" if inside or level == "acl_lane" else "top"].get(leaf, "-") if kind == "flop" else "-"
                handle.write(f"{chain}\t{position}\t{kind}\t{name}\t{clock}\n")
                position += 1
            handle.write(f"{chain}\t-\tport\tscan_out[{chain}]\t-\n")


def read_clocks(paths):
    # Clock tree of each flop, by its name in its own level
    clocks = {}
    for level, path in paths.items():
        clocks[level] = {}
        with open(path) as handle:
            for line in handle:
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.rstrip("\n").split("\t")
                clocks[level][fields[2].replace("\\", "")] = fields[3]
    return clocks


def main():
    parser = argparse.ArgumentParser(description="trace scan chains and compare them with the chain order")
    parser.add_argument("--lane", required=True, help="lane netlist")
    parser.add_argument("--lane-order", required=True, help="lane chain order (tsv)")
    parser.add_argument("--top", help="top netlist, with the lane netlist as its block")
    parser.add_argument("--top-order", help="top chain order (tsv)")
    parser.add_argument("--models", nargs="+", required=True, help="simulation models of the cells and macros")
    parser.add_argument("--handoff", help="write the traced chains here, when every chain passes")
    arguments = parser.parse_args()

    try:
        files = [arguments.lane] + ([arguments.top] if arguments.top else [])
        outputs = read_outputs(arguments.models)
        modules = parse(files)
        level = "acl_top" if arguments.top else "acl_lane"
        designs = {"acl_lane": Design(modules, "acl_lane", outputs)}
        if arguments.top:
            designs["acl_top"] = Design(modules, "acl_top", outputs)
        lane_order = read_order(arguments.lane_order)
        top_order = read_order(arguments.top_order) if arguments.top else {}
        width = designs[level].module.widths.get("scan_out")
        if width is None or designs[level].module.directions.get("scan_out") != "output":
            raise NetlistError(f"{level} has no scan_out bus")
        chains = abs(width[0] - width[1]) + 1
    except NetlistError as error:
        print(f"SCAN TRACE ERROR {error}")
        return 1

    failures = 0
    traced = {}
    for chain in range(chains):
        try:
            path = []
            entry = trace(designs, level, f"scan_out[{chain}]", set(), path)
            if entry != chain:
                raise NetlistError(f"scan_out[{chain}] is reached from scan_in[{entry}]")
            elements = flatten(path)
            if arguments.top:
                lane_segment = chain % 4
                expected = [(kind, "acl_top", name) for kind, name in top_order.get(chain, [])]
                expected += [(kind, "lane", name) for kind, name in lane_order.get(lane_segment, [])]
            else:
                expected = [(kind, "acl_lane", name) for kind, name in lane_order.get(chain, [])]
            flops = sum(1 for element in elements if element[0] == "flop")
            latches = len(elements) - flops
            gated = any(entry[0] == "gate" for entry in path)
            order = "matches"
            if not expected:
                order = "missing"
            elif elements != expected:
                mismatch = next((index for index, pair in enumerate(zip(elements, expected)) if pair[0] != pair[1]),
                                min(len(elements), len(expected)))
                found = elements[mismatch][2] if mismatch < len(elements) else "end"
                wanted = expected[mismatch][2] if mismatch < len(expected) else "end"
                order = f"differs at position {mismatch} ({found} in the netlist, {wanted} in the order file)"
            expected_flops = sum(1 for element in expected if element[0] == "flop")
            verdict = "PASS" if order == "matches" and flops == expected_flops else "FAIL"
            print(f"SCAN TRACE {verdict} chain {chain} flops {flops} latches {latches} "
                  f"order_flops {expected_flops} output {'gated' if gated else 'ungated'} order {order}")
            if verdict != "PASS":
                failures += 1
            traced[chain] = handoff_elements(path)
        except NetlistError as error:
            print(f"SCAN TRACE FAIL chain {chain} broken: {error}")
            failures += 1
    if arguments.handoff and not failures:
        orders = {"lane": arguments.lane_order}
        if arguments.top:
            orders["top"] = arguments.top_order
        write_handoff(arguments.handoff, level, traced, read_clocks(orders))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
