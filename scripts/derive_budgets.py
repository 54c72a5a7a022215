#!/usr/bin/env python3
# --------------------------------------------------------------------------------------------------
# derive_budgets.py: partition port budgets from the top's floorplan distances
# --------------------------------------------------------------------------------------------------

# Usage: openroad -python -exit scripts/derive_budgets.py TOP_DATABASE PARTITION_SDC
# For each pin group of the reader partition and each of the four copies, the Manhattan distance
# from every pin to its partner in the top (Turin-TAD partition budgets, section 1): the die centre
# for the centre band's registers, the top port on the pin's own net for the restored samples and
# the scan pins, and the sample staging registers' place for the sample inputs. The
# staging of a west copy stands in the channel beside its pins, that of an east copy at the band's
# west edge in the rows of its ports (the top's floorplan and placement scripts set both), so the
# partner is the channel's centre line straight across from the pin, or the band's west edge at
# the height of the reader's sample ports. The scan pins' partner is the top's scan port on the
# pin's own net in both modes (chains 0 to 15 run straight between the partitions and those ports).
# The budget is the partner's delay plus the wire's delay over that distance plus the 60 ps margin,
# rounded up to 10 ps, for the worst copy. A wire costs 1.0 ps/um where the top buffers it; a scan
# input's wire runs from the top's scan port over a copy, where no repeater can stand, behind only
# the port's own driving cell, and costs 1.8 ps/um (Turin-TAD partition budgets, section 1.2).
# Each budget is compared with the variable that the partition's SDC sets for it. A budget that
# differs, a group without pins or a copy without a partner stop the script with status 1.

import math
import re
import sys

import odb

COPIES = ["u_part_0", "u_part_1", "u_part_2", "u_part_3"]
MARGIN_PS = 60.0
CLOCK_TO_OUTPUT_PS = 90.0
SETUP_PS = 40.0
RSMP_PORT_DELAY_PS = 360.0
SHIFT_PORT_DELAY_PS = 3000.0
# The top's own delays at its scan ports in func (the top's SDC: 100 ps in, 50 ps out)
SCAN_IN_PORT_DELAY_PS = 100.0
SCAN_OUT_PORT_DELAY_PS = 50.0

# Wire delay per um: buffered by the top, or unbuffered behind the top port's driving cell
# (BUFx2_ASAP7_75t_R) over a copy. The second is the 181.7 ps measured in flat timing at SS on
# final-r2 from scan_in_i[10] to u_part_2/scan_in_i[2] over 102 um, rounded up.
WIRE_PS_PER_UM = {"buffered": 1.0, "unbuffered": 1.8}

# Partner delay kinds
PARTNER_DELAY_PS = {
    "input": CLOCK_TO_OUTPUT_PS,
    "output": SETUP_PS,
    "rsmp": RSMP_PORT_DELAY_PS,
    "shift": SHIFT_PORT_DELAY_PS,
    "scan_in": SCAN_IN_PORT_DELAY_PS,
    "scan_out": SCAN_OUT_PORT_DELAY_PS,
}

# Group, pin pattern, mode, partner kind, partner delay kind, wire kind, SDC variable
GROUPS = [
    ("smp_i, smp_valid_i", r"^smp_(valid_)?i", "all", "staging", "input", "buffered",
     "smp_in_max"),
    ("cfg_i, fr_i, rst_ni", r"^(cfg_i|fr_i|rst_ni)", "all", "centre", "input", "buffered",
     "band_in_max"),
    ("evt_o", r"^evt_o", "all", "centre", "output", "buffered", "evt_out_max"),
    ("rsmp_o, rsmp_valid_o", r"^rsmp_(valid_)?o", "func", "own_port", "rsmp", "buffered",
     "rsmp_out_max"),
    ("rsmp_o, rsmp_valid_o", r"^rsmp_(valid_)?o", "shift", "own_port", "shift", "buffered",
     "shift_rsmp_max"),
    ("scan_in_i", r"^scan_in_i", "func", "own_port", "scan_in", "unbuffered",
     "scan_in_func_max"),
    ("scan_out_o", r"^scan_out_o", "func", "own_port", "scan_out", "buffered",
     "scan_out_func_max"),
    ("scan_in_i", r"^scan_in_i", "shift", "own_port", "shift", "unbuffered",
     "shift_scan_in_max"),
    ("scan_out_o", r"^scan_out_o", "shift", "own_port", "shift", "buffered",
     "shift_scan_out_max"),
]

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


if len(sys.argv) != 3:
    sys.exit("usage: derive_budgets.py TOP_DATABASE PARTITION_SDC")
db_path, sdc_path = sys.argv[1:]

# --------------------------------------------------------------------------------------------------
# The SDC's budget variables
# --------------------------------------------------------------------------------------------------

sdc_values = {}
with open(sdc_path) as handle:
    for line in handle:
        found = re.match(r"^set (\w+_max)\s+(\d+)\s*$", line)
        if found:
            sdc_values[found.group(1)] = float(found.group(2))
for group in GROUPS:
    if group[6] not in sdc_values:
        sys.exit(f"derive_budgets.py: {sdc_path} sets no {group[6]}")

# --------------------------------------------------------------------------------------------------
# Pins and partners
# --------------------------------------------------------------------------------------------------

db = odb.dbDatabase.create()
odb.read_db(db, db_path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
centre = ((die.xMin() + die.xMax()) / 2 / dbu, (die.yMin() + die.yMax()) / 2 / dbu)


def box_centre(box):
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def port_position(bterm):
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            return box_centre(box)
    return None


ports = {}
for bterm in block.getBTerms():
    position = port_position(bterm)
    if position is not None:
        ports[bterm.getName()] = position


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# The channels' centre line and the band's west edge, from the south-west and north-west copies
south_west = block.findInst("u_part_1")
north_west = block.findInst("u_part_0")
if south_west is None or north_west is None:
    sys.exit("derive_budgets.py: no u_part_1 or u_part_0")
channel_y = (south_west.getBBox().yMax() + north_west.getBBox().yMin()) / 2 / dbu
band_west = south_west.getBBox().xMax() / dbu
print(f"channel centre line y = {channel_y:.3f} um, band's west edge x = {band_west:.3f} um")


# The staging of an east reader stands at the band's west edge in the rows of its sample ports,
# which enter over the north-west copy: its point is there at the ports' mean height.
def staging_point(copy, pin):
    if copy in ("u_part_0", "u_part_1"):
        return (pin[0], channel_y)
    reader = int(copy[-1])
    names = [f"smp_i[{bit}]" for bit in range(reader * 40, reader * 40 + 40)]
    names.append(f"smp_valid_i[{reader}]")
    heights = [ports[name][1] for name in names if name in ports]
    if len(heights) != len(names):
        sys.exit(f"derive_budgets.py: sample ports of reader {reader} are not all placed")
    return (band_west, sum(heights) / len(heights))


def own_port(iterm):
    net = iterm.getNet()
    if net is None:
        return None
    for bterm in net.getBTerms():
        return bterm.getName()
    return None


budgets = {}
print(f"die {die.xMax() / dbu:.3f} x {die.yMax() / dbu:.3f} um, centre {centre[0]:.3f}, "
      f"{centre[1]:.3f} um")
print()
print(f"{'group':24} {'mode':6} {'copy':9} {'pins':>5} {'distance':>9}")
for group, pattern, mode, partner, delay_kind, wire_kind, variable in GROUPS:
    worst = {}
    for copy in COPIES:
        inst = block.findInst(copy)
        if inst is None:
            sys.exit(f"derive_budgets.py: no instance {copy}")
        longest = None
        count = 0
        for iterm in inst.getITerms():
            name = iterm.getMTerm().getName()
            if not re.match(pattern, name):
                continue
            box = iterm.getBBox()
            pin = box_centre(box)
            if partner == "centre":
                target = centre
            elif partner == "staging":
                target = staging_point(copy, pin)
            else:
                port = own_port(iterm)
                if port is None or port not in ports:
                    fail(f"{copy}/{name} has no partner port")
                    continue
                target = ports[port]
            length = distance(pin, target)
            count += 1
            longest = length if longest is None else max(longest, length)
        if count == 0:
            fail(f"group {group} has no pin on {copy}")
            continue
        worst[copy] = longest
        print(f"{group:24} {mode:6} {copy:9} {count:5d} {longest:8.1f}u")
    if not worst:
        continue
    far = max(worst.values())
    base = PARTNER_DELAY_PS[delay_kind]
    wire = WIRE_PS_PER_UM[wire_kind] * far
    budget = math.ceil((base + wire + MARGIN_PS) / 10.0) * 10.0
    key = (variable, mode)
    budgets.setdefault(key, []).append((group, far, base, wire, budget))

# --------------------------------------------------------------------------------------------------
# Budgets against the SDC
# --------------------------------------------------------------------------------------------------

print()
print(f"{'SDC variable':18} {'mode':6} {'group':24} {'distance':>9} {'computation':>20} "
      f"{'budget':>7} {'SDC':>7}")
for (variable, mode), rows in budgets.items():
    for group, far, base, wire, budget in rows:
        computation = f"{base:.0f}+{wire:.0f}+{MARGIN_PS:.0f}"
        print(f"{variable:18} {mode:6} {group:24} {far:8.1f}u {computation:>20} {budget:7.0f} "
              f"{sdc_values[variable]:7.0f}")
    # One variable serves groups whose budgets may differ: it must be the largest of them
    needed = max(row[4] for row in rows)
    if sdc_values[variable] != needed and not (variable == "band_in_max"):
        fail(f"{variable} ({mode}) is {sdc_values[variable]:.0f} ps in the SDC, derived {needed:.0f}")
band = [row[4] for (variable, mode), rows in budgets.items() if variable == "band_in_max"
        for row in rows]
if band and sdc_values["band_in_max"] != max(band):
    fail(f"band_in_max is {sdc_values['band_in_max']:.0f} ps in the SDC, derived {max(band):.0f}")

if failures:
    print(f"derive_budgets: {len(failures)} failures")
    sys.exit(1)
print("derive_budgets: every SDC budget equals its derived value")
