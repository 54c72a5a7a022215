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
     - ``tad_top_tb`` pairing run with 2,000-cycle single and paired events, and an assertion that
       every erase has a paired, forced or two-reader cover
     - fixed in specification, test planned
   * - DR-02
     - Two LLR beats packed under one position gave the second beat its neighbour's verdict or held
       it through a gap. A closing read gate left ``rsmp_valid_o`` high, and reads before the first
       write returned unknown data.
     - high
     - The LLR word holds a cycle pair with two valid bits and a position. The delay-line word holds
       a valid bit, and both outputs stay invalid until their memory has filled.
     - ``tad_top_tb`` LLR gaps run, ``tad_part_tb`` fill run at three delays
     - fixed in specification, test planned
   * - DR-03
     - Rescaling by a plain right shift mapped +1 to 0 but -1 to -1, and kept -32 on saturation.
     - medium
     - The magnitude is scaled and rounded, limited to 31, and the sign restored.
     - exhaustive check of all LLRs and scales in the model and the marking run
     - fixed in specification, test planned
   * - DR-04
     - A dropout on one reader must rescale, but only the TA detector gave a severity index.
     - medium
     - The DO detector gives a depth severity, and the table is indexed by type and severity.
     - ``tad_top_tb`` dropout run at three depths
     - fixed in specification, test planned
   * - DR-05
     - Inferred clock gates took the write enable off a synchronously reset register, so it never
       reset while the enable was low.
     - high
     - Explicit clock gates whose enable includes the reset, and no inference in synthesis.
     - gate simulation of the synthesized netlist from random starts, ring run reading every
       register after reset
     - fixed in plan, test planned
   * - DR-06
     - Dropout chatter on both readers at the longest delay and hold kept more intervals live than
       the queue held, and the extra interval's LLRs left unmarked.
     - high
     - A new interval merges into its reader's newest entry, which is erased, and a sticky bit is
       set.
     - ``tad_top_tb`` overflow run with an assertion that no LLR inside an event leaves unmarked,
       and a cover of the full queue
     - fixed in specification, test planned
   * - DR-07
     - A short ``rst_ni`` pulse could fall between two ``ring_clk`` edges, so the ring domain kept
       running while the core reset, and a ring clock that started after reset never reset its
       domain.
     - high
     - Reset synchronizers with asynchronous assertion and synchronous release in each domain.
     - ``tad_top_tb`` resets run with a short pulse during a ring write and a log read, and with the
       ring clock started late
     - fixed in specification, test planned
   * - DR-08
     - The keep-out's 3 um halo reached into the SW partition, where its rails, straps, pins and
       register files lay, and no top-level blockage can clear them.
     - high
     - The partition's R0 floorplan keeps a margin at its inner corner free of cells, pins and M1 to
       M5 metal, and the register files stay clear of it.
     - floorplan check that finds no shape on M1 to M7 and no cell in the grown keep-out of the
       top's layout
     - fixed in plan, run planned
   * - DR-09
     - Fed at single bump points, the top alone dropped about 3%, and a partition cell sees the
       top's drop plus its own.
     - high
     - The limit is split into 2.0% for the top and 1.0% for the partition, and each bump is fed as
       several points.
     - each level's IR check, and the script that adds the top's drop at each copy's pins to the
       partition's own
     - fixed in plan, run planned
   * - DR-10
     - A core sized at 52% of the synthesized area ends at 61 to 69% after scan, tree and repair.
     - medium
     - The core is sized with 30% growth over the synthesized area, and utilization is judged on
       the routed partition.
     - utilization of the routed partition in the floorplan check
     - fixed in plan, run planned
   * - DR-11
     - With ``scan_en_i`` held at 1 in the flow, gated registers had no clock, got no hold repair,
       and failed hold at FF in sign-off.
     - high
     - The flow's SDC leaves ``scan_en_i`` free, and the sign-off SDCs hold it per mode.
     - flow timing report with no unclocked register, sign-off shift hold, shift timing run
     - fixed in plan, run planned
   * - DR-12
     - Port budgets read from flat paths need the routed top, so every change rebuilds both levels
       with no sure convergence.
     - medium
     - Budgets are derived from the floorplan's worst-copy distances before the first partition
       run.
     - flat timing run with the slack at every pin of all four copies
     - fixed in plan, run planned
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
     - ``tad_top_tb`` marking run with overlapping single events of both readers and of one reader
     - fixed in specification, test planned
   * - SR-04
     - Chatter on reader 0 filled all eight shared entries, so an event on reader 1 was lost.
     - high
     - Each reader has its own four entries.
     - ``tad_top_tb`` overflow run with one reader chattering while the other has single and paired
       events
     - fixed in specification, test planned
   * - SR-05
     - After reset or a gap, a dropout could start on a window that held too few valid samples.
     - medium
     - Reset or an invalid beat empties the window and ends an open event, and no event starts
       until the window is full.
     - ``tad_part_tb`` detect run, ``tad_top_tb`` dropout run
     - fixed in specification, test planned
   * - SR-06
     - The severity that selects the scale could still rise after the interval's first LLR had
       left, so one event used two scales.
     - high
     - The severity is taken *P* cycles after the onset or at the end if earlier, and the
       programming rule includes *P*.
     - ``tad_top_tb`` marking run with deepening events, and an assertion that no verdict or scale
       changes after an interval's first LLR has left
     - fixed in specification, test planned
