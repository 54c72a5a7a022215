#!/usr/bin/env python3
# --------------------------------------------------------------------------------------------------
# scan_flush.py: flush test through every scan chain of a netlist
# --------------------------------------------------------------------------------------------------

# Usage:
#   scan_flush.py --top tad_part --chains 4 --odb build/tad_part/place.odb \
#     --model rtl/models/fakeregfile_128x64.sv --work build/tad_part/flush
#   scan_flush.py --top tad_top --chains 21 --odb build/tad_top/final.odb \
#     --netlist build/tad_part/final.v --block u_part_0=0-3 ... --block u_part_3=12-15 \
#     --clock clk_i=0-19 --clock clk_ring_i=20 --model ... --work build/tad_top/flush
# Netlists may be given instead of the database, or beside it for blocks that it places as macros
# (--netlist, repeated). A clock without chains shifts every chain. A chain named by --block runs
# only through the flops of that instance, and every other chain only outside the named instances.
# Any failure exits with 1.

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

KIT_MODELS      = "platforms/asap7/verilog/stdcell"
KIT_MODEL_FILE  = re.compile(r"^asap7sc7p5t_.*\.v$")
KIT_FLOP_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", flags=re.M)
HALF_PERIOD_NS  = 5
EXTRA_CYCLES    = 64
PULSE_SHARE     = 0.875
TOGGLE_SHARE    = 0.125
FLOP_DELAY_NS   = 0.1
SCAN_FLOP       = re.compile(r"^SDF")
BUFFER          = re.compile(r"^(BUF|HB)")
INVERTER        = re.compile(r"^INV")
FLAVOUR         = re.compile(r"_ASAP7_75t_(L|SL)\b")
TOKEN           = re.compile(
    r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|\S")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def stop(message):
    print(f"FAIL {message}")
    print("SCAN FLUSH FAIL")
    sys.exit(1)


def run(command, log, timeout, cwd=None):
    """A tool run with its output in a log; a non-zero exit or a time-out stops the check."""
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=cwd)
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
                elif not order:
                    fail(f"chain {c}: {args.scan_in}[{c}] reaches {args.scan_out}[{c}] "
                         f"through no flop")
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
        if result != "broken" and not check_scope(c, order, args.blocks):
            result = "broken"
        chains.append(result if result != "broken" else None)

    outside = [inst for inst in flops if inst not in member]
    if outside:
        fail(f"{len(outside)} of {len(flops)} scan flops are in no chain, such as {outside[0]}")
    return chains, len(flops)


def check_scope(chain, order, blocks):
    """Whether a chain runs only through the flops of its block, or outside every block."""
    own = blocks.get(chain)
    for inst in order:
        block = None
        for name in set(blocks.values()):
            if inst.startswith(name + "/"):
                block = name
        if own is not None and block != own:
            fail(f"chain {chain}: {inst} is outside {own}")
            return False
        if own is None and block in blocks.values():
            fail(f"chain {chain}: {inst} is inside {block}, whose chains are others")
            return False
    return True


# --------------------------------------------------------------------------------------------------
# Simulation
# --------------------------------------------------------------------------------------------------

def bench_text(top, args, clocks, count):
    """Flush bench: steps of one shift period, each a pattern and a rising edge of some clocks."""
    held = dict(item.split("=") for item in args.hold)
    connections = []
    for port in top.ports:
        direction = top.directions.get(port)
        if port in clocks:
            connections.append(f".{port}(clock[{clocks.index(port)}])")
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
    width = len(clocks) + args.chains
    return f"""`timescale 1ns/1ps
module scan_flush_tb;
  reg [{len(clocks) - 1}:0] clock = {len(clocks)}'d0;
  reg [{len(clocks) - 1}:0] pulse;
  reg [{args.chains - 1}:0] chain_in;
  wire [{args.chains - 1}:0] chain_out;
  reg [{width - 1}:0] step [0:{count - 1}];
  integer index;

  {top.name} dut (
    {joined}
  );

  initial begin
    $readmemb("steps.txt", step);
    for (index = 0; index < {count}; index = index + 1) begin
      {{pulse, chain_in}} = step[index];
      #{HALF_PERIOD_NS} clock = pulse;
      #{HALF_PERIOD_NS} clock = {len(clocks)}'d0;
      $display("OUT %b", chain_out);
    end
    $finish;
  end
endmodule
"""


def module_names(path):
    return re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), flags=re.M)


def compare(chain, length, parity, shifted, outputs):
    """Mismatches of one chain's output against its input after length shifts of its clock."""
    entered, counts = shifted
    errors = []
    for k, count in enumerate(counts):
        if count < length:
            continue
        expected = entered[count - length] ^ parity
        seen = outputs[k][chain]
        if seen != str(expected):
            errors.append((k, expected, seen))
    return errors


def find_lag(chain, shifted, outputs):
    """Length and parity that explain a chain's output, for the report of a broken chain."""
    for length in range(1, shifted[1][-1] - EXTRA_CYCLES + 1):
        for parity in (0, 1):
            if not compare(chain, length, parity, shifted, outputs):
                return length, parity
    return None


def chain_set(text, count):
    """Chain numbers of a list such as 0-3,20."""
    chains = set()
    for part in text.split(","):
        first, _, last = part.partition("-")
        if not first.isdigit() or not (last or first).isdigit():
            stop(f"cannot read the chain list {text}")
        numbers = range(int(first), int(last or first) + 1)
        if not numbers or numbers[-1] >= count:
            stop(f"the chain list {text} names no chain or one beyond {count - 1}")
        chains.update(numbers)
    return chains


def clock_chains(args):
    """Clock ports in order, and the index of each chain's clock."""
    clocks = []
    clock_of = {}
    for item in args.clock:
        port, _, chains = item.partition("=")
        if port in clocks:
            stop(f"clock {port} is given twice")
        clocks.append(port)
        if not chains and len(args.clock) > 1:
            stop(f"clock {port} names no chains, and there are {len(args.clock)} clocks")
        for chain in chain_set(chains, args.chains) if chains else range(args.chains):
            if chain in clock_of:
                stop(f"chain {chain} is given two clocks")
            clock_of[chain] = len(clocks) - 1
    missing = [c for c in range(args.chains) if c not in clock_of]
    if missing:
        stop(f"chain {missing[0]} has no clock")
    return clocks, clock_of


def chain_blocks(args):
    """The block instance of each chain that --block names."""
    blocks = {}
    for item in args.block:
        instance, _, chains = item.partition("=")
        if not instance or not chains:
            stop(f"cannot read the block {item}, give INSTANCE=CHAINS")
        for chain in chain_set(chains, args.chains):
            if chain in blocks:
                stop(f"chain {chain} is given two blocks")
            blocks[chain] = instance
    return blocks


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
    parser.add_argument("--clock", action="append", default=[], help="PORT or PORT=CHAINS")
    parser.add_argument("--block", action="append", default=[], help="INSTANCE=CHAINS")
    parser.add_argument("--scan-en", default="scan_en_i")
    parser.add_argument("--scan-in", default="scan_in_i")
    parser.add_argument("--scan-out", default="scan_out_o")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE for an input")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the simulation")
    args = parser.parse_args()
    if not args.clock:
        args.clock = ["clk_i"]
    clocks, clock_of = clock_chains(args)
    args.blocks = chain_blocks(args)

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

    # The kit's models have no delays, so a flop whose clock passes through more buffers than its
    # predecessor's could take the new state of the predecessor in the same edge. The run-time
    # copies give each flop's output a delay and leave every other cell without one, so that every
    # clock tree acts as an ideal clock.
    kit_copies = []
    delayed = 0
    (work / "kit").mkdir(exist_ok=True)
    for path in kit_files:
        text, count = KIT_FLOP_OUTPUT.subn(rf"\1buf #{FLOP_DELAY_NS} (\2, \3);",
                                           Path(path).read_text())
        delayed += count
        copy = work / "kit" / Path(path).name
        copy.write_text(text)
        kit_copies.append(str(copy))
    if delayed == 0:
        stop(f"no flop output found in the cell models in {kit}")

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
    for port in [args.scan_en, args.scan_in, args.scan_out] + clocks:
        if port not in top.ports:
            stop(f"{args.top} has no port {port}")
    top_instances = {inst for cell, inst, pins in top.instances}
    for instance in sorted(set(args.blocks.values())):
        if instance not in top_instances:
            stop(f"{args.top} has no instance {instance}")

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
    if all(chain is None for chain in chains):
        stop("no chain could be traced")

    # Pulses each clock needs. A broken chain's length is unknown: it is given twice the mean, to
    # show where its output lies.
    needed = [0] * len(clocks)
    for c, chain in enumerate(chains):
        length = chain[0] if chain is not None else 2 * flop_count // args.chains
        needed[clock_of[c]] = max(needed[clock_of[c]], length + EXTRA_CYCLES)

    # Steps, each with an input bit for every chain, which changes in a random eighth of the steps:
    # a flush needs changes only to show the length, and the logic behind every flop follows each
    # change, which sets the simulation time. With several clocks, each clock has a rising edge in
    # a random seven eighths of the steps, so that a chain that shifts on another clock's edges, or
    # holds on its own, fails.
    sources = [random.Random(1000 + c) for c in range(args.chains)]
    pulse_source = random.Random(2000)
    steps = []
    pulses = [0] * len(clocks)
    bits = [0] * args.chains
    while any(pulses[j] < needed[j] for j in range(len(clocks))):
        if len(clocks) == 1:
            mask = [1]
        else:
            mask = [int(pulse_source.random() < PULSE_SHARE) for j in range(len(clocks))]
        bits = [bits[c] ^ int(sources[c].random() < TOGGLE_SHARE) for c in range(args.chains)]
        steps.append((mask, bits))
        pulses = [pulses[j] + mask[j] for j in range(len(clocks))]
    lines = []
    for mask, bits in steps:
        text = "".join(str(mask[j]) for j in reversed(range(len(clocks))))
        text += "".join(str(bits[c]) for c in reversed(range(args.chains)))
        lines.append(text + "\n")
    (work / "steps.txt").write_text("".join(lines))

    # Bits that enter each chain, and the edges of its clock after each step
    shifted = []
    for c in range(args.chains):
        entered = []
        counts = []
        for mask, bits in steps:
            if mask[clock_of[c]]:
                entered.append(bits[c])
            counts.append(len(entered))
        shifted.append((entered, counts))

    # Shift
    bench = work / "scan_flush_tb.v"
    bench.write_text(bench_text(top, args, clocks, len(steps)))
    run(["iverilog", "-g2012", "-o", str(work / "flush.vvp"), "-s", "scan_flush_tb", str(bench)]
        + sim_netlists + [str(stub_file)] + args.model + kit_copies, work / "compile.log", 1200)
    log = work / "simulate.log"
    run(["vvp", "-n", "flush.vvp"], log, args.timeout, cwd=work)
    outputs = []
    for line in log.read_text().splitlines():
        if line.startswith("OUT "):
            outputs.append(line[4:][::-1])
    if len(outputs) != len(steps):
        stop(f"simulation gave {len(outputs)} of {len(steps)} steps, see {log}")

    # Outputs against the inputs
    print(f"{'chain':<7}{'clock':<12}{'flops':>7}  {'inversion':<11}{'result'}")
    for c, chain in enumerate(chains):
        clock = clocks[clock_of[c]]
        if chain is None:
            lag = find_lag(c, shifted[c], outputs)
            if lag is None:
                fail(f"chain {c}: the output follows the input at no length")
            else:
                fail(f"chain {c}: the output follows the input after {lag[0]} shifts")
            print(f"{c:<7}{clock:<12}{'-':>7}  {'-':<11}broken")
            continue
        length, parity = chain
        errors = compare(c, length, parity, shifted[c], outputs)
        result = "pass" if not errors else f"{len(errors)} mismatches"
        print(f"{c:<7}{clock:<12}{length:>7}  {('odd' if parity else 'even'):<11}{result}")
        if errors:
            k, expected, seen = errors[0]
            fail(f"chain {c}: step {k + 1} gave {seen}, expected {expected}")
    edges = ", ".join(f"{clocks[j]} {pulses[j]} edges" for j in range(len(clocks)))
    print(f"{flop_count} scan flops, {len(steps)} steps of {2 * HALF_PERIOD_NS} ns: {edges}")

    if failures:
        print("SCAN FLUSH FAIL")
        sys.exit(1)
    print("SCAN FLUSH PASS")


if __name__ == "__main__":
    main()
