#!/usr/bin/env python3
# --------------------------------------------------------------------------------------------------
# scan_flush.py: flush test through every scan chain of a netlist
# --------------------------------------------------------------------------------------------------

# Usage:
#   scan_flush.py --top tad_part --chains 4 --odb build/tad_part/place.odb \
#     --model rtl/models/fakeregfile_128x64.sv --work build/tad_part/flush
# Netlists may be given instead of the database, or beside it for blocks that it places as macros
# (--netlist, repeated). Any failure exits with 1.

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

KIT_MODELS = "platforms/asap7/verilog/stdcell"
KIT_MODEL_FILE = re.compile(r"^asap7sc7p5t_.*\.v$")
HALF_PERIOD_NS = 5
EXTRA_CYCLES = 64
SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL)\b")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|\S")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def stop(message):
    print(f"FAIL {message}")
    print("SCAN FLUSH FAIL")
    sys.exit(1)


def run(command, log, timeout):
    """A tool run with its output in a log; a non-zero exit stops the check."""
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            stop(f"{command[0]} ran past {timeout} s, see {log}")
    if result.returncode != 0:
        stop(f"{command[0]} exited with {result.returncode}, see {log}")


# --------------------------------------------------------------------------------------------------
# Netlist reader
# --------------------------------------------------------------------------------------------------

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.widths = {}
        self.directions = {}
        self.instances = []
        self.assigns = []


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def skip_to(toks, i, word):
    while toks[i] != word:
        i += 1
    return i


def read_group(toks, i):
    """Tokens up to the bracket that closes the one before toks[i], and that bracket's index."""
    depth = 0
    start = i
    while depth > 0 or toks[i] not in (")", "}"):
        if toks[i] in ("(", "{"):
            depth += 1
        elif toks[i] in (")", "}"):
            depth -= 1
        i += 1
    return toks[start:i], i


def read_declaration(module, word, toks, i):
    bits = None
    if toks[i] == "[":
        bits = (int(toks[i + 1]), int(toks[i + 3]))
        i += 5
    while toks[i] != ";":
        if toks[i] != ",":
            module.widths[toks[i]] = bits
            if word != "wire":
                module.directions[toks[i]] = word
        i += 1
    return i + 1


def read_instance(module, path, toks, i):
    cell = toks[i]
    name = toks[i + 1]
    if toks[i + 2] != "(":
        stop(f"{path}: cannot read the instance {name} of {cell}")
    i += 3
    pins = {}
    while toks[i] != ")":
        if toks[i] == ".":
            pin = toks[i + 1]
            expr, i = read_group(toks, i + 3)
            pins[pin] = expr
        i += 1
    module.instances.append((cell, name, pins))
    return skip_to(toks, i, ";") + 1


def read_modules(path):
    """Structural modules of a gate-level netlist: ports, widths, instances and assigns."""
    toks = tokens(Path(path).read_text())
    modules = {}
    i = 0
    while i < len(toks):
        if toks[i] != "module":
            i += 1
            continue
        module = Module(toks[i + 1])
        i += 2
        if toks[i] == "(":
            end = skip_to(toks, i, ")")
            module.ports = [tok for tok in toks[i + 1:end] if tok != ","]
            i = end
        i = skip_to(toks, i, ";") + 1
        while toks[i] != "endmodule":
            if toks[i] in ("input", "output", "inout", "wire"):
                i = read_declaration(module, toks[i], toks, i + 1)
            elif toks[i] == "assign":
                end = skip_to(toks, i, ";")
                statement = toks[i + 1:end]
                equals = statement.index("=")
                module.assigns.append((statement[:equals], statement[equals + 1:]))
                i = end + 1
            else:
                i = read_instance(module, path, toks, i)
        modules[module.name] = module
        i += 1
    return modules


def constant_bits(literal):
    size, value = literal.split("'")
    base = {"b": 2, "h": 16, "o": 8, "d": 10}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ]", digits):
        return [("const", "x")] * int(size)
    number = int(digits, base)
    return [("const", str(number >> bit & 1)) for bit in reversed(range(int(size)))]


def expand(module, expr):
    """Bits of a connection expression, most significant first, as (name, index) keys."""
    bits = []
    i = 0
    while i < len(expr):
        tok = expr[i]
        if tok in ("{", "}", ","):
            i += 1
        elif "'" in tok:
            bits += constant_bits(tok)
            i += 1
        elif i + 1 < len(expr) and expr[i + 1] == "[":
            if expr[i + 3] == ":":
                msb, lsb = int(expr[i + 2]), int(expr[i + 4])
                step = -1 if msb >= lsb else 1
                bits += [(tok, n) for n in range(msb, lsb + step, step)]
                i += 6
            else:
                bits.append((tok, int(expr[i + 2])))
                i += 4
        else:
            width = module.widths.get(tok)
            if width is None:
                bits.append((tok, None))
            else:
                msb, lsb = width
                step = -1 if msb >= lsb else 1
                bits += [(tok, n) for n in range(msb, lsb + step, step)]
            i += 1
    return bits


# --------------------------------------------------------------------------------------------------
# Flat connectivity
# --------------------------------------------------------------------------------------------------

class Nets:
    """Union of net bits across assigns and hierarchy, with the pins of every leaf cell."""

    def __init__(self, modules):
        self.modules = modules
        self.parent = {}
        self.cells = []

    def find(self, key):
        self.parent.setdefault(key, key)
        while self.parent[key] != key:
            self.parent[key] = self.parent[self.parent[key]]
            key = self.parent[key]
        return key

    def join(self, a, b):
        root_a = self.find(a)
        root_b = self.find(b)
        if root_a != root_b:
            self.parent[root_a] = root_b

    def key(self, prefix, bit):
        if bit[0] == "const":
            return bit
        return (prefix,) + bit

    def flatten(self, name, prefix):
        module = self.modules[name]
        for left, right in module.assigns:
            left_bits = expand(module, left)
            right_bits = expand(module, right)
            for a, b in zip(left_bits, right_bits):
                self.join(self.key(prefix, a), self.key(prefix, b))
        for cell, inst, pins in module.instances:
            path = prefix + inst + "/"
            if cell in self.modules:
                child = self.modules[cell]
                for pin, expr in pins.items():
                    inner = expand(child, [pin])
                    outer = expand(module, expr)
                    for a, b in zip(inner, outer):
                        self.join(self.key(path, a), self.key(prefix, b))
                self.flatten(cell, path)
                continue
            connected = {}
            for pin, expr in pins.items():
                bits = expand(module, expr)
                if len(bits) == 1:
                    connected[pin] = self.key(prefix, bits[0])
            self.cells.append((prefix + inst, cell, connected))


def port_bits(module, name, count):
    bits = expand(module, [name])
    if len(bits) != count:
        stop(f"port {name} of {module.name} has {len(bits)} bits, not {count}")
    # expand gives the most significant bit first; chain c is bit c
    return list(reversed(bits))


# --------------------------------------------------------------------------------------------------
# Chain trace
# --------------------------------------------------------------------------------------------------

def trace_chains(nets, top, args):
    """Length and inversion parity of each chain, or None for a chain that is broken."""
    loads = {}
    flops = {}
    for inst, cell, pins in nets.cells:
        for pin, key in pins.items():
            loads.setdefault(nets.find(key), []).append((inst, cell, pin))
        if SCAN_FLOP.match(cell):
            flops[inst] = pins

    chain_in = [nets.find(("",) + bit) for bit in port_bits(top, args.scan_in, args.chains)]
    chain_out = [nets.find(("",) + bit) for bit in port_bits(top, args.scan_out, args.chains)]
    outputs = {root: c for c, root in enumerate(chain_out)}
    outputs_of = {}
    for inst, cell, pins in nets.cells:
        for pin in ("Y", "QN"):
            if pin in pins:
                outputs_of[(inst, pin)] = nets.find(pins[pin])

    # Scan-in pins and chain outputs that one net reaches through buffers and inverters
    def successors(net, parity):
        found = []
        stack = [(net, parity)]
        seen = set()
        while stack:
            net, parity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in outputs:
                found.append(("port", outputs[net], parity))
            for inst, cell, pin in loads.get(net, []):
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", inst, parity))
                elif BUFFER.match(cell) and pin == "A" and (inst, "Y") in outputs_of:
                    stack.append((outputs_of[(inst, "Y")], parity))
                elif INVERTER.match(cell) and pin == "A" and (inst, "Y") in outputs_of:
                    stack.append((outputs_of[(inst, "Y")], parity ^ 1))
        return found

    chains = []
    member = {}
    for c in range(args.chains):
        net = chain_in[c]
        parity = 0
        order = []
        result = None
        while result is None:
            found = successors(net, parity)
            where = order[-1] if order else f"{args.scan_in}[{c}]"
            if not found:
                fail(f"chain {c}: ends at {where} after {len(order)} flops, "
                     f"without reaching {args.scan_out}[{c}]")
                result = "broken"
            elif len(found) > 1:
                names = ", ".join(str(item[1]) for item in found)
                fail(f"chain {c}: forks after {where} to {names}")
                result = "broken"
            elif found[0][0] == "port":
                if found[0][1] != c:
                    fail(f"chain {c}: reaches {args.scan_out}[{found[0][1]}]")
                    result = "broken"
                else:
                    result = (len(order), found[0][2])
            else:
                inst = found[0][1]
                if inst in member:
                    fail(f"chain {c}: reaches {inst} again, which is in chain {member[inst]}")
                    result = "broken"
                else:
                    member[inst] = c
                    order.append(inst)
                    net = outputs_of.get((inst, "QN"))
                    parity = found[0][2] ^ 1
                    if net is None:
                        fail(f"chain {c}: {inst} has no QN net")
                        result = "broken"
        chains.append(result if result != "broken" else None)

    outside = [inst for inst in flops if inst not in member]
    if outside:
        fail(f"{len(outside)} of {len(flops)} scan flops are in no chain, such as {outside[0]}")
    return chains, len(flops)


# --------------------------------------------------------------------------------------------------
# Simulation
# --------------------------------------------------------------------------------------------------

def bench_text(top, args, cycles):
    """Flush bench: every clock at the shift period, the pattern in at each falling edge."""
    held = dict(item.split("=") for item in args.hold)
    connections = []
    for port in top.ports:
        direction = top.directions.get(port)
        if port in args.clock:
            connections.append(f".{port}(clock)")
        elif port == args.scan_en:
            connections.append(f".{port}(1'b1)")
        elif port == args.scan_in:
            connections.append(f".{port}(chain_in)")
        elif port == args.scan_out:
            connections.append(f".{port}(chain_out)")
        elif direction == "input":
            bits = len(expand(top, [port]))
            value = int(held.get(port, "0"))
            connections.append(f".{port}({bits}'d{value})")
    joined = ",\n    ".join(connections)
    return f"""`timescale 1ns/1ps
module scan_flush_tb;
  reg clock = 1'b0;
  reg [{args.chains - 1}:0] chain_in;
  wire [{args.chains - 1}:0] chain_out;
  reg [{args.chains - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;

  {top.name} dut (
    {joined}
  );

  always #{HALF_PERIOD_NS} clock = ~clock;

  initial begin
    $readmemb("pattern.txt", pattern);
    chain_in = pattern[0];
    for (cycle = 1; cycle <= {cycles}; cycle = cycle + 1) begin
      @(negedge clock);
      $display("OUT %b", chain_out);
      if (cycle < {cycles}) chain_in = pattern[cycle];
    end
    $finish;
  end
endmodule
"""


def module_names(path):
    return re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), flags=re.M)


def compare(chain, length, parity, patterns, outputs):
    """Mismatches of one chain's output against its pattern after length shifts."""
    errors = []
    for k in range(length - 1, len(outputs)):
        expected = patterns[k - length + 1][chain] ^ parity
        seen = outputs[k][chain]
        if seen != str(expected):
            errors.append((k, expected, seen))
    return errors


def find_lag(chain, patterns, outputs):
    """Length and parity that explain a chain's output, for the report of a broken chain."""
    for length in range(1, len(outputs) - EXTRA_CYCLES + 1):
        for parity in (0, 1):
            if not compare(chain, length, parity, patterns, outputs):
                return length, parity
    return None


# --------------------------------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Flush test through every scan chain")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--odb", help="database to write the netlist from")
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--model", action="append", default=[], help="models of macros")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--scan-en", default="scan_en_i")
    parser.add_argument("--scan-in", default="scan_in_i")
    parser.add_argument("--scan-out", default="scan_out_o")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE for an input")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    if not args.clock:
        args.clock = ["clk_i"]

    # Inputs and tools
    if not args.odb and not args.netlist:
        stop("give a database (--odb), netlists (--netlist), or both")
    for path in [args.odb] + args.netlist + args.model:
        if path and not Path(path).is_file():
            stop(f"missing input {path}")
    tools = ["iverilog", "vvp"] + (["openroad"] if args.odb else [])
    for tool in tools:
        if shutil.which(tool) is None:
            stop(f"tool {tool} not found")
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / KIT_MODELS
    kit_files = sorted(str(p) for p in kit.glob("*.v") if KIT_MODEL_FILE.match(p.name))
    if not kit_files:
        stop(f"no cell models in {kit}")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # Netlist from the database
    netlists = list(args.netlist)
    if args.odb:
        script = work / "write_netlist.tcl"
        written = work / f"{args.top}.v"
        commands = [f"read_db {Path(args.odb).resolve()}", f"write_verilog {written.resolve()}"]
        script.write_text("\n".join(commands) + "\n")
        if written.exists():
            written.unlink()
        run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4", str(script)],
            work / "write_netlist.log", 600)
        if not written.is_file():
            stop(f"openroad wrote no netlist {written}")
        netlists = [str(written)] + args.netlist

    # The kit has Verilog models of its RVT cells only, so the run-time copies of the netlists
    # name the RVT twin of every LVT and SLVT cell; the function is the same
    sim_netlists = []
    modules = {}
    for index, path in enumerate(netlists):
        text = FLAVOUR.sub("_ASAP7_75t_R", Path(path).read_text())
        copy = work / f"netlist_{index}.v"
        copy.write_text(text)
        sim_netlists.append(str(copy))
        modules.update(read_modules(copy))
    if args.top not in modules:
        stop(f"module {args.top} is not in the netlists")
    top = modules[args.top]
    for port in [args.scan_en, args.scan_in, args.scan_out] + args.clock:
        if port not in top.ports:
            stop(f"{args.top} has no port {port}")

    # Cells without a model: physical cells with no pins connected get an empty module
    known = set(modules)
    for path in kit_files + args.model:
        known.update(module_names(path))
    stubs = {}
    for module in modules.values():
        for cell, inst, pins in module.instances:
            if cell in known:
                continue
            if pins:
                stop(f"no model for cell {cell} of {inst}")
            stubs[cell] = f"module {cell} ();\nendmodule\n"
    stub_file = work / "physical_cells.v"
    stub_file.write_text("".join(stubs[name] for name in sorted(stubs)))

    # Chains in the netlist
    nets = Nets(modules)
    nets.flatten(args.top, "")
    chains, flop_count = trace_chains(nets, top, args)
    lengths = [chain[0] for chain in chains if chain is not None]
    if not lengths:
        stop("no chain could be traced")

    # A broken chain's length is unknown: give it twice the mean to show where its output lies
    if len(lengths) < args.chains:
        lengths.append(2 * flop_count // args.chains)
    cycles = max(lengths) + EXTRA_CYCLES

    # Patterns, one random sequence per chain
    patterns = []
    sources = [random.Random(1000 + c) for c in range(args.chains)]
    for k in range(cycles):
        patterns.append([sources[c].randint(0, 1) for c in range(args.chains)])
    lines = []
    for row in patterns:
        lines.append("".join(str(row[c]) for c in reversed(range(args.chains))) + "\n")
    (work / "pattern.txt").write_text("".join(lines))

    # Shift
    bench = work / "scan_flush_tb.v"
    bench.write_text(bench_text(top, args, cycles))
    run(["iverilog", "-g2012", "-o", str(work / "flush.vvp"), "-s", "scan_flush_tb", str(bench)]
        + sim_netlists + [str(stub_file)] + args.model + kit_files, work / "compile.log", 1200)
    log = work / "simulate.log"
    with open(log, "w") as handle:
        result = subprocess.run(["vvp", "-n", "flush.vvp"], cwd=work, stdout=handle,
                                stderr=subprocess.STDOUT, timeout=1800)
    if result.returncode != 0:
        stop(f"vvp exited with {result.returncode}, see {log}")
    outputs = []
    for line in log.read_text().splitlines():
        if line.startswith("OUT "):
            outputs.append(line[4:][::-1])
    if len(outputs) != cycles:
        stop(f"simulation gave {len(outputs)} of {cycles} cycles, see {log}")

    # Outputs against the patterns
    print(f"{'chain':<7}{'flops':>7}  {'inversion':<11}{'result'}")
    for c, chain in enumerate(chains):
        if chain is None:
            lag = find_lag(c, patterns, outputs)
            if lag is None:
                fail(f"chain {c}: the output follows the pattern at no length")
            else:
                fail(f"chain {c}: the output follows the pattern after {lag[0]} shifts")
            print(f"{c:<7}{'-':>7}  {'-':<11}broken")
            continue
        length, parity = chain
        errors = compare(c, length, parity, patterns, outputs)
        result = "pass" if not errors else f"{len(errors)} mismatches"
        print(f"{c:<7}{length:>7}  {('odd' if parity else 'even'):<11}{result}")
        if errors:
            k, expected, seen = errors[0]
            fail(f"chain {c}: shift {k + 1} gave {seen}, expected {expected}")
    print(f"{flop_count} scan flops, {cycles} shifts at {2 * HALF_PERIOD_NS} ns")

    if failures:
        print("SCAN FLUSH FAIL")
        sys.exit(1)
    print("SCAN FLUSH PASS")


if __name__ == "__main__":
    main()
