#!/usr/bin/env python3
"""Scan chains of a structural netlist.

Usage: scan_chains.py NETLIST [NETLIST...] --top MODULE
"""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "four_state"))

import cell_models  # noqa: E402

CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL|SRAM)$")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\],.;:=#]|\S")
COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*", re.DOTALL)
MAX_FLOPS = 2500
MACRO_PORT = re.compile(r"\b(input|output)\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)")
MACRO_MODELS = pathlib.Path(__file__).resolve().parents[2] / "tb" / "models"


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Every bit of a declared net, most significant first."""
        if name not in self.ranges or self.ranges[name] is None:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(text):
    size, value = text.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value[1:] if value[0] not in "sS" else value[2:]
    digits = digits.replace("_", "").lower()
    width = int(size) if size else 32
    bits_per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if bits_per_digit is None:
        binary = format(int(digits), "b")
    else:
        binary = "".join(
            (digit * bits_per_digit) if digit in "xz" else format(int(digit, 16), f"0{bits_per_digit}b")
            for digit in digits)
    binary = binary.rjust(width, "0")[-width:]
    return ["'" + bit for bit in binary]


class Parser:
    def __init__(self, text):
        self.text = text
        self.tokens = [(match.group(0), match.start(), match.end()) for match in TOKEN.finditer(text)]
        self.position = 0

    def peek(self):
        return self.tokens[self.position][0] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise NetlistError("unexpected end of netlist")
        token = self.tokens[self.position]
        if expected is not None and token[0] != expected:
            line = self.text.count("\n", 0, token[1]) + 1
            raise NetlistError(f"line {line}: expected '{expected}', found '{token[0]}'")
        self.position += 1
        return token[0]

    def name(self):
        token = self.take()
        return token[1:] if token.startswith("\\") else token

    def span(self):
        start = self.tokens[self.position][1]
        return start

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """The bits of a connection, most significant first."""
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if token == ")":
            return []
        if "'" in token:
            return constant_bits(self.take())
        name = self.name()
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{name}[{msb}]"]
        return module.bits(name)

    def modules(self):
        modules = {}
        while self.peek() is not None:
            self.take("module")
            module = Module(self.name())
            if self.peek() == "(":
                self.take("(")
                while self.peek() != ")":
                    token = self.take()
                    if token in ("input", "output", "inout"):
                        raise NetlistError(f"{module.name}: ports declared in the header are not read")
                    if token != ",":
                        module.ports.append(token[1:] if token.startswith("\\") else token)
                self.take(")")
            self.take(";")
            self.body(module)
            modules[module.name] = module
        return modules

    def body(self, module):
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                return
            if token in ("input", "output", "inout", "wire"):
                self.take()
                width = self.range()
                while True:
                    name = self.name()
                    module.ranges[name] = width
                    if token != "wire":
                        module.directions[name] = token
                    if self.take() == ";":
                        break
            elif token == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
                module.assigns += list(zip(left, right))
            else:
                start = self.span()
                kind = self.name()
                if self.peek() == "#":
                    raise NetlistError(f"{module.name}: parameters on instance of {kind}")
                name = self.name()
                pins = {}
                self.take("(")
                while self.peek() != ")":
                    if self.peek() == ",":
                        self.take()
                        continue
                    self.take(".")
                    pin = self.name()
                    self.take("(")
                    pins[pin] = self.expression(module)
                    self.take(")")
                self.take(")")
                end = self.tokens[self.position][2]
                self.take(";")
                module.instances.append((kind, name, pins, (start, end)))


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = COMMENT.sub(lambda match: " " * len(match.group(0)), pathlib.Path(path).read_text())
        for name, module in Parser(text).modules().items():
            module.path = str(path)
            modules[name] = module
    return modules


def cell_base(kind):
    match = CELL.match(kind)
    return match.group(1) if match else kind


def read_macros():
    """Pin directions of the SRAM macros, from their simulation models."""
    macros = {}
    for path in sorted(MACRO_MODELS.glob("*.sv")):
        macros[path.stem] = [(match.group(2), match.group(1)) for match in MACRO_PORT.finditer(path.read_text())]
    return macros


def rank(net):
    if net.startswith("'"):
        return 0
    return 2 if "/" in net else 1


class Design:
    """A flat view of one top module: leaf cells, nets and their pins."""

    def __init__(self, modules, top, cells):
        self.modules = modules
        self.top = modules[top]
        self.cells = cells
        self.parent = {}
        self.leaves = []
        self.flatten(self.top, "", {})
        self.drivers = {}
        self.sinks = {}
        for index, (kind, name, pins, _) in enumerate(self.leaves):
            for pin, net in pins.items():
                net = self.find(net)
                if self.direction(kind, pin) == "output":
                    if net in self.drivers:
                        raise NetlistError(f"net {net} has two drivers")
                    self.drivers[net] = (index, pin)
                else:
                    self.sinks.setdefault(net, []).append((index, pin))
        self.port_bits = {}
        self.input_roots = {}
        for port in self.top.ports:
            for bit in self.top.bits(port):
                self.port_bits[bit] = self.find(bit)
                if self.top.directions.get(port) == "input":
                    self.input_roots[self.port_bits[bit]] = bit

    def find(self, net):
        root = net
        while root in self.parent:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # Keep constants, then top-level names, as the representative
        if rank(second) < rank(first):
            first, second = second, first
        self.parent[second] = first

    def flatten(self, module, prefix, outside):
        def local(bit):
            if bit.startswith("'"):
                return bit
            return outside.get(bit, prefix + bit)

        for left, right in module.assigns:
            self.join(local(left), local(right))
        for kind, name, pins, span in module.instances:
            if kind in self.modules:
                child = self.modules[kind]
                mapping = {}
                for pin, bits in pins.items():
                    port_bits = child.bits(pin)
                    if len(bits) != len(port_bits):
                        raise NetlistError(f"{prefix}{name}.{pin}: {len(bits)} bits on a port of {len(port_bits)}")
                    for port_bit, bit in zip(port_bits, bits):
                        mapping[port_bit] = local(bit)
                self.flatten(child, f"{prefix}{name}/", mapping)
            else:
                if cell_base(kind) not in self.cells:
                    raise NetlistError(f"{prefix}{name}: no model of cell {kind}")
                flat = {}
                for pin, bits in pins.items():
                    if len(bits) == 1:
                        flat[pin] = local(bits[0])
                    else:
                        for position, bit in enumerate(bits):
                            flat[f"{pin}[{len(bits) - 1 - position}]"] = local(bit)
                self.leaves.append((kind, prefix + name, flat, (module.path, span)))

    def direction(self, kind, pin):
        return dict(self.cells[cell_base(kind)]).get(pin.split("[")[0])

    def base(self, index):
        return cell_base(self.leaves[index][0])

    def is_buffer(self, index):
        return re.match(r"^(BUF|HB|INV|CKINV)", self.base(index)) is not None

    def inverts(self, index):
        return re.match(r"^(INV|CKINV)", self.base(index)) is not None

    def scan_flops(self):
        return [index for index in range(len(self.leaves)) if SCAN_FLOP.match(self.base(index))]

    def output_net(self, index):
        kind, _, pins, _ = self.leaves[index]
        for pin, net in pins.items():
            if self.direction(kind, pin) == "output":
                return self.find(net), pin
        return None, None

    def endpoints(self, net, outputs):
        """SI pins and scan outputs reached from a net through buffers and inverters."""
        found = []
        work = [(self.find(net), 0)]
        seen = set()
        while work:
            net, parity = work.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in outputs:
                found.append(("port", outputs[net], parity))
            for index, pin in self.sinks.get(net, []):
                if pin == "SI" and SCAN_FLOP.match(self.base(index)):
                    found.append(("flop", index, parity))
                elif pin == "A" and self.is_buffer(index):
                    following, _ = self.output_net(index)
                    work.append((following, parity ^ self.inverts(index)))
        return found

    def clock_root(self, net, cache):
        """The port that a clock pin's net comes from, through buffers and clock gates."""
        net = self.find(net)
        if net in cache:
            return cache[net]
        path = []
        while True:
            if net in cache:
                root = cache[net]
                break
            if net in self.input_roots:
                root = self.input_roots[net]
                break
            path.append(net)
            if net not in self.drivers:
                root = None
                break
            index, _ = self.drivers[net]
            kind, _, pins, _ = self.leaves[index]
            if self.is_buffer(index):
                net = self.find(pins["A"])
            elif self.base(index).startswith("ICG"):
                net = self.find(pins["CLK"])
            else:
                root = None
                break
        for step in path:
            cache[step] = root
        return root


def trace(design, chains):
    """Follow every chain and return one record a chain, or raise on the first fault."""
    inputs = [f"scan_in[{chain}]" for chain in range(chains)]
    outputs = {design.port_bits[f"scan_out[{chain}]"]: chain for chain in range(chains)}
    visited = {}
    clock_cache = {}
    records = []
    for chain, port in enumerate(inputs):
        net = design.port_bits[port]
        parity = 0
        flops = []
        domains = set()
        while True:
            found = design.endpoints(net, outputs)
            if len(found) != 1:
                where = design.leaves[flops[-1]][1] if flops else port
                names = ", ".join(
                    f"scan_out[{item}]" if kind == "port" else design.leaves[item][1] for kind, item, _ in found)
                raise NetlistError(f"chain {chain}: after {len(flops)} flops ({where}) the scan path reaches "
                                   f"{len(found)} endpoints{': ' + names if names else ''}")
            kind, item, inversions = found[0]
            parity ^= inversions
            if kind == "port":
                if item != chain:
                    raise NetlistError(f"chain {chain}: enters on {port} and leaves on scan_out[{item}]")
                break
            if item in visited:
                raise NetlistError(f"chain {chain}: flop {design.leaves[item][1]} is already on chain {visited[item]}")
            visited[item] = chain
            flops.append(item)
            _, _, pins, _ = design.leaves[item]
            domains.add(design.clock_root(pins["CLK"], clock_cache))
            net, pin = design.output_net(item)
            parity ^= pin == "QN"
        records.append({"chain": chain, "flops": len(flops), "inverted": parity, "domains": sorted(map(str, domains)),
                        "first": design.leaves[flops[0]][1] if flops else None,
                        "last": design.leaves[flops[-1]][1] if flops else None, "members": flops})
    return records, visited


def check(design, records, visited):
    """Faults beyond the path itself: flops off every chain, long chains, mixed clocks."""
    faults = []
    missing = [design.leaves[index][1] for index in design.scan_flops() if index not in visited]
    if missing:
        faults.append(f"{len(missing)} scan flops are on no chain, such as {missing[0]}")
    plain = [leaf[1] for index, leaf in enumerate(design.leaves) if re.match(r"^(DFF|DHL|DLL)", design.base(index))]
    if plain:
        faults.append(f"{len(plain)} flip-flops or latches have no scan input, such as {plain[0]}")
    for record in records:
        if record["flops"] > MAX_FLOPS:
            faults.append(f"chain {record['chain']} has {record['flops']} flops, more than {MAX_FLOPS}")
        if record["flops"] == 0:
            faults.append(f"chain {record['chain']} has no flop")
        if len(record["domains"]) != 1 or record["domains"] == ["None"]:
            faults.append(f"chain {record['chain']} is clocked from {', '.join(record['domains'])}")
    return faults


def load(paths, top):
    cells = cell_models.read_cells(cell_models.kit_files())
    cells.update(read_macros())
    modules = read_netlists(paths)
    if top not in modules:
        raise NetlistError(f"no module {top} in {', '.join(map(str, paths))}")
    return Design(modules, top, cells)


def chain_count(design):
    return len(design.top.bits("scan_in"))


def main():
    arguments = argparse.ArgumentParser()
    arguments.add_argument("netlists", nargs="+")
    arguments.add_argument("--top", required=True)
    options = arguments.parse_args()
    try:
        design = load(options.netlists, options.top)
        records, visited = trace(design, chain_count(design))
    except NetlistError as error:
        print(f"scan chains: FAIL, {error}")
        return 1
    for record in records:
        print(f"chain {record['chain']}: {record['flops']} flops, clock {record['domains'][0]}, "
              f"{'inverted' if record['inverted'] else 'not inverted'}")
    faults = check(design, records, visited)
    for fault in faults:
        print(f"scan chains: FAIL, {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
