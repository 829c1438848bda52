#!/usr/bin/env python3
import argparse
import re
import sys

from def_sections import entries, section


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edited", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--append", help="nets whose routed wiring is added to their own as new branches")
    arguments = parser.parse_args()

    edited = open(arguments.edited).read()
    routed = open(arguments.routed).read()
    names = open(arguments.nets).read().split()

    # the routing session may add no cell and move none
    if section(edited, "COMPONENTS").group(1) != section(routed, "COMPONENTS").group(1):
        raise SystemExit("the routing session changed the components")

    nets = section(edited, "NETS")
    mine = entries(nets.group(1))
    theirs = entries(section(routed, "NETS").group(1))
    body = nets.group(1)
    for name in names:
        if name not in mine or name not in theirs:
            raise SystemExit(f"changed net {name} is missing from the {'edited' if name not in mine else 'routed'} DEF")
        if not re.search(r"\+ ROUTED", theirs[name]):
            raise SystemExit(f"changed net {name} has no routing")
        body = body.replace(mine[name], theirs[name], 1)
    branches = open(arguments.append).read().split() if arguments.append else []
    for name in branches:
        if name not in mine or name not in theirs:
            raise SystemExit(f"branch net {name} is missing from the {'edited' if name not in mine else 'routed'} DEF")
        added = re.search(r"\+ ROUTED (.*?)\s*;\s*$", theirs[name], re.S)
        kept = re.search(r"\s*;\s*$", mine[name])
        if not added or "+ ROUTED" not in mine[name]:
            raise SystemExit(f"branch net {name} has no {'branch' if not added else 'wiring of its own'}")
        branch = " ".join(added.group(1).split())
        body = body.replace(mine[name], mine[name][:kept.start()] + "\n      NEW " + branch.replace(" NEW ", "\n      NEW ")
                            + mine[name][kept.start():], 1)
    output = edited[:nets.start(1)] + body + edited[nets.end(1):]
    open(arguments.output, "w").write(output)
    print(f"spliced {len(names)} routed nets and {len(branches)} branches into {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
