.. ------------------------------------------------------------------------------------------------
.. interface.rst: Turin-TAD behaviour at ports and registers
.. ------------------------------------------------------------------------------------------------

==============================
Turin-TAD Interface Definition
==============================

Turin-TAD marks the LLRs of a dual-actuator TDMR read channel during thermal asperities (TA) and
dropouts (DO). This document states what is seen at the ports of ``tad_top`` and of the reader
partition ``tad_part``, and at every register, with the exact cycle timing. A bench or a reference
model can be written from it alone. Constants in ``CamelCase`` are those of ``tad_pkg``.

1. Conventions
==============

1.1 Clocks, cycles and resets
-----------------------------

All datapath ports are sampled and driven on the rising edge of ``clk_i`` (``core_clk``). "Cycle
*t*" is the clock period in which a value is presented at a port. A value presented at an input in
cycle *t* is captured at the rising edge that ends cycle *t*. A latency of *n* means that an input
presented in cycle *t* affects an output first in cycle *t + n*.

``rst_ni`` is asynchronous and active low. Each clock domain of the top has its own reset
synchronizer with asynchronous assertion and synchronous release (two stages, then an output stage
that also clears at once on ``rst_ni``). A domain is in reset from the fall of ``rst_ni``, whether
or not its clock runs, and leaves reset on the third rising edge of its clock after ``rst_ni``
rises. The partitions receive the core-domain reset one cycle later through a register in the top,
and register it once more on entry. At the top, ``llr_out_valid_o`` is 0 from the first rising edge
of ``clk_i`` after ``rst_ni`` falls and ``rsmp_valid_o`` from the third, and neither is defined
before its edge. The bench must hold ``rst_ni`` low for at least 8 cycles of the slower running
clock, and must wait 4 ``core_clk`` cycles and 4 ``ring_clk`` cycles after ``rst_ni`` rises before
it presents traffic.

1.2 Number formats
------------------

Samples are 10-bit two's complement. In a 40-bit beat, sample *j* (0 to 3) occupies bits
``[10j+9:10j]``, and sample 0 is the earliest in time. The sample index of sample *j* of the beat
presented in cycle *t* is ``4t + j``. LLRs are 6-bit two's complement, four per beat in the same
order.

2. Reader partition ``tad_part``
================================

2.1 Ports
---------

The partition's ports are listed in the following table. Every port except the scan ports is
registered inside the partition.

================  =====  ==========  ==================================================
Port              Dir    Width       Description
================  =====  ==========  ==================================================
``clk_i``         in     1           core clock
``rst_ni``        in     1           synchronous reset, active low, already synchronized
``smp_i``         in     40          four equalized samples
``smp_valid_i``   in     1           ``smp_i`` holds samples
``rsmp_o``        out    40          four restored samples
``rsmp_valid_o``  out    1           ``rsmp_o`` holds samples
``evt_o``         out    8           ``evt_t``: TA and DO flags with severities
``fr_i``          in     1           fast-recovery command, a one-cycle pulse
``cfg_i``         in     PartCfgW    ``part_cfg_t``: static configuration
``scan_en_i``     in     1           scan shift enable
``scan_in_i``     in     4           scan chain inputs
``scan_out_o``    out    4           scan chain outputs
================  =====  ==========  ==================================================

From the second cycle after ``rst_ni`` is first low, ``rsmp_valid_o`` and every field of ``evt_o``
are 0 while the partition is in reset, and ``smp_i`` and ``fr_i`` are ignored. When ``rst_ni`` is
first high in cycle *P*, the first beat and the first ``fr_i`` pulse that are accepted are those
presented in cycle *P + 1*.

``cfg_i`` is captured every cycle, in reset too. Each field applies from a fixed beat, so that a
change in mid-traffic has an exact outcome. A field presented on ``cfg_i`` in cycle *t* first
applies to the beat presented on ``smp_i`` in cycle *t - k*, with *k* as listed in the following
table.

======================================  =====  ===================================================
Fields                                  *k*    Stage that uses them
======================================  =====  ===================================================
``coef_a``, ``coef_b``                  0      bank select, with the input register
``ta_en``, ``ta_win``                   0      TA beat sum
``ta_on``, ``ta_off``                   2      TA threshold and hysteresis
``ta_on`` (severity), ``ta_sev_shift``  3      TA severity
``do_en``, ``do_win``                   4      DO beat sum
``do_on``, ``do_off``                   6      DO threshold and hysteresis
``do_on`` (severity), ``do_sev_shift``  7      DO severity
``fr_len``                              -      loaded by the next ``fr_i`` pulse
``delay``                               -      section 2.4
======================================  =====  ===================================================

2.2 Baseline restoration filter
-------------------------------

The filter is an FIR of ``NumFirTaps`` taps over the sample sequence. For output sample *n*::

    acc(n) = sum over k in 0..NumFirTaps-1 of c_k * x(n - k)
    y(n)   = saturate_10( (acc(n) + 128) >> 8 )      (arithmetic shift)

``x(m)`` is the *m*-th valid input sample (samples of invalid beats are skipped, so a gap in
``smp_valid_i`` does not enter the filter history). Before the first valid samples after reset the
history holds zeros. Coefficients are 10-bit two's complement with 8 fraction bits, so 256 is a
gain of one. ``saturate_10`` clamps to -512..511.

Each beat is filtered with one coefficient bank for all four of its output samples: bank B
(``coef_b``) while the fast-recovery count is non-zero, else bank A (``coef_a``). The bank of a beat
is the bank-select register's value in the cycle in which that beat is in the input register, that
is, one cycle after the beat is presented on ``smp_i``.

Fast recovery: a pulse on ``fr_i`` in cycle *t* loads the count with the ``fr_len`` presented on
``cfg_i`` in cycle *t* at the end of cycle *t + 1*; the bank-select register shows bank B from cycle
*t + 2* on. The count decrements once per cycle, valid or not, and the bank returns to A when it
reaches zero, so bank B is selected for exactly ``fr_len`` cycles. A new pulse reloads the count.
``fr_len`` = 0 disables fast recovery.

2.3 Detectors
-------------

Both detectors compute one window sum per cycle over the latest *W* samples, where *W* is 8, 16, 32
or 64 for a window code of 0, 1, 2 or 3. The TA detector sums the raw input samples (signed, 16
bits). The DO detector sums the magnitudes of the restored samples (``|y|``, with ``|-512|`` = 512;
unsigned, 16 bits).

A window is *full* when its last *W*/4 beats were all valid. An invalid beat, reset, the detector's
enable being low, or a change of its window code empties the window and ends any open event. No
event can start until the window is full. After a change of the window code the window is empty
before the first beat that uses the new code, so that beat starts the new window.

========  ============================================  ============================================
Event     Starts (window full)                          Ends
========  ============================================  ============================================
TA        ``S >= ta_on`` (signed compare)               ``S < ta_off``, or the window empties
DO        ``E < do_on`` (unsigned compare)              ``E >= do_off``, or the window empties
========  ============================================  ============================================

The end test applies from the beat after the start, so an event lasts at least one cycle, and an
event that ends on a beat does not start again on that beat.

Severity is a 3-bit figure that is 0 outside an event. Within an event it follows the running peak
from the start of the event, the start cycle included::

    ta_sev = min(7, ((max S since start - ta_on)  mod 2^16) >> ta_sev_shift)
    do_sev = min(7, ((do_on - min E since start) mod 2^16) >> do_sev_shift)

The differences are taken modulo 2^16, so a threshold moved past the running peak or trough gives
a large difference and a severity of 7.

The flags are visible on ``evt_o`` at a fixed latency: the TA fields of ``evt_o`` in cycle *t*
reflect the window that ends with the beat presented on ``smp_i`` in cycle *t - TaEvtLat*
(``TaEvtLat`` = 5), and the DO fields reflect the beat presented in cycle *t - DoEvtLat*
(``DoEvtLat`` = 9).

2.4 Delay line and restored output
----------------------------------

The restored beat of the beat presented on ``smp_i`` in cycle *t* appears on ``rsmp_o`` in cycle
*t + D + PartLat*, where *D* is ``cfg_i.delay`` and ``PartLat`` = 7. Values of *D* below
``DelayMin`` (4) act as 4. ``rsmp_valid_o`` in that cycle equals ``smp_valid_i`` in cycle *t*; while
it is 0, ``rsmp_o`` is 0.

``rsmp_valid_o`` is held at 0 until the line has filled. When ``rst_ni`` is first high in cycle
*P*, it is 0 up to cycle *P + D + 7*, where *D* is the delay presented in cycle *P - 1*. When a new
value of ``cfg_i.delay`` is presented in cycle *C*, the output of cycle *C + 1* still comes from the
old line, and the output is held at 0 from cycle *C + 2* to cycle *C + D + 8*, where *D* is the new
delay taken as at least 4. Any change of the stored value restarts the fill, even between two
values below 4.

3. Top ``tad_top``
==================

3.1 Ports
---------

The top's ports are listed in the following table. Reader *r* uses bits ``[40r+39:40r]`` of the
sample buses and bit *r* of their valids. Actuator *a* serves readers 2a and 2a+1, and uses bits
``[24a+23:24a]`` of ``llr_in_i`` and ``[28a+27:28a]`` of ``llr_out_o``.

===================  =====  =====  ========  ===========================================
Port                 Dir    Width  Clock     Description
===================  =====  =====  ========  ===========================================
``clk_i``            in     1      -         core clock, 1.125 GHz
``clk_ring_i``       in     1      -         register ring clock, 200 MHz, asynchronous
``rst_ni``           in     1      -         asynchronous reset, active low
``smp_i``            in     160    core      samples of readers 0 to 3
``smp_valid_i``      in     4      core      one valid per reader
``rsmp_o``           out    160    core      restored samples to the 2D detector
``rsmp_valid_o``     out    4      core      one valid per reader
``llr_in_i``         in     48     core      LLRs from the 2D detector, per actuator
``llr_in_valid_i``   in     2      core      one valid per actuator
``llr_out_o``        out    56     core      marked LLRs to the LDPC decoder
``llr_out_valid_o``  out    2      core      one valid per actuator
``ring_data_i``      in     8      ring      register ring, incoming byte
``ring_frame_i``     in     1      ring      incoming byte belongs to a frame
``ring_data_o``      out    8      ring      register ring, outgoing byte
``ring_frame_o``     out    1      ring      outgoing byte belongs to a frame
``scan_en_i``        in     1      -         scan shift enable
``scan_in_i``        in     21     -         scan chain inputs
``scan_out_o``       out    21     -         scan chain outputs
===================  =====  =====  ========  ===========================================

In ``llr_out_o``, LLR *j* of actuator *a* occupies bits ``[28a+7j+6:28a+7j]`` as
``{erase, llr[5:0]}``.

3.2 Restored samples
--------------------

The top registers ``smp_i`` and ``smp_valid_i`` once before the partitions (``TopSmpLat`` = 1), so
at the top ``rsmp_o`` in cycle *t + 1 + D_r + PartLat* carries the beat presented on ``smp_i`` in
cycle *t*. ``rsmp_o`` leaves the partitions without a further register.

3.3 Aligned positions
---------------------

The top keeps a free-running 14-bit cycle count *N*, which is 0 in the first cycle after the core
domain leaves reset. The *aligned position* of a restored beat is the value of *N* in the cycle in
which it is on ``rsmp_o``. Because the delays *D_r* absorb the down-track offset, the beats of both
readers of an actuator that leave in one cycle share one position. All position arithmetic is
modulo 2^14; ``a`` lies in ``[s, e)`` when ``(a - s) mod 2^14 < (e - s) mod 2^14``.

The LLR beat presented on ``llr_in_i`` in cycle *t* has position ``N(t) - L``, where *L* is the
actuator's ``LLR_LAT`` register (the 2D detector's latency from ``rsmp_o`` to ``llr_in_i``).

3.4 Events and intervals
------------------------

The top captures ``evt_o`` of each partition every cycle. A rising TA or DO flag is an *onset*, a
falling one an *end*. An edge is *seen* in top cycle *n* when the top's capture register holds the
new value of the flag in cycle *n* and the old one in cycle *n - 1* (the partition presented it on
``evt_o`` in cycle *n - 1*). An onset seen in top cycle *n* has the position of the beat that caused
it::

    TA: p_on = N(n) + D_r + 1        DO: p_on = N(n) + D_r - 3

and an end likewise gives ``p_off``. The *interval* of an event covers positions
``[p_on - G, p_off + G)``, where *G* is the actuator's ``GUARD``. While the event is open, the
interval covers every position from its start on. Each actuator keeps the intervals in a queue with
``QueuePerReader`` (4) entries for each of its two readers. TA and DO events of a reader are
separate intervals.

*Pairing.* An interval is *paired* when the other reader of the actuator has an onset whose
``p_on`` lies within *T* (``PAIR_TOL``) of its own: ``|p_on - p_on'| <= T`` as a signed difference.
Both intervals are then paired. Onsets of either type count. Pairing is decided on onsets only, and
an event stays single however long it lasts.

*Severity.* The interval's severity is the event's severity (``ta_sev`` or ``do_sev``) as it stands
*P* (``SEV_WIN``) cycles after the onset is seen, or at the event's end if that comes first, that
is, the severity in the capture register in cycle *n + P*, *n* being the cycle in which the onset is
seen, or in the last cycle before the end. Later changes are ignored.

*Programming rule.* The verdicts are final before the first LLR of an interval reaches the marker
when ``H + L >= max(T, P) + G + DetLag`` (``DetLag`` = 8). Outside this rule the marked output is
not specified.

*Overflow.* When an onset arrives and all four entries of its reader are in use, the interval is
merged into that reader's newest entry; when a TA and a DO interval of a reader are allocated in one
cycle, the TA interval's entry is the newest. The entry is marked *forced erase*, becomes open
again, and stays open until neither event of that reader is active. Its end then moves to each end
position, plus *G*, of an event of that reader that ends while it is open and that does not lie
before its end, whichever entry the event belongs to; an earlier end leaves it unchanged. Its start
moves to the merged interval's start when that is earlier and no LLR of the entry has reached the
marker yet. A merge keeps the entry's type; the severity logged for a forced entry is not specified.
When a TA and a DO onset of one reader are seen in the same cycle and only one entry is free, the DO
interval takes it as forced erase and the TA onset is merged into it. A merged onset is compared
with the other reader's intervals present when it arrives, and with no later onset. An onset of the
other reader seen in the same cycle counts as present. Each merge sets the sticky overflow bit of
``PAIR_STATUS``. A merge for an onset seen in cycle *n* applies to the LLRs that leave from cycle
*n + 7* on; those that leave in cycles *n + 5* and *n + 6* take the entry's verdict from before or
after it. No LLR inside a detected event leaves unmarked.

*Entries and retirement.* Entries 0 to 3 belong to reader 2a and 4 to 7 to reader 2a+1. An onset
takes its reader's lowest-numbered free entry, and the DO onset takes the lower one when a TA and a
DO onset of a reader are seen in one cycle. An interval is retired, and logged, once it is closed
and every LLR position that it covers has passed the marker: it is freed in the first cycle *f*
with *N* mod 2 = *a* from *c - 3* on, where *c* is the cycle in which the even beat of the LLR word
that holds its last covered position leaves ``llr_out_o``, after every lower-numbered entry that is
ready. The reader's newest entry waits in cycle *n + 1* when an onset of its reader is seen in cycle
*n*. The interval leaves the count of ``PAIR_STATUS`` in the cycle after its entry is freed, and its
log entry is written in the cycle after that, cycle *f + 2*, so a read in either of those two cycles
finds it in neither.

*Fast recovery.* A TA onset on reader *r*, seen in top cycle *n*, sends a one-cycle pulse to the
partition's ``fr_i`` in cycle *n + 2*. Measured from the cycle in which the beat that started the
event is in the partition's input register to the first cycle in which its bank select shows bank B,
the loop takes 9 cycles; the budget is 11.

3.5 LLR buffer and marker
-------------------------

LLR beats of an actuator are delayed by exactly *H* + ``LlrLat`` cycles (*H* is ``LLR_HOLD``, even,
4 to 510; ``LlrLat`` = 5). The buffer packs the beats of cycles *2k* and *2k+1* (by *N*) into one
64-bit word: both beats, both valids and the position of the first. Words are written in even cycles
and read in odd cycles of a single-port 256x64 memory. ``llr_out_valid_o`` equals the beat's
``llr_in_valid_i``, and stays 0 until the buffer has filled: for *H* + ``LlrLat`` cycles after the
core domain leaves reset. When a write in access cycle *A* changes *H*, the output of cycle *A + 1*
follows the old hold and the output is 0 from cycle *A + 2* to cycle *A + H + 6*, with the new *H*.
Any change of *H* restarts the fill. While ``llr_out_valid_o`` is 0, ``llr_out_o`` is 0.

Each valid beat with position *p* is marked by the intervals of its actuator that cover *p*:

=============================================================  ==========================================
Intervals covering *p*                                         Output for each LLR *x* of the beat
=============================================================  ==========================================
none                                                           ``{0, x}``
any paired or forced-erase interval, or intervals of both       ``{1, 0}`` (erase)
readers
otherwise one or more single intervals of one reader           ``{0, mark(x, s)}`` with the smallest *s*
=============================================================  ==========================================

The scale *s* of a single interval is ``SCALE[{type, severity}]`` of its actuator (type 0 is TA, 1
is DO), 8 bits with 4 fraction bits. Each queue entry's scale register is refreshed in turn, one
entry of each reader per cycle, so a write of ``SCALE`` in access cycle *A* reaches the LLRs over
four cycles: which LLR takes the new value first depends on *N(A)* mod 4 and on the entry that holds
the interval. Every LLR that leaves from the ninth cycle after the access cycle on takes the new
value, none that leaves before the sixth, and each in between the old or the new one. The rescale is
symmetric in sign::

    mark(x, s) = sign(x) * min(31, (|x| * s + 8) >> 4),      with |-32| = 32

3.6 Event log
-------------

Each retired interval is written to a 32-entry circular log. ``LOG_HEAD`` gives the next slot to
be written and ``LOG_COUNT`` the number of entries written since the last clear (saturating at
65535). Actuator *a* writes at most one entry in a cycle with *N* mod 2 = *a*, its lowest-numbered
retired entry first. A clear sets ``LOG_HEAD`` and ``LOG_COUNT`` to 0 and the valid bit of every
entry to 0; the other fields keep their values. A clear and a new entry in the same cycle leave the
new entry in slot 0 with a count of 1.

A read of either word of an entry whose access (section 3.7) falls in the cycle in which that entry
is written returns the entry as it stood before the write: the valid bit and every field come from
before the write, and the new entry is returned from the next cycle on. A read of ``LOG_CTRL`` in
the cycle of a write likewise returns ``LOG_HEAD`` and ``LOG_COUNT`` from before the write.

3.7 Register ring
-----------------

The ring carries frames of 8 bytes, one byte per ``ring_clk`` cycle, with ``ring_frame_i`` high
for every byte of a frame. A byte with ``ring_frame_i`` low is idle. The node forwards every byte,
with its frame bit, after exactly ``RingNodeLat`` (10) ``ring_clk`` cycles, and changes only frames
addressed to it. A frame may follow byte 7 of the previous frame without an idle byte.

=====  ==================================================================
Byte   Content
=====  ==================================================================
0      ``{op[1:0], node[5:0]}``: op 01 read, 10 write, 00 none, 11 reserved
1      register address bits 15:8 (word address)
2      register address bits 7:0
3..6   data bits 31:24, 23:16, 15:8, 7:0
7      status
=====  ==================================================================

A frame is addressed to this node when ``node`` equals ``RingNodeId`` (1) and op is not 00. The
node performs the access only after byte 7 has arrived with its frame bit, and replaces the status
byte with ``RingStatOk`` (01) when the access was performed, ``RingStatError`` (02) for the
reserved op, an unmapped address or a core domain in reset, and ``RingStatBusy`` (04) when the
previous access has not finished; an access with error or busy status is not performed. For a
read, the node replaces bytes 3 to 6 with the register value (0 on error or busy). For a write or a
reserved op, bytes 1 to 6 leave unchanged. Other frames, and the bytes of idle cycles, leave
unchanged. A frame that is cut short (its frame bit falls before byte 7) is forwarded as it is and
performs no access.

Each access crosses into the core domain through one bridge (a request and an acknowledge through
two-stage synchronizers, with address and data held), where all registers live. The ring domain is
reset alone while ``clk_ring_i`` has not yet run three edges after ``rst_ni`` rises; it then
forwards nothing (``ring_frame_o`` = 0), and no access reaches the registers. The core domain is in
reset alone while ``clk_i`` has not; accesses then return ``RingStatError``, and they go on doing so
until the core domain's exit from reset has crossed into the ring domain, which takes up to three
``ring_clk`` cycles.

The core cycle in which the bridge performs an access is the access's *access cycle*. The request
is launched by the ``ring_clk`` edge that takes byte 7. When that edge does not coincide with a
rising edge of ``clk_i`` and the synchronizers resolve at the first edge, as in a simulation without
delays, the access cycle is the second core cycle after the one in which that ring edge falls.
When that edge coincides with a rising edge of ``clk_i``, the access cycle is the first or the
second core cycle after the one that this edge starts.

3.8 Registers
-------------

All registers are 32 bits wide, unused bits read 0, and addresses are word addresses. The fields
and their reset values are listed in the following table. *r* is the reader (0 to 3) and *a* the
actuator (0 or 1).

===================  ====================  ====  ===========================================  ===========
Name                 Address               Type  Fields                                       Reset
===================  ====================  ====  ===========================================  ===========
ID                   0x0000                RO    ``TadIdValue``                               0x54414401
COEF_A[r][k]         0x0100 + 0x20r + k    RW    [9:0] tap *k* of bank A, k < ``NumFirTaps``  256 (k=0), 0
COEF_B[r][k]         0x0108 + 0x20r + k    RW    [9:0] tap *k* of bank B                      256 (k=0), 0
FR_LEN[r]            0x0110 + 0x20r        RW    [7:0] fast-recovery length in beats          0
TA_CTRL[r]           0x0111 + 0x20r        RW    [0] en, [2:1] window code, [7:4] sev shift   0
TA_ON[r]             0x0112 + 0x20r        RW    [15:0] onset threshold, signed               0x7fff
TA_OFF[r]            0x0113 + 0x20r        RW    [15:0] end threshold, signed                 0x7fff
DO_CTRL[r]           0x0114 + 0x20r        RW    [0] en, [2:1] window code, [7:4] sev shift   0
DO_ON[r]             0x0115 + 0x20r        RW    [15:0] floor, unsigned                       0
DO_OFF[r]            0x0116 + 0x20r        RW    [15:0] end level, unsigned                   0
DELAY[r]             0x0117 + 0x20r        RW    [7:0] delay *D*; writes below 4 store 4      16
PAIR_TOL[a]          0x0200 + 0x20a        RW    [7:0] tolerance *T*                          8
SEV_WIN[a]           0x0201 + 0x20a        RW    [7:0] severity window *P*                    16
GUARD[a]             0x0202 + 0x20a        RW    [7:0] guard *G*                              0
LLR_HOLD[a]          0x0203 + 0x20a        RW    [8:0] hold *H*, even, minimum 4              64
LLR_LAT[a]           0x0204 + 0x20a        RW    [9:0] 2D detector latency *L*                16
PAIR_STATUS[a]       0x0205 + 0x20a        RW    [0] overflow, sticky, write 1 to clear;      0
                                                 [10:8] entries of reader 2a in use (RO);
                                                 [14:12] entries of reader 2a+1 in use (RO)
SCALE[a][i]          0x0210 + 0x20a + i    RW    [7:0] scale of table entry *i*               16
LOG_CTRL             0x0300                RW    write [0] = 1 clears the log;                0
                                                 read [4:0] LOG_HEAD, [31:16] LOG_COUNT
LOG_ENTRY[i] word 0  0x0340 + 2i           RO    [31] valid, [30:29] reader, [28] type,       0
                                                 [27] erase class, [26:24] severity,
                                                 [13:0] start position *p_on - G*
LOG_ENTRY[i] word 1  0x0341 + 2i           RO    [13:0] length ``(end - start) mod 2^14``     0
===================  ====================  ====  ===========================================  ===========

COEF addresses with *k* >= ``NumFirTaps`` are mapped, read 0 and ignore writes. A write to a
read-only register or field changes nothing and returns ``RingStatOk``. ``LLR_HOLD`` stores the
written value with bit 0 cleared, and at least 4. The erase class of
a log entry is 1 for a paired or forced-erase interval. When the overflow bit is set by hardware
in the cycle in which it is written with 1, it stays set. A register write takes effect in the
cycle after the bridge performs it, and reaches a partition's ``cfg_i`` one cycle later. A read
returns the register as it stands in the access cycle, with every field of the word from that one
cycle: a change that the hardware makes in the access cycle, such as a log write (section 3.6), is
returned by a read from the next cycle on.

3.9 Scan
--------

``scan_en_i`` = 1 shifts every scan chain by one bit per rising edge of the chain's clock. Chains
0 to 15 are the partitions' (chain 4r + c is chain *c* of reader *r*), 16 to 19 the top's core
chains and 20 its ring chain. The chains invert: a flop's scan output is its inverted state. In the
RTL the scan outputs of the top's own chains are tied to 0; they are stitched after placement.
