#!/usr/bin/env python3
import argparse
import os
import re

from layout_drawing import (MACRO_FILL, MACRO_FRAME, MACRO_TEXT, SRAM_LEF, Design, Picture, fail, macro_label,
                            overlaps, read_macro_sizes)

LANE_COLOURS = ["#1f77b4", "#ff7f0e", "#2ca02c", "#9467bd", "#8c564b", "#e377c2", "#bcbd22", "#17becf"]

# unit, colour, instance name prefixes
UNITS = [
    ("matched filter", "#d62728", ("u_filter.",)),
    ("peak detector", "#7b4173", ("u_peak.",)),
    ("candidate queue", "#e7ba52", ("u_cand_queue.",)),
    ("track linker", "#6b6ecf", ("u_linker.",)),
    ("report formatter", "#31a354", ("u_report.",)),
    ("registers and resets", "#843c39", ("u_regs.", "u_px_reset", "u_cfg_reset")),
]
TOP_LEVEL = ("top level and buffers", "#808080")
LEADER = "#202020"

# repair names the buffers on a macro's pins after the pin's net, as in g_lane_3_.u_lane.u_history
LANE = re.compile(r"^g_lane(?:\[(\d+)\]|_(\d+)_)\.")
PHYSICAL = re.compile(r"__(tap|fill|decap)")


def unit_of(name):
    lane = LANE.match(name)
    if lane:
        number = int(lane.group(1) or lane.group(2))
        return f"lane {number}", LANE_COLOURS[number % len(LANE_COLOURS)]
    for label, colour_text, prefixes in UNITS:
        if name.startswith(prefixes):
            return label, colour_text
    return TOP_LEVEL


# candidate places round a point, nearest first, in steps of the label's height and half its width
def candidates(x, y, width, height):
    steps = []
    for row in range(-12, 13):
        for column in range(-8, 9):
            steps.append((abs(row) * height + abs(column) * width / 2, column, row))
    for _, column, row in sorted(steps):
        yield x - width / 2 + column * width / 2, y - height / 2 + row * height


# a unit can lie in separate parts (a lane has cells by the west pins and by its macro), and its
# centroid then falls between them, so each part that holds a sizeable share of the unit's cells gets a label of its own
def parts(points, square=50.0, least=4, share=0.15):
    squares = {}
    for x, y in points:
        squares.setdefault((int(x // square), int(y // square)), []).append((x, y))
    filled = {key for key, members in squares.items() if len(members) >= least}
    found = []
    while filled:
        queue = [filled.pop()]
        members = []
        while queue:
            column, row = queue.pop()
            members += squares[(column, row)]
            for neighbour in [(column + dx, row + dy) for dx in (-1, 0, 1) for dy in (-1, 0, 1)]:
                if neighbour in filled:
                    filled.remove(neighbour)
                    queue.append(neighbour)
        if len(members) >= share * len(points):
            centre = (sum(x for x, _ in members) / len(members), sum(y for _, y in members) / len(members))
            found.append((len(members), centre))
    return sorted(found, reverse=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro-lef", default=SRAM_LEF)
    parser.add_argument("--title", default="standard cells by unit")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    design = Design(arguments.def_file)
    sizes = read_macro_sizes(arguments.macro_lef)
    macros = design.macros(sizes)

    cells = {}
    colours = {}
    physical = 0
    unplaced = 0
    for name, master, x, y, _ in design.components:
        if master in sizes:
            continue
        if PHYSICAL.search(master):
            physical += 1
            continue
        if x is None:
            unplaced += 1
            continue
        unit, colour_text = unit_of(name)
        cells.setdefault(unit, []).append((x, y))
        colours[unit] = colour_text
    if not cells:
        fail(f"no placed standard cell in {arguments.def_file} ({unplaced} unplaced)")

    # summary, largest unit first
    order = sorted(cells, key=lambda unit: -len(cells[unit]))
    labels = []
    print(f"{'unit':24} {'cells':>6} {'centroid um':>16}   labelled parts, cells at um")
    for unit in order:
        points = cells[unit]
        centroid = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        found = parts(points)
        if len(found) < 2:
            found = [(len(points), centroid)]
        labels += [(count, unit, centre) for count, centre in found]
        places = ", ".join(f"{count} at ({x:.0f}, {y:.0f})" for count, (x, y) in found)
        print(f"{unit:24} {len(points):6} {centroid[0]:7.0f} {centroid[1]:7.0f}   {places}")
    print(f"{'total':24} {sum(len(points) for points in cells.values()):6}")
    print(f"macros: {len(macros)}, tap, fill and decap cells left out: {physical}, unplaced cells left out: {unplaced}")

    left, bottom, right, top = design.die
    width = right - left
    margin = 0.02 * width
    scale = (width + 2 * margin) / 1600
    text_height = 15 * scale
    dot = 2 * scale
    title_top = top + margin + 3.6 * text_height
    area = (left - margin, bottom - margin, right + margin, title_top)

    # layers from the bottom up
    picture = Picture()
    picture.box(design.die, "#ffffff", "#000000", solid=False)
    for name, box in macros:
        picture.box(box, MACRO_FILL, MACRO_FRAME)
    for unit in reversed(order):
        for x, y in cells[unit]:
            picture.box((x, y, x + dot, y + dot), colours[unit])
    picture.layer(LEADER)
    picture.layer("#ffffff", "#000000")
    picture.layer("#000000")

    # macro labels, which unit labels keep clear of
    taken = []
    for name, (x0, y0, x1, y1) in macros:
        label = macro_label(name)
        label_width, _ = picture.text_size(label, text_height)
        x = (x0 + x1 - label_width) / 2
        y = (y0 + y1 - text_height) / 2
        picture.text(label, x, y, text_height, MACRO_TEXT)
        taken.append((x, y, x + label_width, y + text_height))

    # unit labels, a colour swatch and the name on white, the largest part placed first
    padding = 0.4 * text_height
    for _, unit, (x, y) in sorted(labels, key=lambda label: -label[0]):
        text_width, _ = picture.text_size(unit, text_height)
        box_width = text_width + 1.6 * text_height + 2 * padding
        box_height = text_height + 2 * padding
        for x0, y0 in candidates(x, y, box_width, box_height + padding):
            box = (x0, y0, x0 + box_width, y0 + box_height)
            inside = box[0] >= left and box[1] >= bottom and box[2] <= right and box[3] <= top
            clearance = (x0 - padding, y0 - padding, box[2] + padding, box[3] + padding)
            if inside and not any(overlaps(clearance, other) for other in taken):
                break
        else:
            fail(f"no free place for the label of {unit}")
        taken.append(box)
        if not (box[0] <= x <= box[2] and box[1] <= y <= box[3]):
            end_x = min(max(x, box[0]), box[2])
            end_y = min(max(y, box[1]), box[3])
            picture.line([(x, y), (end_x, end_y)], scale, LEADER)
        picture.box(box, "#ffffff", "#000000")
        swatch = (box[0] + padding, box[1] + padding, box[0] + padding + text_height, box[1] + padding + text_height)
        picture.box(swatch, colours[unit], "#000000")
        picture.text(unit, swatch[2] + 0.6 * text_height, box[1] + padding, text_height, "#000000")

    picture.text(arguments.title, left, top + margin + 1.2 * text_height, 1.3 * text_height, "#000000")
    picture.save(arguments.output, area)
    print(f"picture: {os.path.abspath(arguments.output)}")


if __name__ == "__main__":
    main()
