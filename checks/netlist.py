import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<directive>`[A-Za-z_]+[^\n]*)
  | (?P<symbol>[()\[\]{}:;,.#=])
""", re.S | re.X)

DIRECTIONS = ("input", "output", "inout")
CONSTANT = {"0": "1'b0", "1": "1'b1"}


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read netlist text near: {text[position:position + 60]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment", "attribute", "directive"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append((kind, value))
    return tokens


def constant_bits(literal):
    if "'" not in literal:
        value = int(literal)
        return [CONSTANT[bit] for bit in format(value, "032b")]
    size, rest = literal.split("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    width = {"b": 1, "o": 3, "h": 4}.get(base)
    bits = []
    if width is None:
        bits = list(format(int(digits), "b"))
    else:
        for digit in digits:
            if digit in "xz?":
                bits.extend([digit.replace("?", "z")] * width)
            else:
                bits.extend(format(int(digit, 16 if base == "h" else 8 if base == "o" else 2), f"0{width}b"))
    size = int(size) if size else 32
    fill = bits[0] if bits and bits[0] in "xz" else "0"
    bits = ([fill] * size + bits)[-size:]
    return [f"1'b{bit}" for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self):
        return {port: self.bits(port) for port in self.ports}


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else (None, None)

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token[1] != expected:
            raise ValueError(f"expected {expected!r}, found {token[1]!r}")
        self.index += 1
        return token[1]

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            word = self.take()
            if word in ("module", "macromodule"):
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "#":
            self.take()
            self.balanced("(", ")")
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                word = self.take()
                if word in DIRECTIONS:
                    self.declaration(module, word, header=True)
                    continue
                if word not in (",", "wire", "logic", "reg"):
                    module.ports.append(word)
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in DIRECTIONS or word in ("wire", "reg", "logic", "supply0", "supply1", "tri"):
                self.declaration(module, word)
            elif word == "assign":
                self.assignment(module)
            elif word in ("specify", "function", "task", "generate", "primitive", "table"):
                self.skip_block(word)
            elif word in ("parameter", "localparam", "defparam"):
                self.skip_to(";")
            elif self.peek()[0] == "name" or self.peek()[1] == "#":
                self.instance(module, word)
            else:
                self.skip_to(";")

    def skip_block(self, word):
        closing = {"specify": "endspecify", "function": "endfunction", "task": "endtask",
                   "generate": "endgenerate", "primitive": "endprimitive", "table": "endtable"}[word]
        while self.take() != closing:
            pass

    def balanced(self, opening, closing):
        depth = 0
        while True:
            word = self.take()
            if word == opening:
                depth += 1
            elif word == closing:
                depth -= 1
                if depth == 0:
                    return

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def declaration(self, module, word, header=False):
        direction = word if word in DIRECTIONS else None
        declared = None
        while self.peek()[1] in ("wire", "reg", "logic", "signed", "tri"):
            self.take()
        if self.peek()[1] == "[":
            declared = self.range()
        while True:
            name = self.take()
            if direction:
                module.direction[name] = direction
                if header:
                    module.ports.append(name)
            if declared:
                module.ranges[name] = declared
            if self.peek()[1] == "[":
                self.range()
            if self.peek()[1] == "=":
                self.take()
                self.expression(module)
            if header:
                if self.peek()[1] == "," and self.peek(1)[1] not in DIRECTIONS:
                    self.take(",")
                    continue
                return
            separator = self.take()
            if separator == ";":
                return

    def assignment(self, module):
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            module.assigns.append((left, right))
            if self.take() == ";":
                return

    def expression(self, module):
        kind, word = self.peek()
        if word == "{":
            self.take()
            bits = []
            while True:
                if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                    count = int(self.take())
                    self.take("{")
                    inner = self.expression(module)
                    self.take("}")
                    bits.extend(inner * count)
                else:
                    bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if kind == "number":
            return constant_bits(self.take())
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            if self.peek()[1] == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    def instance(self, module, master):
        if self.peek()[1] == "#":
            self.take()
            self.balanced("(", ")")
        name = self.take()
        if self.peek()[1] == "[":
            self.range()
        self.take("(")
        pins = {}
        order = []
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            if self.peek()[1] == ".":
                self.take()
                pin = self.take()
                self.take("(")
                pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
                self.take(")")
            else:
                order.append(self.expression(module))
        self.take(")")
        self.take(";")
        module.instances.append((name, master, pins, order))


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            modules.update(Parser(tokenize(handle.read())).modules())
    return modules


class Nets:
    def __init__(self):
        self.parent = {}

    def find(self, net):
        root = net
        while self.parent.setdefault(root, root) != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if second.startswith("1'b") or (not first.startswith("1'b") and len(second) < len(first)):
            first, second = second, first
        self.parent[second] = first


class Cell:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


class Flat:
    def __init__(self, modules, library, top):
        self.library = library
        self.top = modules[top]
        self.nets = Nets()
        self.cells = []
        self.ports = {port: [f"/{bit}" for bit in bits] for port, bits in self.top.port_bits().items()}
        self.missing = set()
        self.expand(modules, self.top, "", {})
        for cell in self.cells:
            for pin, net in cell.pins.items():
                cell.pins[pin] = self.nets.find(net)
        self.ports = {port: [self.nets.find(bit) for bit in bits] for port, bits in self.ports.items()}
        self.loads = {}
        self.driver = {}
        for cell in self.cells:
            outputs = library[cell.master]["outputs"]
            for pin, net in cell.pins.items():
                if pin in outputs:
                    self.driver[net] = (cell, pin)
                else:
                    self.loads.setdefault(net, []).append((cell, pin))
        self.port_of = {}
        for port, bits in self.ports.items():
            for index, net in enumerate(reversed(bits)):
                label = port if len(bits) == 1 and port not in self.top.ranges else f"{port}[{index}]"
                self.port_of.setdefault(net, []).append(label)

    def local(self, prefix, net):
        return net if net.startswith("1'b") else f"{prefix}/{net}"

    def expand(self, modules, module, prefix, bound):
        def net(bit):
            return bound.get(bit) or self.local(prefix, bit)

        for left, right in module.assigns:
            for a, b in zip(reversed(left), reversed(right)):
                self.nets.join(net(a), net(b))
        for name, master, pins, order in module.instances:
            path = f"{prefix}/{name}"
            if master in modules:
                child = modules[master]
                connections = dict(pins)
                for port, bits in zip(child.ports, order):
                    connections[port] = bits
                inner = {}
                for port, bits in child.port_bits().items():
                    outer = list(reversed(connections.get(port, [])))
                    for index, bit in enumerate(reversed(bits)):
                        # a macro's bus pins can be written one bit at a time (.\scan_in[0] (n))
                        if index < len(outer):
                            inner[bit] = net(outer[index])
                        elif connections.get(bit):
                            inner[bit] = net(connections[bit][0])
                        else:
                            inner[bit] = f"{path}/{bit}"
                self.expand(modules, child, path, inner)
            elif master in self.library:
                flat = {}
                for pin, bits in pins.items():
                    width = self.library[master]["widths"].get(pin, 1)
                    if width == 1 and len(bits) == 1:
                        flat[pin] = net(bits[0])
                    else:
                        for index, bit in enumerate(reversed(bits)):
                            flat[f"{pin}[{index}]"] = net(bit)
                self.cells.append(Cell(path[1:], master, flat))
            else:
                self.missing.add(master)


def read_library(paths):
    library = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*module\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);(.*?)^\s*endmodule", text, re.S | re.M):
            name, body = match.group(1), match.group(3)
            outputs, widths = set(), {}
            for direction, declared, names in re.findall(r"\b(input|output|inout)\s+(?:wire\s+|reg\s+)?(\[[^\]]+\])?\s*([\w\s,]+?);", body):
                width = 1
                if declared:
                    bounds = re.findall(r"-?\d+", declared)
                    if len(bounds) == 2:
                        width = abs(int(bounds[0]) - int(bounds[1])) + 1
                for pin in re.split(r"[\s,]+", names.strip()):
                    if pin:
                        widths[pin] = width
                        if direction == "output":
                            if width == 1:
                                outputs.add(pin)
                            else:
                                outputs.update(f"{pin}[{index}]" for index in range(width))
            library[name] = {"outputs": outputs, "widths": widths, "pins": set(widths)}
    return library
