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
The rule columns give the figures that the floorplan and grid scripts compute for the partition of
85.320 x 87.480 um (floorplan at 52% utilization). The column "Release run" of each table gives
the figures of Release 1.2, run build-ed4f8dc (the build of commits c06406f and ed4f8dc at 8
threads; Top Rebuild on the 52% Partition, section 12), as ``scripts/integration_figures.py`` measured
them on that run's databases, check outputs and sign-off report
(``runs/release_1.2_integration.txt``; Release 1.1's and 1.0's are in
``runs/release_1.1_integration.txt`` and ``runs/release_1.0_integration.txt``); it is empty where the
figure is a setting that no run changes. Figures that rest on the typical-only models of the SRAMs
and register files (section 10) are marked as estimates.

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
     - 85.320 x 87.480 um
   * - Core height
     - two partitions and a channel of at least 11.50 um, rounded up to whole rows (0.27 um)
     - 186.570 um
     - 186.570 um, 691 rows of 0.270 um
   * - Die height
     - core height and 1.08 um (four rows) on each side
     - 188.730 um
     - 188.730 um, the core 1.080 um in from each side
   * - Die width
     - 1.30 times the die height, the core rounded down to whole sites (0.054 um)
     - 245.322 um
     - 245.322 um, 1.300 times the die height; core 243.162 um, 4503 sites
   * - Channel between copies
     - core height less two partitions; the script stops above 12.00 um
     - 11.610 um
     - 11.610 um in both columns; the channel check passed
   * - Centre band
     - core width less two partitions
     - 72.522 um
     - 72.456 um, x = 86.424 to 158.880 um
   * - Partition copies
     - in the core's corners: ``u_part_0`` MX (NW), ``u_part_1`` R0 (SW), ``u_part_2`` R180 (NE),
       ``u_part_3`` MY (SE)
     - SW copy from (1.080, 1.080) um
     - lower left corners, and offsets (x, y) in from the core's corners, in um: ``u_part_0`` MX
       (1.104, 100.170), in by (0.024, 0.000); ``u_part_1`` R0 (1.104, 1.080), in by (0.024, 0.000);
       ``u_part_2`` R180 (158.880, 100.170), in by (0.042, 0.000); ``u_part_3`` MY (158.880, 1.080),
       in by (0.042, 0.000)
   * - SRAMs
     - two ``fakeram_256x64`` flush with the core's north edge, 1.0 um from each band-facing
       partition edge, actuator 0 in MY (west), actuator 1 in R0 (east)
     - north end of the band
     - actuator 0 ``gen_act[0].u_llrbuf.u_ram.u_mem`` MY (87.424, 145.632) to (104.144, 187.632);
       actuator 1 ``gen_act[1].u_llrbuf.u_ram.u_mem`` R0 (141.160, 145.632) to (157.880, 187.632);
       0.018 um below the core's north edge, 1.000 um from the band's west edge and 1.000 um from
       its east edge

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
     - west, M6, 164 pins: readers 0 and 1 (82) from 29.773 um below to 3.763 um above the
       horizontal centre line, readers 3 and 2 (82) from 6.387 um above to 18.227 um above the
       horizontal centre line
   * - ``clk_i`` (1)
     - north
     - M7
     - within 1 um of the vertical centre line, on the track nearest it (x = 122.640 um by the
       rule)
     - north, M7, 1 pin, x = 122.640 um, 0.021 um west of the vertical centre line
   * - ``llr_in_i``, ``llr_in_valid_i`` (50)
     - north
     - M7
     - actuator 0 from the band's west edge + 2 um to the centre line - 3 um, actuator 1 from the
       centre line + 3 um to the band's east edge - 2 um
     - north, M7, 50 pins: actuator 0 (25) from 33.621 um west to 3.605 um west of the vertical
       centre line, actuator 1 (25) from 3.627 um east to 33.579 um east of the vertical centre line
   * - ``rsmp_o``, ``rsmp_valid_o`` (164)
     - north
     - M7
     - readers 0 and 1 over the west copies, readers 2 and 3 over the east copies: one track
       apart, in the order of the copies' pins and centred on their mean x
     - north, M7, 164 pins: readers 0 and 1 (82) from 59.733 um west to 54.549 um west of the
       vertical centre line, 0.064 um apart, in the order of the copies' pins, centred 0.013 um west
       of their mean x; readers 2 and 3 (82) from 54.507 um east to 59.691 um east of the vertical
       centre line, 0.064 um apart, in the order of the copies' pins, centred 0.011 um west of their
       mean x
   * - ``llr_out_o``, ``llr_out_valid_o`` (58)
     - east
     - M6
     - within 25 um of the horizontal centre line
     - east, M6, 58 pins from 24.589 um below to 24.563 um above the horizontal centre line
   * - ``ring_data_i``, ``ring_frame_i``, ``clk_ring_i``, ``rst_ni``, ``ring_data_o``,
       ``ring_frame_o`` (20)
     - south
     - M7
     - within 8 um of the vertical centre line
     - south, M7, 20 pins from 7.573 um west to 7.595 um east of the vertical centre line
   * - ``scan_en_i``, chains 16 and 17 (5)
     - south
     - M7
     - 16 to 9 um west of the vertical centre line
     - south, M7, 5 pins from 15.317 um west to 9.685 um west of the vertical centre line
   * - chains 18 to 20 (6)
     - south
     - M7
     - 9 to 16 um east of the vertical centre line
     - south, M7, 6 pins from 9.579 um east to 15.403 um east of the vertical centre line
   * - chains 0 to 15 (32)
     - south
     - M7
     - chains 0 to 7 under the west copies, 8 to 15 under the east copies, four tracks apart, in
       the order of the copies' scan pins and centred on their mean x
     - south, M7, 32 pins: chains 0 to 7 (16) from 115.157 um west to 111.317 um west of the
       vertical centre line, 0.256 um apart, in the order of the copies' pins, centred 0.028 um east
       of their mean x; chains 8 to 15 (16) from 111.339 um east to 115.179 um east of the vertical
       centre line, 0.256 um apart, in the order of the copies' pins, centred 0.012 um east of their
       mean x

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

The scan ports carry no data in func, and the specification gives them no budget there. Chains 0 to
15 run straight between these pins and the partitions, whose own budgets (Turin-TAD Reader Partition
Budgets, section 2) leave the top 350 ps in and 220 ps out of the cycle, so the SDC gives the
outside 100 ps in and 50 ps out. ``scan_en_i`` is held by case analysis in the two modes, and
``rst_ni`` is bounded by a maximum delay to the reset synchronizers instead of a port delay (section
5).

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
     - 8 pins on the north edge, M5 0.024 x 0.192 um, x = 70.236 to 71.676 um
   * - ``fr_i``
     - 1
     - north
     - M5
     - 1 pin on the north edge, M5 0.024 x 0.192 um, x = 68.940 um
   * - ``rsmp_o``, ``rsmp_valid_o``
     - 41
     - north
     - M5
     - 41 pins on the north edge, M5 0.024 x 0.192 um, x = 61.356 to 67.644 um
   * - ``smp_i``, ``smp_valid_i``
     - 41
     - north
     - M5
     - 41 pins on the north edge, M5 0.024 x 0.192 um, x = 53.292 to 59.580 um
   * - ``rst_ni``
     - 1
     - north
     - M5
     - 1 pin on the north edge, M5 0.024 x 0.192 um, x = 51.996 um
   * - ``cfg_i``
     - 254
     - north
     - M5
     - 254 pins on the north edge, M5 0.024 x 0.192 um, x = 10.236 to 50.700 um
   * - ``scan_en_i``, ``scan_in_i``, ``scan_out_o``
     - 9
     - north
     - M5
     - 9 pins on the north edge, M5 0.024 x 0.192 um, x = 7.788 to 8.940 um
   * - ``clk_i``
     - 1
     - east, just below bank 1's row halo
     - M4
     - 1 pin on the east edge, M4 0.192 x 0.024 um, y = 51.324 um, 2.004 um below the south edge of
       bank 1 (y = 53.328 um)

The partition's port budgets are given in the following table as its SDC states them at this
writing; the Turin-TAD Reader Partition Budgets, section 2, derive them from the rebuilt top's
floorplan, and the hand-off SDC carries whatever the SDC states when ``make handoff`` runs. They
count from the mean clock arrival at the partition's registers; the minimum input delays are
-20 ps (the top may deliver an input up to 20 ps before the mean clock), and the minimum output
delays -20 ps (the partition holds each output until at least 20 ps after it; the top's path from
the pin covers the rest of its hold window). Release 1.0 carries minimum output delays of 0 ps.
Inputs are driven as by a ``BUFx2_ASAP7_75t_R``, the clock as by a ``BUFx4_ASAP7_75t_R`` (weaker
than the H-tree's leg buffer, a ``BUFx12f_ASAP7_75t_L``), and outputs drive 3 fF.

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

The flat timing run judges every partition pin of all four copies against these budgets. Release
1.0 (commit 9a7cc83) carries the earlier budgets of the scan inputs, 270 ps in func and 3170 ps in
shift, and its flat run found 4 of 2,832 pin checks over budget at SS in each mode: ``scan_in_i[2]``
of ``u_part_2`` and ``u_part_3`` by 11.7 and 3.1 ps (func) and 9.5 and 0.9 ps (shift), and
``rst_ni`` of the same copies by 1.9 and 2.2 ps, each with some 390 ps of slack inside the
partition (``runs/release_1.0_flat``). The budgets above were re-derived after the release from
the scan inputs' unbuffered wire over a copy (Turin-TAD Reader Partition Budgets, section 1.2), and
the top's repair sessions now read the copies' clock latency behind the leg buffer (section 4 of
the same document).

4. Clocks
=========

The block's two clocks enter as the following table lists. The tree inside the block is built and
timed for a clock that arrives at the port at time 0, driven as by a ``BUFx2_ASAP7_75t_R``, with no
source latency. Every port delay of the block counts from the mean clock arrival at its registers,
so the SoC's registers that talk to the block should see their clock edge that much after the edge
at ``clk_i`` (or ``clk_ring_i``). The middle columns give the figures of the routed top of run
final-7 on the earlier outline (sign-off run signoff-9 and the flat run on final-7), the last those
of Release 1.2.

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
     - ``clk_i`` north, M7, x = 122.640 um, 0.021 um west of the vertical centre line;
       ``clk_ring_i`` south, M7, x = 122.256 um, 0.405 um west of the vertical centre line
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
     - ``core_clk`` 300.1 / 226.1 / 184.3 ps; ``ring_clk`` 109.7 / 77.5 / 60.1 ps (sign-off, verdict
       PASS)
   * - Insertion to any sink, SS
     - 385.0 ps (flat run), limit 595 ps
     - 146.7 to 152.5 ps (final-7)
     - ``core_clk`` 370.6 ps (flat run, extracted parasitics); ``ring_clk`` 117.2 to 120.7 ps (the
       top's final report)
   * - Skew through the hierarchy, SS
     - 86.1 ps (flat run), limit 100 ps
     -
     - 77.8 ps (flat run, extracted parasitics)
   * - Spread of the four partition taps, SS
     - 1.8 ps (flat run), limit 20 ps
     -
     - 0.7 ps, taps 162.7 to 163.5 ps (flat run, extracted parasitics)

The two clocks are asynchronous to each other, and the block needs no phase relation between them.
Every path between them ends in the register bridge and is bounded by a maximum delay of one core
period without clock latency, with no hold check.

Inside the block, ``core_clk`` reaches each partition copy at its ``clk_i`` on the band-facing
(east) edge, on M4, from a leg of the H-tree (Turin-TAD Implementation Plan, section 3.1 and
section 3.6). The global route stage sets the route guides of the H-tree's split and legs to the
planned path (section 3.6.4 of the plan), so that a SoC flow that routes the block again keeps the
legs equal only if it keeps those guides or routes the legs by the plan as well. The partition's
tree is built against its own clock pin, and its Liberty views state that tree's latency as
``min_clock_tree_path`` and ``max_clock_tree_path``; the partition of Release 1.0 (part-52i) gives
137.3 to 177.1 ps at SS (rising edge). The top's own tree aims at the taps' mean arrival plus the
middle of that range, so a new partition view moves the top's target with it.

5. Resets
=========

``rst_ni`` is asynchronous and active low, and enters on the south side on M7. Each clock domain has
its own synchronizer (two synchronizing stages and an output stage, all three non-scan
``DFFASRHQNx1`` that clear at once on ``rst_ni``), so the block needs no synchronized reset from
outside, and each domain is in reset from the fall of ``rst_ni`` whether or not its clock runs. The
SoC must hold ``rst_ni`` low for at least 8 cycles of the slower running clock and wait 4
``core_clk`` and 4 ``ring_clk`` cycles after it rises before it presents traffic (Turin-TAD
Interface Definition, section 1.1). ``rst_ni`` is bounded by a maximum delay of 889 ps to the
synchronizers, with no hold check. The behaviour of each domain in reset alone is summarized in the
following table from the Turin-TAD Top Level Specification, section 5.8.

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
     - from the first rising edge of ``clk_i`` after ``rst_ni`` falls, registers hold their reset
       values, the queues are empty, the log is clear, the position is held, and the partitions
       are kept in reset (their registers take their reset values from the third edge)
     - ``llr_out_valid_o`` is 0 from the first rising edge of ``clk_i`` after ``rst_ni`` falls and
       ``rsmp_valid_o`` from the third, and neither is defined before its edge; the ring node
       forwards frames and answers accesses with ``RingStatError`` until the core's exit from
       reset has crossed into the ring domain (up to three ``ring_clk`` cycles)
   * - Ring alone
     - on the third rising edge of ``clk_ring_i`` after ``rst_ni`` rises
     - the bridge's request flag is 0 from the fall of ``rst_ni``; the node and the rest of the
       ring side of the bridge hold their reset values from the first rising edge of
       ``clk_ring_i`` after it
     - ``ring_frame_o`` is 0, no access reaches the registers, and the datapath runs on its
       registers' current values
   * - Both
     - each on its own clock
     - all of the above
     - ``ring_frame_o`` is 0, and ``rsmp_valid_o`` and ``llr_out_valid_o`` are 0 from the edges
       of ``clk_i`` given above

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
     - 7 columns and 6 rows, 21 VDD and 21 VSS bumps (VDD where column + row is even), rows at y =
       16.200, 48.600, 81.000, 113.400, 145.800 and 178.200 um
   * - Pad centre x
     - the nearest M9 strap of the other rail to the column's x
     - VDD pads at x = 13.880, 46.280, 78.680, 111.080, 143.480, 175.880 and 208.280; VSS pads at x
       = 16.580, 48.980, 81.380, 113.780, 146.180, 178.580 and 210.980 um; each on the other rail's
       M9 strap nearest its column's x
   * - Pins
     - every M9 strap of the pad's rail under the pad becomes a pin of that rail
     - VDD 84 M9 pins, 4 under each pad; VSS 84 M9 pins, 4 under each pad; each on a strap of its
       rail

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
supply's own drop up to the bumps is not included. Release 1.0 read 1.32% on VDD and 1.83% on VSS
for the top's own drop (sign-off), 0.44% and 0.45% inside the partition, and a sum of at most
2.28% at any copy's pins (``u_part_2``, VSS; ``make ir-sum``, ``runs/release_1.0_flat``). The drop
rests on the SRAMs' and register files'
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
     - placement blockage (86.424, 63.560) to (111.424, 88.560), 25.000 x 25.000 um; the keep-out
       check passed
   * - Halo on M1, M2, M4 and M7
     - routing obstruction over the keep-out grown by 3 um (in Release 1.0 on M3 and M5 too)
     - (83.400, 60.560) to (114.400, 91.560)
     - (83.424, 60.560) to (114.424, 91.560) on M1, M2, M4 and M7, the keep-out grown by 3.000 um
   * - Halo on M3 and M5
     - from commit ca5307f: the same, with its west and east edges half the layer's pitch (18 nm on
       M3, 24 nm on M5) further out
     - (83.382, 60.560) to (114.418, 91.560) on M3, (83.376, 60.560) to (114.424, 91.560) on M5
     - (83.406, 60.560) to (114.442, 91.560) on M3, 0.018 um further west and 0.018 um further east
       than on M1, M2, M4 and M7; (83.400, 60.560) to (114.448, 91.560) on M5, 0.024 um further west
       and 0.024 um further east (Release 1.0 had no such edges)
   * - Halo on M6
     - the same, with its south and north edges half an M6 pitch (32 nm) further out
     - (83.400, 60.528) to (114.400, 91.592)
     - (83.424, 60.528) to (114.424, 91.592), 0.032 um further south and 0.032 um further north than
       on the other layers
   * - Rows
     - cut around the halo
     -
     - no row enters the halo (83.424, 60.560) to (114.424, 91.560); the nearest rows stand 0.048 um
       west, 0.080 um south, 0.002 um east and 0.240 um north of it
   * - Partition margin
     - 3.24 x 28.08 um at each copy's inner corner, free of cells, pins and M1 to M5 metal
     - (82.080, 59.400) to (85.320, 87.480) in R0
     - (82.080, 59.400) to (85.320, 87.480) in R0, 3.240 x 28.080 um, at the inner corner of all
       four copies; M1 to M5 obstructed, no cell, pin or M1 to M5 wire in it

The M6 obstruction is wider because, with its edge at the halo, the first M6 track beyond it let a
via land whose M5 and M7 enclosures stood 61 nm from those layers' obstructions: every routed run
from drt-3 to final-6 ended with that one router marker. Half a pitch more closes that track to M6.
The 3 um rule is only made stricter. The block's power mesh on M8 and M9 passes over the keep-out.
The monitor itself is placed by the SoC. The project's keep-out check passed on the routed top of
Release 1.0 (``runs/release_1.0_flat``), of Release 1.1 (``runs/clean_69ef7ec_flat``) and of
Release 1.2 (``runs/build_ed4f8dc_flat``).

8. Scan
=======

The block has 21 scan chains, reached by ``scan_in_i`` and ``scan_out_o``, with ``scan_en_i`` as
the shift enable of every scan flop and the test enable of every clock gate; it is never
registered. The sign-off SDCs hold ``scan_en_i`` at 0 in func and at 1 in shift. The scan flops of
ASAP7 have only an inverted output, so every stage inverts, and a chain's output is its input
delayed by the chain length and inverted when the length is odd.

The chains and the order of their segments are given in the following table, with the lengths of the
scan flush of run final-7 and those that the databases of Release 1.0 give; the flush of Release 1.0
passed on all 21 chains with the same lengths. Chain 4r + c passes through chain c of copy
``u_part_r``. Every chain is stitched by the flow in placement order: its level's flops of the
chain's clock are split into as many vertical strips of equal count as there are chains, west to
east, and a chain runs from its scan input south through the west half of its strip and back north
through the east half to its scan output. Every stage of each reset synchronizer, the output stage
included, and the bridge's ring-side request flag are non-scan ``DFFASRHQNx1`` outside the chains,
and no chain ends on the first stage of a ``prim_flop_2sync``.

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
     - 479 flops each, inverted (traced in the databases)
   * - 1, 3, ..., 15
     - ``clk_i``
     - as above
     - 480
     - not inverted
     - 480 flops each, not inverted (traced in the databases)
   * - 16 to 19
     - ``clk_i``
     - ``scan_in_i[k]``, strip k - 16 of 4 of the top's core-domain flops, west to east,
       ``scan_out_o[k]``
     - 1420 each
     - not inverted
     - chain 16 1451 flops, inverted; chains 17 to 19 1452 flops each, not inverted (traced in
       the databases)
   * - 20
     - ``clk_ring_i``
     - ``scan_in_i[20]``, the top's ring-domain flops in one strip, ``scan_out_o[20]``
     - 140
     - not inverted
     - 138 flops, not inverted (traced in the databases)

The flush counted 13,492 scan flops in all on final-7 and on Release 1.0, and 13,617 on Release
1.2 (run build-ed4f8dc).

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
   * - Hand-off views against the flat run
     - The Liberty models are not compared with flat timing, and the written SDCs have been read
       back by OpenROAD alone (section 11).
   * - Corner-dependent parasitics
     - The three corners' SPEF are one extraction with the kit's one set of rules.
   * - Memories at SS and FF
     - Only typical models exist; the 10% derate stands in for the corners (section 10).
   * - Partition port budgets
     - The flat run of Release 1.0 left 4 pin checks over budget at SS in each mode (section
       3.2); those of Release 1.1 (run clean-69ef7ec) and Release 1.2 (run build-ed4f8dc) left
       none, with 23.9 ps and 19.0 ps the least spare (``runs/tad_top_rebuild.rst``, section 10,
       and the Turin-TAD Reader Partition Budgets, section 2.1).
   * - Drop up to the bumps
     - The package and the SoC's supply are outside the block's drop analysis.
   * - Antennas
     - Sign-off reports the antenna check as not applicable.
   * - The monitor
     - The monitor in the keep-out and its own wiring are the SoC's. The top's abstract LEF
       obstructs the keep-out like the rest of the outline on M1 to M9, so placing the monitor
       there needs a view that this hand-off does not write.
