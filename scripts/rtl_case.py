#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--case", required=True)
parser.add_argument("--design", default="design.json")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

# each "rtl:" line is FILE: PATTERN => REPLACEMENT, and its pattern must match exactly once
edits = []
for line in open(arguments.case):
    line = line.strip()
    if line.startswith("rtl:"):
        name, rule = line[4:].strip().split(":", 1)
        pattern, replacement = rule.split(" => ", 1)
        edits.append((name.strip(), pattern.strip(), replacement.strip()))
if not edits:
    sys.exit(f"{arguments.case}: no rtl line")

files = json.load(open(arguments.design))["files"]
os.makedirs(arguments.output, exist_ok=True)
sources = []
for path in files:
    text = open(path).read()
    for name, pattern, replacement in edits:
        if os.path.basename(path) != name:
            continue
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            sys.exit(f"{arguments.case}: {pattern} matches {count} times in {path}")
        print(f"{path}: {pattern} => {replacement}")
    copy = os.path.join(arguments.output, os.path.basename(path))
    open(copy, "w").write(text)
    sources.append(copy)

missing = {name for name, _, _ in edits} - {os.path.basename(path) for path in files}
if missing:
    sys.exit(f"{arguments.case}: {' '.join(sorted(missing))} is not in {arguments.design}")
open(os.path.join(arguments.output, "sources.f"), "w").write("\n".join(sources) + "\n")
