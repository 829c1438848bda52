#!/usr/bin/env python3
import argparse
import csv
import re
import sys

from spare_reach import (VERSION_TIE, TIE, base_name, centre, find_clusters, pin_nets, plain, read_design,
                         signal_pins, spare_type, spare_use)


def write_table(path, title, header, rows):
    if path.endswith(".csv"):
        with open(path, "w", newline="") as output:
            writer = csv.writer(output)
            writer.writerow(header)
            writer.writerows(rows)
        return
    if not path.endswith(".rst"):
        sys.exit(f"{path}: write .csv or .rst")
    with open(path, "w") as output:
        output.write(f".. list-table:: {title}\n   :header-rows: 1\n\n")
        for row in [header] + rows:
            for index, item in enumerate(row):
                text = str(item).replace("\\", "\\\\").replace("*", "\\*").replace("`", "\\`") or "\\"
                output.write(f"   {'*' if index == 0 else ' '} - {text}\n")
        output.write("\n")


def um(value):
    return f"{value:.3f}"


def spare_rows(design, masters, clusters, use=None, states=False):
    names = [name for cluster in clusters.values() for name in cluster["cells"] + [cluster["tie"]] if name]
    nets_of = pin_nets(design, names)
    units = design["units"]
    rows = []
    for key in sorted(clusters, key=lambda item: (item[0] == "f", item.rstrip("0123456789"), int(item.lstrip("frs")))):
        cluster = clusters[key]
        members = cluster["cells"] + ([cluster["tie"]] if cluster["tie"] else [])
        points = [centre(design, masters, name) for name in members]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        tie_nets = " ".join(sorted(plain(net) for net in nets_of[cluster["tie"]].values())) if cluster["tie"] else ""
        for name in sorted(cluster["cells"]) + ([cluster["tie"]] if cluster["tie"] else []):
            component = design["components"][name]
            kind = "tie" if name == cluster["tie"] else spare_type(component["master"])
            rows.append([key, cluster["kind"], um(x), um(y), plain(name), component["master"], kind,
                         um(component["x"] / units), um(component["y"] / units), component["orient"],
                         plain(cluster["tie"] or "none"), tie_nets])
            if states:
                state = use[name]["state"]
                rows[-1] += [state, use[name]["connections"] if state != "unused" else ""]
            elif use is not None:
                rows[-1] += ["yes", use[name]["connections"]] if use[name]["used"] else ["no", ""]
    return rows


# each version tie drives logic from exactly one of its outputs, and that output sets the bit
def version_rows(design, masters, bits, inverted, problems):
    ties = {}
    for name, component in design["components"].items():
        match = VERSION_TIE.fullmatch(plain(name))
        if match:
            ties[int(match.group(1))] = name
    extra = sorted(set(ties) - set(range(bits)))
    if extra:
        problems.append(f"version ties for bits {extra}, the design has bits 0 to {bits - 1}")
    nets_of = pin_nets(design, ties.values())
    units = design["units"]
    rows = []
    for bit in range(bits):
        name = ties.get(bit)
        if name is None:
            problems.append(f"no version tie version_tie_{bit} for bit {bit}")
            continue
        component = design["components"][name]
        if not TIE.fullmatch(base_name(component["master"])):
            problems.append(f"version tie {plain(name)} is a {component['master']}, not a tie cell")
            continue
        used = []
        for pin in signal_pins(masters, component["master"], "OUTPUT"):
            net = nets_of[name].get(pin)
            if net is None:
                continue
            sinks = [f"{'port' if inst == 'PIN' else plain(inst)} {other}" for inst, other in design["nets"][net]
                     if inst == "PIN" or (inst != name and masters[design["components"][inst]["master"]]["pins"]
                                          .get(other, ("INPUT", ""))[0] == "INPUT")]
            if sinks:
                used.append((pin, net, sinks))
        if len(used) != 1:
            problems.append(f"version tie {plain(name)} drives logic from {len(used)} outputs, not exactly one")
            continue
        pin, net, sinks = used[0]
        if any(re.match(r"spare_", sink) for sink in sinks):
            problems.append(f"version tie {plain(name)} drives a spare cell")
        rows.append([bit, plain(name), f"{um(component['x'] / units)} {um(component['y'] / units)} {component['orient']}",
                     pin, plain(net), ", ".join(sinks), 1 if pin == "HI" else 0,
                     (0 if pin == "HI" else 1) if bit in inverted else (1 if pin == "HI" else 0)])
    return rows


# each flop of the scan order with its chain, its position and the flop or port before it
def read_order(path):
    places = {}
    chain = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            chain, position, before = words[1], 0, words[4]
            continue
        if chain is None:
            sys.exit(f"{path}: flop before the first chain line")
        places[plain(words[0])] = (chain, position, plain(before))
        position += 1
        before = words[0]
    return places


# a stitched spare stands in the scan order after the flop or port that drives its scan input in the DEF
def check_order(path, use, problems):
    places = read_order(path)
    for name in sorted(use, key=plain):
        state = use[name]["state"]
        place = places.get(plain(name))
        if state == "stitched" and place is None:
            problems.append(f"stitched spare {plain(name)} is not in the scan order {path}")
        elif state == "stitched" and place[2] != use[name]["stitch"]["before"]:
            problems.append(f"the scan order puts {plain(name)} after {place[2]}, and the DEF after "
                            f"{use[name]['stitch']['before']}")
        elif state != "stitched" and place is not None:
            problems.append(f"the scan order lists {plain(name)} on chain {place[0]}, and the DEF has it {state}")
    return places


def report_states(arguments, rows, use, problems):
    places = check_order(arguments.scan_order, use, problems) if arguments.scan_order else {}
    counts = {state: sum(1 for row in rows if row[-2] == state) for state in ("unused", "used", "stitched")}
    print(f"states: {counts['unused']} unused, {counts['used']} used, {counts['stitched']} stitched, of {len(rows)} "
          "spare and tie cells")
    for row in rows:
        if row[-2] == "unused":
            continue
        name = row[4]
        place = places.get(name)
        where = f", chain {place[0]} position {place[1]}" if place else ""
        print(f"  {name} ({row[6]} of {row[0]}, {row[-2]}{where}): {row[-1]}")

    # a flip-flop that looks stitched but is not, and the spares in use where none may be
    for name in sorted(use, key=plain):
        item = use[name]
        for pin in item["open"]:
            problems.append(f"spare {plain(name)} input {pin} is on no net")
        if item["state"] != "used":
            continue
        findings = [f"spare flip-flop {plain(name)} is clocked and stitched, but {finding}"
                    for finding in (item["stitch"]["findings"] if item["stitch"] else [])]
        if arguments.none_used:
            problems += findings + [f"spare {plain(name)} is in use: {item['connections']}"]
        else:
            for finding in findings:
                print(f"  note: {finding}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--map", required=True, help="spare map, .csv or .rst")
    parser.add_argument("--versions", required=True, help="version tie table, .csv or .rst")
    parser.add_argument("--bits", type=int, default=4)
    parser.add_argument("--inverted", default="", help="bits that read the complement of their tie's level, as 0,2")
    parser.add_argument("--expect", help="the value that ID bits bits-1 to 0 must read, as 0x2")
    parser.add_argument("--mark-used", action="store_true", help="add the used and connections columns")
    parser.add_argument("--states", action="store_true",
                        help="add the state (unused, used or stitched) and connections columns instead")
    parser.add_argument("--none-used", action="store_true", help="fail on any spare in use")
    parser.add_argument("--scan-order", help="scan order that must list exactly the stitched spares")
    arguments = parser.parse_args()
    if (arguments.none_used or arguments.scan_order) and not arguments.states:
        parser.error("--none-used and --scan-order go with --states")

    text, design, masters = read_design(arguments.def_path, arguments.lef)
    problems = []
    clusters = find_clusters(design, masters, problems)
    if not clusters:
        problems.append("the design has no spare clusters")
    unplaced = [key for key, cluster in clusters.items()
                if any(design["components"][name]["x"] is None for name in cluster["cells"] + [cluster["tie"]] if name)]
    for key in unplaced:
        del clusters[key]
    states = arguments.states
    use = spare_use(design, masters, clusters, text) if arguments.mark_used or states else None
    del text
    rows = spare_rows(design, masters, clusters, use, states)
    header = ["cluster", "kind", "centre x um", "centre y um", "cell", "master", "type", "x um", "y um", "orientation",
              "tie cell", "tie nets"]
    extra = ["state", "connections"] if states else ["used", "connections"] if use is not None else []
    write_table(arguments.map, "Spare cells", header + extra, rows)
    print(f"spare map: {len(clusters)} clusters, {len(rows)} cells, written to {arguments.map}")
    if states:
        report_states(arguments, rows, use, problems)
    elif use is not None:
        used = [row for row in rows if row[-2] == "yes"]
        print(f"used: {len(used)} of {len(rows)} spare and tie cells")
        for row in used:
            print(f"  {row[4]} ({row[6]} of {row[0]}): {row[-1]}")

        # the released check fails on any used spare, so a floating input is caught here
        for name in sorted(use, key=plain):
            for pin in use[name]["open"]:
                problems.append(f"spare {plain(name)} input {pin} is on no net")

    inverted = {int(bit) for bit in arguments.inverted.split(",") if bit.strip()}
    versions = version_rows(design, masters, arguments.bits, inverted, problems)
    header = ["bit", "cell", "place um", "output", "net", "drives", "level", "ID bit"]
    write_table(arguments.versions, "Version ties", header, versions)
    print(f"version ties: {len(versions)} of {arguments.bits} bits, written to {arguments.versions}")
    for row in versions:
        print(f"  bit {row[0]}: {row[1]} at {row[2]}, {row[3]} on {row[4]} to {row[5]}, level {row[6]}, reads {row[7]}")
    if versions and len(versions) == arguments.bits:
        value = sum(row[7] << row[0] for row in versions)
        print(f"  ID bits {arguments.bits - 1}:0 read 0x{value:x}")
        if arguments.expect is not None and value != int(arguments.expect, 0):
            problems.append(f"ID bits {arguments.bits - 1}:0 read 0x{value:x}, not {arguments.expect}")

    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print(f"SPARE MAP FAIL: {len(problems)} findings")
        return 1
    print("SPARE MAP PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
