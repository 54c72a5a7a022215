# --------------------------------------------------------------------------------------------------
# layout_image.py: PNG picture of a streamed layout
# --------------------------------------------------------------------------------------------------

# Usage: klayout -zz -r flow/common/layout_image.py -rd gds_file=GDS -rd layer_file=LYP
#          -rd show="LAYER/DATATYPE=COLOUR..." -rd width=PIXELS -rd out_file=PNG
# Only the listed layers are drawn, in solid colours; wells, implants and fill would hide the
# wiring at this scale.

import os

import pya


# KLayout ends a script that calls sys.exit with a message with status 0 and prints nothing, so
# every error here prints its message and raises SystemExit(1).
def stop(message):
    print(f"[ERROR] {message}")
    raise SystemExit(1)

for path in (gds_file, layer_file):
    if not os.path.isfile(path):
        stop(f"layout_image.py: missing input {path}")

view = pya.LayoutView()
view.load_layout(gds_file, False)
view.load_layer_props(layer_file)
view.max_hier()

colours = dict(entry.split("=") for entry in show.split())
drawn = 0
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    key = f"{properties.source_layer}/{properties.source_datatype}"
    properties.visible = key in colours
    if properties.visible:
        colour = int(colours[key].lstrip("#"), 16)
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        drawn += 1
    view.set_layer_properties(layer, properties)
    layer.next()
if drawn == 0:
    stop(f"layout_image.py: none of the layers {show} is in {layer_file}")
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

size = int(width)
view.save_image(out_file, size, size)
print(f"layout_image: wrote {out_file}")
