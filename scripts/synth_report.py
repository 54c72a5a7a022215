#!/usr/bin/env python3
# --------------------------------------------------------------------------------------------------
# synth_report.py: cell count, area and Vt mix of a netlist
# --------------------------------------------------------------------------------------------------

# Usage: synth_report.py STAT_TXT LIMIT_CELLS MAX_SLVT_PCT
# Reads the table of Yosys 'stat -liberty' and fails when the Vt mix or the cell count is over.

import re
import sys

stat_path = sys.argv[1]
max_cells = int(sys.argv[2])
max_slvt_pct = float(sys.argv[3])

row = re.compile(r"^\s+(\d+)\s+([0-9.E+]+)\s+(\S+_ASAP7_75t_(L|R|SL)|fake\S+)\s*$")
flavours = {"L": "LVT", "R": "RVT", "SL": "SLVT"}

counts = {"LVT": 0, "RVT": 0, "SLVT": 0, "macro": 0}
areas = {"LVT": 0.0, "RVT": 0.0, "SLVT": 0.0, "macro": 0.0}
flops = 0
buffers = 0
with open(stat_path) as handle:
    for line in handle:
        match = row.match(line)
        if not match:
            continue
        count = int(match.group(1))
        area = float(match.group(2))
        cell = match.group(3)
        kind = flavours.get(match.group(4), "macro")
        counts[kind] += count
        areas[kind] += area
        if cell.startswith(("DFF", "SDF")):
            flops += count
        if cell.startswith(("BUF", "TIE")):
            buffers += count

cells = counts["LVT"] + counts["RVT"] + counts["SLVT"]
if cells == 0:
    sys.exit(f"synth_report.py: no cell rows in {stat_path}")

logic_cells = cells - buffers
cell_area = areas["LVT"] + areas["RVT"] + areas["SLVT"]
slvt_pct = 100.0 * counts["SLVT"] / cells

print(f"{'flavour':8} {'cells':>8} {'share':>7} {'area_um2':>10}")
for kind in ("LVT", "RVT", "SLVT"):
    share = 100.0 * counts[kind] / cells
    print(f"{kind:8} {counts[kind]:8d} {share:6.1f}% {areas[kind]:10.1f}")
print(f"{'total':8} {cells:8d} {100.0:6.1f}% {cell_area:10.1f}")
print(f"{'macros':8} {counts['macro']:8d} {'':7} {areas['macro']:10.1f}")
print(f"flops {flops}, logic cells (buffers and ties aside) {logic_cells}")

failed = False
if slvt_pct > max_slvt_pct:
    print(f"FAIL: SLVT is {slvt_pct:.1f}% of cells, limit {max_slvt_pct}%")
    failed = True
if logic_cells > max_cells:
    print(f"FAIL: {logic_cells} logic cells, limit {max_cells}")
    failed = True
sys.exit(1 if failed else 0)
