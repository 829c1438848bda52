#!/usr/bin/env python3
import argparse
import re
import sys


def read_order(path):
    chains = []
    for line in open(path):
        if line.startswith("chain "):
            fields = line.split()
            chains.append({"index": int(fields[1]), "clock": fields[2], "length": int(fields[3]),
                           "ports": fields[4:], "flops": []})
        elif line.strip():
            if not chains:
                sys.exit(f"{path}: flop before the first chain line")
            chains[-1]["flops"].append(line.strip())
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            sys.exit(f"{path}: chain {chain['index']} lists {len(chain['flops'])} flops, its header says {chain['length']}")
    return chains


def listed_lines(path):
    return [line.strip() for line in open(path) if line.strip() and not line.lstrip().startswith("#")]


# a chain, the flop after which the new one is stitched, and the new flop, by unescaped names; each insertion applies
# to the chains as the ones above it left them
def read_insertions(path, extra=()):
    lines = [(path, line) for line in listed_lines(path)] if path else []
    insertions = []
    for source, line in lines + [("case", line) for line in extra]:
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit():
            raise ValueError(f"{source}: unreadable insertion '{line}'")
        insertions.append((int(fields[0]), fields[1], fields[2]))
    if not insertions:
        raise ValueError(f"{path}: no insertions")
    return insertions


def inserted(chains, insertions):
    chains = {index: list(flops) for index, flops in chains.items()}
    for chain, after, new in insertions:
        if after not in chains.get(chain, []):
            raise ValueError(f"chain {chain} holds no flop {after}")
        if any(new in flops for flops in chains.values()):
            raise ValueError(f"{new} is on a chain already")
        chains[chain].insert(chains[chain].index(after) + 1, new)
    return chains


def verilog_name(name):
    name = name.replace("\\[", "[").replace("\\]", "]")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def instance_span(text, name):
    match = re.search(r"\n\s*\S+\s+" + re.escape(verilog_name(name)) + r"\s*\(", text)
    if not match:
        sys.exit(f"flop {name} is not in the netlist")
    return match.start(), text.index(";", match.end())


def scan_input(text, name):
    start, end = instance_span(text, name)
    match = re.search(r"\.SCD\(\s*([^()]*?)\s*\)", text[start:end])
    if not match:
        sys.exit(f"flop {name} has no scan input")
    return start + match.start(1), start + match.end(1), match.group(1)


def plusargs(arguments):
    chains = read_order(arguments.order)
    if len(chains) != arguments.chains:
        sys.exit(f"{arguments.order}: {len(chains)} chains, the design has {arguments.chains}")
    print(f"+chains={len(chains)}")
    for chain in chains:
        print(f"+length{chain['index']}={chain['length']}")


# a case names a chain and a position, and the flop there is taken out of the chain, so the chain is one short
def bypass(arguments):
    fields = {}
    for line in listed_lines(arguments.case):
        key, value = line.split(":", 1)
        fields[key.strip()] = value.strip()
    if "bypass" not in fields:
        sys.exit(f"{arguments.case}: no bypass line")
    chain_index, position = (int(word) for word in fields["bypass"].split())
    chains = {chain["index"]: chain for chain in read_order(arguments.order)}
    flops = chains[chain_index]["flops"]
    if not 0 <= position < len(flops) - 1:
        sys.exit(f"{arguments.case}: chain {chain_index} has no flop after position {position}")

    text = open(arguments.netlist).read()
    _, _, skipped_input = scan_input(text, flops[position])
    start, end, _ = scan_input(text, flops[position + 1])
    text = text[:start] + skipped_input + text[end:]
    open(arguments.output, "w").write(text)
    print(f"chain {chain_index}: {flops[position + 1]} now takes {skipped_input}, past {flops[position]}")


# the revision's scan order, with the chain lengths of the headers updated
def insert(arguments):
    chains = read_order(arguments.order)
    try:
        flops = inserted({chain["index"]: [name.replace("\\", "") for name in chain["flops"]] for chain in chains},
                         read_insertions(arguments.insertions))
    except ValueError as error:
        sys.exit(str(error))

    with open(arguments.output, "w") as output:
        for chain in chains:
            names = flops[chain["index"]]
            output.write(" ".join(["chain", str(chain["index"]), chain["clock"], str(len(names))] + chain["ports"]) + "\n")
            output.writelines("  " + re.sub(r"([\[\]])", r"\\\1", name) + "\n" for name in names)
            if len(names) != chain["length"]:
                print(f"chain {chain['index']}: {chain['length']} flops, now {len(names)}")


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("plusargs")
    command.add_argument("--order", required=True)
    command.add_argument("--chains", type=int, default=8)
    command.set_defaults(run=plusargs)
    command = commands.add_parser("bypass")
    command.add_argument("--case", required=True)
    command.add_argument("--order", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--output", required=True)
    command.set_defaults(run=bypass)
    command = commands.add_parser("insert")
    command.add_argument("--order", required=True)
    command.add_argument("--insertions", required=True)
    command.add_argument("--output", required=True)
    command.set_defaults(run=insert)
    arguments = parser.parse_args()
    arguments.run(arguments)
