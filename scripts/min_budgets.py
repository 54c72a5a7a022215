#!/usr/bin/env python3
# --------------------------------------------------------------------------------------------------
# min_budgets.py: partition minimum budgets from its own hold and clock-to-output arcs
# --------------------------------------------------------------------------------------------------

# Usage: min_budgets.py VIEW_DIR PARTITION_SDC
# For each input pin group, the earliest arrival that the partition accepts: the largest hold
# constraint of the group's pins in the partition's own Liberty view (tad_part_CORNER.lib, written
# with the minimum input delays of the SDC) less the partition's mean clock latency at that corner
# (the budget view's log line, budget_CORNER.log beside the views' logs). That difference, plus the
# 15 ps margin and rounded up to 10 ps, is the earliest budget that the views support: the top may
# deliver that much before the mean clock arrival. The SDC's budget is the top's promise, and the
# views must accept it: a budget earlier than the supported one, a missing arc or a missing figure
# exits with 1. The check is a bound, not an equality: the partition's hold repair meets the SDC's
# budget with its own margin (18 ps, flow/tad_part/grt.tcl), so views repaired against a budget
# accept some 20 ps more than it, and an equality would move the budget at every rebuild (part-52f:
# -40 to -50 ps derived on views built against -20 ps).
#
# For each output pin group, the reverse: how long past the mean clock latency the partition holds
# its outputs, the least clock-to-output arc of the group's pins (cell_rise and cell_fall of the
# rising_edge arcs from clk_i) less the mean latency. Less the 15 ps margin and rounded down to
# 10 ps, that is the most that the partition can promise; the SDC's -min output budget (negative:
# the promise) must not promise more. A promise larger than the views support, a missing arc or a
# missing figure exits with 1.

import math
import os
import re
import sys

MARGIN_PS = 15.0
CORNERS = ["SS", "FF"]
GROUPS = [
    ("smp_i, smp_valid_i", r"^smp_(valid_)?i", "smp_in_min"),
    ("cfg_i, fr_i, rst_ni", r"^(cfg_i|fr_i|rst_ni)", "band_in_min"),
    ("scan_in_i", r"^scan_in_i", "scan_in_min"),
]
OUTPUT_GROUPS = [
    ("evt_o", r"^evt_o", "evt_out_min"),
    ("rsmp_o, rsmp_valid_o", r"^rsmp_(valid_)?o", "rsmp_out_min"),
    ("scan_out_o", r"^scan_out_o", "scan_out_min"),
]

if len(sys.argv) != 3:
    sys.exit("usage: min_budgets.py VIEW_DIR PARTITION_SDC")
view_dir, sdc_path = sys.argv[1:]
log_dir = os.path.join(os.path.dirname(os.path.normpath(view_dir)), "logs")

failures = 0


def fail(message):
    global failures
    failures += 1
    print(f"FAIL {message}")


def hold_arcs(path):
    # pin name -> largest hold constraint (rise or fall), ps
    arcs = {}
    pin = None
    kind = None
    table = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            found = re.match(r'^pin\("([^"]+)"\)', text)
            if found:
                pin = found.group(1)
                kind = None
                continue
            found = re.match(r"^timing_type : (\w+);", text)
            if found:
                kind = found.group(1)
                continue
            found = re.match(r"^(rise_constraint|fall_constraint|cell_rise|cell_fall|"
                             r"rise_transition|fall_transition)\(", text)
            if found:
                table = found.group(1)
                continue
            found = re.match(r'^values\("([^"]*)"\);', text)
            if found and kind == "hold_rising" and table in ("rise_constraint", "fall_constraint"):
                value = max(float(v) for v in found.group(1).split(","))
                arcs[pin] = max(arcs.get(pin, value), value)
    return arcs


def output_arcs(path):
    # pin name -> least clock-to-output delay (cell_rise or cell_fall of a rising_edge arc), ps.
    # A values() table may run over several lines; its numbers are collected up to the ");".
    arcs = {}
    pin = None
    kind = None
    table = None
    collecting = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if collecting is not None:
                collecting += text
                if ");" in text:
                    numbers = re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                                         collecting.split("values(", 1)[1])
                    value = min(float(v) for v in numbers)
                    arcs[pin] = min(arcs.get(pin, value), value)
                    collecting = None
                continue
            found = re.match(r'^pin\("([^"]+)"\)', text)
            if found:
                pin = found.group(1)
                kind = None
                continue
            found = re.match(r"^timing_type : (\w+);", text)
            if found:
                kind = found.group(1)
                continue
            found = re.match(r"^(rise_constraint|fall_constraint|cell_rise|cell_fall|"
                             r"rise_transition|fall_transition)\(", text)
            if found:
                table = found.group(1)
                continue
            if text.startswith("values(") and kind == "rising_edge" and \
                    table in ("cell_rise", "cell_fall"):
                collecting = text
                if ");" in text:
                    numbers = re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                                         collecting.split("values(", 1)[1])
                    value = min(float(v) for v in numbers)
                    arcs[pin] = min(arcs.get(pin, value), value)
                    collecting = None
    return arcs


def mean_latency(corner):
    path = os.path.join(log_dir, f"budget_{corner}.log")
    if not os.path.isfile(path):
        sys.exit(f"min_budgets.py: no {path}")
    with open(path) as handle:
        for line in handle:
            found = re.search(r"mean clock latency ([\d.]+) ps", line)
            if found:
                return float(found.group(1))
    sys.exit(f"min_budgets.py: no mean clock latency in {path}")


sdc_values = {}
with open(sdc_path) as handle:
    for line in handle:
        found = re.match(r"^set (\w+_min)\s+(-?\d+)\s*$", line)
        if found:
            sdc_values[found.group(1)] = float(found.group(2))

print(f"{'group':22} {'corner':6} {'pins':>5} {'hold arc':>9} {'latency':>8} {'earliest':>9}")
for group, pattern, variable in GROUPS:
    earliest = None
    for corner in CORNERS:
        lib = os.path.join(view_dir, f"tad_part_{corner}.lib")
        if not os.path.isfile(lib):
            sys.exit(f"min_budgets.py: no {lib}")
        arcs = {pin: value for pin, value in hold_arcs(lib).items() if re.match(pattern, pin)}
        if not arcs:
            fail(f"{group}: no hold arc in {lib}")
            continue
        latency = mean_latency(corner)
        worst = max(arcs.values())
        figure = worst - latency
        earliest = figure if earliest is None else max(earliest, figure)
        print(f"{group:22} {corner:6} {len(arcs):5d} {worst:9.1f} {latency:8.1f} {figure:9.1f}")
    if earliest is None:
        continue
    budget = math.ceil((earliest + MARGIN_PS) / 10.0) * 10.0
    budget = min(budget, 0.0)
    sdc = sdc_values.get(variable)
    print(f"  {variable}: earliest {earliest:.1f} ps + {MARGIN_PS:.0f} ps -> {budget:.0f} ps "
          f"(SDC {sdc if sdc is not None else 'none'})")
    if sdc is None:
        fail(f"{variable} is not set in the SDC")
    elif sdc < budget:
        fail(f"{variable} is {sdc:.0f} ps in the SDC, earlier than the {budget:.0f} ps that the "
             f"views accept")

print()
print(f"{'group':22} {'corner':6} {'pins':>5} {'clk-to-q':>9} {'latency':>8} {'held':>9}")
for group, pattern, variable in OUTPUT_GROUPS:
    held = None
    for corner in CORNERS:
        lib = os.path.join(view_dir, f"tad_part_{corner}.lib")
        if not os.path.isfile(lib):
            sys.exit(f"min_budgets.py: no {lib}")
        arcs = {pin: value for pin, value in output_arcs(lib).items() if re.match(pattern, pin)}
        if not arcs:
            fail(f"{group}: no clock-to-output arc in {lib}")
            continue
        latency = mean_latency(corner)
        least = min(arcs.values())
        figure = least - latency
        held = figure if held is None else min(held, figure)
        print(f"{group:22} {corner:6} {len(arcs):5d} {least:9.1f} {latency:8.1f} {figure:9.1f}")
    if held is None:
        continue
    promise = math.floor((held - MARGIN_PS) / 10.0) * 10.0
    promise = max(promise, 0.0)
    sdc = sdc_values.get(variable)
    print(f"  {variable}: held {held:.1f} ps - {MARGIN_PS:.0f} ps -> at most {promise:.0f} ps "
          f"promised, -min {-promise:.0f} ps (SDC {sdc if sdc is not None else 'none'})")
    if sdc is None:
        fail(f"{variable} is not set in the SDC")
    elif -sdc > promise:
        fail(f"{variable} is {sdc:.0f} ps in the SDC, a promise of {-sdc:.0f} ps past the mean "
             f"clock arrival, more than the {promise:.0f} ps that the views hold")

if failures:
    print(f"min_budgets: {failures} failures")
    sys.exit(1)
print("min_budgets: every minimum budget is accepted by the views, and every output "
      "promise is held")
