# --------------------------------------------------------------------------------------------------
# cells_image.py: PNG picture of the standard cells and macros of a merged hierarchical layout
# --------------------------------------------------------------------------------------------------

# Usage: klayout -zz -r flow/common/cells_image.py -rd gds_file=GDS -rd out_file=PNG
#          [-rd partitions="CELL..."] [-rd macros="CELL..."] [-rd macro_lefs="LEF..."]
#          [-rd width=PIXELS] [-rd cell_layer=LAYER/DATATYPE] [-rd skip=REGEX]
#
# The picture shows, for the top cell and for each partition cell placed in it:
#
# | Item                      | Drawn as                                        | Colour |
# |---------------------------|-------------------------------------------------|--------|
# | Standard cells, top       | filled extent of each cell's active layer       | green  |
# | Standard cells, partition | filled extent of each cell's active layer       | blue   |
# | Macros                    | hatched box with a solid frame                  | orange |
# | Partitions                | frame of the partition cell's bounding box      | black  |
# | Die                       | frame of the top cell's bounding box            | grey   |
#
# Only these picture layers are drawn; the wiring and the power mesh (M5 to M9) are not. A cell is
# a standard cell when it is a direct child of the top or of a partition and has shapes on
# cell_layer (ASAP7 active, 11/0, by default). Filler cells have no active shapes; tap and decap
# cells have some, so cell names that match skip are left out. The fakeram and fakeregfile
# streams are empty cells, so a macro cell without shapes takes its outline from the SIZE of its
# LEF macro, from the cell's origin.
#
# The script stops with status 1 on a missing input, a listed partition or macro that the stream
# does not hold, and a picture without standard cells.

import os
import re

import pya


# KLayout ends a script that calls sys.exit with a message with status 0 and prints nothing, so
# every error here prints its message and raises SystemExit(1).
def stop(message):
    print(f"[ERROR] cells_image.py: {message}")
    raise SystemExit(1)


# Optional arguments take these values when the command line does not give them.
def argument(name, default):
    return str(globals().get(name, default))


# Picture layers: number, fill colour, frame colour, dither pattern (0 solid, 1 hollow,
# 5 sparse hatch), frame width in pixels. They are added to the layout in memory only.
PICTURE_LAYERS = {
    "top_cells":  (1001, 0x2e8b3a, 0x2e8b3a, 0, 0),
    "part_cells": (1002, 0x2a5caa, 0x2a5caa, 0, 0),
    "macros":     (1003, 0xe07b00, 0xc05a00, 5, 2),
    "partitions": (1004, 0x101010, 0x101010, 1, 2),
    "die":        (1005, 0x909090, 0x909090, 1, 1),
}

# Each rendered pixel is sampled this many times in each direction, so that sparse cells show as
# a lighter shade than dense ones.
OVERSAMPLING = 3

# Margin around the die, as a share of its width
MARGIN = 0.01


# Read the SIZE of every MACRO in a LEF file: {name: (width, height)} in microns. A macro whose
# ORIGIN is not 0 0 would need its outline shifted, which this script does not do.
def lef_macros(path):
    macros = {}
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
            elif name is not None and words[0] == "ORIGIN" and len(words) > 2:
                if float(words[1]) != 0.0 or float(words[2]) != 0.0:
                    stop(f"{path}: the macro {name} has an ORIGIN other than 0 0")
            elif name is not None and words[0] == "SIZE" and len(words) > 3:
                macros[name] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


# The number of times a cell is placed below the top cell, through every level of hierarchy
def placements(layout, cell, top, memo):
    if cell.cell_index() == top.cell_index():
        return 1
    if cell.cell_index() in memo:
        return memo[cell.cell_index()]
    count = 0
    for parent in cell.each_parent_inst():
        parent_cell = layout.cell(parent.parent_cell_index())
        instance = parent.child_inst()
        count += instance.size() * placements(layout, parent_cell, top, memo)
    memo[cell.cell_index()] = count
    return count


# Inputs and arguments
gds_path = argument("gds_file", "")
out_path = argument("out_file", "")
partition_names = argument("partitions", "").split()
macro_names = argument("macros", "").split()
lef_paths = argument("macro_lefs", "").split()
width_pixels = int(argument("width", "700"))
skip_pattern = re.compile(argument("skip", "^(FILLER|TAPCELL|DECAP)"))
cell_layer_text = argument("cell_layer", "11/0")

if out_path == "":
    stop("no out_file given")
for path in [gds_path] + lef_paths:
    if not os.path.isfile(path):
        stop(f"missing input {path}")

layout = pya.Layout()
layout.read(gds_path)
top_cells = layout.top_cells()
if len(top_cells) != 1:
    stop(f"{gds_path} has {len(top_cells)} top cells, not one")
top = top_cells[0]

layer_number, layer_datatype = (int(part) for part in cell_layer_text.split("/"))
cell_layer = layout.find_layer(layer_number, layer_datatype)
if cell_layer is None:
    stop(f"found no standard cell shapes on {cell_layer_text} in {gds_path}")

picture = {}
for key, (number, fill, frame, dither, frame_width) in PICTURE_LAYERS.items():
    if layout.find_layer(number, 0) is not None:
        stop(f"{gds_path} already uses the picture layer {number}/0")
    picture[key] = layout.layer(pya.LayerInfo(number, 0, key))

# Partitions: each must be in the stream with its layout merged in
partitions = []
for name in partition_names:
    cell = layout.cell(name)
    if cell is None:
        stop(f"{gds_path} has no partition cell {name}")
    partitions.append(cell)
    cell.shapes(picture["partitions"]).insert(cell.bbox())
top.shapes(picture["die"]).insert(top.bbox())

# Macros: a cell with shapes keeps its own bounding box; an empty stub takes its LEF outline.
lef_outlines = {}
for path in lef_paths:
    lef_outlines.update(lef_macros(path))
macro_indexes = set()
for name in macro_names:
    cell = layout.cell(name)
    if cell is None:
        stop(f"{gds_path} has no macro cell {name}")
    if not cell.bbox().empty():
        outline = cell.bbox()
    elif name in lef_outlines:
        width, height = lef_outlines[name]
        outline = pya.DBox(0, 0, width, height).to_itype(layout.dbu)
    else:
        stop(f"the macro cell {name} is empty and no LEF in macro_lefs gives its size")
    cell.shapes(picture["macros"]).insert(outline)
    macro_indexes.add(cell.cell_index())

# Standard cells of each level: the extent of each placed cell's active shapes, merged
excluded = macro_indexes | {cell.cell_index() for cell in partitions}
levels = [(top, picture["top_cells"])] + [(cell, picture["part_cells"]) for cell in partitions]
memo = {}
counts = []
total_shapes = 0
for level, target in levels:
    region = pya.Region()
    cells = 0
    for instance in level.each_inst():
        child = instance.cell
        if child.cell_index() in excluded or skip_pattern.search(child.name):
            continue
        if child.bbox_per_layer(cell_layer).empty():
            continue
        region.insert(instance.bbox(cell_layer))
        cells += instance.size()
    region.merge()
    level.shapes(target).insert(region)
    total_shapes += region.count()
    counts.append((level.name, cells, placements(layout, level, top, memo)))
if total_shapes == 0:
    stop(f"found no standard cell shapes on {cell_layer_text} in {gds_path}")
for name, cells, copies in counts[1:]:
    if cells == 0:
        stop(f"the partition {name} holds no standard cells; is its layout merged in?")

# The view shows the picture layers only, at every level of hierarchy.
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for key, (number, fill, frame, dither, frame_width) in PICTURE_LAYERS.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = frame_width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# The image keeps the die's aspect ratio.
die = top.dbbox()
margin = die.width() * MARGIN
target_box = die.enlarged(margin, margin)
height_pixels = round(width_pixels * target_box.height() / target_box.width())
out_dir = os.path.dirname(out_path)
if out_dir != "" and not os.path.isdir(out_dir):
    stop(f"missing output directory {out_dir}")
view.save_image_with_options(out_path, width_pixels, height_pixels, 0, OVERSAMPLING, 0,
                             target_box, False)

for name, cells, copies in counts:
    print(f"cells_image: {name}: {cells} standard cells, {copies} placement(s)")
for index in sorted(macro_indexes):
    cell = layout.cell(index)
    print(f"cells_image: {cell.name}: {placements(layout, cell, top, memo)} placement(s)")
print(f"cells_image: wrote {out_path} ({width_pixels} x {height_pixels} pixels)")
