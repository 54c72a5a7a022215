#!/usr/bin/env python3
# --------------------------------------------------------------------------------------------------
# congestion_map.py: text map of a global route's overflow, summed in square bins
# --------------------------------------------------------------------------------------------------

# Usage: congestion_map.py CONGESTION_REPORT BIN_UM WIDTH_UM HEIGHT_UM
# Reads the router's congestion report (global_route -congestion_report_file) and prints the sum
# of the overflow of its entries in each bin, north up; a dot is a bin without overflow. An entry
# that the script cannot parse, or a report without entries, exits with 1.

import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: congestion_map.py CONGESTION_REPORT BIN_UM WIDTH_UM HEIGHT_UM")
path = sys.argv[1]
bin_um, width, height = (float(value) for value in sys.argv[2:])

with open(path) as handle:
    text = handle.read()
entries = text.count("violation type:")
pattern = re.compile(r"overflow:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
found = pattern.findall(text)
if entries == 0 or len(found) != entries:
    sys.exit(f"congestion_map.py: {entries} entries, {len(found)} parsed in {path}")

bins = {}
total = 0
for overflow, x1, y1, _x2, _y2 in found:
    key = (int(float(x1) // bin_um), int(float(y1) // bin_um))
    bins[key] = bins.get(key, 0) + int(overflow)
    total += int(overflow)

columns = int(width // bin_um) + 1
rows = int(height // bin_um) + 1
print(f"# overflow of {path} in {bin_um:g} um bins: {entries} entries, {total} in all")
print("      " + "".join(f"{int(c * bin_um):>5}" for c in range(columns)))
for row in range(rows - 1, -1, -1):
    cells = "".join(f"{bins.get((c, row), '.'):>5}" for c in range(columns))
    print(f"{int(row * bin_um):>5} " + cells)
