#!/usr/bin/env python3
# --------------------------------------------------------------------------------------------------
# xcheck.py: four-state reset simulation of one level in Icarus
# --------------------------------------------------------------------------------------------------

# Usage:
#   xcheck.py --design designs/tad_part.json --bench tests/xcheck/tad_part_xcheck_tb.sv \
#     --model rtl/models/fakeregfile_128x64.sv --work build/tad_part/xcheck
#   xcheck.py --design design.json --bench tests/xcheck/tad_top_xcheck_tb.sv \
#     --model rtl/models/fakeram_256x64.sv --model rtl/models/fakeregfile_128x64.sv \
#     --work build/tad_top/xcheck
# The bench prints XCHECK PASS or XCHECK FAIL; anything but one XCHECK PASS exits with 1.

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

KIT_LIBERTY = "platforms/asap7/lib/NLDM"
KIT_SEQ_LIBERTY = "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"
KIT_MODELS = "platforms/asap7/verilog/stdcell"
KIT_MODEL_FILE = re.compile(r"^asap7sc7p5t_.*\.v$")


def stop(message):
    print(f"FAIL {message}")
    print("XCHECK FAIL")
    sys.exit(1)


def run(command, log, timeout, cwd=None):
    """A tool run with its output in a log; a non-zero exit stops the check."""
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            stop(f"{command[0]} ran past {timeout} s, see {log}")
    if result.returncode != 0:
        stop(f"{command[0]} exited with {result.returncode}, see {log}")


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation")
    parser.add_argument("--design", required=True, help="design description (JSON)")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--model", action="append", default=[], help="models of macros")
    parser.add_argument("--replace", action="append", default=[],
                        help="RTL=OTHER: simulate OTHER in place of a file of the design")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    # Inputs and tools
    for path in [args.design, args.bench] + args.model:
        if not Path(path).is_file():
            stop(f"missing input {path}")
    for tool in ("yosys", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            stop(f"tool {tool} not found")
    design = json.loads(Path(args.design).read_text())
    top = design["top"]
    files = list(design["files"])
    for item in args.replace:
        original, other = item.split("=")
        if original not in files:
            stop(f"{original} is not a file of {args.design}")
        files[files.index(original)] = other
    for path in files:
        if not Path(path).is_file():
            stop(f"missing input {path}")
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    liberty = [flow_home / KIT_LIBERTY / KIT_SEQ_LIBERTY]

    # A hardened block of the design is simulated as its RTL and needs no Liberty
    rtl_modules = set()
    for path in files:
        rtl_modules.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), flags=re.M))
    for name in design.get("macros") or []:
        if name in rtl_modules:
            continue
        liberty.append(flow_home / KIT_LIBERTY / f"{name}.lib")
    for path in liberty:
        if not path.is_file():
            stop(f"missing Liberty {path}")
    kit = flow_home / KIT_MODELS
    kit_files = sorted(str(p) for p in kit.glob("*.v") if KIT_MODEL_FILE.match(p.name))
    if not kit_files:
        stop(f"no cell models in {kit}")
    package = [path for path in files if path.endswith("_pkg.sv")]
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # Icarus does not read the RTL's unpacked array patterns, so Yosys first writes the RTL as
    # plain Verilog, with no optimization. Every if and case is then a ?: operator, which spreads
    # an unknown select at least as far as the RTL would. Kit cells and macros stay black boxes
    # there and take the kit's cell models and the project's macro models in Icarus.
    elaborated = work / f"{top}_rtl.v"
    script = work / "elaborate.ys"
    lines = [f"read_liberty -lib {path}" for path in liberty]
    lines.append(f"read_slang --top {top} --ignore-assertions " + " ".join(files))
    lines.append(f"hierarchy -check -top {top}")

    # Bit-wise multiplexers from writes at a variable index have no plain Verilog form
    lines.append("bwmuxmap")
    lines.append(f"write_verilog -noattr {elaborated}")
    script.write_text("\n".join(lines) + "\n")
    if elaborated.exists():
        elaborated.unlink()
    run(["yosys", "-q", "-s", str(script)], work / "elaborate.log", 600)
    text = elaborated.read_text()

    # Every register must start unknown, as in the RTL
    if re.search(r"^\s*initial\b", text, flags=re.M):
        stop(f"{elaborated} gives registers a start value")

    # Simulation
    bench_top = Path(args.bench).stem
    image = work / "xcheck.vvp"
    run(["iverilog", "-g2012", "-o", str(image), "-s", bench_top] + package
        + [str(elaborated), args.bench] + args.model + kit_files, work / "compile.log", 600)
    log = work / "simulate.log"
    run(["vvp", "-n", str(image)], log, 600)
    verdicts = []
    for line in log.read_text().splitlines():
        if line.startswith(("XCHECK", "UNKNOWN", "SEEN")):
            print(line)
        if line.startswith("XCHECK"):
            verdicts.append(line.strip())
    if verdicts != ["XCHECK PASS"]:
        print(f"see {log}")
        sys.exit(1)


if __name__ == "__main__":
    main()
