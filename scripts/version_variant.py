#!/usr/bin/env python3
import argparse
import re
import sys


# revision B's rtl with one ID bit inverted, or revision C's netlist with that bit's tie net moved to the other output
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bit", type=int, required=True)
    parser.add_argument("--rtl")
    parser.add_argument("--netlist")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    if arguments.rtl:
        text = open(arguments.rtl).read()
        found = re.findall(r"localparam \[31:0\] IDENTITY = 32'h([0-9a-fA-F]{8});", text)
        if len(found) != 1:
            sys.exit(f"{arguments.rtl}: {len(found)} IDENTITY constants, expected one")
        value = int(found[0], 16) ^ (1 << arguments.bit)
        text = text.replace(f"IDENTITY = 32'h{found[0]};", f"IDENTITY = 32'h{value:08x};")
        print(f"IDENTITY {found[0]} -> {value:08x}")
    else:
        text = open(arguments.netlist).read()
        name = f"version_tie_{arguments.bit}"
        cells = list(re.finditer(r"sky130_fd_sc_hd__conb_1\s+" + name + r"\s*\((.*?)\);", text, re.S))
        if len(cells) != 1:
            sys.exit(f"{arguments.netlist}: {len(cells)} tie cells {name}, expected one")
        body = cells[0].group(1)
        used = [(pin, net) for pin, net in re.findall(r"\.(HI|LO)\(([^()]*)\)", body) if net.strip()]
        if len(used) != 1:
            sys.exit(f"{name}: {len(used)} outputs in use, expected one")
        pin, net = used[0]
        other = "LO" if pin == "HI" else "HI"
        moved = re.sub(r"\.(HI|LO)\([^()]*\)", "", body)
        moved = re.sub(r",\s*,", ",", moved).strip().strip(",")
        moved = f".{other}({net.strip()}), {moved}" if moved else f".{other}({net.strip()})"
        start, end = cells[0].span(1)
        text = text[:start] + moved + text[end:]
        print(f"{name}: {net.strip()} moved from {pin} to {other}")
    open(arguments.output, "w").write(text)


if __name__ == "__main__":
    main()
