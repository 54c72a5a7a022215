#!/usr/bin/env python3
# --------------------------------------------------------------------------------------------------
# check_hierarchy_clock.py: insertion, skew and tap spread across levels
# --------------------------------------------------------------------------------------------------

# Usage: check_hierarchy_clock.py CLOCK_FILE [CLOCK_FILE ...]
# Each file is a clock_CORNER.txt that scripts/flat_timing.tcl writes in func mode: the late and
# early core_clk arrival at every flop and macro clock pin of the flat design (both levels) and at
# the four partition clock pins (taps). Insertion and skew use the late arrivals, as the
# partition's own clock check does. Limits (Turin-TAD requirements, Targets): insertion at most
# 595 ps, skew at most 100 ps through the hierarchy, taps within 20 ps of each other.

import os
import re
import sys

MAX_INSERTION_PS = 595.0
MAX_SKEW_PS = 100.0
MAX_TAP_SPREAD_PS = 20.0
TAP_COUNT = 4

LINE = re.compile(r"^(sink|tap) (\S+) (-?[0-9.]+) (-?[0-9.]+)$")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def read_clock_file(path):
    """Corner, parasitics label, sinks and taps of one file; any unknown line stops the check."""
    if not os.path.isfile(path):
        sys.exit(f"check_hierarchy_clock.py: no file {path}")
    corner = None
    parasitics = None
    sinks = {}
    taps = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("corner "):
                corner = line.split()[1]
                continue
            if line.startswith("parasitics "):
                parasitics = line.split()[1]
                continue
            match = LINE.match(line)
            if not match:
                sys.exit(f"check_hierarchy_clock.py: {path}:{number}: cannot read '{line}'")
            kind, pin, late, early = match.groups()
            target = sinks if kind == "sink" else taps
            target[pin] = (float(late), float(early))
    if corner is None or parasitics is None:
        sys.exit(f"check_hierarchy_clock.py: {path} has no corner or parasitics line")
    if not sinks:
        sys.exit(f"check_hierarchy_clock.py: {path} lists no clock sink")
    if len(taps) != TAP_COUNT:
        sys.exit(f"check_hierarchy_clock.py: {path} lists {len(taps)} taps, expected {TAP_COUNT}")
    return corner, parasitics, sinks, taps


if len(sys.argv) < 2:
    sys.exit("usage: check_hierarchy_clock.py CLOCK_FILE [CLOCK_FILE ...]")

for path in sys.argv[1:]:
    corner, parasitics, sinks, taps = read_clock_file(path)

    # Sinks by level
    part_sinks = {pin: times for pin, times in sinks.items() if pin.startswith("u_part_")}
    top_sinks = {pin: times for pin, times in sinks.items() if not pin.startswith("u_part_")}
    late = sorted((times[0], pin) for pin, times in sinks.items())
    first_late, first_pin = late[0]
    last_late, last_pin = late[-1]
    skew = last_late - first_late

    # Taps
    tap_late = sorted((times[0], pin) for pin, times in taps.items())
    spread = tap_late[-1][0] - tap_late[0][0]

    print(f"check_hierarchy_clock: {corner}, top parasitics {parasitics}, {len(sinks)} sinks "
          f"({len(top_sinks)} top, {len(part_sinks)} in partitions)")
    print(f"  insertion  min {first_late:8.1f} ps ({first_pin})")
    print(f"             max {last_late:8.1f} ps ({last_pin})")
    print(f"  skew           {skew:8.1f} ps")
    for level, group in (("top", top_sinks), ("partitions", part_sinks)):
        if group:
            values = [times[0] for times in group.values()]
            print(f"  {level:11s}  {min(values):8.1f} to {max(values):8.1f} ps")
    for arrival, pin in sorted((times[0], pin) for pin, times in taps.items()):
        print(f"  tap {pin:16s} {arrival:8.1f} ps")
    print(f"  tap spread     {spread:8.1f} ps")

    if last_late > MAX_INSERTION_PS:
        fail(f"{corner}: insertion {last_late:.1f} ps at {last_pin} is over {MAX_INSERTION_PS} ps")
    if skew > MAX_SKEW_PS:
        fail(f"{corner}: skew {skew:.1f} ps is over {MAX_SKEW_PS} ps")
    if spread > MAX_TAP_SPREAD_PS:
        fail(f"{corner}: tap spread {spread:.1f} ps is over {MAX_TAP_SPREAD_PS} ps")

if failures:
    print(f"check_hierarchy_clock: {len(failures)} failures")
    sys.exit(1)
print("check_hierarchy_clock: pass")
