.. ------------------------------------------------------------------------------------------------
.. design_review.rst: design review findings and their fixes
.. ------------------------------------------------------------------------------------------------

==========================
Turin-TAD Design Review
==========================

1. Findings
===========

The plan was reviewed twice before design work, each time by reviewers who had only the
requirements and the plan and worked concrete cases through it. The first review gave the findings
DR-01 to DR-12 and the second the findings SR-01 to SR-06. A finding is of high severity when its
case gives a wrong output, a lost event or a missed target, and of medium severity when it gives a
wrong figure or a slow convergence that a later check would catch. The findings, their fixes and the
tests or runs that cover them are listed in the following table. The bench runs are those of the
Turin-TAD Test Plan.

.. list-table::
   :header-rows: 1
   :widths: 7 28 8 24 21 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-01
     - A TA of about 2,250 cycles on one reader was still open when its first LLR left, so it was
       erased as if both readers had seen it.
     - high
     - Pairing is decided at onset by the tolerance *T*, and a single event rescales however long
       it lasts.
     - ``tad_top_tb`` dr01 run with 2,000-cycle single and paired events, and the assertions
       PairSpanTa_A and PairSpanDo_A in ``tad_pair``
     - fixed in specification, test passed
   * - DR-02
     - Two LLR beats packed under one position gave the second beat its neighbour's verdict or held
       it through a gap. A closing read gate left ``rsmp_valid_o`` high, and reads before the first
       write returned unknown data.
     - high
     - The LLR word holds a cycle pair with two valid bits and a position. The delay-line word holds
       a valid bit, and both outputs stay invalid until their memory has filled.
     - ``tad_top_tb`` dr02 run with random gaps and odd bursts of samples and LLRs at delays 4, 128,
       255 and 60, ``tad_part_tb`` fill run
     - fixed in specification, test passed
   * - DR-03
     - Rescaling by a plain right shift mapped +1 to 0 but -1 to -1, and kept -32 on saturation.
     - medium
     - The magnitude is scaled and rounded, limited to 31, and the sign restored.
     - exhaustive check of all LLRs and scales in the model, ``tad_top_tb`` dr03 run with every LLR
       value
     - fixed in specification, test passed
   * - DR-04
     - A dropout on one reader must rescale, but only the TA detector gave a severity index.
     - medium
     - The DO detector gives a depth severity, and the table is indexed by type and severity.
     - ``tad_top_tb`` dr03 run with single-reader dropouts at every severity
     - fixed in specification, test passed
   * - DR-05
     - Inferred clock gates took the write enable off a synchronously reset register, so it never
       reset while the enable was low.
     - high
     - Explicit clock gates whose enable includes the reset, and no inference in synthesis.
     - gate simulation of the synthesized netlists from three random starts and from all ones,
       ``tad_top_tb`` dr05 run reading every register after reset
     - fixed in plan, dr05 run passed, partition gate simulation passed for all seven runs on the
       synthesized and final netlists, top gate simulation passes on the synthesized netlist
   * - DR-06
     - Dropout chatter on both readers at the longest delay and hold kept more intervals live than
       the queue held, and the extra interval's LLRs left unmarked.
     - high
     - A new interval merges into its reader's newest entry, which is erased, and a sticky bit is
       set.
     - ``tad_top_tb`` dr06 run with the check that no LLR inside an event leaves unmarked, and queue
       run
     - fixed in specification, test passed
   * - DR-07
     - A short ``rst_ni`` pulse could fall between two ``ring_clk`` edges, so the ring domain kept
       running while the core reset, and a ring clock that started after reset never reset its
       domain.
     - high
     - Reset synchronizers with asynchronous assertion and synchronous release in each domain.
     - ``tad_top_tb`` dr07 run with a short pulse during a ring write and a log read and with the
       ring clock started late, and resets run; gate simulation of dr07
     - fixed in specification, dr07 and resets runs passed, top gate simulation of the synthesized
       netlist passes (VR-04 and VR-05 fixed)
   * - DR-08
     - The keep-out's 3 um halo reached into the SW partition, where its rails, straps, pins and
       register files lay, and no top-level blockage can clear them.
     - high
     - The partition's R0 floorplan keeps a margin at its inner corner free of cells, pins and M1 to
       M5 metal, and the register files stay clear of it.
     - keep-out check (``scripts/check_keepout.py``), which finds no cell and no M1 to M7 shape of
       the top, and nothing of the SW copy, in the grown keep-out
     - fixed in plan, keep-out check passed on the placed top and the routed partition, not yet
       run on the routed top
   * - DR-09
     - Fed at single bump points, the top alone dropped about 3%, and a partition cell sees the
       top's drop plus its own.
     - high
     - The limit is split into 2.0% for the top and 1.0% for the partition, and each bump is fed as
       several points.
     - each level's IR check in sign-off, and the IR sum script (``scripts/ir_sum.py``) that adds
       the top's drop at each copy's pins to the partition's own
     - fixed in plan, partition drop 0.58% of its 1.0% budget in the sign-off of the third routed
       run; the top's IR run and the sum across levels not done yet
   * - DR-10
     - A core sized at 52% of the synthesized area ends at 61 to 69% after scan, tree and repair.
     - medium
     - The core is sized with 30% growth over the synthesized area, and utilization is judged on
       the routed partition.
     - utilization of the routed partition (``scripts/check_routed_partition.py``)
     - fixed in plan, 46.0% on the third routed partition run; the cell area grew 1.12 times, not
       1.3 times
   * - DR-11
     - With ``scan_en_i`` held at 1 in the flow, gated registers had no clock, got no hold repair,
       and failed hold at FF in sign-off.
     - high
     - The flow's SDC leaves ``scan_en_i`` free, and the sign-off SDCs hold it per mode.
     - partition flow repair with ``scan_en_i`` free, sign-off shift hold, flat timing script
       (``scripts/flat_timing.tcl``) in shift mode with ``scan_en_i`` free
     - fixed in plan, partition sign-off shift hold passed (+6.0 ps at FF) on the third routed
       run; the flat timing script runs shift with ``scan_en_i`` free, has run only on the placed
       top without a clock tree, where it fails and judges nothing, and is not yet run on the
       routed top
   * - DR-12
     - Port budgets read from flat paths need the routed top, so every change rebuilds both levels
       with no sure convergence.
     - medium
     - Budgets are derived from the floorplan's worst-copy distances before the first partition
       run.
     - partition sign-off against the budgets, flat timing script (``scripts/flat_timing.tcl``)
       with the slack at every pin of all four copies
     - fixed in plan, budgets derived before the first partition run and met in the partition's
       sign-off on the third routed run; the flat check script exists, not yet run on the routed
       top
   * - SR-01
     - In the sign-off shift session ``scan_en_i`` is 1 by case analysis, so no clock edge passes a
       clock gate and the shift paths of gated flops are never timed.
     - high
     - A timing run of the project's own in shift mode with ``scan_en_i`` free, on each level and
       flat, at SS and FF with extracted parasitics, fails on any violated shift path or scan flop
       without a clock.
     - shift timing run
     - fixed in plan, run planned
   * - SR-02
     - The top's IR run drew only the current of its two SRAMs, while the partitions' cells and
       eight register files drew none, so the top's drop read low.
     - high
     - The top's IR run loads each partition's M5 supply pins with its full workload power,
       including 8 mW of register files, and a script fails if any copy draws no current.
     - top IR run with partition loads, checked by the IR sum script
     - fixed in plan, run planned
   * - SR-03
     - A TA on one reader and a DO on the other overlapped with onsets further apart than *T*, and
       no rule said which scale applied.
     - high
     - A position covered by a paired interval or by intervals of both readers is erased, otherwise
       the smallest scale among its intervals applies.
     - ``tad_top_tb`` review run with overlapping single events of both readers, windows run with a
       TA and a DO interval of one reader over the same positions
     - fixed in specification, test passed
   * - SR-04
     - Chatter on reader 0 filled all eight shared entries, so an event on reader 1 was lost.
     - high
     - Each reader has its own four entries.
     - ``tad_top_tb`` review run with one reader's queue full while the other reader's first event
       arrives
     - fixed in specification, test passed
   * - SR-05
     - After reset or a gap, a dropout could start on a window that held too few valid samples.
     - medium
     - Reset or an invalid beat empties the window and ends an open event, and no event starts
       until the window is full.
     - ``tad_part_tb`` detect and reset runs
     - fixed in specification, test passed
   * - SR-06
     - The severity that selects the scale could still rise after the interval's first LLR had
       left, so one event used two scales.
     - high
     - The severity is taken *P* cycles after the onset or at the end if earlier, and the
       programming rule includes *P*.
     - ``tad_top_tb`` dr03 and review runs with deepening events, and the model's check that every
       scale is final when an interval's first LLR is marked
     - fixed in specification, test passed
   * - VR-01
     - In the partition's settings run, ``do_on`` changes from 400 to 250 on ``cfg_i`` in cycle 1668
       inside an open dropout. The Interface Definition, section 2.1, applied the new floor from the
       beat of cycle 1662 on, so the beat of cycle 1661 had severity 7, but the severity stage
       already uses the new floor for that beat and ``evt_o`` shows severity 6 in cycle 1670. The TA
       severity uses ``ta_on`` with the same offset of one beat.
     - high
     - The specification lists ``ta_on`` with *k* = 3 and ``do_on`` with *k* = 7 for the severity,
       one beat after their threshold stage.
     - ``tad_part_tb`` settings run, with both thresholds changed inside open events and the beat
       at which each change enters the severity
     - fixed in specification, test passed
   * - VR-02
     - In the top's forced run, reader 1 has a long TA in one entry and three dropouts inside it.
       The third dropout is merged into the newest entry, which stays open until the TA ends. The
       Interface Definition, section 3.4, ended the merged entry at the latest end among its own
       events (position 8100), but the RTL also takes the end of the TA, which belongs to another
       entry (position 8123). The 23 LLR beats in between are erased instead of rescaled, and the
       log holds the longer entry after the TA's.
     - high
     - The specification moves a forced-erase entry's end to each end, plus *G*, of an event of its
       reader that ends while it is open and does not lie before that end, whichever entry the
       event belongs to.
     - ``tad_top_tb`` forced run
     - fixed in specification, test passed
   * - VR-03
     - A rise of ``ta_on`` above the running peak inside an open TA, or a fall of ``do_on`` below
       the running trough inside an open dropout, makes the severity formula of section 2.3
       negative. The RTL limits the wrapped difference to 7.
     - medium
     - The specification takes both differences modulo 2^16 before the shift, so a threshold moved
       past the running peak or trough gives a severity of 7.
     - ``tad_part_tb`` settings run, with ``ta_on`` raised above the running peak and ``do_on``
       lowered below the running trough inside open events
     - fixed in specification, test passed
   * - VR-04
     - In a gate simulation of the top's dr07 run from all ones, the ring clock does not run after
       reset, and ``ring_frame_o`` stays at 1 throughout, because the ring node's frame register has
       a synchronous reset. The Interface Definition, section 3.7, requires ``ring_frame_o`` = 0
       while the ring domain is in reset alone. The run used a copy of the partition's RTL without
       its assertions, since VR-05 stops it first.
     - high
     - ``ring_frame_o`` is gated by a flop of the ring domain's reset synchronizer
       (``u_rst_sync_ring_live``), which clears at once on ``rst_ni``.
     - gate simulation of the top's dr07 run
     - fixed in RTL; the top's gate simulation of the synthesized netlist passes dr07 from three
       random starts and from all ones
   * - VR-05
     - In the top's gate simulation from random starts and from all ones, every run stops at time 0.
       The assertions beside the partition's logic fail before reset reaches them: those of
       ``tad_part`` have no disable condition, and those of ``tad_tad``, ``tad_dod``, ``tad_dly``
       and ``tad_ram_1r1w`` are disabled by a reset input that is itself still a random register.
     - medium
     - Every assertion of the partition has a name and is disabled until its unit's reset input
       has been seen low at an edge (a simulation-only flop ``asserts_on_q``); those of a unit
       with a clock gate also judge nothing from a scan shift until reset has acted, that is, from
       the rise of ``scan_en_i`` until that reset has been low at an edge with ``scan_en_i`` low.
       The regfile's read-during-write assertion stands beside its user, ``tad_dly``, where that
       reset is known.
     - gate simulation of the top
     - fixed in RTL; ``signoff run signoff/tad_top.toml --only gatesim`` passes all 12 runs on the
       synthesized netlist from three random starts and from all ones (commit bec3a50); the final
       netlist's runs wait for the routed top
