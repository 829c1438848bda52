#!/usr/bin/env python3
import argparse
import os
import re

from layout_drawing import (MACRO_FILL, MACRO_FRAME, MACRO_TEXT, SRAM_LEF, Design, Picture, fail, macro_label,
                            need_file, read_macro_sizes)

# bands of tracks over capacity, lowest first, with the colours of vertical and horizontal edges
BANDS = [
    (1, 1, "1 track", "#fdae61", "#92c5de"),
    (2, 2, "2 tracks", "#f46d43", "#4393c3"),
    (3, 4, "3 to 4 tracks", "#d73027", "#2166ac"),
    (5, None, "5 or more tracks", "#67001f", "#053061"),
]

VIOLATION = re.compile(r"^violation type:\s*(Horizontal|Vertical) congestion\s*$")
COMMENT = re.compile(r"capacity:(\d+)\s+usage:(\d+)")
BOUNDS = re.compile(r"bbox = \(\s*(-?[\d.]+),\s*(-?[\d.]+)\)\s*-\s*\(\s*(-?[\d.]+),\s*(-?[\d.]+)\)")


# every block needs its direction, capacity, usage and box, or the report is not the router's
def read_report(path):
    need_file(path)
    edges = []
    block = None
    text = open(path).read()
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if line.startswith("violation type:"):
            if block is not None:
                fail(f"{path}:{block['line']}: block without a capacity or a bbox line")
            match = VIOLATION.match(line)
            if not match:
                fail(f"{path}:{number}: unknown violation type in '{line}'")
            block = {"line": number, "direction": match.group(1).lower()}
        elif block is not None and line.startswith("comment:"):
            match = COMMENT.search(line)
            if not match:
                fail(f"{path}:{number}: no capacity and usage in '{line}'")
            block["capacity"], block["usage"] = int(match.group(1)), int(match.group(2))
        elif block is not None and line.startswith("bbox"):
            match = BOUNDS.search(line)
            if not match or "capacity" not in block:
                fail(f"{path}:{number}: bbox line without a box or before the capacity line")
            block["box"] = tuple(float(value) for value in match.groups())
            edges.append(block)
            block = None
    if block is not None:
        fail(f"{path}:{block['line']}: block without a capacity or a bbox line")
    if text.strip() and not edges:
        fail(f"{path} is not empty but holds no congestion block")
    return edges


def band_of(over):
    for band in BANDS:
        if over >= band[0] and (band[1] is None or over <= band[1]):
            return band
    return None


def tracks_word(count):
    return f"{count} track" if count == 1 else f"{count} tracks"


# nearest macro to a point, with the side of it on which the point lies
def place_of(x, y, macros):
    best = None
    for name, (x0, y0, x1, y1) in macros:
        dx = max(x0 - x, 0, x - x1)
        dy = max(y0 - y, 0, y - y1)
        distance = (dx * dx + dy * dy) ** 0.5
        if best is None or distance < best[0]:
            if distance == 0:
                side = "over"
            elif dx >= dy:
                side = "east of" if x > x1 else "west of"
            else:
                side = "north of" if y > y1 else "south of"
            best = (distance, side, macro_label(name))
    distance, side, label = best
    if side == "over":
        return f"over the {label} macro"
    return f"{distance:.1f} um {side} the {label} macro"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--macro-lef", default=SRAM_LEF)
    parser.add_argument("--title", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    design = Design(arguments.def_file)
    macros = design.macros(read_macro_sizes(arguments.macro_lef))
    edges = read_report(arguments.report)
    left, bottom, right, top = design.die
    for edge in edges:
        x0, y0, x1, y1 = edge["box"]
        if x0 < left or y0 < bottom or x1 > right or y1 > top:
            fail(f"{arguments.report}:{edge['line']}: edge box {edge['box']} lies outside the die of {arguments.def_file}")

    # the report also lists edges within their capacity, so an edge counts where its usage exceeds it, as in the
    # flow's own summary
    crowded = [edge for edge in edges if edge["usage"] > edge["capacity"]]
    for edge in crowded:
        edge["over"] = edge["usage"] - edge["capacity"]

    # summary
    print(f"edges listed in the report: {len(edges)}, over capacity: {len(crowded)}")
    for direction in ("vertical", "horizontal"):
        group = [edge for edge in crowded if edge["direction"] == direction]
        print(f"  {direction}: {len(group)} edges, {sum(edge['over'] for edge in group)} tracks over")
    print(f"tracks over capacity: {sum(edge['over'] for edge in crowded)}")
    counts = [sum(1 for edge in crowded if band_of(edge["over"]) is band) for band in BANDS]
    print("edges by tracks over: " + ", ".join(f"{band[2]} {count}" for band, count in zip(BANDS, counts)))
    subtitle = "no gcell edge over capacity"
    if crowded:
        worst = max(crowded, key=lambda edge: (edge["over"], edge["usage"] / max(edge["capacity"], 1)))
        ties = sum(1 for edge in crowded if edge["over"] == worst["over"])
        x0, y0, x1, y1 = worst["box"]
        where = place_of((x0 + x1) / 2, (y0 + y1) / 2, macros)
        print(f"worst edge: {worst['direction']}, {tracks_word(worst['over'])} over (usage {worst['usage']}, "
              f"capacity {worst['capacity']}), gcell ({x0:.1f}, {y0:.1f}) to ({x1:.1f}, {y1:.1f}) um, {where}")
        if ties > 1:
            print(f"  {ties} edges are {tracks_word(worst['over'])} over")
        subtitle = (f"{len(crowded)} gcell edges over capacity by {sum(edge['over'] for edge in crowded)} tracks, "
                    f"worst edge {tracks_word(worst['over'])} over at ({x0:.0f}, {y0:.0f}) um")

    # picture bands in um, with text about 15 pixels high
    width = right - left
    scale = (width * 1.04) / 1600
    text_height = 15 * scale
    margin = 0.02 * width
    legend_bottom = bottom - margin - 4.2 * text_height
    title_top = top + margin + 3.6 * text_height
    area = (left - margin, legend_bottom - margin, right + margin, title_top)

    picture = Picture()
    picture.box(design.die, "#ffffff", "#000000", solid=False)
    for name, box in macros:
        picture.box(box, MACRO_FILL, MACRO_FRAME)
    for direction, column in (("vertical", 3), ("horizontal", 4)):
        for edge in crowded:
            if edge["direction"] == direction:
                picture.box(edge["box"], band_of(edge["over"])[column])
    for name, (x0, y0, x1, y1) in macros:
        label = macro_label(name)
        label_width, _ = picture.text_size(label, text_height)
        picture.text(label, (x0 + x1 - label_width) / 2, (y0 + y1 - text_height) / 2, text_height, MACRO_TEXT)

    picture.text(arguments.title, left, top + margin + 2 * text_height, 1.3 * text_height, "#000000")
    picture.text(subtitle, left, top + margin + 0.3 * text_height, text_height, "#000000")

    # legend rows under the die
    label_width = picture.text_size("horizontal edges", text_height)[0] + 2 * text_height
    band_width = 2.2 * text_height + max(picture.text_size(band[2] + " over", text_height)[0] for band in BANDS) + 2 * text_height
    for row, (direction, column) in enumerate((("vertical edges", 3), ("horizontal edges", 4))):
        y = bottom - margin - (1.2 + row * 1.8) * text_height
        picture.text(direction, left, y, text_height, "#000000")
        x = left + label_width
        for band in BANDS:
            picture.box((x, y, x + 1.6 * text_height, y + text_height), band[column])
            picture.text(band[2] + " over", x + 2.2 * text_height, y, text_height, "#000000")
            x += band_width
    picture.box((x, y, x + 1.6 * text_height, y + text_height), MACRO_FILL, MACRO_FRAME)
    picture.text("macro", x + 2.2 * text_height, y, text_height, "#000000")

    picture.save(arguments.output, area)
    print(f"picture: {os.path.abspath(arguments.output)}")


if __name__ == "__main__":
    main()
