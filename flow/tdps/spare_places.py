#!/usr/bin/env python3
import argparse
import fnmatch
import os
import sys

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "eco", "revc"))
from spare_places import FULL_TYPES, SMALL_TYPES, TIE, cover, placer_arguments, placer_sites  # noqa: E402


# the spare places of the compact derivative: revision C's greedy cover over the placed logic, and full clusters
# beside the register file, whose flip-flops take the register clock
def main():
    parser = argparse.ArgumentParser()
    placer_arguments(parser)
    parser.add_argument("--small-reach", type=float, default=141.0)
    parser.add_argument("--full-reach", type=float, default=287.0)
    parser.add_argument("--grid", type=float, default=20.0)
    parser.add_argument("--register-clusters", type=int, required=True)
    parser.add_argument("--register-cells", required=True)
    arguments = parser.parse_args()

    layout, sites = placer_sites(arguments)
    dbu = layout["dbu"]
    logic = [cell for cell in layout["cells"] if cell[6]]
    if not logic:
        sys.exit(f"no logic cells in {arguments.layout}")
    points = numpy.array([((x0 + x1) / 2, (y0 + y1) / 2) for _, _, x0, y0, x1, y1, _ in logic])
    registers = numpy.array([((x0 + x1) / 2, (y0 + y1) / 2) for name, _, x0, y0, x1, y1, _ in logic
                             if fnmatch.fnmatch(name.replace("\\", ""), arguments.register_cells)])
    if len(registers) < arguments.register_clusters:
        sys.exit(f"{len(registers)} cells match {arguments.register_cells}")

    grid = int(arguments.grid * dbu)
    candidates = set()
    for x0, y, site, count, _ in layout["rows"]:
        for grid_y in range((y // grid) * grid, y + sites.height, grid):
            if y <= grid_y < y + sites.height:
                candidates.update((x, grid_y) for x in range((x0 // grid + 1) * grid, x0 + site * count, grid))
    blocked = layout["blockages"] + [(x0, y0, x1, y1) for _, master, x0, y0, x1, y1, _ in layout["cells"]
                                     if "sram" in master]
    candidates = sorted(place for place in candidates
                        if not any(a0 <= place[0] <= a1 and b0 <= place[1] <= b1 for a0, b0, a1, b1 in blocked))
    print(f"logic cells: {len(points)}, candidate places: {len(candidates)}")

    small_places = [place for place in candidates if sites.room(*place, 25 * dbu, 1) >= 16]
    full_places = [place for place in small_places if sites.room(*place, 20 * dbu, 2) >= 130]
    small = cover(points, small_places, arguments.small_reach * dbu)
    full = cover(points, full_places, arguments.full_reach * dbu)

    # the register file's clusters at the centres of equal shares of its cells, cut along its longer side
    order = numpy.argsort(registers[:, 1] if numpy.ptp(registers[:, 1]) >= numpy.ptp(registers[:, 0])
                          else registers[:, 0])
    register_full = []
    for share in numpy.array_split(order, arguments.register_clusters):
        centre = registers[share].mean(axis=0)
        nearest = min(full_places, key=lambda place: (place[0] - centre[0]) ** 2 + (place[1] - centre[1]) ** 2)
        register_full.append(nearest)
    print(f"small clusters: {len(small)}, full clusters: {len(full)}, beside the register file: {len(register_full)}")

    centres = numpy.array(small, dtype=float)
    nearest = numpy.argmin(numpy.hypot(points[:, None, 0] - centres[None, :, 0],
                                       points[:, None, 1] - centres[None, :, 1]), axis=1)
    served = numpy.bincount(nearest, minlength=len(small))
    mean = served.mean()

    placed = []
    for index, (x, y) in enumerate(small):
        cluster = f"spare_s{index:02d}"
        each = 1 if served[index] < 1.5 * mean else 2 if served[index] <= 3 * mean else 3
        cells = [(f"{cluster}_tie", TIE)]
        for kind, master in SMALL_TYPES:
            cells += [(f"{cluster}_{kind}_{number}", master) for number in range(each)]
        for name, master in cells:
            placed.append((name, master, *sites.take(layout["widths"][master], 1 if master == TIE else 0, x, y), cluster))
    full_clusters = [(f"spare_f{index:02d}", place) for index, place in enumerate(full)]
    full_clusters += [(f"spare_fr{index:02d}", place) for index, place in enumerate(register_full)]
    for cluster, (x, y) in full_clusters:
        cells = [(f"{cluster}_tie", TIE)]
        numbers = {}
        for kind, master in FULL_TYPES:
            number = numbers.get(kind, 0)
            numbers[kind] = number + 1
            cells.append((f"{cluster}_{kind}_{number}", master))
        for name, master in cells:
            placed.append((name, master, *sites.take(layout["widths"][master], 1 if master == TIE else 0, x, y), cluster))

    with open(arguments.places, "w") as output:
        for name, master, x, y, orient, distance, group in placed:
            output.write(f"{name} {master} {x} {y} {orient} {group}\n")
    spread = max(distance for *_, distance, group in placed) / dbu
    print(f"cells placed: {len(placed)}, farthest from its cluster place: {spread:.1f} um")


if __name__ == "__main__":
    main()
