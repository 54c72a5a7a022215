#!/usr/bin/env python3
# --------------------------------------------------------------------------------------------------
# check_floorplan.py: partition floorplan and scan targets on a database
# --------------------------------------------------------------------------------------------------

# Usage: openroad -python -exit scripts/check_floorplan.py DATABASE STAGE
# STAGE is floorplan (before placement) or placed (scan chains stitched). The settings come from
# flow/tad_part/config.tcl. Every failed item prints a FAIL line, and any failure exits with 1.

import os
import re
import sys

import odb

CONFIG = "flow/tad_part/config.tcl"
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
SCAN_FLOP = re.compile(r"^SDFH")
PLAIN_FLOP = re.compile(r"^DFFHQN")
PASS_THROUGH = re.compile(r"^(BUF|HB)")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    for name in ("target_utilization", "margin_width", "margin_height", "max_routing_layer",
                 "scan_chains"):
        if name not in settings:
            sys.exit(f"check_floorplan.py: {path} sets no {name}")
    return settings


def overlaps(box, area):
    return box[0] < area[2] and area[0] < box[2] and box[1] < area[3] and area[1] < box[3]


def covers(box, area):
    return box[0] <= area[0] and box[1] <= area[1] and box[2] >= area[2] and box[3] >= area[3]


def corners(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def layer_above(name, limit):
    return LAYER_ORDER.index(name) > LAYER_ORDER.index(limit)


# --------------------------------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------------------------------

if len(sys.argv) != 3 or sys.argv[2] not in ("floorplan", "placed"):
    sys.exit("usage: check_floorplan.py DATABASE floorplan|placed")
database_path = sys.argv[1]
stage = sys.argv[2]
config = read_config(CONFIG)

if not os.path.isfile(database_path):
    sys.exit(f"check_floorplan.py: no database {database_path}")
database = odb.dbDatabase.create()
if odb.read_db(database, database_path) is None:
    sys.exit(f"check_floorplan.py: cannot read {database_path}")
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = corners(block.getDieArea())
core = corners(block.getCoreArea())
width = die[2] - die[0]
height = die[3] - die[1]

margin = (die[2] - round(float(config["margin_width"]) * dbu),
          die[3] - round(float(config["margin_height"]) * dbu), die[2], die[3])
print(f"die {width / dbu:.3f} x {height / dbu:.3f} um, keep-out margin "
      f"x {margin[0] / dbu:.3f}-{margin[2] / dbu:.3f} y {margin[1] / dbu:.3f}-{margin[3] / dbu:.3f}")

# --------------------------------------------------------------------------------------------------
# Utilization
# --------------------------------------------------------------------------------------------------

cell_area = 0.0
macro_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / dbu / dbu
    if master.isBlock():
        macro_area += area
    elif not master.getName().startswith(("FILLER", "DECAP")):
        cell_area += area
core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
utilization = (cell_area + macro_area) / core_area
print(f"utilization {100 * utilization:.1f}% (cells {cell_area:.1f} um2, macros "
      f"{macro_area:.1f} um2, core {core_area:.1f} um2)")
if utilization > float(config["target_utilization"]):
    fail(f"utilization {100 * utilization:.1f}% is over {config['target_utilization']}")

# --------------------------------------------------------------------------------------------------
# Keep-out margin
# --------------------------------------------------------------------------------------------------

if not any(covers(corners(blockage.getBBox()), margin) for blockage in block.getBlockages()):
    fail("no placement blockage covers the keep-out margin")

blocked_layers = set()
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    if covers(corners(box), margin):
        blocked_layers.add(box.getTechLayer().getName())
for name in LAYER_ORDER[:LAYER_ORDER.index(config["max_routing_layer"]) + 1]:
    if name not in blocked_layers:
        fail(f"no routing blockage on {name} covers the keep-out margin")

for inst in block.getInsts():
    if overlaps(corners(inst.getBBox()), margin):
        fail(f"instance {inst.getName()} lies in the keep-out margin")

for row in block.getRows():
    if overlaps(corners(row.getBBox()), margin):
        fail(f"row {row.getName()} reaches into the keep-out margin")

for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if overlaps(corners(box), margin):
                fail(f"pin {bterm.getName()} lies in the keep-out margin")

for net in block.getNets():
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                continue
            layer = sbox.getTechLayer().getName()
            if LAYER_ORDER.index(layer) <= LAYER_ORDER.index("M5") and \
                    overlaps(corners(sbox), margin):
                fail(f"{net.getName()} has {layer} metal in the keep-out margin")
    wire = net.getWire()
    if wire is None:
        continue
    shapes = odb.dbWireShapeItr()
    shapes.begin(wire)
    shape = odb.dbShape()
    while shapes.next(shape):
        if shape.isVia():
            continue
        if overlaps((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()), margin):
            fail(f"{net.getName()} is routed through the keep-out margin")
            break

# --------------------------------------------------------------------------------------------------
# Pin sides and layers
# --------------------------------------------------------------------------------------------------

sides = {"north": 0, "east": 0}
for bterm in block.getBTerms():
    supply = bterm.getSigType() in ("POWER", "GROUND")
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        fail(f"pin {bterm.getName()} is not placed")
        continue
    for box in boxes:
        layer = box.getTechLayer().getName()
        if supply:
            if layer != config["max_routing_layer"]:
                fail(f"supply pin {bterm.getName()} is on {layer}")
            continue
        if layer_above(layer, config["max_routing_layer"]):
            fail(f"pin {bterm.getName()} is on {layer}")
        if box.yMax() == die[3]:
            sides["north"] += 1
        elif box.xMax() == die[2]:
            sides["east"] += 1
        else:
            fail(f"pin {bterm.getName()} is not on the north or east edge")
print(f"pins: {sides['north']} north, {sides['east']} east")

# --------------------------------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------------------------------

macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
margin_edge = margin[0]
for inst in macros:
    box = corners(inst.getBBox())
    name = inst.getName()
    if inst.getOrient() != "R0":
        fail(f"macro {name} is {inst.getOrient()}, not R0 with its pins facing west")
    if box[2] != die[2] and not (box[2] == margin_edge and box[3] > margin[1]):
        fail(f"macro {name} is neither flush with the east edge nor with the keep-out margin")
    if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
        fail(f"macro {name} lies outside the core")
    for other in macros:
        if other is not inst and overlaps(box, corners(other.getBBox())):
            fail(f"macro {name} overlaps {other.getName()}")
print(f"macros: {len(macros)}")
if len(macros) != 2:
    fail(f"{len(macros)} macros, expected 2")

# --------------------------------------------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------------------------------------------

for net in block.getNets():
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if not sbox.isVia() and layer_above(sbox.getTechLayer().getName(),
                                                config["max_routing_layer"]):
                fail(f"{net.getName()} has a supply wire on {sbox.getTechLayer().getName()}")
                break
    wire = net.getWire()
    if wire is None:
        continue
    shapes = odb.dbWireShapeItr()
    shapes.begin(wire)
    shape = odb.dbShape()
    while shapes.next(shape):
        if not shape.isVia() and layer_above(shape.getTechLayer().getName(),
                                             config["max_routing_layer"]):
            fail(f"{net.getName()} is routed on {shape.getTechLayer().getName()}")
            break

# --------------------------------------------------------------------------------------------------
# Vt mix
# --------------------------------------------------------------------------------------------------

flavours = {"L": 0, "R": 0, "SL": 0}
for inst in block.getInsts():
    match = re.search(r"_ASAP7_75t_(L|R|SL)$", inst.getMaster().getName())
    if match and not inst.getMaster().getName().startswith("TAPCELL"):
        flavours[match.group(1)] += 1
cells = sum(flavours.values())
slvt_pct = 100.0 * flavours["SL"] / cells if cells else 0.0
print(f"Vt mix: LVT {flavours['L']}, RVT {flavours['R']}, SLVT {flavours['SL']} ({slvt_pct:.1f}%)")
if slvt_pct > 32.0:
    fail(f"SLVT is {slvt_pct:.1f}% of cells, over 32%")

# --------------------------------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------------------------------


def scan_inputs(net, seen):
    """SI pins and output ports fed by a net, through buffers."""
    found = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        pin = iterm.getMTerm().getName()
        if SCAN_FLOP.match(master) and pin == "SI":
            found.append(iterm)
        elif PASS_THROUGH.match(master) and inst.getName() not in seen:
            seen.add(inst.getName())
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    found.extend(scan_inputs(output.getNet(), seen))
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            found.append(bterm)
    return found


if stage == "placed":
    scan_flops = set()
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if PLAIN_FLOP.match(master):
            fail(f"flop {inst.getName()} was not replaced by a scan flop")
        if SCAN_FLOP.match(master):
            scan_flops.add(inst.getName())

    chained = set()
    lengths = []
    for chain in range(int(config["scan_chains"])):
        port = block.findBTerm(f"scan_in_i[{chain}]")
        if port is None or port.getNet() is None:
            fail(f"chain {chain} has no scan_in_i[{chain}] net")
            continue
        net = port.getNet()
        length = 0
        ended = False
        while not ended:
            loads = scan_inputs(net, set())
            flops = [load for load in loads if isinstance(load, odb.dbITerm)]
            ports = [load for load in loads if isinstance(load, odb.dbBTerm)]
            if ports and not flops:
                if ports[0].getName() != f"scan_out_o[{chain}]":
                    fail(f"chain {chain} ends on {ports[0].getName()}")
                ended = True
                continue
            if len(flops) != 1:
                fail(f"chain {chain} forks or breaks after {length} flops ({len(flops)} loads)")
                break
            inst = flops[0].getInst()
            if inst.getName() in chained:
                fail(f"chain {chain} loops at {inst.getName()}")
                break
            chained.add(inst.getName())
            length += 1
            net = inst.findITerm("QN").getNet()
        lengths.append(length)
        print(f"chain {chain}: {length} flops")
    missing = scan_flops - chained
    if missing:
        fail(f"{len(missing)} scan flops are on no chain, e.g. {sorted(missing)[0]}")
    if lengths and max(lengths) - min(lengths) > 1:
        fail(f"chain lengths {lengths} differ by more than one")

# --------------------------------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------------------------------

if failures:
    print(f"check_floorplan: {len(failures)} failures")
    sys.exit(1)
print("check_floorplan: pass")
