#!/usr/bin/env python3
import argparse
import json
import sys


# a proof that must fail, and fail at exactly the listed compare points
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--expected", required=True)
    parser.add_argument("--unpartnered", type=int, help="registers of the rtl that must have no partner in the netlist")
    parser.add_argument("--undecided-allowed", action="store_true",
                        help="points left undecided are counted and printed, not failed, where another proof decides them")
    arguments = parser.parse_args()

    expected = {line.strip() for line in open(arguments.expected) if line.strip() and not line.startswith("#")}
    report = json.load(open(arguments.report))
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
