#!/usr/bin/env python3
# --------------------------------------------------------------------------------------------------
# power_sources.py: the sign-off configuration's supply feed points from the grid's bump report
# --------------------------------------------------------------------------------------------------

# Usage: power_sources.py BUMPS_TXT TOML
# The top's grid stage (flow/tad_top/pdn.tcl) writes one line per bump to its report,
#   NET COLUMN ROW CENTRE_X CENTRE_Y: X Y, X Y, ...
# with the feed points (um, on M9) along the straps under the bump's pad. This script writes them
# as the [power] table's sources.VDD and sources.VSS lists, between the BEGIN and END marker lines
# of the TOML file, so that the lists follow the grid. A line that does not parse, a net other
# than VDD and VSS, a net without points or missing markers stop it with status 1.

import re
import sys

BEGIN = "# BEGIN power sources: written by scripts/power_sources.py from the grid's bump report"
END = "# END power sources"
LINE = re.compile(r"^(VDD|VSS) (\d+) (\d+) (-?\d+\.\d+) (-?\d+\.\d+): (.+)$")
POINT = re.compile(r"^(-?\d+\.\d+) (-?\d+\.\d+)$")


def fail(message):
    print(f"power_sources.py: {message}")
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage: power_sources.py BUMPS_TXT TOML")
bumps_path, toml_path = sys.argv[1:]

points = {"VDD": [], "VSS": []}
with open(bumps_path) as handle:
    for number, line in enumerate(handle, 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = LINE.match(line)
        if not match:
            fail(f"{bumps_path}:{number}: cannot read '{line}'")
        for text in match.group(6).split(","):
            point = POINT.match(text.strip())
            if not point:
                fail(f"{bumps_path}:{number}: cannot read the point '{text.strip()}'")
            points[match.group(1)].append((float(point.group(1)), float(point.group(2))))
for net, net_points in points.items():
    if not net_points:
        fail(f"{bumps_path} has no feed point of {net}")

block = [BEGIN]
for net in ("VDD", "VSS"):
    block.append(f"sources.{net} = [")
    net_points = points[net]
    for start in range(0, len(net_points), 3):
        row = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in net_points[start:start + 3])
        block.append(f"  {row},")
    block.append("]")
block.append(END)

with open(toml_path) as handle:
    lines = handle.read().split("\n")
if lines.count(BEGIN) != 1 or lines.count(END) != 1:
    fail(f"{toml_path} must hold the marker lines once each")
first = lines.index(BEGIN)
last = lines.index(END)
if last < first:
    fail(f"{toml_path}: the END marker comes before the BEGIN marker")
lines[first:last + 1] = block
with open(toml_path, "w") as handle:
    handle.write("\n".join(lines))
print(f"power_sources.py: {len(points['VDD'])} VDD and {len(points['VSS'])} VSS feed points "
      f"written to {toml_path}")
