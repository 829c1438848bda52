#!/usr/bin/env python3
import argparse
import re
import sys


def read_order(path, problems):
    chains = []
    for line in open(path):
        if line.startswith("chain "):
            fields = line.split()
            chains.append({"index": int(fields[1]), "clock": fields[2], "length": int(fields[3]), "flops": []})
        elif line.strip():
            if not chains:
                sys.exit(f"{path}: flop before the first chain line")
            chains[-1]["flops"].append(line.strip().replace("\\", ""))
    if not chains:
        problems.append(f"{path} holds no chain")
    return chains


# a case edits the chains as read: "drop: CHAIN COUNT" takes the last COUNT flip-flops off a chain, and "remove: spare"
# takes the first spare flip-flop of the domain patterns off its chain
def apply_case(path, chains, domains):
    for line in open(path):
        if not line.strip() or line.startswith("#"):
            continue
        key, value = (part.strip() for part in line.split(":", 1))
        if key == "drop":
            index, count = (int(word) for word in value.split())
            chain = next((chain for chain in chains if chain["index"] == index), None)
            if chain is None or count > len(chain["flops"]):
                sys.exit(f"{path}: no chain {index} with {count} flip-flops to drop")
            del chain["flops"][len(chain["flops"]) - count:]
            chain["length"] -= count
            print(f"case: the last {count} flip-flops of chain {index} dropped")
        elif key == "remove" and value == "spare":
            for chain in chains:
                found = [flop for flop in chain["flops"] if any(pattern.fullmatch(flop) for pattern, _ in domains)]
                if found:
                    chain["flops"].remove(found[0])
                    chain["length"] -= 1
                    print(f"case: {found[0]} taken off chain {chain['index']}")
                    break
            else:
                sys.exit(f"{path}: no spare flip-flop on any chain")
        elif key != "expect":
            sys.exit(f"{path}: unknown line '{line.strip()}'")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--order", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--balanced", required=True, help="the clock whose chains must be balanced")
    parser.add_argument("--within", type=int, default=2, help="most flip-flops by which two balanced chains may differ")
    parser.add_argument("--domain", action="append", default=[],
                        help="PATTERN=CLOCK: netlist instances that match must each stand on one chain of CLOCK")
    parser.add_argument("--case", help="edits of the chains as read, for a case that must fail")
    arguments = parser.parse_args()

    problems = []
    domains = []
    for item in arguments.domain:
        pattern, equals, clock = item.rpartition("=")
        if not equals or not pattern:
            sys.exit(f"--domain {item}: give PATTERN=CLOCK")
        domains.append((re.compile(pattern), clock))
    chains = read_order(arguments.order, problems)
    if arguments.case:
        apply_case(arguments.case, chains, domains)

    names = re.findall(r"^\s*\S+\s+\\?(\S+?)\s*\(", open(arguments.netlist).read(), re.M)
    wanted = {name: clock for name in names for pattern, clock in domains if pattern.fullmatch(name)}
    places = {}
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            problems.append(f"chain {chain['index']} lists {len(chain['flops'])} flip-flops, its header says "
                            f"{chain['length']}")
        for position, flop in enumerate(chain["flops"]):
            if flop in places:
                problems.append(f"{flop} stands on chain {places[flop][0]['index']} and on chain {chain['index']}")
            places[flop] = (chain, position)

    print(f"{'chain':>5}  {'clock':<8}  {'length':>6}  {'spare flip-flops':>16}")
    for chain in chains:
        spares = sum(1 for flop in chain["flops"] if flop in wanted)
        print(f"{chain['index']:>5}  {chain['clock']:<8}  {len(chain['flops']):>6}  {spares:>16}")

    balanced = [len(chain["flops"]) for chain in chains if chain["clock"] == arguments.balanced]
    if not balanced:
        problems.append(f"no chain of {arguments.balanced}")
    else:
        print(f"{arguments.balanced} chains: {len(balanced)}, {min(balanced)} to {max(balanced)} flip-flops")
        if max(balanced) - min(balanced) > arguments.within:
            problems.append(f"{arguments.balanced} chains {min(balanced)} to {max(balanced)} long, more than "
                            f"{arguments.within} apart")

    counts = {}
    for name, clock in sorted(wanted.items()):
        if name not in places:
            problems.append(f"{name} stands on no chain")
            continue
        chain, position = places[name]
        counts[chain["clock"]] = counts.get(chain["clock"], 0) + 1
        if chain["clock"] != clock:
            problems.append(f"{name} stands on chain {chain['index']} of {chain['clock']}, not on a chain of {clock}")
    if domains and not wanted:
        problems.append(f"{arguments.netlist} holds no instance that the domain patterns name")
    print(f"spare flip-flops: {len(wanted)} in the netlist, " +
          ", ".join(f"{count} on chains of {clock}" for clock, count in sorted(counts.items())))

    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print(f"SCAN CHAINS FAIL: {len(problems)} findings")
        return 1
    print("SCAN CHAINS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
