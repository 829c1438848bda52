import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

SRAM_LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                        "sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef")
PICTURE_WIDTH = 1600
MACRO_FILL = "#b4b4b4"
MACRO_FRAME = "#707070"
MACRO_TEXT = "#404040"


def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(1)


def need_file(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")


# block macros of a LEF, by name, with their size in um
def read_macro_sizes(path):
    need_file(path)
    sizes = {}
    classes = {}
    name = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif name and len(words) >= 2 and words[0] == "CLASS":
            classes[name] = words[1]
        elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
            sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
        elif name and words[:2] == ["END", name]:
            name = None
    blocks = {name: size for name, size in sizes.items() if classes.get(name) == "BLOCK"}
    if not blocks:
        fail(f"no block macro with a size in {path}")
    return blocks


COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


class Design:
    def __init__(self, path):
        need_file(path)
        self.path = path
        self.units = None
        self.die = None
        self.components = []
        statement = None
        section = False
        for line in open(path):
            if self.units is None and line.startswith("UNITS DISTANCE MICRONS"):
                self.units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                self.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("COMPONENTS"):
                section = True
            elif line.startswith("END COMPONENTS"):
                break
            elif section:
                statement = line.strip() if statement is None else statement + " " + line.strip()
                if statement.endswith(";"):
                    self.add_component(statement)
                    statement = None
        if self.units is None or self.die is None:
            fail(f"{path} has no UNITS or DIEAREA line")
        if not self.components:
            fail(f"{path} has no placed component")
        self.die = tuple(value / self.units for value in self.die)

    # names lose their backslash escapes here, so g_lane\[3\] reads g_lane[3]
    def add_component(self, statement):
        component = COMPONENT.match(statement)
        placement = PLACEMENT.search(statement)
        if not component:
            return
        name, master = component.groups()
        if placement:
            x, y = int(placement.group(2)) / self.units, int(placement.group(3)) / self.units
            self.components.append((name.replace("\\", ""), master, x, y, placement.group(4)))
        else:
            self.components.append((name.replace("\\", ""), master, None, None, None))

    def macros(self, sizes):
        boxes = []
        for name, master, x, y, orientation in self.components:
            if master not in sizes:
                continue
            if x is None:
                fail(f"macro {name} is not placed in {self.path}")
            width, height = sizes[master]
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((name, (x, y, x + width, y + height)))
        if not boxes:
            fail(f"no macro of {', '.join(sorted(sizes))} in {self.path}")
        return boxes


def macro_label(name):
    lane = re.match(r"g_lane\[(\d+)\]\..*u_macro$", name)
    if lane:
        return f"lane {lane.group(1)} history"
    if name == "u_linker.u_store.u_macro":
        return "link store"
    return name


def colour(text):
    return int(text.lstrip("#"), 16)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


# one layer per colour, drawn in the order in which the colours are first asked for, the last on top
class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("picture")
        self.styles = []
        self.layers = {}
        self.font = db.TextGenerator.default_generator()

    def layer(self, fill, frame=None, solid=True):
        style = (fill, frame or fill, solid)
        if style not in self.layers:
            self.styles.append(style)
            self.layers[style] = self.layout.layer(len(self.styles), 0)
        return self.layers[style]

    def box(self, box, fill, frame=None, solid=True):
        self.cell.shapes(self.layer(fill, frame, solid)).insert(db.DBox(*box))

    def line(self, points, width, colour_text):
        path = db.DPath([db.DPoint(x, y) for x, y in points], width)
        self.cell.shapes(self.layer(colour_text)).insert(path)

    # the text generator draws small letters as capitals
    def text_region(self, text, height):
        return self.font.text(text, self.layout.dbu, height / self.font.dheight())

    def text_size(self, text, height):
        box = self.text_region(text, height).bbox()
        return box.width() * self.layout.dbu, height

    def text(self, text, x, y, height, colour_text):
        region = self.text_region(text, height).moved(db.Vector(round(x / self.layout.dbu), round(y / self.layout.dbu)))
        self.cell.shapes(self.layer(colour_text)).insert(region)

    def save(self, path, area, width=PICTURE_WIDTH):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for style in self.styles:
            fill, frame, solid = style
            node = lay.LayerPropertiesNode()
            node.source = f"{self.layout.get_info(self.layers[style]).layer}/0@1"
            node.fill_color = colour(fill)
            node.frame_color = colour(frame)
            node.dither_pattern = 0 if solid else 1
            node.width = 1 if solid else 3
            view.insert_layer(view.end_layers(), node)
        box = db.DBox(*area)
        height = round(width * box.height() / box.width())
        view.save_image_with_options(path, width, height, 2, 2, 0, box, False)
