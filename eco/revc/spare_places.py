#!/usr/bin/env python3
import argparse
import bisect
import math
import sys

import numpy


SMALL_TYPES = [("inv", "sky130_fd_sc_hd__inv_2"), ("nand", "sky130_fd_sc_hd__nand2_1"),
               ("nor", "sky130_fd_sc_hd__nor2_1")]
FULL_TYPES = [("and", "sky130_fd_sc_hd__and2_1"), ("or", "sky130_fd_sc_hd__or2_1"),
              ("aoi", "sky130_fd_sc_hd__a21oi_1"), ("oai", "sky130_fd_sc_hd__o21ai_1"),
              ("mux", "sky130_fd_sc_hd__mux2_1"), ("xor", "sky130_fd_sc_hd__xor2_1"),
              ("xnor", "sky130_fd_sc_hd__xnor2_1"), ("buffer", "sky130_fd_sc_hd__buf_4"), ("flop", "sky130_fd_sc_hd__sdfrtp_1"),
              ("flop", "sky130_fd_sc_hd__sdfrtp_1")]
TIE = "sky130_fd_sc_hd__conb_1"
# the layers of a cell's pins and of the wires that reach them; a clock wire higher up is kept apart from new wires by
# the route's blockages over and under it
LOW_LAYERS = {"li1", "met1", "met2"}


def read_layout(path):
    layout = {"rows": [], "cells": [], "clock": [], "wires": [], "blockages": [], "requests": [], "widths": {}}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        kind = words[0]
        if kind == "dbu":
            layout["dbu"] = int(words[1])
        elif kind == "row":
            layout["rows"].append((int(words[1]), int(words[2]), int(words[3]), int(words[4]), words[5]))
        elif kind == "cell":
            layout["cells"].append((words[1], words[2], *map(int, words[3:7]), words[7] == "1"))
        elif kind == "clock":
            layout["clock"].append((*map(int, words[1:5]), words[5] == "1", words[6]))
        elif kind == "wire":
            layout["wires"].append(tuple(map(int, words[1:5])))
        elif kind == "blockage":
            layout["blockages"].append(tuple(map(int, words[1:5])))
        elif kind == "width":
            layout["widths"][words[1]] = int(words[2])
        elif kind == "request":
            layout["requests"].append((words[1], words[2], int(words[3]), int(words[4])))
        else:
            sys.exit(f"unknown record {kind} in {path}")
    return layout


# greedy cover: the candidate that reaches the most logic cells not yet reached, until every one is
def cover(points, candidates, radius):
    reached = numpy.zeros(len(points), dtype=bool)
    order = numpy.argsort(points[:, 0])
    xs = points[order, 0]
    members = []
    for x, y in candidates:
        low = numpy.searchsorted(xs, x - radius)
        high = numpy.searchsorted(xs, x + radius)
        near = order[low:high]
        distance = numpy.hypot(points[near, 0] - x, points[near, 1] - y)
        members.append(near[distance <= radius])
    counts = numpy.array([len(member) for member in members])
    chosen = []
    while not reached.all():
        best = int(numpy.argmax(counts))
        if counts[best] == 0:
            sys.exit(f"{int((~reached).sum())} logic cells lie beyond {radius} dbu of every candidate place")
        chosen.append(best)
        fresh = members[best][~reached[members[best]]]
        reached[fresh] = True
        for index, member in enumerate(members):
            if counts[index]:
                counts[index] = int((~reached[member]).sum())

    # a place whose cells the others all reach is dropped, the latest chosen first
    times = numpy.zeros(len(points), dtype=int)
    for index in chosen:
        times[members[index]] += 1
    kept = []
    for index in reversed(chosen):
        if (times[members[index]] >= 2).all():
            times[members[index]] -= 1
        else:
            kept.append(index)
    kept = sorted(kept, key=chosen.index)

    # two neighbouring places whose own cells one place reaches together become that one place
    places = numpy.array(candidates, dtype=float)
    merged = True
    while merged:
        merged = False
        for first in list(kept):
            if first not in kept:
                continue
            for second in list(kept):
                if second == first or second not in kept or \
                        math.dist(candidates[first], candidates[second]) > 2 * radius:
                    continue
                both = numpy.union1d(members[first], members[second])
                left = times[both] - numpy.isin(both, members[first]) - numpy.isin(both, members[second])
                own = both[left == 0]
                if len(own):
                    low = points[own].min(axis=0)
                    high = points[own].max(axis=0)
                    near = numpy.where((places[:, 0] >= high[0] - radius) & (places[:, 0] <= low[0] + radius) &
                                       (places[:, 1] >= high[1] - radius) & (places[:, 1] <= low[1] + radius))[0]
                    reach = [index for index in near
                             if (numpy.hypot(points[own, 0] - places[index, 0],
                                             points[own, 1] - places[index, 1]) <= radius).all()]
                else:
                    reach = [first]
                reach = [index for index in reach if index not in kept or index in (first, second)]
                if not reach:
                    continue
                replacement = reach[0]
                for index in (first, second):
                    times[members[index]] -= 1
                    kept.remove(index)
                times[members[replacement]] += 1
                kept.append(replacement)
                merged = True
                break
    return [candidates[index] for index in kept]


class Sites:
    def __init__(self, layout, clearance, trunk_clearance, wire_reach, wire_limit):
        self.wire_limit = wire_limit
        self.wire_free = 0
        self.segments = {}
        for row in layout["rows"]:
            self.segments.setdefault(row[1], []).append(row)
        self.row_ys = sorted(self.segments)
        self.height = self.row_ys[1] - self.row_ys[0]
        self.used = {row_y: [] for row_y in self.row_ys}
        self.blocked = {row_y: [] for row_y in self.row_ys}
        for _, _, x0, y0, x1, y1, _ in layout["cells"]:
            for row_y in self.rows_within(y0, y1):
                bisect.insort(self.used[row_y], (x0, x1))
        for x0, y0, x1, y1 in layout["blockages"]:
            for row_y in self.rows_within(y0, y1):
                self.blocked[row_y].append((x0, x1))
        self.bucket = 20000
        self.keepout = {}
        for x0, y0, x1, y1, trunk, layer in layout["clock"]:
            if trunk:
                margin = trunk_clearance
            elif layer in LOW_LAYERS:
                margin = clearance
            else:
                continue
            box = (x0 - margin, y0 - margin, x1 + margin, y1 + margin)
            for bx in range(box[0] // self.bucket, box[2] // self.bucket + 1):
                for by in range(box[1] // self.bucket, box[3] // self.bucket + 1):
                    self.keepout.setdefault((bx, by), []).append(box)
        self.wires = {}
        for x0, y0, x1, y1 in layout["wires"]:
            box = (x0 - wire_reach, y0 - wire_reach, x1 + wire_reach, y1 + wire_reach)
            for bx in range(box[0] // self.bucket, box[2] // self.bucket + 1):
                for by in range(box[1] // self.bucket, box[3] // self.bucket + 1):
                    self.wires.setdefault((bx, by), []).append(box)

    def rows_within(self, y0, y1):
        start = bisect.bisect_left(self.row_ys, y0 - self.height + 1)
        return [row_y for row_y in self.row_ys[start:bisect.bisect_left(self.row_ys, y1)] if row_y + self.height > y0]

    # cells of the start never overlap, so the few intervals that begin last before the end are enough
    def free(self, row_y, x0, x1):
        intervals = self.used[row_y]
        index = bisect.bisect_left(intervals, (x1, x1))
        for a0, a1 in intervals[max(0, index - 8):index]:
            if a0 < x1 and x0 < a1:
                return False
        return not any(a0 < x1 and x0 < a1 for a0, a1 in self.blocked[row_y])

    # free sites clear of the clock wires in a window round a place, a measure of the room for a cluster there
    def room(self, x, y, half_width, rows):
        start = bisect.bisect_left(self.row_ys, y)
        total = 0
        for row_y in self.row_ys[max(0, start - rows):start + rows]:
          for row_x, _, site, count, _ in self.segments[row_y]:
            for column in range(max(0, (x - half_width - row_x) // site), min(count, (x + half_width - row_x) // site)):
                x0 = row_x + column * site
                if self.free(row_y, x0, x0 + site) and self.clear_of_clock(x0, row_y, x0 + site, row_y + self.height):
                    total += 1
        return total

    def clear_of_clock(self, x0, y0, x1, y1, wires=False):
        for bx in range(x0 // self.bucket, x1 // self.bucket + 1):
            for by in range(y0 // self.bucket, y1 // self.bucket + 1):
                for a0, b0, a1, b1 in self.keepout.get((bx, by), ()):
                    if a0 < x1 and x0 < a1 and b0 < y1 and y0 < b1:
                        return False
                if wires:
                    for a0, b0, a1, b1 in self.wires.get((bx, by), ()):
                        if a0 < x1 and x0 < a1 and b0 < y1 and y0 < b1:
                            return False
        return True

    # the legal site nearest to a place whose cell, with its padding, is free and clear of the clock wires
    # wire-free sites first, so that no held wire needs routing again for access to the new cell, within a limit
    def take(self, width, pad, x, y):
        placed = self.search(width, pad, x, y, True, self.wire_limit)
        if placed is not None:
            self.wire_free += 1
            return placed
        return self.search(width, pad, x, y, False, None)

    def search(self, width, pad, x, y, wires, limit):
        best = None if limit is None else (limit, None, None, None, None)
        start = bisect.bisect_left(self.row_ys, y)
        for reach in range(0, len(self.row_ys)):
            for index in {start - 1 - reach, start + reach}:
                if index < 0 or index >= len(self.row_ys):
                    continue
                row_y = self.row_ys[index]
                dy = abs(row_y + self.height // 2 - y)
                if best is not None and dy >= best[0]:
                    continue
                for row_x, _, site, count, orient in self.segments[row_y]:
                    centre = (x - width // 2 - row_x) // site
                    for step in range(0, count + abs(centre)):
                        found = False
                        for column in (centre - step, centre + step):
                            if column - pad < 0 or column + width // site + pad > count:
                                continue
                            x0 = row_x + column * site
                            x1 = x0 + width
                            distance = math.hypot(abs(x0 + width // 2 - x), dy)
                            if best is not None and distance >= best[0]:
                                continue
                            if not self.free(row_y, x0 - pad * site, x1 + pad * site):
                                continue
                            if not self.clear_of_clock(x0, row_y, x1, row_y + self.height, wires):
                                continue
                            best = (distance, x0, row_y, orient, pad * site)
                            found = True
                        if found or (best is not None and step * site > best[0]):
                            break
            if best is not None and reach * self.height > best[0]:
                break
        if best is None or best[1] is None:
            if limit is not None:
                return None
            sys.exit(f"no free site near {x} {y}")
        _, x0, row_y, orient, padding = best
        bisect.insort(self.used[row_y], (x0 - padding, x0 + width + padding))
        return x0, row_y, orient, best[0]


# the layout and the free sites of a placer's command line, with the clearance from clock and signal wires in um
def placer_arguments(parser):
    parser.add_argument("--layout", required=True)
    parser.add_argument("--places", required=True)
    parser.add_argument("--clearance", type=float, default=1.0)
    parser.add_argument("--trunk-clearance", type=float, default=2.0)
    parser.add_argument("--wire-reach", type=float, default=0.6)
    parser.add_argument("--wire-limit", type=float, default=10.0)


def placer_sites(arguments):
    layout = read_layout(arguments.layout)
    dbu = layout["dbu"]
    return layout, Sites(layout, int(arguments.clearance * dbu), int(arguments.trunk_clearance * dbu),
                         int(arguments.wire_reach * dbu), int(arguments.wire_limit * dbu))


def main():
    parser = argparse.ArgumentParser()
    placer_arguments(parser)
    parser.add_argument("--small-reach", type=float, default=141.0)
    parser.add_argument("--full-reach", type=float, default=287.0)
    parser.add_argument("--grid", type=float, default=20.0)
    arguments = parser.parse_args()

    layout, sites = placer_sites(arguments)
    dbu = layout["dbu"]
    logic = [cell for cell in layout["cells"] if cell[6]]
    points = numpy.array([((x0 + x1) / 2, (y0 + y1) / 2) for _, _, x0, y0, x1, y1, _ in logic])

    # candidate places on a grid over the rows, none inside a macro or blockage
    grid = int(arguments.grid * dbu)
    candidates = set()
    for x0, y, site, count, _ in layout["rows"]:
        for grid_y in range((y // grid) * grid, y + sites.height, grid):
            if y <= grid_y < y + sites.height:
                candidates.update((x, grid_y) for x in range((x0 // grid + 1) * grid, x0 + site * count, grid))
    blocked = [box for box in layout["blockages"]] + [(x0, y0, x1, y1) for _, master, x0, y0, x1, y1, _ in
                                                        layout["cells"] if "sram" in master]
    candidates = sorted(place for place in candidates
                        if not any(a0 <= place[0] <= a1 and b0 <= place[1] <= b1 for a0, b0, a1, b1 in blocked))
    print(f"logic cells: {len(points)}, candidate places: {len(candidates)}")

    # only places with room for a whole cluster close by, so that its cells stay within a few microns of it
    small_places = [place for place in candidates if sites.room(*place, 25 * dbu, 1) >= 16]
    full_places = [place for place in small_places if sites.room(*place, 20 * dbu, 2) >= 130]
    print(f"places with room for a small cluster: {len(small_places)}, for a full one: {len(full_places)}")
    small = cover(points, small_places, arguments.small_reach * dbu)
    full = cover(points, full_places, arguments.full_reach * dbu)
    print(f"small clusters: {len(small)}, full clusters: {len(full)}")

    # logic cells counted to their nearest small cluster size its cells
    centres = numpy.array(small, dtype=float)
    nearest = numpy.argmin(numpy.hypot(points[:, None, 0] - centres[None, :, 0],
                                       points[:, None, 1] - centres[None, :, 1]), axis=1)
    served = numpy.bincount(nearest, minlength=len(small))
    mean = served.mean()

    placed = []
    for name, master, x, y in layout["requests"]:
        placed.append((name, master, *sites.take(layout["widths"][master], 1 if master == TIE else 0, x, y), "version"))
    for index, (x, y) in enumerate(small):
        cluster = f"spare_s{index:02d}"
        each = 1 if served[index] < 1.5 * mean else 2 if served[index] <= 3 * mean else 3
        cells = [(f"{cluster}_tie", TIE)]
        for kind, master in SMALL_TYPES:
            cells += [(f"{cluster}_{kind}_{number}", master) for number in range(each)]
        for name, master in cells:
            pad = 1 if master == TIE else 0
            placed.append((name, master, *sites.take(layout["widths"][master], pad, x, y), cluster))
    for index, (x, y) in enumerate(full):
        cluster = f"spare_f{index:02d}"
        cells = [(f"{cluster}_tie", TIE)]
        numbers = {}
        for kind, master in FULL_TYPES:
            number = numbers.get(kind, 0)
            numbers[kind] = number + 1
            cells.append((f"{cluster}_{kind}_{number}", master))
        for name, master in cells:
            pad = 1 if master == TIE else 0
            placed.append((name, master, *sites.take(layout["widths"][master], pad, x, y), cluster))

    with open(arguments.places, "w") as output:
        for name, master, x, y, orient, distance, group in placed:
            output.write(f"{name} {master} {x} {y} {orient} {group}\n")
    spread = max(distance for *_, distance, group in placed if group != "version") / dbu
    print(f"cells placed: {len(placed)}, farthest from its cluster place: {spread:.1f} um, "
          f"in sites clear of other wires: {sites.wire_free}")


if __name__ == "__main__":
    main()
