#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import shutil
import sys
from collections import defaultdict

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
CLOCKS = ["clk", "cfg_clk"]
SINK_HEADER = ["pin", "clock", "net", "arrival_ns"]
TREE_HEADER = ["net", "clock", "driver", "cell", "parent"]
NET_HEADER = ["net", "rise_ns", "fall_ns"]
SIDES = ["before", "after"]
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
BUCKET = 5000


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_rows(path, header):
    if not os.path.isfile(path):
        raise Failure(f"no file {path}")
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != header:
        raise Failure(f"{path}:1: header is not {','.join(header)}")
    return list(enumerate(rows[1:], 2))


def read_sinks(path):
    sinks = {}
    for number, row in read_rows(path, SINK_HEADER):
        try:
            pin, clock, net, arrival = row
            arrival = float(arrival)
        except ValueError:
            raise Failure(f"{path}:{number}: unparsed line: {','.join(row)}")
        if not pin or not net or clock not in CLOCKS or not math.isfinite(arrival):
            raise Failure(f"{path}:{number}: unparsed line: {','.join(row)}")
        if pin in sinks:
            raise Failure(f"{path}:{number}: sink {pin} listed twice")
        sinks[pin] = (clock, plain(net), arrival)
    if not sinks:
        raise Failure(f"{path}: no sinks")
    return sinks


def read_tree(path):
    tree = {}
    for number, row in read_rows(path, TREE_HEADER):
        if len(row) != 5 or not row[0] or row[1] not in CLOCKS or not row[3] or (not row[4] and row[0] != row[1]):
            raise Failure(f"{path}:{number}: unparsed line: {','.join(row)}")
        tree[plain(row[0])] = (row[1], row[2], plain(row[4]), row[3])
    for net, (_, _, parent, _) in tree.items():
        if parent and parent not in tree:
            raise Failure(f"{path}: clock net {net} hangs from {parent}, which is not in the tree")
    return tree


def read_trees(folder, corners):
    trees = [read_tree(os.path.join(folder, f"tree_{corner}.csv")) for corner in corners]
    for corner, tree in zip(corners[1:], trees[1:]):
        if tree != trees[0]:
            raise Failure(f"{folder}: the clock tree of {corner} is not that of {corners[0]}")
    return trees[0]


def read_net_arrivals(path, tree):
    arrivals = {}
    for number, row in read_rows(path, NET_HEADER):
        try:
            net, rise, fall = row
            arrivals[plain(net)] = {"rise": float(rise), "fall": float(fall)}
        except ValueError:
            raise Failure(f"{path}:{number}: unparsed line: {','.join(row)}")
    if arrivals.keys() != tree.keys():
        raise Failure(f"{path}: the nets are not those of the clock tree")
    return arrivals


def read_side(folder, corners):
    side = {corner: read_sinks(os.path.join(folder, f"sinks_{corner}.csv")) for corner in corners}
    first = side[corners[0]]
    for corner in corners[1:]:
        if side[corner].keys() != first.keys():
            raise Failure(f"{folder}: the sinks of {corner} are not those of {corners[0]}")
        for pin, (clock, net, _) in side[corner].items():
            if first[pin][:2] != (clock, net):
                raise Failure(f"{folder}: {pin} has clock {clock} and net {net} at {corner}, "
                              f"{first[pin][0]} and {first[pin][1]} at {corners[0]}")
    return side


def path_nets(tree, net):
    nets = []
    while net:
        if net in nets:
            raise Failure(f"clock tree loops at {net}")
        nets.append(net)
        net = tree[net][2]
    return nets[::-1]


def signed(value):
    return "" if value is None else f"{value:+.4f}"


def number(value):
    return "" if value is None else f"{value:.4f}"


# comparison
def compare(sides, corners):
    pins = sorted(set(sides["before"][corners[0]]) | set(sides["after"][corners[0]]))
    table = {}
    for pin in pins:
        owner = "after" if pin in sides["after"][corners[0]] else "before"
        clock, net, _ = sides[owner][corners[0]][pin]
        arrivals = {}
        for corner in corners:
            before = sides["before"][corner].get(pin)
            after = sides["after"][corner].get(pin)
            arrivals[corner] = (before and before[2], after and after[2])
        status = "both" if pin in sides["before"][corners[0]] and pin in sides["after"][corners[0]] else \
            ("added" if owner == "after" else "removed")
        table[pin] = {"clock": clock, "net": net, "status": status, "arrivals": arrivals}
    return table


def difference(entry, corner):
    before, after = entry["arrivals"][corner]
    return None if before is None or after is None else after - before


def write_table(path, table, pins, corners, listed=None):
    with open(path, "w", newline="") as handle:
        output = csv.writer(handle)
        head = ["pin", "clock", "net", "status"]
        for corner in corners:
            head += [f"{corner}_before_ns", f"{corner}_after_ns", f"{corner}_change_ns"]
        output.writerow((["listed_net"] if listed else []) + head)
        for key in pins:
            pin = key[1] if listed else key
            entry = table[pin]
            row = [pin, entry["clock"], entry["net"], entry["status"]]
            for corner in corners:
                before, after = entry["arrivals"][corner]
                row += [number(before), number(after), signed(difference(entry, corner))]
            output.writerow(([key[0]] if listed else []) + row)


def summary(sides, corners, out):
    print("least and most late arrival of the rising edge, ns", file=out)
    print(f"{'corner':14} {'clock':8} {'side':7} {'sinks':>6} {'least':>8} {'most':>8} {'skew':>8}  latest sink", file=out)
    for corner in corners:
        for clock in CLOCKS:
            figures = {}
            for side in SIDES:
                values = [(arrival, pin) for pin, (owner, _, arrival) in sides[side][corner].items() if owner == clock]
                if not values:
                    raise Failure(f"no sinks of {clock} at {corner} on the {side} side")
                least, most = min(values), max(values)
                figures[side] = (least[0], most[0], most[0] - least[0])
                print(f"{corner:14} {clock:8} {side:7} {len(values):6d} {least[0]:8.4f} {most[0]:8.4f} "
                      f"{most[0] - least[0]:8.4f}  {most[1]}", file=out)
            change = [after - before for before, after in zip(figures["before"], figures["after"])]
            print(f"{corner:14} {clock:8} {'change':7} {'':6} {change[0]:+8.4f} {change[1]:+8.4f} {change[2]:+8.4f}", file=out)
    print(file=out)


def moved(table, corners, corner, count, out):
    ranked = sorted((pin for pin, entry in table.items() if entry["status"] == "both"),
                    key=lambda pin: (-abs(difference(table[pin], corner)), pin))
    print(f"the {count} sinks that moved most at {corner}, change after less before in ns", file=out)
    print(" ".join([f"{name[:2] + ' change':>10}" for name in corners]) + f"  {'clock':8} {'clock net':36} sink", file=out)
    for pin in ranked[:count]:
        entry = table[pin]
        print(" ".join(f"{difference(entry, name):+10.4f}" for name in corners) +
              f"  {entry['clock']:8} {entry['net']:36} {pin}", file=out)
    print(file=out)

    by_net = defaultdict(list)
    for pin in ranked:
        by_net[table[pin]["net"]].append(difference(table[pin], corner))
    nets = sorted(by_net, key=lambda net: (-max(abs(value) for value in by_net[net]), net))
    print(f"the {count} clock nets whose sinks moved most at {corner}, ns", file=out)
    print(f"{'clock net':36} {'sinks':>6} {'least':>8} {'most':>8}", file=out)
    for net in nets[:count]:
        print(f"{net:36} {len(by_net[net]):6d} {min(by_net[net]):+8.4f} {max(by_net[net]):+8.4f}", file=out)
    print(file=out)
    return ranked


def one_side(table, corners, out):
    for status in ("added", "removed"):
        pins = [pin for pin, entry in table.items() if entry["status"] == status]
        print(f"sinks {status}: {len(pins)}", file=out)
        for pin in pins:
            side = 1 if status == "added" else 0
            values = " ".join(f"{table[pin]['arrivals'][corner][side]:.4f}" for corner in corners)
            print(f"  {pin} {table[pin]['clock']} {table[pin]['net']} {values}", file=out)
    print(file=out)


def read_names(path):
    if not os.path.isfile(path):
        raise Failure(f"no net list {path}")
    names = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if line:
                names.extend(plain(name) for name in line.split())
    if not names:
        raise Failure(f"{path}: no net names")
    return names


# sinks below each listed net, by the tree of the side that has the sink
def listed_sinks(table, names, trees):
    paths = {}
    for pin, entry in table.items():
        tree = trees["after" if entry["status"] != "removed" else "before"]
        if entry["net"] not in tree:
            raise Failure(f"sink {pin}: its net {entry['net']} is not in the clock tree")
        paths[pin] = set(path_nets(tree, entry["net"]))
    rows = []
    for name in names:
        if name not in trees["before"] and name not in trees["after"]:
            raise Failure(f"{name} is no clock net of either side")
        rows.extend((name, pin) for pin in sorted(paths) if name in paths[pin])
    return rows


def listed(table, rows, corners, out):
    print("sinks of the listed clock nets, late rise arrival in ns", file=out)
    print(f"{'listed net':36} " + " ".join(f"{corner[:2] + ' before':>10} {corner[:2] + ' after':>10} {'change':>8}"
                                            for corner in corners) + "  sink", file=out)
    for name, pin in rows:
        entry = table[pin]
        cells = []
        for corner in corners:
            before, after = entry["arrivals"][corner]
            cells.append(f"{number(before):>10} {number(after):>10} {signed(difference(entry, corner)):>8}")
        print(f"{name:36} " + " ".join(cells) + f"  {pin}" + ("" if entry["status"] == "both" else f" ({entry['status']})"),
              file=out)
    print(file=out)


# layout views
def read_tech(path):
    if not os.path.isfile(path):
        raise Failure(f"no technology LEF {path}")
    layers, widths, vias = [], {}, {}
    layer, via, kind = None, None, None
    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER" and via is None:
                layer, kind = words[1], None
            elif words[0] == "TYPE" and layer:
                kind = words[1]
                if kind == "ROUTING":
                    layers.append(layer)
            elif words[0] == "WIDTH" and layer and kind == "ROUTING" and layer not in widths:
                widths[layer] = float(words[1])
            elif words[0] == "VIA" and len(words) >= 2:
                via, layer = words[1], None
                vias[via] = []
            elif via and words[0] == "LAYER":
                layer = words[1]
            elif via and words[0] == "RECT" and layer in layers:
                vias[via].append((layer, *(float(value) for value in words[1:5])))
            elif words[0] == "END" and via and len(words) > 1 and words[1] == via:
                via, layer = None, None
            elif words[0] == "END" and layer and len(words) > 1 and words[1] == layer:
                layer = None
    if not layers:
        raise Failure(f"{path}: no routing layers")
    return layers, widths, vias


class Layout:
    def __init__(self, path, tech):
        self.path = path
        self.layers, widths, vias = tech
        self.units = None
        self.widths = {}
        self.rules = defaultdict(dict)
        self.spacings = defaultdict(dict)
        self.vias = {}
        self.nets = {}
        self.headers = {}
        if not os.path.isfile(path):
            raise Failure(f"no DEF {path}")
        with open(path) as handle:
            self.read(handle)
        if not self.units:
            raise Failure(f"{path}: no UNITS DISTANCE MICRONS")
        for layer, width in widths.items():
            self.widths[layer] = round(width * self.units)
        for name, rects in vias.items():
            self.vias.setdefault(name, [(layer, *(round(value * self.units) for value in box)) for layer, *box in rects])

    def statements(self, handle, end):
        text = []
        for line in handle:
            if line.startswith(end):
                return
            text.append(line.strip())
            if line.rstrip().endswith(";"):
                yield " ".join(text)
                text = []
        raise Failure(f"{self.path}: no {end}")

    def read(self, handle):
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                self.units = int(words[3])
            elif words[0] == "NONDEFAULTRULES":
                for entry in self.statements(handle, "END NONDEFAULTRULES"):
                    name = entry.split()[1]
                    for layer, width, spacing in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)(?: SPACING (\d+))?", entry):
                        self.rules[name][layer] = int(width)
                        if spacing:
                            self.spacings[name][layer] = int(spacing)
            elif words[0] == "VIAS":
                for entry in self.statements(handle, "END VIAS"):
                    self.def_via(entry)
            elif words[0] == "NETS":
                for entry in self.statements(handle, "END NETS"):
                    match = re.search(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b", entry)
                    head, wiring = (entry[:match.start()], entry[match.start() + 2:]) if match else (entry, "")
                    name = plain(head.split()[1])
                    self.headers[name] = head
                    self.nets[name] = " ".join(wiring.rstrip(";").split())
                return
        raise Failure(f"{self.path}: no NETS section")

    def def_via(self, entry):
        name = entry.split()[1]
        rects = [(layer, int(a), int(b), int(c), int(d)) for layer, a, b, c, d in
                 re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)]
        rule = re.search(r"\+ CUTSIZE (\d+) (\d+)\s+\+ LAYERS (\S+) \S+ (\S+)\s+\+ CUTSPACING (\d+) (\d+)\s+"
                         r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)(?:\s+\+ ROWCOL (\d+) (\d+))?", entry)
        if rule:
            cut_x, cut_y, bottom, top, space_x, space_y, bottom_x, bottom_y, top_x, top_y, rows, columns = rule.groups()
            rows, columns = int(rows or 1), int(columns or 1)
            half_x = (columns * int(cut_x) + (columns - 1) * int(space_x)) / 2
            half_y = (rows * int(cut_y) + (rows - 1) * int(space_y)) / 2
            origin = re.search(r"\+ ORIGIN (-?\d+) (-?\d+)", entry)
            shift_x, shift_y = (int(origin.group(1)), int(origin.group(2))) if origin else (0, 0)
            for layer, extra_x, extra_y in ((bottom, bottom_x, bottom_y), (top, top_x, top_y)):
                rects.append((layer, shift_x - half_x - int(extra_x), shift_y - half_y - int(extra_y),
                              shift_x + half_x + int(extra_x), shift_y + half_y + int(extra_y)))
        self.vias[name] = rects

    def rule_spacing(self, name, layer):
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", self.headers.get(name, ""))
        return self.spacings[rule.group(1)].get(layer) if rule else None

    # wires and via pads of a net as (layer, x1, y1, x2, y2) in database units
    def rects(self, name):
        text = self.nets.get(name, "")
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", self.headers.get(name, ""))
        widths = dict(self.widths, **self.rules[rule.group(1)]) if rule else self.widths
        tokens = text.replace("(", " ( ").replace(")", " ) ").split()
        rects = []
        layer, width, last = None, 0, None
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
                layer, last = tokens[index + 1], None
                if layer not in self.widths:
                    raise Failure(f"{self.path}: net {name} has a wire on {layer}, no routing layer")
                width = widths.get(layer, self.widths[layer])
                index += 2
            elif token == "TAPER":
                width = self.widths[layer]
                index += 1
            elif token == "TAPERRULE":
                width = self.rules[tokens[index + 1]].get(layer, self.widths[layer])
                index += 2
            elif token in ("STYLE", "MASK"):
                index += 2
            elif token == "+":
                break
            elif token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if len(values) not in (2, 3):
                    raise Failure(f"{self.path}: net {name}: unparsed point {' '.join(values)}")
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = width // 2 if len(values) == 2 else int(values[2])
                if last is not None:
                    rects.append(self.wire(layer, last, (x, y, extension), width))
                last = (x, y, extension)
                index = close + 1
            elif token == "RECT":
                close = tokens.index(")", index)
                left, bottom, right, top = (int(value) for value in tokens[index + 2:close])
                rects.append((layer, last[0] + left, last[1] + bottom, last[0] + right, last[1] + top))
                index = close + 1
            elif token == "VIRTUAL":
                close = tokens.index(")", index)
                x, y = tokens[index + 2:close]
                last = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y), width // 2)
                index = close + 1
            elif token in self.vias:
                for via_layer, left, bottom, right, top in self.vias[token]:
                    rects.append((via_layer, last[0] + left, last[1] + bottom, last[0] + right, last[1] + top))
                index += 1
            elif token in ORIENTATIONS:
                index += 1
            else:
                raise Failure(f"{self.path}: net {name}: unparsed routing word {token}")
        return rects

    @staticmethod
    def wire(layer, start, end, width):
        half = width / 2
        (x1, y1, e1), (x2, y2, e2) = sorted([start, end])
        if y1 == y2:
            return (layer, x1 - e1, y1 - half, x2 + e2, y2 + half)
        if x1 == x2:
            return (layer, x1 - half, y1 - e1, x2 + half, y2 + e2)
        raise Failure(f"diagonal wire on {layer} from {start[:2]} to {end[:2]}")


def buckets(rect):
    _, x1, y1, x2, y2 = rect
    for x in range(int(x1 // BUCKET), int(x2 // BUCKET) + 1):
        for y in range(int(y1 // BUCKET), int(y2 // BUCKET) + 1):
            yield x, y


def gap(first, second):
    dx = max(second[1] - first[3], first[1] - second[3], 0)
    dy = max(second[2] - first[4], first[2] - second[4], 0)
    return dx, dy


# signal wires within reach of the clock wires: same layer within the distance, or overlapping one layer up or down
def neighbours(layout, clock_nets, signal_nets, before, distance):
    order = {layer: index for index, layer in enumerate(layout.layers)}
    index = defaultdict(list)
    for net in clock_nets:
        for rect in layout.rects(net):
            for key in buckets((None, rect[1] - distance, rect[2] - distance, rect[3] + distance, rect[4] + distance)):
                index[(rect[0],) + key].append((net, rect))
    hits = {}
    for net in signal_nets:
        old = set(before.rects(net)) if net in before.nets else set()
        for rect in layout.rects(net):
            seen = set()
            for layer in layout.layers:
                step = abs(order[layer] - order[rect[0]])
                if step > 1:
                    continue
                for key in buckets(rect):
                    for clock_net, wire in index.get((layer,) + key, []):
                        if (clock_net, wire) in seen:
                            continue
                        seen.add((clock_net, wire))
                        dx, dy = gap(rect, wire)
                        if step == 0 and math.hypot(dx, dy) <= distance:
                            if dx > 0 and dy == 0:
                                run = min(rect[4], wire[4]) - max(rect[2], wire[2])
                            elif dy > 0 and dx == 0:
                                run = min(rect[3], wire[3]) - max(rect[1], wire[1])
                            else:
                                run = 0
                            relation, spacing = "beside", math.hypot(dx, dy)
                        elif step == 1 and dx == 0 and dy == 0 and min(rect[3], wire[3]) > max(rect[1], wire[1]) \
                                and min(rect[4], wire[4]) > max(rect[2], wire[2]):
                            run = max(min(rect[3], wire[3]) - max(rect[1], wire[1]), min(rect[4], wire[4]) - max(rect[2], wire[2]))
                            relation = "over" if order[rect[0]] > order[layer] else "under"
                            spacing = 0
                        else:
                            continue
                        place = ((max(rect[1], wire[1]) + min(rect[3], wire[3])) / 2,
                                 (max(rect[2], wire[2]) + min(rect[4], wire[4])) / 2)
                        key_hit = (net, rect[0], clock_net, layer, relation)
                        entry = hits.setdefault(key_hit, {"run": 0, "gap": spacing, "place": place, "longest": -1, "new": False})
                        entry["run"] += run
                        entry["gap"] = min(entry["gap"], spacing)
                        entry["new"] = entry["new"] or rect not in old
                        if run > entry["longest"]:
                            entry["longest"], entry["place"] = run, place
    return hits


# coupling and total capacitance of the named nets in a SPEF
def read_spef(path, wanted):
    if not os.path.isfile(path):
        raise Failure(f"no SPEF {path}")
    names, owner, totals = {}, {}, {}
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*"):
                words = line.split()
                if words[0] == "*NAME_MAP":
                    section = "map"
                elif words[0] == "*D_NET":
                    section = None
                    net = words[1]
                    totals[net] = float(words[2])
                elif words[0] in ("*CONN", "*CAP", "*RES", "*END"):
                    section = words[0]
                elif section == "map" and len(words) == 2:
                    names[words[0]] = plain(words[1])
                elif section == "*CONN" and words[0] in ("*I", "*P"):
                    owner[words[1]] = net
    if not totals:
        raise Failure(f"{path}: no *D_NET")
    ids = {name: key for key, name in names.items() if key in totals}
    missing = [name for name in wanted if name not in ids or ids[name] not in totals]
    if missing:
        raise Failure(f"{path}: no *D_NET for {' '.join(missing[:5])}")
    targets = {ids[name] for name in wanted}
    coupling = defaultdict(lambda: defaultdict(float))
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*"):
                section = line.split()[0]
                continue
            if section != "*CAP":
                continue
            words = line.split()
            if len(words) != 4:
                continue
            first = owner.get(words[1], words[1].split(":")[0])
            second = owner.get(words[2], words[2].split(":")[0])
            if first == second:
                continue
            if first in targets:
                coupling[names[first]][names.get(second, second)] += float(words[3])
            if second in targets:
                coupling[names[second]][names.get(first, first)] += float(words[3])
    return {name: (totals[ids[name]], coupling[name]) for name in wanted}


def trace(arguments, table, ranked, trees, out):
    corner = arguments.corner
    sinks = ranked[:arguments.trace]
    latest = []
    for clock in CLOCKS:
        pins = [pin for pin in ranked if table[pin]["clock"] == clock]
        if not pins:
            continue
        last = max(pins, key=lambda pin: (table[pin]["arrivals"][corner][1], pin))
        latest.append(last)
        if last not in sinks:
            sinks.append(last)
    tree = trees["after"]
    paths = {}
    for pin in sinks:
        if table[pin]["net"] not in tree:
            raise Failure(f"sink {pin}: its net {table[pin]['net']} is not in the clock tree of the after side")
        paths[pin] = path_nets(tree, table[pin]["net"])
    clock_nets = []
    for pin in sinks:
        clock_nets.extend(net for net in paths[pin] if net not in clock_nets)

    technology = read_tech(arguments.tech_lef)
    before = Layout(arguments.before_def, technology)
    after = Layout(arguments.after_def, technology)
    clock_all = set(trees["before"]) | set(trees["after"])
    if arguments.changed_nets:
        changed = [name for name in read_names(arguments.changed_nets) if name not in clock_all]
        absent = [name for name in changed if name not in after.nets]
        changed = [name for name in changed if name in after.nets]
        source = f"listed in {arguments.changed_nets}"
    else:
        changed = sorted(name for name, text in after.nets.items()
                         if name not in clock_all and before.nets.get(name) != text)
        absent = sorted(name for name in before.nets if name not in after.nets and name not in clock_all)
        source = f"whose routing differs between {arguments.before_def} and {arguments.after_def}"
    print(f"trace at {corner} of the {arguments.trace} sinks that moved most and the latest sink of each clock", file=out)
    print(file=out)
    print("clock nets from the port, after side", file=out)
    for pin in sinks:
        before_at, after_at = table[pin]["arrivals"][corner]
        print(f"{before_at:.4f} to {after_at:.4f} ns ({signed(difference(table[pin], corner))}) {pin}"
              + (" (latest of its clock)" if pin in latest else ""), file=out)
        print("    " + " > ".join(paths[pin]), file=out)
    print(file=out)

    stages(arguments, table, sinks, paths, trees, out)

    for net in clock_nets:
        if net not in before.nets or net not in after.nets:
            raise Failure(f"clock net {net} is missing from one of the DEFs")
    moved_clock = [net for net in clock_nets if before.nets[net] != after.nets[net]]
    print(f"clock nets on these paths: {len(clock_nets)}, with routing that differs: {len(moved_clock)}"
          + (f" ({' '.join(moved_clock)})" if moved_clock else ""), file=out)
    print(f"signal nets {source}: {len(changed)}, and {len(absent)} absent from the after side", file=out)
    print(file=out)

    hits = neighbours(after, clock_nets, changed, before, arguments.distance * after.units)
    units = after.units
    spef = None
    if arguments.before_spef and arguments.after_spef:
        spef = {side: read_spef(path, clock_nets) for side, path in
                (("before", arguments.before_spef), ("after", arguments.after_spef))}

    def coupling(clock_net, net):
        return (spef["after"][clock_net][1].get(net, 0.0) - spef["before"][clock_net][1].get(net, 0.0)) * 1000

    print(f"changed signal nets beside these clock wires (same layer within {arguments.distance:g} um edge to edge, "
          f"or overlapping on the next routing layer), with the spacing of the clock net's rule", file=out)
    if spef:
        print("with the change of the pair's coupling capacitance in the parasitics, fF", file=out)
    print(f"{'signal net':40} {'layer':6} {'where':7} {'clock net':36} {'layer':6} {'gap um':>7} {'run um':>7} "
          f"{'rule um':>7} {'x um':>9} {'y um':>9} {'wire':9}" + (f" {'coupling':>8}" if spef else ""), file=out)
    rows = sorted(hits.items(), key=lambda item: (clock_nets.index(item[0][2]), -item[1]["run"], item[0]))
    for (net, layer, clock_net, clock_layer, relation), entry in rows:
        spacing = after.rule_spacing(clock_net, clock_layer) if relation == "beside" else None
        print(f"{net:40} {layer:6} {relation:7} {clock_net:36} {clock_layer:6} {entry['gap'] / units:7.3f} "
              f"{entry['run'] / units:7.2f} {'-' if spacing is None else f'{spacing / units:.3f}':>7} {entry['place'][0] / units:9.2f} {entry['place'][1] / units:9.2f} "
              f"{'new' if entry['new'] else 'as before':9}" + (f" {coupling(clock_net, net):+8.2f}" if spef else ""), file=out)
    if not rows:
        print("none", file=out)
    print(file=out)

    if spef:
        neighbour_nets = {(key[2], key[0]) for key in hits}
        changed_set = set(changed)
        print(f"capacitance of the clock nets on these paths at {corner}, fF", file=out)
        print(f"{'clock net':36} {'before':>8} {'after':>8} {'change':>8} {'to changed nets':>16}  largest coupling to a changed net",
              file=out)
        for net in clock_nets:
            total_before, coupled_before = spef["before"][net]
            total_after, coupled_after = spef["after"][net]
            to_changed = {other: coupled_after.get(other, 0.0) - coupled_before.get(other, 0.0)
                          for other in set(coupled_after) | set(coupled_before) if other in changed_set}
            largest = sorted(to_changed.items(), key=lambda item: (-abs(item[1]), item[0]))[:3]
            text = ", ".join(f"{other} {value * 1000:+.2f}{' (beside)' if (net, other) in neighbour_nets else ''}"
                             for other, value in largest)
            print(f"{net:36} {total_before * 1000:8.2f} {total_after * 1000:8.2f} {(total_after - total_before) * 1000:+8.2f} "
                  f"{sum(to_changed.values()) * 1000:+16.2f}  {text}", file=out)
        print(file=out)


# arrival at each driver on the way to a sink, with the edge that becomes the sink's rising edge
def stages(arguments, table, sinks, paths, trees, out):
    corner = arguments.corner
    arrivals = {side: read_net_arrivals(os.path.join(getattr(arguments, side), f"nets_{corner}.csv"), trees[side])
                for side in SIDES}
    tree = trees["after"]
    done = set()
    print(f"late arrival at the output of each driver on the paths at {corner}, ns", file=out)
    for pin in sinks:
        net = table[pin]["net"]
        if net in done:
            continue
        done.add(net)
        edge = "rise"
        rows = []
        for name in reversed(paths[pin]):
            at = [arrivals[side][name][edge] if name in arrivals[side] else None for side in SIDES]
            rows.append((name, tree[name][3], edge, at))
            if "inv" in tree[name][3]:
                edge = "fall" if edge == "rise" else "rise"
        rows.reverse()
        print(f"{'clock net':36} {'driver cell':30} {'edge':4} {'before':>8} {'after':>8} {'change':>8} {'stage':>8}", file=out)
        previous, last = 0.0, -1.0
        for name, cell, edge, (before, after) in rows + [(pin, "", "rise", table[pin]["arrivals"][corner])]:
            change = None if before is None or after is None else after - before
            if after is not None and after < last:
                raise Failure(f"arrival at {name} is earlier than at the stage before it: the edge of a driver is unknown")
            last = after if after is not None else last
            print(f"{name:36} {cell.replace('sky130_fd_sc_hd__', ''):30} {edge:4} {number(before):>8} {number(after):>8} "
                  f"{signed(change):>8} {signed(None if change is None else change - previous):>8}", file=out)
            previous = change if change is not None else previous
        print(file=out)


# a copy of both sides with one file removed or edited, or a net list, for the cases
def make_case(arguments):
    lines = open(arguments.case).read().splitlines()
    fields = defaultdict(list)
    for line in lines:
        if line.startswith("#") or not line.strip():
            continue
        key, _, value = line.partition(":")
        fields[key.strip()].append(value.strip())
    if not fields["file"] and not fields["nets"]:
        raise Failure(f"{arguments.case}: neither a file nor a net list to change")
    shutil.rmtree(arguments.output, ignore_errors=True)
    for side in SIDES:
        shutil.copytree(getattr(arguments, side), os.path.join(arguments.output, side),
                        ignore=lambda folder, names: [name for name in names if not name.endswith(".csv")])
    if fields["nets"]:
        with open(os.path.join(arguments.output, "nets.txt"), "w") as handle:
            handle.write("\n".join(fields["nets"]) + "\n")
    for target in fields["file"]:
        path = os.path.join(arguments.output, target)
        if not os.path.isfile(path):
            raise Failure(f"{arguments.case}: no file {target} in the copy")
        if "remove" in fields:
            os.remove(path)
            continue
        for edit in fields["edit"]:
            pattern, replacement = edit.split(" => ", 1)
            with open(path) as handle:
                edited, count = re.subn(pattern, replacement, handle.read(), count=1, flags=re.M)
            if count != 1:
                raise Failure(f"{arguments.case}: {pattern} matches nothing in {target}")
            with open(path, "w") as handle:
                handle.write(edited)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--corner", default=CORNERS[0])
    parser.add_argument("--moved", type=int, default=20)
    parser.add_argument("--table")
    parser.add_argument("--nets")
    parser.add_argument("--trace", type=int, default=0)
    parser.add_argument("--before-def")
    parser.add_argument("--after-def")
    parser.add_argument("--tech-lef")
    parser.add_argument("--changed-nets")
    parser.add_argument("--distance", type=float, default=1.0)
    parser.add_argument("--before-spef")
    parser.add_argument("--after-spef")
    parser.add_argument("--case")
    parser.add_argument("--output")
    arguments = parser.parse_args()
    out = sys.stdout
    try:
        if arguments.case:
            make_case(arguments)
            return 0
        if arguments.corner not in arguments.corners:
            raise Failure(f"corner {arguments.corner} is not among {' '.join(arguments.corners)}")
        if arguments.trace and not (arguments.before_def and arguments.after_def and arguments.tech_lef):
            raise Failure("a trace needs --before-def, --after-def and --tech-lef")
        sides = {side: read_side(getattr(arguments, side), arguments.corners) for side in SIDES}
        trees = {}
        if arguments.nets or arguments.trace:
            trees = {side: read_trees(getattr(arguments, side), arguments.corners) for side in SIDES}
        table = compare(sides, arguments.corners)
        rows = listed_sinks(table, read_names(arguments.nets), trees) if arguments.nets else None

        print(f"clock sinks of {arguments.after} against {arguments.before}: {len(table)} sinks, "
              f"{sum(entry['status'] == 'both' for entry in table.values())} on both sides", file=out)
        print(file=out)
        summary(sides, arguments.corners, out)
        ranked = moved(table, arguments.corners, arguments.corner, arguments.moved, out)
        one_side(table, arguments.corners, out)
        if rows is not None:
            listed(table, rows, arguments.corners, out)
        if arguments.table:
            write_table(arguments.table, table, rows if rows is not None else sorted(table), arguments.corners,
                        listed=rows is not None)
        if arguments.trace:
            trace(arguments, table, ranked, trees, out)
    except Failure as failure:
        print(f"CLOCK SINKS FAIL {failure}", file=out)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
