#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

from check_floorplan import plain, read_def, read_lef, read_settings, section
from scan_chains import inserted, read_insertions


def special_wires(text):
    wires = {}
    for entry in section(text, "SPECIALNETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        routing = re.split(r"\+\s+(?=ROUTED|FIXED|COVER|SHIELD)", match.group(2), maxsplit=1)
        segments = re.split(r"\b(?:ROUTED|FIXED|COVER|NEW)\b", routing[1]) if len(routing) > 1 else []
        wires[match.group(1)] = Counter(" ".join(segment.split()) for segment in segments if segment.strip())
    return wires


def net_entries(text):
    return {match.group(1): match.group(2) for match in re.finditer(
        r"^\s*-\s+(\S+)\s([^;]*);", section(text, "NETS"), re.M)}


def routing(entry):
    head, *wiring = re.split(r"\+\s+(?=(?:ROUTED|FIXED|COVER|NOSHIELD)\b)", entry, maxsplit=1)
    attributes = " ".join(head.split("+", 1)[1].split()) if "+" in head else ""
    text = " ".join(wiring[0].split()) if wiring else ""
    segments = re.split(r"\b(?:ROUTED|FIXED|COVER|NOSHIELD|NEW)\b", text)
    return attributes, text, Counter(" ".join(segment.split()) for segment in segments if segment.strip())


def connections(design, masters):
    components = design["components"]
    ports = {}
    loads = defaultdict(list)
    outputs = defaultdict(dict)
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                ports[pin] = net
                continue
            direction = masters[components[inst]["master"]]["pins"].get(pin, ("INPUT", ""))[0]
            if direction == "OUTPUT":
                outputs[inst][pin] = net
            else:
                loads[net].append((inst, pin))
    return ports, loads, outputs


# flops of each chain from scan_in to scan_out, through buffers and inverters on the scan path
def scan_chains(design, masters, count):
    components = design["components"]
    ports, loads, outputs = connections(design, masters)
    passes = re.compile(r"__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf)\w*_\d+$")
    chains = []
    for index in range(count):
        order = []
        net = ports.get(f"scan_in[{index}]")
        while net is not None:
            frontier, reached, visited = [net], [], set()
            while frontier:
                current = frontier.pop()
                if current in visited:
                    continue
                visited.add(current)
                if ports.get(f"scan_out[{index}]") == current:
                    reached.append("PIN")
                for inst, pin in loads[current]:
                    if pin == "SCD":
                        reached.append(inst)
                    elif passes.search(components[inst]["master"]):
                        frontier.extend(outputs[inst].values())
            if len(reached) != 1:
                order.append(f"(splits or stops after {len(order)} flops)")
                break
            if reached[0] == "PIN":
                break
            if reached[0] in order:
                order.append(f"(loops at {plain(reached[0])})")
                break
            order.append(reached[0])
            net = outputs[reached[0]].get("Q")
        chains.append([plain(name) for name in order])
    return chains


# flops, latches and macros end a clock network
def clock_nets(design, masters, clock):
    components = design["components"]
    ports, loads, outputs = connections(design, masters)
    passes = re.compile(r"sky130_fd_sc_hd__(clkbuf|clkinv|clkinvlp|buf|inv|clkdlybuf4s|dlygate|dlymetal|dlclkp|sdlclkp)\w*")
    frontier = [ports[clock]] if clock in ports else []
    found = set()
    while frontier:
        net = frontier.pop()
        if net in found:
            continue
        found.add(net)
        for inst, pin in loads[net]:
            if passes.fullmatch(components[inst]["master"]):
                frontier.extend(output for name, output in outputs[inst].items() if name in ("X", "Y", "GCLK"))
    return found


# words of a Tcl list line, braced or with backslash escapes
def tcl_words(line):
    words, position = [], 0
    while position < len(line):
        if line[position].isspace():
            position += 1
        elif line[position] == "{":
            depth, end = 1, position + 1
            while depth:
                if end == len(line):
                    raise ValueError(f"unbalanced braces in '{line.strip()}'")
                depth += {"{": 1, "}": -1}.get(line[end], 0)
                end += 1
            words.append(line[position + 1:end - 1])
            position = end
        else:
            end = position
            while end < len(line) and not line[end].isspace():
                end += 2 if line[end] == "\\" else 1
            words.append(re.sub(r"\\(.)", r"\1", line[position:end]))
            position = end
    return words


# the lists of allowed changes that the edit stage of each round writes before routing
def read_allowed(paths, extra=()):
    allowed = {"cell": set(), "pin": set(), "net": set(), "access": set(), "removed": set(), "sink": set()}
    sizes = {"pin": 3, "sink": 4}
    lines = [(path, line) for path in paths for line in open(path)] + [("case", line) for line in extra]
    for path, line in lines:
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        words = tcl_words(line)
        if words[0] not in allowed or len(words) != sizes.get(words[0], 2):
            raise ValueError(f"{path}: unreadable line '{line.strip()}'")
        if words[0] == "sink":
            allowed["sink"].add((plain(words[1]), plain(words[2]), words[3]))
        else:
            allowed[words[0]].add((plain(words[1]), words[2]) if words[0] == "pin" else plain(words[1]))
    return allowed


class Check:
    def __init__(self, settings, masters, start, final, limit, allowed=None, cells_held=False, insertions=None):
        self.settings = settings
        self.masters = masters
        self.start = start
        self.final = final
        self.limit = limit
        self.allowed = allowed
        self.cells_held = cells_held
        self.insertions = insertions
        self.failures = []
        self.notes = []

    def fail(self, message):
        self.failures.append(message)

    def kind(self, master):
        if self.masters[master]["class"] == "BLOCK":
            return "macro"
        if master == self.settings["TAP_CELL"]:
            return "tap"
        if master in self.settings["FILL_CELLS"].split():
            return "fill"
        return "cell"

    def cells(self, design, kind):
        return {name: component for name, component in design["components"].items()
                if self.kind(component["master"]) == kind}

    def placement(self, component):
        return component["master"], component["status"], component["x"], component["y"], component["orient"]

    def fixed(self, kind):
        start, final = self.cells(self.start, kind), self.cells(self.final, kind)
        if not start:
            self.fail(f"the start has no {kind}s to compare")
        missing, new = sorted(set(start) - set(final)), sorted(set(final) - set(start))
        for name in missing[:5]:
            self.fail(f"{kind} {plain(name)} of the start is missing")
        for name in new[:5]:
            self.fail(f"{kind} {plain(name)} is new")
        if len(missing) > 5 or len(new) > 5:
            self.fail(f"{len(missing)} {kind}s of the start are missing and {len(new)} are new")
        changed = [name for name in sorted(set(start) & set(final))
                   if self.placement(start[name]) != self.placement(final[name])]
        for name in changed[:5]:
            master, status, x, y, orient = self.placement(start[name])
            now = self.placement(final[name])
            if (x, y) != now[2:4]:
                units = self.start["units"]
                self.fail(f"{kind} {plain(name)} moved from ({x / units:.3f}, {y / units:.3f}) um "
                          f"to ({now[2] / units:.3f}, {now[3] / units:.3f}) um")
            if orient != now[4]:
                self.fail(f"{kind} {plain(name)} changed orientation from {orient} to {now[4]}")
            if (master, status) != now[:2]:
                self.fail(f"{kind} {plain(name)} is now {now[0]} {now[1]}, was {master} {status}")
        if len(changed) > 5:
            self.fail(f"{len(changed)} {kind}s in all differ from the start")
        self.notes.append(f"{len(start)} {kind}s compared")

    def grid(self):
        start, final = self.start["special"], self.final["special"]
        if not any(start.values()):
            self.fail("the start has no supply wires to compare")
        if sorted(start) != sorted(final):
            self.fail(f"supply nets {sorted(final)} differ from the start's {sorted(start)}")
        for net in sorted(set(start) & set(final)):
            lost = start[net] - final[net]
            added = final[net] - start[net]
            if lost or added:
                sample = next(iter(lost or added))
                self.fail(f"power grid {net}: {sum(lost.values())} wires of the start lost and {sum(added.values())} added, "
                          f"such as '{sample}'")
            self.notes.append(f"power grid {net}: {sum(start[net].values())} wires compared")

    def scan(self):
        count = int(self.settings["SCAN_CHAINS"])
        start = scan_chains(self.start, self.masters, count)
        final = scan_chains(self.final, self.masters, count)
        for index, chain in enumerate(start):
            if not chain or chain[-1].startswith("("):
                self.fail(f"scan chain {index} of the start cannot be traced: {chain[-1] if chain else 'no flops'}")
        expected, reference = start, ""
        if self.insertions is not None:
            reference = " in the start with the listed insertions"
            try:
                expected = list(inserted(dict(enumerate(start)), self.insertions).values())
            except ValueError as error:
                self.fail(f"chain insertions: {error}")
        for index, (before, after) in enumerate(zip(expected, final)):
            if before == after:
                continue
            position = next((i for i, pair in enumerate(zip(before, after)) if pair[0] != pair[1]),
                            min(len(before), len(after)))
            was = before[position] if position < len(before) else "the end"
            now = after[position] if position < len(after) else "the end"
            self.fail(f"scan chain {index} differs from the start at position {position}: {now}, was {was}{reference}")
        self.notes.append(f"scan chains {[len(chain) for chain in start]} compared")
        if self.insertions is not None:
            self.notes.append(f"scan chains {[len(chain) for chain in expected]} expected with {len(self.insertions)} "
                              f"listed insertions")

    def clock(self):
        nets, counts = set(), []
        for clock in ("clk", "cfg_clk"):
            found = clock_nets(self.start, self.masters, clock)
            if not found:
                self.fail(f"the start has no clock nets of {clock} to compare")
            nets |= found
            counts.append(f"{len(found)} of {clock}")
        sinks = defaultdict(list)
        for net, inst, pin in sorted(self.allowed["sink"] if self.allowed else ()):
            sinks[net].append((inst, pin))
        for net in sorted(set(sinks) - {plain(name) for name in nets}):
            self.fail(f"net {net} of a listed sink is not a clock net of the start")
        differing, grown = [], []
        for name in sorted(nets):
            attributes, text, segments = routing(self.start["entries"].get(name, ""))
            if not segments:
                self.fail(f"clock net {plain(name)} of the start has no routing to compare")
            if name not in self.final["entries"]:
                differing.append(f"clock net {plain(name)} of the start is missing")
                continue
            now_attributes, now_text, now_segments = routing(self.final["entries"][name])
            if plain(name) in sinks:
                found = self.grown(name, sinks[plain(name)], (attributes, text, segments),
                                   (now_attributes, now_text, now_segments))
                differing.extend(found)
                if not found:
                    added = sum((now_segments - segments).values())
                    grown.append(f"{plain(name)} (+{', +'.join(' '.join(sink) for sink in sinks[plain(name)])}, "
                                 f"{added} segments added)")
                continue
            before, after = sorted(self.start["nets"][name]), sorted(self.final["nets"].get(name, []))
            if before != after:
                lost = [" ".join(pin) for pin in before if pin not in after]
                added = [" ".join(pin) for pin in after if pin not in before]
                differing.append(f"clock net {plain(name)}: connections differ from the start, "
                                 f"lost {lost[:3]}, added {added[:3]}")
            if attributes != now_attributes:
                differing.append(f"clock net {plain(name)}: '{now_attributes}' differs from the start's '{attributes}'")
            if text != now_text:
                lost, added = segments - now_segments, now_segments - segments
                if lost or added:
                    differing.append(f"clock net {plain(name)}: wiring differs from the start ({sum(lost.values())} "
                                     f"segments lost, {sum(added.values())} added), such as '{next(iter(lost or added))}'")
                else:
                    differing.append(f"clock net {plain(name)}: wiring differs from the start in order or status only")
        for message in differing[:5]:
            self.fail(message)
        if len(differing) > 5:
            self.fail(f"{len(differing)} differences in all on the clock nets")
        self.notes.append(f"{len(nets)} clock nets compared ({', '.join(counts)})")
        if sinks:
            self.notes.append(f"{len(grown)} clock nets passed with listed sinks added and the start's wiring kept: "
                              f"{'; '.join(grown) or 'none'}")

    # a clock net that gains the listed sinks and keeps every connection, segment and attribute of the start
    def grown(self, name, sinks, start, final):
        label = f"clock net {plain(name)}"
        before = Counter((plain(inst), pin) for inst, pin in self.start["nets"][name])
        after = Counter((plain(inst), pin) for inst, pin in self.final["nets"].get(name, []))
        added = after - before
        differing = []
        lost = sorted(before - after)
        if lost:
            differing.append(f"{label}: connections of the start lost {[' '.join(pin) for pin in lost[:3]]}")
        for inst, pin in sorted(Counter(sinks) - added):
            differing.append(f"{label}: listed sink {inst} {pin} is not added")
        stray = sorted(added - Counter(sinks))
        if stray:
            differing.append(f"{label}: added sinks {[' '.join(pin) for pin in stray[:3]]} are not listed")
        if start[0] != final[0]:
            differing.append(f"{label}: '{final[0]}' differs from the start's '{start[0]}'")
        kept = start[2] - final[2]
        if kept:
            differing.append(f"{label}: {sum(kept.values())} segments of the start lost, such as '{next(iter(kept))}'")
        status = [" ".join(wiring[1].split()[:1]) or "unrouted" for wiring in (start, final)]
        if status[0] != status[1]:
            differing.append(f"{label}: wiring is {status[1]}, was {status[0]}")
        return differing

    def budget(self):
        start, final = self.cells(self.start, "cell"), self.cells(self.final, "cell")
        added = set(final) - set(start)
        removed = set(start) - set(final)
        resized = {name for name in set(start) & set(final) if start[name]["master"] != final[name]["master"]}
        moved = {name for name in set(start) & set(final)
                 if self.placement(start[name])[2:] != self.placement(final[name])[2:]}
        changed = len(added | removed | resized | moved)
        share = 100.0 * changed / len(start)
        self.notes.append(f"{changed} of {len(start)} standard cells changed ({share:.2f} %): {len(added)} added, "
                          f"{len(resized)} resized, {len(moved)} moved, {len(removed)} removed")
        if share > self.limit:
            self.fail(f"{changed} changed cells are {share:.3f} % of the start's {len(start)}, over {self.limit} %")

    # every standard cell and signal net outside the list of allowed changes is the start's
    def outside(self):
        if self.allowed is None:
            return
        allowed = self.allowed
        pins = {}
        for design in (self.start, self.final):
            pins[id(design)] = defaultdict(dict)
            for net, members in design["nets"].items():
                for inst, pin in members:
                    if inst != "PIN":
                        pins[id(design)][plain(inst)][pin] = plain(net)
        start = {plain(name): component for name, component in self.cells(self.start, "cell").items()}
        final = {plain(name): component for name, component in self.cells(self.final, "cell").items()}
        differing, reconnected = [], []
        for name in sorted(set(start) | set(final)):
            if name in allowed["cell"]:
                continue
            if name not in final or name not in start:
                differing.append(f"cell {name} is {'missing' if name not in final else 'new'}, outside the allowed changes")
                continue
            if self.placement(start[name]) != self.placement(final[name]):
                differing.append(f"cell {name} differs from the start in type or place, outside the allowed changes")
            before, after = pins[id(self.start)][name], pins[id(self.final)][name]
            for pin in sorted(set(before) | set(after)):
                if before.get(pin) == after.get(pin):
                    continue
                if (name, pin) in allowed["pin"] or (after.get(pin), name, pin) in allowed["sink"]:
                    reconnected.append(f"{name}/{pin}")
                else:
                    differing.append(f"cell {name} pin {pin} is on {after.get(pin)}, was {before.get(pin)}, "
                                     f"outside the allowed changes")
        for name, pin in sorted(allowed["pin"]):
            if name not in start or name not in final or self.placement(start[name]) != self.placement(final[name]):
                differing.append(f"cell {name} of a reconnected pin is not the start's cell in its place")
        nets = {"start": {plain(name): " ".join(entry.split()) for name, entry in self.start["entries"].items()},
                "final": {plain(name): " ".join(entry.split()) for name, entry in self.final["entries"].items()}}
        sink_nets = {net for net, _, _ in allowed["sink"]}
        free = allowed["net"] | allowed["access"] | allowed["removed"] | sink_nets
        changed = 0
        for name in sorted(set(nets["start"]) | set(nets["final"])):
            if nets["start"].get(name) == nets["final"].get(name):
                continue
            changed += 1
            if name not in free:
                differing.append(f"net {name} differs from the start, outside the allowed changes")
        for message in differing[:5]:
            self.fail(message)
        if len(differing) > 5:
            self.fail(f"{len(differing)} differences in all outside the allowed changes")
        grown = f", {len(sink_nets)} clock nets with {len(allowed['sink'])} listed sinks" if sink_nets else ""
        self.notes.append(f"{len(start)} standard cells and {len(nets['start'])} nets compared outside the allowed "
                          f"changes ({len(allowed['cell'])} cells, {len(allowed['pin'])} pins, {len(allowed['net'])} "
                          f"changed, {len(allowed['access'])} access and {len(allowed['removed'])} removed nets"
                          f"{grown}): "
                          f"{changed} nets differ, pins reconnected "
                          f"on held cells: {', '.join(reconnected) or 'none'}")

    def run(self):
        for kind in ("macro", "tap") + (("cell", "fill") if self.cells_held else ()):
            self.fixed(kind)
        for step in (self.grid, self.scan, self.clock, self.budget, self.outside):
            step()
        return self.failures


def load(text):
    design = read_def(text)
    design["special"] = special_wires(text)
    design["entries"] = net_entries(text)
    return design


# a case edits the final DEF by regular expression, exchanges two flops of a chain by name, edits the first listed
# sink of a clock net, puts the first listed new flop of a chain before the flop that it follows, adds a line to the
# lists of allowed changes or of chain insertions, or sets the limit
def edit_case(path, text, start, masters, settings, allowed, insertions):
    limit, extra, extra_insertions = None, [], []
    for line in open(path):
        if not line.strip() or line.startswith("#"):
            continue
        key, value = (part.strip() for part in line.split(":", 1))
        if key == "def":
            pattern, replacement = (part.strip() for part in value.split("=>", 1))
            text, count = re.subn(pattern, replacement, text, count=1)
            if count != 1:
                raise ValueError(f"the edit {pattern!r} matches nothing")
        elif key == "swap":
            chain, first, second = (int(word) for word in value.split())
            flops = scan_chains(start, masters, int(settings["SCAN_CHAINS"]))[chain]
            text = exchange(text, flops[first], flops[second])
        elif key == "sink":
            text = edit_sink(value, text, start, masters, allowed)
        elif key == "insertion":
            if value != "before":
                raise ValueError(f"no insertion edit {value!r}")
            if not insertions:
                raise ValueError("no chain insertions are listed")
            _, after, new = insertions[0]
            text = exchange(text, after, new)
        elif key == "allow":
            extra.append(value)
        elif key == "insert":
            extra_insertions.append(value)
        elif key == "limit":
            limit = float(value)
        elif key != "expect":
            raise ValueError(f"unknown key {key!r}")
    return text, limit, extra, extra_insertions


# every mention of one flop in the DEF given to the other
def exchange(text, first, second):
    names = [escaped(first), escaped(second)]
    return re.sub(r"(?<=\s)(" + "|".join(map(re.escape, names)) + r")(?=\s)",
                  lambda match: names[1 - names.index(match.group(1))], text)


# cut: the last start segment of the sink's net dropped; back: the sink's pin returned to its start net; stray: the
# clock pin of a flop on another clock net moved onto the sink's net
def edit_sink(action, text, start, masters, allowed):
    if not allowed or not allowed["sink"]:
        raise ValueError("the lists of allowed changes name no sink")
    net, inst, pin = min(allowed["sink"])
    if action == "cut":
        entry = next((entry for name, entry in start["entries"].items() if plain(name) == net), None)
        if entry is None:
            raise ValueError(f"the start has no net {net}")
        return cut_segment(text, net, routing(entry)[2])
    if action == "back":
        home = next((plain(name) for name, pins in start["nets"].items()
                     if any(plain(member) == inst and name_pin == pin for member, name_pin in pins)), None)
        return move_pin(text, inst, pin, home)
    if action == "stray":
        listed = {sink_net for sink_net, _, _ in allowed["sink"]}
        nets = clock_nets(start, masters, "clk") | clock_nets(start, masters, "cfg_clk")
        source = next(((plain(member), name_pin) for name in sorted(nets) if plain(name) not in listed
                       for member, name_pin in start["nets"][name] if name_pin == "CLK" and member != "PIN"
                       and "Q" in masters[start["components"][member]["master"]]["pins"]), None)
        if source is None:
            raise ValueError("no flop of the start to move")
        return move_pin(text, *source, net)
    raise ValueError(f"no sink edit {action!r}")


# a DEF name as a pattern, with or without its escapes
def name_pattern(name):
    return "".join(r"\\?" + re.escape(character) for character in plain(name))


def nets_span(text):
    found = re.search(r"\nNETS\s+\d+\s*;(.*?)\nEND\s+NETS", text, re.S)
    if not found:
        raise ValueError("the final DEF has no NETS section")
    return found.start(1), found.end(1)


def move_pin(text, inst, pin, net):
    begin, end = nets_span(text)
    nets = text[begin:end]
    found = re.search(r" ?\(\s*(" + name_pattern(inst) + r")\s+" + re.escape(pin) + r"\s*\)", nets)
    if not found:
        raise ValueError(f"the final DEF does not connect {inst} {pin}")
    nets = nets[:found.start()] + nets[found.end():]
    if net is not None:
        nets, count = re.subn(r"(\n\s*-\s+" + name_pattern(net) + r")(?=\s)",
                              lambda match: f"{match.group(1)} ( {found.group(1)} {pin} )", nets, count=1)
        if count != 1:
            raise ValueError(f"the final DEF has no net {net}")
    return text[:begin] + nets + text[end:]


def cut_segment(text, net, segments):
    begin, end = nets_span(text)
    nets = text[begin:end]
    found = re.search(r"\n\s*-\s+" + name_pattern(net) + r"\s[^;]*;", nets)
    if not found:
        raise ValueError(f"the final DEF has no net {net}")
    entry = found.group(0)[:-1]
    wiring = re.search(r"\+\s+(?=(?:ROUTED|FIXED|COVER|NOSHIELD)\b)", entry)
    if not wiring:
        raise ValueError(f"net {net} has no wiring in the final DEF")
    parts = re.split(r"\b(ROUTED|FIXED|COVER|NOSHIELD|NEW)\b", entry[wiring.end():])
    pairs = [list(pair) for pair in zip(parts[1::2], parts[2::2])]
    kept = [index for index, (_, segment) in enumerate(pairs) if " ".join(segment.split()) in segments]
    if not kept:
        raise ValueError(f"net {net} keeps no segment of the start")

    # the status word stays at the head when the first segment goes
    if kept[-1] == 0 and len(pairs) > 1:
        pairs[1][0] = pairs[0][0]
    del pairs[kept[-1]]
    entry = entry[:wiring.end()] + "".join(word + segment for word, segment in pairs).rstrip() + " ;"
    return text[:begin] + nets[:found.start()] + entry + nets[found.end():] + text[end:]


def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--settings", action="append", required=True)
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--allowed", action="append", help="a round's list of allowed changes, one for each round")
    parser.add_argument("--cells-held", action="store_true",
                        help="metal only: every cell, fill and tap of the start stays, in its place")
    parser.add_argument("--chain-insertions", metavar="FILE",
                        help="flops stitched into the scan chains, each line a chain, the flop before and the new flop")
    parser.add_argument("--expect-fail", metavar="FOLDER")
    arguments = parser.parse_args()
    if arguments.cells_held and not arguments.allowed:
        parser.error("--cells-held needs the lists of allowed changes, which name the pins that may be reconnected")

    settings = read_settings(arguments.settings)
    masters = read_lef([settings["CELL_LEF"], settings["SRAM_LEF"]])
    start = load(open(arguments.start).read())
    text = open(arguments.final).read()
    allowed = read_allowed(arguments.allowed) if arguments.allowed else None
    insertions = read_insertions(arguments.chain_insertions) if arguments.chain_insertions else None

    if not arguments.expect_fail:
        result = Check(settings, masters, start, load(text), arguments.limit, allowed, arguments.cells_held, insertions)
        failures = result.run()
        for note in result.notes:
            print(note)
        for failure in failures:
            print(f"FAIL {failure}")
        print("eco frozen check " + ("fails" if failures else "passes"))
        return 1 if failures else 0

    # each case edits the good final DEF and must fail with its expected message
    status = 0
    cases = sorted(name for name in os.listdir(arguments.expect_fail) if name.endswith(".case"))
    if not cases:
        print(f"no cases in {arguments.expect_fail}")
        return 1
    for case in cases:
        path = os.path.join(arguments.expect_fail, case)
        expect = next((line.split(":", 1)[1].strip() for line in open(path) if line.startswith("expect:")), None)
        try:
            edited, limit, extra, extra_insertions = edit_case(path, text, start, masters, settings, allowed,
                                                               insertions)
            listed = read_allowed(arguments.allowed or [], extra) if extra else allowed
            listed_insertions = insertions
            if extra_insertions:
                listed_insertions = read_insertions(arguments.chain_insertions, extra_insertions)
        except ValueError as error:
            print(f"{case}: {error}")
            status = 1
            continue
        failures = Check(settings, masters, start, load(edited), arguments.limit if limit is None else limit,
                         listed, arguments.cells_held, listed_insertions).run()
        hits = [failure for failure in failures if expect and expect in failure]
        if hits:
            print(f"{case}: fails as expected: {hits[0]}")
        else:
            print(f"{case}: did not fail with '{expect}' (failures: {failures})")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
