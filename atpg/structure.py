import itertools

CONSTANT, UNKNOWN, SCAN_ENABLE, INPUT, SCAN_IN = range(5)


def parse_holds(texts):
    holds = {}
    for text in texts:
        for item in text.split(","):
            name, _, value = item.partition("=")
            if value not in ("0", "1"):
                raise SystemExit(f"--hold {item}: the value must be 0 or 1")
            holds[name.strip()] = int(value)
    return holds


class Structure:
    def __init__(self, model, holds, scan_enable):
        self.model = model
        nodes = model.nodes
        self.holds = {}
        for name, value in holds.items():
            if name not in model.nets:
                raise SystemExit(f"held pin {name} is not in the netlist")
            self.holds[model.nets[name]] = value
        if scan_enable not in model.nets:
            raise SystemExit(f"scan enable {scan_enable} is not in the netlist")
        self.scan_enable = model.nets[scan_enable]

        # sources
        chain_of_input = {chain["scan_in"]: number for number, chain in enumerate(model.chains)}
        scan_outputs = {chain["scan_out"] for chain in model.chains}
        clocks = {model.nets[name] for name in model.arguments.clock}
        self.sources = {0: (CONSTANT, 0), 1: (CONSTANT, 1), 2: (UNKNOWN, 0)}
        self.functional_inputs = []
        for bit in model.inputs:
            net = model.nets[bit]
            if net in clocks:
                continue
            if net in self.holds:
                self.sources[net] = (CONSTANT, self.holds[net])
            elif net == self.scan_enable:
                self.sources[net] = (SCAN_ENABLE, 0)
            elif net in chain_of_input:
                self.sources[net] = (SCAN_IN, chain_of_input[net])
            else:
                self.sources[net] = (INPUT, len(self.functional_inputs))
                self.functional_inputs.append(bit)
        for net in model.unknown_sources | model.undriven | set(model.free_states.values()):
            self.sources.setdefault(net, (UNKNOWN, 0))
        self.functional_outputs = [bit for bit in model.outputs if model.nets[bit] not in scan_outputs]
        self.output_nets = [model.nets[bit] for bit in self.functional_outputs]

        self.driver = {node["output"]: number for number, node in enumerate(nodes)}
        self.fanout = [[] for _ in model.net_names]
        for number, node in enumerate(nodes):
            for net in set(node["inputs"]):
                self.fanout[net].append(number)
        self.unknown_nets = self.forward({net for net, source in self.sources.items()
                                          if source[0] in (UNKNOWN, SCAN_IN)})
        self.scan_in_nets = self.forward({net for net, source in self.sources.items() if source[0] == SCAN_IN})
        self.live_nodes, self.live_nets = self.shift_cone()
        self.region = self.scan_enable_region()
        self.observed_nets = self.observable()

    def forward(self, start):
        reached = set(start)
        pending = list(start)
        while pending:
            net = pending.pop()
            for node in self.fanout[net]:
                output = self.model.nodes[node]["output"]
                if output not in reached:
                    reached.add(output)
                    pending.append(output)
        return reached

    def backward(self, nets, nodes=None):
        nodes = set() if nodes is None else nodes
        pending = list(nets)
        seen = set(nets)
        while pending:
            net = pending.pop()
            node = self.driver.get(net)
            if node is None or node in nodes:
                continue
            nodes.add(node)
            for source in self.model.nodes[node]["inputs"]:
                if source not in seen:
                    seen.add(source)
                    pending.append(source)
        return nodes, seen

    def shift_cone(self):
        # what the shift reads with scan enable high: every flop and gate input but the functional data,
        # and the scan outputs
        roots = set(chain["scan_out"] for chain in self.model.chains)
        nodes = set()
        for number, node in enumerate(self.model.nodes):
            if node["kind"] in ("capture", "enable"):
                nodes.add(number)
                for slot, net in enumerate(node["inputs"]):
                    if slot not in node.get("masked", ()):
                        roots.add(net)
        nodes, nets = self.backward(roots, nodes)
        return nodes, nets

    def scan_enable_region(self):
        roots = set()
        for node in self.model.nodes:
            if node["kind"] in ("capture", "enable") and node.get("scan_enable", -1) >= 0:
                roots.add(node["inputs"][node["scan_enable"]])
        nodes, _ = self.backward(roots)
        return nodes

    def observable(self):
        roots = set(self.output_nets) | {chain["scan_out"] for chain in self.model.chains}
        for node in self.model.nodes:
            if node["kind"] in ("capture", "enable"):
                roots.update(node["inputs"])
                roots.add(node["output"])
        _, nets = self.backward(roots)
        return nets

    def ternary(self, assigned):
        values = [None] * len(self.model.net_names)
        for net, value in assigned.items():
            values[net] = value
        covers = self.model.cover_list
        for node in self.model.nodes:
            inputs = [values[net] for net in node["inputs"]]
            _, on, off = covers[node["cover"]]
            result = None
            for cube in on:
                if all(inputs[index] == bit for index, bit in cube):
                    result = 1
                    break
            if result is None:
                for cube in off:
                    if all(inputs[index] == bit for index, bit in cube):
                        result = 0
                        break
            values[node["output"]] = result
        return values

    def constants(self):
        tied = {0: 0, 1: 1}
        self.tied = self.ternary(tied)
        held = dict(tied)
        held.update(self.holds)
        self.shift_values = self.ternary({**held, self.scan_enable: 1})

        # flops that always pass their scan input in shift
        self.passing = {}
        for flop in self.model.flops:
            node = self.model.nodes[flop["node"]]
            inputs = node["inputs"]
            enable_slot = node["scan_enable"]
            if self.shift_values[inputs[enable_slot]] != 1 or self.shift_values[inputs[-2]] != 1:
                continue
            if any(self.shift_values[net] != 1 - active for net, active, _ in flop["resets"]):
                continue
            self.passing[flop["node"]] = flop["scan_in_slot"]
        self.capture_values = self.ternary({**held, self.scan_enable: 0})
        # held pin subsets, smallest first
        self.held_subsets = []
        pins = sorted(self.holds)
        for size in range(1, len(pins) + 1 if len(pins) <= 4 else 1):
            for subset in itertools.combinations(pins, size):
                values = self.ternary({**tied, **{net: self.holds[net] for net in subset}})
                self.held_subsets.append((subset, values))

    def site_net(self, fault):
        kind, data = fault.site
        if kind == "net":
            return data
        if kind == "pin":
            node, slot = data[0]
            return self.model.nodes[node]["inputs"][slot]
        return None

    def held_cause(self, fault):
        # a stuck value equal to the constant that ties or held pins give in shift and in capture
        net = self.site_net(fault)
        if net is None:
            return None
        if self.shift_values[net] != fault.value or self.capture_values[net] != fault.value:
            return None
        if self.tied[net] == fault.value:
            return "tied"
        for subset, values in self.held_subsets:
            if values[net] == fault.value:
                return "held-" + "+".join(self.model.net_names[pin] for pin in subset)
        return "held-" + "+".join(self.model.net_names[pin] for pin in sorted(self.holds))

    def in_shift(self, fault):
        # the fault can change what the shift reads, unless shift holds its site at the stuck value
        kind, data = fault.site
        if kind in ("clock", "flop-clock"):
            return True
        if kind == "net":
            if data not in self.live_nets:
                return False
        else:
            if not any(node in self.live_nodes and slot not in self.model.nodes[node].get("masked", ())
                       for node, slot in data):
                return False
        return self.shift_values[self.site_net(fault)] != fault.value

    def unobserved_cause(self, fault):
        kind, data = fault.site
        if kind == "clock" and not self.model.clock_flops(data):
            return "unscanned-flop-input-only" if self.model.clock_free_only(data) else "macro-input-only"
        if kind in ("clock", "flop-clock"):
            return None
        nets = [data] if kind == "net" else [self.model.nodes[node]["output"] for node, _ in data]
        if any(net in self.observed_nets for net in nets):
            return None
        reached = self.forward(set(nets))
        if reached & self.model.macro_input_nets:
            return "macro-input-only"
        return "unscanned-flop-input-only" if reached & self.model.free_input_nets else "no-observation-path"
