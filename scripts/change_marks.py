#!/usr/bin/env python3
import argparse
import csv
import re
import sys


# marks for the change picture: cluster places from the spare map, and the cells that a round added outside the spares
# or removed, at their places in the final and the start DEF
def places(path, names):
    found = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    units = 1000
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        match = pattern.match(line)
        if match and match.group(1).replace("\\", "") in names:
            found[match.group(1).replace("\\", "")] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--map", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    arguments = parser.parse_args()

    marks = []
    centres = {}
    for row in csv.DictReader(open(arguments.map)):
        centres[row["cluster"]] = (row["kind"], float(row["centre x um"]), float(row["centre y um"]))
    for cluster, (kind, x, y) in sorted(centres.items()):
        marks.append((f"{kind} cluster", x, y))
    added = []
    removed = []
    for line in open(arguments.changes):
        words = line.split()
        if len(words) > 1 and words[0] == "added" and not words[1].startswith("spare_"):
            added.append(words[1])
        elif len(words) > 1 and words[0] == "removed":
            removed.append(words[1])
    for name, (x, y) in sorted(places(arguments.final, set(added)).items()):
        marks.append(("version cell", x, y))
    found = places(arguments.start, set(removed))
    for name, (x, y) in sorted(found.items()):
        marks.append(("removed cell", x, y))
    if len(found) != len(removed) or not centres:
        sys.exit(f"{len(removed) - len(found)} removed cells not in the start, {len(centres)} clusters in the map")
    for group, x, y in marks:
        print(f"{group}\t{x:.3f}\t{y:.3f}")


if __name__ == "__main__":
    main()
