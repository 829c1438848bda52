#!/usr/bin/env python3
"""Clock nets that a new flip-flop could join by metal: every net of one clock whose sinks see the rising edge with
no clock gate above it, within reach of the flip-flops named, with the late arrival at its driver at each corner from
the clock sink files of scripts/clock_sinks.tcl, and the latest arrival and skew over both clocks at the slow corner
that a sink with that arrival would give. The arrival at the driver is the earliest that a new sink on the net can
see; its branch and the load it adds come on top."""
import argparse
import os
import re
import sys

from clock_sinks import CORNERS, Failure, Layout, read_net_arrivals, read_sinks, read_tech, read_trees, path_nets

GATES = ("dlclkp",)


def positions(path, names):
    found = {}
    wanted = set(names)
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:SOURCE\s+\S+\s+\+\s+)?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    units = None
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = pattern.match(line)
            if match and match.group(1).replace("\\", "") in wanted:
                found[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
            if line.startswith("END COMPONENTS"):
                break
    if units is None:
        raise Failure(f"{path}: no UNITS DISTANCE MICRONS")
    missing = wanted - found.keys()
    if missing:
        raise Failure(f"{path}: no placed cell {', '.join(sorted(missing))}")
    return found, units


def distance(rects, point):
    best = None
    for _, x1, y1, x2, y2 in rects:
        gap = max(x1 - point[0], point[0] - x2, 0) + max(y1 - point[1], point[1] - y2, 0)
        best = gap if best is None else min(best, gap)
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--clock-sinks", required=True, help="folder of sinks_, nets_ and tree_ files")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--targets", nargs="+", required=True, help="flip-flops that would join the net")
    parser.add_argument("--reach", type=float, required=True, help="um from a target's origin to the net's wiring")
    parser.add_argument("--latest", type=float, required=True, help="latest arrival allowed at the slow corner, ns")
    parser.add_argument("--skew", type=float, required=True, help="skew over both clocks allowed at the slow corner, ns")
    arguments = parser.parse_args()

    corners = CORNERS
    tree = read_trees(arguments.clock_sinks, corners)
    arrivals = {corner: read_net_arrivals(os.path.join(arguments.clock_sinks, f"nets_{corner}.csv"), tree)
                for corner in corners}
    sinks = read_sinks(os.path.join(arguments.clock_sinks, f"sinks_{corners[0]}.csv"))
    least = min(arrival for _, _, arrival in sinks.values())
    most = max(arrival for _, _, arrival in sinks.values())
    targets, units = positions(arguments.def_path, arguments.targets)
    layout = Layout(arguments.def_path, read_tech(arguments.tech_lef))

    rows = []
    for net, (clock, driver, parent, cell) in tree.items():
        if clock != arguments.clock or cell == "port":
            continue
        path = path_nets(tree, net)
        stages = [tree[step][3] for step in path]
        inverted = sum("inv" in stage for stage in stages) % 2
        gated = any(gate in stage for stage in stages for gate in GATES)
        if inverted or gated:
            continue
        if net not in layout.nets:
            raise Failure(f"{arguments.def_path}: clock net {net} of the tree has no entry")
        rects = layout.rects(net)
        if not rects:
            raise Failure(f"{arguments.def_path}: clock net {net} has no wiring")
        reach = [distance(rects, targets[target]) / units for target in arguments.targets]
        if min(reach) > arguments.reach:
            continue
        rows.append((net, cell.replace("sky130_fd_sc_hd__", ""), reach,
                     [arrivals[corner][net]["rise"] for corner in corners]))
    if not rows:
        raise Failure(f"no ungated {arguments.clock} net of rising polarity within {arguments.reach:g} um of "
                      f"{', '.join(arguments.targets)}")

    print(f"ungated {arguments.clock} nets that pass the rising edge, within {arguments.reach:g} um of "
          f"{', '.join(arguments.targets)}; written by scripts/clock_candidates.py from {arguments.clock_sinks} and "
          f"{arguments.def_path}")
    print(f"sinks of both clocks at {corners[0]}: {len(sinks)}, least {least:.4f} ns, most {most:.4f} ns, "
          f"skew {most - least:.4f} ns; limits: latest {arguments.latest:g} ns, skew {arguments.skew:g} ns")
    print("reach: um from each target's origin to the nearest wire or via of the net; arrival: late rise at the "
          "net's driver, ns; with a sink: latest arrival and skew over both clocks if a sink arrived there, "
          f"at {corners[0]}")
    header = ["net", "driver"] + [f"reach {target}" for target in arguments.targets] + \
        [f"arrival {corner}" for corner in corners] + ["latest with a sink", "skew with a sink", "within limits"]
    print(" | ".join(header))
    for net, cell, reach, rise in sorted(rows, key=lambda row: min(row[2])):
        latest = max(most, rise[0])
        skew = latest - min(least, rise[0])
        within = "yes" if latest <= arguments.latest and skew <= arguments.skew else "no"
        print(" | ".join([net, cell] + [f"{value:.1f}" for value in reach] + [f"{value:.4f}" for value in rise] +
                         [f"{latest:.4f}", f"{skew:.4f}", within]))


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"CLOCK CANDIDATES FAILED: {failure}", file=sys.stderr)
        sys.exit(1)
