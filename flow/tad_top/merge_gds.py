# --------------------------------------------------------------------------------------------------
# merge_gds.py: put a hardened block's layout into the top's stream
# --------------------------------------------------------------------------------------------------

# Usage: klayout -zz -r flow/tad_top/merge_gds.py -rd top_gds=GDS -rd block_gds=GDS
#          -rd block=NAME -rd allow_empty=REGEX -rd out_file=GDS
# The top streams the block as an empty cell. Both streams hold the same kit cells, but each has
# via cells of its own DEF under names that may clash, so those are renamed with the block's name
# before they are read in.

import os
import re

import pya


# KLayout ends a script that calls sys.exit with a message with status 0 and prints nothing
def stop(message):
    print(f"[ERROR] merge_gds.py: {message}")
    raise SystemExit(1)


for path in (top_gds, block_gds):
    if not os.path.isfile(path):
        stop(f"missing input {path}")

top_layout = pya.Layout()
top_layout.read(top_gds)
top_cells = {cell.name: cell for cell in top_layout.each_cell()}
if block not in top_cells:
    stop(f"{top_gds} has no cell {block}")
if not top_cells[block].is_empty():
    stop(f"the cell {block} in {top_gds} is not empty")

block_layout = pya.Layout()
block_layout.read(block_gds)
if block_layout.cell(block) is None:
    stop(f"{block_gds} has no cell {block}")
if abs(block_layout.dbu - top_layout.dbu) > 1e-12:
    stop(f"database units differ ({block_layout.dbu}, {top_layout.dbu})")

# --------------------------------------------------------------------------------------------------
# Names
# --------------------------------------------------------------------------------------------------

# A kit cell keeps its name and is taken as the top's copy. Any other cell whose name the top
# also uses (a via cell) gets the block's prefix.
kit_cell = re.compile(r".*_ASAP7_75t_(L|R|SL)$")
renamed = 0
for cell in block_layout.each_cell():
    if cell.name == block or kit_cell.match(cell.name) or cell.name not in top_cells:
        continue
    cell.name = f"{block}_{cell.name}"
    renamed += 1

merged_path = out_file + ".block.gds"
block_layout.write(merged_path)

# The placeholder is overwritten by the block; kit cells of the same name carry the same layout.
options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
top_layout.read(merged_path, options)
os.remove(merged_path)

# --------------------------------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------------------------------

errors = 0
allowed = re.compile(allow_empty)
for cell in top_layout.each_cell():
    if cell.is_empty() and not allowed.match(cell.name):
        print(f"[ERROR] cell {cell.name} has no layout")
        errors += 1
tops = [cell.name for cell in top_layout.each_cell() if cell.parent_cells() == 0]
if len(tops) != 1:
    print(f"[ERROR] {len(tops)} top cells: {' '.join(tops[:5])}")
    errors += 1
if errors:
    stop(f"{errors} errors")

top_layout.write(out_file)
print(f"merge_gds: {block} merged, {renamed} of its cells renamed, wrote {out_file}")
