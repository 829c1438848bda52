#!/usr/bin/env python3
"""Capacitance per micron of each routing layer in a window of a routed layout, as extracted parasitics give it.

Every net whose wiring lies wholly inside the window is one sample: its total capacitance from the SPEF against its
wire length on each layer and its via count from the DEF, fitted by least squares. The fit is a report for weighing a
route, not a check: it judges nothing. Any input it cannot read, or too few samples for the fit, fails it.
"""
import argparse
import re
import sys

LAYERS = ["met1", "met2", "met3", "met4", "met5"]
SEGMENT = re.compile(r"(?:ROUTED|NEW) (li1|met\d) (?:\d+ )?(?:TAPER |TAPERRULE \S+ |STYLE \d+ )*\( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (\S+) (\S+)(?: -?\d+)? \)"
                     r"(?: (\w+))?\s*;?\s*$")
VIA = re.compile(r"(?:ROUTED|NEW) (li1|met\d) (?:\d+ )?(?:TAPER |TAPERRULE \S+ |STYLE \d+ )*\( (-?\d+) (-?\d+)(?: -?\d+)? \) (\w+)\s*;?\s*$")
# a patch of metal at a point, which adds no length
PATCH = re.compile(r"(?:ROUTED|NEW) (li1|met\d) (?:TAPER |TAPERRULE \S+ )*\( (-?\d+) (-?\d+) \) RECT \( -?\d+ -?\d+ -?\d+ -?\d+ \)\s*;?\s*$")


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# each net's wire length by layer (um) and via count, and the box of its wiring (um), from the NETS section
def read_def(path):
    nets = {}
    units = None
    current = None
    in_nets = False
    with open(path) as file:
        for line in file:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            text = line.strip()
            if text.startswith("- "):
                current = {"length": dict.fromkeys(LAYERS, 0.0), "vias": 0, "box": None}
                nets[plain(text.split()[1])] = current
                continue
            if current is None or not ("ROUTED" in text or "NEW" in text):
                continue
            match = SEGMENT.search(text)
            if match:
                layer, x0, y0, x1, y1, via = match.groups()
                x0, y0 = int(x0), int(y0)
                x1 = x0 if x1 == "*" else int(x1)
                y1 = y0 if y1 == "*" else int(y1)
                points = [(x0, y0), (x1, y1)]
                if layer in current["length"]:
                    current["length"][layer] += abs(x1 - x0) + abs(y1 - y0)
                if via:
                    current["vias"] += 1
            elif PATCH.search(text):
                match = PATCH.search(text)
                points = [(int(match.group(2)), int(match.group(3)))]
            else:
                match = VIA.search(text)
                if not match:
                    raise Failure(f"{path}: a wiring line not understood: {text[:120]}")
                points = [(int(match.group(2)), int(match.group(3)))]
                current["vias"] += 1
            for x, y in points:
                box = current["box"]
                current["box"] = (x, y, x, y) if box is None else \
                    (min(box[0], x), min(box[1], y), max(box[2], x), max(box[3], y))
    if units is None or not in_nets or not nets:
        raise Failure(f"{path}: no units or no NETS section")
    for net in nets.values():
        net["length"] = {layer: value / units for layer, value in net["length"].items()}
        if net["box"] is not None:
            net["box"] = tuple(value / units for value in net["box"])
    return nets


# each net's total capacitance in fF, from the D_NET lines and the name map
def read_spef(path):
    names = {}
    totals = {}
    unit = None
    with open(path) as file:
        for line in file:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"PF": 1000.0, "FF": 1.0}[scale.upper()]
            elif line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                totals[plain(names.get(key, key))] = float(total)
            elif line.startswith("*") and not totals:
                match = re.match(r"^(\*\d+) (\S+)\s*$", line)
                if match:
                    names[match.group(1)] = match.group(2)
    if unit is None or not totals:
        raise Failure(f"{path}: no capacitance unit or no D_NET")
    return {name: total * unit for name, total in totals.items()}


def solve(rows, values):
    """Least squares by the normal equations, with Gauss-Jordan elimination and partial pivoting."""
    size = len(rows[0])
    matrix = [[sum(row[i] * row[j] for row in rows) for j in range(size)] +
              [sum(row[i] * value for row, value in zip(rows, values))] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(matrix[row][column]))
        if abs(matrix[pivot][column]) < 1e-9:
            raise Failure("the samples do not determine every coefficient")
        matrix[column], matrix[pivot] = matrix[pivot], matrix[column]
        for row in range(size):
            if row != column:
                factor = matrix[row][column] / matrix[column][column]
                matrix[row] = [a - factor * b for a, b in zip(matrix[row], matrix[column])]
    return [matrix[i][size] / matrix[i][i] for i in range(size)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--window", required=True, help="x0 y0 x1 y1 in um")
    parser.add_argument("--nets", default="", help="nets whose figures are listed beside the fit")
    parser.add_argument("--min-samples", type=int, default=200)
    arguments = parser.parse_args()

    x0, y0, x1, y1 = (float(value) for value in arguments.window.split())
    nets = read_def(arguments.def_file)
    capacitance = read_spef(arguments.spef)
    used = [layer for layer in LAYERS]
    rows, values = [], []
    for name, net in nets.items():
        box = net["box"]
        if box is None or name not in capacitance:
            continue
        if box[0] < x0 or box[1] < y0 or box[2] > x1 or box[3] > y1:
            continue
        rows.append([net["length"][layer] for layer in used] + [net["vias"]])
        values.append(capacitance[name])
    # a layer with no wire among the samples leaves its coefficient free, so it drops out of the fit
    present = [i for i in range(len(used) + 1) if any(row[i] > 0 for row in rows)]
    if len(rows) < arguments.min_samples:
        raise Failure(f"{len(rows)} nets lie wholly in the window, fewer than {arguments.min_samples}")
    fit = solve([[row[i] for i in present] for row in rows], values)
    residual = [value - sum(c * row[i] for c, i in zip(fit, present)) for row, value in zip(rows, values)]
    spread = (sum(r * r for r in residual) / len(residual)) ** 0.5
    labels = used + ["via"]
    print(f"window {x0:g} {y0:g} {x1:g} {y1:g} um: {len(rows)} nets wholly inside, "
          f"{arguments.def_file} against {arguments.spef}")
    for c, i in zip(fit, present):
        total = sum(row[i] for row in rows)
        unit = "fF per via" if labels[i] == "via" else "fF/um"
        amount = f"{total:.0f} vias" if labels[i] == "via" else f"{total:.0f} um"
        print(f"  {labels[i]:5s} {c:.4f} {unit} ({amount} among the samples)")
    print(f"  residual per net: {spread:.2f} fF (root mean square)")
    for name in arguments.nets.split():
        if name not in nets or name not in capacitance:
            raise Failure(f"net {name} is not in both files")
        lengths = ", ".join(f"{layer} {nets[name]['length'][layer]:.1f}" for layer in used if nets[name]["length"][layer])
        print(f"  net {name}: {capacitance[name]:.2f} fF, um by layer: {lengths}, {nets[name]['vias']} vias")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, ValueError, KeyError) as error:
        print(f"layer capacitance: {error}", file=sys.stderr)
        sys.exit(1)
