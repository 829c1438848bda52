import collections
import re

import liberty
import netlist
import spares

PHYSICAL = re.compile(r"__(fill|fill_diode|tapvpwrvgnd|tap|decap|diode)_\d+$|__(fakediode|lpflow_decapkapwr)_")


class Fault:
    __slots__ = ("instance", "pin", "value", "site", "classification", "cause", "pattern")

    def __init__(self, instance, pin, value):
        self.instance = instance
        self.pin = pin
        self.value = value
        self.site = None
        self.classification = None
        self.cause = ""
        self.pattern = -1

    def name(self):
        return f"{display(self.instance)}/{self.pin}"


def display(name):
    return name[1:] if name.startswith("\\") else name


class Model:
    def __init__(self, arguments):
        self.arguments = arguments
        self.nets = {}
        self.net_names = []
        self.covers = {}
        self.cover_names = {}
        self.cover_list = []
        self.unary_cache = {}
        self.nodes = []
        self.faults = []
        self.flops = []
        self.gates = []
        self.clock_nets = {}
        self.messages = []
        self.spare_map = spares.SpareMap(arguments.spare_map) if arguments.spare_map else None
        self.spares_used = []
        self.spares_stitched = []
        self.spare_ties_used = []
        self.unscanned = set()
        self.free_states = {}
        self.free_clock = {}

        modules = netlist.read(arguments.netlist)
        instantiated = {instance.cell for module in modules.values() for instance in module.instances}
        if arguments.top:
            self.top = modules[arguments.top]
        else:
            tops = [module for name, module in modules.items() if name not in instantiated]
            if len(tops) != 1:
                raise SystemExit(f"{arguments.netlist}: {len(tops)} top modules, name one with --top")
            self.top = tops[0]
        self.black_boxes = {}
        for name, module in modules.items():
            if module is self.top:
                continue
            if module.instances or module.assigns:
                raise SystemExit(f"{arguments.netlist}: module {name} has contents, and only flat netlists are read")
            self.black_boxes[name] = {bit: module.directions[port] for port in module.ports for bit in module.bits(port)}
            self.black_boxes[name]["__buses__"] = {port: module.bits(port) for port in module.ports if port in module.ranges}

        used = {instance.cell for instance in self.top.instances}
        self.cells = liberty.read(arguments.liberty, used)
        self.macros = {}
        for path in arguments.macro_liberty or []:
            for name, cell in liberty.read(path, used).items():
                self.macros[name] = cell
        self.build()

    def net(self, name):
        number = self.nets.get(name)
        if number is None:
            number = len(self.net_names)
            self.nets[name] = number
            self.net_names.append(name)
        return number

    def cover(self, name, inputs, function):
        number = self.cover_names.get(name)
        if number is not None:
            return number
        on, off = liberty.cover(inputs, function)
        key = (len(inputs), tuple(tuple(cube) for cube in on), tuple(tuple(cube) for cube in off))
        number = self.covers.get(key)
        if number is None:
            number = len(self.cover_list)
            self.covers[key] = number
            self.cover_list.append(key)
        self.cover_names[name] = number
        return number

    def add_node(self, kind, cover, output, inputs, owner):
        self.nodes.append({"kind": kind, "cover": cover, "output": output, "inputs": inputs, "owner": owner})
        return len(self.nodes) - 1

    def is_spare(self, name):
        plain = display(name)
        prefixes = ["spare_"] + list(self.arguments.untestable_prefix or [])
        return any(plain.startswith(prefix) for prefix in prefixes)

    def sort_spares(self, collected):
        # spare cells in use: those of the map and the stitched flip-flops are modelled, any other stops the run
        references = collections.Counter(net for _, pins, _ in collected for net in pins.values() if net is not None)
        for bit in self.inputs + self.outputs:
            references[self.nets[bit]] += 1
        tie_cells = set()
        tie_nets = set()
        for instance, pins, spare in collected:
            if not spare:
                continue
            if not self.pin_inputs(instance.cell):
                tie_cells.add(instance.name)
                tie_nets.update(net for net in pins.values() if net is not None)

        def uses(instance, pins):
            found = {}
            for pin, net in sorted(pins.items()):
                if net is None or net <= 2 or net in tie_nets:
                    continue
                direction = self.direction(instance.cell, pin)
                if direction == "input" or references[net] > 1:
                    found[pin] = f"{pin} on {display(self.net_names[net])}"
            return found

        # the pins that a flip-flop stitched into a chain takes off its tie: clock, scan input, scan enable and output
        def stitch_pins(instance):
            cell = self.cells.get(instance.cell)
            if cell is None or not cell.flop or "test_scan_in" not in cell.scan_pins or \
                    "test_scan_enable" not in cell.scan_pins:
                return None
            return {cell.flop["clocked_on"].lstrip("!").strip("() "), cell.scan_pins["test_scan_in"],
                    cell.scan_pins["test_scan_enable"], cell.scan_pins.get("test_scan_out", "Q")}

        spare_map = self.spare_map
        chosen = set()
        for instance, pins, spare in collected:
            name = display(instance.name)
            if not spare or not name.startswith("spare_"):
                continue
            if spare_map is not None and name not in spare_map:
                raise SystemExit(f"spare cell {name} of the netlist is not in the spare map {spare_map.path}")
            if instance.name in tie_cells:
                continue
            found = uses(instance, pins)
            listed = ", ".join(list(found.values())[:3])
            stitched = bool(found) and set(found) == stitch_pins(instance)
            if spare_map is None:
                if found and not stitched:
                    raise SystemExit(f"spare cell {name} is in use ({listed}), so the run needs the "
                                     "spare map that names the cells in use (--spare-map)")
                if stitched:
                    chosen.add(instance.name)
                    self.spares_stitched.append(instance.name)
                continue
            state = spare_map.state(name)
            if state == "unused":
                if stitched:
                    raise SystemExit(f"spare cell {name} is clocked and stitched in the netlist ({listed}) but "
                                     f"marked unused in the spare map {spare_map.path}")
                if found:
                    raise SystemExit(f"spare cell {name} is in use in the netlist ({listed}) but not "
                                     f"marked used in the spare map {spare_map.path}")
                continue
            if not found:
                raise SystemExit(f"spare cell {name} is marked {state} in the spare map {spare_map.path} but is still "
                                 "tied in the netlist (every input on a tie net, every output open)")
            if state == "stitched" and not stitched:
                beyond = ", ".join(text for pin, text in found.items() if pin not in (stitch_pins(instance) or ()))
                raise SystemExit(f"spare cell {name} is marked stitched in the spare map {spare_map.path} but is in "
                                 f"use in the netlist ({beyond or listed})")
            if state == "used" and stitched:
                raise SystemExit(f"spare cell {name} is marked used in the spare map {spare_map.path} but is only "
                                 f"clocked and stitched in the netlist ({listed})")
            for pin, net in sorted(spare_map.connections(name).items()):
                if pin not in self.pin_directions(instance.cell):
                    raise SystemExit(f"spare cell {name}: the spare map connects pin {pin}, which "
                                     f"{instance.cell} does not have")
                actual = pins.get(pin)
                shown = "" if actual is None else display(self.net_names[actual])
                names = {shown} if actual is None else {shown} | self.alias_names.get(self.net_names[actual], set())
                if net not in {spares.plain(other) for other in names}:
                    raise SystemExit(f"spare cell {name}: pin {pin} is on net '{spares.plain(shown)}' in the "
                                     f"netlist, and on '{net}' in the spare map {spare_map.path}")
            chosen.add(instance.name)
            if stitched:
                self.spares_stitched.append(instance.name)
        if spare_map is not None:
            present = {display(instance.name) for instance, _, spare in collected if spare}
            missing = sorted(name for name in spare_map.rows if name not in present)
            if missing:
                raise SystemExit(f"the spare map {spare_map.path} names {len(missing)} cells that are not in the "
                                 f"netlist, such as {missing[0]}")

        # a cluster's tie cell is modelled once a modelled cell reads one of its nets
        read = set()
        for instance, pins, spare in collected:
            if spare and instance.name not in chosen:
                continue
            read.update(net for pin, net in pins.items()
                        if net is not None and self.direction(instance.cell, pin) == "input")
        for instance, pins, spare in collected:
            if instance.name in tie_cells and read & set(pins.values()):
                chosen.add(instance.name)
        return chosen

    def build(self):
        arguments = self.arguments
        top = self.top
        self.net("__const0__")
        self.net("__const1__")
        self.net("__unknown__")

        # aliases from assign statements
        alias = {}

        def resolve(bit):
            while bit in alias:
                bit = alias[bit]
            return bit
        for target, source in top.assigns:
            if target is None:
                continue
            alias[target] = source if source is not None else "__unknown__"
        self.alias_names = collections.defaultdict(set)
        for target in alias:
            self.alias_names[resolve(target)].add(display(target))

        def net_of(bit):
            if bit is None:
                return None
            bit = resolve(bit)
            if bit == "0":
                return 0
            if bit == "1":
                return 1
            if bit is None:
                return 2
            return self.net(bit)

        self.inputs = top.port_bits("input")
        self.outputs = top.port_bits("output")
        for bit in self.inputs + self.outputs:
            self.net(bit)

        # instances by kind
        self.instances = []
        self.physical = 0
        spare_instances = []
        collected = []
        for instance in top.instances:
            cell = self.cells.get(instance.cell)
            if cell is None and instance.cell not in self.macros and instance.cell not in self.black_boxes:
                if PHYSICAL.search(instance.cell):
                    self.physical += 1
                    continue
                raise SystemExit(f"cell {instance.cell} of {display(instance.name)} is in no liberty and is no black box")
            if cell is not None and not any(direction == "output" for direction in cell.pins.values()):
                self.physical += 1
                continue
            pins = {}
            for pin, bits in instance.connections.items():
                if instance.cell in self.macros:
                    macro = self.macros[instance.cell]
                    names = [f"{pin}[{bit}]" for bit in macro.buses[pin]] if pin in macro.buses else [pin]
                elif instance.cell in self.black_boxes:
                    box = self.black_boxes[instance.cell]
                    names = box["__buses__"].get(pin, [pin])
                else:
                    names = [pin]
                if len(bits) == 0:
                    continue
                if len(names) != len(bits):
                    raise SystemExit(f"{display(instance.name)}.{pin}: {len(bits)} bits for a pin of {len(names)}")
                for name, bit in zip(names, bits):
                    pins[name] = net_of(bit)
            collected.append((instance, pins, self.is_spare(instance.name)))
        chosen = self.sort_spares(collected)
        for instance, pins, spare in collected:
            if spare and instance.name not in chosen:
                spare_instances.append((instance, pins))
                continue
            if spare and not self.pin_inputs(instance.cell):
                self.spare_ties_used.append(instance.name)
            elif spare and instance.name not in self.spares_stitched:
                self.spares_used.append(instance.name)
                cell = self.cells.get(instance.cell)
                if cell is not None and cell.flop:
                    self.unscanned.add(instance.name)
            self.instances.append((instance, pins))

        # drivers and loads
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for bit in self.inputs:
            self.driver[self.nets[bit]] = ("port", bit)
        for bit in self.outputs:
            self.loads[self.nets[bit]].append(("port", bit))
        for index, (instance, pins) in enumerate(self.instances):
            for pin, net in pins.items():
                if net is None:
                    continue
                direction = self.direction(instance.cell, pin)
                if direction == "output":
                    if net in self.driver and net > 2:
                        raise SystemExit(f"net {self.net_names[net]} has two drivers")
                    self.driver[net] = ("cell", index, pin)
                elif direction == "input":
                    self.loads[net].append(("cell", index, pin))
                else:
                    raise SystemExit(f"{display(instance.name)}.{pin}: direction '{direction}' is not handled")

        self.classify_cells()
        self.macro_input_nets = {net for index, (instance, pins) in enumerate(self.instances) if self.kind[index] == "macro"
                                 for pin, net in pins.items()
                                 if net is not None and self.direction(instance.cell, pin) == "input"}
        self.trace_clocks()
        self.build_nodes()
        self.trace_chains()
        self.levelize()
        self.spare_cells = len(spare_instances)
        self.build_faults(spare_instances)

    def pin_directions(self, cell_name):
        if cell_name in self.macros:
            return self.macros[cell_name].pins
        if cell_name in self.black_boxes:
            return {pin: direction for pin, direction in self.black_boxes[cell_name].items() if pin != "__buses__"}
        return self.cells[cell_name].pins

    def pin_inputs(self, cell_name):
        return [pin for pin, direction in self.pin_directions(cell_name).items() if direction == "input"]

    def direction(self, cell_name, pin):
        if cell_name in self.macros:
            return self.macros[cell_name].pins.get(pin)
        if cell_name in self.black_boxes:
            return self.black_boxes[cell_name].get(pin)
        return self.cells[cell_name].pins.get(pin)

    def classify_cells(self):
        self.kind = []
        for instance, pins in self.instances:
            cell = self.cells.get(instance.cell)
            if cell is None:
                self.kind.append("macro")
            elif cell.clock_gate:
                self.kind.append("gate")
            elif cell.flop and instance.name in self.unscanned:
                self.kind.append("free")
            elif cell.flop:
                if "test_scan_in" not in cell.scan_pins or "test_scan_enable" not in cell.scan_pins:
                    raise SystemExit(f"{display(instance.name)}: flip-flop {instance.cell} has no scan input")
                self.kind.append("flop")
            elif cell.latch:
                raise SystemExit(f"{display(instance.name)}: latch {instance.cell} outside a clock gate is not modelled")
            elif all(pin in cell.functions for pin, direction in cell.pins.items() if direction == "output"):
                self.kind.append("logic")
            else:
                raise SystemExit(f"{display(instance.name)}: cell {instance.cell} has an output without a function")

    def unary(self, index):
        if index not in self.unary_cache:
            self.unary_cache[index] = self.find_unary(index)
        return self.unary_cache[index]

    def find_unary(self, index):
        # buffer or inverter
        instance, pins = self.instances[index]
        cell = self.cells.get(instance.cell)
        if cell is None or self.kind[index] != "logic" or len(cell.functions) != 1:
            return None
        inputs = [pin for pin, direction in cell.pins.items() if direction == "input"]
        if len(inputs) != 1:
            return None
        output, function = next(iter(cell.functions.items()))
        expression = liberty.Expression(function)
        if expression.variables() != inputs:
            return None
        values = [expression.evaluate({inputs[0]: value}) for value in (0, 1)]
        if values == [0, 1]:
            return inputs[0], output, 0
        if values == [1, 0]:
            return inputs[0], output, 1
        return None

    def trace_clocks(self):
        # clock trees
        self.clock_parent = {}
        self.clock_parity = {}
        self.clock_gate_of = {}
        self.clock_cells = set()
        self.flop_clock = {}
        self.macro_clock_pins = set()
        pending = []
        for name in self.arguments.clock:
            if name not in self.nets:
                raise SystemExit(f"clock port {name} is not in the netlist")
            net = self.nets[name]
            self.clock_parent[net] = None
            self.clock_parity[net] = 0
            self.clock_gate_of[net] = None
            pending.append(net)
        while pending:
            net = pending.pop()
            for load in self.loads.get(net, []):
                if load[0] == "port":
                    raise SystemExit(f"clock net {self.net_names[net]} reaches output {load[1]}")
                _, index, pin = load
                instance, pins = self.instances[index]
                kind = self.kind[index]
                unary = self.unary(index)
                if kind == "flop" and pin == self.clock_pin(index):
                    self.flop_clock[index] = net
                elif kind == "free" and pin == self.clock_pin(index):
                    self.free_clock[index] = net
                elif kind == "gate" and pin == self.cells[instance.cell].clock_gate["clock"]:
                    output = pins.get(self.cells[instance.cell].clock_gate["output"])
                    self.clock_cells.add(index)
                    if output is not None:
                        self.clock_parent[output] = net
                        self.clock_parity[output] = self.clock_parity[net]
                        self.clock_gate_of[output] = index
                        pending.append(output)
                elif unary is not None:
                    self.clock_cells.add(index)
                    output = pins.get(unary[1])
                    if output is not None:
                        self.clock_parent[output] = net
                        self.clock_parity[output] = self.clock_parity[net] ^ unary[2]
                        self.clock_gate_of[output] = self.clock_gate_of[net]
                        pending.append(output)
                elif kind == "macro":
                    self.macro_clock_pins.add((index, pin))
                else:
                    raise SystemExit(f"clock net {self.net_names[net]} reaches {display(instance.name)}.{pin}, a data pin")
        for index, kind in enumerate(self.kind):
            if kind == "gate" and index not in self.clock_cells:
                raise SystemExit(f"clock gate {display(self.instances[index][0].name)} takes no clock from a clock port")
            if kind == "flop" and index not in self.flop_clock:
                raise SystemExit(f"flip-flop {display(self.instances[index][0].name)} takes no clock from a clock port")
            if kind == "flop":
                cell = self.cells[self.instances[index][0].cell]
                falling = cell.flop["clocked_on"].startswith("!")
                if self.clock_parity[self.flop_clock[index]] ^ falling:
                    raise SystemExit(f"flip-flop {display(self.instances[index][0].name)} takes the falling tester edge, "
                                     "which the model does not handle")

    def clock_flops(self, net):
        if not hasattr(self, "flops_below"):
            self.flops_below = collections.Counter()
            for flop in self.flops:
                clock = flop["clock"]
                while clock is not None:
                    self.flops_below[clock] += 1
                    clock = self.clock_parent[clock]
        return self.flops_below[net]

    def clock_free_only(self, net):
        # a clock net whose only loads are flip-flops on no chain
        if not hasattr(self, "free_below"):
            self.free_below = collections.Counter()
            self.macro_below = collections.Counter()
            macro_clocks = [self.instances[index][1][pin] for index, pin in self.macro_clock_pins]
            for counter, nets in ((self.free_below, self.free_clock.values()), (self.macro_below, macro_clocks)):
                for clock in nets:
                    while clock is not None:
                        counter[clock] += 1
                        clock = self.clock_parent[clock]
        return self.free_below[net] > 0 and not self.macro_below[net]

    def clock_pin(self, index):
        cell = self.cells[self.instances[index][0].cell]
        return cell.flop["clocked_on"].lstrip("!").strip("() ")

    def build_nodes(self):
        self.cell_nodes = collections.defaultdict(list)
        self.pin_slots = collections.defaultdict(list)
        self.state_net = {}
        self.next_net = {}
        self.flop_index = {}
        enable_net = {}

        # clock gate enables, parents before children
        def enable_of(clock_net):
            gate = self.clock_gate_of.get(clock_net)
            if gate is None:
                return 1
            if gate in enable_net:
                return enable_net[gate]
            instance, pins = self.instances[gate]
            cell = self.cells[instance.cell]
            description = cell.clock_gate
            parent = enable_of(self.clock_parent[pins[description["clock"]]])
            inputs = description["enables"] + ["__parent__"]
            high = description["high"]

            def function(values):
                return int(tuple(values[name] for name in description["enables"]) in high) & values["__parent__"]
            output = self.net(f"__enable__{instance.name}")
            cover = self.cover(("enable", cell.name), inputs, function)
            nets = [self.pin_net(pins, name) for name in description["enables"]] + [parent]
            node = self.add_node("enable", cover, output, nets, gate)
            self.nodes[node]["masked"] = [slot for slot, name in enumerate(description["enables"])
                                          if name != description["test"]]
            self.nodes[node]["scan_enable"] = description["enables"].index(description["test"]) \
                if description["test"] in description["enables"] else -1
            for slot, name in enumerate(description["enables"]):
                self.pin_slots[(gate, name)].append((node, slot))
            enable_net[gate] = output
            self.gates.append({"index": gate, "node": node, "enable": output})
            return output

        for index, (instance, pins) in enumerate(self.instances):
            kind = self.kind[index]
            cell = self.cells.get(instance.cell)
            if kind == "logic" and index not in self.clock_cells:
                inputs = [pin for pin, direction in cell.pins.items() if direction == "input"]
                for output, text in cell.functions.items():
                    out_net = pins.get(output)
                    if out_net is None:
                        continue
                    expression = function_cache_get(cell.name, output, text)
                    used = [pin for pin in inputs if pin in expression.variables()]
                    cover = self.cover((cell.name, output), used, expression.evaluate)
                    node = self.add_node("logic", cover, out_net, [self.pin_net(pins, pin) for pin in used], index)
                    self.cell_nodes[index].append(node)
                    for slot, pin in enumerate(used):
                        self.pin_slots[(index, pin)].append((node, slot))
            elif kind == "free":
                # a flip-flop on no chain is an unknown source, and its captured value is not observed
                state = self.net(f"__state__{instance.name}")
                self.free_states[index] = state
                self.flop_outputs(index, cell, pins, state)
            elif kind == "flop":
                flop = cell.flop
                state = self.net(f"__state__{instance.name}")
                self.state_net[index] = state
                self.flop_outputs(index, cell, pins, state)

                # the captured value: clear, preset, enable, next state or hold
                next_state = function_cache_get(cell.name, "next_state", flop["next_state"])
                data_pins = next_state.variables()
                clear = function_cache_get(cell.name, "clear", flop["clear"]) if flop["clear"] else None
                preset = function_cache_get(cell.name, "preset", flop["preset"]) if flop["preset"] else None
                control_pins = []
                for expression in (clear, preset):
                    if expression is not None:
                        control_pins += [pin for pin in expression.variables() if pin not in control_pins]
                inputs = data_pins + control_pins + ["__enable__", "__state__"]

                def capture(values, next_state=next_state, clear=clear, preset=preset):
                    if clear is not None and clear.evaluate(values):
                        return 0
                    if preset is not None and preset.evaluate(values):
                        return 1
                    return next_state.evaluate(values) if values["__enable__"] else values["__state__"]
                cover = self.cover(("capture", cell.name), inputs, capture)
                next_net = self.net(f"__next__{instance.name}")
                self.next_net[index] = next_net
                nets = [self.pin_net(pins, pin) for pin in data_pins + control_pins]
                nets += [enable_of(self.flop_clock[index]), state]
                node = self.add_node("capture", cover, next_net, nets, index)
                self.nodes[node]["masked"] = [slot for slot, pin in enumerate(data_pins)
                                              if pin not in (cell.scan_pins["test_scan_in"], cell.scan_pins["test_scan_enable"])]
                self.nodes[node]["scan_enable"] = data_pins.index(cell.scan_pins["test_scan_enable"])
                scan_in_slot = data_pins.index(cell.scan_pins["test_scan_in"])
                for slot, pin in enumerate(data_pins + control_pins):
                    self.pin_slots[(index, pin)].append((node, slot))

                # scan input passes in shift
                scan_in = cell.scan_pins["test_scan_in"]
                scan_enable = cell.scan_pins["test_scan_enable"]
                for data in (0, 1):
                    for scan in (0, 1):
                        values = {pin: data for pin in data_pins}
                        values[scan_in] = scan
                        values[scan_enable] = 1
                        if next_state.evaluate(values) != scan:
                            raise SystemExit(f"{cell.name}: next state with scan enable high is not the scan input")
                resets = []
                for expression, value in ((clear, 0), (preset, 1)):
                    if expression is None:
                        continue
                    variables = expression.variables()
                    if len(variables) != 1:
                        raise SystemExit(f"{cell.name}: clear or preset of more than one pin")
                    active = 1 if expression.evaluate({variables[0]: 1}) else 0
                    resets.append((self.pin_net(pins, variables[0]), active, value))
                self.flop_index[index] = len(self.flops)
                self.flops.append({"index": index, "state": state, "next": next_net, "node": node,
                                   "scan_in_slot": scan_in_slot, "resets": resets, "clock": self.flop_clock[index],
                                   "scan_in": cell.scan_pins["test_scan_in"],
                                   "scan_enable": cell.scan_pins["test_scan_enable"]})
        for index, kind in enumerate(self.kind):
            if kind == "gate":
                instance, pins = self.instances[index]
                output = pins.get(self.cells[instance.cell].clock_gate["output"])
                if output is not None:
                    enable_of(output)

        # unknown sources
        driven = {node["output"] for node in self.nodes}
        self.state_nets = set(self.state_net.values()) | set(self.free_states.values())
        self.free_input_nets = {net for index in self.free_states for pin, net in self.instances[index][1].items()
                                if net is not None and self.direction(self.instances[index][0].cell, pin) == "input"}
        self.unknown_sources = set()
        for net, source in self.driver.items():
            if source[0] == "cell" and self.kind[source[1]] == "macro":
                self.unknown_sources.add(net)
        self.undriven = set()
        for node in self.nodes:
            for net in node["inputs"]:
                if net > 2 and net not in driven and net not in self.driver and net not in self.state_nets:
                    self.undriven.add(net)
        if self.undriven:
            names = ", ".join(self.net_names[net] for net in sorted(self.undriven)[:5])
            self.messages.append(f"{len(self.undriven)} nets read by logic have no driver and are taken as unknown: {names}")

    def flop_outputs(self, index, cell, pins, state):
        flop = cell.flop
        for output, text in cell.functions.items():
            out_net = pins.get(output)
            if out_net is None:
                continue
            expression = function_cache_get(cell.name, output, text)
            variables = expression.variables()
            if variables != [flop["state"]] and variables != [flop["state"] + "_N"] and \
                    not set(variables) <= {flop["state"], "IQ_N"}:
                raise SystemExit(f"{cell.name}.{output}: function '{text}' is not of the state alone")

            def output_function(values, expression=expression, state=flop["state"]):
                return expression.evaluate({state: values["IQ"], "IQ_N": 1 - values["IQ"],
                                            state + "_N": 1 - values["IQ"]})
            cover = self.cover((cell.name, output), ["IQ"], output_function)
            node = self.add_node("output", cover, out_net, [state], index)
            self.cell_nodes[index].append(node)

    def pin_net(self, pins, pin):
        net = pins.get(pin)
        return 2 if net is None else net

    def trace_chains(self):
        # chains through buffers and inverters
        scan_in_sinks = {}
        for flop_number, flop in enumerate(self.flops):
            instance, pins = self.instances[flop["index"]]
            net = pins.get(flop["scan_in"])
            if net is not None:
                scan_in_sinks.setdefault(net, []).append(flop_number)
        self.chain_cells = set()

        def follow(net):
            found = []
            stack = [(net, 0, [])]
            while stack:
                current, parity, path = stack.pop()
                for flop_number in scan_in_sinks.get(current, []):
                    found.append(("flop", flop_number, parity, path))
                for load in self.loads.get(current, []):
                    if load[0] == "port" and load[1] in scan_out_ports:
                        found.append(("out", scan_out_ports[load[1]], parity, path))
                    elif load[0] == "cell":
                        unary = self.unary(load[1])
                        if unary is not None and load[2] == unary[0]:
                            output = self.instances[load[1]][1].get(unary[1])
                            if output is not None:
                                stack.append((output, parity ^ unary[2], path + [load[1]]))
            return found

        scan_ins = [bit for bit in self.inputs if re.fullmatch(re.escape(self.arguments.scan_in) + r"\[\d+\]|" +
                                                                re.escape(self.arguments.scan_in), bit)]
        scan_outs = [bit for bit in self.outputs if re.fullmatch(re.escape(self.arguments.scan_out) + r"\[\d+\]|" +
                                                                  re.escape(self.arguments.scan_out), bit)]
        if not scan_ins or len(scan_ins) != len(scan_outs):
            raise SystemExit(f"{len(scan_ins)} scan inputs and {len(scan_outs)} scan outputs")

        def chain_number(bit):
            match = re.search(r"\[(\d+)\]$", bit)
            return int(match.group(1)) if match else 0
        scan_out_ports = {bit: chain_number(bit) for bit in scan_outs}
        self.chains = []
        seen = set()
        for bit in sorted(scan_ins, key=chain_number):
            number = chain_number(bit)
            chain = {"number": number, "scan_in": self.nets[bit], "flops": [], "links": [],
                     "scan_out": self.nets[f"{self.arguments.scan_out}[{number}]"] if "[" in bit else
                     self.nets[self.arguments.scan_out]}
            net = self.nets[bit]
            while True:
                found = follow(net)
                if len(found) != 1:
                    where = self.net_names[net]
                    names = [display(self.instances[self.flops[item[1]]["index"]][0].name) if item[0] == "flop"
                             else f"scan_out[{item[1]}]" for item in found]
                    raise SystemExit(f"chain {number}: net {where} leads to {len(found)} scan inputs {names[:4]}")
                kind, target, parity, path = found[0]
                chain["links"].append(parity)
                self.chain_cells.update(path)
                if kind == "out":
                    if target != number:
                        raise SystemExit(f"chain {number} ends at scan_out[{target}]")
                    break
                if target in seen:
                    raise SystemExit(f"chain {number} runs into a flip-flop twice")
                seen.add(target)
                chain["flops"].append(target)
                instance, pins = self.instances[self.flops[target]["index"]]
                cell = self.cells[instance.cell]
                net = pins.get(cell.scan_pins.get("test_scan_out", "Q"))
                if net is None:
                    raise SystemExit(f"chain {number}: {display(instance.name)} has no connected scan output")
                if cell.functions.get(cell.scan_pins.get("test_scan_out", "Q")) not in ("IQ",):
                    raise SystemExit(f"chain {number}: scan output of {cell.name} is not the state")
            self.chains.append(chain)
        missing = len(self.flops) - len(seen)
        if missing:
            names = [display(self.instances[flop["index"]][0].name) for number, flop in enumerate(self.flops)
                     if number not in seen][:4]
            raise SystemExit(f"{missing} flip-flops are on no scan chain, such as {names}")
        self.length = max(len(chain["flops"]) for chain in self.chains)
        self.chain_position = {}
        for number, chain in enumerate(self.chains):
            for position, flop in enumerate(chain["flops"]):
                self.chain_position[flop] = (number, position)
        self.instance_index = {instance.name: index for index, (instance, _) in enumerate(self.instances)}

    def levelize(self):
        driver_node = {}
        for number, node in enumerate(self.nodes):
            driver_node[node["output"]] = number
        level = [None] * len(self.nodes)
        state = [0] * len(self.nodes)
        for start in range(len(self.nodes)):
            if level[start] is not None:
                continue
            stack = [(start, 0)]
            while stack:
                number, position = stack[-1]
                node = self.nodes[number]
                if position == 0:
                    state[number] = 1
                inputs = node["inputs"]
                if position < len(inputs):
                    stack[-1] = (number, position + 1)
                    source = driver_node.get(inputs[position])
                    if source is not None and level[source] is None:
                        if state[source] == 1:
                            raise SystemExit(f"combinational loop through net {self.net_names[inputs[position]]}")
                        stack.append((source, 0))
                    continue
                stack.pop()
                level[number] = 1 + max([level[driver_node[net]] for net in inputs if net in driver_node] + [0])
                state[number] = 2
        # flops in chain order, so that a shift touches neighbouring entries
        chain_order = {}
        for chain in self.chains:
            for flop_number in chain["flops"]:
                chain_order[self.flops[flop_number]["index"]] = len(chain_order)
        order = sorted(range(len(self.nodes)), key=lambda number: (
            level[number], chain_order.get(self.nodes[number]["owner"], len(chain_order) + number)))
        renumber = {old: new for new, old in enumerate(order)}
        self.nodes = [self.nodes[old] for old in order]
        for new, node in enumerate(self.nodes):
            node["level"] = level[order[new]]
        for key, slots in self.pin_slots.items():
            self.pin_slots[key] = [(renumber[node], slot) for node, slot in slots]
        for flop in self.flops:
            flop["node"] = renumber[flop["node"]]
        for gate in self.gates:
            gate["node"] = renumber[gate["node"]]
        self.driver_node = {node["output"]: number for number, node in enumerate(self.nodes)}

    def build_faults(self, spare_instances):
        self.spare_faults = []
        for instance, pins in spare_instances:
            cell = self.cells.get(instance.cell) or self.macros.get(instance.cell)
            names = self.pin_names(instance, cell)
            for pin in names:
                for value in (0, 1):
                    fault = Fault(instance.name, pin, value)
                    fault.classification = "UT"
                    fault.cause = "spare"
                    self.spare_faults.append(fault)

        for index, (instance, pins) in enumerate(self.instances):
            kind = self.kind[index]
            cell = self.cells.get(instance.cell) or self.macros.get(instance.cell)
            for pin in self.pin_names(instance, cell):
                direction = self.direction(instance.cell, pin)
                net = pins.get(pin)
                for value in (0, 1):
                    fault = Fault(instance.name, pin, value)
                    self.faults.append(fault)
                    if kind == "macro":
                        fault.classification = "UT"
                        fault.cause = "macro-output" if direction == "output" else "macro-input"
                        continue
                    if net is None:
                        fault.classification = "UT"
                        fault.cause = "unconnected-output" if direction == "output" else "unconnected-input"
                        continue
                    if kind == "free" and direction == "input":
                        fault.classification = "UT"
                        fault.cause = "unscanned-flop-input"
                        continue
                    if index in self.clock_cells or (kind == "flop" and pin == self.clock_pin(index)):
                        if kind == "flop":
                            fault.site = ("flop-clock", self.flop_index[index])
                        elif direction == "output":
                            fault.site = ("clock", net)
                        else:
                            output_pin = self.cells[instance.cell].clock_gate["output"] if kind == "gate" \
                                else self.unary(index)[1]
                            output = pins.get(output_pin)
                            if output is None:
                                fault.classification = "UT"
                                fault.cause = "unconnected-output"
                                continue
                            fault.site = ("clock", output) if pin == (self.cells[instance.cell].clock_gate["clock"]
                                                                      if kind == "gate" else self.unary(index)[0]) \
                                else ("pin", self.pin_slots[(index, pin)])
                        continue
                    if direction == "output":
                        fault.site = ("net", net)
                    else:
                        slots = self.pin_slots.get((index, pin))
                        if not slots:
                            fault.classification = "UT"
                            fault.cause = "unconnected-output" if not self.cell_nodes.get(index) \
                                else "input-unused-by-cell"
                            continue
                        fault.site = ("pin", slots)

    def pin_names(self, instance, cell):
        if cell is None:
            box = self.black_boxes[instance.cell]
            return [name for name in box if name != "__buses__"]
        return [pin for pin, direction in cell.pins.items() if direction in ("input", "output")]


FUNCTIONS = {}


def function_cache_get(cell, pin, text):
    key = (cell, pin)
    if key not in FUNCTIONS:
        FUNCTIONS[key] = liberty.Expression(text)
    return FUNCTIONS[key]
