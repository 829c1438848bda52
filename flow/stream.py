import sys

import klayout.db as db

technology = db.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_layout_files = layouts.split()
options.lefdef_config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# a cell with no layout in the kit's files would stream as an empty abstract
empty = [layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty()]
# KLayout's batch mode ends with status 0 on a SystemExit that carries a message, so the message goes to stderr and
# the status is given as a number
if empty:
    sys.stderr.write(f"cells without layout: {sorted(empty)[:10]}\n")
    sys.exit(1)

# block pins are drawn as metal as well, so wires from outside end on real metal
for number in range(68, 73):
    pins = layout.find_layer(number, 16)
    if pins is None:
        continue
    drawing = layout.layer(number, 20)
    top.shapes(drawing).insert(top.shapes(pins))

# no time stamps in the library and cell headers, so that a rebuild gives the same file
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds_file, options)
print(f"wrote {gds_file}: {len(list(top.each_inst()))} instances, {len(empty)} empty cells")
