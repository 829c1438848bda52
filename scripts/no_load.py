#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

from spare_reach import base_name, plain, print_table, read_design, role, signal_pins


def read_allowed(path, problems):
    allowed = {}
    if path is None:
        return allowed
    if not os.path.isfile(path):
        sys.exit(f"no allowed list {path}")
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split(maxsplit=2)
        if len(fields) != 3 or fields[0] != "cell":
            problems.append(f"{path}:{number}: not 'cell NAME reason': '{line.strip()}'")
            continue
        allowed[plain(fields[1])] = fields[2].strip()
    return allowed


# a load is an input of a cell or macro or a port, but not an antenna diode
def loads_by_net(design, masters):
    loads = defaultdict(int)
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                loads[net] += 1
                continue
            master = design["components"][inst]["master"]
            direction = masters[master]["pins"].get(pin, ("INPUT", ""))[0]
            if direction in ("INPUT", "INOUT") and not re.fullmatch(r"diode_\d+", base_name(master)):
                loads[net] += 1
    return loads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--allowed", metavar="FILE", help="lines 'cell NAME reason'")
    arguments = parser.parse_args()

    _, design, masters = read_design(arguments.def_path, arguments.lef)
    problems = []
    allowed = read_allowed(arguments.allowed, problems)
    loads = loads_by_net(design, masters)
    net_of = {(inst, pin): net for net, connections in design["nets"].items() for inst, pin in connections}
    units = design["units"]

    listed, partial, judged = [], 0, 0
    for name, component in sorted(design["components"].items()):
        if role(name, component["master"], masters) not in ("logic", "tie", "version tie"):
            continue
        outputs = signal_pins(masters, component["master"], "OUTPUT")
        if not outputs:
            continue
        judged += 1
        driving = [pin for pin in outputs if loads.get(net_of.get((name, pin)), 0)]
        if driving and len(driving) < len(outputs) and base_name(component["master"]).split("_")[0] != "conb":
            partial += 1
        if driving:
            continue
        state = ", ".join(f"{pin} {'on no net' if (name, pin) not in net_of else 'on ' + plain(net_of[name, pin])}"
                          for pin in outputs)
        reason = allowed.get(plain(name))
        listed.append([plain(name), base_name(component["master"]),
                       f"{component['x'] / units:.3f} {component['y'] / units:.3f}" if component["x"] is not None else "unplaced",
                       state, f"allowed: {reason}" if reason else "not explained"])
        if not reason:
            problems.append(f"{plain(name)} drives no load and the allowed list does not explain it")

    print(f"design {arguments.def_path}: {judged} standard cells outside the spares judged, {len(listed)} drive no load")
    if arguments.allowed:
        print(f"allowed list {arguments.allowed}: {len(allowed)} cells")
    else:
        print("no allowed list given")
    if listed:
        print()
        print_table(["cell", "master", "place um", "outputs", "verdict"], listed)
    print()
    print(f"{partial} cells with several outputs leave some of them unloaded and drive a load from another, "
          f"so they are not listed")
    stale = sorted(set(allowed) - {row[0] for row in listed})
    for name in stale:
        print(f"note: the allowed list names {name}, which drives a load or is not in the design")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print(f"NO LOAD FAIL: {len(problems)} findings")
        return 1
    print("NO LOAD PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
