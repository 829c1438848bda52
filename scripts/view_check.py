#!/usr/bin/env python3
import argparse
import hashlib
import json
import math
import os
import re
import sys


def read_figures(path, problems):
    figures = {}
    if not os.path.isfile(path):
        problems.append(f"{path}: no figures")
        return figures
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "worst" and len(fields) == 3:
            key, text = ("worst", fields[1]), fields[2]
        elif fields[0] == "port" and len(fields) == 4:
            key, text = ("port", fields[2], fields[1]), fields[3]
        else:
            problems.append(f"{path}:{number}: unread line '{line.strip()}'")
            continue
        try:
            figures[key] = float(text.replace("INF", "inf"))
        except ValueError:
            problems.append(f"{path}:{number}: '{text}' is no slack")
    for check in ("setup", "hold"):
        if ("worst", check) not in figures:
            problems.append(f"{path}: no worst {check} slack")
        elif math.isinf(figures["worst", check]):
            problems.append(f"{path}: the worst {check} slack is unbounded, so nothing was timed")
    return figures


def apart_ps(first, second):
    if math.isinf(first) or math.isinf(second):
        return 0.0 if first == second else math.inf
    return abs(first - second) * 1000


def label(key):
    return f"{key[0]} {key[1]}" if key[0] == "worst" else f"port {key[1]} {key[2]}"


def verdict(problems, tolerance):
    for problem in problems:
        print(problem)
    if problems:
        print(f"VIEWS CHECK FAIL: {len(problems)} findings, from unread figures, slacks over {tolerance:g} ps apart or differing constraints")
        return 1
    print("VIEWS CHECK PASS")
    return 0


# the written constraints of two sessions, equal but for the registers that the port budgets count from
def constraint_lines(path, problems):
    if not os.path.isfile(path):
        problems.append(f"{path}: no written constraints")
        return []
    lines = []
    for line in open(path):
        line = re.sub(r"-reference_pin \[get_pins \{[^}]*\}\]", "-reference_pin REGISTER", line.strip())
        if line and not line.startswith("#"):
            lines.append(line)
    return lines


def compare(args):
    problems = []
    print(f"{'corner':<14} {'mode':<6} {'setup hand-off':>14} {'project':>8} {'hold hand-off':>14} {'project':>8} "
          f"{'apart ps':>9} {'ports ps':>9}")
    for corner in args.corners.split():
        for mode in args.modes.split():
            base = os.path.join(args.folder, corner, mode)
            handoff = read_figures(base + "_handoff.txt", problems)
            project = read_figures(base + "_project.txt", problems)
            worst = ports = 0.0
            for key in sorted(set(handoff) | set(project)):
                if key not in handoff or key not in project:
                    problems.append(f"{corner} {mode} {label(key)}: only in the "
                                    f"{'hand-off' if key in handoff else 'project'} session")
                    continue
                apart = apart_ps(handoff[key], project[key])
                if key[0] == "port":
                    if math.isinf(apart):
                        problems.append(f"{corner} {mode} {label(key)}: timed in one session only")
                        continue
                    ports = max(ports, apart)
                    continue
                worst = max(worst, apart)
                if apart > args.tolerance:
                    problems.append(f"{corner} {mode} {label(key)}: hand-off {handoff[key]:.4f} ns, "
                                    f"project {project[key]:.4f} ns, {apart:.1f} ps apart")
            if all(("worst", check) in figures for figures in (handoff, project) for check in ("setup", "hold")):
                print(f"{corner:<14} {mode:<6} {handoff['worst', 'setup']:>14.4f} {project['worst', 'setup']:>8.4f} "
                      f"{handoff['worst', 'hold']:>14.4f} {project['worst', 'hold']:>8.4f} {worst:>9.1f} {ports:>9.1f}")
            written = [constraint_lines(base + f"_{source}.sdc", problems) for source in ("handoff", "project")]
            for source, lines, others in (("hand-off", written[0], written[1]), ("project", written[1], written[0])):
                alone = sorted(set(lines) - set(others))
                for line in alone[:args.lines]:
                    problems.append(f"{corner} {mode} constraint only in the {source} session: {line}")
                if len(alone) > args.lines:
                    problems.append(f"{corner} {mode}: {len(alone) - args.lines} more constraint lines only in the {source} session")
            if len(written[0]) != len(written[1]) and set(written[0]) == set(written[1]):
                problems.append(f"{corner} {mode}: the sessions hold {len(written[0])} and {len(written[1])} constraint lines")
    print("ports ps: the widest gap between the port slacks of the two sessions, which follows from the reference registers")
    return verdict(problems, args.tolerance)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signoff(args):
    problems = []
    if not os.path.isfile(args.report):
        return verdict([f"{args.report}: no sign-off report"], args.tolerance)
    report = json.load(open(args.report))
    figures = report.get("figures", {})
    if sha256(args.layout) not in report.get("inputs", {}).values():
        problems.append(f"{args.report}: the run judged another layout than {args.layout}")
    print(f"sign-off run: {args.report}, verdict {report.get('verdict', 'none')}")
    print(f"{'corner':<14} {'mode':<6} {'check':<6} {'hand-off ns':>12} {'sign-off ns':>12} {'apart ps':>9}")
    for corner in args.corners.split():
        for mode in args.modes.split():
            handoff = read_figures(os.path.join(args.folder, corner, mode) + "_handoff.txt", problems)
            for check in ("setup", "hold"):
                name = f"{check}_slack_{mode}_{corner}_ns"
                if name not in figures or ("worst", check) not in handoff:
                    problems.append(f"{corner} {mode} {check}: no figure {name} in {args.report}"
                                    if name not in figures else f"{corner} {mode} {check}: no hand-off figure")
                    continue
                apart = apart_ps(handoff["worst", check], figures[name])
                print(f"{corner:<14} {mode:<6} {check:<6} {handoff['worst', check]:>12.4f} {figures[name]:>12.4f} {apart:>9.1f}")
                if apart > args.tolerance:
                    problems.append(f"{corner} {mode} {check}: hand-off {handoff['worst', check]:.4f} ns, "
                                    f"sign-off {figures[name]:.4f} ns, {apart:.1f} ps apart")
    return verdict(problems, args.tolerance)


# each 'sdc: PATTERN => REPLACEMENT' line of a case must change the constraints
def case(args):
    text = open(args.sdc).read()
    edits = 0
    for line in open(args.case):
        match = re.match(r"sdc: (.*?) => (.*)$", line.rstrip("\n"))
        if not match:
            continue
        text, count = re.subn(match.group(1), match.group(2), text, flags=re.M)
        if not count:
            sys.exit(f"{args.case}: '{match.group(1)}' matches nothing in {args.sdc}")
        edits += 1
    if not edits:
        sys.exit(f"{args.case}: no sdc edit")
    open(args.output, "w").write(text)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("compare", "signoff"):
        command = commands.add_parser(name)
        command.add_argument("--folder", required=True)
        command.add_argument("--corners", required=True)
        command.add_argument("--modes", required=True)
        command.add_argument("--tolerance", type=float, default=5.0, help="ps")
        command.add_argument("--lines", type=int, default=5, help="differing constraint lines shown from each session")
    commands.choices["signoff"].add_argument("--report", required=True)
    commands.choices["signoff"].add_argument("--layout", required=True)
    command = commands.add_parser("case")
    command.add_argument("--case", required=True)
    command.add_argument("--sdc", required=True)
    command.add_argument("--output", required=True)
    args = parser.parse_args()
    if args.command == "case":
        case(args)
        return 0
    return {"compare": compare, "signoff": signoff}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
