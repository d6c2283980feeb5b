#!/usr/bin/env python3
# Scan chain tracer

import argparse
import collections
import re
import sys
import time

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<directive>`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=#])
""", re.S | re.X)
SKIPPED = {"space", "comment", "attribute", "directive"}
DIRECTIONS = {"input", "output", "inout"}
KIT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class TraceError(Exception):
    pass


def say(text):
    print(f"scan_trace: {text}", flush=True)


def atom_name(atom):
    name, index = atom
    return name if index is None else f"{name}[{index}]"


def cell_key(master):
    return KIT_SUFFIX.sub("", master)


def cell_kind(master):
    base = cell_key(master)
    if base.startswith("SDFH"):
        return "scan"
    if base.startswith("SDF"):
        return "other_scan"
    if base.startswith("DFF"):
        return "flop"
    if base.startswith(("BUF", "HB")):
        return "buffer"
    if base.startswith(("INV", "CKINV")):
        return "inverter"
    if base.startswith("ICG"):
        return "clock_gate"
    return "cell"


# Read pin directions from behavioural models
# The kit's files hold primitives with tables that no netlist parser reads, so only the module headers
# and direction declarations are picked out.
def read_models(paths):
    models = {}
    for path in paths:
        with open(path, errors="replace") as file:
            text = file.read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", " ", text, flags=re.S)
        for module in re.finditer(r"\bmodule\s+([A-Za-z_]\w*)(.*?)\bendmodule\b", text, re.S):
            pins = {}
            declarations = r"\b(input|output|inout)\b(.*?)(?=\binput\b|\boutput\b|\binout\b|;)"
            for direction, names in re.findall(declarations, module.group(2), re.S):
                names = re.sub(r"\[[^\]]*\]|=[^,]*|\b(wire|reg|logic|signed|var|tri)\b", " ", names)
                for name in re.findall(r"[A-Za-z_]\w*", names):
                    pins[name] = direction
            models[cell_key(module.group(1))] = pins
    return models


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.directions = {}
        self.assigns = []
        self.instances = []


class Instance:
    def __init__(self, master, name, connections, span):
        self.master = master
        self.name = name
        self.connections = connections
        self.span = span
        self.pins = {}


class Parser:
    def __init__(self, path):
        self.path = path
        with open(path) as file:
            self.text = file.read()
        self.tokens = []
        position = 0
        for match in TOKEN.finditer(self.text):
            if match.start() != position:
                self.fail_at(position, "unreadable text")
            position = match.end()
            if match.lastgroup not in SKIPPED:
                self.tokens.append((match.lastgroup, match.group(), match.start()))
        if position != len(self.text):
            self.fail_at(position, "unreadable text")
        self.index = 0

    def fail_at(self, position, message):
        line = self.text.count("\n", 0, position) + 1
        raise TraceError(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise TraceError(f"{self.path}: unexpected end of file")
        kind, text, position = self.tokens[self.index]
        if expected is not None and text != expected:
            self.fail_at(position, f"expected '{expected}', found '{text}'")
        self.index += 1
        return text

    def name(self):
        kind, text, position = self.tokens[self.index]
        if kind == "escaped":
            self.index += 1
            return text[1:]
        if kind != "name":
            self.fail_at(position, f"expected a name, found '{text}'")
        self.index += 1
        return text

    def until(self, stop):
        start = self.index
        depth = 0
        while True:
            text = self.take()
            if text in "({[":
                depth += 1
            elif text in ")}]":
                if depth == 0 and text in stop:
                    return self.tokens[start:self.index - 1]
                depth -= 1
            elif depth == 0 and text in stop:
                return self.tokens[start:self.index - 1]

    def modules(self):
        found = []
        while self.index < len(self.tokens):
            word = self.take()
            if word != "module":
                self.fail_at(self.tokens[self.index - 1][2], f"expected 'module', found '{word}'")
            found.append(self.module())
        return found

    def module(self):
        module = Module(self.name())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                if self.peek() in DIRECTIONS:
                    self.fail_at(self.tokens[self.index][2], "ANSI port lists are not read")
                module.ports.append(self.name())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            start = self.tokens[self.index][2]
            word = self.peek()
            if word == "endmodule":
                self.take()
                return module
            if word in DIRECTIONS or word in ("wire", "reg", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif word == "assign":
                self.take()
                while True:
                    left = self.until("=")
                    right = self.until(",;")
                    module.assigns.append((left, right))
                    if self.tokens[self.index - 1][1] == ";":
                        break
            else:
                master = self.name()
                if self.peek() == "#":
                    self.take("#")
                    self.take("(")
                    self.until(")")
                name = self.name()
                self.take("(")
                connections = {}
                while self.peek() != ")":
                    if self.peek() != ".":
                        self.fail_at(self.tokens[self.index][2], f"instance {name} has positional connections")
                    self.take(".")
                    pin = self.name()
                    self.take("(")
                    connections[pin] = self.until(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                end = self.tokens[self.index - 1][2] + 1
                module.instances.append(Instance(master, name, connections, (start, end)))

    def declaration(self, module):
        kind = self.take()
        while self.peek() in ("wire", "reg", "logic", "signed"):
            self.take()
        bounds = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.name()
            if kind in DIRECTIONS:
                module.directions[name] = kind
            if bounds is not None or name not in module.ranges:
                module.ranges[name] = bounds
            if self.peek() == "=":
                self.fail_at(self.tokens[self.index][2], "net declaration assignments are not read")
            if self.take() == ";":
                return


def bit_range(bounds):
    msb, lsb = bounds
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def constant_bits(text):
    if "'" not in text:
        return [("const", bit) for bit in format(int(text), "032b")]
    width, value = text.split("'")
    value = value.lstrip("sS").replace("_", "")
    base = {"b": 1, "o": 3, "h": 4, "d": 0}[value[0].lower()]
    digits = value[1:].strip()
    if base == 0:
        bits = format(int(digits), "b")
    else:
        bits = "".join(
            digit * base if digit in "xXzZ?" else format(int(digit, 16), f"0{base}b") for digit in digits)
    width = int(width) if width else 32
    bits = bits.rjust(width, "0")[-width:]
    return [("const", bit.lower()) for bit in bits]


# Expand an expression to its bits, most significant first
def expression_bits(module, tokens, where):
    position = 0

    def item():
        nonlocal position
        kind, text, _ = tokens[position]
        if text == "{":
            position += 1
            if tokens[position][0] == "number" and tokens[position + 1][1] == "{":
                count = int(tokens[position][1])
                position += 2
                inner = item()
                position += 2
                return inner * count
            bits = item()
            while tokens[position][1] == ",":
                position += 1
                bits += item()
            position += 1
            return bits
        if kind == "number":
            position += 1
            return constant_bits(text)
        name = text[1:] if kind == "escaped" else text
        position += 1
        bounds = module.ranges.get(name)
        if position < len(tokens) and tokens[position][1] == "[":
            first = int(tokens[position + 1][1])
            if tokens[position + 2][1] == ":":
                last = int(tokens[position + 3][1])
                position += 5
                return [(name, index) for index in bit_range((first, last))]
            position += 3
            return [(name, first)]
        if bounds is None:
            return [(name, None)]
        return [(name, index) for index in bit_range(bounds)]

    if not tokens:
        return []
    try:
        bits = item()
    except (IndexError, ValueError):
        raise TraceError(f"{module.name}: cannot read the expression of {where}")
    if position != len(tokens):
        raise TraceError(f"{module.name}: cannot read the expression of {where}")
    return bits


class Chain:
    def __init__(self, index):
        self.index = index
        self.length = 0
        self.invert = 0
        self.flops = []
        self.clocks = set()
        self.crossings = []
        self.buffers = 0


# Connect a module's bits, and trace its chains from scan_in to scan_out
class Design:
    def __init__(self, modules, models):
        self.modules = {module.name: module for module in modules}
        self.models = models
        self.nets = {}
        self.chains = {}

    def net(self, module):
        if module.name in self.nets:
            return self.nets[module.name]
        parent = {}

        def find(atom):
            root = parent.setdefault(atom, atom)
            while root != parent[root]:
                root = parent[root]
            while atom != root:
                parent[atom], atom = root, parent[atom]
            return root

        constants = []
        for left, right in module.assigns:
            left_bits = expression_bits(module, left, "an assign")
            right_bits = expression_bits(module, right, "an assign")
            if len(left_bits) != len(right_bits):
                raise TraceError(f"{module.name}: an assign joins {len(left_bits)} bits to {len(right_bits)}")
            for target, source in zip(left_bits, right_bits):
                if source[0] == "const":
                    constants.append(target)
                else:
                    parent[find(target)] = find(source)

        loads = collections.defaultdict(list)
        for number, instance in enumerate(module.instances):
            sub = self.modules.get(instance.master)
            pins = sub.directions if sub else self.models.get(cell_key(instance.master))
            if pins is None:
                raise TraceError(f"{module.name}: no model for {instance.master} ({instance.name})")
            for pin, tokens in instance.connections.items():
                if pin not in pins:
                    raise TraceError(f"{module.name}: {instance.master} has no pin {pin} ({instance.name})")
                bits = expression_bits(module, tokens, f"{instance.name}.{pin}")
                if not bits:
                    continue
                indexes = [None] if len(bits) == 1 else list(range(len(bits) - 1, -1, -1))
                if sub:
                    indexes = [None] if sub.ranges.get(pin) is None else bit_range(sub.ranges[pin])
                if len(indexes) != len(bits):
                    raise TraceError(f"{module.name}: {instance.name}.{pin} has {len(bits)} bits, not {len(indexes)}")
                for index, atom in zip(indexes, bits):
                    if atom[0] == "const":
                        continue
                    root = find(atom)
                    instance.pins[(pin, index)] = root
                    loads[root].append((number, pin, index, pins[pin]))

        ports = collections.defaultdict(list)
        for name in module.ports:
            if name not in module.directions:
                raise TraceError(f"{module.name}: port {name} has no direction")
            bounds = module.ranges.get(name)
            for index in ([None] if bounds is None else bit_range(bounds)):
                ports[find((name, index))].append((name, index, module.directions[name]))

        tied = {find(atom) for atom in constants}
        self.nets[module.name] = (find, loads, ports, tied)
        return self.nets[module.name]

    def pin_net(self, instance, pin, index=None):
        return instance.pins.get((pin, index))

    # Follow a net through buffers and inverters to the next scan input or scan output
    def follow(self, module, start):
        find, loads, ports, tied = self.net(module)
        queue = collections.deque([(start, 0, 0)])
        seen = {start}
        ends = []
        while queue:
            net, invert, depth = queue.popleft()
            for name, index, direction in ports.get(net, []):
                if name == "scan_out" and direction == "output":
                    ends.append(("out", index, invert, depth))
            for number, pin, index, direction in loads.get(net, []):
                if direction != "input":
                    continue
                instance = module.instances[number]
                kind = cell_kind(instance.master)
                if instance.master in self.modules:
                    if pin == "scan_in":
                        ends.append(("sub", (number, index), invert, depth))
                elif kind == "scan" and pin == "SI":
                    ends.append(("flop", number, invert, depth))
                elif kind in ("buffer", "inverter") and pin == "A":
                    output = self.pin_net(instance, "Y")
                    if output is not None and output not in seen:
                        seen.add(output)
                        queue.append((output, invert ^ (kind == "inverter"), depth + 1))
        return ends

    # Find the clock port behind a net, through buffers, inverters and clock gates
    def clock_port(self, module, net, cache):
        find, loads, ports, tied = self.net(module)
        start = net
        path = set()
        while net not in cache:
            if net in path:
                raise TraceError(f"{module.name}: the clock net {atom_name(start)} runs in a loop")
            path.add(net)
            inputs = [(name, index) for name, index, direction in ports.get(net, []) if direction == "input"]
            if inputs:
                cache[net] = atom_name(inputs[0])
                break
            drivers = [(number, pin) for number, pin, index, direction in loads.get(net, []) if direction == "output"]
            if len(drivers) != 1:
                raise TraceError(f"{module.name}: the clock net {atom_name(net)} has {len(drivers)} drivers")
            instance = module.instances[drivers[0][0]]
            kind = cell_kind(instance.master)
            if kind in ("buffer", "inverter"):
                net = self.pin_net(instance, "A")
            elif kind == "clock_gate":
                net = self.pin_net(instance, "CLK")
            else:
                raise TraceError(f"{module.name}: the clock net {atom_name(start)} comes from "
                                 f"{instance.master} {instance.name}")
            if net is None:
                raise TraceError(f"{module.name}: the clock of {atom_name(start)} is open at {instance.name}")
        clock = cache[net]
        for passed in path:
            cache[passed] = clock
        return clock

    def describe(self, module, kind, detail):
        if kind == "out":
            return f"scan_out[{detail}]"
        if kind == "flop":
            return module.instances[detail].name
        return f"{module.instances[detail[0]].name}.scan_in[{detail[1]}]"

    def scan_width(self, module):
        for name in ("scan_in", "scan_out", "scan_en", "test_mode"):
            if name not in module.directions:
                raise TraceError(f"{module.name} has no port {name}")
        if module.ranges.get("scan_in") is None or module.ranges["scan_in"] != module.ranges.get("scan_out"):
            raise TraceError(f"{module.name}: scan_in and scan_out must be buses of one width")
        return bit_range(module.ranges["scan_in"])

    def trace_chain(self, module, index, used, crossed, clock_cache):
        find, loads, ports, tied = self.net(module)
        chain = Chain(index)
        net = find(("scan_in", index))
        if net in tied:
            raise TraceError(f"{module.name}: scan_in[{index}] is tied to a constant")
        while True:
            ends = self.follow(module, net)
            if not ends:
                raise TraceError(f"{module.name}: chain {index} stops after {chain.length} flops at net "
                                 f"{atom_name(net)}")
            if len(ends) > 1:
                described = ", ".join(self.describe(module, end[0], end[1]) for end in ends[:4])
                raise TraceError(f"{module.name}: chain {index} forks after {chain.length} flops at net "
                                 f"{atom_name(net)} ({described})")
            kind, detail, invert, depth = ends[0]
            chain.invert ^= invert
            chain.buffers += depth
            if kind == "out":
                if detail != index:
                    raise TraceError(f"{module.name}: scan_in[{index}] comes out at scan_out[{detail}]")
                return chain
            if kind == "flop":
                instance = module.instances[detail]
                if detail in used:
                    raise TraceError(f"{module.name}: {instance.name} is reached twice, in chain {used[detail]} "
                                     f"and chain {index}")
                used[detail] = index
                clock = self.pin_net(instance, "CLK")
                if clock is None:
                    raise TraceError(f"{module.name}: {instance.name} has no clock")
                chain.clocks.add(self.clock_port(module, clock, clock_cache))
                chain.flops.append(detail)
                chain.length += 1
                chain.invert ^= 1
                net = self.pin_net(instance, "QN")
                if net is None:
                    raise TraceError(f"{module.name}: {instance.name} has no QN net")
                continue
            number, sub_index = detail
            instance = module.instances[number]
            if detail in crossed:
                raise TraceError(f"{module.name}: chain {sub_index} of {instance.name} is reached twice")
            crossed.add(detail)
            sub = self.modules[instance.master]
            inner = self.trace_module(sub)[sub_index]
            chain.length += inner.length
            chain.invert ^= inner.invert
            chain.crossings.append((instance.name, sub_index))
            for port in inner.clocks:
                outer = self.pin_net(instance, port)
                if outer is None:
                    raise TraceError(f"{module.name}: {instance.name}.{port} is open")
                chain.clocks.add(self.clock_port(module, outer, clock_cache))
            net = self.pin_net(instance, "scan_out", inner.index)
            if net is None:
                raise TraceError(f"{module.name}: {instance.name}.scan_out[{inner.index}] is open")

    # Trace every chain of a module and check that each scan flop and each partition chain is on one
    def trace_module(self, module, selected=None):
        if module.name in self.chains and selected is None:
            return self.chains[module.name]
        indexes = self.scan_width(module)
        used = {}
        crossed = set()
        clock_cache = {}
        chains = {}
        for index in indexes:
            if selected is not None and index not in selected:
                continue
            chains[index] = self.trace_chain(module, index, used, crossed, clock_cache)
        if selected is not None:
            return chains
        self.chains[module.name] = chains

        kinds = collections.Counter()
        missing = []
        for number, instance in enumerate(module.instances):
            kind = cell_kind(instance.master)
            kinds[kind] += 1
            if kind == "scan" and number not in used:
                missing.append(instance.name)
            if kind in ("flop", "other_scan"):
                raise TraceError(f"{module.name}: {instance.name} is a {instance.master}, not an SDFH scan flop")
            if instance.master in self.modules:
                for sub_index in self.scan_width(self.modules[instance.master]):
                    if (number, sub_index) not in crossed:
                        raise TraceError(f"{module.name}: chain {sub_index} of {instance.name} is on no chain "
                                         f"of {module.name}")
        if missing:
            raise TraceError(f"{module.name}: {len(missing)} scan flops are on no chain, first {missing[0]}")
        say(f"{module.name}: {len(module.instances)} instances, {kinds['scan']} scan flops, "
            f"{kinds['clock_gate']} clock gates, every scan flop on one of {len(chains)} chains")
        return chains


# Read a chain report from the stitch step
def read_report(path):
    chains = {}
    with open(path) as file:
        lines = [line.split() for line in file if line.strip()]
    if not lines or lines[0][:3] != ["chain", "clock", "length"]:
        raise TraceError(f"{path}: no header line 'chain clock length'")
    for fields in lines[1:]:
        if len(fields) < 3 or not fields[0].isdigit() or not fields[2].isdigit():
            raise TraceError(f"{path}: unreadable line '{' '.join(fields)}'")
        ends = (fields[7], fields[8]) if len(fields) >= 9 else None
        chains[int(fields[0])] = (fields[1], int(fields[2]), ends)
    return chains


def parse_list(text):
    selected = set()
    for part in text.split(","):
        first, _, last = part.partition("-")
        selected.update(range(int(first), int(last or first) + 1))
    return selected


def write_wrapper(path, module, clocks, width):
    lines = [
        "// Scan shift wrapper, written by scan_trace.py",
        "",
        "module scan_dut (",
        "  input  logic clock,",
        "  input  logic scan_en,",
        "  input  logic test_mode,",
        f"  input  logic [{width - 1}:0] scan_in,",
        f"  output logic [{width - 1}:0] scan_out",
        ");",
        "",
        f"  {module.name} dut (",
    ]
    connections = []
    for name in module.ports:
        if name in ("scan_en", "test_mode", "scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
        elif name in clocks:
            connections.append(f"    .{name}(clock)")
        elif module.directions[name] == "input":
            connections.append(f"    .{name}('0)")
        else:
            connections.append(f"    .{name}()")
    lines += [",\n".join(connections), "  );", "", "endmodule", ""]
    with open(path, "w") as file:
        file.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Trace scan chains through a netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models, for pin directions")
    parser.add_argument("--report", action="append", default=[], metavar="MODULE=FILE")
    parser.add_argument("--chains", help="trace only these chains of the top, such as 0-35")
    parser.add_argument("--table", required=True, help="chain table for the bench")
    parser.add_argument("--wrapper", required=True, help="wrapper module for the bench")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    try:
        start = time.time()
        modules = []
        for path in arguments.netlists:
            found = Parser(path).modules()
            say(f"read {path}: {', '.join(module.name for module in found)}")
            modules += found
        names = [module.name for module in modules]
        duplicates = sorted({name for name in names if names.count(name) > 1})
        if duplicates:
            raise TraceError(f"modules defined twice: {', '.join(duplicates)}")
        design = Design(modules, read_models(arguments.models))
        if arguments.top not in design.modules:
            raise TraceError(f"no module {arguments.top} in the netlists")
        top = design.modules[arguments.top]
        width = len(design.scan_width(top))

        # Trace the chains
        selected = parse_list(arguments.chains) if arguments.chains else None
        if selected is not None:
            if not selected <= set(design.scan_width(top)):
                raise TraceError(f"--chains {arguments.chains} names chains that {top.name} does not have")
            say(f"{top.name}: tracing chains {arguments.chains} only; its own flops and the other chains "
                f"are not checked")
        chains = design.trace_module(top, selected)
        for index, chain in sorted(chains.items()):
            if chain.length == 0:
                raise TraceError(f"{top.name}: chain {index} holds no flop")
            if len(chain.clocks) != 1:
                raise TraceError(f"{top.name}: chain {index} mixes the clocks {', '.join(sorted(chain.clocks))}")
            parts = [f"{name} chain {sub}" for name, sub in chain.crossings]
            if chain.flops:
                parts.insert(0, f"{len(chain.flops)} own from {top.instances[chain.flops[0]].name}")
            say(f"chain {index} on {next(iter(chain.clocks))}: {chain.length} flops ({', '.join(parts)}), "
                f"{'inverting' if chain.invert else 'not inverting'}, {chain.buffers} buffers and inverters on the way")

        # Compare own flop counts with the stitch reports
        reports = {}
        for entry in arguments.report:
            name, _, path = entry.partition("=")
            if name not in design.modules or not path:
                raise TraceError(f"--report {entry}: expected MODULE=FILE with a module of the design")
            reports[name] = (path, read_report(path))
        for name in sorted(design.modules):
            if name == top.name:
                traced = chains
            elif name in design.chains:
                traced = design.chains[name]
            else:
                continue
            owned = {index: chain for index, chain in traced.items() if chain.flops}
            if not owned:
                continue
            if name not in reports:
                raise TraceError(f"{name} has scan flops of its own, and no --report {name}=FILE was given")
            path, report = reports[name]
            for index, chain in sorted(owned.items()):
                module = design.modules[name]
                if index not in report:
                    raise TraceError(f"{path} has no chain {index}, which holds {len(chain.flops)} flops of {name}")
                clock, length, ends = report[index]
                if length != len(chain.flops):
                    raise TraceError(f"{name} chain {index}: the netlist has {len(chain.flops)} flops, {path} "
                                     f"lists {length}")
                if chain.clocks != {clock}:
                    raise TraceError(f"{name} chain {index}: the netlist clocks it by "
                                     f"{', '.join(sorted(chain.clocks))}, {path} lists {clock}")
                traced_ends = (module.instances[chain.flops[0]].name, module.instances[chain.flops[-1]].name)
                if ends is not None and ends != traced_ends:
                    raise TraceError(f"{name} chain {index}: the netlist runs from {traced_ends[0]} to "
                                     f"{traced_ends[1]}, {path} from {ends[0]} to {ends[1]}")
            for index in sorted(set(report) - set(owned)):
                if name != top.name or selected is None or index in selected:
                    raise TraceError(f"{path} lists chain {index}, which holds no flop of {name} in the netlist")
            say(f"{name}: the lengths, clocks and end flops of {len(owned)} chains agree with {path}")

        # Write the bench's chain table and wrapper
        clocks = set()
        for chain in chains.values():
            clocks |= chain.clocks
        with open(arguments.table, "w") as file:
            for index, chain in sorted(chains.items()):
                file.write(f"{index} {chain.length} {chain.invert} {next(iter(chain.clocks))}\n")
        write_wrapper(arguments.wrapper, top, clocks, width)
        say(f"traced {len(chains)} chains, {sum(c.length for c in chains.values())} flops, "
            f"clocks {', '.join(sorted(clocks))}, in {time.time() - start:.0f} s")
    except (TraceError, OSError) as error:
        say(f"FAIL ({error})")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
