#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict

from check_floorplan import plain, read_def, read_lef, section

CELL_PREFIX = "sky130_fd_sc_hd__"
PHYSICAL = re.compile(r"(fill|tap|tapvpwrvgnd|decap|diode|lpflow_decapkapwr)_\d+")
FILL_TAP = re.compile(r"(fill|tap|tapvpwrvgnd)_\d+")
TIE = re.compile(r"conb_\d+")
SPARE = re.compile(r"spare_(s|fr?)(\d+)_(\S+)")
VERSION_TIE = re.compile(r"version_tie_(\d+)")
SCAN_IN = re.compile(r"scan_in(\[\d+\])?")
SCAN_OUT = re.compile(r"scan_out(\[\d+\])?")
SCAN_ENABLE = "scan_en"
KINDS = {"s": "small", "f": "full", "fr": "full"}
REACH = {"small": 150.0, "full": 300.0}

# spare types by master and the kind of cluster whose reach they keep
SPARE_TYPES = [
    ("inverter", r"inv_\d+", "small"),
    ("nand2", r"nand2_\d+", "small"),
    ("nor2", r"nor2_\d+", "small"),
    ("and2", r"and2_\d+", "full"),
    ("or2", r"or2_\d+", "full"),
    ("a21oi", r"a21oi_\d+", "full"),
    ("o21ai", r"o21ai_\d+", "full"),
    ("mux2", r"mux2_\d+", "full"),
    ("xor2", r"xor2_\d+", "full"),
    ("xnor2", r"xnor2_\d+", "full"),
    ("buffer", r"buf_([4-9]|[1-9]\d)", "full"),
    ("flip-flop", r"sdfrtp_\d+", "full"),
]

REGIONS = [
    "register file (u_regs)",
    "filter and peak detector",
    "linker and candidate queue",
    "report (u_report)",
    "read channel",
    "write channels",
    "column strips",
    "other",
]
NAMED_REGIONS = [
    (r"u_regs\.", "register file (u_regs)"),
    (r"u_(filter|peak)\.", "filter and peak detector"),
    (r"u_(linker|cand_queue)\.", "linker and candidate queue"),
    (r"u_report\.", "report (u_report)"),
]


def base_name(master):
    return master[len(CELL_PREFIX):] if master.startswith(CELL_PREFIX) else master


def spare_type(master):
    name = base_name(master)
    for label, pattern, _ in SPARE_TYPES:
        if re.fullmatch(pattern, name):
            return label
    return None


def read_design(def_path, lef_paths):
    masters = read_lef(lef_paths)
    text = open(def_path).read()
    design = read_def(text)
    unknown = sorted({component["master"] for component in design["components"].values()} - set(masters))
    if unknown:
        sys.exit(f"{def_path}: masters without a LEF view: {', '.join(unknown[:5])}")
    return text, design, masters


def centre(design, masters, name):
    component = design["components"][name]
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    units = design["units"]
    return component["x"] / units + width / 2, component["y"] / units + height / 2


# every component falls in exactly one role: macro, physical, spare, version tie, tie or logic
def role(name, master, masters):
    if masters[master]["class"] == "BLOCK":
        return "macro"
    if PHYSICAL.fullmatch(base_name(master)):
        return "physical"
    if SPARE.fullmatch(plain(name)):
        return "spare"
    if VERSION_TIE.fullmatch(plain(name)):
        return "version tie"
    if TIE.fullmatch(base_name(master)):
        return "tie"
    return "logic"


# standard cells as the cell budget counts them: all but macros, fill and taps
def standard_cells(path, masters):
    count = 0
    inside = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                master = line.split()[2]
                if master not in masters:
                    sys.exit(f"{path}: master {master} has no LEF view")
                if masters[master]["class"] != "BLOCK" and not FILL_TAP.fullmatch(base_name(master)):
                    count += 1
    return count


def pin_nets(design, names):
    wanted = set(names)
    found = defaultdict(dict)
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst in wanted:
                found[inst][pin] = net
    return found


def signal_pins(masters, master, direction):
    return [pin for pin, (pin_direction, use) in masters[master]["pins"].items()
            if pin_direction == direction and use not in ("POWER", "GROUND")]


def find_clusters(design, masters, problems):
    clusters = {}
    for name, component in design["components"].items():
        match = SPARE.fullmatch(plain(name))
        if not match:
            continue
        key = match.group(1) + match.group(2)
        cluster = clusters.setdefault(key, {"kind": KINDS[match.group(1)], "cells": [], "tie": None})
        if match.group(3) == "tie":
            cluster["tie"] = name
            if not TIE.fullmatch(base_name(component["master"])):
                problems.append(f"tie {plain(name)} is a {component['master']}, not a tie cell")
        else:
            cluster["cells"].append(name)
            if spare_type(component["master"]) is None:
                problems.append(f"spare {plain(name)} is a {component['master']}, which is no spare type")
        if component["x"] is None:
            problems.append(f"spare {plain(name)} is not placed")
    return clusters


# inputs on the cluster's own tie nets, outputs open, and tie nets that reach nothing outside the cluster; a spare
# flip-flop that is clocked and stitched has been judged by its stitch already
def check_connections(design, masters, clusters, problems, stitched=()):
    names = [name for cluster in clusters.values() for name in cluster["cells"] + [cluster["tie"]] if name]
    nets_of = pin_nets(design, names)
    for key, cluster in sorted(clusters.items()):
        if cluster["tie"] is None:
            problems.append(f"cluster {key} has no tie cell spare_{key}_tie")
            tie_nets = set()
        else:
            tie_nets = set(nets_of[cluster["tie"]].values())
        members = set(cluster["cells"]) | {cluster["tie"]}
        for net in sorted(tie_nets):
            strangers = [f"{plain(inst)} {pin}" for inst, pin in design["nets"][net] if inst not in members]
            if strangers:
                problems.append(f"tie net {plain(net)} of cluster {key} also reaches {', '.join(strangers[:3])}")
        for name in sorted(cluster["cells"]):
            if name in stitched:
                continue
            master = design["components"][name]["master"]
            for pin in signal_pins(masters, master, "INPUT"):
                net = nets_of[name].get(pin)
                if net is None:
                    problems.append(f"spare {plain(name)} input {pin} is on no net")
                elif net not in tie_nets:
                    problems.append(f"spare {plain(name)} input {pin} is on {plain(net)}, not on a tie net of cluster {key}")
            for pin in signal_pins(masters, master, "OUTPUT"):
                net = nets_of[name].get(pin)
                if net is not None:
                    problems.append(f"spare {plain(name)} output {pin} is connected to {plain(net)}")


def clock_nets(text):
    return set(re.findall(r"^\s*-\s+(\S+)\s[^;]*?\+\s+USE\s+CLOCK\b", section(text, "NETS"), re.M))


# pins and nets of the DEF, traced through buffers and inverters
class Wiring:
    def __init__(self, design, masters, text):
        self.design = design
        self.masters = masters
        self.text = text
        self.clocks = None
        self.pins = defaultdict(dict)
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                if inst != "PIN":
                    self.pins[inst][pin] = net

    def master(self, inst):
        return self.masters[self.design["components"][inst]["master"]]

    def direction(self, inst, pin):
        return self.master(inst)["pins"].get(pin, ("INPUT", ""))[0]

    def unary(self, inst):
        master = self.design["components"][inst]["master"]
        if PHYSICAL.fullmatch(base_name(master)):
            return None
        inputs = signal_pins(self.masters, master, "INPUT")
        outputs = signal_pins(self.masters, master, "OUTPUT")
        return (inputs[0], outputs[0]) if len(inputs) == 1 and len(outputs) == 1 else None

    def scan_flop(self, inst):
        return {"SCD", "SCE"} <= set(self.master(inst)["pins"])

    # the nets back from a net through buffers and inverters, and the port or cell output that drives the last of them
    def trace_back(self, net):
        nets = []
        while net is not None and net not in nets:
            nets.append(net)
            ports = []
            driver = None
            for inst, pin in self.design["nets"].get(net, []):
                if inst == "PIN":
                    ports.append(pin)
                elif self.direction(inst, pin) == "OUTPUT":
                    driver = (inst, pin)
            if driver is None:
                return nets, ("PIN", ports[0]) if ports else None
            unary = self.unary(driver[0])
            if unary is None:
                return nets, driver
            net = self.pins[driver[0]].get(unary[0])
        return nets, None

    def source(self, net):
        return self.trace_back(net)[1]

    # a net that a change hangs off the clock tree through a new buffer may not carry the clock use itself
    def clock(self, net):
        if self.clocks is None:
            self.clocks = clock_nets(self.text)
        return any(item in self.clocks for item in self.trace_back(net)[0])

    # the ports and cell inputs that a net reaches through buffers and inverters
    def sinks(self, net):
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.design["nets"].get(current, []):
                if inst == "PIN":
                    found.append((inst, pin))
                    continue
                if PHYSICAL.fullmatch(base_name(self.design["components"][inst]["master"])) or \
                        self.direction(inst, pin) != "INPUT":
                    continue
                unary = self.unary(inst)
                if unary is None or unary[1] not in self.pins[inst]:
                    found.append((inst, pin))
                else:
                    pending.append(self.pins[inst][unary[1]])
        return sorted(found)

    def on_chain(self, point):
        if point is None:
            return False
        inst, pin = point
        if inst == "PIN":
            return bool(SCAN_IN.fullmatch(pin) or SCAN_OUT.fullmatch(pin))
        return self.scan_flop(inst) and (pin == "SCD" or self.direction(inst, pin) == "OUTPUT")

    # why a spare flip-flop that looks stitched is not, or None when it does not look stitched
    def stitch(self, name, tie_nets, cluster):
        pins = self.pins[name]
        master = self.master(name)
        clock = [pin for pin, (direction, use) in master["pins"].items() if direction == "INPUT" and use == "CLOCK"]
        if not {"SCD", "SCE", "Q"} <= set(master["pins"]) or len(clock) != 1:
            return None
        before = self.source(pins.get("SCD"))
        after = self.sinks(pins["Q"]) if "Q" in pins else []
        if not self.on_chain(before) or not any(self.on_chain(point) for point in after) or \
                not self.clock(pins.get(clock[0])):
            return None
        findings = [f"Q also drives {'port' if inst == 'PIN' else plain(inst)} {pin}"
                    for inst, pin in after if not self.on_chain((inst, pin))]
        enable = self.source(pins.get("SCE"))
        if enable != ("PIN", SCAN_ENABLE):
            findings.append(f"SCE is on {plain(pins.get('SCE', 'no net'))}, which does not come from {SCAN_ENABLE}")
        for pin in signal_pins(self.masters, self.design["components"][name]["master"], "INPUT"):
            if pin not in (clock[0], "SCD", "SCE") and pins.get(pin) not in tie_nets:
                findings.append(f"{pin} is on {plain(pins.get(pin, 'no net'))}, not on a tie net of cluster {cluster}")
        return {"before": plain(before[1] if before[0] == "PIN" else before[0]), "findings": findings}


# a spare is used once a pin leaves its cluster's tie nets or its output is on any net, and a tie once its nets reach
# beyond its cluster; a flip-flop is stitched, and counts as available, when its clock is on a clock net, its scan input
# and output only on a chain, its scan enable from its port and every other input on its cluster's tie nets
def spare_use(design, masters, clusters, text):
    wiring = Wiring(design, masters, text)
    nets_of = wiring.pins
    use = {}
    for key, cluster in clusters.items():
        tie = cluster["tie"]
        tie_nets = set(nets_of[tie].values()) if tie else set()
        members = set(cluster["cells"]) | {tie}
        for name in cluster["cells"] + ([tie] if tie else []):
            master = design["components"][name]["master"]
            pins = sorted(pin for pin, (_, kind) in masters[master]["pins"].items() if kind not in ("POWER", "GROUND"))
            nets = nets_of[name]
            stitch = None
            if name == tie:
                used = any(inst not in members for net in tie_nets for inst, _ in design["nets"][net])
                open_inputs = []
            else:
                used = any(masters[master]["pins"].get(pin, ("INPUT", ""))[0] == "OUTPUT" or net not in tie_nets
                           for pin, net in nets.items())
                open_inputs = [pin for pin in signal_pins(masters, master, "INPUT") if pin not in nets]
                if used and spare_type(master) == "flip-flop":
                    stitch = wiring.stitch(name, tie_nets, key)
            state = "stitched" if stitch and not stitch["findings"] else "used" if used else "unused"
            use[name] = {"cluster": key, "used": state == "used", "state": state, "stitch": stitch, "open": open_inputs,
                         "connections": ";".join(f"{pin}={plain(nets[pin]) if pin in nets else 'none'}" for pin in pins)}
    return use


# the layout database keeps dont_touch, and a DEF can carry it only as a component property
def check_dont_touch(text, clusters, problems, notes, stitched=()):
    block = re.search(r"^PROPERTYDEFINITIONS\b(.*?)^END\s+PROPERTYDEFINITIONS", text, re.S | re.M)
    definitions = re.findall(r"^\s*COMPONENT\s+(\S+)", block.group(1), re.M) if block else []
    properties = [name for name in definitions if re.fullmatch(r"dont_?touch", name, re.I)]
    if not properties:
        notes.append("dont_touch: the DEF defines no such component property, so it is not checked here")
        return
    marked = set()
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if match and re.search(r"\+\s+PROPERTY\s+(" + "|".join(properties) + r")\s+\"?(1|true|TRUE)\b", entry):
            marked.add(match.group(1))
    names = sorted(name for cluster in clusters.values() for name in cluster["cells"] + [cluster["tie"]]
                   if name and name not in stitched)
    missing = [plain(name) for name in names if name not in marked]
    if missing:
        problems.append(f"spare and tie cells without dont_touch: {len(missing)}, {missing[0]} among them")
    notes.append(f"dont_touch: {len(names) - len(missing)} of {len(names)} spare and tie cells carry {properties[0]}")


class Nearest:
    def __init__(self, points, size=100.0):
        self.size = size
        self.buckets = defaultdict(list)
        for point in points:
            self.buckets[self.bucket(point[0], point[1])].append(point)
        self.span = max((max(abs(i), abs(j)) for i, j in self.buckets), default=0) + 1

    def bucket(self, x, y):
        return int(x // self.size), int(y // self.size)

    def ring(self, home_i, home_j, ring):
        if ring == 0:
            yield home_i, home_j
            return
        for i in range(home_i - ring, home_i + ring + 1):
            yield i, home_j - ring
            yield i, home_j + ring
        for j in range(home_j - ring + 1, home_j + ring):
            yield home_i - ring, j
            yield home_i + ring, j

    # points are (x, y, name, cluster); a cluster may be left out, as when it is taken away
    def find(self, x, y, skip=None):
        best = (math.inf, None, None)
        if not self.buckets:
            return best
        home_i, home_j = self.bucket(x, y)
        for ring in range(0, self.span + max(abs(home_i), abs(home_j)) + 1):
            for bucket in self.ring(home_i, home_j, ring):
                for px, py, name, cluster in self.buckets.get(bucket, ()):
                    if cluster == skip:
                        continue
                    distance = math.hypot(px - x, py - y)
                    if distance < best[0]:
                        best = (distance, name, cluster)
            if best[0] <= ring * self.size:
                break
        return best


class Floorplan:
    def __init__(self, design, masters):
        units = design["units"]
        history = []
        for name, component in design["components"].items():
            if masters[component["master"]]["class"] == "BLOCK" and "u_history" in plain(name):
                master = masters[component["master"]]
                x, y = component["x"] / units, component["y"] / units
                history.append((x, y, x + master["width"], y + master["height"]))
        if len(history) != 8:
            sys.exit(f"found {len(history)} history macros, the floorplan has 8")
        self.macros = history
        self.south = (min(box[1] for box in history), min(box[3] for box in history))
        self.north = (max(box[1] for box in history), max(box[3] for box in history))
        self.west = min(box[0] for box in history)
        self.east = max(box[2] for box in history)
        self.core_bottom = min(row[1] for row in design["rows"]) / units
        self.write_depth = self.south[0] - self.core_bottom

    # the cluster's channels and strips by place, and None in the east region, where the names decide
    def region(self, x, y):
        if y <= self.north[1]:
            if x < self.west or x > self.east:
                return "column strips"
            if y < self.south[0]:
                return "write channels"
            if self.south[1] <= y <= self.north[0]:
                return "read channel"
            if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in self.macros):
                return "column strips"
            return "other"
        if self.west <= x <= self.east and y <= self.north[1] + self.write_depth:
            return "write channels"
        return None


def named_region(name):
    for pattern, label in NAMED_REGIONS:
        if re.match(pattern, plain(name)):
            return label
    return None


def measure(design, masters, clusters, problems):
    logic = []
    for name, component in design["components"].items():
        if role(name, component["master"], masters) == "logic":
            if component["x"] is None:
                problems.append(f"logic cell {plain(name)} is not placed")
                continue
            logic.append((name, *centre(design, masters, name)))
    spares = defaultdict(list)
    for key, cluster in clusters.items():
        for name in cluster["cells"]:
            label = spare_type(design["components"][name]["master"])
            if label and design["components"][name]["x"] is not None:
                spares[label].append((*centre(design, masters, name), name, key))
    return logic, spares


def reach_table(logic, spares):
    rows = []
    distances = {}
    for label, _, kind in SPARE_TYPES:
        index = Nearest(spares[label])
        worst = (-1.0, None, None)
        found = []
        for name, x, y in logic:
            distance, spare, _ = index.find(x, y)
            found.append(distance)
            if distance > worst[0]:
                worst = (distance, name, spare)
        beyond = sum(1 for distance in found if distance > REACH[kind])
        distances[label] = found
        rows.append({"type": label, "kind": kind, "reach": REACH[kind], "spares": len(spares[label]),
                     "worst": worst[0], "cell": worst[1], "spare": worst[2], "beyond": beyond})
    return rows, distances


# cells of the east region without a unit in their name (buffers of repair, top-level logic, clock cells) go with
# the nearest cell that has one, up to the small reach away
def region_table(design, masters, logic, clusters, distances, floorplan):
    table = {label: {"logic": 0, "small": 0, "full": 0, "cells": 0, "worst small": 0.0, "worst full": 0.0}
             for label in REGIONS}
    labels = [floorplan.region(x, y) for _, x, y in logic]
    east = []
    for index, (name, x, y) in enumerate(logic):
        if labels[index] is None:
            labels[index] = named_region(name)
            if labels[index]:
                east.append((x, y, name, labels[index]))
    named = Nearest(east)
    for index, (name, x, y) in enumerate(logic):
        if labels[index] is None:
            distance, _, label = named.find(x, y)
            labels[index] = label if distance <= REACH["small"] else "other"
        table[labels[index]]["logic"] += 1
        for type_label, _, kind in SPARE_TYPES:
            key = "worst " + kind
            table[labels[index]][key] = max(table[labels[index]][key], distances[type_label][index])
    for key, cluster in clusters.items():
        points = [centre(design, masters, name) for name in cluster["cells"] + [cluster["tie"]]
                  if name and design["components"][name]["x"] is not None]
        if not points:
            continue
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        label = floorplan.region(x, y)
        if label is None:
            distance, _, label = named.find(x, y)
            label = label if distance <= REACH["small"] else "other"
        cluster["centre"], cluster["region"] = (x, y), label
        table[label][cluster["kind"]] += 1
        table[label]["cells"] += len(points)
    return table


def worst(distance):
    return f"{distance:.1f}" if math.isfinite(distance) else "none"


def print_table(header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    for row in [header] + rows:
        print("  ".join(str(item).ljust(width) if index == 0 else str(item).rjust(width)
                        for index, (item, width) in enumerate(zip(row, widths))).rstrip())


def check(arguments):
    text, design, masters = read_design(arguments.def_path, arguments.lef)
    problems, notes = [], []
    clusters = find_clusters(design, masters, problems)
    stitched = set()
    if arguments.states:
        use = spare_use(design, masters, clusters, text)
        stitched = {name for name in use if use[name]["state"] == "stitched"}
        for name in sorted(use, key=plain):
            for finding in (use[name]["stitch"] or {}).get("findings", []):
                problems.append(f"spare flip-flop {plain(name)} is clocked and stitched, but {finding}")
    check_connections(design, masters, clusters, problems, stitched)
    check_dont_touch(text, clusters, problems, notes, stitched)
    del text

    floorplan = Floorplan(design, masters)
    logic, spares = measure(design, masters, clusters, problems)
    rows, distances = reach_table(logic, spares)
    print(f"design {arguments.def_path}: {len(logic)} logic cells, {len(clusters)} spare clusters" +
          (f", {len(stitched)} spare flip-flops clocked and stitched, which count as spares" if arguments.states else ""))
    print(f"history rows {floorplan.south[0]:.2f} to {floorplan.south[1]:.2f} um and {floorplan.north[0]:.2f} to "
          f"{floorplan.north[1]:.2f} um high, columns from {floorplan.west:.2f} to {floorplan.east:.2f} um, "
          f"write channels {floorplan.write_depth:.2f} um deep below the south row and above the north row")
    print()
    print_table(["type", "reach um", "spares", "worst um", "logic cell", "nearest spare", "beyond"],
                [[row["type"], f"{row['reach']:.0f}", row["spares"],
                  f"{row['worst']:.1f}" if row["spare"] else "none",
                  plain(row["cell"] or "-"), plain(row["spare"] or "-"), row["beyond"]] for row in rows])
    for row in rows:
        if not row["spares"]:
            problems.append(f"{row['type']}: no spare of this type in the design")
        elif row["beyond"]:
            problems.append(f"{row['type']}: beyond {row['reach']:.0f} um for {row['beyond']} of {len(logic)} logic cells, "
                            f"the farthest {plain(row['cell'])} at {row['worst']:.1f} um from {plain(row['spare'])}")

    table = region_table(design, masters, logic, clusters, distances, floorplan)
    print()
    print_table(["region", "logic cells", "small clusters", "full clusters", "spare cells",
                 "worst small um", "worst full um"],
                [[label, values["logic"], values["small"], values["full"], values["cells"],
                  worst(values["worst small"]), worst(values["worst full"])] for label, values in table.items()])

    kinds = Counter(cluster["kind"] for cluster in clusters.values())
    types = Counter()
    for cluster in clusters.values():
        for name in cluster["cells"]:
            types[spare_type(design["components"][name]["master"]) or "no spare type"] += 1
        if cluster["tie"]:
            types["tie"] += 1
    total = sum(types.values())
    print()
    print(f"clusters: {kinds['small']} small, {kinds['full']} full")
    print_table(["spare type", "cells"], [[label, types[label]] for label, _, _ in SPARE_TYPES + [("tie", 0, 0)]] +
                ([["no spare type", types["no spare type"]]] if types["no spare type"] else []) +
                [["total", total]])
    if arguments.start:
        if not os.path.isfile(arguments.start):
            sys.exit(f"no start DEF {arguments.start}")
        start = standard_cells(arguments.start, masters)
        print(f"spare cells {total}, {100.0 * total / start:.2f} % of the {start} standard cells of the start {arguments.start}")
    elif arguments.limit is None:
        print(f"spare cells {total}, no start given to compare with")
    else:
        start = standard_cells(arguments.def_path, masters)
        print(f"spare cells {total}, {100.0 * total / start:.2f} % of the {start} standard cells of the design")
    if arguments.limit is not None and total > arguments.limit / 100.0 * start:
        problems.append(f"spare cells: {total}, more than {arguments.limit:g} % of {start} standard cells")

    print()
    for note in notes:
        print(note)
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print(f"SPARE REACH FAIL: {len(problems)} findings")
        return 1
    print("SPARE REACH PASS")
    return 0


# reach of the spares that a metal-only change left unused, recorded and never judged
def measure_remaining(arguments):
    if not os.path.isfile(arguments.def_path):
        sys.exit(f"no DEF {arguments.def_path}")
    text, design, masters = read_design(arguments.def_path, arguments.lef)
    if not re.search(r"^END DESIGN\s*$", text, re.M):
        sys.exit(f"{arguments.def_path}: no END DESIGN, the file is cut short")
    for name in ("COMPONENTS", "NETS"):
        if not section(text, name).strip():
            sys.exit(f"{arguments.def_path}: no {name} section")

    notes = []
    clusters = find_clusters(design, masters, notes)
    if not clusters:
        sys.exit(f"{arguments.def_path}: no spare clusters")
    use = spare_use(design, masters, clusters, text)
    del text
    remaining = {key: dict(cluster, cells=[name for name in cluster["cells"] if not use[name]["used"]])
                 for key, cluster in clusters.items()}
    used = sorted((name for name in use if use[name]["used"]), key=plain)
    stitched = sorted((name for name in use if use[name]["state"] == "stitched"), key=plain)
    states = arguments.states

    floorplan = Floorplan(design, masters)
    logic, spares = measure(design, masters, remaining, notes)
    rows, distances = reach_table(logic, spares)
    used_types = Counter(spare_type(design["components"][name]["master"]) or "tie" for name in used)
    stitched_types = Counter(spare_type(design["components"][name]["master"]) for name in stitched)
    print(f"design {arguments.def_path}: {len(logic)} logic cells, {len(clusters)} spare clusters, "
          f"{len(used)} spare and tie cells used" + (f", {len(stitched)} spare flip-flops stitched" if states else ""))
    print(f"distances to the spares left unused{' or stitched' if states else ''}, measured and not judged against "
          "the reach")
    print()
    print_table(["type", "reach um", "used"] + (["stitched"] if states else []) +
                ["left", "worst um", "logic cell", "nearest spare", "beyond"],
                [[row["type"], f"{row['reach']:.0f}", used_types[row["type"]]] +
                 ([stitched_types[row["type"]]] if states else []) +
                 [row["spares"], f"{row['worst']:.1f}" if row["spare"] else "none",
                  plain(row["cell"] or "-"), plain(row["spare"] or "-"), row["beyond"]] for row in rows])

    table = region_table(design, masters, logic, remaining, distances, floorplan)
    used_regions = Counter(remaining[use[name]["cluster"]].get("region", "other") for name in used)
    stitched_regions = Counter(remaining[use[name]["cluster"]].get("region", "other") for name in stitched)
    print()
    print_table(["region", "logic cells", "small clusters", "full clusters", "spare cells", "used"] +
                (["stitched"] if states else []) + ["worst small um", "worst full um"],
                [[label, values["logic"], values["small"], values["full"], values["cells"], used_regions[label]] +
                 ([stitched_regions[label]] if states else []) +
                 [worst(values["worst small"]), worst(values["worst full"])] for label, values in table.items()])

    print()
    print(f"used: {len(used)} spare and tie cells")
    for name in used:
        label = spare_type(design["components"][name]["master"]) or "tie"
        print(f"  {plain(name)} ({label} of {use[name]['cluster']}): {use[name]['connections']}")
    if states:
        print(f"stitched: {len(stitched)} spare flip-flops")
        for name in stitched:
            print(f"  {plain(name)} (flip-flop of {use[name]['cluster']}, after {use[name]['stitch']['before']}): "
                  f"{use[name]['connections']}")
    for note in notes:
        print(f"note: {note}")
    print(f"SPARE MEASURE DONE: {sum(row['spares'] for row in rows)} spares left, {len(used)} used" +
          (f", {len(stitched)} stitched" if states else ""))
    return 0


# the small cluster whose removal leaves some logic cell farthest from a spare of one of the small types
def farthest_small_cluster(design, masters, clusters):
    problems = []
    logic, spares = measure(design, masters, clusters, problems)
    after = defaultdict(float)
    for label, _, kind in SPARE_TYPES:
        if kind != "small":
            continue
        index = Nearest(spares[label])
        for name, x, y in logic:
            _, _, cluster = index.find(x, y)
            if cluster is not None and clusters[cluster]["kind"] == "small":
                distance, _, _ = index.find(x, y, skip=cluster)
                after[cluster] = max(after[cluster], distance)
    if not after:
        sys.exit("no small cluster to remove")
    key = max(sorted(after), key=lambda item: after[item])
    return key, after[key]


def remove_components(text, names):
    gone = set(names)
    lines = text.split("\n")
    output = []
    part = None
    entry = []
    removed_nets = 0
    for line in lines:
        word = line.split(maxsplit=1)[0] if line.strip() else ""
        if word in ("COMPONENTS", "NETS") and line.rstrip().endswith(";"):
            part = word
            output.append(line)
            continue
        if word == "END" and line.split()[1:2] == [part]:
            part = None
            output.append(line)
            continue
        if part is None:
            output.append(line)
            continue
        entry.append(line)
        if not line.rstrip().endswith(";"):
            continue
        block = "\n".join(entry)
        entry = []
        match = re.match(r"\s*-\s+(\S+)", block)
        if part == "COMPONENTS" and match and match.group(1) in gone:
            continue
        if part == "NETS" and match:
            cut = block.find("+")
            cut = cut if cut >= 0 else block.rindex(";")
            head, rest = block[:cut], block[cut:]
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            kept = [pin for pin in pins if pin[0] not in gone]
            if len(kept) != len(pins):
                if not kept:
                    removed_nets += 1
                    continue
                for inst, pin in pins:
                    if inst in gone:
                        head = re.sub(r"\(\s*" + re.escape(inst) + r"\s+" + re.escape(pin) + r"\s*\)\s*", "", head, count=1)
                block = head + rest
        output.append(block)
    edited = "\n".join(output)
    edited = re.sub(r"^COMPONENTS (\d+) ;", lambda m: f"COMPONENTS {int(m.group(1)) - len(gone)} ;", edited,
                    count=1, flags=re.M)
    edited = re.sub(r"^NETS (\d+) ;", lambda m: f"NETS {int(m.group(1)) - removed_nets} ;", edited,
                    count=1, flags=re.M)
    return edited


# a case edits a copy of the DEF: "remove: small" takes out the small cluster chosen above with its tie, "remove: NAME"
# one cell, and "def: PATTERN => REPLACEMENT" makes one regular-expression edit, in which {stitched} stands for the first
# stitched spare flip-flop
def case(arguments):
    text, design, masters = read_design(arguments.def_path, arguments.lef)
    edits = []
    for line in open(arguments.case):
        if not line.strip() or line.startswith("#"):
            continue
        key, value = (part.strip() for part in line.split(":", 1))
        if key in ("remove", "def"):
            edits.append((key, value))
        elif key not in ("expect", "check"):
            sys.exit(f"{arguments.case}: unknown line '{line.strip()}'")
    if not edits:
        sys.exit(f"{arguments.case}: no edit")
    if any("{stitched}" in value for _, value in edits):
        clusters = find_clusters(design, masters, [])
        use = spare_use(design, masters, clusters, text)
        stitched = sorted(plain(name) for name in use if use[name]["state"] == "stitched")
        if not stitched:
            sys.exit(f"{arguments.case}: {arguments.def_path} has no stitched spare flip-flop")
        print(f"stitched spare flip-flop: {stitched[0]}")
        edits = [(key, value.replace("{stitched}", stitched[0])) for key, value in edits]
    for key, value in edits:
        if key == "remove" and value == "small":
            clusters = find_clusters(design, masters, [])
            chosen, distance = farthest_small_cluster(design, masters, clusters)
            names = clusters[chosen]["cells"] + ([clusters[chosen]["tie"]] if clusters[chosen]["tie"] else [])
            print(f"removed cluster {chosen}: {len(names)} cells, which leaves a logic cell {distance:.1f} um "
                  f"from a spare of a small type")
            text = remove_components(text, names)
        elif key == "remove":
            if value not in design["components"]:
                sys.exit(f"{arguments.case}: no cell {value} in {arguments.def_path}")
            print(f"removed cell {value}")
            text = remove_components(text, [value])
        else:
            pattern, replacement = (part.strip() for part in value.split("=>", 1))
            text, count = re.subn(pattern, replacement, text, count=1)
            if count != 1:
                sys.exit(f"{arguments.case}: the edit {pattern!r} matches nothing")
            print(f"edited: {pattern}")
    with open(arguments.output, "w") as output:
        output.write(text)
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    checking = commands.add_parser("check")
    checking.add_argument("--def", dest="def_path", required=True)
    checking.add_argument("--lef", action="append", required=True)
    checking.add_argument("--start", metavar="DEF")
    checking.add_argument("--states", action="store_true",
                          help="count spare flip-flops that are clocked and stitched as spares, and judge their stitch")
    checking.add_argument("--limit", type=float, metavar="PERCENT",
                          help="spare cells allowed, in percent of the standard cells of the start, or of the design")
    editing = commands.add_parser("case")
    editing.add_argument("--def", dest="def_path", required=True)
    editing.add_argument("--lef", action="append", required=True)
    editing.add_argument("--case", required=True)
    editing.add_argument("--output", required=True)
    measuring = commands.add_parser("measure")
    measuring.add_argument("--def", dest="def_path", required=True)
    measuring.add_argument("--lef", action="append", required=True)
    measuring.add_argument("--states", action="store_true", help="show the stitched spare flip-flops beside the used")
    arguments = parser.parse_args()
    if arguments.command == "measure":
        # an input that can't be read is the only failure, and it must reach the log as one
        try:
            return measure_remaining(arguments)
        except (SystemExit, OSError) as error:
            if isinstance(error, SystemExit) and not isinstance(error.code, str):
                raise
            print(f"FAIL {error.code if isinstance(error, SystemExit) else error}")
            print("SPARE MEASURE FAIL: the input could not be read")
            return 1
    return check(arguments) if arguments.command == "check" else case(arguments)


if __name__ == "__main__":
    sys.exit(main())
