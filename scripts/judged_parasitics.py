#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import sys


# the parasitics of a sign-off run, named only where that run judged this very layout
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("folders", nargs="+")
    arguments = parser.parse_args()

    if not os.path.exists(arguments.layout):
        return 0
    digest = hashlib.sha256(open(arguments.layout, "rb").read()).hexdigest()
    for folder in arguments.folders:
        report = os.path.join(folder, "report.json")
        spef = os.path.join(folder, "parasitics", f"{arguments.corner}.spef")
        if not os.path.exists(report) or not os.path.exists(spef):
            continue
        # the layout of a run is the DEF streamed to the GDS that it judged, a frozen start being read beside it
        inputs = json.load(open(report)).get("inputs", {})
        if any(path.endswith(".def") and value == digest and path[:-4] + ".gds" in inputs
               for path, value in inputs.items()):
            print(spef)
            return 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
