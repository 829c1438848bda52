import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")


class Instance:
    __slots__ = ("cell", "name", "connections")

    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.connections = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            first, last = self.ranges[name]
            step = 1 if last >= first else -1
            return [f"{name}[{index}]" for index in range(first, last + step, step)]
        return [name]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.directions.get(port) == direction for bit in self.bits(port)]


def constant_bits(token):
    size, value = token.split("'")
    value = value.lstrip("sS")
    base = {"b": 2, "h": 16, "o": 8, "d": 10}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if base == 10:
        text = bin(int(digits))[2:]
    else:
        width = {2: 1, 8: 3, 16: 4}[base]
        text = ""
        for digit in digits:
            text += "x" * width if digit in "xXzZ?" else bin(int(digit, base))[2:].zfill(width)
    width = int(size) if size else len(text)
    text = text[-width:].rjust(width, "0")
    return [None if bit == "x" else bit for bit in text]


class Parser:
    def __init__(self, text):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        self.tokens = TOKEN.findall(text)
        self.position = 0

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def expect(self, wanted):
        token = self.next()
        if token != wanted:
            raise ValueError(f"netlist: '{wanted}' expected, found '{token}' near token {self.position}")

    def identifier(self):
        token = self.next()
        if token.startswith("\\"):
            return token
        if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", token):
            raise ValueError(f"netlist: identifier expected, found '{token}'")
        return token

    def skip_statement(self):
        while self.next() != ";":
            pass

    def range(self):
        self.expect("[")
        first = int(self.next())
        self.expect(":")
        last = int(self.next())
        self.expect("]")
        return first, last

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.next()
            if token == "module":
                module = self.module()
                found[module.name] = module
            elif token.startswith("`"):
                continue
        return found

    def declaration(self, module, kind):
        bit_range = None
        while self.peek() in ("wire", "reg", "signed"):
            self.next()
        if self.peek() == "[":
            bit_range = self.range()
        names = [self.identifier()]
        while self.peek() == ",":
            self.next()
            if self.peek() in ("input", "output", "inout"):
                return names, bit_range
            names.append(self.identifier())
        for name in names:
            if bit_range:
                module.ranges[name] = bit_range
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
        return names, bit_range

    def module(self):
        module = Module(self.identifier())
        if self.peek() == "(":
            self.next()
            while self.peek() != ")":
                token = self.peek()
                if token in ("input", "output", "inout"):
                    kind = self.next()
                    bit_range = None
                    while self.peek() in ("wire", "reg", "signed"):
                        self.next()
                    if self.peek() == "[":
                        bit_range = self.range()
                    name = self.identifier()
                    module.ports.append(name)
                    module.directions[name] = kind
                    if bit_range:
                        module.ranges[name] = bit_range
                elif token == ",":
                    self.next()
                else:
                    module.ports.append(self.identifier())
            self.next()
        self.expect(";")
        while True:
            token = self.next()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                kind = token
                while True:
                    self.declaration(module, kind)
                    if self.peek() == ";":
                        self.next()
                        break
                    kind = self.next()
            elif token == "assign":
                while True:
                    target = self.expression(module)
                    self.expect("=")
                    source = self.expression(module)
                    if len(target) != len(source):
                        raise ValueError(f"netlist: assign of {len(source)} bits to {len(target)} bits")
                    module.assigns.extend(zip(target, source))
                    if self.next() == ";":
                        break
            elif token in ("parameter", "localparam", "specify", "initial", "always"):
                raise ValueError(f"netlist: '{token}' in {module.name} is not structural")
            else:
                instance = Instance(token, None)
                if self.peek() == "#":
                    raise ValueError(f"netlist: parameters on {token} are not supported")
                instance.name = self.identifier()
                self.expect("(")
                while self.peek() != ")":
                    if self.peek() == ",":
                        self.next()
                        continue
                    self.expect(".")
                    pin = self.identifier()
                    self.expect("(")
                    bits = [] if self.peek() == ")" else self.expression(module)
                    self.expect(")")
                    instance.connections[pin] = bits
                self.next()
                self.expect(";")
                module.instances.append(instance)

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.next()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.next() == "}":
                    return bits
        if "'" in token:
            self.next()
            return constant_bits(token)
        name = self.identifier()
        if self.peek() == "[":
            self.next()
            first = int(self.next())
            if self.peek() == ":":
                self.next()
                last = int(self.next())
                self.expect("]")
                step = 1 if last >= first else -1
                return [f"{name}[{index}]" for index in range(first, last + step, step)]
            self.expect("]")
            return [f"{name}[{first}]"]
        return module.bits(name)


def read(path):
    return Parser(open(path).read()).modules()
