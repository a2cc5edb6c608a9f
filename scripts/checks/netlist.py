"""Structural Verilog netlists, flattened across the partition boundary, and cell roles from Liberty."""

import re
from dataclasses import dataclass, field

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:]|\S")


class NetlistError(Exception):
    pass


def unescape(name):
    return name[1:] if name.startswith("\\") else name


@dataclass
class Module:
    name: str
    ports: list = field(default_factory=list)        # (name, direction, msb, lsb or None)
    widths: dict = field(default_factory=dict)       # signal: (msb, lsb) or None
    instances: list = field(default_factory=list)    # (cell, instance, {pin: [bits]})


def bits_of(name, widths):
    width = widths.get(name)
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def parse(path):
    """Every module of a netlist file, by name."""
    tokens = TOKEN.findall(open(path).read())
    modules = {}
    position = 0

    def expect(text):
        nonlocal position
        if tokens[position] != text:
            raise NetlistError(f"{path}: expected '{text}' near token {position}, found '{tokens[position]}'")
        position += 1

    def bit_list(module):
        """One connection: a signal, a bit, a part or a concatenation, as bits from the most significant."""
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while tokens[position] != "}":
                bits += bit_list(module)
                if tokens[position] == ",":
                    position += 1
            position += 1
            return bits
        if token == ")":
            return []
        position += 1
        if "'" in token:
            size, value = token.split("'")
            base, digits = value[0].lower(), value[1:].replace("_", "")
            if base == "b":
                return [f"1'b{digit}" for digit in digits.rjust(int(size), "0")]
            if base == "h":
                binary = "".join(bin(int(digit, 16))[2:].rjust(4, "0") for digit in digits)
                return [f"1'b{digit}" for digit in binary[-int(size):].rjust(int(size), "0")]
            raise NetlistError(f"{path}: constant {token} is not read")
        name = unescape(token)
        if tokens[position] == "[":
            msb = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                lsb = int(tokens[position + 3])
                position += 5
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            position += 3
            return [f"{name}[{msb}]"]
        return bits_of(name, module.widths)

    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(unescape(tokens[position + 1]))
        position += 2
        while tokens[position] != ";":
            position += 1
        position += 1
        while tokens[position] != "endmodule":
            token = tokens[position]
            if token in ("input", "output", "inout", "wire"):
                position += 1
                width = None
                if tokens[position] == "[":
                    width = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while True:
                    name = unescape(tokens[position])
                    module.widths[name] = width
                    if token != "wire":
                        module.ports.append((name, token, width))
                    position += 1
                    if tokens[position] == ";":
                        break
                    expect(",")
                position += 1
            elif token == "assign":
                raise NetlistError(f"{path}: assign in {module.name} is not read")
            else:
                cell, instance = unescape(token), unescape(tokens[position + 1])
                position += 2
                expect("(")
                pins = {}
                while tokens[position] != ")":
                    expect(".")
                    pin = unescape(tokens[position])
                    position += 1
                    expect("(")
                    pins[pin] = bit_list(module)
                    expect(")")
                    if tokens[position] == ",":
                        position += 1
                position += 1
                expect(";")
                module.instances.append((cell, instance, pins))
        position += 1
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


class Design:
    """A top flattened with its sub-modules. Instance and net names take their path with '/'."""

    def __init__(self, modules, top):
        if top not in modules:
            raise NetlistError(f"module {top} is not in the netlists")
        self.modules = modules
        self.top = modules[top]
        self.parent = {}
        self.cells = {}        # instance path: (cell, {pin bit: net})
        self.partitions = {}   # instance path: module name
        self._flatten(self.top, "", {})
        self.loads = {}
        self.driver = {}

    def find(self, net):
        while self.parent.get(net, net) != net:
            self.parent[net] = self.parent.get(self.parent[net], self.parent[net])
            net = self.parent[net]
        return net

    def _flatten(self, module, prefix, outside):
        for name, (outer) in outside.items():
            inner = prefix + name
            self.parent[self.find(inner)] = self.find(outer)
        for cell, instance, pins in module.instances:
            path = prefix + instance
            if cell in self.modules:
                child = self.modules[cell]
                mapping = {}
                for pin, bits in pins.items():
                    inner = bits_of(pin, child.widths)
                    if len(inner) != len(bits):
                        raise NetlistError(f"{path}.{pin}: {len(bits)} bits on a port of {len(inner)}")
                    for inner_bit, outer_bit in zip(inner, bits):
                        mapping[inner_bit] = outer_bit if outer_bit.startswith("1'b") else prefix + outer_bit
                self.partitions[path] = cell
                self._flatten(child, path + "/", mapping)
                continue
            connections = {}
            for pin, bits in pins.items():
                names = [pin] if len(bits) == 1 else [f"{pin}[{len(bits) - 1 - index}]" for index in range(len(bits))]
                for name, bit in zip(names, bits):
                    connections[name] = bit if bit.startswith("1'b") else prefix + bit
            self.cells[path] = (cell, connections)

    def connect(self, library):
        """Loads and drivers of every flat net, with pin directions from Liberty."""
        self.loads = {}
        self.driver = {}
        for path, (cell, connections) in self.cells.items():
            pins = library.pins.get(cell)
            for pin, net in connections.items():
                net = self.find(net) if not net.startswith("1'b") else net
                direction = pins.get(pin.split("[")[0]) if pins else None
                if direction == "output":
                    self.driver[net] = (path, pin)
                else:
                    self.loads.setdefault(net, []).append((path, pin))
        for name, direction, width in self.top.ports:
            for bit in bits_of(name, self.top.widths):
                net = self.find(bit)
                if direction == "input":
                    self.driver[net] = ("PORT", bit)
                else:
                    self.loads.setdefault(net, []).append(("PORT", bit))

    def net(self, path, pin):
        cell, connections = self.cells[path]
        net = connections.get(pin)
        if net is None:
            return None
        return net if net.startswith("1'b") else self.find(net)

    def port_net(self, bit):
        return self.find(bit)


class Library:
    """Pin directions and the role of each cell: buffer, inverter, scan flop, clock gate."""

    def __init__(self, paths):
        self.pins = {}
        self.functions = {}
        self.kinds = {}
        for path in paths:
            self._read(path)

    def _read(self, path):
        cell = pin = None
        depth = 0
        cell_depth = pin_depth = None
        for line in open(path):
            text = line.split("/*")[0]
            match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
            if match and cell is None:
                cell = match.group(1)
                cell_depth = depth
                self.pins[cell] = {}
                self.functions[cell] = {}
                self.kinds[cell] = set()
            elif cell is not None:
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
                if match and pin is None:
                    pin = match.group(1)
                    pin_depth = depth
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", text)
                if match and pin is not None:
                    self.pins[cell][pin] = match.group(1)
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", text)
                if match and pin is not None:
                    self.functions[cell][pin] = match.group(1)
                match = re.match(r"\s*(ff|latch|statetable)\s*\(", text)
                if match:
                    self.kinds[cell].add(match.group(1))
                if "clock_gating_integrated_cell" in text:
                    self.kinds[cell].add("clock_gate")
            depth += text.count("{") - text.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None

    def role(self, cell):
        """'buffer' or 'inverter' with (input, output), else None."""
        pins = self.pins.get(cell)
        if not pins or self.kinds[cell]:
            return None
        inputs = [pin for pin, direction in pins.items() if direction == "input"]
        outputs = [pin for pin, direction in pins.items() if direction == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        function = re.sub(r"[\s()]", "", self.functions[cell].get(outputs[0], ""))
        if function == inputs[0]:
            return ("buffer", inputs[0], outputs[0])
        if function in ("!" + inputs[0], inputs[0] + "'"):
            return ("inverter", inputs[0], outputs[0])
        return None

    def is_flop(self, cell):
        return "ff" in self.kinds.get(cell, ())

    def is_clock_gate(self, cell):
        return "clock_gate" in self.kinds.get(cell, ())
