#!/usr/bin/env python3
# --------------------------------------------------------------------------------------------------
# check_keepout.py: monitor keep-out and its halo at the top
# --------------------------------------------------------------------------------------------------

# Usage: openroad -python -exit scripts/check_keepout.py TOP_DATABASE PARTITION_DATABASE
# The keep-out of the thermal and process monitor is 25 x 25 um in the centre band, against the
# south-west partition's inner (north-east) corner (Turin-TAD requirements). Grown by 3 um, it
# must hold no cell and no M1 to M7 shape: in the top's own layout, and inside every partition
# copy that the grown square reaches, judged on the partition's own database (its cells, pins,
# signal wires and supply wires) through the copy's placement. Every failed item prints a FAIL
# line, and any failure exits with 1.

import os
import sys

import odb

KEEPOUT_UM = 25.0
HALO_UM = 3.0
PART_MASTER = "tad_part"
SW_COPY = "u_part_1"
JUDGED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def read_block(path):
    if not os.path.isfile(path):
        sys.exit(f"check_keepout.py: no database {path}")
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        sys.exit(f"check_keepout.py: cannot read {path}")
    return database.getChip().getBlock()


def corners(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


# Shapes that only touch the square's edge are clear of it.
def overlaps(box, area):
    return box[0] < area[2] and area[0] < box[2] and box[1] < area[3] and area[1] < box[3]


def to_local(area, inst, master_box):
    """The area in the partition's own coordinates, through the copy's orientation."""
    x1, y1, x2, y2 = corners(inst.getBBox())
    orient = inst.getOrient()
    if orient == "R0":
        box = (area[0] - x1, area[1] - y1, area[2] - x1, area[3] - y1)
    elif orient == "MX":
        box = (area[0] - x1, y2 - area[3], area[2] - x1, y2 - area[1])
    elif orient == "MY":
        box = (x2 - area[2], area[1] - y1, x2 - area[0], area[3] - y1)
    elif orient == "R180":
        box = (x2 - area[2], y2 - area[3], x2 - area[0], y2 - area[1])
    else:
        sys.exit(f"check_keepout.py: {inst.getName()} has orientation {orient}")
    return (box[0] + master_box[0], box[1] + master_box[1],
            box[2] + master_box[0], box[3] + master_box[1])


def metal_in(block, area, level):
    """Cells, pins, supply and signal wires on M1 to M7 of one block that reach into the area."""
    for inst in block.getInsts():
        if inst.getMaster().getName() == PART_MASTER:
            continue
        if overlaps(corners(inst.getBBox()), area):
            fail(f"{level}: cell {inst.getName()} ({inst.getMaster().getName()}) in the halo")

    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and layer.getName() in JUDGED_LAYERS and \
                        overlaps(corners(box), area):
                    fail(f"{level}: pin {bterm.getName()} on {layer.getName()} in the halo")

    for net in block.getNets():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getBlockVia() or sbox.getTechVia()
                    names = [via.getBottomLayer().getName(), via.getTopLayer().getName()]
                else:
                    names = [sbox.getTechLayer().getName()]
                if any(name in JUDGED_LAYERS for name in names) and \
                        overlaps(corners(sbox), area):
                    fail(f"{level}: supply wire of {net.getName()} on {'/'.join(names)} "
                         f"in the halo at {corners(sbox)}")
                    break
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        routed_in = None
        while routed_in is None and paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    names = [via.getBottomLayer().getName(), via.getTopLayer().getName()]
                else:
                    names = [shape.getTechLayer().getName()]
                if any(name in JUDGED_LAYERS for name in names) and overlaps(box, area):
                    routed_in = "/".join(names)
                    break
        if routed_in is not None:
            fail(f"{level}: net {net.getName()} is routed on {routed_in} in the halo")


# --------------------------------------------------------------------------------------------------
# Keep-out from the south-west copy
# --------------------------------------------------------------------------------------------------

if len(sys.argv) != 3:
    sys.exit("usage: check_keepout.py TOP_DATABASE PARTITION_DATABASE")
top = read_block(sys.argv[1])
part = read_block(sys.argv[2])
dbu = top.getDbUnitsPerMicron()
if part.getDbUnitsPerMicron() != dbu:
    sys.exit("check_keepout.py: the two databases have different units")

south_west = top.findInst(SW_COPY)
if south_west is None or south_west.getMaster().getName() != PART_MASTER:
    sys.exit(f"check_keepout.py: no {PART_MASTER} instance {SW_COPY} in {sys.argv[1]}")
corner_x = south_west.getBBox().xMax()
corner_y = south_west.getBBox().yMax()
size = round(KEEPOUT_UM * dbu)
halo = round(HALO_UM * dbu)
keepout = (corner_x, corner_y - size, corner_x + size, corner_y)
grown = (keepout[0] - halo, keepout[1] - halo, keepout[2] + halo, keepout[3] + halo)
print("keep-out  ({:.3f} {:.3f}) to ({:.3f} {:.3f}) um".format(*[v / dbu for v in keepout]))
print("with halo ({:.3f} {:.3f}) to ({:.3f} {:.3f}) um".format(*[v / dbu for v in grown]))

# The floorplan's placement blockage must cover the keep-out itself
if not any(corners(blockage.getBBox())[0] <= keepout[0] and
           corners(blockage.getBBox())[1] <= keepout[1] and
           corners(blockage.getBBox())[2] >= keepout[2] and
           corners(blockage.getBBox())[3] >= keepout[3] for blockage in top.getBlockages()):
    fail("no placement blockage covers the keep-out")

# --------------------------------------------------------------------------------------------------
# Top level
# --------------------------------------------------------------------------------------------------

metal_in(top, grown, "top")

# --------------------------------------------------------------------------------------------------
# Partition copies that the halo reaches
# --------------------------------------------------------------------------------------------------

part_die = corners(part.getDieArea())
if part.getName() != PART_MASTER:
    sys.exit(f"check_keepout.py: {sys.argv[2]} holds {part.getName()}, not {PART_MASTER}")
reached = 0
for inst in top.getInsts():
    if inst.getMaster().getName() != PART_MASTER:
        continue
    if not overlaps(corners(inst.getBBox()), grown):
        continue
    reached += 1
    local = to_local(grown, inst, part_die)
    print("{} reached: ({:.3f} {:.3f}) to ({:.3f} {:.3f}) um in its own coordinates".format(
        inst.getName(), *[v / dbu for v in local]))
    metal_in(part, local, inst.getName())
if reached == 0:
    fail("the halo reaches no partition copy, so the keep-out is not against the SW copy")

if failures:
    print(f"check_keepout: {len(failures)} failures")
    sys.exit(1)
print("check_keepout: pass")
