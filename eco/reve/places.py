#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "revc"))
from spare_places import FULL_TYPES, SMALL_TYPES, TIE, placer_arguments, placer_sites  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    placer_arguments(parser)
    parser.add_argument("--cluster", action="append", default=[],
                        help="a spare cluster as 'NAME small|full X Y EACH', the place in database units")
    arguments = parser.parse_args()

    layout, sites = placer_sites(arguments)
    dbu = layout["dbu"]

    # the change's own cells first, each nearest its point, then the clusters
    placed = []
    for name, master, x, y in layout["requests"]:
        placed.append((name, master, *sites.take(layout["widths"][master], 1 if master == TIE else 0, x, y), "function"))
    for text in arguments.cluster:
        words = text.split()
        if len(words) != 5 or words[1] not in ("small", "full"):
            sys.exit(f"unreadable cluster '{text}'")
        cluster, kind, x, y, each = words[0], words[1], int(words[2]), int(words[3]), int(words[4])
        cells = [(f"{cluster}_tie", TIE)]
        if kind == "small":
            for type_name, master in SMALL_TYPES:
                cells += [(f"{cluster}_{type_name}_{number}", master) for number in range(each)]
        else:
            numbers = {}
            for type_name, master in FULL_TYPES:
                number = numbers.get(type_name, 0)
                numbers[type_name] = number + 1
                cells.append((f"{cluster}_{type_name}_{number}", master))
        for name, master in cells:
            placed.append((name, master, *sites.take(layout["widths"][master], 1 if master == TIE else 0, x, y),
                           cluster))

    with open(arguments.places, "w") as output:
        for name, master, x, y, orient, distance, group in placed:
            output.write(f"{name} {master} {x} {y} {orient} {group}\n")
    for name, master, x, y, orient, distance, group in placed:
        print(f"{name} {master} at {x / dbu:.3f} {y / dbu:.3f}, {distance / dbu:.1f} um from its point")
    print(f"cells placed: {len(placed)}, in sites clear of other wires: {sites.wire_free}")


if __name__ == "__main__":
    main()
