#!/usr/bin/env python3
# --------------------------------------------------------------------------------------------------
# rtl_fault_bench.py: runs the top bench on copies of the RTL with one hand-written fault each
# --------------------------------------------------------------------------------------------------
#
# Each fault replaces one exact line of text in one RTL file. The script copies the committed tree
# (git archive HEAD) once for the fault-free design and once for each fault, runs
# 'signoff run signoff/tad_top.toml --only design,bench' in each copy, and prints which bench runs
# fail and their first mismatch lines. The RTL of the checkout itself is never changed.
#
# Each fault says whether the bench is expected to catch it. The script exits 1 when the fault-free
# copy fails, when a fault's text is not found exactly once, when a copy gives no bench verdict,
# or when a fault's outcome differs from its expectation.
#
# Usage: python3 scripts/rtl_fault_bench.py [--jobs N] [--keep DIR] [--only NAME,...]
#                                           [--expect NAME=caught|passes ...]

import argparse
import json
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# tad_pair's pair-live term (Turin-TAD Test Plan, TP-63 and TP-64)
PAIR_FILE = "rtl/tad_pair.sv"
PAIR_LINE = "live      = entry_live_q[i] & valid[i] & ~log_pop[i] & entry_span_q[i].high_zero;"

FAULTS = [
    {
        "name": "pair_live_or",
        "file": PAIR_FILE,
        "old": PAIR_LINE,
        "new": "live      = entry_live_q[i] & valid[i] | ~log_pop[i] & entry_span_q[i].high_zero;",
        "expect": "caught",
    },
    {
        "name": "pair_live_no_high_zero",
        "file": PAIR_FILE,
        "old": PAIR_LINE,
        "new": "live      = entry_live_q[i] & valid[i] & ~log_pop[i];",
        "expect": "caught",
    },
    {
        "name": "pair_live_no_entry_live",
        "file": PAIR_FILE,
        "old": PAIR_LINE,
        "new": "live      = valid[i] & ~log_pop[i] & entry_span_q[i].high_zero;",
        "expect": "caught",
    },
    {
        "name": "pair_live_no_valid_terms",
        "file": PAIR_FILE,
        "old": PAIR_LINE,
        "new": "live      = ~log_pop[i] & entry_span_q[i].high_zero;",
        "expect": "caught",
    },
    # No output can show these two: an entry that was valid and not popped in the cycle before is
    # valid, and an entry leaving the queue in the comparison cycle is TP-64's untested case.
    {
        "name": "pair_live_no_valid",
        "file": PAIR_FILE,
        "old": PAIR_LINE,
        "new": "live      = entry_live_q[i] & ~log_pop[i] & entry_span_q[i].high_zero;",
        "expect": "passes",
    },
    {
        "name": "pair_live_no_log_pop",
        "file": PAIR_FILE,
        "old": PAIR_LINE,
        "new": "live      = entry_live_q[i] & valid[i] & entry_span_q[i].high_zero;",
        "expect": "passes",
    },
]


def make_copy(folder, fault):
    """The committed tree in folder, with the fault's line replaced."""
    folder.mkdir(parents=True)
    archive = subprocess.run(["git", "archive", "HEAD"], cwd=ROOT, check=True,
                             capture_output=True).stdout
    subprocess.run(["tar", "-x", "-C", str(folder)], input=archive, check=True)
    if fault is None:
        return
    path = folder / fault["file"]
    text = path.read_text()
    count = text.count(fault["old"])
    if count != 1:
        raise RuntimeError(f"{fault['name']}: the line is found {count} times in {fault['file']}")
    path.write_text(text.replace(fault["old"], fault["new"]))


def run_bench(folder, jobs):
    """signoff's design and bench checks in the copy; returns the failing runs and their lines."""
    out = folder / "signoff_out"
    subprocess.run(["signoff", "run", "signoff/tad_top.toml", "--only", "design,bench",
                    "--out", str(out), "-j", str(jobs)], cwd=folder,
                   stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    report = out / "report.json"
    if not report.exists():
        raise RuntimeError(f"{folder.name}: no signoff report")
    checks = json.loads(report.read_text())["checks"]
    for name in ("design", "bench"):
        if name not in checks or checks[name].get("status") not in ("pass", "fail"):
            raise RuntimeError(f"{folder.name}: no {name} verdict")
    if checks["design"]["status"] != "pass":
        raise RuntimeError(f"{folder.name}: the design check fails")
    failing = {}
    for item in checks["bench"]["items"]:
        if not item["name"].startswith("run/") or item["status"] == "pass":
            continue
        run = item["name"][len("run/"):]
        log = out / "bench" / f"run.{run}.log"
        lines = log.read_text().splitlines() if log.exists() else []
        mismatches = [line for line in lines if line.startswith("MISMATCH")]
        ring = [line for line in mismatches if line.startswith("MISMATCH ring")]
        verdict = [line for line in lines if line.startswith("BENCH ")]
        failing[run] = verdict[-1:] + mismatches[:2] + ring[:4]
    return failing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--jobs", type=int, default=4, help="signoff -j for each copy")
    parser.add_argument("--keep", help="folder for the copies (default: a temporary one)")
    parser.add_argument("--only", help="comma-separated fault names")
    parser.add_argument("--expect", action="append", default=[],
                        help="NAME=caught|passes, overriding a fault's expectation")
    args = parser.parse_args()

    faults = FAULTS
    if args.only:
        names = args.only.split(",")
        faults = [f for f in FAULTS if f["name"] in names]
        if len(faults) != len(names):
            raise SystemExit("rtl_fault_bench: unknown fault name in --only")
    for item in args.expect:
        name, _, value = item.partition("=")
        if value not in ("caught", "passes") or name not in {f["name"] for f in faults}:
            raise SystemExit(f"rtl_fault_bench: bad --expect {item}")
        for fault in faults:
            if fault["name"] == name:
                fault["expect"] = value

    base = Path(args.keep) if args.keep else Path(tempfile.mkdtemp(prefix="rtl_fault_bench."))
    if args.keep and base.exists():
        shutil.rmtree(base)
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, check=True,
                          capture_output=True, text=True).stdout.strip()
    print(f"rtl_fault_bench: commit {head}, copies in {base}")

    status = 0
    make_copy(base / "fault_free", None)
    failing = run_bench(base / "fault_free", args.jobs)
    if failing:
        print(f"fault_free: FAIL, runs {', '.join(failing)}")
        status = 1
    else:
        print("fault_free: every run passes")

    for fault in faults:
        folder = base / fault["name"]
        make_copy(folder, fault)
        failing = run_bench(folder, args.jobs)
        outcome = "caught" if failing else "passes"
        mark = "as expected" if outcome == fault["expect"] else "NOT AS EXPECTED"
        if outcome != fault["expect"]:
            status = 1
        print(f"{fault['name']}: {outcome} ({mark}); {fault['file']}: {fault['new'].strip()}")
        for run, lines in failing.items():
            print(f"  {run}")
            for line in lines:
                print(f"    {line}")

    if not args.keep:
        shutil.rmtree(base)
    print("rtl_fault_bench: " + ("PASS" if status == 0 else "FAIL"))
    return status


if __name__ == "__main__":
    sys.exit(main())
