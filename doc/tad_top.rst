.. ------------------------------------------------------------------------------------------------
.. tad_top.rst: top level specification
.. ------------------------------------------------------------------------------------------------

===================================
Turin-TAD Top Level Specification
===================================

1. Overview
===========

The top ``tad_top`` holds the four reader partitions and the logic that joins them. It stages the
samples into the partitions, pairs the events of the two readers of each actuator, and marks the
actuator's LLRs on their way from the 2D detector to the LDPC decoder. An event seen on both readers
erases the LLRs that it covers, and an event seen on one reader rescales them from a 16-entry table.
The LLRs of each actuator wait in a single-port 256x64 SRAM long enough for every verdict to be
final. The top also keeps an event log and the register ring, whose node and bridge run on their
own clock.

The behaviour at the ports and registers, with exact cycle timing, is defined in the Turin-TAD
Interface Definition, section 3. The partition is described in the Turin-TAD Reader Partition
Specification.

2. Features
===========

- Staging register for the samples of all four readers and a free-running position counter.
- One pair unit per actuator, with fast-recovery commands, pairing at onset and a queue of
  ``QueuePerReader`` intervals for each reader.
- One LLR buffer per actuator, in a ``fakeram_256x64`` with writes in even and reads in odd cycles.
- Marker with erasure, symmetric rescaling and a 16-entry scale table per actuator.
- Event log of ``LogEntries`` retired intervals.
- Register ring node on ``ring_clk`` and one bridge into the core domain, where all registers live.
- One reset synchronizer per clock domain, full scan in 21 chains, and explicit clock gates.

3. Theory of Operation
======================

3.1 Data Flow
-------------

The data flow of the top is shown below for one actuator. The second actuator has its own pair
unit and LLR buffer, and shares the log, the register file and the ring.

.. code-block:: text

   smp_i --> staging --> partition 2a   --rsmp_o-------------------------------------> rsmp_o
             register    partition 2a+1 --rsmp_o-------------------------------------> rsmp_o
                            |   ^
                      evt_o |   | fr_i
                            v   |
                         +---------------+  intervals   +------------------------+
                         |  pair unit    |------------->|  LLR buffer and marker |--> llr_out_o
                         |  and queue    |              |  (fakeram_256x64)      |
                         +---------------+              +------------------------+
                            | retired                        ^
                            v                                |
                         +---------------+               llr_in_i
                         |  event log    |
                         +---------------+
                            ^
                            | register accesses
   ring_data_i --> ring node --> bridge --> register file --> cfg_i of the partitions

3.2 Clock Domains and Resets
----------------------------

The core domain runs on ``clk_i`` and holds the datapath, the pair units, the LLR buffers, the log
and all registers. The ring domain runs on ``clk_ring_i`` and holds the ring node and the ring side
of the bridge. Each domain has a ``prim_rst_sync`` with two synchronizing stages (asynchronous
assertion, synchronous release) and an output stage that drives the domain's synchronous reset. All
three are non-scan ``DFFASRHQNx1`` that clear at once on ``rst_ni``, so the domain is in reset from
the fall of ``rst_ni``, whether or not its clock runs, and leaves it on the third rising edge of its
clock after ``rst_ni`` rises. A further register in the core domain drives ``rst_ni`` of the
partitions. A second synchronizer of each domain without the output stage gives the core domain's
reset state to the ring side and the ring domain's to the gate of ``ring_frame_o``. Their flops
carry a keep attribute, so that synthesis does not merge them with the domains' synchronizers, and
each synchronizer stage drives only its own next stage.

3.3 Sample Staging and Positions
--------------------------------

The staging register captures ``smp_i`` and ``smp_valid_i`` every cycle and drives ``smp_i`` of the
partitions. The restored samples go from the partitions' output registers straight to ``rsmp_o``.
The position counter *N* runs freely in the core domain, and every aligned position of the
Turin-TAD Interface Definition, section 3.3, is derived from it.

3.4 Pair Unit
-------------

Each actuator has one pair unit, ``tad_pair``, for its readers 2a and 2a+1. Its capture register
takes both partitions' ``evt_o`` every cycle. A flag that is set in the capture register and was
clear in the cycle before is an onset, and the reverse is an end. The unit computes the position of
each onset and end from *N*, the reader's delay and the event type. A TA onset sends a fast-recovery
pulse to its own partition through the pair decision register and the fast-recovery register.

Each onset allocates an interval in the queue of its reader. The unit compares the onset with the
onsets held in the other reader's entries and marks both intervals paired when they lie within the
tolerance *T*. The entry follows the severity on ``evt_o`` until the severity window *P* has passed
or the event has ended, and is closed by the event's end.

3.5 Interval Queue
------------------

The queue of an actuator holds ``QueuePerReader`` entries for each of its two readers. An entry is
allocated at an onset, closed at the event's end and retired once the marker has passed its end.
When all entries of a reader are in use, a new onset of that reader is merged into the reader's
newest entry as the Turin-TAD Interface Definition, section 3.4, states.

3.6 LLR Buffer
--------------

Each actuator has one LLR buffer, ``tad_llrbuf``, with a ``fakeram_256x64`` behind the
``tad_ram_1p`` wrapper. The buffer packs the beats of the cycles *2k* and *2k+1* into one word,
writes it in an even cycle and reads it back in an odd cycle, so that each beat leaves exactly
*H* + ``LlrLat`` cycles after it arrived. The pipeline of an even beat is shown in the following
table, where *t* is the cycle in which the beat is on ``llr_in_i``. The odd beat of the pair follows
one cycle behind it from the beat select on.

===============  ==============================================================
Cycle            Stage
===============  ==============================================================
*t* + 1          slot register of the even beat
*t* + 2          word written with both beats and the position (even cycle)
*t* + *H* - 1    word read (odd cycle)
*t* + *H*        read data, loaded into the word register (even cycle)
*t* + *H* + 1    interval lookup for both positions of the word
*t* + *H* + 2    beat register and cover register, even beat selected
*t* + *H* + 3    raw and magnitude registers, verdict register (erase, scale)
*t* + *H* + 4    product register, ``(|x| * s + 8) >> 4``
*t* + *H* + 5    output register (marked LLRs on ``llr_out_o``)
===============  ==============================================================

A fill counter, loaded at reset and at each change of *H*, keeps ``llr_out_valid_o`` at 0 until the
buffer holds words written since then. The counter also hides the unknown contents of the SRAM
after power-up.

3.7 Marker
----------

The marker spans the pair unit and the LLR buffer. When a word has been read, the pair unit looks
up its position against every entry of the actuator's queue, once for both positions of the word.
In the next two cycles it reduces the cover of each beat to a verdict (erase, rescale with a scale
from the table, or no change) as the Turin-TAD Interface Definition, section 3.5, defines. The LLR
buffer applies the verdict to the four LLRs of the beat on their way into the output register.

3.8 Event Log
-------------

``tad_evlog`` keeps the last ``LogEntries`` retired intervals of both actuators in flip-flops, with
a head pointer and a saturating count. It takes at most one retired interval a cycle.

3.9 Register Ring and Bridge
----------------------------

``tad_ring_node`` delays every incoming byte and its frame bit by ``RingNodeLat`` cycles through a
shift register. When the last byte of a frame addressed to it arrives, it raises one register access
through ``tad_bridge``. The bridge hands the access to the core domain and returns its result in
time for the node to replace the data and status bytes on their way out.

3.10 Registers
--------------

``tad_regs`` holds every register of the Turin-TAD Interface Definition, section 3.8, in the core
domain. The per-reader registers are written one cycle after the access, from the address that
the bridge still holds and from write data registered in the access cycle, and drive ``cfg_i`` of
the partitions directly. They hold the inverted value, so that the partition pins take the
flip-flops' inverted outputs without an inverter. The per-actuator registers drive the pair units
and LLR buffers.

Each reader's words are read through a multiplexer of its own (``tad_rdmux``, ``u_rdmux`` in
``gen_reader[r]``), which selects the word by the address offset and masks the bits that no
register holds, and registers its result in the access cycle; in the next cycle the read data
selects among the four readers' results and the other registers' read value, registered in the
same cycle. Synthesis keeps
``tad_rdmux`` as a unit, so that its logic takes only that reader's registers: those registers
stand in the channel beside the partition copy that they configure, and only the 16-bit result
crosses into the centre band. (Mapped as one multiplexer over all readers, its first gates paired
registers of an east and a west reader and stood in the band, and every configuration bit crossed
a channel's mouth.)

4. Hardware Interfaces
======================

The ports of the top are listed in the Turin-TAD Interface Definition, section 3.1. The connections
of each partition ``u_part_r`` are listed in the following table, where *a* is the actuator of
reader *r*.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Partition port
     - Top signal
     - Register in the top
   * - ``clk_i``
     - clock tree tap of the partition
     - none
   * - ``rst_ni``
     - core-domain reset, registered
     - yes
   * - ``smp_i``, ``smp_valid_i``
     - ``smp_i[40r+39:40r]``, ``smp_valid_i[r]``
     - staging register
   * - ``rsmp_o``, ``rsmp_valid_o``
     - ``rsmp_o[40r+39:40r]``, ``rsmp_valid_o[r]``
     - none
   * - ``evt_o``
     - pair unit *a*
     - capture register
   * - ``fr_i``
     - pair unit *a*
     - fast-recovery register
   * - ``cfg_i``
     - per-reader registers of ``tad_regs``
     - per-reader registers
   * - ``scan_en_i``
     - ``scan_en_i``
     - none
   * - ``scan_in_i``, ``scan_out_o``
     - ``scan_in_i[4r+3:4r]``, ``scan_out_o[4r+3:4r]``
     - none

The top's own units are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Module
     - Instances
     - Function
   * - ``prim_rst_sync``
     - 4
     - reset synchronizers of the core and ring domains, the core domain's reset state for the
       ring node, and the ring domain's reset state for the gate of ``ring_frame_o``
   * - ``tad_part``
     - 4
     - reader partitions ``u_part_0`` to ``u_part_3``
   * - ``tad_pair``
     - 2
     - capture, onsets, fast recovery, pairing, interval queue
   * - ``tad_llrbuf``
     - 2
     - LLR buffer with ``tad_ram_1p`` and the marker
   * - ``tad_evlog``
     - 1
     - event log
   * - ``tad_ring_node``
     - 1
     - ring node on ``ring_clk``
   * - ``tad_bridge``
     - 1
     - request and acknowledge between the ring and core domains
   * - ``tad_regs``
     - 1
     - register file and ``cfg_i`` output registers
   * - ``tad_rdmux``
     - 4
     - read multiplexer of one reader's configuration words, inside ``tad_regs``

5. Design Details
=================

5.1 Interval Entry
------------------

Each queue entry holds the fields listed in the following table. Positions are 14 bits, and all
position arithmetic is modulo 2^14.

=============  =====  ==============================================================
Field          Width  Content
=============  =====  ==============================================================
``valid``      1      entry in use
``evt_type``   1      event type, 0 for TA and 1 for DO
``open``       1      the event has not ended
``paired``     1      the other reader had an onset within *T*
``forced``     1      forced erase after a merge
``started``    1      the marker has reached ``start``
``done``       1      closed, and the marker has passed ``stop``
``sev``        3      severity
``onset``      14     position of the onset
``start``      14     onset position minus *G*
``stop``       14     end position plus *G*, valid once closed
=============  =====  ==============================================================

Entries 0 to 3 of an actuator belong to reader 2a and entries 4 to 7 to reader 2a+1. A
newest-entry pointer per reader marks the entry that was allocated last. ``onset``, ``start`` and
``stop`` of each entry are three register groups, each behind its own clock gate, and change only
at allocation, at a merge and at an end. A scale register beside each entry holds
``SCALE[a][{evt_type, sev}]``, refreshed in turn for the entries of each reader.

The positions of an edge are formed in two register stages. One cycle ahead, the TA and DO
positions *N* + *D* + 1 and *N* + *D* - 3 are registered from *N* - 1. In the cycle of the edge,
the guard and the tolerance are added to them, so that the onset, start, end and pairing positions
of both types are registers when the edge is handled.

5.2 Pairing and Severity
------------------------

An onset of reader *x* is compared with the ``onset`` field of every valid entry of the other
reader, whatever its type. The test ``|p - onset| <= T`` is made as ``u = p + T - onset`` in
[0, 2*T*], and the DO onset of the same cycle, four positions lower, as *u* in [4, 2*T* + 4], so one
difference per entry serves both types. The comparison takes two stages: the first forms the low
ten bits of *u* and whether its high bits are zero, the second compares them with the bounds. If
any entry matches, the new entry and every matching entry are marked paired three cycles after the
onset is seen. Each pair of onsets is therefore found when the later of the two arrives. Under the
programming rule every entry is still in the queue at that time, because none retires before its
first LLR has passed the marker. An entry that leaves the queue during the comparison drops out.

Each reader has one severity tracker for each event type, with a counter and a pointer to the
entry that owns the open event. At allocation the counter is loaded with *P*. While it is non-zero
and the event is active, the owning entry's ``sev`` is loaded every cycle from the severity on the
captured ``evt_o`` and the counter counts down. When the event ends, the counter is cleared, so the
severity is frozen *P* cycles after the onset or at the end, whichever comes first. A reader has at
most one open event of each type, so one tracker per type serves its four entries.

An onset that is merged on overflow is compared with the other reader's entries when it arrives,
like any onset. It allocates no entry, however, so an onset of the other reader that arrives later
cannot pair with it.

5.3 Overflow
------------

When an onset finds all entries of its reader in use, the reader's newest entry is set to ``forced``
and ``open``, and stays open until neither flag of that reader is set in the capture register. While
it is open it takes every end of its reader whose position does not lie before its ``stop``, and an
earlier end leaves ``stop`` unchanged. The test is a tree of bit comparisons on the signed
difference. If the marker has not yet reached the entry's start and the merged onset starts earlier,
the entry's start moves to it. When a TA and a DO onset of one reader arrive together and only one
entry is free, the DO interval takes it as a forced entry. The sticky overflow bit of
``PAIR_STATUS`` is set in the cycle of each merge.

5.4 Marker Arithmetic
---------------------

The lookup tests, for every entry of the actuator and for both positions of the word, whether the
position lies in [``start``, ``stop``) by the rule of the Turin-TAD Interface Definition, section
3.3. An open entry covers every position from its start on. Its ``started`` bit is set by the first
lookup that it covers, and from then on the start compare is not needed, so an open event of any
length stays covered. A closed entry sets ``done`` once a lookup has reached its last position.

The verdict of a beat is erase when a covering entry is paired or forced, or when covering entries
belong to both readers. Otherwise the smallest scale among the covering entries is kept. The scales
of each reader's entries are compared one cycle ahead, and the selection takes them from a copy
registered in the same cycle as the comparison, so that the order and the scales agree in every
cycle. The magnitude (0 to 32) of each LLR is registered beside the LLR. The product stage reduces
the six partial products of the magnitude and the 8-bit scale and the rounding constant to two rows
with carry-save adders, adds them with a prefix adder and keeps ``(|x| * s + 8) >> 4``. The output
stage limits the result to 31, restores the sign and selects erase, rescale or the unchanged LLR.
The output register holds the inverted value, because the kit's flip-flops have only an inverted
output, so ``llr_out_o`` and ``llr_out_valid_o`` come from flip-flops without a gate.

5.5 LLR Buffer Word Format
--------------------------

The LLR buffer word is laid out as in the following table.

=========  ================================================================
Bits       Content
=========  ================================================================
[23:0]     LLR beat of the even cycle *2k*, in the order of ``llr_in_i``
[47:24]    LLR beat of the odd cycle *2k+1*
[48]       valid bit of the even beat
[49]       valid bit of the odd beat
[63:50]    position of the even beat
=========  ================================================================

A beat is placed by the parity of *N* in the cycle in which it arrives, so gaps and odd bursts keep
their own slots and positions. The position of the odd beat is the stored position plus one.

5.6 Event Log Order
-------------------

An entry with ``done`` set is retired into the log. Actuator 0 may retire an entry in cycles in
which *N* is even and actuator 1 in cycles in which it is odd. In its cycle, an actuator frees its
lowest-numbered entry with ``done`` set and holds its fields for one cycle. Its length is formed on
the way, and the record is written at ``LOG_HEAD`` two cycles after the entry was freed, again in a
cycle of the actuator's parity. An entry that waits keeps its place in the queue and in the entry
count of ``PAIR_STATUS`` until it is freed. Under the programming rule an entry always closes before
the marker reaches its end.

5.7 Ring Node and Bridge
------------------------

The bridge uses a two-phase handshake. The ring side toggles a request flag and holds the address,
the write data and the operation in registers. The request flag is a non-scan ``DFFASRHQNx1`` that
clears at once when the ring domain enters reset, so the core side never sees a request that the
ring side has not launched since its reset, even while ``clk_ring_i`` is stopped. The core side sees
the toggle through a ``prim_flop_2sync``, performs the access in one cycle, loads the read data in
the next (the register block registers it in the access cycle), holds it and then toggles an
acknowledge flag, which returns through another ``prim_flop_2sync``. The held registers are read in
the other domain only after the synchronized flag has changed, so the crossing is qualified.

The access is launched when byte 7 of the frame arrives, and byte 3 leaves the node
``RingNodeLat`` - 4 cycles later. The handshake takes about five ring cycles (estimate from two
synchronizer stages in each direction), so the result is ready before byte 3 leaves. A frame that
arrives while an access is still waiting for its acknowledge gets ``RingStatBusy``. A write to a
read-only register is performed as no change and returns ``RingStatOk``.

The ring side also receives the core domain's reset state through a ``prim_flop_2sync``, and answers
every access with ``RingStatError`` while it shows the core domain in reset. The ring side learns
that the core domain has left reset up to three ring cycles late, so an access in that time also
returns ``RingStatError``.

5.8 Resets per Domain
---------------------

``rst_ni`` resets both domains at once, because its assertion clears every stage of both
synchronizers without a clock: each domain is in reset from the fall of ``rst_ni``, and its
registers take their reset values at the edges of its own clock from the first rising edge after
that fall. Each domain leaves reset on the third rising edge of its own clock after ``rst_ni``
rises, so one domain is in reset alone while the other has already left it, for example when one
clock starts late. The behaviour in each case is summarized in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Domain in reset
     - Inside the domain
     - Seen from outside
   * - Core alone
     - From the first rising edge of ``clk_i`` after ``rst_ni`` falls, registers hold their reset
       values, the queues are empty, the log is clear, *N* is held, and the partitions are kept in
       reset (their registers take their reset values from the third edge)
     - ``llr_out_valid_o`` is 0 from the first rising edge of ``clk_i`` after ``rst_ni`` falls and
       ``rsmp_valid_o`` from the third, and neither is defined before its edge; the ring node
       forwards frames and answers accesses with ``RingStatError``
   * - Ring alone
     - The bridge's request flag is 0 from the fall of ``rst_ni``; the node and the rest of the
       ring side of the bridge hold their reset values from the first rising edge of
       ``clk_ring_i`` after it
     - ``ring_frame_o`` is 0, no access reaches the registers, and the datapath runs on its
       registers' current values
   * - Both
     - All of the above
     - ``ring_frame_o`` is 0, and ``rsmp_valid_o`` and ``llr_out_valid_o`` are 0 from the edges of
       ``clk_i`` given above

Because both sides of the bridge reset their flags to 0 (the request flag at the fall of
``rst_ni``, the core side's flags at the first rising edge of ``clk_i`` after it), a reset during
an access discards the access in both domains. A frame that is in the node at that time is lost.

5.9 Clock Gating
----------------

Clock gating uses explicit ``prim_clock_gating`` instances only, with the synchronous reset included
in each enable and ``scan_en_i`` as the test enable. The gated register groups are listed in the
following table.

==================================  ==========================================
Register group                      Enable besides reset
==================================  ==========================================
each register of ``tad_regs``       write access to that register
each event log entry                log write to that entry
``onset`` of each interval entry    allocation
``start`` of each interval entry    allocation, or a merge that moves it
``stop`` of each interval entry     allocation, or an end that the entry takes
==================================  ==========================================

5.10 Scan
---------

Every flip-flop is a scan flop except the non-scan ``DFFASRHQNx1`` that clear asynchronously: every
stage of each reset synchronizer, the output stage included, and the bridge's ring-side request
flag. The chains at the top pins are listed in the following table.

==========  ==========================  =========================================
Chains      Clock                       Contents
==========  ==========================  =========================================
0 to 15     ``clk_i``                   chains 0 to 3 of each partition
16 to 19    ``clk_i``                   core-domain flops of the top
20          ``clk_ring_i``              ring-domain flops of the top
==========  ==========================  =========================================

The top's chains are stitched after placement in placement order, and their scan outputs are tied to
0 in the RTL until then. No chain ends on the first stage of a ``prim_flop_2sync``. ``scan_en_i``
drives the scan enable of every scan flop and the test enable of every clock gate, and is never
registered. Scan flops of ASAP7 have only an inverted output, so every chain inverts at each stage.

6. Programmer's Guide
=====================

6.1 Register Access
-------------------

Registers are reached by frames on the register ring, in the format of the Turin-TAD Interface
Definition, section 3.7. A frame that returns ``RingStatBusy`` is repeated. A frame that returns
``RingStatError`` has an unmapped address or a reserved operation, or reached the node while the
core domain was in reset.

6.2 Programming Order
---------------------

After reset, the registers are programmed in the following order.

1. Read ``ID`` until the status is ``RingStatOk``, which shows that the core domain is out of reset.
2. For each reader, write ``COEF_A``, ``COEF_B``, ``FR_LEN``, the thresholds ``TA_ON``, ``TA_OFF``,
   ``DO_ON``, ``DO_OFF`` and ``DELAY``. The delays of the two readers of an actuator differ by the
   down-track offset between them.
3. For each actuator, write ``LLR_LAT`` to the 2D detector's latency, then ``PAIR_TOL``,
   ``SEV_WIN``, ``GUARD``, the ``SCALE`` table and last ``LLR_HOLD``.
4. Enable the detectors by writing ``TA_CTRL`` and ``DO_CTRL``.

The datapath outputs carry valid beats once the delay line and the LLR buffer have filled.

6.3 Programming Rule
--------------------

The marked output is defined only when the registers of an actuator meet the programming rule of
the Turin-TAD Interface Definition, section 3.4. ``LLR_HOLD`` is set to the smallest even value,
and at least the minimum, that meets it once *L*, *T*, *P* and *G* are known. If that value exceeds
the largest hold, *T*, *P* or *G* must be reduced. The reset values meet the rule.

*T*, *P*, *G*, *L*, *H* and the delays are changed only while no interval is live. To do so, the
detectors of both readers are disabled, ``PAIR_STATUS`` is read until both entry counts are 0, the
registers are written, and the detectors are enabled again.

6.4 Reading the Event Log
-------------------------

The log is read as follows.

1. Read ``LOG_CTRL``. The number *n* of new entries is the difference between ``LOG_COUNT`` and the
   count read last time, and at most ``LogEntries`` of them are still held. ``LOG_COUNT`` stops at
   65535, so the log is cleared before it gets there.
2. Read the new entries in order, starting *n* slots before ``LOG_HEAD`` (modulo ``LogEntries``),
   word 0 and then word 1 of each. An entry whose valid bit is 0 has not been written since the
   last clear.
3. Read ``LOG_CTRL`` again. If ``LOG_COUNT`` has advanced so far that the slots just read have been
   written again, the entries read from them are discarded.

The start position and the length of an entry give the covered positions [start, start + length)
in the aligned time base. The erase class tells a paired or forced interval from a single one. A
write of 1 to bit 0 of ``LOG_CTRL`` clears the log.

6.5 Overflow
------------

Bit 0 of ``PAIR_STATUS`` records that a queue of the actuator overflowed since it was last cleared.
LLRs inside every detected event are still marked, but events that were merged are erased and log
as one entry. A write of 1 clears the bit. Frequent overflow shows that the detector thresholds or
the window sizes let events chatter.
