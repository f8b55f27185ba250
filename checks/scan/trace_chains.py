#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# trace_chains.py
# Scan chains of a structural netlist, traced pin to pin
# ----------------------------------------------------------------------------
"""Usage: trace_chains.py --top MODULE --chains N --out DIR [--clock SPAN=PORT]
                        [--partitions N] NETLIST...

Chain i must run from port scan_in[i] through the SI and QN pins of scan
flops, with only buffers and inverters between them, to port scan_out[i].
Modules defined in the netlists are flattened, so a chain may cross into a
partition and back. DIR receives chains.txt (one row a chain) and
chains.args (the plusargs of the shift bench). Exit status 1 on any fault.
"""

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[(){}\[\]:;,.=#])
""", re.S | re.X)

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
BUFFER = re.compile(r"^(BUFx|HB\dx)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")
CLOCK_GATE = re.compile(r"^ICGx")
REPEATER_DEPTH = 64


def tokens(text, path):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            sys.exit(f"{path}: cannot read text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        result.append((kind, value))
    return result


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.assigns = []
        self.instances = []


# ---- Netlist reader ---------------------------------------------------------

class Reader:
    def __init__(self, items, path):
        self.items = items
        self.index = 0
        self.path = path

    def peek(self):
        return self.items[self.index][1] if self.index < len(self.items) else None

    def take(self, expected=None):
        if self.index >= len(self.items):
            sys.exit(f"{self.path}: unexpected end of file")
        value = self.items[self.index][1]
        if expected is not None and value != expected:
            sys.exit(f"{self.path}: expected '{expected}', found '{value}' at token {self.index}")
        self.index += 1
        return value

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self):
        """A connection as a list of bit terms, most significant first."""
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression()
                if self.take() == "}":
                    return bits
        kind = self.items[self.index][0]
        value = self.take()
        if kind == "number":
            return constant_bits(value)
        if self.peek() != "[":
            return [("whole", value)]
        self.take("[")
        high = int(self.take())
        if self.peek() == ":":
            self.take(":")
            low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [("bit", value, index) for index in range(high, low + step, step)]
        self.take("]")
        return [("bit", value, high)]

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                mark = self.take()
                depth += {"(": 1, ")": -1}.get(mark, 0)
        if self.peek() == "(":
            self.take("(")
            direction, width = None, None
            while self.peek() != ")":
                word = self.take()
                if word in ("input", "output", "inout"):
                    direction, width = word, self.range()
                elif word in ("wire", "logic"):
                    width = self.range() or width
                elif word != ",":
                    module.ports.append((word, direction))
                    if direction:
                        module.ranges[word] = width
            self.take(")")
        self.take(";")
        directions = dict(module.ports)

        while True:
            word = self.take()
            if word == "endmodule":
                module.ports = [(name, directions[name]) for name, _ in module.ports]
                return module
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                width = self.range()
                while True:
                    name = self.take()
                    module.ranges[name] = width
                    if word != "wire" and name in directions:
                        directions[name] = word
                    if self.take() == ";":
                        break
            elif word == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right))
            elif word in ("parameter", "localparam", "defparam", "specify", "initial", "always"):
                sys.exit(f"{self.path}: {module.name}: '{word}' is not structural netlist text")
            else:
                master = word
                if self.peek() == "#":
                    self.take("#")
                    self.take("(")
                    depth = 1
                    while depth:
                        mark = self.take()
                        depth += {"(": 1, ")": -1}.get(mark, 0)
                name = self.take()
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    if self.peek() == ",":
                        self.take(",")
                        continue
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = [] if self.peek() == ")" else self.expression()
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances.append((master, name, pins))


def constant_bits(text):
    if "'" not in text:
        return [("const", "0")] * 32
    size, value = text.split("'", 1)
    value = value.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
    digits = value[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == 10 or not set(digits) & set("xz?"):
        number = int(digits, base)
        return [("const", str((number >> index) & 1)) for index in range(width - 1, -1, -1)]
    per_digit = {2: 1, 8: 3, 16: 4}[base]
    bits = []
    for digit in digits:
        if digit in "xz?":
            bits += [("const", "x")] * per_digit
        else:
            bits += [("const", b) for b in format(int(digit, base), f"0{per_digit}b")]
    bits = [("const", "0")] * max(0, width - len(bits)) + bits
    return bits[-width:]


def read_netlists(paths):
    modules = {}
    for path in paths:
        reader = Reader(tokens(open(path).read(), path), path)
        while reader.peek() is not None:
            word = reader.take()
            if word == "module":
                module = reader.module()
                modules[module.name] = module
            elif word == "`timescale":
                reader.take()
    return modules


# ---- Flattening ------------------------------------------------------------

class Design:
    """Flat view: leaf cells with their pins on global net numbers."""

    def __init__(self, modules, top):
        self.modules = modules
        self.parent = []
        self.cells = []
        self.ports = {}
        if top not in modules:
            sys.exit(f"top module {top} is not in the netlists")
        bindings = {}
        for name, direction in modules[top].ports:
            for bit in self.port_bits(modules[top], name):
                net = self.new_net()
                bindings[bit] = net
                self.ports[net_label(bit)] = (net, direction)
        self.flatten(modules[top], "", bindings)
        self.ports = {label: (self.find(net), direction) for label, (net, direction) in self.ports.items()}
        self.cells = [(path, master, {pin: self.find(net) for pin, net in pins.items()})
                      for path, master, pins in self.cells]

    def new_net(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, net):
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        self.parent[self.find(first)] = self.find(second)

    def port_bits(self, module, name):
        width = module.ranges.get(name)
        if width is None:
            return [(name, None)]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]

    def resolve(self, module, term, local):
        if term[0] == "const":
            return self.new_net()
        if term[0] == "whole":
            bits = self.port_bits(module, term[1])
        else:
            bits = [(term[1], term[2])]
        nets = []
        for bit in bits:
            if bit not in local:
                local[bit] = self.new_net()
            nets.append(local[bit])
        return nets

    def expand(self, module, terms, local):
        nets = []
        for term in terms:
            resolved = self.resolve(module, term, local)
            nets += resolved if isinstance(resolved, list) else [resolved]
        return nets

    def flatten(self, module, prefix, local):
        for left, right in module.assigns:
            left_nets = self.expand(module, left, local)
            right_nets = self.expand(module, right, local)
            if len(left_nets) != len(right_nets):
                sys.exit(f"{module.name}: assign of {len(right_nets)} bits to {len(left_nets)}")
            for first, second in zip(left_nets, right_nets):
                self.union(first, second)

        for master, name, pins in module.instances:
            path = prefix + name
            if master in self.modules:
                child = self.modules[master]
                bindings = {}
                for pin, terms in pins.items():
                    nets = self.expand(module, terms, local)
                    bits = self.port_bits(child, pin)
                    if nets and len(nets) != len(bits):
                        sys.exit(f"{path}: {len(nets)} bits on port {pin} of {len(bits)}")
                    bindings.update(zip(bits, nets))
                self.flatten(child, path + "/", bindings)
            else:
                flat = {}
                for pin, terms in pins.items():
                    nets = self.expand(module, terms, local)
                    if len(nets) == 1:
                        flat[pin] = nets[0]
                    else:
                        for offset, net in enumerate(nets):
                            flat[f"{pin}[{len(nets) - 1 - offset}]"] = net
                self.cells.append((path, master, flat))


def net_label(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


# ---- Tracing ---------------------------------------------------------------

class Tracer:
    def __init__(self, design, chains):
        self.design = design
        self.chains = chains
        self.faults = []
        self.loads = defaultdict(list)
        self.drivers = {}
        self.port_of = defaultdict(list)
        for label, (net, direction) in design.ports.items():
            self.port_of[net].append((label, direction))

        self.scan_flops = []
        for index, (path, master, pins) in enumerate(design.cells):
            if SCAN_FLOP.match(master):
                self.scan_flops.append(index)
                if master.startswith("SDFL"):
                    self.faults.append(f"{path} ({master}) shifts on the falling edge")
            elif PLAIN_FLOP.match(master):
                self.faults.append(f"{path} ({master}) is no scan flop")
            for pin, net in pins.items():
                self.loads[net].append((index, pin))
            output = self.output_pin(master)
            if output and output in pins:
                self.drivers[pins[output]] = index

    @staticmethod
    def output_pin(master):
        if SCAN_FLOP.match(master):
            return "QN"
        if BUFFER.match(master) or INVERTER.match(master):
            return "Y"
        if CLOCK_GATE.match(master):
            return "GCLK"
        return None

    def reach(self, net, inverted):
        """Scan inputs and scan_out ports reached through repeaters."""
        found = []
        seen = set()
        frontier = [(net, inverted, 0)]
        while frontier:
            net, inverted, depth = frontier.pop()
            if net in seen or depth > REPEATER_DEPTH:
                continue
            seen.add(net)
            for label, direction in self.port_of[net]:
                if label.startswith("scan_out[") and direction == "output":
                    found.append(("port", label, inverted))
            for index, pin in self.loads[net]:
                master = self.design.cells[index][1]
                if pin == "SI" and SCAN_FLOP.match(master):
                    found.append(("flop", index, inverted))
                elif pin == "A" and BUFFER.match(master):
                    frontier.append((self.design.cells[index][2].get("Y"), inverted, depth + 1))
                elif pin == "A" and INVERTER.match(master):
                    frontier.append((self.design.cells[index][2].get("Y"), not inverted, depth + 1))
        return found

    def side_loads(self, net):
        """Pins other than scan inputs and repeaters that a scan-in port drives."""
        found = []
        seen = set()
        frontier = [(net, 0)]
        while frontier:
            net, depth = frontier.pop()
            if net in seen or depth > REPEATER_DEPTH:
                continue
            seen.add(net)
            for index, pin in self.loads[net]:
                path, master, pins = self.design.cells[index]
                if self.drivers.get(net) == index and pin == self.output_pin(master):
                    continue
                if pin == "SI" and SCAN_FLOP.match(master):
                    continue
                if pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    frontier.append((pins.get("Y"), depth + 1))
                    continue
                found.append(f"{path}/{pin}")
        return found

    def clock_root(self, net):
        for _ in range(REPEATER_DEPTH):
            for label, direction in self.port_of[net]:
                if direction == "input":
                    return label
            index = self.drivers.get(net)
            if index is None:
                return "undriven"
            path, master, pins = self.design.cells[index]
            if BUFFER.match(master) or INVERTER.match(master):
                net = pins.get("A")
            elif CLOCK_GATE.match(master):
                net = pins.get("CLK")
            else:
                return f"{path} ({master})"
        return "too deep"

    def enable_reached(self):
        """Scan-enable pins of flops and clock gates fed by scan_en."""
        reached = set()
        start = self.design.ports.get("scan_en")
        if start is None:
            self.faults.append("no port scan_en")
            return reached
        seen = set()
        frontier = [(start[0], False, 0)]
        while frontier:
            net, inverted, depth = frontier.pop()
            if net in seen or depth > REPEATER_DEPTH:
                continue
            seen.add(net)
            for index, pin in self.loads[net]:
                master = self.design.cells[index][1]
                if pin == "SE" and (SCAN_FLOP.match(master) or CLOCK_GATE.match(master)) and not inverted:
                    reached.add(index)
                elif pin == "A" and BUFFER.match(master):
                    frontier.append((self.design.cells[index][2].get("Y"), inverted, depth + 1))
                elif pin == "A" and INVERTER.match(master):
                    frontier.append((self.design.cells[index][2].get("Y"), not inverted, depth + 1))
        return reached

    def trace(self):
        owner = {}
        rows = []
        self.members = []
        for chain in range(self.chains):
            label = f"scan_in[{chain}]"
            if label not in self.design.ports:
                self.faults.append(f"chain {chain}: no port {label}")
                rows.append((chain, 0, 0, "-", "-", "-"))
                self.members.append([])
                continue
            net = self.design.ports[label][0]
            # Functional mode holds no setup check from a scan input, which
            # is sound only while it reaches nothing but scan inputs
            side = self.side_loads(net)
            if side:
                self.faults.append(f"chain {chain}: {label} also drives {len(side)} other pins: {side[:4]}")
            inverted = False
            flops = []
            while True:
                found = self.reach(net, inverted)
                after = self.design.cells[flops[-1]][0] if flops else label
                if not found:
                    self.faults.append(f"chain {chain}: broken after {after} (stage {len(flops)})")
                    break
                if len(found) > 1:
                    names = [item[1] if item[0] == "port" else self.design.cells[item[1]][0] for item in found[:4]]
                    self.faults.append(f"chain {chain}: {after} fans out to {len(found)} scan inputs: {names}")
                    break
                kind, target, inverted = found[0]
                if kind == "port":
                    if target != f"scan_out[{chain}]":
                        self.faults.append(f"chain {chain}: ends at {target}")
                    break
                if target in owner:
                    name = self.design.cells[target][0]
                    self.faults.append(f"chain {chain}: {name} already on chain {owner[target]}")
                    break
                owner[target] = chain
                flops.append(target)
                inverted = not inverted
                net = self.design.cells[target][2].get("QN")

            self.members.append(flops)
            roots = sorted({self.clock_root(self.design.cells[index][2].get("CLK")) for index in flops})
            if len(roots) > 1:
                self.faults.append(f"chain {chain}: flops on {len(roots)} clocks: {roots[:4]}")
            first = self.design.cells[flops[0]][0] if flops else "-"
            last = self.design.cells[flops[-1]][0] if flops else "-"
            rows.append((chain, len(flops), int(inverted), ",".join(roots) or "-", first, last))

        missing = [index for index in self.scan_flops if index not in owner]
        for index in missing[:10]:
            self.faults.append(f"{self.design.cells[index][0]} is on no chain")
        if len(missing) > 10:
            self.faults.append(f"{len(missing) - 10} more scan flops on no chain")

        enabled = self.enable_reached()
        gates = [index for index, cell in enumerate(self.design.cells) if CLOCK_GATE.match(cell[1])]
        for index in [i for i in self.scan_flops + gates if i not in enabled][:10]:
            self.faults.append(f"{self.design.cells[index][0]}: SE not driven by scan_en")
        return rows, len(gates)


# ---- Report ----------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock", action="append", default=[], metavar="FIRST[-LAST]=PORT",
                        help="clock port that the flops of these chains must run on")
    parser.add_argument("--partitions", type=int, default=0,
                        help="chains 4n to 4n+3 run inside u_part<n>, the rest outside every partition")
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    design = Design(read_netlists(options.netlists), options.top)
    tracer = Tracer(design, options.chains)
    rows, gates = tracer.trace()

    expected = {}
    for item in options.clock:
        span, port = item.split("=")
        first, _, last = span.partition("-")
        for chain in range(int(first), int(last or first) + 1):
            expected[chain] = port
    for chain, length, inverted, clock, *_ in rows:
        if chain in expected and length and clock != expected[chain]:
            tracer.faults.append(f"chain {chain}: flops on {clock}, expected {expected[chain]}")

    if options.partitions:
        for chain, flops in enumerate(tracer.members):
            home = f"u_part{chain // 4}/" if chain < 4 * options.partitions else None
            strays = [design.cells[index][0] for index in flops
                      if (home and not design.cells[index][0].startswith(home))
                      or (not home and design.cells[index][0].startswith("u_part"))]
            if strays:
                tracer.faults.append(f"chain {chain}: {len(strays)} flops outside {home or 'the top'}, "
                                     f"first {strays[0]}")

    table = [f"{'chain':>5}  {'length':>6}  {'invert':>6}  {'clock':<10}  first flop / last flop"]
    for chain, length, inverted, clock, first, last in rows:
        table.append(f"{chain:>5}  {length:>6}  {inverted:>6}  {clock:<10}  {first} / {last}")
    table.append(f"scan flops {len(tracer.scan_flops)}, on chains {sum(row[1] for row in rows)}, "
                 f"clock gates {gates}, cells {len(design.cells)}")
    table += [f"FAULT {fault}" for fault in tracer.faults]
    verdict = "SCAN TRACE FAIL" if tracer.faults else "SCAN TRACE PASS"
    table.append(verdict)
    open(f"{options.out}/chains.txt", "w").write("\n".join(table) + "\n")
    print("\n".join(table))

    args = [f"+scan_chains={options.chains}"]
    for chain, length, inverted, *_ in rows:
        args += [f"+scan_length_{chain}={length}", f"+scan_invert_{chain}={inverted}"]
    open(f"{options.out}/chains.args", "w").write("\n".join(args) + "\n")
    sys.exit(1 if tracer.faults else 0)


if __name__ == "__main__":
    main()
