#!/usr/bin/env python3
# --------------------------------------------------------------------------------------------------
# integration_figures.py: the release run's figures for the chip integration notes
# --------------------------------------------------------------------------------------------------

# Usage: openroad -no_init -no_splash -threads 2 -python -exit scripts/integration_figures.py
#          TOP_DB PART_DB CHECKS_DIR SIGNOFF_TOP_DIR OUT_RST [--fill DOCUMENT] [--run NAME]
# The Turin-TAD Integration Notes leave each figure of the release run as a table cell that reads
# "from the release run" (sections 2, 3.1, 3.2, 4, 6.1, 7 and 8). This script measures them on one
# run's outputs: the outline, pins, SRAMs, bumps, keep-out and scan chains on the top's database
# (TOP_DB) and the partition's (PART_DB), the chains traced through both; the insertion, skew and
# tap spread on the flat run's func session at SS (CHECKS_DIR/flat/clock_SS.txt and
# flat_func_SS.log), compared with CHECKS_DIR/check_hierarchy_clock.txt where that is present; the
# mean clock arrivals on the top's sign-off report (SIGNOFF_TOP_DIR/report.json); and the verdicts
# of the keep-out and channel checks (CHECKS_DIR/check_keepout.txt, check_channels.txt), whose
# figures must agree with the database's. Each figure is written in the units and style of its
# table's rule column to OUT_RST, one line a cell: "section | row | figure". With --fill, the
# document's cells are replaced by the figures, each found by its section and the first cell of
# its row. --run names the run in the printed heading ("release run" by default).
# The script exits with 1 on a missing or unreadable input, a partition copy or port that is not
# found, or a report line that it cannot read, and whenever a cell cannot be measured: each such
# cell is named, its line in OUT_RST says why, and with --fill the document is left unchanged if
# any of its cells is among them. The insertion of ring_clk at SS (section 4) is taken from the
# top's final report (--flow-figures, build/tad_top/reports/final.figures); without it, that cell
# is not measured.

import argparse
import json
import os
import re
import sys
import textwrap

import odb

PART_MASTER = "tad_part"
SRAM_MASTER = "fakeram_256x64"

# The partition copies: name, orientation by the rule, and the core's corner that each stands in
# (Turin-TAD Integration Notes, section 2)
COPIES = [("u_part_0", "MX", "west", "north"), ("u_part_1", "R0", "west", "south"),
          ("u_part_2", "R180", "east", "north"), ("u_part_3", "MY", "east", "south")]
SW_COPY = "u_part_1"

# The top's pins stand on tracks of 0.064 um pitch from 0.016 um, 0.256 x 0.032 um on the west and
# east edges and 0.032 x 0.256 um on the north and south edges (Turin-TAD Integration Notes,
# section 3.1).
TOP_TRACK_UM = 0.064
TOP_TRACK_OFFSET_UM = 0.016
TOP_PIN_LONG_UM = 0.256
TOP_PIN_SHORT_UM = 0.032

# The bumps' checkerboard: its pitch, which gives each column's x, and the pads' size (Turin-TAD
# Integration Notes, section 6.1)
BUMP_PITCH_UM = 32.4
BUMP_PAD_UM = 16.0

# Layers of the keep-out's halo other than M6, and of the partition's margin (Turin-TAD
# Integration Notes, section 7)
HALO_LAYERS = ["M1", "M2", "M4", "M7"]
MARGIN_LAYERS = ["M1", "M2", "M3", "M4", "M5"]

# Scan flops, buffers and inverters of the kit, as the scan flush names them
SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")

# Lines that OpenROAD adds to a report that a check's output was teed from
TOOL_LINES = [re.compile(r"^\[INFO ORD-\d+\] Using \d+ thread\(s\)\.$"),
              re.compile(r"^swig/python detected a memory leak of type '[^']+', "
                         r"no destructor found\.$")]


class Unmeasured(Exception):
    """A cell whose figure the inputs do not give."""


class InputError(Exception):
    """A report that is missing or holds a line that cannot be read."""


def warn(message):
    sys.stdout.flush()
    print(f"integration_figures.py: {message}", file=sys.stderr)


def stop(message):
    warn(message)
    sys.exit(1)


# --------------------------------------------------------------------------------------------------
# Arguments
# --------------------------------------------------------------------------------------------------

class Arguments(argparse.ArgumentParser):
    """A wrong command line exits with 1, as every other bad input does."""

    def error(self, message):
        self.print_usage(sys.stderr)
        stop(message)


parser = Arguments(prog="integration_figures.py")
parser.add_argument("top_db")
parser.add_argument("part_db")
parser.add_argument("checks_dir")
parser.add_argument("signoff_top_dir")
parser.add_argument("out_rst")
parser.add_argument("--fill", metavar="DOCUMENT")
parser.add_argument("--run", default="release run")
parser.add_argument("--flow-figures", metavar="FINAL_FIGURES", dest="flow_figures",
                    help="the top's final.figures, for the ring clock's insertion at SS")
args = parser.parse_args()

for path in (args.top_db, args.part_db):
    if not os.path.isfile(path):
        stop(f"no database {path}")
for path in (args.checks_dir, args.signoff_top_dir):
    if not os.path.isdir(path):
        stop(f"no folder {path}")
if args.fill is not None and not os.path.isfile(args.fill):
    stop(f"no document {args.fill}")

print(f"integration_figures: figures of the {args.run}" if args.run == "release run"
      else f"integration_figures: figures of run {args.run}")
print(f"  top database       {args.top_db}")
print(f"  partition database {args.part_db}")
print(f"  checks             {args.checks_dir}")
print(f"  top sign-off       {args.signoff_top_dir}")


# --------------------------------------------------------------------------------------------------
# Databases
# --------------------------------------------------------------------------------------------------

def read_block(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        stop(f"cannot read {path}")
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        stop(f"{path} holds no block")
    return chip.getBlock()


top = read_block(args.top_db)
part = read_block(args.part_db)
dbu = top.getDbUnitsPerMicron()
if part.getDbUnitsPerMicron() != dbu:
    stop("the two databases have different units")
if top.getName() != "tad_top":
    stop(f"{args.top_db} holds {top.getName()}, not tad_top")
if part.getName() != PART_MASTER:
    stop(f"{args.part_db} holds {part.getName()}, not {PART_MASTER}")

copies = {}
for name, _, _, _ in COPIES:
    inst = top.findInst(name)
    if inst is None or inst.getMaster().getName() != PART_MASTER:
        stop(f"no {PART_MASTER} instance {name} in {args.top_db}")
    copies[name] = inst


def f3(value):
    """A length in database units as um with 3 decimals."""
    return f"{value / dbu:.3f}"


def corners(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlaps(box, area):
    """Shapes that only touch the area's edge are clear of it."""
    return box[0] < area[2] and area[0] < box[2] and box[1] < area[3] and area[1] < box[3]


def box_text(box):
    return f"({f3(box[0])}, {f3(box[1])}) to ({f3(box[2])}, {f3(box[3])})"


def join_words(items):
    items = list(items)
    if len(items) <= 1:
        return "".join(items)
    return ", ".join(items[:-1]) + " and " + items[-1]


top_die = corners(top.getDieArea())
top_core = corners(top.getCoreArea())
part_die = corners(part.getDieArea())
centre_x = (top_die[0] + top_die[2]) / 2
centre_y = (top_die[1] + top_die[3]) / 2
boxes = {name: corners(inst.getBBox()) for name, inst in copies.items()}
print(f"  die {f3(top_die[2] - top_die[0])} x {f3(top_die[3] - top_die[1])} um, centre lines "
      f"x = {centre_x / dbu:.3f} um and y = {centre_y / dbu:.3f} um")


# The figures are meant for routed databases; an earlier stage's is measured all the same.
def routed(block):
    return any(net.getWire() is not None for net in block.getNets())


for block, path in ((top, args.top_db), (part, args.part_db)):
    if not routed(block):
        print(f"  note: {path} holds no routed net, so it is not a routed database")


# --------------------------------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------------------------------

def tool_line(line):
    return any(pattern.match(line) for pattern in TOOL_LINES)


def report_lines(path):
    if not os.path.isfile(path):
        raise InputError(f"no file {path}")
    with open(path) as handle:
        return [line.rstrip("\n") for line in handle]


def read_clock_file(path):
    """Corner, parasitics label, sinks and taps of a flat run's clock file (late, early in ps)."""
    line_format = re.compile(r"^(sink|tap) (\S+) (-?[0-9.]+) (-?[0-9.]+)$")
    corner = None
    parasitics = None
    sinks = {}
    taps = {}
    for number, line in enumerate(report_lines(path), 1):
        if line.startswith("corner "):
            corner = line.split()[1]
            continue
        if line.startswith("parasitics "):
            parasitics = line.split()[1]
            continue
        match = line_format.match(line)
        if not match:
            raise InputError(f"{path}:{number}: cannot read '{line}'")
        kind, pin, late, early = match.groups()
        target = sinks if kind == "sink" else taps
        target[pin] = (float(late), float(early))
    if corner is None or parasitics is None:
        raise InputError(f"{path} has no corner or parasitics line")
    if not sinks:
        raise InputError(f"{path} lists no clock sink")
    if len(taps) != len(COPIES):
        raise InputError(f"{path} lists {len(taps)} taps, expected {len(COPIES)}")
    return {"corner": corner, "parasitics": parasitics, "sinks": sinks, "taps": taps}


def read_flat_log(path):
    """Mode, corner and the top's parasitics of a flat timing session's log."""
    heading = re.compile(r"^flat timing: mode (\w+), corner (\w+)$")
    spef = re.compile(r"^  top SPEF +(\S+) \((\w+) parasitics\)$")
    found = {}
    for number, line in enumerate(report_lines(path), 1):
        if line.startswith("flat timing:"):
            match = heading.match(line)
            if not match:
                raise InputError(f"{path}:{number}: cannot read '{line}'")
            found["mode"], found["corner"] = match.groups()
        elif line.startswith("  top SPEF"):
            match = spef.match(line)
            if not match:
                raise InputError(f"{path}:{number}: cannot read '{line}'")
            found["spef"], found["parasitics"] = match.groups()
    for key in ("mode", "spef"):
        if key not in found:
            raise InputError(f"{path} has no '{'flat timing' if key == 'mode' else 'top SPEF'}' "
                             f"line")
    return found


def read_check(path, patterns, verdict_name):
    """The lines of a check's output that match the given patterns, and its verdict."""
    verdict = re.compile(rf"^{verdict_name}: (pass|(\d+) failures)$")
    found = {key: [] for key in patterns}
    result = None
    failures = []
    for number, line in enumerate(report_lines(path), 1):
        if tool_line(line):
            continue
        if line.startswith("FAIL "):
            failures.append(line[5:])
            continue
        match = verdict.match(line)
        if match:
            result = match.group(1)
            continue
        for key, pattern in patterns.items():
            match = pattern.match(line)
            if match:
                found[key].append(match.groups())
                break
        else:
            raise InputError(f"{path}:{number}: cannot read '{line}'")
    if result is None:
        raise InputError(f"{path} has no '{verdict_name}:' verdict")
    return {"lines": found, "verdict": result, "failures": failures}


NUMBER = r"(-?[0-9.]+)"
KEEPOUT_LINES = {
    "keepout": re.compile(rf"^keep-out  \({NUMBER} {NUMBER}\) to \({NUMBER} {NUMBER}\) um$"),
    "halo": re.compile(rf"^with halo \({NUMBER} {NUMBER}\) to \({NUMBER} {NUMBER}\) um$"),
    "reached": re.compile(rf"^(\S+) reached: \({NUMBER} {NUMBER}\) to \({NUMBER} {NUMBER}\) um "
                          r"in its own coordinates$"),
}
CHANNEL_LINES = {
    "channel": re.compile(rf"^(west|east) channel: (\S+) over (\S+), {NUMBER} um high, "
                          rf"{NUMBER} um of shared edge$"),
    "band": re.compile(rf"^centre band between the columns: {NUMBER} um wide$"),
}
HIERARCHY_LINES = {
    "heading": re.compile(r"^check_hierarchy_clock: (\w+), top parasitics (\w+), (\d+) sinks "
                          r"\((\d+) top, (\d+) in partitions\)$"),
    "min": re.compile(rf"^  insertion  min +{NUMBER} ps \((\S+)\)$"),
    "max": re.compile(rf"^ +max +{NUMBER} ps \((\S+)\)$"),
    "skew": re.compile(rf"^  skew +{NUMBER} ps$"),
    "level": re.compile(rf"^  (top|partitions) +{NUMBER} to +{NUMBER} ps$"),
    "spread": re.compile(rf"^  tap spread +{NUMBER} ps$"),
    "tap": re.compile(rf"^  tap (\S+) +{NUMBER} ps$"),
}


def read_signoff(path):
    if not os.path.isfile(path):
        raise InputError(f"no file {path}")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except ValueError as error:
        raise InputError(f"{path} is no JSON report: {error}")
    for key in ("name", "verdict", "figures"):
        if key not in report:
            raise InputError(f"{path} has no '{key}'")
    if report.get("top") not in (None, "tad_top"):
        raise InputError(f"{path} is the report of {report['top']}, not tad_top")
    return report


class Sources:
    """Each report, read once when a cell first needs it; a failed read fails every such cell."""

    def __init__(self):
        self.cache = {}

    def get(self, key, reader, path):
        if key not in self.cache:
            try:
                self.cache[key] = (reader(path), None)
            except InputError as error:
                warn(str(error))
                self.cache[key] = (None, str(error))
        value, error = self.cache[key]
        if error is not None:
            raise Unmeasured(error)
        return value

    def clock_ss(self):
        return self.get("clock_SS", read_clock_file,
                        os.path.join(args.checks_dir, "flat", "clock_SS.txt"))

    def flat_log(self):
        return self.get("flat_func_SS", read_flat_log,
                        os.path.join(args.checks_dir, "flat", "flat_func_SS.log"))

    def keepout_check(self):
        return self.get("keepout", lambda path: read_check(path, KEEPOUT_LINES, "check_keepout"),
                        os.path.join(args.checks_dir, "check_keepout.txt"))

    def channels_check(self):
        return self.get("channels",
                        lambda path: read_check(path, CHANNEL_LINES, "check_channels"),
                        os.path.join(args.checks_dir, "check_channels.txt"))

    def hierarchy_check(self):
        path = os.path.join(args.checks_dir, "check_hierarchy_clock.txt")
        if not os.path.isfile(path):
            return None
        return self.get("hierarchy",
                        lambda path: read_check(path, HIERARCHY_LINES, "check_hierarchy_clock"),
                        path)

    def signoff(self):
        return self.get("signoff", read_signoff, os.path.join(args.signoff_top_dir, "report.json"))


sources = Sources()


# --------------------------------------------------------------------------------------------------
# Shapes and connections
# --------------------------------------------------------------------------------------------------

def port(block, name):
    bterm = block.findBTerm(name)
    if bterm is None:
        stop(f"no port {name} in {block.getName()}")
    return bterm


def ports_matching(block, pattern):
    """Ports whose names match, in bit order; no match stops the script."""
    found = [bterm for bterm in block.getBTerms() if re.match(pattern, bterm.getName())]
    if not found:
        stop(f"no port of {block.getName()} matches {pattern}")
    return sorted(found, key=lambda bterm: bit_key(bterm.getName()))


def bit_key(name):
    match = re.match(r"^(.*?)\[(\d+)\]$", name)
    if match:
        return (match.group(1), int(match.group(2)))
    return (name, -1)


def bit_of(name):
    match = re.search(r"\[(\d+)\]$", name)
    if not match:
        stop(f"port {name} has no bit index")
    return int(match.group(1))


def pin_shape(bterm):
    """The layer and box of a port's one pin shape."""
    shapes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not shapes:
        raise Unmeasured(f"port {bterm.getName()} has no pin shape")
    box = shapes[0]
    return box.getTechLayer().getName(), corners(box)


def edge_of(box, die):
    if box[1] == die[1]:
        return "south"
    if box[3] == die[3]:
        return "north"
    if box[0] == die[0]:
        return "west"
    if box[2] == die[2]:
        return "east"
    return "inside"


def signal_iterms(inst):
    return [iterm for iterm in inst.getITerms()
            if iterm.getSigType() not in ("POWER", "GROUND")]


def copy_pins(bterm, names):
    """The pins of the named copies on a port's net, through the buffers and inverters between."""
    found = []
    seen = set()
    nets = [bterm.getNet()]
    depth = 0
    while nets and depth < 8:
        following = []
        for net in nets:
            if net is None or net.getId() in seen:
                continue
            seen.add(net.getId())
            for iterm in net.getITerms():
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                if inst.getName() in names:
                    found.append(iterm)
                elif BUFFER.match(master) or INVERTER.match(master):
                    for other in signal_iterms(inst):
                        if other.getNet() is not None and other.getNet().getId() not in seen:
                            following.append(other.getNet())
        nets = following
        depth += 1
    return found


# --------------------------------------------------------------------------------------------------
# Section 2: outline
# --------------------------------------------------------------------------------------------------

def row_height():
    rows = list(top.getRows())
    if not rows:
        raise Unmeasured("the top's database has no rows")
    return rows[0].getSite().getHeight(), rows[0].getSite().getWidth()


def channels_agree(west, east, band):
    """The channel check's verdict, after its figures are compared with the database's."""
    check = sources.channels_check()
    for side, north, south, high, shared in check["lines"]["channel"]:
        measured = west if side == "west" else east
        if abs(float(high) - measured / dbu) > 0.0015:
            raise Unmeasured(f"check_channels.txt gives the {side} channel {high} um, the "
                             f"database {measured / dbu:.3f} um")
    if len(check["lines"]["channel"]) != 2 or len(check["lines"]["band"]) != 1:
        raise Unmeasured("check_channels.txt does not give both channels and the band")
    if abs(float(check["lines"]["band"][0][0]) - band / dbu) > 0.0015:
        raise Unmeasured(f"check_channels.txt gives the band {check['lines']['band'][0][0]} um, "
                         f"the database {band / dbu:.3f} um")
    if check["verdict"] == "pass":
        return "the channel check passed"
    return f"the channel check failed ({check['verdict']})"


def outline_partition_die():
    width = part_die[2] - part_die[0]
    height = part_die[3] - part_die[1]
    text = f"{f3(width)} x {f3(height)} um"
    master = copies[SW_COPY].getMaster()
    if master.getWidth() != width or master.getHeight() != height:
        text += f" (the top's view {f3(master.getWidth())} x {f3(master.getHeight())} um)"
    return text


def outline_core_height():
    height = top_core[3] - top_core[1]
    row, _ = row_height()
    rows = height / row
    whole = "" if abs(rows - round(rows)) < 1e-6 else " (not whole rows)"
    return f"{f3(height)} um, {rows:.0f} rows of {f3(row)} um{whole}"


def outline_die_height():
    height = top_die[3] - top_die[1]
    south = top_core[1] - top_die[1]
    north = top_die[3] - top_core[3]
    if south == north:
        return f"{f3(height)} um, the core {f3(south)} um in from each side"
    return f"{f3(height)} um, the core {f3(south)} um in from the south and {f3(north)} um " \
           f"from the north"


def outline_die_width():
    width = top_die[2] - top_die[0]
    height = top_die[3] - top_die[1]
    core = top_core[2] - top_core[0]
    _, site = row_height()
    sites = core / site
    whole = "" if abs(sites - round(sites)) < 1e-6 else " (not whole sites)"
    return f"{f3(width)} um, {width / height:.3f} times the die height; core {f3(core)} um, " \
           f"{sites:.0f} sites{whole}"


def channel_gaps():
    west = boxes["u_part_0"][1] - boxes["u_part_1"][3]
    east = boxes["u_part_2"][1] - boxes["u_part_3"][3]
    band = min(boxes["u_part_2"][0], boxes["u_part_3"][0]) - \
        max(boxes["u_part_0"][2], boxes["u_part_1"][2])
    return west, east, band


def outline_channel():
    west, east, band = channel_gaps()
    verdict = channels_agree(west, east, band)
    if west == east:
        return f"{f3(west)} um in both columns; {verdict}"
    return f"{f3(west)} um (west), {f3(east)} um (east); {verdict}"


def outline_band():
    west, east, band = channel_gaps()
    channels_agree(west, east, band)
    west_edge = max(boxes["u_part_0"][2], boxes["u_part_1"][2])
    return f"{f3(band)} um, x = {f3(west_edge)} to {f3(west_edge + band)} um"


def outline_copies():
    parts = []
    for name, orient, column, row in COPIES:
        box = boxes[name]
        in_x = box[0] - top_core[0] if column == "west" else top_core[2] - box[2]
        in_y = box[1] - top_core[1] if row == "south" else top_core[3] - box[3]
        placed = copies[name].getOrient()
        rule = "" if placed == orient else f" (not {orient})"
        parts.append(f"``{name}`` {placed}{rule} ({f3(box[0])}, {f3(box[1])}), "
                     f"in by ({f3(in_x)}, {f3(in_y)})")
    return "lower left corners, and offsets (x, y) in from the core's corners, in um: " + \
        "; ".join(parts)


def display_name(inst):
    """An instance's name without the escapes of its brackets."""
    return inst.getName().replace("\\", "")


def srams():
    found = sorted((inst for inst in top.getInsts() if inst.getMaster().getName() == SRAM_MASTER),
                   key=lambda inst: inst.getName())
    if len(found) != 2:
        raise Unmeasured(f"the top holds {len(found)} {SRAM_MASTER} instances, expected 2")
    return found


def outline_srams():
    act0, act1 = srams()
    band_west = max(boxes["u_part_0"][2], boxes["u_part_1"][2])
    band_east = min(boxes["u_part_2"][0], boxes["u_part_3"][0])
    box0 = corners(act0.getBBox())
    box1 = corners(act1.getBBox())
    texts = []
    for label, inst, box in (("actuator 0", act0, box0), ("actuator 1", act1, box1)):
        texts.append(f"{label} ``{display_name(inst)}`` {inst.getOrient()} {box_text(box)}")
    north = [top_core[3] - box0[3], top_core[3] - box1[3]]
    if north[0] == north[1]:
        north_text = f"{f3(north[0])} um below the core's north edge"
    else:
        north_text = f"{f3(north[0])} and {f3(north[1])} um below the core's north edge"
    return f"{'; '.join(texts)}; {north_text}, {f3(box0[0] - band_west)} um from the band's " \
           f"west edge and {f3(band_east - box1[2])} um from its east edge"


# --------------------------------------------------------------------------------------------------
# Section 3.1: block pins
# --------------------------------------------------------------------------------------------------

def offset_text(value, centre, axis):
    """A position as its distance from a centre line of the die: "1.500 um west" or "below"."""
    distance = (value - centre) / dbu
    if axis == "x":
        return f"{abs(distance):.3f} um {'west' if distance < 0 else 'east'}"
    return f"{abs(distance):.3f} um {'below' if distance < 0 else 'above'}"


def line_text(axis):
    """The centre line that an offset is measured from, as it follows the offset."""
    if axis == "x":
        return "of the vertical centre line"
    return "the horizontal centre line"


def span_text(low, high, axis):
    """The span of pin centres relative to the centre line across it."""
    centre = centre_x if axis == "x" else centre_y
    return f"from {offset_text(low, centre, axis)} to {offset_text(high, centre, axis)} " \
           f"{line_text(axis)}"


class PinGroup:
    """Ports of one group: their side, layer, centres along the edge and shape checks."""

    def __init__(self, bterms):
        self.names = [bterm.getName() for bterm in bterms]
        self.sides = set()
        self.layers = set()
        self.along = {}
        self.off_track = []
        self.off_size = []
        track = round(TOP_TRACK_UM * dbu)
        offset = round(TOP_TRACK_OFFSET_UM * dbu)
        for bterm in bterms:
            layer, box = pin_shape(bterm)
            side = edge_of(box, top_die)
            self.sides.add(side)
            self.layers.add(layer)
            across_x = side in ("north", "south")
            centre = (box[0] + box[2]) // 2 if across_x else (box[1] + box[3]) // 2
            self.along[bterm.getName()] = centre
            if (centre - offset) % track != 0:
                self.off_track.append(bterm.getName())
            size = (box[2] - box[0], box[3] - box[1])
            long_side = round(TOP_PIN_LONG_UM * dbu)
            short_side = round(TOP_PIN_SHORT_UM * dbu)
            wanted = (short_side, long_side) if across_x else (long_side, short_side)
            if size != wanted:
                self.off_size.append(bterm.getName())
        self.axis = "x" if self.sides <= {"north", "south"} else "y"

    def heading(self):
        count = f"{len(self.names)} {'pin' if len(self.names) == 1 else 'pins'}"
        return f"{join_words(sorted(self.sides))}, {join_words(sorted(self.layers))}, {count}"

    def span(self, names=None):
        values = [self.along[name] for name in (names or self.names)]
        return span_text(min(values), max(values), self.axis)

    def spacing(self, names):
        values = sorted(self.along[name] for name in names)
        steps = sorted({values[i + 1] - values[i] for i in range(len(values) - 1)})
        if not steps:
            return ""
        if len(steps) == 1:
            return f"{f3(steps[0])} um apart"
        return f"{f3(steps[0])} to {f3(steps[-1])} um apart"

    def remarks(self):
        notes = []
        if self.off_track:
            notes.append(f"{len(self.off_track)} off the tracks, such as ``{self.off_track[0]}``")
        if self.off_size:
            notes.append(f"{len(self.off_size)} of another size, such as "
                         f"``{self.off_size[0]}``")
        return "" if not notes else "; " + "; ".join(notes)


def over_copies(group, names, copy_names):
    """How ports stand over the copies' pins: their order and their centre against the pins."""
    partner = {}
    for name in names:
        pins = copy_pins(port(top, name), copy_names)
        if len(pins) != 1:
            raise Unmeasured(f"port {name} reaches {len(pins)} pins of {join_words(copy_names)}")
        box = corners(pins[0].getBBox())
        partner[name] = (box[0] + box[2]) / 2 if group.axis == "x" else (box[1] + box[3]) / 2
    ordered = sorted(names, key=lambda name: group.along[name])
    in_order = all(partner[ordered[i]] <= partner[ordered[i + 1]]
                   for i in range(len(ordered) - 1))
    mean = sum(partner.values()) / len(partner)
    middle = (group.along[ordered[0]] + group.along[ordered[-1]]) / 2
    shift = (middle - mean) / dbu
    if abs(shift) < 0.0005:
        centred = "centred on their mean x"
    else:
        centred = f"centred {abs(shift):.3f} um {'east' if shift > 0 else 'west'} of their mean x"
    order = "in the order of the copies' pins" if in_order else "not in the order of the " \
        "copies' pins"
    return f"{group.spacing(names)}, {order}, {centred}"


def bits(block, pattern, keep):
    return [bterm.getName() for bterm in ports_matching(block, pattern) if keep(bterm.getName())]


def reader_samples(readers):
    names = []
    for reader in readers:
        names += bits(top, r"^smp_i\[", lambda name, r=reader: bit_of(name) // 40 == r)
        names += bits(top, r"^smp_valid_i\[", lambda name, r=reader: bit_of(name) == r)
    return names


def pins_samples():
    west = reader_samples([0, 1])
    east = reader_samples([3, 2])
    group = PinGroup([port(top, name) for name in west + east])
    return f"{group.heading()}: readers 0 and 1 ({len(west)}) {group.span(west)}, readers 3 " \
           f"and 2 ({len(east)}) {group.span(east)}{group.remarks()}"


def pins_clock():
    group = PinGroup([port(top, "clk_i")])
    x = group.along["clk_i"]
    return f"{group.heading()}, x = {f3(x)} um, {offset_text(x, centre_x, 'x')} " \
           f"{line_text('x')}{group.remarks()}"


def pins_llr_in():
    act0 = bits(top, r"^llr_in_i\[", lambda name: bit_of(name) < 24)
    act0 += bits(top, r"^llr_in_valid_i\[", lambda name: bit_of(name) < 1)
    act1 = bits(top, r"^llr_in_i\[", lambda name: bit_of(name) >= 24)
    act1 += bits(top, r"^llr_in_valid_i\[", lambda name: bit_of(name) >= 1)
    group = PinGroup([port(top, name) for name in act0 + act1])
    return f"{group.heading()}: actuator 0 ({len(act0)}) {group.span(act0)}, actuator 1 " \
           f"({len(act1)}) {group.span(act1)}{group.remarks()}"


def pins_rsmp():
    west = bits(top, r"^rsmp_o\[", lambda name: bit_of(name) < 80)
    west += bits(top, r"^rsmp_valid_o\[", lambda name: bit_of(name) < 2)
    east = bits(top, r"^rsmp_o\[", lambda name: bit_of(name) >= 80)
    east += bits(top, r"^rsmp_valid_o\[", lambda name: bit_of(name) >= 2)
    group = PinGroup([port(top, name) for name in west + east])
    west_text = over_copies(group, west, ["u_part_0", "u_part_1"])
    east_text = over_copies(group, east, ["u_part_2", "u_part_3"])
    return f"{group.heading()}: readers 0 and 1 ({len(west)}) {group.span(west)}, {west_text}; " \
           f"readers 2 and 3 ({len(east)}) {group.span(east)}, {east_text}{group.remarks()}"


def pins_llr_out():
    names = bits(top, r"^llr_out_o\[", lambda name: True)
    names += bits(top, r"^llr_out_valid_o\[", lambda name: True)
    group = PinGroup([port(top, name) for name in names])
    return f"{group.heading()} {group.span()}{group.remarks()}"


def pins_ring():
    names = bits(top, r"^ring_data_i\[", lambda name: True)
    names += [port(top, "ring_frame_i").getName(), port(top, "clk_ring_i").getName(),
              port(top, "rst_ni").getName()]
    names += bits(top, r"^ring_data_o\[", lambda name: True)
    names += [port(top, "ring_frame_o").getName()]
    group = PinGroup([port(top, name) for name in names])
    return f"{group.heading()} {group.span()}{group.remarks()}"


def scan_bits(chains):
    names = bits(top, r"^scan_in_i\[", lambda name: bit_of(name) in chains)
    names += bits(top, r"^scan_out_o\[", lambda name: bit_of(name) in chains)
    return names


def pins_scan_west():
    names = [port(top, "scan_en_i").getName()] + scan_bits([16, 17])
    group = PinGroup([port(top, name) for name in names])
    return f"{group.heading()} {group.span()}{group.remarks()}"


def pins_scan_east():
    group = PinGroup([port(top, name) for name in scan_bits([18, 19, 20])])
    return f"{group.heading()} {group.span()}{group.remarks()}"


def pins_scan_copies():
    west = scan_bits(range(0, 8))
    east = scan_bits(range(8, 16))
    group = PinGroup([port(top, name) for name in west + east])
    west_text = over_copies(group, west, ["u_part_0", "u_part_1"])
    east_text = over_copies(group, east, ["u_part_2", "u_part_3"])
    return f"{group.heading()}: chains 0 to 7 ({len(west)}) {group.span(west)}, {west_text}; " \
           f"chains 8 to 15 ({len(east)}) {group.span(east)}, {east_text}{group.remarks()}"


# --------------------------------------------------------------------------------------------------
# Section 3.2: partition pins, in the partition's own coordinates
# --------------------------------------------------------------------------------------------------

def regfile_banks():
    found = sorted((inst for inst in part.getInsts() if inst.getMaster().isBlock()),
                   key=lambda inst: inst.getName())
    if len(found) != 2:
        raise Unmeasured(f"the partition holds {len(found)} register files, expected 2")
    return found


def partition_group(patterns):
    bterms = []
    for pattern in patterns:
        bterms += ports_matching(part, pattern)
    sides = set()
    layers = set()
    sizes = set()
    along = []
    for bterm in bterms:
        layer, box = pin_shape(bterm)
        side = edge_of(box, part_die)
        sides.add(side)
        layers.add(layer)
        sizes.add(f"{f3(box[2] - box[0])} x {f3(box[3] - box[1])}")
        centre = (box[0] + box[2]) // 2 if side in ("north", "south") else (box[1] + box[3]) // 2
        along.append(centre)
    axis = "x" if sides <= {"north", "south"} else "y"
    edge = join_words(sorted(sides))
    text = f"{len(bterms)} {'pin' if len(bterms) == 1 else 'pins'} on the {edge} " \
           f"{'edge' if len(sides) == 1 else 'edges'}, {join_words(sorted(layers))} " \
           f"{join_words(sorted(sizes))} um"
    if len(along) == 1:
        return text + f", {axis} = {f3(along[0])} um", along
    return text + f", {axis} = {f3(min(along))} to {f3(max(along))} um", along


def part_pins(patterns):
    return lambda: partition_group(patterns)[0]


def part_pins_clock():
    text, along = partition_group([r"^clk_i$"])
    bank1 = regfile_banks()[1]
    south = bank1.getBBox().yMin()
    return f"{text}, {f3(south - along[0])} um below the south edge of bank 1 " \
           f"(y = {f3(south)} um)"


# --------------------------------------------------------------------------------------------------
# Section 4: clocks
# --------------------------------------------------------------------------------------------------

def clocks_port():
    texts = []
    for name in ("clk_i", "clk_ring_i"):
        group = PinGroup([port(top, name)])
        x = group.along[name]
        texts.append(f"``{name}`` {join_words(sorted(group.sides))}, "
                     f"{join_words(sorted(group.layers))}, x = {f3(x)} um, "
                     f"{offset_text(x, centre_x, 'x')} {line_text('x')}{group.remarks()}")
    return "; ".join(texts)


# The mean arrival is sign-off's, as in the rule column: the mean over the top's own registers at
# each corner, from which the SDC's port delays count. The flat run times only SS and FF, and its
# clock file holds the partitions' registers too; its mean over the top's own sinks at SS is
# printed beside it for comparison.
def clocks_mean_arrival():
    report = sources.signoff()
    try:
        sinks = sources.clock_ss()["sinks"]
        own = [(late + early) / 2 for pin, (late, early) in sinks.items()
               if not pin.startswith("u_part_")]
        every = [(late + early) / 2 for late, early in sinks.values()]
        if own:
            print(f"  flat run at SS: mean core_clk arrival at the top's own {len(own)} sinks "
                  f"{sum(own) / len(own):.1f} ps, at all {len(every)} sinks "
                  f"{sum(every) / len(every):.1f} ps")
    except Unmeasured:
        pass
    texts = []
    for clock in ("core_clk", "ring_clk"):
        values = []
        for corner in ("SS", "TT", "FF"):
            key = f"clock_arrival_{clock}_func_{corner}_ns"
            if key not in report["figures"]:
                raise Unmeasured(f"the mean arrival of {clock} at {corner} is in no source: "
                                 f"report.json has no {key}")
            values.append(f"{1000.0 * float(report['figures'][key]):.1f}")
        texts.append(f"``{clock}`` {' / '.join(values)} ps")
    return f"{'; '.join(texts)} (sign-off, verdict {report['verdict']})"


def flat_label():
    """The flat run's parasitics, which its log and its clock file must both state."""
    clock = sources.clock_ss()
    log = sources.flat_log()
    if clock["corner"] != "SS" or log["corner"] != "SS" or log["mode"] != "func":
        raise Unmeasured(f"the flat files are of {log['mode']} at {log['corner']} and "
                         f"{clock['corner']}, not func at SS")
    if clock["parasitics"] != log["parasitics"]:
        raise Unmeasured(f"clock_SS.txt says {clock['parasitics']} parasitics, "
                         f"flat_func_SS.log {log['parasitics']}")
    return f"flat run, {clock['parasitics']} parasitics"


def flat_clock_figures():
    """Insertion, skew and tap spread of core_clk at SS, checked against the hierarchy check."""
    clock = sources.clock_ss()
    late = sorted(times[0] for times in clock["sinks"].values())
    taps = sorted(times[0] for times in clock["taps"].values())
    figures = {"insertion": late[-1], "skew": late[-1] - late[0], "spread": taps[-1] - taps[0],
               "taps": taps}
    check = sources.hierarchy_check()
    if check is not None:
        headings = check["lines"]["heading"]
        at = [index for index, heading in enumerate(headings) if heading[0] == "SS"]
        if len(at) != 1:
            raise Unmeasured("check_hierarchy_clock.txt has no single SS section")
        index = at[0]
        for key, column in (("insertion", "max"), ("skew", "skew"), ("spread", "spread")):
            rows = check["lines"][column]
            if len(rows) != len(headings):
                raise Unmeasured(f"check_hierarchy_clock.txt has {len(rows)} '{column}' lines "
                                 f"for {len(headings)} corners")
            stated = float(rows[index][0])
            # The check prints one decimal
            if abs(stated - figures[key]) > 0.0501:
                raise Unmeasured(f"check_hierarchy_clock.txt gives {key} {stated} ps at SS, "
                                 f"clock_SS.txt {figures[key]:.2f} ps")
    return figures


def clocks_insertion():
    figures = flat_clock_figures()
    label = flat_label()
    core = f"``core_clk`` {figures['insertion']:.1f} ps ({label})"
    if args.flow_figures is None:
        raise Unmeasured(f"{core} is measured, but the insertion of ring_clk at SS is in no "
                         f"source: the flat run's clock files hold core_clk sinks only, and "
                         f"report.json gives ring_clk's mean arrival alone; give --flow-figures")
    if not os.path.isfile(args.flow_figures):
        raise Unmeasured(f"no file {args.flow_figures}")
    ring = None
    with open(args.flow_figures) as handle:
        for line in handle:
            found = re.match(rf"^ring_latency_SS_ps +{NUMBER} +{NUMBER}\s*$", line)
            if found:
                ring = (float(found.group(1)), float(found.group(2)))
    if ring is None:
        raise Unmeasured(f"{args.flow_figures} has no ring_latency_SS_ps line")
    return (f"{core}; ``ring_clk`` {ring[0]:.1f} to {ring[1]:.1f} ps (the top's final "
            f"report)")


def clocks_skew():
    figures = flat_clock_figures()
    return f"{figures['skew']:.1f} ps ({flat_label()})"


def clocks_spread():
    figures = flat_clock_figures()
    taps = figures["taps"]
    return f"{figures['spread']:.1f} ps, taps {taps[0]:.1f} to {taps[-1]:.1f} ps ({flat_label()})"


# --------------------------------------------------------------------------------------------------
# Section 6.1: bumps
# --------------------------------------------------------------------------------------------------

def m9_straps(net_name):
    """Boxes of a supply net's M9 straps."""
    net = top.findNet(net_name)
    if net is None:
        raise Unmeasured(f"the top has no net {net_name}")
    straps = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != "M9":
                continue
            straps.append(corners(box))
    if not straps:
        raise Unmeasured(f"{net_name} has no M9 strap in the top's database (before the grid)")
    return straps


def bumps():
    """Pads of each rail, rebuilt from its M9 pins: the pins of one pad share its height."""
    pads = {}
    for net_name in ("VDD", "VSS"):
        bterm = top.findBTerm(net_name)
        if bterm is None:
            raise Unmeasured(f"the top has no {net_name} pin (its database is from before the "
                             f"grid)")
        shapes = [corners(box) for bpin in bterm.getBPins() for box in bpin.getBoxes()
                  if box.getTechLayer() is not None and box.getTechLayer().getName() == "M9"]
        if not shapes:
            raise Unmeasured(f"the top's {net_name} pin has no M9 shape")
        groups = []
        for shape in sorted(shapes):
            for group in groups:
                if shape[1] < group["box"][3] and group["box"][1] < shape[3] and \
                        shape[0] - group["box"][2] < round(BUMP_PAD_UM * dbu):
                    group["pins"].append(shape)
                    group["box"] = (min(group["box"][0], shape[0]), min(group["box"][1], shape[1]),
                                    max(group["box"][2], shape[2]), max(group["box"][3], shape[3]))
                    break
            else:
                groups.append({"pins": [shape], "box": shape})
        pads[net_name] = groups
    return pads


def pad_rows(pads):
    """Row centres (y): the height of every pad of a row whose pins are not cut by a strap end."""
    size = round(BUMP_PAD_UM * dbu)
    rows = []
    for group in pads["VDD"] + pads["VSS"]:
        middle = (group["box"][1] + group["box"][3]) / 2
        full = group["box"][3] - group["box"][1] == size
        for row in rows:
            if abs(row["first"] - middle) < size:
                row["full"] += [middle] if full else []
                break
        else:
            rows.append({"first": middle, "full": [middle] if full else []})
    centres = []
    for row in sorted(rows, key=lambda row: row["first"]):
        if not row["full"]:
            raise Unmeasured(f"no pad of the row near y = {row['first'] / dbu:.3f} um is whole")
        if max(row["full"]) - min(row["full"]) > 1:
            raise Unmeasured(f"the pads of the row near y = {row['first'] / dbu:.3f} um stand at "
                             f"different heights")
        centres.append(row["full"][0])
    return centres


def pad_columns(pads):
    """Column of each pad, from west to east: the pads' centres fall into groups."""
    middles = sorted(((group["box"][0] + group["box"][2]) / 2, net_name, index)
                     for net_name in pads for index, group in enumerate(pads[net_name]))
    columns = []
    for middle, net_name, index in middles:
        if columns and middle - columns[-1][-1][0] < round(BUMP_PAD_UM * dbu):
            columns[-1].append((middle, net_name, index))
        else:
            columns.append([(middle, net_name, index)])
    return columns


def bumps_grid():
    pads = bumps()
    rows = pad_rows(pads)
    columns = pad_columns(pads)
    checker = 0
    for number, column in enumerate(columns):
        for middle, net_name, index in column:
            group = pads[net_name][index]
            middle_y = (group["box"][1] + group["box"][3]) / 2
            row = min(range(len(rows)), key=lambda at: abs(rows[at] - middle_y))
            wanted = "VDD" if (row + number) % 2 == 0 else "VSS"
            checker += net_name != wanted
    counts = f"{len(pads['VDD'])} VDD and {len(pads['VSS'])} VSS bumps"
    rule = "VDD where column + row is even" if checker == 0 else \
        f"{checker} bumps off the checkerboard"
    rows_text = join_words(f"{row / dbu:.3f}" for row in rows)
    return f"{len(columns)} columns and {len(rows)} rows, {counts} ({rule}), rows at y = " \
           f"{rows_text} um"


def bumps_centre_x():
    pads = bumps()
    columns = pad_columns(pads)
    texts = []
    off = 0
    for net_name, other in (("VDD", "VSS"), ("VSS", "VDD")):
        straps = sorted({(box[0] + box[2]) / 2 for box in m9_straps(other)})
        xs = set()
        for number, column in enumerate(columns):
            column_x = round((BUMP_PITCH_UM / 2 + number * BUMP_PITCH_UM) * dbu)
            nearest = min(straps, key=lambda x: abs(x - column_x))
            for middle, name, index in column:
                if name != net_name:
                    continue
                xs.add(middle)
                if abs(middle - nearest) > 1:
                    off += 1
        texts.append(f"{net_name} pads at x = {join_words(f'{x / dbu:.3f}' for x in sorted(xs))}")
    rule = "each on the other rail's M9 strap nearest its column's x" if off == 0 else \
        f"{off} pads not centred on the other rail's M9 strap nearest their column's x"
    return f"{'; '.join(texts)} um; {rule}"


def bumps_pins():
    pads = bumps()
    texts = []
    loose = 0
    for net_name in ("VDD", "VSS"):
        straps = m9_straps(net_name)
        counts = sorted({len(group["pins"]) for group in pads[net_name]})
        pins = sum(len(group["pins"]) for group in pads[net_name])
        for group in pads[net_name]:
            for pin in group["pins"]:
                if not any(strap[0] <= pin[0] and strap[1] <= pin[1] and pin[2] <= strap[2] and
                           pin[3] <= strap[3] for strap in straps):
                    loose += 1
        each = f"{counts[0]}" if len(counts) == 1 else f"{counts[0]} to {counts[-1]}"
        texts.append(f"{net_name} {pins} M9 pins, {each} under each pad")
    rule = "each on a strap of its rail" if loose == 0 else \
        f"{loose} pins on no strap of their rail"
    return f"{'; '.join(texts)}; {rule}"


# --------------------------------------------------------------------------------------------------
# Section 7: keep-out
# --------------------------------------------------------------------------------------------------

def keepout_box():
    """The placement blockage against the SW copy's inner (north-east) corner."""
    corner_x = boxes[SW_COPY][2]
    corner_y = boxes[SW_COPY][3]
    found = [corners(blockage.getBBox()) for blockage in top.getBlockages()
             if blockage.getBBox().xMin() == corner_x and blockage.getBBox().yMax() == corner_y]
    if len(found) != 1:
        raise Unmeasured(f"{len(found)} placement blockages stand against the inner corner of "
                         f"{SW_COPY} ({f3(corner_x)}, {f3(corner_y)})")
    return found[0]


def halo_boxes(layers):
    """Routing obstructions over the keep-out, by layer."""
    keepout = keepout_box()
    found = {}
    for obstruction in top.getObstructions():
        box = obstruction.getBBox()
        layer = box.getTechLayer()
        if layer is None or layer.getName() not in layers:
            continue
        area = corners(box)
        if area[0] <= keepout[0] and area[1] <= keepout[1] and area[2] >= keepout[2] and \
                area[3] >= keepout[3]:
            found.setdefault(layer.getName(), []).append(area)
    missing = [layer for layer in layers if layer not in found]
    if missing:
        raise Unmeasured(f"no obstruction covers the keep-out on {join_words(missing)}")
    return found


def keepout_check_text(keepout):
    check = sources.keepout_check()
    stated = check["lines"]["keepout"]
    if len(stated) != 1:
        raise Unmeasured("check_keepout.txt gives no single keep-out line")
    values = [round(float(value) * dbu) for value in stated[0]]
    if any(abs(a - b) > 1 for a, b in zip(values, keepout)):
        raise Unmeasured(f"check_keepout.txt gives the keep-out ({' '.join(stated[0])}), the "
                         f"database {box_text(keepout)}")
    if check["verdict"] == "pass":
        return "the keep-out check passed"
    first = f": {check['failures'][0]}" if check["failures"] else ""
    return f"the keep-out check failed ({check['verdict']}{first})"


def keepout_keepout():
    keepout = keepout_box()
    width = keepout[2] - keepout[0]
    height = keepout[3] - keepout[1]
    verdict = keepout_check_text(keepout)
    return f"placement blockage {box_text(keepout)}, {f3(width)} x {f3(height)} um; {verdict}"


def keepout_halo():
    found = halo_boxes(HALO_LAYERS)
    shapes = sorted({area for areas in found.values() for area in areas})
    if len(shapes) == 1 and all(len(areas) == 1 for areas in found.values()):
        keepout = keepout_box()
        grown = [keepout[0] - shapes[0][0], keepout[1] - shapes[0][1],
                 shapes[0][2] - keepout[2], shapes[0][3] - keepout[3]]
        margin = f"the keep-out grown by {f3(grown[0])} um" if len(set(grown)) == 1 else \
            "the keep-out grown by " + ", ".join(f3(value) for value in grown) + \
            " um (west, south, east, north)"
        return f"{box_text(shapes[0])} on {join_words(HALO_LAYERS)}, {margin}"
    return "; ".join(f"{layer} " + ", ".join(box_text(area) for area in found[layer])
                     for layer in HALO_LAYERS)


def keepout_halo_m6():
    found = halo_boxes(["M6"])["M6"]
    if len(found) != 1:
        return "M6 " + ", ".join(box_text(area) for area in found)
    area = found[0]
    others = halo_boxes(HALO_LAYERS)
    base = sorted({box for areas in others.values() for box in areas})
    text = f"{box_text(area)}"
    if len(base) == 1:
        south = base[0][1] - area[1]
        north = area[3] - base[0][3]
        text += f", {f3(south)} um further south and {f3(north)} um further north than on the " \
                f"other layers"
    return text


def keepout_halo_m3_m5():
    """The M3 and M5 boxes, whose west and east edges stand half a pitch further out."""
    found = halo_boxes(["M3", "M5"])
    others = halo_boxes(HALO_LAYERS)
    base = sorted({box for areas in others.values() for box in areas})
    parts = []
    for layer in ["M3", "M5"]:
        areas = found[layer]
        if len(areas) != 1 or len(base) != 1:
            parts.append(f"{layer} " + ", ".join(box_text(area) for area in areas))
            continue
        area = areas[0]
        west = base[0][0] - area[0]
        east = area[2] - base[0][2]
        parts.append(f"{box_text(area)} on {layer}, {f3(west)} um further west and {f3(east)} um "
                     f"further east than on {join_words(HALO_LAYERS)}")
    return "; ".join(parts)


def keepout_rows():
    found = halo_boxes(HALO_LAYERS)
    halo = sorted({area for areas in found.values() for area in areas})[0]
    inside = 0
    gaps = {}
    for row in top.getRows():
        box = corners(row.getBBox())
        if overlaps(box, halo):
            inside += 1
            continue
        across_y = box[1] < halo[3] and halo[1] < box[3]
        across_x = box[0] < halo[2] and halo[0] < box[2]
        if across_y and box[0] >= halo[2]:
            gaps["east"] = min(gaps.get("east", box[0] - halo[2]), box[0] - halo[2])
        if across_y and box[2] <= halo[0]:
            gaps["west"] = min(gaps.get("west", halo[0] - box[2]), halo[0] - box[2])
        if across_x and box[1] >= halo[3]:
            gaps["north"] = min(gaps.get("north", box[1] - halo[3]), box[1] - halo[3])
        if across_x and box[3] <= halo[1]:
            gaps["south"] = min(gaps.get("south", halo[1] - box[3]), halo[1] - box[3])
    first = "no row enters the halo" if inside == 0 else f"{inside} rows enter the halo"
    sides = [f"{f3(gaps[side])} um {side}" for side in ("west", "south", "east", "north")
             if side in gaps]
    return f"{first} {box_text(halo)}; the nearest rows stand {join_words(sides)} of it"


def to_top(box, inst):
    """A box in the partition's own coordinates, in the top's through the copy's orientation."""
    x1, y1, x2, y2 = corners(inst.getBBox())
    box = (box[0] - part_die[0], box[1] - part_die[1], box[2] - part_die[0], box[3] - part_die[1])
    orient = inst.getOrient()
    if orient == "R0":
        return (x1 + box[0], y1 + box[1], x1 + box[2], y1 + box[3])
    if orient == "MX":
        return (x1 + box[0], y2 - box[3], x1 + box[2], y2 - box[1])
    if orient == "MY":
        return (x2 - box[2], y1 + box[1], x2 - box[0], y1 + box[3])
    if orient == "R180":
        return (x2 - box[2], y2 - box[3], x2 - box[0], y2 - box[1])
    raise Unmeasured(f"{inst.getName()} has orientation {orient}")


def wire_layers(shape):
    if shape.isVia():
        via = shape.getTechVia() or shape.getVia()
        return [via.getBottomLayer().getName(), via.getTopLayer().getName()]
    return [shape.getTechLayer().getName()]


def contents(block, area):
    """Cells, pins and M1 to M5 wires of the partition that reach into an area."""
    cells = sum(1 for inst in block.getInsts() if overlaps(corners(inst.getBBox()), area))
    pins = 0
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if overlaps(corners(box), area):
                    pins += 1
    wires = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getBlockVia() or sbox.getTechVia()
                    names = [via.getBottomLayer().getName(), via.getTopLayer().getName()]
                else:
                    names = [sbox.getTechLayer().getName()]
                if any(name in MARGIN_LAYERS for name in names) and \
                        overlaps(corners(sbox), area):
                    wires += 1
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                if any(name in MARGIN_LAYERS for name in wire_layers(shape)) and \
                        overlaps(box, area):
                    wires += 1
    return cells, pins, wires


def keepout_margin():
    corner_x, corner_y = part_die[2], part_die[3]
    found = [corners(blockage.getBBox()) for blockage in part.getBlockages()
             if blockage.getBBox().xMax() == corner_x and blockage.getBBox().yMax() == corner_y]
    if len(found) != 1:
        raise Unmeasured(f"{len(found)} placement blockages of the partition stand at its "
                         f"north-east corner")
    margin = found[0]
    covered = []
    for obstruction in part.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() is not None and corners(box) == margin:
            covered.append(box.getTechLayer().getName())
    missing = [layer for layer in MARGIN_LAYERS if layer not in covered]
    obstructed = "M1 to M5 obstructed" if not missing else \
        f"no obstruction on {join_words(missing)}"
    cells, pins, wires = contents(part, margin)
    held = "no cell, pin or M1 to M5 wire in it" if cells + pins + wires == 0 else \
        f"{cells} cells, {pins} pins and {wires} M1 to M5 wires in it"
    # Each copy's margin must stand at the copy's corner nearest the die centre
    inner = 0
    for name, inst in copies.items():
        area = to_top(margin, inst)
        box = boxes[name]
        near_x = box[2] if abs(box[2] - centre_x) < abs(box[0] - centre_x) else box[0]
        near_y = box[3] if abs(box[3] - centre_y) < abs(box[1] - centre_y) else box[1]
        if near_x in (area[0], area[2]) and near_y in (area[1], area[3]):
            inner += 1
    where = "at the inner corner of all four copies" if inner == len(copies) else \
        f"at the inner corner of {inner} of the {len(copies)} copies"
    return f"{box_text(margin)} in R0, {f3(margin[2] - margin[0])} x " \
           f"{f3(margin[3] - margin[1])} um, {where}; {obstructed}, {held}"


# --------------------------------------------------------------------------------------------------
# Section 8: scan chains, traced through both databases
# --------------------------------------------------------------------------------------------------

def input_loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def output_net(inst, pin_name):
    iterm = inst.findITerm(pin_name)
    if iterm is None:
        return None
    return iterm.getNet()


def trace(block, net, end_port, chain, copy_chain):
    """Flops and inversion of one chain from a net to the port end_port (scan_out_o[chain])."""
    flops = 0
    parity = 0
    visited = set()
    while True:
        found = []
        stack = [(net, parity)]
        seen = set()
        while stack:
            here, here_parity = stack.pop()
            if here is None or here.getId() in seen:
                continue
            seen.add(here.getId())
            if any(bterm.getName() == end_port for bterm in here.getBTerms()):
                found.append(("port", None, here_parity))
            for iterm in input_loads(here):
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                pin = iterm.getMTerm().getName()
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", inst, here_parity))
                elif master == PART_MASTER and copy_chain is not None and \
                        re.match(r"^scan_in_i\[\d+\]$", pin):
                    found.append(("copy", (inst, bit_of(pin)), here_parity))
                elif BUFFER.match(master) and pin == "A":
                    stack.append((output_net(inst, "Y"), here_parity))
                elif INVERTER.match(master) and pin == "A":
                    stack.append((output_net(inst, "Y"), here_parity ^ 1))
        where = f"chain {chain} of {block.getName()}"
        if len(found) != 1:
            reached = "nothing" if not found else f"{len(found)} loads"
            raise Unmeasured(f"{where} reaches {reached} after {flops} flops")
        kind, item, parity = found[0]
        if kind == "port":
            return flops, parity
        if kind == "flop":
            if item.getName() in visited:
                raise Unmeasured(f"{where} reaches {item.getName()} twice")
            visited.add(item.getName())
            flops += 1
            parity ^= 1
            net = output_net(item, "QN")
            if net is None:
                raise Unmeasured(f"{where}: {item.getName()} has no QN net")
        else:
            inst, inner = item
            inner_flops, inner_parity = copy_chain(inner)
            flops += inner_flops
            parity ^= inner_parity
            net = output_net(inst, f"scan_out_o[{inner}]")
            if net is None:
                raise Unmeasured(f"{where}: {inst.getName()}/scan_out_o[{inner}] has no net")


partition_chains = {}


def partition_chain(chain):
    if chain not in partition_chains:
        start = port(part, f"scan_in_i[{chain}]").getNet()
        partition_chains[chain] = trace(part, start, f"scan_out_o[{chain}]", chain, None)
    return partition_chains[chain]


top_chains = {}


def top_chain(chain):
    if chain not in top_chains:
        start = port(top, f"scan_in_i[{chain}]").getNet()
        port(top, f"scan_out_o[{chain}]")
        top_chains[chain] = trace(top, start, f"scan_out_o[{chain}]", chain, partition_chain)
    return top_chains[chain]


def scan_figure(chains):
    def figure():
        results = {chain: top_chain(chain) for chain in chains}
        lengths = sorted({flops for flops, _ in results.values()})
        parities = sorted({parity for _, parity in results.values()})
        inversion = {0: "not inverted", 1: "inverted"}
        if len(lengths) == 1 and len(parities) == 1:
            each = " each" if len(chains) > 1 else ""
            return f"{lengths[0]} flops{each}, {inversion[parities[0]]} (traced in the databases)"
        return "; ".join(f"chain {chain} {flops} flops, {inversion[parity]}"
                         for chain, (flops, parity) in results.items()) + \
            " (traced in the databases)"
    return figure


# --------------------------------------------------------------------------------------------------
# Cells: section, first cell of the row, measurement
# --------------------------------------------------------------------------------------------------

CELLS = [
    ("2. Outline", "Partition die", outline_partition_die),
    ("2. Outline", "Core height", outline_core_height),
    ("2. Outline", "Die height", outline_die_height),
    ("2. Outline", "Die width", outline_die_width),
    ("2. Outline", "Channel between copies", outline_channel),
    ("2. Outline", "Centre band", outline_band),
    ("2. Outline", "Partition copies", outline_copies),
    ("2. Outline", "SRAMs", outline_srams),
    ("3.1 Block Pins", "``smp_i``, ``smp_valid_i`` (164)", pins_samples),
    ("3.1 Block Pins", "``clk_i`` (1)", pins_clock),
    ("3.1 Block Pins", "``llr_in_i``, ``llr_in_valid_i`` (50)", pins_llr_in),
    ("3.1 Block Pins", "``rsmp_o``, ``rsmp_valid_o`` (164)", pins_rsmp),
    ("3.1 Block Pins", "``llr_out_o``, ``llr_out_valid_o`` (58)", pins_llr_out),
    ("3.1 Block Pins", "``ring_data_i``, ``ring_frame_i``, ``clk_ring_i``, ``rst_ni``, "
     "``ring_data_o``, ``ring_frame_o`` (20)", pins_ring),
    ("3.1 Block Pins", "``scan_en_i``, chains 16 and 17 (5)", pins_scan_west),
    ("3.1 Block Pins", "chains 18 to 20 (6)", pins_scan_east),
    ("3.1 Block Pins", "chains 0 to 15 (32)", pins_scan_copies),
    ("3.2 Partition Pins", "``evt_o``", part_pins([r"^evt_o(\[|$)"])),
    ("3.2 Partition Pins", "``fr_i``", part_pins([r"^fr_i(\[|$)"])),
    ("3.2 Partition Pins", "``rsmp_o``, ``rsmp_valid_o``",
     part_pins([r"^rsmp_o(\[|$)", r"^rsmp_valid_o(\[|$)"])),
    ("3.2 Partition Pins", "``smp_i``, ``smp_valid_i``",
     part_pins([r"^smp_i(\[|$)", r"^smp_valid_i(\[|$)"])),
    ("3.2 Partition Pins", "``rst_ni``", part_pins([r"^rst_ni$"])),
    ("3.2 Partition Pins", "``cfg_i``", part_pins([r"^cfg_i(\[|$)"])),
    ("3.2 Partition Pins", "``scan_en_i``, ``scan_in_i``, ``scan_out_o``",
     part_pins([r"^scan_en_i$", r"^scan_in_i(\[|$)", r"^scan_out_o(\[|$)"])),
    ("3.2 Partition Pins", "``clk_i``", part_pins_clock),
    ("4. Clocks", "Port", clocks_port),
    ("4. Clocks", "Mean arrival at the registers, SS / TT / FF", clocks_mean_arrival),
    ("4. Clocks", "Insertion to any sink, SS", clocks_insertion),
    ("4. Clocks", "Skew through the hierarchy, SS", clocks_skew),
    ("4. Clocks", "Spread of the four partition taps, SS", clocks_spread),
    ("6.1 Supply Pins", "Columns and rows", bumps_grid),
    ("6.1 Supply Pins", "Pad centre x", bumps_centre_x),
    ("6.1 Supply Pins", "Pins", bumps_pins),
    ("7. Keep-Out", "Keep-out", keepout_keepout),
    ("7. Keep-Out", "Halo on M1, M2, M4 and M7", keepout_halo),
    ("7. Keep-Out", "Halo on M3 and M5", keepout_halo_m3_m5),
    ("7. Keep-Out", "Halo on M6", keepout_halo_m6),
    ("7. Keep-Out", "Rows", keepout_rows),
    ("7. Keep-Out", "Partition margin", keepout_margin),
    ("8. Scan", "0, 2, ..., 14", scan_figure(list(range(0, 16, 2)))),
    ("8. Scan", "1, 3, ..., 15", scan_figure(list(range(1, 16, 2)))),
    ("8. Scan", "16 to 19", scan_figure([16, 17, 18, 19])),
    ("8. Scan", "20", scan_figure([20])),
]

figures = {}
unmeasured = {}
for section, label, measure in CELLS:
    try:
        figures[(section, label)] = measure()
    except Unmeasured as error:
        unmeasured[(section, label)] = str(error)

with open(args.out_rst, "w") as handle:
    handle.write(f"# Generated by scripts/integration_figures.py from run {args.run}: the figures "
                 f"of the Turin-TAD Integration Notes' release-run cells\n")
    for section, label, _ in CELLS:
        if (section, label) in figures:
            handle.write(f"{section} | {label} | {figures[(section, label)]}\n")
        else:
            handle.write(f"{section} | {label} | NOT MEASURED: {unmeasured[(section, label)]}\n")
print(f"integration_figures: {len(figures)} of {len(CELLS)} cells measured, written to "
      f"{args.out_rst}")


# --------------------------------------------------------------------------------------------------
# The document's cells
# --------------------------------------------------------------------------------------------------

PLACEHOLDER = "from the release run"
HEADING_RULE = re.compile(r"^(=+|-+)$")
ROW_START = re.compile(r"^   \* - (.*)$")
CELL_START = re.compile(r"^     - ?(.*)$")
CONTINUATION = re.compile(r"^       (\S.*)$")


def document_cells(lines):
    """Every list-table cell that holds the placeholder: (section, row label, first, last line)."""
    found = []
    section = None
    index = 0
    while index < len(lines):
        line = lines[index]
        if index + 1 < len(lines) and HEADING_RULE.match(lines[index + 1]) and line.strip() and \
                len(lines[index + 1]) == len(line):
            section = line.strip()
            index += 2
            continue
        if not line.startswith(".. list-table::"):
            index += 1
            continue
        # Rows of one table: each cell is its first line and the continuation lines after it
        index += 1
        rows = []
        while index < len(lines) and (lines[index].startswith("   ") or not lines[index].strip()):
            text = lines[index]
            start = ROW_START.match(text)
            cell = CELL_START.match(text)
            more = CONTINUATION.match(text)
            if start:
                rows.append([[start.group(1), index, index]])
            elif cell and rows:
                rows[-1].append([cell.group(1), index, index])
            elif more and rows:
                rows[-1][-1][0] += " " + more.group(1)
                rows[-1][-1][2] = index
            index += 1
        if not rows:
            continue
        header = [cell[0] for cell in rows[0]]
        if "Release run" not in header:
            continue
        column = header.index("Release run")
        for row in rows[1:]:
            if column < len(row) and row[column][0].strip() == PLACEHOLDER:
                found.append((section, row[0][0], row[column][1], row[column][2]))
    return found


def wrapped(text):
    return textwrap.wrap(text, width=100, initial_indent="     - ", subsequent_indent="       ",
                         break_long_words=False, break_on_hyphens=False)


if args.fill is not None:
    with open(args.fill) as handle:
        lines = handle.read().split("\n")
    cells = document_cells(lines)
    known = {(section, label) for section, label, _ in CELLS}
    replacements = []
    cannot = []
    for section, label, first, last in cells:
        key = (section, label)
        if key not in known:
            cannot.append(f"{section} | {label}: no measurement names this cell")
        elif key not in figures:
            cannot.append(f"{section} | {label}: {unmeasured[key]}")
        else:
            replacements.append((first, last, wrapped(figures[key])))
    print(f"integration_figures: {len(cells)} cells of {args.fill} read '{PLACEHOLDER}'")
    if cannot:
        for message in cannot:
            warn(f"cannot fill {message}")
        stop(f"{len(cannot)} cells cannot be filled, so {args.fill} is left unchanged")
    for first, last, new in sorted(replacements, reverse=True):
        lines[first:last + 1] = new
    with open(args.fill, "w") as handle:
        handle.write("\n".join(lines))
    print(f"integration_figures: {len(replacements)} cells of {args.fill} filled")

if unmeasured:
    for (section, label), reason in unmeasured.items():
        warn(f"not measured: {section} | {label}: {reason}")
    stop(f"{len(unmeasured)} of {len(CELLS)} cells are not measured")
print("integration_figures: every cell measured")
