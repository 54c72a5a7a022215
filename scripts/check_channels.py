#!/usr/bin/env python3
# --------------------------------------------------------------------------------------------------
# check_channels.py: plain channels between the top's partitions
# --------------------------------------------------------------------------------------------------

# Usage: openroad -python -exit scripts/check_channels.py TOP_DATABASE
# The four partition copies stand two by two. A plain channel is the gap between the two copies
# of one column (west: u_part_0 over u_part_1, east: u_part_2 over u_part_3); it holds routing
# and repeaters, no macro, and is at most 12 um wide (Turin-TAD requirements, Targets). The gap
# between the columns is the centre band, which holds the top's logic and SRAMs, and is only
# reported. Every failed item prints a FAIL line, and any failure exits with 1.

import os
import sys

import odb

MAX_CHANNEL_UM = 12.0
PART_MASTER = "tad_part"
COLUMNS = {"west": ("u_part_0", "u_part_1"), "east": ("u_part_2", "u_part_3")}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def corners(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlaps(box, area):
    return box[0] < area[2] and area[0] < box[2] and box[1] < area[3] and area[1] < box[3]


if len(sys.argv) != 2:
    sys.exit("usage: check_channels.py TOP_DATABASE")
path = sys.argv[1]
if not os.path.isfile(path):
    sys.exit(f"check_channels.py: no database {path}")
database = odb.dbDatabase.create()
if odb.read_db(database, path) is None:
    sys.exit(f"check_channels.py: cannot read {path}")
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# --------------------------------------------------------------------------------------------------
# Partition copies
# --------------------------------------------------------------------------------------------------

copies = {}
for inst in block.getInsts():
    if inst.getMaster().getName() == PART_MASTER:
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "PLACED", "COVER"):
            fail(f"{inst.getName()} is not placed")
        copies[inst.getName()] = corners(inst.getBBox())
expected = sorted(name for pair in COLUMNS.values() for name in pair)
if sorted(copies) != expected:
    sys.exit(f"check_channels.py: partition copies {sorted(copies)}, expected {expected}")

macros = [inst for inst in block.getInsts()
          if inst.getMaster().isBlock() and inst.getMaster().getName() != PART_MASTER]

# --------------------------------------------------------------------------------------------------
# Channels within each column
# --------------------------------------------------------------------------------------------------

for column, (north_name, south_name) in COLUMNS.items():
    north = copies[north_name]
    south = copies[south_name]
    gap = (north[1] - south[3]) / dbu
    shared = (min(north[2], south[2]) - max(north[0], south[0])) / dbu
    print(f"{column} channel: {north_name} over {south_name}, {gap:.3f} um high, "
          f"{shared:.3f} um of shared edge")
    if shared <= 0:
        fail(f"{north_name} does not stand over {south_name}")
        continue
    if gap <= 0:
        fail(f"{north_name} and {south_name} overlap or abut ({gap:.3f} um)")
        continue
    if gap > MAX_CHANNEL_UM:
        fail(f"{column} channel is {gap:.3f} um, over {MAX_CHANNEL_UM} um")
    channel = (max(north[0], south[0]), south[3], min(north[2], south[2]), north[1])
    for inst in macros:
        if overlaps(corners(inst.getBBox()), channel):
            fail(f"macro {inst.getName()} stands in the {column} channel")

# --------------------------------------------------------------------------------------------------
# Centre band
# --------------------------------------------------------------------------------------------------

band = (min(copies["u_part_2"][0], copies["u_part_3"][0]) -
        max(copies["u_part_0"][2], copies["u_part_1"][2])) / dbu
print(f"centre band between the columns: {band:.3f} um wide")
if band <= 0:
    fail(f"the columns overlap ({band:.3f} um)")

if failures:
    print(f"check_channels: {len(failures)} failures")
    sys.exit(1)
print("check_channels: pass")
