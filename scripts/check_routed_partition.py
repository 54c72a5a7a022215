#!/usr/bin/env python3
# --------------------------------------------------------------------------------------------------
# check_routed_partition.py: utilization, Vt mix and hold buffers
# --------------------------------------------------------------------------------------------------

# Usage: openroad -python -exit scripts/check_routed_partition.py DATABASE [part|top]
# Targets: utilization 52% of the core within 1 point on either side (cells, taps and macros; fill
# aside), as the partition's core is sized for 52% from the measured growth, SLVT at most
# 32% of the cells, hold buffers under 8% of the cell area (taps and fill aside). Hold buffers are
# the cells that the resizer's hold repair names hold<N>. The level is part by default; at the top
# the utilization target does not apply, and the partition copies count as macros, so the Vt mix
# and hold-buffer share are those of the top's own cells. Every failed item prints a FAIL line,
# and any failure exits with 1.

import os
import re
import sys

import odb

TARGET_UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE_PCT = 1.0
MAX_SLVT_PCT = 32.0
MAX_HOLD_SHARE_PCT = 8.0

FILL = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
HOLD_BUFFER = re.compile(r"^hold\d+$")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


if len(sys.argv) not in (2, 3) or (len(sys.argv) == 3 and sys.argv[2] not in ("part", "top")):
    sys.exit("usage: check_routed_partition.py DATABASE [part|top]")
path = sys.argv[1]
level = sys.argv[2] if len(sys.argv) == 3 else "part"
if not os.path.isfile(path):
    sys.exit(f"check_routed_partition.py: no database {path}")
database = odb.dbDatabase.create()
if odb.read_db(database, path) is None:
    sys.exit(f"check_routed_partition.py: cannot read {path}")
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# --------------------------------------------------------------------------------------------------
# Areas and counts
# --------------------------------------------------------------------------------------------------

cell_area = 0.0
tap_area = 0.0
macro_area = 0.0
hold_area = 0.0
hold_count = 0
fill_count = 0
flavours = {"L": 0, "R": 0, "SL": 0}
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    area = master.getWidth() * master.getHeight() / dbu / dbu
    if master.isBlock():
        macro_area += area
        continue
    if FILL.match(name):
        fill_count += 1
        continue
    if TAP.match(name):
        tap_area += area
        continue
    match = FLAVOUR.search(name)
    if not match:
        fail(f"cell {inst.getName()} of {name} has no known threshold flavour")
        continue
    flavours[match.group(1)] += 1
    cell_area += area
    if HOLD_BUFFER.match(inst.getName()):
        hold_count += 1
        hold_area += area

cells = sum(flavours.values())
if cells == 0:
    sys.exit(f"check_routed_partition.py: {path} holds no standard cell")
if len(block.getBTerms()) == 0:
    sys.exit(f"check_routed_partition.py: {path} has no ports")

core = block.getCoreArea()
core_area = core.dx() * core.dy() / dbu / dbu

# --------------------------------------------------------------------------------------------------
# Figures
# --------------------------------------------------------------------------------------------------

utilization = 100.0 * (cell_area + tap_area + macro_area) / core_area
print(f"utilization {utilization:.1f}% (cells {cell_area:.1f} um2, taps {tap_area:.1f} um2, "
      f"macros {macro_area:.1f} um2, core {core_area:.1f} um2, {fill_count} fill cells aside)"
      + ("" if level == "part" else ", not judged at the top"))
if level == "part" and abs(utilization - TARGET_UTILIZATION_PCT) > UTILIZATION_TOLERANCE_PCT:
    fail(f"utilization {utilization:.1f}% is not within {UTILIZATION_TOLERANCE_PCT} points of "
         f"{TARGET_UTILIZATION_PCT}%")

slvt = 100.0 * flavours["SL"] / cells
print(f"Vt mix: LVT {flavours['L']}, RVT {flavours['R']}, SLVT {flavours['SL']} of {cells} cells "
      f"(SLVT {slvt:.1f}%)")
if slvt > MAX_SLVT_PCT:
    fail(f"SLVT is {slvt:.1f}% of cells, over {MAX_SLVT_PCT}%")

share = 100.0 * hold_area / cell_area
print(f"hold buffers {hold_count}, {hold_area:.1f} um2, {share:.2f}% of the cell area")
if share >= MAX_HOLD_SHARE_PCT:
    fail(f"hold buffers are {share:.2f}% of the cell area, not under {MAX_HOLD_SHARE_PCT}%")

if failures:
    print(f"check_routed_partition: {level}: {len(failures)} failures")
    sys.exit(1)
print(f"check_routed_partition: {level}: pass")
