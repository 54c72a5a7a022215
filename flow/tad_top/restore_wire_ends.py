# --------------------------------------------------------------------------------------------------
# restore_wire_ends.py: add back the wire ends that KLayout's DEF reader shortens
# --------------------------------------------------------------------------------------------------

# Usage: klayout -zz -r flow/tad_top/restore_wire_ends.py -rd design=NAME -rd gds_file=GDS
#          -rd def_file=DEF -rd tech_lef=LEF -rd layer_lyt=LYT -rd out_file=GDS
#
# The detailed router ends some wires with a short segment whose last point has an extension of
# 0, for example "( 122550 * ) ( 122553 * 0 )" after a longer segment. The database draws each
# segment with its own extensions, so the longer segment keeps its half-width extension past
# 122550; KLayout's DEF reader joins such a short end segment with its neighbour into one path
# ("Joining path ... because of short-edged begin or end segments") and gives the whole path the
# last point's extension, which cuts the shape short. Sign-off found 5 M2 shapes of the first
# routed top missing from its GDS so. For every wire with a begin or end segment shorter than half
# its width, each segment is added again to the design's cell as the rectangle that the database
# draws; where KLayout kept the shape whole, the rectangle only overlaps it.
#
# KLayout ends a script that calls sys.exit with a message with status 0 and prints nothing, so
# every error here prints its message and raises SystemExit(1).

import os
import re

import pya


def stop(message):
    print(f"[ERROR] restore_wire_ends.py: {message}")
    raise SystemExit(1)


for path in [gds_file, def_file, tech_lef, layer_lyt]:
    if not os.path.isfile(path):
        stop(f"missing input {path}")


def layer_widths(lef_path):
    """Default width of each routing layer of the technology LEF, in microns."""
    widths = {}
    layer = None
    with open(lef_path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif len(words) >= 2 and words[0] == "WIDTH" and layer and layer not in widths:
                widths[layer] = float(words[1])
            elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
                layer = None
    return widths


def via_layers(def_text):
    """Metal layers of every via that the DEF defines, by name."""
    vias = {}
    match = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", def_text, re.MULTILINE | re.DOTALL)
    if match:
        for entry in match.group(1).split(";"):
            words = entry.split()
            if len(words) < 2 or words[0] != "-":
                continue
            metals = sorted(set(re.findall(r"\bM\d\b", entry)))
            if len(metals) != 2:
                stop(f"via {words[1]} of the DEF joins {metals}")
            vias[words[1]] = metals
    return vias


def route_rectangles(def_text, widths, dbu):
    """Rectangles (layer, x1, y1, x2, y2 in DEF units) of the wires that KLayout shortens."""
    vias = via_layers(def_text)
    match = re.search(r"^NETS \d+ ;(.*?)^END NETS", def_text, re.MULTILINE | re.DOTALL)
    if not match:
        stop("the DEF has no NETS section")
    rectangles = []
    wires = 0
    token = re.compile(r"\(([^)]*)\)|(\S+)")
    for statement in match.group(1).split(";"):
        for part in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", statement)[1:]:
            # Stop at the next net attribute, such as + USE
            part = part.split("+")[0]
            items = token.findall(part)
            if not items or not items[0][1]:
                continue
            layer = items[0][1]
            x = y = None
            polyline = []
            polylines = []
            index = 1
            while index < len(items):
                inner, word = items[index]
                index += 1
                if inner:
                    values = inner.split()
                    if len(values) not in (2, 3):
                        stop(f"cannot read the point ({inner})")
                    x = x if values[0] == "*" else int(values[0])
                    y = y if values[1] == "*" else int(values[1])
                    extension = int(values[2]) if len(values) == 3 else None
                    polyline.append((x, y, extension))
                elif word in ("TAPER", "VIRTUAL"):
                    continue
                elif word in ("TAPERRULE", "STYLE", "MASK", "SHAPE"):
                    index += 1
                elif word == "RECT":
                    index += 1
                elif re.fullmatch(r"VIA(\d)(\d)", word) or word in vias:
                    if word in vias:
                        metals = vias[word]
                    else:
                        digits = re.fullmatch(r"VIA(\d)(\d)", word)
                        metals = [f"M{digits.group(1)}", f"M{digits.group(2)}"]
                    if layer not in metals:
                        stop(f"via {word} does not touch {layer}")
                    polylines.append((layer, polyline))
                    layer = metals[1] if layer == metals[0] else metals[0]
                    polyline = [(x, y, None)]
                else:
                    stop(f"cannot read '{word}' in a route")
            polylines.append((layer, polyline))
            for layer_name, points in polylines:
                if len(points) < 3 or layer_name not in widths:
                    continue
                width = int(round(widths[layer_name] / dbu))
                half = width // 2
                lengths = [abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(points, points[1:])]
                if lengths[0] >= half and lengths[-1] >= half:
                    continue
                wires += 1
                for a, b in zip(points, points[1:]):
                    # A point's own extension where the DEF gives one, else half the width
                    start = half if a[2] is None else a[2]
                    end = half if b[2] is None else b[2]
                    if a[1] == b[1]:
                        low, high = (a, b) if a[0] <= b[0] else (b, a)
                        low_ext = start if low is a else end
                        high_ext = end if high is b else start
                        rectangles.append((layer_name, low[0] - low_ext, a[1] - half,
                                           high[0] + high_ext, a[1] + half))
                    elif a[0] == b[0]:
                        low, high = (a, b) if a[1] <= b[1] else (b, a)
                        low_ext = start if low is a else end
                        high_ext = end if high is b else start
                        rectangles.append((layer_name, a[0] - half, low[1] - low_ext,
                                           a[0] + half, high[1] + high_ext))
                    else:
                        stop(f"diagonal segment on {layer_name}")
    return wires, rectangles



# --------------------------------------------------------------------------------------------------
# Restore
# --------------------------------------------------------------------------------------------------

with open(def_file) as handle:
    def_text = handle.read()
with open(layer_lyt) as handle:
    technology_text = handle.read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", def_text, re.MULTILINE)
if not units:
    stop(f"{def_file} has no UNITS line")
def_dbu = 1.0 / int(units.group(1))
gds_numbers = dict((name, (int(number), int(datatype))) for name, number, datatype in
                   re.findall(r"'(M\d) : (\d+)/(\d+)'", technology_text))
if not gds_numbers:
    stop(f"{layer_lyt} has no layer map of the metals")

layout = pya.Layout()
layout.read(gds_file)
top = layout.cell(design)
if top is None:
    stop(f"{gds_file} has no cell {design}")

wires, rectangles = route_rectangles(def_text, layer_widths(tech_lef), def_dbu)
for layer_name, x1, y1, x2, y2 in rectangles:
    if layer_name not in gds_numbers:
        stop(f"the layer map has no {layer_name}")
    number, datatype = gds_numbers[layer_name]
    index = layout.layer(pya.LayerInfo(number, datatype))
    top.shapes(index).insert(pya.DBox(x1 * def_dbu, y1 * def_dbu, x2 * def_dbu, y2 * def_dbu))
print(f"restore_wire_ends: {wires} wires with a short end segment, {len(rectangles)} rectangles "
      f"added")
layout.write(out_file)
print(f"restore_wire_ends: wrote {out_file}")
