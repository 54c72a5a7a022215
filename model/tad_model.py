# ------------------------------------------------------------------------------------------------
# tad_model.py: cycle-exact reference model of Turin-TAD
# ------------------------------------------------------------------------------------------------

import re
from dataclasses import dataclass, field
from pathlib import Path

# ------------------------------------------------------------------------------------------------
# Package constants
# ------------------------------------------------------------------------------------------------

PKG_FILE = Path(__file__).resolve().parent.parent / "rtl" / "tad_pkg.sv"
PKG_NAMES = [
    "NumFirTaps", "CoefW", "PartLat", "TaEvtLat", "DoEvtLat", "TopSmpLat", "LlrLat", "DetLag",
    "DelayMin", "HoldMin", "QueuePerReader", "LogEntries", "PosW", "RingNodeLat", "WinSumW",
]


def read_package(path):
    """Read the integer constants of tad_pkg; a missing one is an error."""
    text = path.read_text()
    found = {}
    for name in PKG_NAMES:
        match = re.search(r"parameter\s+int\s+unsigned\s+" + name + r"\s*=\s*(\d+)\s*;", text)
        if match is None:
            raise RuntimeError(f"{path}: constant {name} not found")
        found[name] = int(match.group(1))
    match = re.search(r"TadIdValue\s*=\s*32'h([0-9a-fA-F_]+)\s*;", text)
    if match is None:
        raise RuntimeError(f"{path}: constant TadIdValue not found")
    found["TadIdValue"] = int(match.group(1).replace("_", ""), 16)
    return found


PKG = read_package(PKG_FILE)
NUM_TAPS = PKG["NumFirTaps"]
PART_LAT = PKG["PartLat"]
TA_EVT_LAT = PKG["TaEvtLat"]
DO_EVT_LAT = PKG["DoEvtLat"]
TOP_SMP_LAT = PKG["TopSmpLat"]
LLR_LAT = PKG["LlrLat"]
DET_LAG = PKG["DetLag"]
DELAY_MIN = PKG["DelayMin"]
HOLD_MIN = PKG["HoldMin"]
QUEUE_DEPTH = PKG["QueuePerReader"]
LOG_ENTRIES = PKG["LogEntries"]
POS_MOD = 1 << PKG["PosW"]
POS_HALF = POS_MOD >> 1
ID_VALUE = PKG["TadIdValue"]

# ------------------------------------------------------------------------------------------------
# Readings of the specification
# ------------------------------------------------------------------------------------------------
# Where the interface definition leaves a choice, the model takes the reading below. Each knob
# that moves a timing by a cycle or more is also listed in Variant, and the case generator
# rejects a case whose expected outputs change under any variant.
#
# R1  The partition is in reset in cycle c when rst_ni was low in cycle c - 1 (entry register).
#     Outputs in the first such cycle are not judged; a beat whose path spans a reset is lost.
# R2  Severity of an interval: the captured severity in top cycle n + P, or in the last captured
#     cycle of the event when it ends no later than n + P.
# R3  The marker stage sits LlrLat - 2 cycles before llr_out_o; an interval retires when it is
#     closed and the position at that stage has reached its end. No LLR of an entry has reached
#     the marker while the position at that stage lies before the entry's start.
# R4  A merged (forced) entry keeps the type and severity of its first event; the log records
#     those, erase class 1, its start and its end.
# R5  Core domain: N = 0 in the cycle that starts on the third rising edge after rst_ni rises;
#     the partitions accept the top's beats from N = 1 (four cycles after the rise).
# R6  The entries of an actuator's first reader are numbered 0 to 3 and those of its second
#     reader 4 to 7. A new interval takes the lowest free entry of its reader. When a DO and a TA
#     onset of one reader take two entries in one cycle, the DO interval takes the lower one and
#     the TA interval is the newest.
# R7  ta_on and do_on enter the threshold with k = 2 and 6, and the severity with k = 3 and 7
#     (section 2.1). The severity difference is taken modulo 2^16 before the shift (section
#     2.3), so a threshold moved past the running peak or trough gives a severity of 7.
# R8  A forced-erase entry, while it is open, takes the end of every event of its reader that
#     ends, whichever entry the event belongs to; its end is the latest of these plus G
#     (section 3.4). An end seen in the cycle of the merge that reopens the entry comes before
#     the merge.


@dataclass
class Variant:
    sev_offset: int = 0       # moves the severity sample of R2
    marker_offset: int = 0    # moves the marker stage of R3
    retire_lag: int = 0       # delays retirement (R3)
    retire_skew: int = 0      # delays retirement of actuator 1 alone (R3)


# ------------------------------------------------------------------------------------------------
# Number formats
# ------------------------------------------------------------------------------------------------

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def saturate(value, low, high):
    return max(low, min(high, value))


def pos_diff(a, b):
    """Signed difference a - b of two positions."""
    return to_signed(a - b, PKG["PosW"])


def pos_in(a, start, end):
    """a lies in [start, end) modulo the position range."""
    return (a - start) % POS_MOD < (end - start) % POS_MOD


def pack_samples(samples, bits):
    word = 0
    for j, value in enumerate(samples):
        word |= (value & ((1 << bits) - 1)) << (bits * j)
    return word


def mark(x, scale):
    """Symmetric rescale of one LLR."""
    magnitude = min(31, (abs(x) * scale + 8) >> 4)
    if x < 0:
        return -magnitude
    return magnitude


# ------------------------------------------------------------------------------------------------
# Partition configuration
# ------------------------------------------------------------------------------------------------

@dataclass
class PartCfg:
    coef_a: list = field(default_factory=lambda: [256] + [0] * (NUM_TAPS - 1))
    coef_b: list = field(default_factory=lambda: [256] + [0] * (NUM_TAPS - 1))
    fr_len: int = 0
    ta_en: int = 0
    ta_win: int = 0
    ta_sev_shift: int = 0
    ta_on: int = 0x7FFF
    ta_off: int = 0x7FFF
    do_en: int = 0
    do_win: int = 0
    do_sev_shift: int = 0
    do_on: int = 0
    do_off: int = 0
    delay: int = 16

    def pack(self):
        """part_cfg_t as one integer, first field in the most significant bits."""
        fields = []
        for bank in (self.coef_a, self.coef_b):
            word = 0
            for k in range(NUM_TAPS):
                word |= (bank[k] & 0x3FF) << (10 * k)
            fields.append((word, 10 * NUM_TAPS))
        fields += [
            (self.fr_len, 8), (self.ta_en, 1), (self.ta_win, 2), (self.ta_sev_shift, 4),
            (self.ta_on, 16), (self.ta_off, 16), (self.do_en, 1), (self.do_win, 2),
            (self.do_sev_shift, 4), (self.do_on, 16), (self.do_off, 16), (self.delay, 8),
        ]
        value = 0
        for item, bits in fields:
            value = (value << bits) | (item & ((1 << bits) - 1))
        return value


PART_CFG_W = 20 * NUM_TAPS + 8 + 39 + 39 + 8


def effective_delay(cfg):
    return max(DELAY_MIN, cfg.delay)


# ------------------------------------------------------------------------------------------------
# Detectors
# ------------------------------------------------------------------------------------------------

SEV_MOD = 1 << 16


def severity(excess, shift):
    """A peak on the wrong side of the onset threshold wraps to a large difference (R7)."""
    return min(7, (excess % SEV_MOD) >> shift)


class Detector:
    """Window sum with fullness, hysteresis and running-peak severity (TA or DO)."""

    def __init__(self, is_do):
        self.is_do = is_do
        self.win = None
        self.empty()

    def empty(self):
        self.sums = []
        self.active = False
        self.peak = 0

    def step(self, valid, beat_sum, en, win, on, off, shift, sev_on):
        """One beat; returns (flag, severity). on starts the event, sev_on sets the severity."""
        if win != self.win:
            self.empty()
            self.win = win
        if not valid or not en:
            self.empty()
            return 0, 0

        beats = (8 << win) // 4
        self.sums.append(beat_sum)
        if len(self.sums) < beats:
            return 0, 0
        self.sums = self.sums[-beats:]
        total = sum(self.sums)

        if self.is_do:
            return self.step_do(total, on, off, shift, sev_on)
        return self.step_ta(total, to_signed(on, 16), to_signed(off, 16), shift,
                            to_signed(sev_on, 16))

    def step_ta(self, total, on, off, shift, sev_on):
        if not self.active:
            if total >= on:
                self.active = True
                self.peak = total
        elif total < off:
            self.active = False
        else:
            self.peak = max(self.peak, total)
        if not self.active:
            return 0, 0
        return 1, severity(self.peak - sev_on, shift)

    def step_do(self, total, on, off, shift, sev_on):
        if not self.active:
            if total < on:
                self.active = True
                self.peak = total
        elif total >= off:
            self.active = False
        else:
            self.peak = min(self.peak, total)
        if not self.active:
            return 0, 0
        return 1, severity(sev_on - self.peak, shift)


# ------------------------------------------------------------------------------------------------
# Reader partition
# ------------------------------------------------------------------------------------------------

# Stage of each cfg_i field (Interface Definition, section 2.1): a field presented on cfg_i in
# cycle t first applies to the beat presented on smp_i in cycle t - k. fr_len and delay have no
# beat of their own and are read where the fast-recovery count and the delay line take them.
CFG_STAGE = {
    "coef_a":       0,
    "coef_b":       0,
    "ta_en":        0,
    "ta_win":       0,
    "ta_on":        2,
    "ta_off":       2,
    "ta_sev_shift": 3,
    "do_en":        4,
    "do_win":       4,
    "do_on":        6,
    "do_off":       6,
    "do_sev_shift": 7,
}

# ta_on and do_on enter the severity one beat after the threshold (R7)
SEV_ON_STAGE = {
    "ta_on": 3,
    "do_on": 7,
}
TA_STAGE = max([CFG_STAGE[name] for name in CFG_STAGE if name.startswith("ta_")]
               + [SEV_ON_STAGE["ta_on"]])
DO_STAGE = max([CFG_STAGE[name] for name in CFG_STAGE if name.startswith("do_")]
               + [SEV_ON_STAGE["do_on"]])


@dataclass
class BeatResult:
    valid: int
    restored: list
    beat_sum: int
    ta: tuple = None
    do: tuple = None


@dataclass
class PartOut:
    care: int
    rsmp_valid: int
    rsmp: list
    evt: int
    bank_b: int


def fir_output(history, bank):
    acc = sum(c * x for c, x in zip(bank, history))
    return saturate((acc + 128) >> 8, -512, 511)


class Partition:
    """tad_part at its ports, one step per clk_i cycle."""

    def __init__(self):
        self.cycle = 0
        self.rst_q = 0
        self.reset_prev = True
        self.cfg_seen = {}
        self.in_reg = (0, [0, 0, 0, 0])
        self.fr_q = 0
        self.count = 0
        self.history = [0] * NUM_TAPS
        self.ta = Detector(False)
        self.do = Detector(True)
        self.results = {}
        self.last_reset = -1
        self.delay_prev = None
        self.hold_from = -1
        self.hold_until = -1

    # Configuration presented on cfg_i in a cycle; equal values share one copy
    def capture_cfg(self, cfg_in):
        last = self.cfg_seen.get(self.cycle - 1)
        if last is None or last != cfg_in:
            last = PartCfg(**{name: list(value) if isinstance(value, list) else value
                              for name, value in vars(cfg_in).items()})
        self.cfg_seen[self.cycle] = last
        self.cfg_seen.pop(self.cycle - 300, None)

    # A field as it applies to a beat
    def field(self, beat, name):
        return getattr(self.cfg_seen[beat + CFG_STAGE[name]], name)

    # An onset threshold as the severity stage uses it for a beat
    def severity_on(self, beat, name):
        return getattr(self.cfg_seen[beat + SEV_ON_STAGE[name]], name)

    # Baseline restoration of one beat
    def restore(self, beat, samples, bank_b):
        bank = self.field(beat, "coef_b") if bank_b else self.field(beat, "coef_a")
        bank = [to_signed(c, 10) for c in bank]
        restored = []
        for x in samples:
            self.history = [x] + self.history[:-1]
            restored.append(fir_output(self.history, bank))
        return restored

    # Filter of the beat in the input register
    def process_beat(self):
        beat = self.cycle - 1
        valid, samples = self.in_reg
        bank_b = int(self.count != 0)
        restored = [0, 0, 0, 0]
        if valid:
            restored = self.restore(beat, samples, bank_b)
        self.results[beat] = BeatResult(valid, restored, sum(samples))

    # Detectors of a beat, once every field that they use for it has been presented
    def detect(self):
        res = self.result_of(self.cycle - TA_STAGE)
        if res is not None:
            beat = self.cycle - TA_STAGE
            fields = [self.field(beat, name) for name in
                      ("ta_en", "ta_win", "ta_on", "ta_off", "ta_sev_shift")]
            res.ta = self.ta.step(res.valid, res.beat_sum, *fields,
                                  self.severity_on(beat, "ta_on"))
        res = self.result_of(self.cycle - DO_STAGE)
        if res is not None:
            beat = self.cycle - DO_STAGE
            envelope = sum(abs(y) for y in res.restored)
            fields = [self.field(beat, name) for name in
                      ("do_en", "do_win", "do_on", "do_off", "do_sev_shift")]
            res.do = self.do.step(res.valid, envelope, *fields,
                                  self.severity_on(beat, "do_on"))

    def clear(self):
        self.history = [0] * NUM_TAPS
        self.ta.empty()
        self.do.empty()

    # Result of a beat unless a reset fell on its path
    def result_of(self, beat):
        if beat <= self.last_reset or beat not in self.results:
            return None
        return self.results[beat]

    def outputs(self, delay, in_reset):
        t = self.cycle
        care = int(not (in_reset and not self.reset_prev))

        rsmp_valid = 0
        rsmp = [0, 0, 0, 0]
        res = self.result_of(t - delay - PART_LAT)
        held = self.hold_from <= t <= self.hold_until
        if res is not None and res.valid and not held:
            rsmp_valid = 1
            rsmp = res.restored

        evt = 0
        res = self.result_of(t - TA_EVT_LAT)
        if res is not None:
            evt |= (res.ta[0] << 7) | (res.ta[1] << 4)
        res = self.result_of(t - DO_EVT_LAT)
        if res is not None:
            evt |= (res.do[0] << 3) | res.do[1]
        return care, rsmp_valid, rsmp, evt

    def step(self, rst_n, valid, samples, fr, cfg_in):
        """One cycle: inputs presented in this cycle, outputs shown in it."""
        in_reset = not self.rst_q
        self.capture_cfg(cfg_in)
        cfg = self.cfg_seen.get(self.cycle - 1, self.cfg_seen[self.cycle])

        # A new stored delay: this cycle's output still comes from the old line, then the output
        # is held at 0 while the line fills (Interface Definition, section 2.4)
        delay = effective_delay(cfg)
        out_delay = delay
        changed = self.delay_prev is not None and cfg.delay != self.delay_prev
        if changed:
            out_delay = max(DELAY_MIN, self.delay_prev)
        care, rsmp_valid, rsmp, evt = self.outputs(out_delay, in_reset)
        if changed and not in_reset:
            self.hold_from = self.cycle + 1
            self.hold_until = self.cycle + delay + PART_LAT
        self.delay_prev = cfg.delay

        bank_b = int(self.count != 0)
        if in_reset:
            self.clear()
            self.last_reset = self.cycle
        else:
            self.process_beat()
            self.detect()

        # Fast-recovery count
        if in_reset:
            self.count = 0
        elif self.fr_q:
            self.count = cfg.fr_len
        else:
            self.count = max(0, self.count - 1)

        # Input registers
        self.fr_q = int(fr and not in_reset)
        if in_reset:
            self.in_reg = (0, [0, 0, 0, 0])
        else:
            self.in_reg = (valid, list(samples))
        self.results.pop(self.cycle - 300, None)
        self.reset_prev = in_reset
        self.rst_q = rst_n
        self.cycle += 1
        return PartOut(care, rsmp_valid, rsmp, evt, bank_b)


# ------------------------------------------------------------------------------------------------
# Register map
# ------------------------------------------------------------------------------------------------

STAT_OK = 0x01
STAT_ERROR = 0x02


class Registers:
    """Core-domain registers of tad_top, at the level of whole accesses."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.part = [PartCfg() for _ in range(4)]
        self.pair_tol = [8, 8]
        self.sev_win = [16, 16]
        self.guard = [0, 0]
        self.hold = [64, 64]
        self.llr_lat = [16, 16]
        self.overflow = [0, 0]
        self.in_use = [[0, 0], [0, 0]]
        self.scale = [[16] * 16 for _ in range(2)]
        self.log = [None] * LOG_ENTRIES
        self.log_head = 0
        self.log_count = 0

    # Reader block fields, offset within 0x20 stride
    def read_reader(self, r, offset):
        cfg = self.part[r]
        if offset < 0x08:
            return cfg.coef_a[offset] & 0x3FF if offset < NUM_TAPS else 0
        if offset < 0x10:
            k = offset - 0x08
            return cfg.coef_b[k] & 0x3FF if k < NUM_TAPS else 0
        table = {
            0x10: cfg.fr_len,
            0x11: cfg.ta_en | (cfg.ta_win << 1) | (cfg.ta_sev_shift << 4),
            0x12: cfg.ta_on,
            0x13: cfg.ta_off,
            0x14: cfg.do_en | (cfg.do_win << 1) | (cfg.do_sev_shift << 4),
            0x15: cfg.do_on,
            0x16: cfg.do_off,
            0x17: cfg.delay,
        }
        return table.get(offset)

    def write_reader(self, r, offset, data):
        cfg = self.part[r]
        if offset < 0x08:
            if offset < NUM_TAPS:
                cfg.coef_a[offset] = data & 0x3FF
            return True
        if offset < 0x10:
            k = offset - 0x08
            if k < NUM_TAPS:
                cfg.coef_b[k] = data & 0x3FF
            return True
        if offset == 0x10:
            cfg.fr_len = data & 0xFF
        elif offset == 0x11:
            cfg.ta_en = data & 1
            cfg.ta_win = (data >> 1) & 3
            cfg.ta_sev_shift = (data >> 4) & 0xF
        elif offset == 0x12:
            cfg.ta_on = data & 0xFFFF
        elif offset == 0x13:
            cfg.ta_off = data & 0xFFFF
        elif offset == 0x14:
            cfg.do_en = data & 1
            cfg.do_win = (data >> 1) & 3
            cfg.do_sev_shift = (data >> 4) & 0xF
        elif offset == 0x15:
            cfg.do_on = data & 0xFFFF
        elif offset == 0x16:
            cfg.do_off = data & 0xFFFF
        elif offset == 0x17:
            cfg.delay = max(DELAY_MIN, data & 0xFF)
        else:
            return False
        return True

    def read_actuator(self, a, offset):
        if 0x10 <= offset < 0x20:
            return self.scale[a][offset - 0x10]
        table = {
            0x0: self.pair_tol[a],
            0x1: self.sev_win[a],
            0x2: self.guard[a],
            0x3: self.hold[a],
            0x4: self.llr_lat[a],
            0x5: self.overflow[a] | (self.in_use[a][0] << 8) | (self.in_use[a][1] << 12),
        }
        return table.get(offset)

    def write_actuator(self, a, offset, data):
        if 0x10 <= offset < 0x20:
            self.scale[a][offset - 0x10] = data & 0xFF
        elif offset == 0x0:
            self.pair_tol[a] = data & 0xFF
        elif offset == 0x1:
            self.sev_win[a] = data & 0xFF
        elif offset == 0x2:
            self.guard[a] = data & 0xFF
        elif offset == 0x3:
            self.hold[a] = max(HOLD_MIN, data & 0x1FE)
        elif offset == 0x4:
            self.llr_lat[a] = data & 0x3FF
        elif offset == 0x5:
            if data & 1:
                self.overflow[a] = 0
        else:
            return False
        return True

    def read_log(self, offset):
        slot = offset >> 1
        entry = self.log[slot]
        if entry is None:
            return 0
        if offset & 1:
            return entry["length"]
        return ((entry["valid"] << 31) | (entry["reader"] << 29) | (entry["type"] << 28)
                | (entry["erase"] << 27) | (entry["sev"] << 24) | entry["start"])

    def read(self, addr):
        """(status, data) of a read."""
        value = None
        if addr == 0x0000:
            value = ID_VALUE
        elif 0x0100 <= addr < 0x0180 and (addr & 0x1F) < 0x18:
            value = self.read_reader((addr - 0x100) >> 5, addr & 0x1F)
        elif 0x0200 <= addr < 0x0240 and (addr & 0x1F) not in range(6, 0x10):
            value = self.read_actuator((addr - 0x200) >> 5, addr & 0x1F)
        elif addr == 0x0300:
            value = self.log_head | (self.log_count << 16)
        elif 0x0340 <= addr < 0x0340 + 2 * LOG_ENTRIES:
            value = self.read_log(addr - 0x340)
        if value is None:
            return STAT_ERROR, 0
        return STAT_OK, value

    def write(self, addr, data):
        """Status of a write."""
        done = False
        if addr == 0x0000:
            done = True
        elif 0x0100 <= addr < 0x0180 and (addr & 0x1F) < 0x18:
            done = self.write_reader((addr - 0x100) >> 5, addr & 0x1F, data)
        elif 0x0200 <= addr < 0x0240 and (addr & 0x1F) not in range(6, 0x10):
            done = self.write_actuator((addr - 0x200) >> 5, addr & 0x1F, data)
        elif addr == 0x0300:
            if data & 1:
                self.clear_log()
            done = True
        elif 0x0340 <= addr < 0x0340 + 2 * LOG_ENTRIES:
            done = True
        return STAT_OK if done else STAT_ERROR

    # A clear drops the valid bits and keeps the other fields
    def clear_log(self):
        for slot, entry in enumerate(self.log):
            if entry is not None:
                self.log[slot] = {**entry, "valid": 0}
        self.log_head = 0
        self.log_count = 0

    def add_log(self, entry):
        self.log[self.log_head] = {**entry, "valid": 1}
        self.log_head = (self.log_head + 1) % LOG_ENTRIES
        self.log_count = min(0xFFFF, self.log_count + 1)


# ------------------------------------------------------------------------------------------------
# Pair decision and marker of one actuator
# ------------------------------------------------------------------------------------------------

def event_position(n, delay, kind):
    """Aligned position of the beat behind a flag change seen in top cycle n."""
    offset = 1 if kind == 0 else -3
    return (n + delay + offset) % POS_MOD


@dataclass
class Interval:
    reader: int              # 0 or 1 within the actuator
    slot: int                # entry number within the reader's queue
    kind: int                # 0 TA, 1 DO
    start: int
    onset_cycle: int
    p_on: int
    end: int = None
    open: bool = True
    paired: bool = False
    forced: bool = False
    sev: int = None
    retired: bool = False
    started: bool = False
    pending: set = field(default_factory=set)


class Actuator:
    """Intervals, queue, pairing, severity, retirement and marking of one actuator."""

    def __init__(self, index, regs, variant, log_sink):
        self.index = index
        self.regs = regs
        self.variant = variant
        self.log_sink = log_sink
        self.entries = [[], []]
        self.newest = [None, None]
        self.sev_pending = []

    def delay_of(self, local):
        return effective_delay(self.regs.part[2 * self.index + local])

    # Position of the beat that raised or dropped a flag seen in cycle n
    def event_pos(self, n, local, kind):
        return event_position(n, self.delay_of(local), kind)

    def free_slots(self, local):
        used = {e.slot for e in self.entries[local]}
        return [k for k in range(QUEUE_DEPTH) if k not in used]

    def allocate(self, n, local, kind, slot, forced=False):
        p_on = self.event_pos(n, local, kind)
        start = (p_on - self.regs.guard[self.index]) % POS_MOD
        entry = Interval(local, slot, kind, start, n, p_on, forced=forced, pending={kind})
        self.entries[local].append(entry)
        self.newest[local] = entry
        self.sev_pending.append((entry, kind))
        return entry

    # Overflow: the onset joins the reader's newest entry
    def merge(self, n, local, kind, entry):
        p_on = self.event_pos(n, local, kind)
        start = (p_on - self.regs.guard[self.index]) % POS_MOD
        entry.forced = True
        entry.open = True
        entry.retired = False
        entry.pending.add(kind)
        if pos_diff(start, entry.start) < 0 and not entry.started:
            entry.start = start
        self.regs.overflow[self.index] = 1

    # An event's end closes its own entry, and an open forced entry of the reader takes it too (R8)
    def ends(self, n, local, falls, flags_now):
        guard = self.regs.guard[self.index]
        for kind in falls:
            p_end = (self.event_pos(n, local, kind) + guard) % POS_MOD
            for entry in self.entries[local]:
                own = kind in entry.pending
                if not own and not (entry.forced and entry.open):
                    continue
                entry.pending.discard(kind)
                if entry.end is None or pos_diff(p_end, entry.end) > 0:
                    entry.end = p_end
                if not entry.forced:
                    entry.open = False
        for entry in self.entries[local]:
            if entry.forced and entry.open and not flags_now[0] and not flags_now[1]:
                entry.open = False

    # Onsets of one reader seen together; a DO onset takes an entry before a TA onset
    def onsets(self, n, local, rises):
        arrived = []
        for kind in sorted(rises, reverse=True):
            free = self.free_slots(local)
            if free:
                only_one = len(free) == 1 and len(rises) == 2 and kind == 1
                entry = self.allocate(n, local, kind, free[0], forced=only_one)
                if only_one:
                    self.regs.overflow[self.index] = 1
            else:
                entry = self.newest[local]
                self.merge(n, local, kind, entry)
            arrived.append((self.event_pos(n, local, kind), entry))
        return arrived

    # Each onset against the other reader's intervals present when it arrives
    def pair(self, arrived):
        tol = self.regs.pair_tol[self.index]
        for local in (0, 1):
            for p_on, entry in arrived[local]:
                for other in self.entries[1 - local]:
                    if abs(pos_diff(p_on, other.p_on)) <= tol:
                        entry.paired = True
                        other.paired = True

    # Severity sample P cycles after the onset, or the last one before the end
    def latch_severity(self, n, evt_cap, evt_prev):
        keep = []
        window = self.regs.sev_win[self.index] + self.variant.sev_offset
        for entry, kind in self.sev_pending:
            now = evt_cap[entry.reader]
            prev = evt_prev[entry.reader]
            flag_now, sev_now = (now >> 7 & 1, now >> 4 & 7) if kind == 0 else (now >> 3 & 1, now & 7)
            flag_prev, sev_prev = (prev >> 7 & 1, prev >> 4 & 7) if kind == 0 else (prev >> 3 & 1, prev & 7)
            if not flag_now:
                entry.sev = sev_prev
            elif n - entry.onset_cycle >= window:
                entry.sev = sev_now
            else:
                keep.append((entry, kind))
        self.sev_pending = keep

    def events(self, n, evt_cap, evt_prev):
        """Onsets and ends seen in top cycle n; evt_cap holds the captured evt_t of both readers."""
        arrived = [[], []]
        for local in (0, 1):
            now = evt_cap[local]
            prev = evt_prev[local]
            flags_now = (now >> 7 & 1, now >> 3 & 1)
            flags_prev = (prev >> 7 & 1, prev >> 3 & 1)
            rises = [kind for kind in (0, 1) if flags_now[kind] and not flags_prev[kind]]
            falls = [kind for kind in (0, 1) if flags_prev[kind] and not flags_now[kind]]
            self.ends(n, local, falls, flags_now)
            arrived[local] = self.onsets(n, local, rises)
        self.pair(arrived)
        self.latch_severity(n, evt_cap, evt_prev)

    def covering(self, pos):
        found = []
        for local in (0, 1):
            for entry in self.entries[local]:
                if entry.retired:
                    continue
                if entry.open:
                    if (pos - entry.start) % POS_MOD < POS_HALF:
                        found.append(entry)
                elif pos_in(pos, entry.start, entry.end):
                    found.append(entry)
        return found

    def mark_beat(self, llrs, pos):
        """(erase flags, values) of one valid beat at position pos."""
        cover = self.covering(pos)
        if not cover:
            return [0] * 4, list(llrs), None
        readers = {e.reader for e in cover}
        if any(e.paired or e.forced for e in cover) or len(readers) == 2:
            return [1] * 4, [0] * 4, "erase"
        scales = []
        for e in cover:
            if e.sev is None:
                raise AssertionError(f"severity not final at position {pos}: programming rule")
            scales.append(self.regs.scale[self.index][(e.kind << 3) | e.sev])
        scale = min(scales)
        return [0] * 4, [mark(x, scale) for x in llrs], "scale"

    # Closed intervals behind the marker retire; one is logged in every other cycle
    def retire(self, n, marker_pos):
        for local in (0, 1):
            for entry in self.entries[local]:
                if (marker_pos - entry.start) % POS_MOD < POS_HALF:
                    entry.started = True
                if entry.retired or entry.open:
                    continue
                if (marker_pos - entry.end) % POS_MOD < POS_HALF:
                    entry.retired = True
        if n % 2 != self.index:
            return
        waiting = [e for local in (0, 1) for e in self.entries[local] if e.retired]
        if not waiting:
            return
        entry = min(waiting, key=lambda e: QUEUE_DEPTH * e.reader + e.slot)
        self.entries[entry.reader].remove(entry)
        if self.newest[entry.reader] is entry:
            self.newest[entry.reader] = None
        self.log_sink(n, self.index, entry)

    def in_use(self):
        return [len(self.entries[0]), len(self.entries[1])]


# ------------------------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------------------------

@dataclass
class TopIn:
    smp: list                # four lists of four samples
    smp_valid: list          # four bits
    llr: list                # two lists of four LLRs
    llr_valid: list          # two bits


@dataclass
class TopOut:
    rsmp: list
    rsmp_valid: list
    llr_out: list            # two lists of four (erase, value)
    llr_valid: list
    llr_pos: list            # position of each output beat
    bank_b: list             # per reader: bank select in the partition this cycle


def idle_input():
    return TopIn([[0] * 4 for _ in range(4)], [0] * 4, [[0] * 4 for _ in range(2)], [0, 0])


class Top:
    """tad_top at its core-domain ports; cycle 0 is the first with N = 0 (R5)."""

    def __init__(self, regs, variant=None, part_cache=None):
        self.regs = regs
        self.variant = variant or Variant()
        self.parts = [Partition() for _ in range(4)]
        self.part_cache = part_cache
        self.part_outs = []
        self.cycle = 0
        self.staged = idle_input()
        self.evt_cap = [0] * 4
        self.evt_prev = [0] * 4
        self.fr_due = {}
        self.llr_line = {}
        self.retired = []
        self.onsets = []
        self.evt_history = [[] for _ in range(4)]
        self.actuators = [Actuator(a, regs, self.variant, self.log_retired) for a in range(2)]

    def log_retired(self, n, a, entry):
        record = {
            "cycle": n,
            "reader": 2 * a + entry.reader,
            "type": entry.kind,
            "erase": int(entry.paired or entry.forced),
            "sev": entry.sev if entry.sev is not None else 0,
            "start": entry.start,
            "length": (entry.end - entry.start) % POS_MOD,
        }
        self.retired.append(record)
        self.regs.add_log(record)

    # Partitions behind the staging register and the reset register
    def step_partitions(self, k):
        if self.part_cache is not None:
            return self.part_cache[k]
        rst_part = int(k >= 1)
        outs = []
        for r in range(4):
            fr = self.fr_due.pop((r, k), 0)
            outs.append(self.parts[r].step(rst_part, self.staged.smp_valid[r],
                                           self.staged.smp[r], fr, self.regs.part[r]))
        return outs

    # Onsets, ends, fast recovery and severity on the captured flags
    def step_pairs(self, k):
        for r in range(4):
            self.evt_history[r].append(self.evt_cap[r])
            if self.evt_cap[r] >> 7 & 1 and not self.evt_prev[r] >> 7 & 1:
                self.fr_due[(r, k + 2)] = 1
                self.onsets.append((r, k))
        for a in range(2):
            cap = self.evt_cap[2 * a:2 * a + 2]
            prev = self.evt_prev[2 * a:2 * a + 2]
            self.actuators[a].events(k, cap, prev)

    # LLR buffer, marker and retirement of one actuator
    def step_llr(self, k, a, inp):
        regs = self.regs
        hold = regs.hold[a]
        lat = regs.llr_lat[a]
        self.llr_line[k] = self.llr_line.get(k, {})
        self.llr_line[k][a] = [inp.llr_valid[a], list(inp.llr[a]), (k - lat) % POS_MOD, None, None]

        at_marker = k - hold - LLR_LAT + 2 - self.variant.marker_offset
        beat = self.llr_line.get(at_marker, {}).get(a)
        if beat is not None and beat[0]:
            beat[3], beat[4], _ = self.actuators[a].mark_beat(beat[1], beat[2])
        lag = self.variant.retire_lag + a * self.variant.retire_skew
        marker_pos = (at_marker - lat - lag) % POS_MOD
        self.actuators[a].retire(k, marker_pos)
        regs.in_use[a] = self.actuators[a].in_use()

        done = self.llr_line.get(k - hold - LLR_LAT, {}).get(a)
        if done is None or not done[0]:
            return 0, [(0, 0)] * 4, None
        return 1, list(zip(done[3], done[4])), done[2]

    def step(self, inp):
        k = self.cycle
        outs = self.step_partitions(k)
        self.part_outs.append(outs)
        self.step_pairs(k)

        llr_valid = []
        llr_out = []
        llr_pos = []
        for a in range(2):
            valid, values, pos = self.step_llr(k, a, inp)
            llr_valid.append(valid)
            llr_out.append(values)
            llr_pos.append(pos)
        self.llr_line.pop(k - 2 * 600, None)

        self.evt_prev = self.evt_cap
        self.evt_cap = [o.evt for o in outs]
        self.staged = inp
        self.cycle += 1
        return TopOut([o.rsmp for o in outs], [o.rsmp_valid for o in outs], llr_out, llr_valid,
                      llr_pos, [o.bank_b for o in outs])

    def event_spans(self, first=0, last=None):
        """Position spans [p_on, p_off) of every detected event, per actuator, of the events seen
        from cycle first to before cycle last. Positions repeat every POS_MOD cycles, so a span
        is only meaningful for the cycles that saw the event."""
        spans = [[], []]
        for r in range(4):
            delay = effective_delay(self.regs.part[r])
            for kind, bit in ((0, 7), (1, 3)):
                start = None
                onset = None
                for n, value in enumerate(self.evt_history[r]):
                    flag = value >> bit & 1
                    if flag and start is None:
                        start = event_position(n, delay, kind)
                        onset = n
                    if not flag and start is not None:
                        if onset >= first and (last is None or onset < last):
                            spans[r // 2].append((start, event_position(n, delay, kind)))
                        start = None
        return spans
