import itertools
import re

SKIPPED_GROUPS = ("timing", "internal_power", "leakage_power", "pg_pin", "receiver_capacitance",
                  "output_current_rise", "output_current_fall", "ccsn_first_stage", "ccsn_last_stage",
                  "dynamic_current", "intrinsic_parasitic", "leakage_current", "max_trans", "max_cap")
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.!\'&|^*+\-]+(?:\[[^\]]*\])?|[(){};,:]')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def skip_groups(text):
    pattern = re.compile(r"\b(?:%s)\s*\([^)]*\)\s*\{" % "|".join(SKIPPED_GROUPS))
    pieces = []
    position = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            pieces.append(text[position:])
            return "".join(pieces)
        pieces.append(text[position:match.start()])
        depth = 1
        cursor = match.end()
        while depth:
            opening = text.find("{", cursor)
            closing = text.find("}", cursor)
            if closing < 0:
                raise ValueError("unbalanced braces in a liberty group")
            if 0 <= opening < closing:
                depth += 1
                cursor = opening + 1
            else:
                depth -= 1
                cursor = closing + 1
        position = cursor


def parse_group(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(skip_groups(text))
    stack = []
    root = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            finished = stack.pop()
            if not stack:
                root = finished
                break
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if following == ":":
            value = tokens[index + 2]
            stack[-1].attributes[token] = value.strip('"')
            index += 3
            continue
        if following == "(":
            closing = tokens.index(")", index + 2)
            arguments = [word.strip('"') for word in tokens[index + 2:closing] if word != ","]
            if closing + 1 < len(tokens) and tokens[closing + 1] == "{":
                group = Group(token, arguments)
                if stack:
                    stack[-1].groups.append(group)
                stack.append(group)
                index = closing + 2
            else:
                if stack:
                    stack[-1].attributes.setdefault(token, arguments)
                index = closing + 1
            continue
        index += 1
    return root


# boolean expressions of the 'function' attribute
class Expression:
    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'&*|+^()]", text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"can't parse function '{text}'")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def parse_or(self):
        node = self.parse_xor()
        while self.peek() in ("|", "+"):
            self.position += 1
            node = ("or", node, self.parse_xor())
        return node

    def parse_xor(self):
        node = self.parse_and()
        while self.peek() == "^":
            self.position += 1
            node = ("xor", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_unary()
        while True:
            token = self.peek()
            if token in ("&", "*"):
                self.position += 1
            elif token is None or token in ("|", "+", "^", ")"):
                return node
            node = ("and", node, self.parse_unary())

    def parse_unary(self):
        token = self.peek()
        self.position += 1
        if token == "!":
            node = ("not", self.parse_unary())
        elif token == "(":
            node = self.parse_or()
            if self.peek() != ")":
                raise ValueError("unbalanced parenthesis in a function")
            self.position += 1
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is None:
            raise ValueError("function ends early")
        else:
            node = ("var", token)
        while self.peek() == "'":
            self.position += 1
            node = ("not", node)
        return node

    def variables(self):
        found = []

        def walk(node):
            if node[0] == "var":
                if node[1] not in found:
                    found.append(node[1])
            elif node[0] != "const":
                for child in node[1:]:
                    walk(child)
        walk(self.tree)
        return found

    def evaluate(self, values):
        def walk(node):
            kind = node[0]
            if kind == "var":
                return values[node[1]]
            if kind == "const":
                return node[1]
            if kind == "not":
                return 1 - walk(node[1])
            left, right = walk(node[1]), walk(node[2])
            if kind == "and":
                return left & right
            if kind == "or":
                return left | right
            return left ^ right
        return walk(self.tree)


def prime_implicants(inputs, minterms):
    # cubes as (mask of cared inputs, values) over len(inputs) bits
    size = len(inputs)
    cubes = {((1 << size) - 1, term) for term in minterms}
    primes = set()
    while cubes:
        merged = set()
        used = set()
        cube_list = sorted(cubes)
        by_mask = {}
        for cube in cube_list:
            by_mask.setdefault(cube[0], []).append(cube)
        for mask, group in by_mask.items():
            values = {cube[1] for cube in group}
            for value in values:
                for bit in range(size):
                    if mask >> bit & 1 and not value >> bit & 1 and value | 1 << bit in values:
                        merged.add((mask & ~(1 << bit), value))
                        used.add((mask, value))
                        used.add((mask, value | 1 << bit))
        primes |= cubes - used
        cubes = merged
    return sorted(primes)


def cover(inputs, function):
    # on-set and off-set prime covers, each cube a list of (input index, value)
    size = len(inputs)
    on, off = [], []
    for term in range(1 << size):
        values = {name: term >> index & 1 for index, name in enumerate(inputs)}
        (on if function(values) else off).append(term)
    result = []
    for terms in (on, off):
        cubes = []
        for mask, value in prime_implicants(inputs, terms):
            cubes.append([(index, value >> index & 1) for index in range(size) if mask >> index & 1])
        result.append(cubes)
    return result


class Cell:
    def __init__(self, name, group, bus_types):
        self.name = name
        self.pins = {}
        self.buses = {}
        self.functions = {}
        self.flop = None
        self.clock_gate = None
        self.latch = None
        self.scan_pins = {}
        for pin in group.find("pin"):
            for pin_name in pin.arguments:
                self.pins[pin_name] = pin.attributes.get("direction", "")
                if "function" in pin.attributes and self.pins[pin_name] == "output":
                    self.functions[pin_name] = pin.attributes["function"]
        for bus in group.find("bus"):
            bus_type = bus_types.get(bus.attributes.get("bus_type"))
            if bus_type is None:
                raise ValueError(f"{name}: bus {bus.arguments[0]} has no known bus_type")
            first, last = bus_type
            step = 1 if last >= first else -1
            bits = list(range(first, last + step, step))
            self.buses[bus.arguments[0]] = bits
            for bit in bits:
                self.pins[f"{bus.arguments[0]}[{bit}]"] = bus.attributes.get("direction", "")
        flops = group.find("ff")
        if flops:
            attributes = flops[0].attributes
            self.flop = {"state": flops[0].arguments[0],
                         "next_state": attributes.get("next_state"),
                         "clocked_on": attributes.get("clocked_on"),
                         "clear": attributes.get("clear"),
                         "preset": attributes.get("preset")}
        if group.find("latch"):
            self.latch = group.find("latch")[0].attributes
        if "clock_gating_integrated_cell" in group.attributes:
            self.clock_gate = self.read_clock_gate(group)
        for test_cell in group.find("test_cell"):
            for pin in test_cell.find("pin"):
                if "signal_type" in pin.attributes:
                    self.scan_pins[pin.attributes["signal_type"]] = pin.arguments[0]

    def read_clock_gate(self, group):
        roles = {}
        for pin in group.find("pin"):
            for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
                if pin.attributes.get(role) == "true":
                    roles[role] = pin.arguments[0]
        tables = group.find("statetable")
        if not tables or "clock_gate_clock_pin" not in roles or "clock_gate_out_pin" not in roles:
            raise ValueError(f"{self.name}: clock gate without a statetable or clock pins")
        # the enable that the latch holds while the clock is low, read from the statetable rows
        inputs = tables[0].arguments[0].split()
        enables = [name for name in inputs if name != roles["clock_gate_clock_pin"]]
        rows = [row.strip() for row in tables[0].attributes["table"].split(",")]
        high_terms = []
        for row in rows:
            fields = row.split(":")
            levels = fields[0].split()
            if levels[inputs.index(roles["clock_gate_clock_pin"])] != "L":
                continue
            if fields[2].strip() not in ("H", "L"):
                raise ValueError(f"{self.name}: statetable row '{row}' is not a plain level")
            if fields[2].strip() == "H":
                choices = []
                for name in enables:
                    level = levels[inputs.index(name)]
                    choices.append([0, 1] if level == "-" else [1 if level == "H" else 0])
                high_terms.extend(itertools.product(*choices))
        high = {tuple(term) for term in high_terms}
        return {"clock": roles["clock_gate_clock_pin"], "output": roles["clock_gate_out_pin"],
                "enable": roles.get("clock_gate_enable_pin"), "test": roles.get("clock_gate_test_pin"),
                "enables": enables, "high": high}

    def direction(self, pin):
        return self.pins.get(pin)


def read(path, wanted=None):
    text = open(path).read()
    bus_types = {}
    for match in re.finditer(r"\btype\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", text):
        fields = dict(re.findall(r"(\w+)\s*:\s*\"?([\w.]+)\"?\s*;", match.group(2)))
        if "bit_from" in fields and "bit_to" in fields:
            bus_types[match.group(1)] = (int(fields["bit_from"]), int(fields["bit_to"]))
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text)]
    cells = {}
    for number, (start, name) in enumerate(starts):
        if wanted is not None and name not in wanted:
            continue
        end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
        cells[name] = Cell(name, parse_group(text[start:end]), bus_types)
    return cells
