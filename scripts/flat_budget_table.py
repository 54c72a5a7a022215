#!/usr/bin/env python3
# --------------------------------------------------------------------------------------------------
# flat_budget_table.py: worst flat-timing spare of each partition pin group, mode and copy
# --------------------------------------------------------------------------------------------------

# Usage: flat_budget_table.py FLAT_OUT
# Reads the pin-budget lines of the four flat-timing sessions (flat_MODE_CORNER.rpt of func and
# shift at SS and FF) and prints, for each pin group of the reader partition, each mode and each
# check (setup at SS, hold at FF), the least spare against the budget over the group's pins of
# each copy, as a reStructuredText table for the Turin-TAD partition budgets, section 2. A missing
# report, a session without pin lines, or a group without a figure for a copy is an error.

import re
import sys
from pathlib import Path

COPIES = ["u_part_0", "u_part_1", "u_part_2", "u_part_3"]
SESSIONS = [("func", "SS", "setup"), ("func", "FF", "hold"),
            ("shift", "SS", "setup"), ("shift", "FF", "hold")]

# Pin groups of the budgets' table, in its order
GROUPS = [
    ("``smp_i``, ``smp_valid_i``", r"^smp_(valid_)?i"),
    ("``cfg_i``, ``fr_i``, ``rst_ni``", r"^(cfg_i|fr_i|rst_ni)"),
    ("``evt_o``", r"^evt_o"),
    ("``rsmp_o``, ``rsmp_valid_o``", r"^rsmp_(valid_)?o"),
    ("``scan_in_i``", r"^scan_in_i"),
    ("``scan_out_o``", r"^scan_out_o"),
]

# copy/pin dir check budget outside spare slack [OVER]
PIN_LINE = re.compile(r"^(u_part_\d)/(\S+)\s+(in|out)\s+(setup|hold)\s+(-?[\d.]+)\s+(-?[\d.]+)"
                      r"\s+(-?[\d.]+)\s+(-?[\d.]+)")

if len(sys.argv) != 2:
    sys.exit("usage: flat_budget_table.py FLAT_OUT")
folder = Path(sys.argv[1])

rows = []
for mode, corner, check in SESSIONS:
    report = folder / f"flat_{mode}_{corner}.rpt"
    if not report.is_file():
        sys.exit(f"flat_budget_table: missing {report}")
    worst = {}
    count = 0
    for line in report.read_text().splitlines():
        found = PIN_LINE.match(line)
        if not found or found.group(4) != check:
            continue
        copy, pin = found.group(1), found.group(2)
        spare = float(found.group(7))
        count += 1
        for label, pattern in GROUPS:
            if re.match(pattern, pin):
                key = (label, copy)
                worst[key] = spare if key not in worst else min(worst[key], spare)
                break
    if count == 0:
        sys.exit(f"flat_budget_table: {report} has no {check} pin line")
    for label, _ in GROUPS:
        figures = []
        for copy in COPIES:
            if (label, copy) not in worst:
                sys.exit(f"flat_budget_table: no {check} figure of {label} on {copy} in {report}")
            figures.append(f"{worst[(label, copy)]:.1f}")
        rows.append((label, mode, f"{check} {corner}", figures))

print("=================================  ======  ========  " + "  ".join(["========"] * 4))
print(f"{'Ports':33}  {'Mode':6}  {'Check':8}  " + "  ".join(f"{c:8}" for c in COPIES))
print("=================================  ======  ========  " + "  ".join(["========"] * 4))
for label, mode, check, figures in rows:
    print(f"{label:33}  {mode:6}  {check:8}  " + "  ".join(f"{f:>8}" for f in figures))
print("=================================  ======  ========  " + "  ".join(["========"] * 4))
