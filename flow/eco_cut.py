#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import defaultdict

from def_sections import entries, section

LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]
VIA_RULES = {"L1M1": ("li1", "met1"), "M1M2": ("met1", "met2"), "M2M3": ("met2", "met3"),
             "M3M4": ("met3", "met4"), "M4M5": ("met4", "met5")}


# the two metal layers of every via that the DEF or the technology names
def via_layers(text):
    layers = {}
    for match in re.finditer(r"^\s*- (\S+) .*?\+ LAYERS (\S+) \S+ (\S+)", section(text, "VIAS").group(1), re.M):
        layers[match.group(1)] = (match.group(2), match.group(3))
    return layers


def layers_of(via, known):
    if via in known:
        return known[via]
    for prefix, pair in VIA_RULES.items():
        if via.startswith(prefix):
            return pair
    raise SystemExit(f"via {via} of unknown layers")


def split_routing(entry):
    head, *rest = re.split(r"\+\s+ROUTED\s+", entry, maxsplit=1)
    if not rest:
        return head, "", []
    body, tail = re.match(r"(.*?)(\s*(?:\+ [A-Z].*)?;\s*)$", rest[0], re.S).groups()
    return head, tail, [" ".join(part.split()) for part in re.split(r"\bNEW\b", body) if part.strip()]


def join_routing(head, tail, statements):
    if not statements:
        return head.rstrip() + tail if tail.strip() != ";" else head.rstrip() + " ;"
    return head + "+ ROUTED " + "\n      NEW ".join(statements) + tail


# a statement's pieces: segments between two points of one layer, vias at a point, and patches at a point
def pieces(statement, known):
    tokens = re.findall(r"\(|\)|[^\s()]+", statement)
    layer = tokens[0]
    index = 1
    while index < len(tokens) and tokens[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
        index += 1 if tokens[index] == "TAPER" else 2
    found, last = [], None
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = last[0] if values[0] == "*" and last else int(values[0])
            y = last[1] if values[1] == "*" and last else int(values[1])
            point = (x, y)
            if last is not None:
                found.append(("segment", layer, last, point))
            last = point
            index = close + 1
        elif token == "RECT":
            close = tokens.index(")", index)
            found.append(("patch", layer, last, None))
            index = close + 1
        elif token in ("MASK", "VIRTUAL"):
            raise SystemExit(f"unhandled routing statement '{statement}'")
        else:
            bottom, top = layers_of(token, known)
            found.append(("via", (bottom, top), last, token))
            layer = top if layer == bottom else bottom
            index += 1
    if last is None:
        raise SystemExit(f"unreadable routing statement '{statement}'")
    return found


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


# the wiring as a graph: pieces between points of a layer, vias between two layers, patches at a point
def wire_graph(statements, known):
    edges = []
    for number, statement in enumerate(statements):
        for piece in pieces(statement, known):
            edges.append((number, piece))
    nodes = defaultdict(set)
    points_on = defaultdict(set)
    for index, (number, piece) in enumerate(edges):
        kind, layer, point, other = piece
        if kind == "segment":
            points_on[layer].update([point, other])
        elif kind == "via":
            points_on[layer[0]].add(point)
            points_on[layer[1]].add(point)
    # segments are split where another piece of the layer meets them
    graph = []
    for number, (kind, layer, point, other) in edges:
        if kind == "segment":
            cuts = sorted({p for p in points_on[layer]
                           if p not in (point, other) and min(point[0], other[0]) <= p[0] <= max(point[0], other[0])
                           and min(point[1], other[1]) <= p[1] <= max(point[1], other[1])
                           and (point[0] == other[0] == p[0] or point[1] == other[1] == p[1])}
                          | {point, other})
            for a, b in zip(cuts, cuts[1:]):
                graph.append([number, (layer, a), (layer, b)])
        elif kind == "via":
            graph.append([number, (layer[0], point), (layer[1], point)])
        else:
            graph.append([number, (layer, point), None])
    nodes = defaultdict(set)
    for index, (number, a, b) in enumerate(graph):
        nodes[a].add(index)
        if b is not None:
            nodes[b].add(index)
    return graph, nodes


# the segments that reach the driver's pin over wires and vias below the held layers, whose shapes the routing of a
# branch may end on: a branch on a piece that only a held layer joins to the driver breaks the antenna rule sooner
WIDTHS = {"li1": 170, "met1": 140, "met2": 140, "met3": 300, "met4": 300, "met5": 1600}


def driver_segments(statements, driver, known, held):
    graph, nodes = wire_graph(statements, known)
    start = [node for node in nodes if node[0] in ("li1", "met1") and inside(node[1], driver)]
    seen, frontier = set(start), list(start)
    while frontier:
        node = frontier.pop()
        for edge in nodes[node]:
            number, a, b = graph[edge]
            if b is None or a[0] in held or b[0] in held:
                continue
            other = b if a == node else a
            if other not in seen:
                seen.add(other)
                frontier.append(other)
    found = []
    for number, a, b in graph:
        if b is not None and a[0] == b[0] and a in seen and a[1] != b[1]:
            half = WIDTHS[a[0]] // 2
            found.append((a[0], min(a[1][0], b[1][0]) - half, min(a[1][1], b[1][1]) - half,
                          max(a[1][0], b[1][0]) + half, max(a[1][1], b[1][1]) + half))
    return found


# removes the wiring that serves a lost pin alone: from the pin's contacts back to a junction or a kept pin
def cut(statements, lost, kept, known, held=()):
    graph, nodes = wire_graph(statements, known)

    # pins lie on li1, a few on met1 as well, where a wire ends without a contact
    def keeper(node):
        if not any(inside(node[1], box) for box in kept):
            return False
        if node[0] == "li1":
            return True
        return node[0] == "met1" and not any(graph[edge][2] is not None and graph[edge][1][0] == "li1"
                                             for edge in nodes[node])

    def live(node):
        return [edge for edge in nodes[node] if edge not in removed and graph[edge][2] is not None]

    # wires and vias that touch a held layer stay, so the cut ends below them
    def kept_layer(edge):
        number, a, b = graph[edge]
        return a[0] in held or (b is not None and b[0] in held)

    removed = set()
    for box in lost:
        starts = []
        for index, (number, a, b) in enumerate(graph):
            if b is not None and a[0] == "li1" and b[0] == "met1" and inside(a[1], box) and index not in removed:
                removed.add(index)
                starts.append(b)
        if not starts:
            # a wire that ends on a met1 pin
            starts = [node for node in nodes if node[0] == "met1" and inside(node[1], box) and len(live(node)) == 1]
            for node in starts:
                if keeper(node):
                    raise SystemExit(f"the lost pin at {box} shares its wire's end with a kept pin")
        if not starts:
            raise SystemExit(f"no contact of the wiring on the lost pin at {box}")
        for start in starts:
            frontier = [start]
            while frontier:
                node = frontier.pop()
                edges = live(node)
                if len(edges) != 1 or (keeper(node) and node != start) or kept_layer(edges[0]):
                    continue
                edge = edges[0]
                number, a, b = graph[edge]
                other = b if a == node else a
                # a via to a held layer keeps the wire before it, since its pad alone breaks the minimum area
                rest = [item for item in live(other) if item != edge]
                if rest and all(kept_layer(item) for item in rest):
                    continue
                removed.add(edge)
                frontier.append(other)
    # patches go with the last wire at their point
    for index, (number, a, b) in enumerate(graph):
        if b is None and not any(edge not in removed and graph[edge][2] is not None for edge in nodes[a]):
            removed.add(index)

    kept_statements, dropped = [], 0
    by_statement = defaultdict(list)
    for index, (number, a, b) in enumerate(graph):
        by_statement[number].append(index)
    for number, statement in enumerate(statements):
        parts = by_statement[number]
        if not any(index in removed for index in parts):
            kept_statements.append(statement)
            continue
        dropped += 1
        for index in parts:
            if index in removed:
                continue
            number, a, b = graph[index]
            if b is None:
                raise SystemExit(f"a patch of '{statement}' is kept while its statement is cut")
            if a[0] != b[0]:
                via = next(piece[3] for piece in pieces(statement, known) if piece[0] == "via" and piece[2] == a[1])
                kept_statements.append(f"{a[0]} ( {a[1][0]} {a[1][1]} ) {via}")
            else:
                kept_statements.append(f"{a[0]} ( {a[1][0]} {a[1][1]} ) ( {b[1][0]} {b[1][1]} )")
    return kept_statements, dropped


def read_changes(path):
    nets, current = {}, None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "net":
            current = nets.setdefault(words[1], {"kind": words[2], "type": words[3], "lost": [], "gained": [], "kept": [],
                                                 "driver": []})
        elif words[0] in ("lost", "gained", "kept", "driver") and len(words) == 7 and current is not None:
            current[words[0]].append((words[1], words[2], tuple(int(value) for value in words[3:])))
        else:
            raise SystemExit(f"{path}: unreadable line '{line.strip()}'")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--anchors", required=True, help="for each net that gains a pin, the segments on which its "
                        "branch may end")
    parser.add_argument("--held-layers", default="", help="layers whose wires a cut never removes, as 'met4 met5'")
    parser.add_argument("--whole", default="", help="nets, as a pattern, that lose all their wiring when a pin leaves "
                        "them and are routed again whole")
    arguments = parser.parse_args()

    text = open(arguments.def_path).read()
    known = via_layers(text)
    changes = read_changes(arguments.changes)
    nets = section(text, "NETS")
    found = entries(nets.group(1))
    body = nets.group(1)
    lines = []
    for name, change in sorted(changes.items()):
        if not change["lost"]:
            continue
        if change["type"] == "clock":
            raise SystemExit(f"clock net {name} loses a pin")
        entry = found.get(name.replace("[", "\\[").replace("]", "\\]")) or found.get(name)
        if entry is None:
            raise SystemExit(f"net {name} is not in {arguments.def_path}")
        head, tail, statements = split_routing(entry)
        if not statements:
            raise SystemExit(f"net {name} has no wiring to cut")
        kept_pins = [box for inst, pin, box in change["kept"]
                     if (inst, pin) not in {(i, p) for i, p, b in change["gained"]}]
        held = arguments.held_layers.split()
        if arguments.whole and fnmatch.fnmatchcase(name, arguments.whole):
            if any(statement.split()[0] in held or any(via in statement for via in ("M3M4", "M4M5"))
                   for statement in statements):
                raise SystemExit(f"net {name} has wires on a held layer and can't be routed again whole")
            remaining, dropped = [], len(statements)
        else:
            remaining, dropped = cut(statements, [box for inst, pin, box in change["lost"]], kept_pins, known, held)
        body = body.replace(entry, join_routing(head, tail, remaining), 1)
        lines.append(f"{name}: {len(statements)} statements, {dropped} cut or shortened, {len(remaining)} left, "
                     f"for {' '.join(inst + '/' + pin for inst, pin, box in change['lost'])}")
    # where the branches may end, on the wiring as cut
    anchors = []
    found = entries(body)
    for name, change in sorted(changes.items()):
        entry = found.get(name.replace("[", "\\[").replace("]", "\\]")) or found.get(name)
        if not change["gained"] or entry is None or not change["driver"]:
            continue
        statements = split_routing(entry)[2]
        if not statements:
            continue
        segments = driver_segments(statements, change["driver"][0][2], known, arguments.held_layers.split())
        for segment in segments:
            anchors.append(f"{name} {' '.join(str(value) for value in segment)}")
        lines.append(f"{name}: {len(segments)} segments joined to the driver below the held layers, for a branch")
    open(arguments.anchors, "w").write("\n".join(anchors) + "\n")
    open(arguments.output, "w").write(text[:nets.start(1)] + body + text[nets.end(1):])
    open(arguments.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
