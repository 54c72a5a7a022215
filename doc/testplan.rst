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

===========  ==============  ==================================================================
Bench        Run             Content
===========  ==============  ==================================================================
tad_part_tb  ``workload``    sustained traffic with random events, throughput figure
tad_part_tb  ``fir``         coefficient banks, saturation, gaps
tad_part_tb  ``loop``        fast-recovery commands, bank select timing, count reload
tad_part_tb  ``detect``      TA and DO windows, thresholds, hysteresis, severity, emptying
tad_part_tb  ``fill``        delays at the minimum, 128 and 255, changes of delay, fill
tad_part_tb  ``reset``       reset in mid-traffic, first beat after reset
tad_top_tb   ``workload``    four readers and both actuators at full rate, throughput figure
tad_top_tb   ``restored``    staging, restored samples and positions with unequal delays
tad_top_tb   ``pairing``     onsets, pairing at the tolerance, long events, fast recovery
tad_top_tb   ``marking``     erase and rescale rules, scale table, severity window, guard
tad_top_tb   ``llr_gaps``    LLR valid patterns, odd bursts, hold at its limits, fill
tad_top_tb   ``dropout``     single-reader dropouts at three depths, partly filled windows
tad_top_tb   ``overflow``    queue overflow, merging, the sticky bit, per-reader queues
tad_top_tb   ``event_log``   retirement, log fields, wrap, clear
tad_top_tb   ``ring``        ring frames, every register, errors, busy, cut frames
tad_top_tb   ``resets``      resets of each domain alone, short pulses, first access after reset
===========  ==============  ==================================================================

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
     - planned
   * - TP-02
     - Zero filter history after reset
     - 2.2
     - ``reset`` (part)
     - planned
   * - TP-03
     - Bank select timing after ``fr_i``, exactly ``fr_len`` beats in bank B, reload by a new
       pulse, ``fr_len`` of 0
     - 2.2
     - ``loop``
     - planned
   * - TP-04
     - TA onset and end with hysteresis for every window code, signed compare, severity from the
       running peak, latency
     - 2.3
     - ``detect``
     - planned
   * - TP-05
     - DO onset and end for every window code, magnitude of -512, unsigned compare, severity from
       the running trough, latency
     - 2.3
     - ``detect``
     - planned
   * - TP-06
     - An invalid beat, reset, a low enable or a new window code empties the window and ends an
       open event, and no event starts before the window is full
     - 2.3, SR-05
     - ``detect``, ``dropout``
     - planned
   * - TP-07
     - Restored beat and valid after the delay for *D* below the minimum, at the minimum, 128 and
       255, with ``rsmp_o`` 0 while invalid
     - 2.4, DR-02
     - ``fill``
     - planned
   * - TP-08
     - Fill after reset and after a change of *D*
     - 2.4, DR-02
     - ``fill``
     - planned
   * - TP-09
     - ``cfg_i`` takes effect one cycle after it is presented
     - 2.1
     - ``fir``, ``detect``
     - planned
   * - TP-10
     - Partition outputs 0 and inputs ignored in reset, reset in mid-traffic, first beat after
       reset
     - 2.1
     - ``reset`` (part)
     - planned
   * - TP-11
     - Four samples per cycle sustained per reader, and LLRs per actuator
     - Turin-TAD requirements, Targets
     - ``workload`` (both)
     - planned
   * - TP-12
     - Restored samples at the top after staging, one valid per reader, unequal delays
     - 3.2
     - ``restored``
     - planned
   * - TP-13
     - Position counter starts at 0 after reset, beats of both readers share positions
     - 3.3
     - ``restored``, ``pairing``
     - planned
   * - TP-14
     - Onset and end positions of TA and DO events, intervals widened by *G*
     - 3.4
     - ``pairing``, ``marking``
     - planned
   * - TP-15
     - Pairing at onset distances of *T* and *T* + 1, in both orders of arrival, TA with DO
     - 3.4
     - ``pairing``
     - planned
   * - TP-16
     - Single and paired events of 2,000 cycles, with every erase covered by a paired, forced or
       two-reader interval
     - 3.4, DR-01
     - ``pairing``
     - planned
   * - TP-17
     - Fast-recovery pulse timing and the loop bound on every TA onset
     - 3.4
     - ``pairing``, ``workload`` (top)
     - planned
   * - TP-18
     - Severity taken *P* cycles after the onset or at the end, and no verdict or scale change
       after an interval's first LLR has left
     - 3.4, SR-06
     - ``marking``
     - planned
   * - TP-19
     - Erase for a paired cover or covers of both readers, smallest scale among single covers of
       one reader
     - 3.5, SR-03
     - ``marking``
     - planned
   * - TP-20
     - Rescale symmetric in sign for every LLR and every scale
     - 3.5, DR-03
     - ``marking``, model
     - planned
   * - TP-21
     - Scale table indexed by type and severity, DO events on one reader at three depths
     - 3.5, DR-04
     - ``dropout``
     - planned
   * - TP-22
     - LLR delay of *H* + ``LlrLat`` at the smallest and largest hold, fill after reset and after a
       change of *H*
     - 3.5
     - ``llr_gaps``
     - planned
   * - TP-23
     - LLR valid pattern 1, 0, 1, odd bursts and random gaps, with beats counted in and out and
       each verdict checked
     - 3.5, DR-02
     - ``llr_gaps``
     - planned
   * - TP-24
     - Overflow merge into the newest entry with forced erase, no LLR inside an event unmarked, full
       queue covered
     - 3.4, DR-06
     - ``overflow``
     - planned
   * - TP-25
     - One reader's queue full while the other reader's events are kept and paired
     - 3.4, SR-04
     - ``overflow``
     - planned
   * - TP-26
     - Sticky overflow bit, its clear, and a set in the cycle of a clear, entry counts
     - 3.8
     - ``overflow``
     - planned
   * - TP-27
     - Retirement and log fields, head and count, wrap after 32 entries, clear, clear with a new
       entry in the same cycle
     - 3.6
     - ``event_log``
     - planned
   * - TP-28
     - ``LOG_COUNT`` saturates
     - 3.6
     - assertion beside the logic, not reached by the benches
     - planned
   * - TP-29
     - Every byte forwarded after exactly ``RingNodeLat`` cycles, idle bytes and other nodes'
       frames unchanged, cut frames perform nothing
     - 3.7
     - ``ring``
     - planned
   * - TP-30
     - Status of each access: done, error for the reserved operation and unmapped addresses, busy
     - 3.7
     - ``ring``
     - planned
   * - TP-31
     - Reset value, read and write of every register, read-only fields, taps beyond ``NumFirTaps``
     - 3.8, DR-05
     - ``ring``
     - planned
   * - TP-32
     - A register write takes effect after the bridge performs it and reaches ``cfg_i`` a cycle
       later
     - 3.8
     - ``ring``
     - planned
   * - TP-33
     - Core domain in reset alone (``clk_i`` started late), with ring accesses answered by an error
     - 1.1, 3.7
     - ``resets``
     - planned
   * - TP-34
     - Ring domain in reset alone (``clk_ring_i`` started late), with ``ring_frame_o`` at 0 and
       the datapath running
     - 1.1, 3.7
     - ``resets``
     - planned
   * - TP-35
     - A short ``rst_ni`` pulse during a ring write and during a log read
     - 1.1, DR-07
     - ``resets``, gate simulation
     - planned
   * - TP-36
     - A sample beat, an LLR beat and a ring frame in the first cycle after each reset ends
     - 1.1
     - ``resets``
     - planned
   * - TP-37
     - Gated registers reset from random starts on the netlists
     - DR-05
     - gate simulation
     - planned
   * - TP-38
     - No control output unknown after reset
     - 1.1
     - reset simulation
     - planned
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
