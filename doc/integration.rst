.. ------------------------------------------------------------------------------------------------
.. integration.rst: notes for chip integration
.. ------------------------------------------------------------------------------------------------

===============================
Turin-TAD Integration Notes
===============================

1. Overview
===========

Turin-TAD is delivered as one hard block, ``tad_top``, with four copies of the reader partition
``tad_part`` inside. Its ports, formats and registers are defined in the Turin-TAD Interface
Definition, and its floorplan, clocking and power in the Turin-TAD Implementation Plan. These
notes list what chip integration needs to place, supply, clock, reset and test the block, and the
views that ``make handoff`` writes for it.

Each figure names its source: a rule of a flow script, a constraint file, or the record of a run.
The top's outline is being rebuilt around the partition of 85.320 x 87.480 um (floorplan at 52%
utilization), so every outline figure below is computed from the floorplan script's rules and not
taken from an earlier run. The column "Release run" of each table is kept for the figures of the
release run, which alone states where the rebuilt block's pins and shapes stand: each of its cells
reads "from the release run" until that run's figure is entered, and is empty where the figure is
a setting that no run changes. Figures that rest on the typical-only models of the SRAMs and
register files (section 10) are marked as estimates.

2. Outline
==========

The outline follows from the partition's size by the rules of the top's floorplan script, as the
following table shows. ``place_macro`` then puts each partition copy's pins on the top's tracks,
which can move a copy by part of a track pitch (on the earlier outline it moved the west copies
0.024 um east and left the east copies 0.042 um short of the core's edge).

.. list-table::
   :header-rows: 1
   :widths: 20 40 20 20

   * - Figure
     - Rule (top floorplan script)
     - By the rule
     - Release run
   * - Partition die
     - the partition floorplan at 52% utilization
     - 85.320 x 87.480 um
     - from the release run
   * - Core height
     - two partitions and a channel of at least 11.50 um, rounded up to whole rows (0.27 um)
     - 186.570 um
     - from the release run
   * - Die height
     - core height and 1.08 um (four rows) on each side
     - 188.730 um
     - from the release run
   * - Die width
     - 1.30 times the die height, the core rounded down to whole sites (0.054 um)
     - 245.322 um
     - from the release run
   * - Channel between copies
     - core height less two partitions; the script stops above 12.00 um
     - 11.610 um
     - from the release run
   * - Centre band
     - core width less two partitions
     - 72.522 um
     - from the release run
   * - Partition copies
     - in the core's corners: ``u_part_0`` MX (NW), ``u_part_1`` R0 (SW), ``u_part_2`` R180 (NE),
       ``u_part_3`` MY (SE)
     - SW copy from (1.080, 1.080) um
     - from the release run
   * - SRAMs
     - two ``fakeram_256x64`` flush with the core's north edge, 1.0 um from each band-facing
       partition edge, actuator 0 in MY (west), actuator 1 in R0 (east)
     - north end of the band
     - from the release run

3. Pins
=======

3.1 Block Pins
--------------

The block's pins are listed per side in the following table. Pins on the west and east edges are
M6 shapes of 0.256 x 0.032 um, and pins on the north and south edges M7 shapes of
0.032 x 0.256 um, on the top's tracks (0.064 um pitch, 0.016 um offset), so that they may lie over
a partition copy. Each group is spread evenly over its segment. The segments are stated relative
to the die's centre lines, x = 122.661 um and y = 94.365 um by the rule of section 2.

.. list-table::
   :header-rows: 1
   :widths: 25 7 7 31 30

   * - Ports (pins)
     - Side
     - Layer
     - Segment (floorplan script)
     - Release run
   * - ``smp_i``, ``smp_valid_i`` (164)
     - west
     - M6
     - readers 0 and 1 from 30 um below to 4 um above the west channel's centre line, readers 3
       and 2 (in that order) from 0.5 to 12.5 um above the NW copy's south edge
     - from the release run
   * - ``clk_i`` (1)
     - north
     - M7
     - within 1 um of the vertical centre line, on the track nearest it (x = 122.640 um by the
       rule)
     - from the release run
   * - ``llr_in_i``, ``llr_in_valid_i`` (50)
     - north
     - M7
     - actuator 0 from the band's west edge + 2 um to the centre line - 3 um, actuator 1 from the
       centre line + 3 um to the band's east edge - 2 um
     - from the release run
   * - ``rsmp_o``, ``rsmp_valid_o`` (164)
     - north
     - M7
     - readers 0 and 1 over the west copies, readers 2 and 3 over the east copies: one track
       apart, in the order of the copies' pins and centred on their mean x
     - from the release run
   * - ``llr_out_o``, ``llr_out_valid_o`` (58)
     - east
     - M6
     - within 25 um of the horizontal centre line
     - from the release run
   * - ``ring_data_i``, ``ring_frame_i``, ``clk_ring_i``, ``rst_ni``, ``ring_data_o``,
       ``ring_frame_o`` (20)
     - south
     - M7
     - within 8 um of the vertical centre line
     - from the release run
   * - ``scan_en_i``, chains 16 and 17 (5)
     - south
     - M7
     - 16 to 9 um west of the vertical centre line
     - from the release run
   * - chains 18 to 20 (6)
     - south
     - M7
     - 9 to 16 um east of the vertical centre line
     - from the release run
   * - chains 0 to 15 (32)
     - south
     - M7
     - chains 0 to 7 under the west copies, 8 to 15 under the east copies, four tracks apart, in
       the order of the copies' scan pins and centred on their mean x
     - from the release run

The port budgets of the block are those of the Turin-TAD requirements, as the top's SDC states
them, and are listed in the following table. Each delay counts from the mean clock arrival at the
block's registers (section 4), because the block sits inside the SoC. Every port has a minimum
delay of 0 ps against its clock, every input is driven as by a ``BUFx2_ASAP7_75t_R``, and every
output drives 5 fF.

=============================================  ==========  ================  ================
Ports                                          Clock       func (max)        shift (max)
=============================================  ==========  ================  ================
``smp_i``, ``smp_valid_i``                     core_clk    input 400 ps      input 3.0 ns
``rsmp_o``, ``rsmp_valid_o``                   core_clk    output 360 ps     output 3.0 ns
``llr_in_i``, ``llr_in_valid_i``               core_clk    input 440 ps      input 3.0 ns
``llr_out_o``, ``llr_out_valid_o``             core_clk    output 320 ps     output 3.0 ns
``ring_data_i``, ``ring_frame_i``              ring_clk    input 2.0 ns      input 3.0 ns
``ring_data_o``, ``ring_frame_o``              ring_clk    output 2.0 ns     output 3.0 ns
``scan_in_i[19:0]``, ``scan_out_o[19:0]``      core_clk    in 100, out 50    3.0 ns each way
``scan_in_i[20]``, ``scan_out_o[20]``          ring_clk    in 100, out 50    3.0 ns each way
``scan_en_i``                                  both        held at 0         held at 1
``rst_ni``                                     core_clk    889 ps, no hold   889 ps, no hold
=============================================  ==========  ================  ================

The scan ports carry no data in func, and the specification gives them no budget there. Chains 0
to 15 run straight between these pins and the partitions, whose own budgets leave the top 270 ps in
and 220 ps out of the cycle, so the SDC gives the outside 100 ps in and 50 ps out. ``scan_en_i`` is
held by case analysis in the two modes, and ``rst_ni`` is bounded by a maximum delay to the reset
synchronizers instead of a port delay (section 5).

3.2 Partition Pins
------------------

The partition's pins are placed by its floorplan script as the following table lists, in the
partition's own R0 coordinates. The channel-facing edge is the north edge of the R0 layout and the
band-facing edge its east edge; the mirrored copies keep both facing the channel and the band. The
north pins are M5 shapes of 0.024 x 0.192 um at a pitch of three M5 tracks (0.144 um), in groups
1.152 um apart, placed westwards from the row halo of the register file bank 1; a pin that would
stand at the end of an M5 strap moves one track west. The clock pin is an M4 shape of
0.192 x 0.024 um.

.. list-table::
   :header-rows: 1
   :widths: 34 8 12 12 34

   * - Group, from the inner corner westwards
     - Pins
     - Edge (R0)
     - Layer
     - Release run
   * - ``evt_o``
     - 8
     - north
     - M5
     - from the release run
   * - ``fr_i``
     - 1
     - north
     - M5
     - from the release run
   * - ``rsmp_o``, ``rsmp_valid_o``
     - 41
     - north
     - M5
     - from the release run
   * - ``smp_i``, ``smp_valid_i``
     - 41
     - north
     - M5
     - from the release run
   * - ``rst_ni``
     - 1
     - north
     - M5
     - from the release run
   * - ``cfg_i``
     - 254
     - north
     - M5
     - from the release run
   * - ``scan_en_i``, ``scan_in_i``, ``scan_out_o``
     - 9
     - north
     - M5
     - from the release run
   * - ``clk_i``
     - 1
     - east, just below bank 1's row halo
     - M4
     - from the release run

The partition's port budgets are given in the following table as its SDC states them at this
writing; the Turin-TAD Reader Partition Budgets, section 2, derive them from the rebuilt top's
floorplan, and the hand-off SDC carries whatever the SDC states when ``make handoff`` runs. They
count from the mean clock arrival at the partition's registers; the minimum input delays are
-20 ps and the minimum output delays 0 ps. Inputs are driven as by a ``BUFx2_ASAP7_75t_R``, the
clock as by a ``BUFx4_ASAP7_75t_R`` (the H-tree's last buffer), and outputs drive 3 fF.

=====================================  =====  ===============  ===============
Ports                                  Dir    func (max)       shift (max)
=====================================  =====  ===============  ===============
``smp_i``, ``smp_valid_i``             in     270 ps           270 ps
``cfg_i``, ``fr_i``, ``rst_ni``        in     270 ps           270 ps
``scan_en_i``                          in     270 ps           270 ps
``evt_o``                              out    160 ps           160 ps
``rsmp_o``, ``rsmp_valid_o``           out    530 ps           3170 ps
``scan_in_i``                          in     350 ps           3250 ps
``scan_out_o``                         out    220 ps           3170 ps
=====================================  =====  ===============  ===============

The flat timing run judges every partition pin of all four copies against these budgets. On run
final-7, against the budgets of the first partition, it found 7 (func, SS), 338 (FF) and 3 (shift,
SS) pin checks over budget (Turin-TAD Implementation Plan, section 7); the rebuilt block is judged
against the budgets above in the release run.

4. Clocks
=========

The block's two clocks enter as the following table lists. The tree inside the block is built and
timed for a clock that arrives at the port at time 0, driven as by a ``BUFx2_ASAP7_75t_R``, with no
source latency. Every port delay of the block counts from the mean clock arrival at its registers,
so the SoC's registers that talk to the block should see their clock edge that much after the edge
at ``clk_i`` (or ``clk_ring_i``). The measured figures are those of the routed top of run final-7
on the earlier outline (sign-off run signoff-9 and the flat run on final-7); the rebuilt block
states its own in the release run.

.. list-table::
   :header-rows: 1
   :widths: 24 26 26 24

   * - Figure
     - ``core_clk`` (``clk_i``)
     - ``ring_clk`` (``clk_ring_i``)
     - Release run
   * - Port
     - north, M7, over the middle of the band
     - south, M7, within 8 um of the centre line
     - from the release run
   * - Period, func / shift
     - 889 ps (1.125 GHz) / 10 ns
     - 5.0 ns (200 MHz) / 10 ns
     -
   * - Uncertainty, setup / hold
     - 27 ps / 8 ps
     - 27 ps / 8 ps
     -
   * - Mean arrival at the registers, SS / TT / FF
     - 310.6 / 232.6 / 188.3 ps (signoff-9)
     - 139.1 / 99.1 / 77.2 ps (signoff-9)
     - from the release run
   * - Insertion to any sink, SS
     - 385.0 ps (flat run), limit 595 ps
     - 146.7 to 152.5 ps (final-7)
     - from the release run
   * - Skew through the hierarchy, SS
     - 86.1 ps (flat run), limit 100 ps
     -
     - from the release run
   * - Spread of the four partition taps, SS
     - 1.8 ps (flat run), limit 20 ps
     -
     - from the release run

The two clocks are asynchronous to each other, and the block needs no phase relation between them.
Every path between them ends in the register bridge and is bounded by a maximum delay of one core
period without clock latency, with no hold check.

Inside the block, ``core_clk`` reaches each partition copy at its ``clk_i`` on the band-facing
(east) edge, on M4, from a leg of the H-tree (Turin-TAD Implementation Plan, section 3.1 and
section 3.6). The global route stage sets the route guides of the H-tree's split and legs to the
planned path (section 3.6.4 of the plan), so that a SoC flow that routes the block again keeps the
legs equal only if it keeps those guides or routes the legs by the plan as well. The partition's tree is built against its own clock pin, and its Liberty views state
that tree's latency as ``min_clock_tree_path`` and ``max_clock_tree_path``; the partition used on
final-7 gave 131.4 to 171.5 ps at SS. The top's own tree aims at the taps' mean arrival plus the
middle of that range, so a new partition view moves the top's target with it.

5. Resets
=========

``rst_ni`` is asynchronous and active low, and enters on the south side on M7. Each clock domain
has its own synchronizer (two non-scan ``DFFASRHQNx1`` stages and one plain stage), so the block
needs no synchronized reset from outside. The SoC must hold ``rst_ni`` low for at least 8 cycles of
the slower running clock and wait 4 ``core_clk`` and 4 ``ring_clk`` cycles after it rises before it
presents traffic (Turin-TAD Interface Definition, section 1.1). ``rst_ni`` is bounded by a maximum
delay of 889 ps to the synchronizers, with no hold check. The behaviour of each domain in reset
alone is summarized in the following table from the Turin-TAD Top Level Specification, section
5.8.

.. list-table::
   :header-rows: 1
   :widths: 16 24 30 30

   * - Domain in reset
     - Leaves reset
     - Inside the domain
     - Seen from outside
   * - Core alone
     - on the third rising edge of ``clk_i`` after ``rst_ni`` rises; the partitions one cycle
       later, through a register of the top, and register it once more
     - registers hold their reset values, the queues are empty, the log is clear, the position
       is held, and the partitions are kept in reset
     - ``rsmp_valid_o`` and ``llr_out_valid_o`` are 0; the ring node forwards frames and answers
       accesses with ``RingStatError`` until the core's exit from reset has crossed into the
       ring domain (up to three ``ring_clk`` cycles)
   * - Ring alone
     - on the third rising edge of ``clk_ring_i`` after ``rst_ni`` rises
     - the node and the ring side of the bridge hold their reset values
     - ``ring_frame_o`` is 0, no access reaches the registers, and the datapath runs on its
       registers' current values
   * - Both
     - each on its own clock
     - all of the above
     - every output that carries a valid or frame bit shows 0

A reset during an access discards the access in both domains, and a frame that is in the node at
that time is lost.

6. Power
========

6.1 Supply Pins
---------------

The block has one supply, ``VDD``, and one ground, ``VSS``, reached on M9 through flip-chip bumps
that the top's grid script places. The bumps, by the script's rules on the outline of section 2,
are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Figure
     - Rule (top grid script)
     - Release run
   * - Pads
     - 16 um square, on a checkerboard of 32.4 um pitch from 16.2 um off the die's lower left
       corner; VDD where column + row is even
     -
   * - Columns and rows
     - as many as fit with the pad inside the die: 7 columns and 6 rows by the rule, 21 bumps a
       rail, rows at y = 16.2, 48.6, 81.0, 113.4, 145.8 and 178.2 um
     - from the release run
   * - Pad centre x
     - the nearest M9 strap of the other rail to the column's x
     - from the release run
   * - Pins
     - every M9 strap of the pad's rail under the pad becomes a pin of that rail
     - from the release run

The partition's supply pins are its M5 straps: 0.12 um wide, a VDD and a VSS strap 0.072 um apart
in every 5.4 um, from 0.3 um off its west edge. The top joins them from M6 with vias. The
partition uses M1 to M5 only, and its rows, rails and straps end at its keep-out margin
(section 7).

6.2 Grid Layers
---------------

The grids of both levels are given in the following table, from the levels' grid scripts. Each
pitch holds one VDD and one VSS strap.

=========  ==================  ==========  ==========  ===================================
Layer      Level               Width (um)  Pitch (um)  Extent
=========  ==================  ==========  ==========  ===================================
M1, M2     partition and top   0.018       0.54        follow-pin rails
M4         both                                        supply pins of the SRAMs and
                                                       register files, joined by M5 straps
M5         partition           0.12        5.4         straps, the partition's supply pins
M5         top                 0.12        2.16        straps in the band and channels,
                                                       ending 0.45 um short of each copy;
                                                       over the SRAMs
M6         top                 0.288       4.32        across the die outside the copies
M6         top                 0.288       2.16        over each partition copy
M7         top                 0.544       5.4         across the die
M8, M9     top                 1.6         5.4         across the die, power only
=========  ==================  ==========  ==========  ===================================

The static IR drop inside the block, from the bumps to any cell, is budgeted at under 3% per rail:
2.0% for the top and 1.0% for the partition (Turin-TAD Implementation Plan, section 4.2). The
supply's own drop up to the bumps is not included. The grid over the copies was changed after the
last drop analysis, whose top figure (2.23%, final-7) was over the top's share, so the drop of the
rebuilt block is a figure of the release run. The drop rests on the SRAMs' and register files'
assumed power (section 10) and is an estimate in that part.

7. Keep-Out
===========

The thermal and process monitor's keep-out is 25 x 25 um in the centre band. Its west edge lies on
the SW copy's band-facing edge and its north edge is level with that copy's north edge, so it
stands against the copy's inner corner. It holds no cells, and no metal from M1 to M7 may come
within 3 um of it. The figures are given in the following table, computed by the floorplan
script's rules with the SW copy at the core's corner; the copy's track alignment (section 2) moves
every x by the same amount.

.. list-table::
   :header-rows: 1
   :widths: 24 40 18 18

   * - Shape
     - Rule (top floorplan script)
     - By the rule (um)
     - Release run
   * - Keep-out
     - placement blockage, 25 x 25 um against the SW copy's inner corner
     - (86.400, 63.560) to (111.400, 88.560)
     - from the release run
   * - Halo on M1 to M5 and M7
     - routing obstruction over the keep-out grown by 3 um
     - (83.400, 60.560) to (114.400, 91.560)
     - from the release run
   * - Halo on M6
     - the same, with its south and north edges half an M6 pitch (32 nm) further out
     - (83.400, 60.528) to (114.400, 91.592)
     - from the release run
   * - Rows
     - cut around the halo
     -
     - from the release run
   * - Partition margin
     - 3.24 x 28.08 um at each copy's inner corner, free of cells, pins and M1 to M5 metal
     - (82.080, 59.400) to (85.320, 87.480) in R0
     - from the release run

The M6 obstruction is wider because, with its edge at the halo, the first M6 track beyond it let a
via land whose M5 and M7 enclosures stood 61 nm from those layers' obstructions: every routed run
from drt-3 to final-6 ended with that one router marker. Half a pitch more closes that track to M6.
The 3 um rule is only made stricter. The block's power mesh on M8 and M9 passes over the keep-out.
The monitor itself is placed by the SoC. The project's keep-out check passed on the routed top of
final-7 on the earlier outline, as the records of that run show; on the rebuilt block it is a
check of the release run.

8. Scan
=======

The block has 21 scan chains, reached by ``scan_in_i`` and ``scan_out_o``, with ``scan_en_i`` as
the shift enable of every scan flop and the test enable of every clock gate; it is never
registered. The sign-off SDCs hold ``scan_en_i`` at 0 in func and at 1 in shift. The scan flops of
ASAP7 have only an inverted output, so every stage inverts, and a chain's output is its input
delayed by the chain length and inverted when the length is odd.

The chains and the order of their segments are given in the following table, with the lengths of
the scan flush of run final-7, which passed on all 21 chains. Chain 4r + c passes through chain c
of copy ``u_part_r``. Every chain is stitched by the flow in placement order: its level's flops
of the chain's clock are split into as many vertical strips of equal count as there are chains,
west to east, and a chain runs from its scan input south through the west half of its strip and
back north through the east half to its scan output. The first two stages of each reset
synchronizer are no scan flops, and no chain ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1
   :widths: 12 12 40 12 12 12

   * - Chains
     - Clock
     - Segments, in shift order
     - Flops (final-7)
     - Output
     - Release run
   * - 0, 2, ..., 14
     - ``clk_i``
     - ``scan_in_i[k]``, the top's wire, chain c of ``u_part_r`` (strip c of 4, west to east in
       the R0 layout), the top's wire, ``scan_out_o[k]``
     - 479
     - inverted
     - from the release run
   * - 1, 3, ..., 15
     - ``clk_i``
     - as above
     - 480
     - not inverted
     - from the release run
   * - 16 to 19
     - ``clk_i``
     - ``scan_in_i[k]``, strip k - 16 of 4 of the top's core-domain flops, west to east,
       ``scan_out_o[k]``
     - 1420 each
     - not inverted
     - from the release run
   * - 20
     - ``clk_ring_i``
     - ``scan_in_i[20]``, the top's ring-domain flops in one strip, ``scan_out_o[20]``
     - 140
     - not inverted
     - from the release run

The flush counted 13,492 scan flops in all. The partition's flop count does not depend on its
floorplan, but its chain lengths are stated again by the release run's flush.

9. Register Ring
================

The block is configured over the register ring only, whose facts for integration are listed in
the following table from the Turin-TAD Interface Definition, section 3.7.

=============================  ================================================================
Item                           Value
=============================  ================================================================
Ports                          ``ring_data_i[7:0]``, ``ring_frame_i`` in, ``ring_data_o[7:0]``,
                               ``ring_frame_o`` out, all on ``ring_clk``, south side, M7
Port budgets                   2.0 ns in and out in func, 3.0 ns in shift (section 3.1)
Frame                          8 bytes, one a ``ring_clk`` cycle, ``ring_frame_i`` high on each
Node                           ``RingNodeId`` = 1, forwards every byte after ``RingNodeLat`` = 10
                               ``ring_clk`` cycles
Status byte                    ``RingStatOk`` (01), ``RingStatError`` (02), ``RingStatBusy`` (04)
Crossing                       one bridge into the core domain, where all registers live
=============================  ================================================================

The programming order and the reading of the event log are described in the Turin-TAD Top Level
Specification, section 6. The marked LLRs are defined only while each actuator's registers meet
the programming rule of the Turin-TAD Interface Definition, section 3.4. In particular
``LLR_LAT`` must equal the latency of the 2D detector from ``rsmp_o`` to ``llr_in_i``, a figure
that only the SoC knows.

10. SRAMs and Register Files
============================

The block's memories are the kit's fake macros, listed in the following table. Their Liberty is
typical-only: the flow and sign-off read the same file at SS, TT and FF, and the SDCs derate their
cells by 10% (early 0.90, late 1.10) instead of 5%. Every figure that rests on these models is an
estimate: the timing of paths that start or end at a memory, the memories' share of power and
IR drop, and the hold buffers on the SRAM inputs. In these notes that is the drop of section 6.2;
the clock figures of section 4 are arrivals at clock pins, which the memories' models touch only
through their pins' capacitance.

===========================  ======  ==============================  ============================
Macro                        Count   Where                           Use
===========================  ======  ==============================  ============================
``fakeram_256x64``           2       top, north end of the band      LLR buffer, one an actuator
``fakeregfile_128x64``       8       two in each partition copy,     delay line banks
                                     along its band-facing edge
===========================  ======  ==============================  ============================

The kit's behavioural models of the memories have the wrong ports or are empty, so sign-off's
simulations use the project's own models in their place.

11. Hand-Off Views
==================

``make handoff HANDOFF_RUN=NAME`` writes the views of both levels from the signed-off databases,
one folder a level (``build/handoff/tad_part`` and ``build/handoff/tad_top``), as the following
table lists. Nothing of it is committed. The target only reads the levels' final database,
netlist and GDS and the SPEF of each corner that sign-off extracted, and never builds them; a
missing or empty input stops it before the first session, and a missing, empty or foreign view
stops it at the manifest. ``HANDOFF_PART_DIR``, ``HANDOFF_TOP_DIR``, the sign-off folders and
``HANDOFF_OUT`` name other inputs and another output folder.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File (NAME is the level)
     - Content
   * - ``NAME.gds``
     - the layout: the partition's as the top merges it, and the top's with the four copies merged
   * - ``NAME.lef``
     - abstract LEF (``write_abstract_lef -bloat_occupied_layers``): the pins, ``VDD`` and ``VSS``
       among them, and an obstruction over the whole outline on every layer that the level uses,
       M1 to M9 for the top, the keep-out included
   * - ``NAME_SS.lib``, ``NAME_TT.lib``, ``NAME_FF.lib``
     - timing model of each corner (``write_timing_model``), each written in a session of its own
       with only that corner loaded, on the corner's SPEF, clocks propagated, in the flow's mode,
       from a copy of the SDC without ``set_driving_cell``; the top's reads the partition's model
       of the same corner from this hand-off
   * - ``NAME.v``
     - final Verilog netlist
   * - ``NAME_SS.spef``, ``NAME_TT.spef``, ``NAME_FF.spef``
     - sign-off's extracted parasitics of each corner; the kit has one set of extraction rules, so
       the three are one extraction and carry the same SHA-256
   * - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - the level's SDC read in the mode (``SIGNOFF_MODE``), clocks propagated on the three
       corners' SPEF, and written back by OpenSTA with every value resolved, in ps and fF: each
       port delay names as reference the register nearest the mean clock arrival at every corner
   * - ``manifest.txt``
     - each file with its size, SHA-256, the run name and its source, each input with its size and
       SHA-256, the git commit and whether the working tree differed from it

Sign-off chooses the reference register of each port delay at each corner alone, so a port's
slack on the hand-off SDC can differ by a few picoseconds from sign-off's. Read back into OpenROAD
at SS on the databases of final-7, the SDCs gave the worst setup slacks of sign-off (partition
+0.8 ps in func; top +3.6 ps in func and +91.3 ps in shift), and the partition's worst shift-mode
port path 6519.1 ps where sign-off reports 6511.1 ps.

The block's H-tree script is handed over with the flow; how it is run on another outline is
described in the Turin-TAD Implementation Plan, section 3.6. The partition's own budget views,
which the top's placement and repair sessions read, are no hand-off view.

12. Not Checked
===============

What the records do not cover is listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - State
   * - The rebuilt outline
     - No run has yet built the top around the 85.320 x 87.480 um partition: outline, pins,
       keep-out, channels, grid, drop, timing and the flush are figures of the release run.
   * - H-tree on the rebuilt floorplan
     - The floorplan now widens the M6 obstruction; the H-tree script's keep-out query, which
       takes the taller box, has not yet run through on such a database (Turin-TAD
       Implementation Plan, section 3.6).
   * - Hand-off views against the flat run
     - The Liberty models are not compared with flat timing, and the written SDCs have been read
       back by OpenROAD alone (section 11).
   * - Corner-dependent parasitics
     - The three corners' SPEF are one extraction with the kit's one set of rules.
   * - Memories at SS and FF
     - Only typical models exist; the 10% derate stands in for the corners (section 10).
   * - Partition port budgets
     - The flat run on final-7 left partition pin checks over budget in func and shift (section
       3.2); the rebuilt block's budgets have not yet been judged by a flat run.
   * - Drop up to the bumps
     - The package and the SoC's supply are outside the block's drop analysis.
   * - Antennas
     - Sign-off reports the antenna check as not applicable.
   * - The monitor
     - The monitor in the keep-out and its own wiring are the SoC's. The top's abstract LEF
       obstructs the keep-out like the rest of the outline on M1 to M9, so placing the monitor
       there needs a view that this hand-off does not write.
