# --------------------------------------------------------------------------------------------------
# stream_gds.py: merge a routed DEF and the cell GDS into one stream
# --------------------------------------------------------------------------------------------------

# Usage: klayout -zz -r flow/common/stream_gds.py -rd design=NAME -rd def_file=DEF
#          -rd platform_lyt=LYT -rd run_lyt=COPY -rd lef_files="LEF..." -rd gds_files="GDS..."
#          -rd allow_empty=REGEX -rd out_file=GDS
# The platform's .lyt carries the layer map. KLayout resolves its LEF paths from the DEF's folder,
# and a DEF whose LEFs are not found streams without its vias and with warnings only, so a run-time
# copy names every LEF relative to that folder.

import os
import re

import pya


# KLayout ends a script that calls sys.exit with a message with status 0 and prints nothing, so
# every error here prints its message and raises SystemExit(1).
def stop(message):
    print(f"[ERROR] {message}")
    raise SystemExit(1)

errors = 0


def fail(message):
    global errors
    errors += 1
    print(f"[ERROR] {message}")


for path in [def_file, platform_lyt] + lef_files.split() + gds_files.split():
    if not os.path.isfile(path):
        stop(f"stream_gds.py: missing input {path}")

# --------------------------------------------------------------------------------------------------
# Run-time technology
# --------------------------------------------------------------------------------------------------

# Real paths, since KLayout resolves the DEF's folder through links (build/ is one)
def_folder = os.path.dirname(os.path.realpath(def_file))
relative = [os.path.relpath(os.path.realpath(path), def_folder) for path in lef_files.split()]
for path in relative:
    if not os.path.isfile(os.path.join(def_folder, path)):
        stop(f"stream_gds.py: {path} is not found from {def_folder}")
with open(platform_lyt) as handle:
    technology_text = handle.read()
lef_entries = "".join(f"<lef-files>{path}</lef-files>" for path in relative)
technology_text, count = re.subn(r"<lef-files>.*?</lef-files>", lef_entries, technology_text,
                                 count=1)
if count != 1:
    stop(f"stream_gds.py: {platform_lyt} has no lef-files entry")
os.makedirs(os.path.dirname(os.path.abspath(run_lyt)), exist_ok=True)
with open(run_lyt, "w") as handle:
    handle.write(technology_text)

technology = pya.Technology()
technology.load(run_lyt)
options = technology.load_layout_options

# --------------------------------------------------------------------------------------------------
# DEF, then cell layouts
# --------------------------------------------------------------------------------------------------

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    stop(f"stream_gds.py: {def_file} has no cell {design}")

# Every cell of the DEF must come from a LEF: KLayout makes an empty stand-in for one that it
# did not find, with a warning only.
macros = set()
for path in lef_files.split():
    with open(path) as handle:
        macros.update(re.findall(r"^MACRO\s+(\S+)", handle.read(), re.MULTILINE))
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    if cell.name not in macros:
        fail(f"cell {cell.name} is in no LEF")
if errors:
    stop(f"stream_gds.py: {errors} errors")

# Cells read from LEF carry only abstracts: empty them for the GDS, keeping the vias.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for path in gds_files.split():
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(design)
merged_top.copy_tree(top)

# --------------------------------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------------------------------

# The fake macros have a LEF and no layout; they stay empty cells (black boxes in sign-off).
allowed = re.compile(allow_empty)
for cell in merged.each_cell():
    if not cell.is_empty():
        continue
    if allowed.match(cell.name):
        print(f"[WARNING] cell {cell.name} has no layout and is left empty")
    else:
        fail(f"cell {cell.name} has no layout")

for cell in merged.each_cell():
    if cell.name != design and cell.parent_cells() == 0:
        fail(f"orphan cell {cell.name}")

vias = sum(1 for cell in merged.each_cell() if cell.name.startswith("VIA_"))
print(f"stream_gds: {merged.cells()} cells, {vias} via cells")
if vias == 0:
    fail("no via cell: the LEF paths were not resolved")

if errors:
    stop(f"stream_gds.py: {errors} errors")
merged.write(out_file)
print(f"stream_gds: wrote {out_file}")
