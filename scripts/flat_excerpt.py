#!/usr/bin/env python3
# --------------------------------------------------------------------------------------------------
# flat_excerpt.py: short excerpt of one flat-timing session
# --------------------------------------------------------------------------------------------------

# Usage: flat_excerpt.py FLAT_OUT SESSION "HEADER" > OUT
# SESSION is MODE_CORNER, such as func_SS. Writes the session's summary lines, the partition pins
# furthest over their budget and the first worst paths. A missing file or section is an error.

import re
import sys
from pathlib import Path

PINS = 40
PATHS = 6

if len(sys.argv) != 4:
    sys.exit("usage: flat_excerpt.py FLAT_OUT SESSION HEADER")
folder = Path(sys.argv[1])
session = sys.argv[2]
header = sys.argv[3]

log = folder / f"flat_{session}.log"
report = folder / f"flat_{session}.rpt"
for path in (log, report):
    if not path.is_file():
        sys.exit(f"flat_excerpt: missing {path}")

summary = [line for line in log.read_text().splitlines()
           if re.match(r"^(setup|hold|FAIL|unclocked|partition pin|flat_timing)", line)]
if not summary:
    sys.exit(f"flat_excerpt: {log} has no summary lines")

lines = report.read_text().splitlines()
over = [line for line in lines if line.endswith("OVER")]
over.sort(key=lambda line: float(line.split()[5]))

paths = []
count = 0
for line in lines:
    if line.startswith("Startpoint"):
        count += 1
    if count == 0 or count > PATHS:
        continue
    if re.match(r"^(Startpoint|Endpoint)", line) or re.search(r"slack \(", line):
        paths.append(line)
if not paths:
    sys.exit(f"flat_excerpt: {report} has no paths")

print(f"# {header} (written by scripts/flat_excerpt.py)")
print("\n".join(summary))
print()
print(f"Partition pins over budget, {len(over)} in all; the first {PINS} by spare:")
print("\n".join(over[:PINS]))
print()
print("Worst paths:")
print("\n".join(paths))
