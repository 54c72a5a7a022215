.. ------------------------------------------------------------------------------------------------
.. testplan.rst: testpoints and the runs that cover them
.. ------------------------------------------------------------------------------------------------

======================
Turin-TAD Test Plan
======================

1. Benches and Runs
===================

Each level has a self-checking Verilator bench, written from the Turin-TAD Interface Definition
and compared against the Python reference model. ``tad_part_tb`` tests one partition and
``tad_top_tb`` tests the top with its four partitions. A run is selected by its ``+test`` value,
and the workload run of each bench prints the throughput figure and gives the activity for power.
The runs are listed in the following table.

===========  ============  ====================================================================
Bench        Run           Content
===========  ============  ====================================================================
tad_part_tb  ``workload``  sustained traffic with TA and DO events and fast recovery on every TA
                           onset, throughput figure
tad_part_tb  ``loop``      fast-recovery commands, bank select timing, count reload,
                           ``fr_len`` of 0, loop bound on every TA onset
tad_part_tb  ``fill``      delays below the minimum, at the minimum, 128 and 255, changes of the
                           stored delay (also between two values below 4), random gaps and odd
                           bursts, reset in mid-traffic
tad_part_tb  ``detect``    TA and DO for every window code, thresholds exactly at and one below
                           each limit, hysteresis, severity, invalid beats, window and enable
                           changes inside open events
tad_part_tb  ``fir``       random coefficient banks, extreme samples, gaps, bank changes,
                           ``fr_len`` of 0, reset
tad_part_tb  ``reset``     resets of one, two and eight cycles inside open events, ``fr_i``
                           around reset, a delay change inside and just before a reset
tad_part_tb  ``settings``  every detector and filter field of ``cfg_i`` changed in mid-traffic,
                           inside open events, onset thresholds moved past the running peak
                           and trough
tad_top_tb   ``workload``  four readers and both actuators at full rate, paired and single
                           events, throughput figure
tad_top_tb   ``dr01``      single and paired TA events of 2,000 cycles, fast-recovery loop bound,
                           onsets 1024 positions apart while the earlier interval is open, an
                           onset at the position that a free entry of the other reader held
                           2^14 cycles before, in the cycle in which that entry is taken again
tad_top_tb   ``dr02``      delays 2, 128, 255 and 60, hold 4 and 300, random gaps and odd bursts
                           of samples and LLRs, valid delay of ``rsmp_valid_o``
tad_top_tb   ``dr03``      TA and DO severities 0 to 7 on both actuators, every scale table
                           entry, every LLR value
tad_top_tb   ``dr05``      every register after reset, writes of all ones and of a pattern read
                           back, minimums, read-only registers, unmapped addresses, other
                           operations and nodes, a cut frame
tad_top_tb   ``dr06``      dropout chatter on both readers at *D* = 255 and *H* = 510, queue
                           overflow, no LLR inside an event unmarked, sticky bit and its clear
tad_top_tb   ``dr07``      ring clock started late, log reads, a short ``rst_ni`` pulse during a
                           ring write and during a log read
tad_top_tb   ``resets``    core domain alone in reset in mid-traffic with ring accesses, its
                           clock stopped inside open TA and DO events, traffic from the first
                           allowed cycle, ring domain alone in reset in mid-traffic, its clock
                           stopped right after the launch of a write
tad_top_tb   ``review``    start-up event, overlapping events further apart than *T*, severity
                           after the latch, a gap inside an event, a full queue, TA and DO
                           together, the whole log, log clear, a scan shift in mid-traffic with
                           events open, then a reset, new programming and new events
tad_top_tb   ``queue``     overflow merges: start moved earlier, end moved to each later end of
                           the merged events, a DO and a TA onset in one cycle with two, one and no
                           entry free, a merged onset against later onsets, log order, log clear
                           keeping the fields, a merged onset before the start of an entry that
                           the marker has passed, ``LOG_CTRL`` and ``PAIR_STATUS`` read while
                           intervals are logged every few cycles, a log entry and ``LOG_CTRL``
                           read in cycles in which they are written
tad_top_tb   ``windows``   windows of 16 beats and each entry point of the window line, beat
                           sums above 1024 and full-scale beats, TA and DO intervals of one
                           reader over the same positions in several entries, pairing against
                           the third and fourth entry, a window change of a quiet reader in
                           mid-traffic, ``SCALE`` rewrites while a TA and a DO interval of one
                           reader cover the same LLRs
tad_top_tb   ``forced``    merged entries held open by a TA of another entry, which must end
                           with that TA, also when the merge target is the third entry of a full
                           queue, a merged onset across a multiple of 1024, dropout severities
                           that deepen after the onset, onsets of both readers in one cycle just
                           beyond *T*
===========  ============  ====================================================================

Some checks run outside the benches. They are listed in the following table.

========================  ==================================================================
Run                       Content
========================  ==================================================================
gate simulation           every bench run on the synthesized and final netlists from random
                          starts and from all ones (sign-off)
coverage, mutants         line and branch coverage and mutants of both benches (sign-off)
reset simulation          four-state simulation in which no control output is unknown after
                          reset
scan flush                a pattern shifted through each of the 21 chains on the final netlists
floorplan check           utilization, keep-out, pin sides, macro orientation, chains, layers
flat timing               both levels' netlists with extracted parasitics, every partition pin
shift timing              shift mode with ``scan_en_i`` free, each level and flat, SS and FF
IR sum                    top's drop at each copy's pins added to the partition's own
clock check               insertion delay, skew and tap spread across both levels
cell mix check            Vt mix and hold-buffer share
RTL fault copies          the top bench on copies of the RTL with one hand-written fault each
                          (``scripts/rtl_fault_bench.py``), for TP-63 and TP-64
========================  ==================================================================

2. Testpoints
=============

Each behaviour of the Turin-TAD Interface Definition and each design review finding has a
testpoint. The testpoints are listed in the following table. Sections refer to the Turin-TAD
Interface Definition, and findings to the Turin-TAD Design Review.

.. list-table::
   :header-rows: 1
   :widths: 7 43 14 26 10

   * - ID
     - Behaviour
     - Reference
     - Runs
     - Status
   * - TP-01
     - Filter output against the model for random coefficients, with rounding, saturation and
       invalid beats skipped
     - 2.2
     - ``fir``, ``workload`` (part)
     - passed
   * - TP-02
     - Zero filter history after reset
     - 2.2
     - ``reset``, ``fir`` (part)
     - passed
   * - TP-03
     - Bank select timing after ``fr_i``, exactly ``fr_len`` beats in bank B, reload by a new
       pulse, ``fr_len`` of 0
     - 2.2
     - ``loop``, ``fir``
     - passed
   * - TP-04
     - TA onset and end with hysteresis for every window code, signed compare, severity from the
       running peak, severity 7 for an onset threshold raised above the running peak, latency
     - 2.3, VR-03
     - ``detect``, ``windows``, ``settings``
     - passed
   * - TP-05
     - DO onset and end for every window code, magnitude of -512, unsigned compare, severity from
       the running trough, severity 7 for a floor lowered below the running trough, latency
     - 2.3, VR-03
     - ``detect``, ``windows``, ``settings``
     - passed
   * - TP-06
     - An invalid beat, reset, a low enable or a new window code empties the window and ends an
       open event, and no event starts before the window is full
     - 2.3, SR-05
     - ``detect``, ``reset`` (part)
     - passed
   * - TP-07
     - Restored beat and valid after the delay for *D* below the minimum, at the minimum, 128 and
       255, with ``rsmp_o`` 0 while invalid
     - 2.4, DR-02
     - ``fill``, ``dr02``
     - passed
   * - TP-08
     - Fill after reset and after a change of *D*, with the output of the change cycle from the old
       line and the exact held cycles, also for a change between two values below 4
     - 2.4, DR-02
     - ``fill``, ``reset`` (part)
     - passed
   * - TP-09
     - Each ``cfg_i`` field applies from the beat given by its *k*, for changes in mid-traffic
       inside open events, with ``ta_on`` and ``do_on`` entering the severity one beat after the
       threshold
     - 2.1, VR-01
     - ``settings``, ``detect``
     - passed
   * - TP-10
     - Partition outputs 0 and inputs ignored in reset, reset in mid-traffic, first beat after
       reset
     - 2.1
     - ``reset``, ``fill`` (part)
     - passed
   * - TP-11
     - Four samples per cycle sustained per reader, and LLRs per actuator
     - Turin-TAD requirements, Targets
     - ``workload`` (both)
     - passed
   * - TP-12
     - Restored samples at the top after staging, one valid per reader, unequal delays
     - 3.2
     - ``workload`` (top), ``dr02``
     - passed
   * - TP-13
     - Position counter starts at 0 after reset, beats of both readers share positions
     - 3.3
     - ``workload`` (top), ``dr01``
     - passed
   * - TP-14
     - Onset and end positions of TA and DO events, intervals widened by *G*
     - 3.4
     - ``dr01``, ``review``, ``queue``
     - passed
   * - TP-15
     - Pairing at onset distances of *T* and *T* + 1, in both orders of arrival, TA with DO
     - 3.4
     - ``workload`` (top), ``dr01``, ``review``
     - passed for onsets well within and well beyond *T*; distances of exactly *T* and *T* + 1 are
       not set up
   * - TP-16
     - Single and paired events of 2,000 cycles, with every erase covered by a paired, forced or
       two-reader interval
     - 3.4, DR-01
     - ``dr01``
     - passed
   * - TP-17
     - Fast-recovery pulse timing and the loop bound on every TA onset
     - 3.4
     - ``dr01``, ``loop``, ``workload`` (part)
     - passed
   * - TP-18
     - Severity taken *P* cycles after the onset or at the end, and no verdict or scale change
       after an interval's first LLR has left
     - 3.4, SR-06
     - ``dr03``, ``review``
     - passed
   * - TP-19
     - Erase for a paired cover or covers of both readers, smallest scale among single covers of
       one reader
     - 3.5, SR-03
     - ``review``, ``windows``, ``workload`` (top), ``dr03``
     - passed
   * - TP-20
     - Rescale symmetric in sign for every LLR and every scale
     - 3.5, DR-03
     - ``dr03``, model
     - passed
   * - TP-21
     - Scale table indexed by type and severity, DO events on one reader at three depths
     - 3.5, DR-04
     - ``dr03``, ``workload`` (top)
     - passed
   * - TP-22
     - LLR delay of *H* + ``LlrLat`` at the smallest and largest hold, fill after reset and after a
       change of *H*
     - 3.5
     - ``dr02``, ``dr06``
     - passed for *H* of 4, 300 and 510 and the fill after reset; a change of *H* in mid-traffic is
       not set up
   * - TP-23
     - LLR valid pattern 1, 0, 1, odd bursts and random gaps, with beats counted in and out and
       each verdict checked
     - 3.5, DR-02
     - ``dr02``
     - passed
   * - TP-24
     - Overflow merge into the newest entry with forced erase, no LLR inside an event unmarked, full
       queue covered
     - 3.4, DR-06
     - ``dr06``, ``review``, ``queue``
     - passed
   * - TP-25
     - One reader's queue full while the other reader's events are kept and paired
     - 3.4, SR-04
     - ``review``
     - passed
   * - TP-26
     - Sticky overflow bit, its clear, and a set in the cycle of a clear, entry counts
     - 3.8
     - ``dr06``, ``queue``
     - passed for the set, read and clear; a set in the cycle of a clear is not set up
   * - TP-27
     - Retirement and log fields, head and count, wrap after 32 entries, clear, clear with a new
       entry in the same cycle
     - 3.6
     - ``dr03``, ``review``, ``queue``
     - passed for fields, head, count, wrap and clear; a clear in the cycle of a new entry is not
       set up
   * - TP-28
     - ``LOG_COUNT`` saturates
     - 3.6
     - none
     - not reached by the benches
   * - TP-29
     - Every byte forwarded after exactly ``RingNodeLat`` cycles, idle bytes and other nodes'
       frames unchanged, cut frames perform nothing
     - 3.7
     - ``dr05`` and every ring access
     - passed
   * - TP-30
     - Status of each access: done, error for the reserved operation and unmapped addresses, busy
     - 3.7
     - ``dr05``
     - passed for done and error; busy is not set up, since the bench sends a frame only after the
       last has left
   * - TP-31
     - Reset value, read and write of every register, read-only fields, taps beyond ``NumFirTaps``
     - 3.8, DR-05
     - ``dr05``
     - passed
   * - TP-32
     - A register write takes effect after the bridge performs it and reaches ``cfg_i`` a cycle
       later
     - 3.8
     - none
     - not tested at the ports: the reference model applies the writes of a ring list all in one
       cycle, not in their access cycles
   * - TP-33
     - Core domain in reset alone (``clk_i`` started late), with ring accesses answered by an error
     - 1.1, 3.7
     - ``resets``
     - passed for accesses during the reset; the error answers up to the crossing of the exit are
       not timed
   * - TP-34
     - Ring domain in reset alone (``clk_ring_i`` started late), with ``ring_frame_o`` at 0 and
       the datapath running
     - 1.1, 3.7
     - ``resets``, ``dr07``
     - passed
   * - TP-35
     - A short ``rst_ni`` pulse during a ring write and during a log read
     - 1.1, DR-07
     - ``dr07``, gate simulation
     - ``dr07`` passed; top gate simulation of the synthesized netlist passed from three random
       starts and all ones (commit bec3a50); the final netlist's runs wait for the routed top
   * - TP-36
     - A sample beat, an LLR beat and a ring frame in the first cycle after each reset ends
     - 1.1
     - ``resets``, ``reset`` (part), ``fill``
     - passed for sample beats, LLR beats and a ring frame after a ring reset; a ring frame right
       after a core reset is not set up
   * - TP-37
     - Gated registers reset from random starts on the netlists
     - DR-05
     - gate simulation
     - partition: all seven runs passed on the synthesized and final netlists from three random
       starts and all ones; top: all twelve runs passed on the synthesized netlist (commit
       bec3a50); the final netlist's runs wait for the routed top
   * - TP-38
     - No control output unknown after reset
     - 1.1
     - ``make part-xcheck``, ``make top-xcheck``
     - passed
   * - TP-39
     - Every chain shifts with its length and inversion, no chain ends on a synchronizer's first
       stage
     - 3.9
     - scan flush, floorplan check
     - planned
   * - TP-40
     - No cell and no M1 to M7 shape in the keep-out grown by 3 um
     - DR-08
     - floorplan check
     - planned
   * - TP-41
     - Drop of the top at each copy's pins plus the partition's own under 3%
     - DR-09
     - IR sum
     - planned
   * - TP-42
     - Every partition draws current at its M5 pins in the top's IR run
     - SR-02
     - IR sum
     - planned
   * - TP-43
     - Utilization of the routed partition
     - DR-10
     - floorplan check
     - planned
   * - TP-44
     - No unclocked register in the flow's timing session, shift hold at FF
     - DR-11
     - flow timing report, sign-off timing
     - planned
   * - TP-45
     - Shift paths of gated flops timed with ``scan_en_i`` free
     - SR-01
     - shift timing
     - planned
   * - TP-46
     - Slack at every partition pin of all four copies
     - DR-12
     - flat timing
     - planned
   * - TP-47
     - Insertion delay, skew and tap spread across both levels
     - Turin-TAD Implementation Plan, 3.2
     - clock check
     - planned
   * - TP-48
     - Overflow merges: start moved earlier, end moved to each later end of the merged events, a DO
       and a TA onset in one cycle with two, one and no entry free, a merged onset against later onsets, a
       merged entry held open by another event of its reader and ended with it
     - 3.4, VR-02
     - ``queue``, ``forced``
     - passed
   * - TP-49
     - Log order of retired entries, one write per actuator in its cycles, a clear keeping the
       fields
     - 3.6
     - ``queue``, ``review``
     - passed
   * - TP-50
     - Writes to read-only registers answered done, ``LLR_HOLD`` even and at least 4, reserved
       operation to this node and to another
     - 3.7, 3.8
     - ``dr05``
     - passed
   * - TP-51
     - After a ``SCALE`` write in access cycle *A*, no LLR that leaves before *A* + 6 takes the new
       value and every LLR that leaves from *A* + 9 on takes it
     - 3.5
     - ``windows``
     - partly tested: the ``windows`` run judges it for ``SCALE[0][0]`` of actuator 0 where a TA
       and a DO interval cover the same LLRs (TP-61); a write that reaches a single interval is not
       in a bench run, and the reference model applies the writes of a ring list all in one cycle
   * - TP-52
     - Onsets of both readers seen in one cycle, four positions apart with *T* = 2, stay single
       and are rescaled
     - 3.4
     - ``forced``
     - passed
   * - TP-53
     - A dropout severity that deepens after the onset is followed by the entry that owns the
       event, in the first and second entry of each reader of actuator 0
     - 3.4, DR-04
     - ``forced``
     - passed
   * - TP-54
     - A merged entry that is not the last entry of its reader's queue takes the end of every
       later event of its reader while it is open (a long TA in entry 0 holds the merged entry 3
       open while entries 1 and 2 retire and are taken again)
     - 3.4
     - ``forced``
     - passed
   * - TP-55
     - A merged onset that lies later than the newest entry's start leaves that start, with the
       two starts on either side of a multiple of 1024
     - 3.4
     - ``forced``
     - passed
   * - TP-56
     - A merged onset that lies before the start of an entry that the marker has passed leaves
       that start. Only a guard beyond the programming rule brings this about, so the marked LLRs
       of actuator 0 are not judged there, while their valids and the log are.
     - 3.4
     - ``queue``
     - passed
   * - TP-57
     - A register read over the ring returns a value that the register held in a core cycle from
       the arrival of the frame's byte 7 to three ring cycles later. Byte 3 leaves the node five
       ring edges after that arrival, and the acknowledge needs two of them in its synchronizer
       first. ``LOG_CTRL`` and ``PAIR_STATUS`` are read while an interval is logged every fourth
       cycle on average, and each value is looked up in the model's timeline of the register.
     - 3.6, 3.7
     - ``queue``
     - passed; ``PAIR_STATUS`` repeats its values every 16 cycles, so ``LOG_CTRL`` decides
   * - TP-58
     - A read whose access falls in a cycle in which its register is written returns the value
       from before the write, with every field from that cycle: word 0 of log entry 27 (valid bit,
       fields and start) and ``LOG_CTRL``, each read in a cycle in which the model's first reading
       writes it, while an interval is logged every fourth cycle. The bench queues each read at
       a ring edge chosen so that the ring edge that takes byte 7 falls two core cycles before
       such a cycle and at least 50 ps from a rising edge of ``clk_i``, and checks afterwards that
       byte 7 was taken in that core cycle. Entry 27 is the one whose gate clock mutant 14 of the
       sign-off mutant run inverts; that mutant loads the entry at the falling edge in the middle
       of its write cycle, so the read returns the new entry.
     - 3.6, 3.7, 3.8
     - ``queue``
     - passed (entry 27 read in N 24169, ``LOG_CTRL`` in N 23832); the ``queue`` run on a copy of
       the RTL with mutant 14's change fails: entry 27 read in N 24169 returns the new entry
   * - TP-59
     - Core domain in reset while ``clk_i`` is stopped inside open events: ``clk_i`` stops in
       mid-traffic while TAs of readers 0 and 3 and a DO of reader 1 are open, ``rst_ni`` is
       pulsed with ``clk_ring_i`` running, and ``clk_i`` starts again. The partitions are in reset
       before the pair units first capture ``evt_o``, so no entry is taken from the detector
       pipelines as the stop left them: ``PAIR_STATUS`` of actuator 0 (both entry counts, read in
       N 45 to 62, while such an entry would still be in use), ``PAIR_STATUS`` of actuator 1,
       ``LOG_CTRL`` and ``DELAY[0]`` are read against the model's timelines, and the restored
       samples and the LLRs from the first allowed cycle match the model, with no LLR marked.
     - 1.1, Turin-TAD Top Level Specification, 5.8
     - ``resets``
     - passed; the ``resets`` run on a copy with the RTL of commit c5850f8 fails: ``PAIR_STATUS``
       of actuator 0 reads 0x1100, ``LOG_CTRL`` 0x00030003 (three intervals logged), and LLR beats
       of actuator 0 leave erased in N 99 and 103. ``PAIR_STATUS`` of actuator 1 is read in N 152
       to 169, when the entry of reader 3 is already logged, so for actuator 1 only ``LOG_CTRL``
       decides. After the reset ``FR_LEN`` is 0, so a fast-recovery pulse is not seen at the
       ports.
   * - TP-60
     - Ring domain in reset while ``clk_ring_i`` is stopped with a request held: ``clk_ring_i``
       stops right after the ring edge that takes byte 7 of a write of 100 to ``DELAY[0]`` and
       launches it, and ``rst_ni`` is pulsed with ``clk_i`` running. No access reaches the
       registers: reader 0's restored samples leave with the reset value *D* = 16 from the first
       allowed cycle, and ``DELAY[0]`` reads 16 after ``clk_ring_i`` starts. The write is the
       fifth access since the ring domain's last reset, so it leaves the request flag away from its
       reset value; the case generator checks that count.
     - 3.7, Turin-TAD Top Level Specification, 5.8
     - ``resets``
     - passed; the ``resets`` run on a copy with the RTL of commit c5850f8 fails: reader 0's
       restored beats are missing from N 25 on (they leave with *D* = 100), and ``DELAY[0]`` reads
       0x64
   * - TP-61
     - Where a single TA and a single DO interval of one reader cover the same LLRs, each beat is
       marked with the smallest scale from before or from after a ``SCALE`` write that moves the
       smaller scale to the other entry: ``SCALE[0][0]`` rewritten 16 times between 6 and 14
       against a DO scale of 12, severities 0, valid LLRs of magnitude 20 to 31 in every cycle.
       The model gives actuator 0's marked LLRs for either value. The bench finds each write's
       access cycle *A* from the ring edge that takes byte 7, accepts either marking in cycles
       *A* + 6 to *A* + 8, only the marking of the value in force in every other cycle, and no
       other marking in any cycle. It prints the timing that it measures: no LLR takes the new
       value before *A* + 6, and every LLR takes it from *A* + 9.
     - 3.5, 3.7
     - ``windows``
     - passed; the ``windows`` run on the RTL of commit c5850f8 fails: each of the eight writes
       of 14 marks one beat with 14 (in *A* + 5 to *A* + 8), the smallest scale neither before
       nor after the write.
   * - TP-62
     - A scan shift with events open in mid-traffic: both clocks at 10 ns, ``scan_en_i`` high for
       300 core edges with random ``scan_in_i``, then ``scan_en_i`` low and ``rst_ni`` pulsed.
       Nothing is judged from the shift until the reset has acted. After the reset: ``ID``,
       ``LOG_CTRL``, ``GUARD`` and ``PAIR_STATUS`` at their reset values, the block programmed
       again, single TA and DO intervals rescaled and a paired TA erased, every output against
       the model, and the four log entries read back. No assertion fails during or after the
       shift.
     - 3.9, 1.1
     - ``review``, gate simulation
     - ``review`` passed; the ``review`` run on the RTL of commit c5850f8 fails:
       ``NewestStartCopy_A`` of the pair unit at the second core edge of the shift, on the state
       that the first left (with the error limit raised, 896 failures during the shift and 12 in
       the four core edges before the reset). The run passes in sign-off's gate simulation of run
       build-ed4f8dc too, on the synthesis netlist and on the final netlist, whose chains it
       shifts, from three random starts and from all ones.
   * - TP-63
     - Pairing by the whole distance of two onsets and against valid entries only. Phase 1 of
       ``dr01``: reader 0 holds a TA open for 1,300 cycles, and reader 1's TA onset lies exactly
       1024 positions after reader 0's, so that the low ten bits of their distance are those of a
       pair; reader 3 has a short TA in entry 0 of its empty queue. Phase 2, 2^14 - 16 cycles
       later: readers 2 and 3 (delays 40 and 24) see a TA onset in one cycle. Reader 2's onset
       lies at the position that reader 3's free entry 0 still holds, and reader 3's onset, 16
       positions away, takes entry 0 again in that cycle. All five intervals are single: every
       LLR against the model, and the log's first ten entries read back. The case generator
       checks the distances and the single verdicts in the model.
     - 3.4, Turin-TAD Top Level Specification, 5.2
     - ``dr01``
     - passed; ``dr01`` fails on copies of the RTL with one change in ``tad_pair``'s pair-live
       term (``scripts/rtl_fault_bench.py``, output in ``runs/pair_live_faults.txt``) (``entry_live_q & valid & ~log_pop & high_zero``): the fault
       ``entry_live_q & valid | ~log_pop & high_zero`` (phase 1: actuator 0's LLRs erased from N
       14281, and the erase flags of log entries 6 and 7; phase 2 as below), ``high_zero`` left
       out (phase 1), ``entry_live_q`` left out, and both ``entry_live_q`` and ``valid`` left out
       (phase 2: actuator 1's LLRs erased from N 29930, and the erase flags of log entries 8 and
       9). Leaving
       out ``valid`` alone changes no output, since an entry that was valid and not popped in the
       cycle before is valid.
   * - TP-64
     - An entry that leaves the queue in the cycle of the comparison drops out of it
     - Turin-TAD Top Level Specification, 5.2
     - none
     - not tested at the ports: under the programming rule no entry leaves the queue before an
       onset of the other reader within *T* has arrived, and outside it the reference model
       leaves the cycle of an entry's retirement open by up to three cycles (its timing
       variants), so no run can place an onset in that cycle. Every run passes on a copy of the
       RTL with ``~log_pop`` left out of the pair-live term (``runs/pair_live_faults.txt``).
