#!/usr/bin/env python3
import argparse
import json
import re
import sys


def read_points(names):
    return {line.strip() for name in names for line in open(name) if line.strip() and not line.startswith("#")}


# a proof with the listed compare points cut on both sides, which must pass with every other point decided
def complete(report, expected, log):
    cut = {"netlist": set(), "reference": set()}
    for line in open(log):
        match = re.match(r"proof: cut (\S+) of the (netlist|reference) at input \S+$", line.strip())
        if match:
            cut[match.group(2)].add(match.group(1))
    comparison = report.get("comparison") or {}
    diagnosis = report.get("diagnosis") or {}
    print(f"verdict: {report.get('verdict')} (exit {report.get('exit_code')})")
    print(f"compare points compared: {comparison.get('compare_points_compared')} of "
          f"{comparison.get('compare_points_comparable')}, differences: {comparison.get('differences_found')}")
    for point in sorted(cut["netlist"] | cut["reference"]):
        print(f"cut: {point}")
    problems = []
    if report.get("verdict") != "EQUIVALENT" or report.get("exit_code") != 0 or report.get("end") != "pass":
        problems.append(f"the proof did not pass ({report.get('verdict')}, exit {report.get('exit_code')})")
    if comparison.get("compare_points_compared") != comparison.get("compare_points_comparable") \
            or not comparison.get("compare_points_compared"):
        problems.append("not every comparable point was compared")
    if comparison.get("differences_found") != 0 or diagnosis.get("undecided"):
        problems.append("points differ or are left undecided")
    if len(report.get("designs") or []) != 2:
        problems.append("the report does not describe both designs")
    for design in report.get("designs") or []:
        points = design.get("compare_points") or {}
        for key in ("one_sided", "open", "broken"):
            if points.get(key) != 0:
                problems.append(f"{points.get(key)} compare points of the {design.get('role')} are {key.replace('_', ' ')}")
    for side, points in cut.items():
        for point in sorted(expected - points):
            problems.append(f"listed, but not cut in the {side}: {point}")
        for point in sorted(points - expected):
            problems.append(f"cut in the {side}, but not listed: {point}")
    for problem in problems:
        print(f"FAIL {problem}")
    print("the designs are equal outside the listed points" if not problems else "the cut proof does not pass")
    return 1 if problems else 0


# a proof that must fail, and fail at exactly the listed compare points
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--expected", required=True, nargs="+")
    parser.add_argument("--unpartnered", type=int, help="registers of the rtl that must have no partner in the netlist")
    parser.add_argument("--undecided-allowed", action="store_true",
                        help="points left undecided are counted and printed, not failed, where another proof decides them")
    parser.add_argument("--complete", metavar="LOG",
                        help="the proof's log: the listed points were cut on both sides, and the proof must pass")
    arguments = parser.parse_args()

    expected = read_points(arguments.expected)
    report = json.load(open(arguments.report))
    if arguments.complete:
        return complete(report, expected, arguments.complete)
    diagnosis = report.get("diagnosis") or {}
    failing = {point["candidate"] for point in diagnosis.get("failing", [])}
    print(f"verdict: {report.get('verdict')} (exit {report.get('exit_code')})")
    print(f"points paired by name or behaviour that differ: {diagnosis.get('failing_found')}, undecided: "
          f"{diagnosis.get('undecided')}, diagnosis certified by the checker: {diagnosis.get('checked')}")
    for point in sorted(failing):
        print(f"fails: {point}")
    problems = []
    if report.get("verdict") != "NOT-EQUIVALENT":
        problems.append(f"the proof did not find the designs different ({report.get('verdict')})")
    if diagnosis.get("undecided") != 0 and not arguments.undecided_allowed:
        problems.append(f"{diagnosis.get('undecided')} compare points are left undecided, so the rest is not shown to hold")
    if diagnosis.get("failing_found") != len(diagnosis.get("failing", [])):
        problems.append("the report lists fewer failing points than it found")
    for point in sorted(expected - failing):
        problems.append(f"expected to fail, not among the failing points: {point}")
    for point in sorted(failing - expected):
        problems.append(f"fails, but the change request does not name it: {point}")
    if arguments.unpartnered is not None:
        lone = [item["register"] for item in diagnosis.get("unmatched", [])
                if item.get("design") == "golden" and item.get("cause") == "no partner"]
        print(f"registers of the rtl without partner: {len(lone)} ({', '.join(lone)})")
        if len(lone) != arguments.unpartnered:
            problems.append(f"{len(lone)} registers of the rtl have no partner, not {arguments.unpartnered}")
    for problem in problems:
        print(f"FAIL {problem}")
    print("changed points " + ("differ from the list" if problems else "are exactly the listed ones"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
