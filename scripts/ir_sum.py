#!/usr/bin/env python3
# --------------------------------------------------------------------------------------------------
# ir_sum.py: static IR drop of both levels added per copy
# --------------------------------------------------------------------------------------------------

# Usage: ir_sum.py TOP_SIGNOFF_DIR PARTITION_SIGNOFF_DIR
# Each folder is a signoff output folder (--out) of a whole run or of '--only power,ir'. A cell in
# a partition sees the top's drop at its copy's supply pins plus the partition's own drop, so the
# project budgets the top 2.0% and the partition 1.0% of the supply, and each copy's sum must stay
# under 3% (Turin-TAD requirements, Targets; Design Review DR-09). The percentages are of the
# supply of signoff's IR runs (the typical corner), read from their logs; a drop is the supply
# less the lowest voltage on VDD, and the highest voltage on VSS.
#
# The top's IR run must load each copy with the partition's own workload power, including its two
# regfiles at 4 mW each (Design Review SR-02). The power of each instance is taken from the script
# that signoff hands to the solver (ir/NET.tcl), and a copy that draws nothing, or less than the
# partition's own run, fails. Every failed item prints a FAIL line, and any failure exits with 1.

import csv
import json
import os
import re
import sys

NETS = ("VDD", "VSS")
COPIES = ("u_part_0", "u_part_1", "u_part_2", "u_part_3")
TOP_BUDGET_PCT = 2.0
PART_BUDGET_PCT = 1.0
SUM_LIMIT_PCT = 3.0
REGFILE_MW = 2 * 4.0

SUPPLY = re.compile(r"^Supply voltage\s*:\s*([0-9.eE+-]+) V$")
WATTS = re.compile(r'^set ::so::watts \[list (.*)\]$')
PAIR = re.compile(r'"([^"]*)" "([^"]*)"')

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def stop(message):
    sys.exit(f"ir_sum.py: {message}")


def need(path):
    if not os.path.isfile(path):
        stop(f"no file {path}")
    return path


def supply_of(log_path):
    """The supply voltage that one IR run states in its log."""
    with open(need(log_path)) as handle:
        for line in handle:
            match = SUPPLY.match(line.strip())
            if match:
                return float(match.group(1))
    stop(f"{log_path} states no supply voltage")


def voltages(csv_path):
    """Rows of a voltage file: (instance, terminal, layer, x, y, volts)."""
    rows = []
    with open(need(csv_path)) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            stop(f"{csv_path} has an unknown header {header}")
        for number, row in enumerate(reader, 2):
            if len(row) != 6:
                stop(f"{csv_path}:{number}: cannot read {row}")
            try:
                rows.append((row[0].replace("\\", ""), row[1], row[2], float(row[3]),
                             float(row[4]), float(row[5])))
            except ValueError:
                stop(f"{csv_path}:{number}: cannot read {row}")
    if not rows:
        stop(f"{csv_path} has no rows")
    return rows


def drop_of(net, supply, volts):
    return supply - volts if net == "VDD" else volts


def instance_watts(tcl_path):
    """Power of each instance in the top's IR run, as signoff hands it to the solver."""
    with open(need(tcl_path)) as handle:
        for line in handle:
            match = WATTS.match(line.strip())
            if match:
                return {name: float(value) for name, value in PAIR.findall(match.group(1))}
    stop(f"{tcl_path} has no instance powers")


def figures_of(report_path):
    with open(need(report_path)) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    found = {}
    for name in ("power_mw", "macro_power_mw"):
        if name not in figures:
            stop(f"{report_path} has no figure {name}")
        value = figures[name]
        found[name] = float(value["value"] if isinstance(value, dict) else value)
    return found


if len(sys.argv) != 3:
    sys.exit("usage: ir_sum.py TOP_SIGNOFF_DIR PARTITION_SIGNOFF_DIR")
top_dir, part_dir = sys.argv[1], sys.argv[2]

# --------------------------------------------------------------------------------------------------
# Supply and the partition's own power
# --------------------------------------------------------------------------------------------------

supply = supply_of(os.path.join(top_dir, "ir", "VDD.log"))
part_supply = supply_of(os.path.join(part_dir, "ir", "VDD.log"))
if supply <= 0 or abs(supply - part_supply) > 1e-6:
    stop(f"the levels' IR runs use supplies of {supply} V and {part_supply} V")
print(f"supply {supply:.3f} V (signoff's IR corner); budgets top {TOP_BUDGET_PCT}%, partition "
      f"{PART_BUDGET_PCT}%, sum under {SUM_LIMIT_PCT}%")

part_power = figures_of(os.path.join(part_dir, "report.json"))
print(f"partition's own run: {part_power['power_mw']:.2f} mW, of which macros "
      f"{part_power['macro_power_mw']:.2f} mW")
if part_power["macro_power_mw"] < REGFILE_MW:
    fail(f"the partition's macros draw {part_power['macro_power_mw']:.2f} mW, "
         f"less than the {REGFILE_MW} mW of its two regfiles")

# --------------------------------------------------------------------------------------------------
# Load of each copy in the top's IR run
# --------------------------------------------------------------------------------------------------

for net in NETS:
    watts = instance_watts(os.path.join(top_dir, "ir", f"{net}.tcl"))
    for copy in COPIES:
        copy_mw = 1000.0 * watts.get(copy, 0.0)
        print(f"{net} {copy}: loaded with {copy_mw:.2f} mW")
        if copy_mw <= 0.0:
            fail(f"{copy} draws no current on {net} in the top's IR run")
        elif copy_mw < 0.999 * part_power["power_mw"]:
            fail(f"{copy} draws {copy_mw:.2f} mW on {net}, less than the partition's own "
                 f"{part_power['power_mw']:.2f} mW")

# --------------------------------------------------------------------------------------------------
# Drops and their sums
# --------------------------------------------------------------------------------------------------

print("")
print(f"{'net':4} {'copy':9} {'top at pins':>12} {'partition':>10} {'sum':>8}")
for net in NETS:
    top_rows = voltages(os.path.join(top_dir, "ir", f"{net}.voltage.csv"))
    part_rows = voltages(os.path.join(part_dir, "ir", f"{net}.voltage.csv"))

    top_worst = max(drop_of(net, supply, row[5]) for row in top_rows)
    part_worst = max(drop_of(net, supply, row[5]) for row in part_rows)
    top_pct = 100.0 * top_worst / supply
    part_pct = 100.0 * part_worst / supply
    print(f"{net:4} top worst {top_pct:.3f}% ({1000 * top_worst:.2f} mV), partition worst "
          f"{part_pct:.3f}% ({1000 * part_worst:.2f} mV)")
    if top_pct > TOP_BUDGET_PCT:
        fail(f"{net}: the top's drop {top_pct:.3f}% is over its {TOP_BUDGET_PCT}% budget")
    if part_pct > PART_BUDGET_PCT:
        fail(f"{net}: the partition's drop {part_pct:.3f}% is over its {PART_BUDGET_PCT}% budget")

    for copy in COPIES:
        pins = [row for row in top_rows if row[0] == copy]
        if not pins:
            fail(f"{net}: the top's IR run has no voltage at the pins of {copy}")
            continue
        at_pins = max(drop_of(net, supply, row[5]) for row in pins)
        at_pins_pct = 100.0 * at_pins / supply
        total_pct = at_pins_pct + part_pct
        print(f"{net:4} {copy:9} {at_pins_pct:11.3f}% {part_pct:9.3f}% {total_pct:7.3f}%")
        if total_pct >= SUM_LIMIT_PCT:
            fail(f"{net}: {copy} sees {total_pct:.3f}%, not under {SUM_LIMIT_PCT}%")

if failures:
    print(f"ir_sum: {len(failures)} failures")
    sys.exit(1)
print("ir_sum: pass")
