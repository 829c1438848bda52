#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict


def read_settings(paths):
    values = {}
    for path in paths:
        for line in open(path):
            line = line.split("#", 1)[0]
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*(\?=|:=|=)\s*(.*?)\s*$", line)
            if not match:
                continue
            name, operator, value = match.groups()
            if operator == "?=":
                if name in values:
                    continue
                value = os.environ.get(name, value)
            values[name] = value

    def expand(text, depth=0):
        if depth > 20:
            return text
        return re.sub(r"\$\((\w+)\)", lambda match: expand(
            values.get(match.group(1), os.environ.get(match.group(1), "")), depth + 1), text)
    return {name: expand(value) for name, value in values.items()}


def read_lef(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\nMACRO\s+(\S+)(.*?)\nEND\s+\1", text, re.S):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            klass = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = ((direction.group(1) if direction else "INPUT"),
                                      (use.group(1) if use else "SIGNAL"))
            masters[name] = {
                "width": float(size.group(1)), "height": float(size.group(2)),
                "class": klass.group(1) if klass else "CORE", "pins": pins,
            }
    return masters


def section(text, name):
    match = re.search(rf"\n{name}\s+\d+\s*;(.*?)\nEND\s+{name}", text, re.S)
    return match.group(1) if match else ""


def read_def(text):
    design = {}
    design["units"] = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    design["rows"] = [tuple(int(value) for value in match.groups()) for match in re.finditer(
        r"\nROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text)]
    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        components[name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components
    pins = {}
    for entry in section(text, "PINS").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, net, rest = match.groups()
        layers = re.findall(r"LAYER\s+(\S+)", rest)
        place = re.search(r"(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        use = re.search(r"USE\s+(\w+)", rest)
        pins.setdefault(name, []).append({
            "net": net, "layers": layers, "use": use.group(1) if use else "SIGNAL",
            "x": int(place.group(2)) if place else None, "y": int(place.group(3)) if place else None,
        })
    design["pins"] = pins
    nets = {}
    routed_layers = defaultdict(set)
    for entry in section(text, "NETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, rest = match.groups()
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+", 1)[0])
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", rest):
            routed_layers[layer].add(name)
    design["nets"] = nets
    design["routed_layers"] = routed_layers
    special_layers = defaultdict(set)
    for entry in section(text, "SPECIALNETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        # via references and the fill in via stacks are not wires
        for layer, shape in re.findall(
                r"(?:ROUTED|NEW|FIXED)\s+(\S+)\s+[1-9]\d*\s+\+\s+SHAPE\s+(\w+)\s+\([^)]*\)\s+\([^)]*\)", match.group(2)):
            if shape != "DRCFILL":
                special_layers[layer].add(match.group(1))
    design["special_layers"] = special_layers
    return design


def plain(name):
    return name.replace("\\", "")


class Check:
    def __init__(self, settings, masters, design):
        self.settings = settings
        self.masters = masters
        self.design = design
        self.units = design["units"]
        self.failures = []
        self.notes = []

    def fail(self, message):
        self.failures.append(message)

    def um(self, value):
        return value / self.units

    def box(self, name):
        component = self.design["components"][name]
        master = self.masters[component["master"]]
        width, height = master["width"], master["height"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = self.um(component["x"]), self.um(component["y"])
        return x, y, x + width, y + height

    def macros(self):
        return [name for name, component in self.design["components"].items()
                if self.masters[component["master"]]["class"] == "BLOCK"]

    def history(self):
        found = {}
        for name in self.macros():
            text = plain(name)
            lane = re.search(r"\[(\d+)\]", text)
            if re.fullmatch(self.settings["HISTORY_MACROS"].replace("*", ".*"), text) and lane:
                found[int(lane.group(1))] = name
        return found

    def core(self):
        boxes = []
        for x, y, count_x, count_y, step_x, step_y in self.design["rows"]:
            x0, y0 = self.um(x), self.um(y)
            boxes.append((x0, y0, x0 + self.um(count_x * step_x), y0 + self.um(max(count_y, 1) * (step_y or 2720))))
        if not boxes:
            return None
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))

    def outline(self):
        x0, y0, x1, y1 = (self.um(value) for value in self.design["die"])
        width, height = x1 - x0, y1 - y0
        margin_x, margin_y = (float(value) for value in self.settings["CORE_MARGIN"].split())
        core = self.core()
        if core is None:
            self.fail("the design has no rows")
        else:
            want = (core[0] - margin_x, core[1] - margin_y, core[2] + margin_x, core[3] + margin_y)
            if max(abs(a - b) for a, b in zip(want, (x0, y0, x1, y1))) > 0.01:
                self.fail(f"die {x0} {y0} {x1} {y1} is not the core {core} with the margins of CORE_MARGIN")
        ratio = width / height
        target = float(self.settings["ASPECT_RATIO"])
        if width <= height or abs(ratio - target) > 0.01 * target:
            self.fail(f"outline {width:.1f} x {height:.1f} um is {ratio:.3f}:1, want {target}:1 wider than tall")
        self.notes.append(f"outline {width:.1f} x {height:.1f} um, {ratio:.3f}:1")

    def utilization(self):
        core = self.core()
        if core is None:
            return
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        cells = macros = taps = 0.0
        for component in self.design["components"].values():
            master = self.masters[component["master"]]
            area = master["width"] * master["height"]
            if master["class"] == "BLOCK":
                macros += area
            elif component["master"] == self.settings["TAP_CELL"]:
                taps += area
            else:
                cells += area
        value = 100.0 * (cells + macros) / core_area
        target = float(self.settings["TARGET_UTILIZATION"])
        tolerance = float(self.settings["UTILIZATION_TOLERANCE"])
        self.notes.append(f"utilization {value:.2f} % of the core ({100 * (cells + macros + taps) / core_area:.2f} % with taps)")
        if abs(value - target) > tolerance:
            self.fail(f"utilization {value:.2f} % is not within {tolerance} of {target} %")

    def keepouts(self):
        halo = float(self.settings["MACRO_HALO"])
        grid = 0.005 * self.units
        core = self.core() or tuple(self.um(value) for value in self.design["die"])
        blocked = []
        for name in self.macros():
            component = self.design["components"][name]
            x0, y0, x1, y1 = self.box(name)
            if component["status"] not in ("FIXED", "FIRM", "COVER"):
                self.fail(f"macro {name} is {component['status']}, not fixed")
            if component["x"] % grid or component["y"] % grid:
                self.fail(f"macro {name} is off the manufacturing grid")
            if x0 < core[0] or y0 < core[1] or x1 > core[2] or y1 > core[3]:
                self.fail(f"macro {name} leaves the core")
            for other, box in blocked:
                if x0 < box[2] - halo and box[0] + halo < x1 and y0 < box[3] - halo and box[1] + halo < y1:
                    self.fail(f"macros {name} and {other} overlap")
            blocked.append((name, (x0 - halo, y0 - halo, x1 + halo, y1 + halo)))
        inside = 0
        for name, component in self.design["components"].items():
            master = self.masters[component["master"]]
            if master["class"] == "BLOCK" or component["x"] is None:
                continue
            x0, y0 = self.um(component["x"]), self.um(component["y"])
            x1, y1 = x0 + master["width"], y0 + master["height"]
            for _, box in blocked:
                if x0 < box[2] - 0.001 and box[0] + 0.001 < x1 and y0 < box[3] - 0.001 and box[1] + 0.001 < y1:
                    inside += 1
                    if inside <= 5:
                        self.fail(f"cell {name} lies in the {halo} um halo of a macro")
                    break
        if inside > 5:
            self.fail(f"{inside} cells in all lie in macro halos")

    def orientation(self):
        history = self.history()
        if sorted(history) != list(range(8)):
            self.fail(f"history macros found for lanes {sorted(history)}, want 0 to 7")
            return
        boxes = {lane: self.box(name) for lane, name in history.items()}
        for lane, name in history.items():
            want = "N" if lane < 4 else "FS"
            orient = self.design["components"][name]["orient"]
            if orient != want:
                self.fail(f"history macro of lane {lane} is {orient}, the plan has {want}")
        for lane in range(3):
            if boxes[lane][0] >= boxes[lane + 1][0]:
                self.fail(f"lane {lane + 1} is not east of lane {lane} in the south row")
            if boxes[7 - lane][0] >= boxes[6 - lane][0]:
                self.fail(f"lane {6 - lane} is not east of lane {7 - lane} in the north row")
        for lane in range(4):
            south, north = boxes[lane], boxes[7 - lane]
            if abs(south[0] - north[0]) > 0.01 or south[3] >= north[1]:
                self.fail(f"lane {7 - lane} does not face lane {lane} across the read channel")
        for lane, box in boxes.items():
            self.top_edge(f"lane {lane}", box)
        core = self.core() or tuple(self.um(value) for value in self.design["die"])
        channels = {
            "west channel": (boxes[0][0] - core[0], float(self.settings["WEST_CHANNEL"])),
            "column channel": (boxes[1][0] - boxes[0][2], float(self.settings["COLUMN_CHANNEL"])),
            "south write channel": (boxes[0][1] - core[1], float(self.settings["SOUTH_CHANNEL"])),
            "read channel": (boxes[7][1] - boxes[0][3], float(self.settings["READ_CHANNEL"])),
        }
        for name, (value, want) in channels.items():
            self.channel(name, value, want)
        north_top = max(box[3] for box in boxes.values())
        halo = float(self.settings["MACRO_HALO"])
        for name in self.macros():
            if plain(name) not in map(plain, history.values()):
                if self.design["components"][name]["orient"] != "N" or self.box(name)[1] < north_top + halo:
                    self.fail(f"link store {name} is not an upright macro in the east region above the rows")
        self.channels = boxes

    def top_edge(self, label, box):
        pitch, offset = float(self.settings["GCELL_PITCH"]), float(self.settings["MACRO_TOP_OFFSET"])
        above = (box[3] - offset) % pitch
        if min(above, pitch - above) > 0.05:
            self.fail(f"top edge of {label} at {box[3]:.3f} um is not {offset} um above a {pitch} um grid line")

    def channel(self, name, value, want):
        if abs(value - want) > float(self.settings["GCELL_PITCH"]):
            self.fail(f"{name} is {value:.2f} um, the plan has about {want} um")

    def pin_sides(self):
        x0, y0, x1, y1 = (self.um(value) for value in self.design["die"])
        rules = [
            (r"px_.*", "west"), (r"trk_.*", "east"), (r"s_axil_.*|irq", "north"),
            (r"clk|cfg_clk|rst_n|cfg_rst_n|scan_.*|test_mode", "south"),
        ]
        signal_layers = self.signal_layers()
        for name, shapes in self.design["pins"].items():
            for pin in shapes:
                if pin["x"] is None:
                    self.fail(f"pin {name} is not placed")
                    continue
                x, y = self.um(pin["x"]), self.um(pin["y"])
                side = ("west" if abs(x - x0) < 1 else "east" if abs(x - x1) < 1 else
                        "south" if abs(y - y0) < 1 else "north" if abs(y - y1) < 1 else "inside")
                if pin["use"] in ("POWER", "GROUND"):
                    if side not in ("west", "east") or set(pin["layers"]) != {"met5"}:
                        self.fail(f"supply pin {name} is on the {side} edge on {pin['layers']}, want met5 at the west and east")
                    continue
                if not set(pin["layers"]) <= set(signal_layers):
                    self.fail(f"pin {name} is on {pin['layers']}, outside the signal layers")
                for pattern, want in rules:
                    if re.fullmatch(pattern, name.split("[")[0]):
                        if side != want:
                            self.fail(f"pin {name} is on the {side} edge, want {want}")
                        break
                else:
                    self.fail(f"pin {name} belongs to no interface")
                if re.fullmatch(r"s_axil_.*|irq", name.split("[")[0]) and x < (x0 + x1) / 2:
                    self.fail(f"pin {name} is not over the east half")
                if name in ("clk", "cfg_clk") and x1 - x > 50:
                    self.fail(f"clock pin {name} is {x1 - x:.1f} um from the southeast corner")
                self.pin_place(name, y)

    def pin_place(self, name, y):
        boxes = getattr(self, "channels", None)
        if name.startswith("px_") and boxes and not boxes[0][3] <= y <= boxes[7][1]:
            self.fail(f"pixel pin {name} is not beside the read channel")

    def signal_layers(self):
        order = ["met1", "met2", "met3", "met4", "met5"]
        low, high = self.settings["MIN_ROUTING_LAYER"], self.settings["MAX_ROUTING_LAYER"]
        return order[order.index(low):order.index(high) + 1]

    def layers(self):
        signal = self.signal_layers()
        if signal != ["met1", "met2", "met3", "met4"]:
            self.fail(f"signal routing layers are {signal}, want met1 to met4")
        clock_low = self.settings["MIN_CLOCK_ROUTING_LAYER"]
        if clock_low not in signal:
            self.fail(f"clock routing starts on {clock_low}, outside the signal layers")
        power = self.settings["POWER_LAYERS"].split()
        if power != ["met1", "met4", "met5"]:
            self.fail(f"power layers are {power}, want met1 rails with met4 and met5 straps")
        for layer, nets in self.design["routed_layers"].items():
            if layer not in signal:
                self.fail(f"{len(nets)} signal nets are routed on {layer}")
        for layer, nets in self.design["special_layers"].items():
            if layer not in power:
                self.fail(f"supply nets {sorted(nets)} have wires on {layer}")
        for layer in ("met4", "met5"):
            if layer not in self.design["special_layers"]:
                self.fail(f"no supply straps on {layer}")

    def scan(self):
        components = self.design["components"]
        nets = self.design["nets"]
        pins_of = defaultdict(dict)
        loads = defaultdict(list)
        driver = {}
        for net, connections in nets.items():
            for inst, pin in connections:
                if inst == "PIN":
                    pins_of["PIN"][pin] = net
                    continue
                pins_of[inst][pin] = net
                direction = self.masters[components[inst]["master"]]["pins"].get(pin, ("INPUT", ""))[0]
                if direction == "OUTPUT":
                    driver[net] = (inst, pin)
                else:
                    loads[net].append((inst, pin))

        def master_of(inst):
            return components[inst]["master"]

        def passes(inst):
            return re.search(r"__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf)\w*_\d+$", master_of(inst))

        def output_of(inst):
            for pin, (direction, use) in self.masters[master_of(inst)]["pins"].items():
                if direction == "OUTPUT" and pin in pins_of[inst]:
                    return pins_of[inst][pin]
            return None

        def clock_of(inst):
            net = pins_of[inst].get("CLK")
            for _ in range(64):
                if net is None:
                    return None
                if net in driver:
                    source, _ = driver[net]
                    net = pins_of[source].get("CLK", pins_of[source].get("A"))
                    continue
                ports = [pin for pin, port_net in pins_of["PIN"].items() if port_net == net]
                return ports[0] if ports else None
            return None

        flops = {name for name, component in components.items() if re.search(r"__s?e?df\w+_\d+$", component["master"])}
        plain_flops = [name for name in flops if not re.search(r"__s(e)?df", components[name]["master"])]
        if plain_flops:
            self.fail(f"{len(plain_flops)} flops are not scan flops, {plain(plain_flops[0])} among them")
        chains = int(self.settings["SCAN_CHAINS"])
        seen = set()
        lengths = []
        sync = self.settings["SYNC_FIRST_STAGE"].replace("*", ".*").replace("[", r"\[").replace("]", r"\]")
        for index in range(chains):
            net = pins_of["PIN"].get(f"scan_in[{index}]")
            order = []
            end = None
            while net is not None and end is None:
                frontier, reached, visited = [net], [], set()
                while frontier:
                    current = frontier.pop()
                    if current in visited:
                        continue
                    visited.add(current)
                    if f"scan_out[{index}]" in pins_of["PIN"] and pins_of["PIN"][f"scan_out[{index}]"] == current:
                        reached.append(("PIN", current))
                    for inst, pin in loads[current]:
                        if pin == "SCD":
                            reached.append((inst, pin))
                        elif passes(inst) and output_of(inst):
                            frontier.append(output_of(inst))
                if len(reached) != 1:
                    self.fail(f"chain {index} splits or stops after {len(order)} flops")
                    break
                inst, _ = reached[0]
                if inst == "PIN":
                    end = order[-1] if order else None
                    break
                if inst in seen or inst in order:
                    self.fail(f"chain {index} loops at {plain(inst)}")
                    break
                order.append(inst)
                net = pins_of[inst].get("Q")
            if end is None:
                self.fail(f"chain {index} does not reach scan_out[{index}]")
                continue
            seen.update(order)
            clocks = {clock_of(inst) for inst in order}
            want = "cfg_clk" if index == chains - 1 else "clk"
            if clocks != {want}:
                self.fail(f"chain {index} has flops on {sorted(map(str, clocks))}, want {want} alone")
            if re.fullmatch(sync, plain(end)):
                self.fail(f"chain {index} ends on the synchroniser stage {plain(end)}")
            lengths.append(len(order))
        missing = flops - seen
        if missing:
            self.fail(f"{len(missing)} flops are on no chain, {plain(sorted(missing)[0])} among them")
        if len(lengths) == chains:
            pixel = lengths[:-1]
            if max(pixel) - min(pixel) > max(2, 0.02 * max(pixel)):
                self.fail(f"pixel chains are not balanced: {pixel}")
            self.notes.append(f"scan chains {lengths}")
        enable = pins_of["PIN"].get("scan_en")
        reached, frontier, visited = 0, [enable], set()
        while frontier:
            current = frontier.pop()
            if current in visited or current is None:
                continue
            visited.add(current)
            for inst, pin in loads[current]:
                if pin == "SCE" and inst in flops:
                    reached += 1
                elif passes(inst):
                    frontier.append(output_of(inst))
        if reached != len(flops):
            self.fail(f"scan_en reaches {reached} of {len(flops)} scan enables through buffers")

    def run(self):
        for step in (self.outline, self.utilization, self.keepouts, self.orientation,
                     self.pin_sides, self.layers, self.scan):
            step()
        return self.failures


# orientations as the layout scripts name them, and as DEF names them
ORIENTATIONS = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
READS_ON_TOP = ("R0", "MY")


class DerivativeCheck(Check):
    track_pin_reach = 100

    def __init__(self, settings, masters, design, arrangement):
        super().__init__(settings, masters, design)
        self.arrangement = arrangement.upper()

    def plan(self):
        rows = [(orient, float(gap), columns.split()) for orient, gap, columns in re.findall(
            r"\{\s*(\w+)\s+([\d.]+)\s+\{([^{}]*)\}\s*\}", self.settings.get(f"MACRO_ROWS_{self.arrangement}", ""))]
        store_orient = self.settings.get(f"STORE_ORIENT_{self.arrangement}")
        places = sorted(column for _, _, columns in rows for column in columns)
        if (places != sorted([str(lane) for lane in range(8)] + ["store"]) or store_orient not in ORIENTATIONS
                or any(orient not in ORIENTATIONS for orient, _, _ in rows)):
            self.fail(f"MACRO_ROWS_{self.arrangement} and STORE_ORIENT_{self.arrangement} do not place "
                      "lanes 0 to 7 and the link store once each in a known orientation")
            return None, None
        return rows, store_orient

    def orientation(self):
        rows, store_orient = self.plan()
        if rows is None:
            return
        history = self.history()
        if sorted(history) != list(range(8)):
            self.fail(f"history macros found for lanes {sorted(history)}, want 0 to 7")
            return
        pattern = self.settings["STORE_MACRO"].replace("*", ".*")
        stores = [name for name in self.macros() if re.fullmatch(pattern, plain(name))]
        if len(stores) != 1:
            self.fail(f"found {len(stores)} link stores, want one")
            return
        named = {str(lane): name for lane, name in history.items()}
        named["store"] = stores[0]
        for name in self.macros():
            if name not in named.values():
                self.fail(f"macro {plain(name)} belongs to no group of the arrangement")
        boxes = {place: self.box(name) for place, name in named.items()}

        def label(place):
            return "the link store" if place == "store" else f"lane {place}"

        def middle(values):
            return sorted(values)[len(values) // 2]

        # rows and columns where most of their macros stand
        columns = max(len(row) for _, _, row in rows)
        row_bottom = [middle([boxes[place][1] for place in row]) for _, _, row in rows]
        row_top = [middle([boxes[place][3] for place in row]) for _, _, row in rows]
        column_left = [middle([boxes[row[k]][0] for _, _, row in rows if k < len(row)]) for k in range(columns)]
        column_right = [middle([boxes[row[k]][2] for _, _, row in rows if k < len(row)]) for k in range(columns)]

        for index, (orient, _, row) in enumerate(rows):
            for column, place in enumerate(row):
                x0, y0, _, _ = boxes[place]
                if abs(x0 - column_left[column]) > 0.01:
                    other = [k for k, value in enumerate(column_left) if abs(x0 - value) <= 0.01]
                    self.fail(f"{label(place)} stands in column {other[0] + 1} from the west, the arrangement has "
                              f"column {column + 1}" if other else
                              f"{label(place)} is not in line with column {column + 1} from the west")
                if abs(y0 - row_bottom[index]) > 0.01:
                    other = [k for k, value in enumerate(row_bottom) if abs(y0 - value) <= 0.01]
                    self.fail(f"{label(place)} stands in row {other[0] + 1} from the south, the arrangement has "
                              f"row {index + 1}" if other else
                              f"{label(place)} is not in line with row {index + 1} from the south")
                want = ORIENTATIONS[store_orient if place == "store" else orient]
                found = self.design["components"][named[place]]["orient"]
                if found != want:
                    kind = f"link store {named[place]}" if place == "store" else f"history macro of lane {place}"
                    self.fail(f"{kind} is {found}, the plan has {want}")
                self.top_edge(label(place), boxes[place])

        core = self.core() or tuple(self.um(value) for value in self.design["die"])
        below = core[1]
        heights = []
        for index, (_, gap, _) in enumerate(rows):
            heights.append(row_bottom[index] - below)
            self.channel(f"channel below row {index + 1}", heights[-1], gap)
            below = row_top[index]
        self.channel("west channel", column_left[0] - core[0], float(self.settings["WEST_CHANNEL"]))
        for column in range(1, columns):
            self.channel(f"column channel {column}", column_left[column] - column_right[column - 1],
                         float(self.settings["COLUMN_CHANNEL"]))
        self.notes.append(f"arrangement {self.arrangement.lower()}, channels below the rows "
                          f"{', '.join(f'{value:.2f}' for value in heights)} um and {core[3] - below:.2f} um "
                          "at the north edge")

        # a row reads on its top edge upright or mirrored about y, and on its bottom edge otherwise
        self.read_channels = {}
        for orient, _, row in rows:
            for place in row:
                x0, y0, x1, y1 = boxes[place]
                beside = [box for box in boxes.values() if box[0] < x1 and x0 < box[2]]
                if orient in READS_ON_TOP:
                    low = y1
                    high = min([box[1] for box in beside if box[1] >= y1], default=core[3])
                else:
                    low = max([box[3] for box in beside if box[3] <= y0], default=core[1])
                    high = y0
                self.read_channels[place] = (low, high)
        self.store_box = boxes["store"]

    def pin_place(self, name, y):
        kind = name.split("[")[0]
        channels = getattr(self, "read_channels", None)
        if kind.startswith("px_") and channels:
            # the framing pins go with lane 4
            lane = int(re.search(r"\[(\d+)\]", name).group(1)) // 12 if kind == "px_data" else 4
            low, high = channels[str(lane)]
            if not low <= y <= high:
                self.fail(f"pixel pin {name} is not beside the read channel of lane {lane}")
        store = getattr(self, "store_box", None)
        if kind.startswith("trk_") and store:
            distance = abs(y - (store[1] + store[3]) / 2)
            if distance > self.track_pin_reach:
                self.fail(f"track pin {name} is {distance:.1f} um from the link store's mid-height, "
                          f"more than {self.track_pin_reach} um")


def check(def_text, settings, masters, arrangement=None):
    if arrangement:
        return DerivativeCheck(settings, masters, read_def(def_text), arrangement)
    return Check(settings, masters, read_def(def_text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", action="append", required=True)
    parser.add_argument("--expect-fail", metavar="FOLDER")
    parser.add_argument("--arrangement", help="macro arrangement of the compact derivative")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    masters = read_lef([settings["CELL_LEF"], settings["SRAM_LEF"]])
    text = open(arguments.def_path).read()

    if not arguments.expect_fail:
        result = check(text, settings, masters, arguments.arrangement)
        failures = result.run()
        for note in result.notes:
            print(note)
        for failure in failures:
            print(f"FAIL {failure}")
        print("floorplan check " + ("fails" if failures else "passes"))
        return 1 if failures else 0

    # each case edits the good inputs and must fail with its expected message
    status = 0
    cases = sorted(name for name in os.listdir(arguments.expect_fail) if name.endswith(".case"))
    if not cases:
        print(f"no cases in {arguments.expect_fail}")
        return 1
    for case in cases:
        expect, edits, overrides = None, [], {}
        for line in open(os.path.join(arguments.expect_fail, case)):
            if not line.strip() or line.startswith("#"):
                continue
            key, value = (part.strip() for part in line.split(":", 1))
            if key == "expect":
                expect = value
            elif key == "def":
                pattern, replacement = (part.strip() for part in value.split("=>", 1))
                edits.append((pattern, replacement))
            elif key == "setting":
                name, setting = (part.strip() for part in value.split("=", 1))
                overrides[name] = setting
        edited = text
        for pattern, replacement in edits:
            edited, count = re.subn(pattern, replacement, edited, count=1)
            if count != 1:
                print(f"{case}: the edit {pattern!r} matches nothing")
                status = 1
        failures = check(edited, {**settings, **overrides}, masters, arguments.arrangement).run()
        hits = [failure for failure in failures if expect and expect in failure]
        if hits:
            print(f"{case}: fails as expected: {hits[0]}")
        else:
            print(f"{case}: did not fail with '{expect}' (failures: {failures})")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
