import collections
import concurrent.futures
import multiprocessing
import os
import re
import sys
import time

import klayout.db as db

# sky130 layer names from the PDK's layer properties, drawing layers by their bare name
LAYER_NAMES = {
    (64, 20): "nwell", (64, 16): "nwell.pin", (64, 5): "nwell.label", (64, 18): "dnwell",
    (64, 44): "pwell", (122, 16): "pwell.pin", (64, 59): "pwell.label",
    (65, 20): "diff", (65, 16): "diff.pin", (65, 6): "diff.label",
    (65, 44): "tap", (65, 48): "tap.pin", (65, 5): "tap.label",
    (93, 44): "nsdm", (94, 20): "psdm", (125, 44): "lvtn", (78, 44): "hvtp", (18, 20): "hvtr",
    (75, 20): "hvi", (11, 44): "ldntm", (95, 20): "npc",
    (66, 20): "poly", (66, 16): "poly.pin", (66, 5): "poly.label", (66, 9): "poly.gate",
    (66, 15): "poly.short", (66, 83): "poly.model",
    (66, 44): "licon1", (66, 58): "licon1.pin",
    (67, 20): "li1", (67, 16): "li1.pin", (67, 5): "li1.label",
    (67, 44): "mcon", (67, 48): "mcon.pin",
    (68, 20): "met1", (68, 16): "met1.pin", (68, 5): "met1.label",
    (68, 44): "via", (68, 58): "via.pin",
    (69, 20): "met2", (69, 16): "met2.pin", (69, 5): "met2.label",
    (69, 44): "via2", (69, 58): "via2.pin",
    (70, 20): "met3", (70, 16): "met3.pin", (70, 5): "met3.label",
    (70, 44): "via3", (70, 48): "via3.pin",
    (71, 20): "met4", (71, 16): "met4.pin", (71, 5): "met4.label",
    (71, 44): "via4", (71, 48): "via4.pin",
    (72, 20): "met5", (72, 16): "met5.pin", (72, 5): "met5.label",
    (22, 21): "cfom.maskAdd", (22, 22): "cfom.maskDrop", (33, 42): "cp1m.maskDrop", (33, 43): "cp1m.maskAdd",
    (81, 2): "areaid.core", (81, 4): "areaid.standardc", (81, 23): "areaid.diode",
    (83, 44): "text", (235, 4): "prBoundary.boundary", (235, 0): "boundary", (236, 0): "outline",
}


LAYER_SPECS = {name: spec for spec, name in LAYER_NAMES.items()}


def layer_name(spec):
    return LAYER_NAMES.get(spec, "unnamed")


# mcon and the layers above it, in every datatype
def is_metal(spec):
    number, datatype = spec
    return (number == 67 and datatype in (41, 44, 48, 60)) or 68 <= number <= 72


def fail(message):
    print(f"MASK DIFF FAIL: {message}", flush=True)
    sys.exit(1)


def read_layout(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"can't read {path}: {error}")
    return layout


def top_cell(layout, path, name):
    if name:
        cell = layout.cell(name)
        if cell is None:
            fail(f"no top cell {name} in {path}")
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells ({' '.join(cell.name for cell in tops[:5])}): name one with top=")
    return tops[0]


# layers that carry shapes anywhere in the file
def used_layers(layout):
    used = {}
    for index in layout.layer_indexes():
        if any(not cell.shapes(index).is_empty() for cell in layout.each_cell()):
            info = layout.get_info(index)
            used[(info.layer, info.datatype)] = index
    return used


# texts are compared as flat sets of string and place, but top-level placements with equal text content on both
# sides cancel first, because listing the labels of every placed cell took about a minute per label layer
def text_digests(layout):
    specs = {index: (layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}
    local = {}
    digests = {}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        texts = []
        for index, spec in specs.items():
            for shape in cell.shapes(index).each(db.Shapes.STexts):
                texts.append((spec, shape.text.string, shape.text.x, shape.text.y))
        local[cell_index] = texts
        if cell.is_top():
            continue
        children = [(digests[instance.cell_index], placement(instance)) for instance in cell.each_inst()
                    if digests[instance.cell_index] is not None]
        digests[cell_index] = hash((tuple(sorted(texts)), tuple(sorted(children)))) if texts or children else None
    return local, digests


def placement(instance):
    array = instance.cell_inst
    if array.is_regular_array():
        return (str(array.cplx_trans), str(array.a), str(array.b), array.na, array.nb)
    return (str(array.cplx_trans),)


def flat_texts(layout, cell_index, local, cache):
    if cell_index not in cache:
        texts = collections.Counter()
        for spec, string, x, y in local[cell_index]:
            texts[(spec, string, x, y)] += 1
        for instance in layout.cell(cell_index).each_inst():
            below = flat_texts(layout, instance.cell_index, local, cache)
            if below:
                for transform in instance.cell_inst.each_cplx_trans():
                    for (spec, string, x, y), count in below.items():
                        point = transform * db.Point(x, y)
                        texts[(spec, string, point.x, point.y)] += count
        cache[cell_index] = texts
    return cache[cell_index]


def text_differences(cell_before, cell_after):
    sides = []
    totals = []
    for cell in (cell_before, cell_after):
        layout = cell.layout()
        local, digests = text_digests(layout)
        placements = collections.Counter()
        examples = {}
        for instance in cell.each_inst():
            digest = digests[instance.cell_index]
            if digest is not None:
                key = (digest, placement(instance))
                placements[key] += 1
                examples.setdefault(key, instance)
        sides.append((layout, local, placements, examples))
        totals.append(text_counts(cell, local))
    (layout_before, local_before, placed_before, examples_before), \
        (layout_after, local_after, placed_after, examples_after) = sides

    # the rest, flat
    flat = []
    for layout, local, own, other, examples, cell in (
            (layout_before, local_before, placed_before, placed_after, examples_before, cell_before),
            (layout_after, local_after, placed_after, placed_before, examples_after, cell_after)):
        texts = collections.Counter()
        for spec, string, x, y in local[cell.cell_index()]:
            texts[(spec, string, x, y)] += 1
        cache = {}
        for key, count in (own - other).items():
            instance = examples[key]
            below = flat_texts(layout, instance.cell_index, local, cache)
            for transform in instance.cell_inst.each_cplx_trans():
                for (spec, string, x, y), number in below.items():
                    point = transform * db.Point(x, y)
                    texts[(spec, string, point.x, point.y)] += number * count
        flat.append(texts)
    differences = collections.Counter()
    for (spec, _, _, _), count in ((flat[0] - flat[1]) + (flat[1] - flat[0])).items():
        differences[spec] += count
    return differences, totals[0], totals[1]


# flat text count per layer from the number of placements of each cell
def text_counts(cell, local):
    layout = cell.layout()
    placements = collections.Counter({cell.cell_index(): 1})
    for cell_index in layout.each_cell_top_down():
        if placements[cell_index]:
            for instance in layout.cell(cell_index).each_inst():
                placements[instance.cell_index] += placements[cell_index] * instance.cell_inst.size()
    counts = collections.Counter()
    for cell_index, count in placements.items():
        for spec, _, _, _ in local[cell_index]:
            counts[spec] += count
    return counts


# state that the forked workers inherit, so that no worker reads the files again
job = {}


def xor_layer(spec):
    started = time.time()
    if "store" not in job:
        job["store"] = db.DeepShapeStore()
        job["store"].threads = 1
    shapes = []
    for cell, layers in ((job["cell_before"], job["layers_before"]), (job["cell_after"], job["layers_after"])):
        index = layers.get(spec)
        shapes.append(db.Region() if index is None else db.Region(cell.begin_shapes_rec(index), job["store"]))
    difference = (shapes[0] ^ shapes[1]).flatten().merged()
    result = {"spec": spec, "before": shapes[0].count(), "after": shapes[1].count(), "polygons": difference.count(),
              "extent": None}
    if result["polygons"]:
        box = difference.bbox()
        result["extent"] = (box.left, box.bottom, box.right, box.top)
        part = db.Layout()
        part.dbu = job["cell_before"].layout().dbu
        part.create_cell(job["cell_before"].name).shapes(part.layer(*spec)).insert(difference)
        part.write(os.path.join(job["out"], "parts", f"{spec[0]}_{spec[1]}.gds"))
    result["seconds"] = time.time() - started
    return result


def compare(before, after, allowed, out, top, threads):
    started = time.time()
    os.makedirs(out, exist_ok=True)
    for name in ("mask_diff.txt", "changed_layers.txt", "xor.gds"):
        if os.path.exists(os.path.join(out, name)):
            os.remove(os.path.join(out, name))

    # allowed list, or every layer for an all-layer change, which the comparison then only counts
    every_layer = allowed == ["all"]
    unknown = [name for name in allowed if name not in LAYER_SPECS and not every_layer]
    if unknown:
        fail(f"allowed layers with no sky130 name: {' '.join(unknown)}")
    base = [name for name in allowed if not every_layer and not is_metal(LAYER_SPECS[name])]
    if base:
        fail(f"allowed layers below mcon, which a metal-only change can't allow: {' '.join(base)}")

    # layouts
    layout_before = read_layout(before)
    layout_after = read_layout(after)
    if abs(layout_before.dbu - layout_after.dbu) > 1e-12:
        fail(f"database units differ: {layout_before.dbu} and {layout_after.dbu}")
    cell_before = top_cell(layout_before, before, top)
    cell_after = top_cell(layout_after, after, top)
    if cell_before.name != cell_after.name:
        fail(f"top cells differ: {cell_before.name} in {before}, {cell_after.name} in {after}")
    layers_before = used_layers(layout_before)
    layers_after = used_layers(layout_after)
    specs = sorted(set(layers_before) | set(layers_after))
    if not specs:
        fail("no layer with shapes in either file")
    print(f"read {before} and {after}: top {cell_before.name}, {len(specs)} layers, "
          f"{time.time() - started:.0f} s", flush=True)

    texts_started = time.time()
    text_changes, texts_before, texts_after = text_differences(cell_before, cell_after)
    print(f"texts compared: {sum(texts_before.values())} and {sum(texts_after.values())}, "
          f"{time.time() - texts_started:.0f} s", flush=True)

    # one single-threaded process per thread, each taking the next layer, because deep mode finds no parallel work in
    # a top cell that holds every placement and wire (one process with 4 threads ran at 110 % CPU)
    job.update(cell_before=cell_before, cell_after=cell_after, layers_before=layers_before,
               layers_after=layers_after, out=out)
    os.makedirs(os.path.join(out, "parts"), exist_ok=True)
    for name in os.listdir(os.path.join(out, "parts")):
        os.remove(os.path.join(out, "parts", name))
    weight = {spec: sum(cell.shapes(layers[spec]).size() for cell, layers in
                        ((cell_before, layers_before), (cell_after, layers_after)) if spec in layers) for spec in specs}
    header = f"{'layer':>7}  {'name':<20} {'class':<5} {'before':>10} {'after':>10} {'xor':>8} {'texts':>7} " \
             f"{'in':<11} {'seconds':>7}  extent (um)"
    print(header, flush=True)
    rows = []
    dbu = layout_before.dbu
    workers = concurrent.futures.ProcessPoolExecutor(threads, mp_context=multiprocessing.get_context("fork"))
    pending = [workers.submit(xor_layer, spec) for spec in sorted(specs, key=lambda spec: -weight[spec])]
    for future in concurrent.futures.as_completed(pending):
        try:
            result = future.result()
        except Exception as error:
            workers.shutdown(cancel_futures=True)
            fail(f"a layer comparison stopped: {type(error).__name__} {error}")
        spec = result["spec"]
        texts = text_changes[spec]
        presence = "both" if spec in layers_before and spec in layers_after else \
            ("before only" if spec in layers_before else "after only")
        extent = ""
        if result["extent"]:
            extent = "({:.2f} {:.2f}) ({:.2f} {:.2f})".format(*(value * dbu for value in result["extent"]))
        row = {"spec": spec, "name": layer_name(spec), "class": "metal" if is_metal(spec) else "base",
               "before": result["before"] + texts_before[spec], "after": result["after"] + texts_after[spec],
               "polygons": result["polygons"], "texts": texts, "presence": presence,
               "changed": result["polygons"] > 0 or texts > 0 or presence != "both"}
        row["line"] = f"{spec[0]:>3}/{spec[1]:<3}  {row['name']:<20} {row['class']:<5} {row['before']:>10} " \
                      f"{row['after']:>10} {row['polygons']:>8} {texts:>7} {presence:<11} " \
                      f"{result['seconds']:>7.1f}  {extent}"
        print(row["line"], flush=True)
        rows.append(row)
    workers.shutdown()
    rows.sort(key=lambda row: row["spec"])
    if len(rows) != len(specs):
        fail(f"{len(specs) - len(rows)} layers not compared")

    if sum(row["before"] for row in rows) == 0 or sum(row["after"] for row in rows) == 0:
        fail(f"no shapes under {cell_before.name} in {before if sum(row['before'] for row in rows) == 0 else after}")

    # verdict
    changed = [row for row in rows if row["changed"]]
    problems = []
    for row in changed if not every_layer else []:
        label = f"{row['name']} ({row['spec'][0]}/{row['spec'][1]})"
        if row["class"] == "base":
            problems.append(f"{label} differs ({row['polygons']} polygons, {row['texts']} texts): base layer below mcon")
        elif row["name"] not in allowed:
            problems.append(f"{label} differs ({row['polygons']} polygons, {row['texts']} texts): not allowed")
    seconds = time.time() - started
    summary = ["", f"changed layers: {' '.join(row['name'] for row in changed) or 'none'}"] + problems
    if problems:
        summary.append(f"MASK DIFF FAIL: {len(problems)} layers changed outside {' '.join(allowed) or 'no layer'}, "
                     f"{len(changed)} changed of {len(rows)}, {seconds:.0f} s")
    else:
        summary.append(f"MASK DIFF PASS: {len(changed)} changed of {len(rows)} layers, "
                     f"{'every layer allowed' if every_layer else 'all in ' + (' '.join(allowed) or 'no layer')}, "
                     f"{seconds:.0f} s")

    with open(os.path.join(out, "changed_layers.txt"), "w") as output:
        output.writelines(f"{row['spec'][0]}/{row['spec'][1]} {row['name']}\n" for row in changed)
    if any(row["polygons"] for row in rows):
        markers = db.Layout()
        for name in sorted(os.listdir(os.path.join(out, "parts"))):
            markers.read(os.path.join(out, "parts", name))
        options = db.SaveLayoutOptions()
        options.gds2_write_timestamps = False
        markers.write(os.path.join(out, "xor.gds"), options)
    for name in os.listdir(os.path.join(out, "parts")):
        os.remove(os.path.join(out, "parts", name))
    os.rmdir(os.path.join(out, "parts"))
    table = [f"before: {before}", f"after: {after}", f"top: {cell_before.name}", f"allowed: {' '.join(allowed)}", "",
             header] + [row["line"] for row in rows] + summary
    with open(os.path.join(out, "mask_diff.txt"), "w") as output:
        output.write("\n".join(table) + "\n")
    print("\n".join(summary), flush=True)
    return 1 if problems else 0


# one placed instance of the DEF moved in a copy of its stream, for a failing case
def move_instance(case, def_file, gds, output):
    fields = {}
    with open(case) as lines:
        for line in lines:
            key, _, value = line.partition(":")
            if not line.startswith("#") and value:
                fields.setdefault(key.strip(), value.strip())
    if "instance" not in fields or "move" not in fields:
        fail(f"{case} needs an instance: and a move: line")
    name = fields["instance"]
    move = [float(value) for value in fields["move"].split()]

    # its master and place from the DEF
    placement = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    units = None
    found = None
    with open(def_file) as lines:
        for line in lines:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.lstrip().startswith("- " + name + " "):
                found = placement.match(line)
                break
    if units is None or found is None:
        fail(f"no placed instance {name} in {def_file}")
    master = found.group(2)
    corner = (int(found.group(3)), int(found.group(4)))

    # the same placement in the stream, matched on the master's outline
    layout = read_layout(gds)
    top = top_cell(layout, gds, "")
    cell = layout.cell(master)
    outline = layout.find_layer(236, 0)
    if cell is None or outline is None:
        fail(f"no cell {master} or no outline layer in {gds}")
    scale = 1 / (units * layout.dbu)
    target = db.Point(round(corner[0] * scale), round(corner[1] * scale))
    matches = [instance for instance in top.each_inst() if instance.cell_index == cell.cell_index()
               and instance.cell_inst.bbox_per_layer(layout, outline).p1 == target]
    if len(matches) != 1:
        fail(f"{len(matches)} placements of {master} at {target} in {gds}, not one")
    matches[0].transform(db.DTrans(move[0], move[1]))
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(output, options)
    print(f"moved {name} ({master}) at {corner[0] / units:.3f} {corner[1] / units:.3f} by {move[0]} {move[1]} um "
          f"into {output}")


if globals().get("case"):
    move_instance(case, def_file, gds, output)
else:
    for variable in ("before", "after", "out"):
        if not globals().get(variable):
            fail(f"no {variable}=")
    sys.exit(compare(before, after, globals().get("allowed", "").split(), out, globals().get("top", ""),
                     int(globals().get("threads", "4"))))
