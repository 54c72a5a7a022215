.. ------------------------------------------------------------------------------------------------
.. plan.rst: implementation plan, floorplan, clocking, power and DFT
.. ------------------------------------------------------------------------------------------------

================================
Turin-TAD Implementation Plan
================================

1. Structure
============

Turin-TAD is built at two levels. The reader partition ``tad_part`` is hardened once, with metal
M1 to M5, and its abstract (LEF, Liberty per corner, GDS) is placed four times in the top
``tad_top``. The top holds its own logic and two SRAMs in a vertical centre band, routes up to M7,
and carries the power grid to M9. The data flow sets the floorplan. Samples enter on the west edge
and are staged at the west end of the west channel. Each partition exchanges its data, events,
fast-recovery commands and configuration with the top across the channel, and takes its clock from
the band. Restored samples and LLRs leave on the north and east edges, and the register ring, reset
and scan enter from the south.

Figures in this plan that are marked as estimates rest on the cell estimates of the Turin-TAD
requirements, on the macro sizes of the ASAP7 kit and on the track pitches of its technology LEF.
None is measured. They are recomputed from the first synthesis and the first placement, and the
floorplan scripts compute every position from the quantities named here.

2. Floorplan
============

2.1 Partition Size
------------------

The partition is judged at 52% utilization on its routed layout. Scan replacement, the clock tree
and timing repair add about 30% to the synthesized cell area, and the two register files occupy
2 x 8.36 x 33.6 um = 562 um2. The core area is therefore::

    A_core = (1.3 x A_syn + 562 um2) / 0.52

*A_syn*, the synthesized cell area of the partition, is a placeholder to be set from the first
synthesis. Its estimate is 3,070 um2, from 24,000 cells at an assumed average of 0.128 um2 a cell,
which gives an estimated *A_core* of 8,760 um2.

The height of the partition is set by its band-facing edge, which must hold both register files,
the clock pin and the keep-out margin (section 2.3). Its sum is given in the following table.

=============================================  ==========
Part of the band-facing edge                   Height (um)
=============================================  ==========
two rows at the south edge, rounded to M4       0.58
lower register file, rounded to 2.16 um         34.56
upper register file                             33.60
gap for the clock pin                           2.50
keep-out margin                                 28.08
two rows at the north edge, rounded up          1.12
total                                           100.44
=============================================  ==========

The width is *A_core* divided by the core height, rounded up to whole sites and tracks, which is
88.3 um (estimate). The partition is therefore about 88 x 100 um. Its height does not depend on
the synthesis result, and its width grows by about 1 um for every 100 um2 of *A_syn*.

2.2 Die, Band and Channels
--------------------------

The die holds two partitions one above the other with a channel between them, so its height is
twice the partition height plus the channel, rounded to whole rows. Its width is 1.3 times its
height, and the centre band takes what the partitions leave. The estimated figures are given in the
following table.

==========================  ==============  =====================================================
Size                        Estimate (um)   Rule
==========================  ==============  =====================================================
channel between partitions  11.6            at least 11.5 and at most 12, rounding the die to rows
die height                  212.5           2 x 100.44 + channel
die width                   276.0           1.3 x die height, rounded to the M6 track grid
centre band                 99.4            die width - 2 x 88.3
==========================  ==============  =====================================================

The partitions stand two by two, each mirrored so that its pins face the channel and its clock pin
faces the band, as the following sketch shows (not to scale).

.. code-block:: text

     north: rsmp_o of readers 0, 1 | clk_i, llr_in_i | rsmp_o of readers 2, 3
     +--------------+------------------------+--------------+
     | u_part_0  NW |                        | u_part_2  NE |
     |    MX        |         band           |    R180      |
     |== staging == W channel ==  C  == E channel ==========|
     | u_part_1  SW |[keep-out]              | u_part_3  SE |
     |    R0        |                        |    MY        |
     |              |[SRAM 0]      [SRAM 1]  |              |
     +--------------+------------------------+--------------+
     west: smp_i    south: ring, clk_ring_i, rst_ni, scan_*    east: llr_out_o

The placements are given in the following table, with the die's lower left corner as origin.

.. list-table::
   :header-rows: 1
   :widths: 34 18 30 18

   * - Object
     - Orientation
     - Lower left corner (um, estimate)
     - Size (um)
   * - ``u_part_1`` (reader 1, SW)
     - R0
     - 0, 0
     - 88.3 x 100.4
   * - ``u_part_0`` (reader 0, NW)
     - MX
     - 0, 112.0
     - 88.3 x 100.4
   * - ``u_part_3`` (reader 3, SE)
     - MY
     - 187.7, 0
     - 88.3 x 100.4
   * - ``u_part_2`` (reader 2, NE)
     - R180
     - 187.7, 112.0
     - 88.3 x 100.4
   * - keep-out
     -
     - 88.3, 75.4
     - 25 x 25
   * - LLR SRAM of actuator 0
     - MY
     - 91.3, 1.1
     - 16.72 x 42.0
   * - LLR SRAM of actuator 1
     - R0
     - 168.0, 1.1
     - 16.72 x 42.0

The samples enter on the west edge around the west channel, and their staging registers are held
in a region of the west channel next to the west edge, so that the input paths stay short. From
there the staged samples run along the channels to the partitions' pins. The two SRAMs stand at the
south end of the band, 3 um from the partitions, with their pins facing the 60 um of band between
them. That space holds the LLR buffer logic and the hold buffers of the SRAM inputs. The ASAP7 SRAM
models need about 50 ps of hold on every input, about five buffers an input, or about 740 buffers
for both SRAMs (estimate).

Each channel receives the pins of its two partitions, about 630 signals at six filter taps
(estimate). They leave the pins on M5 and run along the channel on M2, M4 and M6, which offer about
740 tracks in 11.6 um, and on M6 and M7 over the partitions. The channels are the most crowded part
of the top, and the first global route decides whether more of the traffic moves over the
partitions.

2.3 Keep-Out and Partition Margin
---------------------------------

The thermal and process monitor's keep-out is 25 x 25 um in the band. Its west edge lies on the SW
partition's band-facing edge and its north edge is level with that partition's north edge, so it
stands against the partition's inner corner. It holds no cells, and no M1 to M7 metal may come
within 3 um of it. At the top it is a placement blockage, a routing obstruction on M1 to M7 over
the keep-out grown by 3 um, and a cut in every row that crosses the grown square. The top's power
straps on M1 to M7 are cut around it, and M8 and M9 pass over it.

The grown keep-out reaches 3 um into the SW partition, along the northern 28 um of its band-facing
edge. A top-level blockage cannot clear the partition's own rails, straps and pins there, so the
partition's R0 floorplan keeps a margin of 3.24 x 28.08 um at its inner corner free of cells, pins
and M1 to M5 metal. The margin is the 3 x 28 um that the halo reaches, rounded up to whole sites
(0.054 um) and rows (0.27 um). Its rows end at the margin, and it carries a placement blockage and
routing obstructions on M1 to M5, so the grid leaves it empty too. Every copy carries the margin at
its own inner corner, and the SW copy meets the rule with it.

2.4 Macro Placement
-------------------

The two register files of a partition stand in one column against the band-facing edge, flush with
it, the lower one in the outer corner and the upper one 34.56 um above it. Both are in R0, with
their pins on the west edge facing the logic. The column ends 2.5 um below the margin, and the
partition's clock pin sits in that gap. The restored samples have a short path from the register
files to the output register.

The two LLR SRAMs stand as section 2.2 states, the one of actuator 0 (the western readers) in MY
with its pins facing east, and the one of actuator 1 in R0 with its pins facing west. Every macro
is placed by script, found by its master name, and rows end 2 um short of it.

2.5 Pins
--------

The partition's pins are listed with their edges in the Turin-TAD Reader Partition Specification,
section 4. All pins except the clock lie on the channel-facing edge, on M5 at a pitch of four
tracks (0.144 um), in groups that start next to the margin and run west: ``evt_o``, ``fr_i``,
``rsmp_o``, ``smp_i``, ``rst_ni``, ``cfg_i`` and the scan ports. The groups hold 315 pins at six
filter taps, which with the gaps between them take about 53 um of the 84 um that the edge offers
outside the margin. Pins keep clear of the ends of the M5 straps. The clock pin lies alone on the
band-facing edge, on M4.

The top's pins follow the data flow, as the following table shows. Pins on the west and east edges
are on M6 and pins on the north and south edges on M7, so that they may lie over a partition.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Ports
     - Side
     - Place (estimate)
   * - ``smp_i``, ``smp_valid_i``
     - west
     - within 40 um of the west channel's centre line
   * - ``clk_i``
     - north
     - on the band's centre line
   * - ``llr_in_i``, ``llr_in_valid_i``
     - north
     - in the band, actuator 0 west of ``clk_i`` and actuator 1 east of it
   * - ``rsmp_o``, ``rsmp_valid_o``
     - north
     - readers 0 and 1 over the NW partition, readers 2 and 3 over the NE partition
   * - ``llr_out_o``, ``llr_out_valid_o``
     - east
     - within 25 um of the east channel's centre line
   * - ``ring_*``, ``clk_ring_i``, ``rst_ni``
     - south
     - within 8 um of the band's centre line
   * - ``scan_*``
     - south
     - the top's chains beside the ring pins, each partition's chains on its own side

2.6 Layers
----------

The use of the metal layers is given in the following table.

=========  ===================================  ========================================
Layer      Partition                            Top
=========  ===================================  ========================================
M1, M2     rails, signals                       rails in the band and channels, signals
M3, M4     signals                              signals
M5         signals, power straps (supply pins)  signals, power straps in band and channels
M6, M7     not used                             signals, clock tree, power straps
M8, M9     not used                             power only, bumps on M9
=========  ===================================  ========================================

3. Clocking
===========

3.1 Core Clock Tree
-------------------

``core_clk`` is distributed by a scripted H-tree on M6 and M7 with a non-default rule of double
width and double spacing. It runs from ``clk_i`` to the die centre C, where the two channels meet
the band, and from there to the four partition clock pins (the taps) and to the root of the top's
own tree. The segments are listed in the following table for the SW partition. The other three
legs are its mirror images.

=======================  =====  ==================================================  ===========
Segment                  Layer  From, to (um, estimate)                             Length (um)
=======================  =====  ==================================================  ===========
trunk                    M7     ``clk_i`` pin (138.0, 212.5) to C (138.0, 106.2)    106.2
first split              M6     C to the west branch point B_W (83.3, 106.2)        54.7
leg                      M7     B_W to (83.3, 70.6)                                 35.7
tap jog                  M6     (83.3, 70.6) to the SW tap (88.3, 70.6)             5.0
=======================  =====  ==================================================  ===========

Each tap is the partition's ``clk_i`` pin on its band-facing edge, just below the margin. A
symmetric leg would run down the band side of the partition's edge from the channel to the tap.
For the SW partition that path crosses the keep-out and its halo, which span x = 85.3 to 116.3 um
and y = 72.4 to 103.4 um. The SW leg is therefore bent west, so that it runs over the partition
5 um from the edge, 2 um outside the halo, and reaches the tap by a 5 um jog that passes 1.9 um
below the halo. The first split runs along the channel's centre line, 2.8 um above the halo.

The other three legs are drawn to the same shape, mirrored, with the same layers, lengths, rule
and buffers, so they match the SW leg by construction. The branch points B_W and B_E lie in the
channels, where their buffers can be placed, and each carries the buffer that drives its two
legs. The script places the buffers at fixed positions, routes the segments as fixed wires, and
then lets clock tree synthesis build only below the taps and the top's root.

3.2 Clock Budgets
-----------------

The clock budgets are given in the following table. The limits come from the Turin-TAD
requirements, and the split between the levels is this plan's.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Budget
     - Value
     - Basis
   * - Insertion delay, ``clk_i`` to any flop or macro clock pin
     - at most 595 ps
     - requirement
   * - H-tree, ``clk_i`` to each tap
     - about 250 ps
     - first split (estimate)
   * - Partition tree, tap to its flops and register files
     - about 250 ps
     - first split (estimate)
   * - Top's own tree, ``clk_i`` to its flops and SRAMs
     - tap plus partition latency
     - balance at the port registers
   * - Spread of the four taps
     - at most 20 ps
     - requirement
   * - Skew through the hierarchy
     - at most 100 ps
     - requirement
   * - of which tap spread
     - 20 ps
     - allocation
   * - of which skew inside the partition
     - 40 ps
     - allocation
   * - of which top tree against partition trees
     - 40 ps
     - allocation

The partition's tree is built against its own clock pin, and the latency that its Liberty views
give is the target for the top's tree. Flat timing then measures the insertion, skew and tap spread
across both levels.

3.3 Top Tree and SRAM Clocks
----------------------------

The top's own tree starts at C and is balanced to the latency of the partitions' port registers,
so that the paths between the partitions and the top see little skew. The tree builder would put
the two SRAMs on a macro tree at a different depth from the registers. Their clock pins are
therefore disconnected before clock tree synthesis and connected afterwards to a leaf net of the
register tree whose latency matches the registers around them.

3.4 Ring Clock
--------------

``ring_clk`` enters on the south edge and has its own small tree in the south end of the band,
where the ring node, the ring side of the bridge and the ring-domain flops are placed.

3.5 Clock Gates
---------------

Clock gates are explicit ``prim_clock_gating`` instances, which hold an ``ICGx*`` cell, with
``scan_en_i`` on the test enable. Synthesis runs no clock-gate inference. The tree builder sees the
gated nets as part of the tree below the taps and the top's root.

4. Power
========

4.1 Grids
---------

The partition has follow-pin rails on M1 and M2 and vertical straps on M5, which cross the register
files' M4 supply pins and are the partition's supply pins. Its rails and straps are cut in the
margin. The top has rails on M1 and M2 in the band and channels, straps on M5 over the band that
cross the SRAMs' M4 supply pins, straps on M6 and M7 across the die, and a mesh on M8 and M9. The
M6 straps join the partitions' M5 pins by vias. Strap widths and pitches are set in the grid
scripts from the IR budget.

4.2 IR Drop Budget
------------------

The static drop limit of 3% per rail applies to each cell, and a cell in a partition sees the top's
drop at the partition's pins plus the partition's own. The limit is therefore split into 2.0% for
the top and 1.0% for the partition. Each level's own IR check runs against its share, and a project
script adds the top's worst drop at each copy's M5 pins to the partition's own drop and requires
the sum to stay under 3%.

The top's IR run loads the M5 supply pins of each partition with that partition's full workload
power, including the 8 mW of its two register files, taken from the partition's own power run. The
two SRAMs of the top add their assumed power. The project script reads the top's current report and
fails if any copy's pins draw no current.

4.3 Bumps
---------

The top is fed from bumps on M9, whose positions are stated in the grid script. Each bump enters
the IR analysis as several points spread over the straps under its pad, not as one point and not
as the whole strap.

5. Design for Test
==================

The design has full scan with ASAP7 scan flops, which have only an inverted output, so each chain
inverts at every stage. Flops are swapped after floorplanning and chains are stitched in placement
order after global placement, both by the project's own odb scripts. The chains are listed in the
following table.

==========  =======  ========================  ==========================================
Level       Chains   Clock                     Ports
==========  =======  ========================  ==========================================
partition   4        ``clk_i``                 declared in the partition's RTL
top         4        ``clk_i``                 ``scan_in_i[19:16]``, ``scan_out_o[19:16]``
top         1        ``clk_ring_i``            ``scan_in_i[20]``, ``scan_out_o[20]``
==========  =======  ========================  ==========================================

At the top pins there are 21 chains, of which 16 pass through the partitions. Chains are balanced
within each level. The first two stages of each reset synchronizer are non-scan flops and stay out
of the chains. No chain ends on the first stage of a synchronizer, so the stitch script places each
synchronizer's stages in order inside a chain. A flush test on each level's final netlist shifts a
pattern through every chain and checks its length and inversion.

6. Constraints and Corners
==========================

6.1 Modes
---------

Each level has one SDC in ps, which chooses the mode by ``SIGNOFF_MODE`` and is arranged by clock
and by interface. The modes are listed in the following table.

=========  ==========================================  ===========================================
Mode       Clocks                                      ``scan_en_i``
=========  ==========================================  ===========================================
func       ``core_clk`` and ``ring_clk``, functional   0 by case analysis
shift      both at 10 ns                               1 by case analysis
=========  ==========================================  ===========================================

The flow's own SDC leaves ``scan_en_i`` free. With it held at 1, OpenSTA passes no edge through a
clock gate, and the gated registers would get no hold repair in the flow.

6.2 Corners and Derates
-----------------------

The corners are listed in the following table. Every corner has 5% OCV derates, early and late, on
cells and nets, and 10% on the macros, whose Liberty is typical only. Figures that rest on those
macro views are estimates.

======  ===========================  =========================
Corner  Conditions                   Use
======  ===========================  =========================
SS      0.63 V, 100 C                setup and hold
FF      0.77 V, 0 C                  hold
TT      0.70 V, 25 C                 power and IR drop
======  ===========================  =========================

The short port paths between the partitions and the top launch and capture on different branches
of the tree, so their hold check takes the full OCV. The partition keeps a hold margin for the
difference between its own timing and the flat run.

6.3 Exceptions
--------------

Every timing exception and its reason are listed in the following table. There is no multicycle
path, and the static configuration paths are timed as single-cycle paths.

.. list-table::
   :header-rows: 1
   :widths: 35 30 35

   * - Paths
     - Constraint
     - Reason
   * - Between ``ring_clk`` and ``core_clk`` (bridge flags, held registers, core reset state)
     - maximum delay of one core period without clock latency, no hold check
     - asynchronous clocks, crossing by synchronizers and held data
   * - ``rst_ni`` to the reset synchronizers
     - maximum delay of one core period, no hold check
     - asynchronous assertion, synchronous release
   * - ``scan_en_i``
     - case analysis per mode in the sign-off SDCs only
     - selects the mode

6.4 Port Budgets
----------------

The top's port budgets are the Turin-TAD requirements' and are listed in the Turin-TAD Integration
Notes. The partition's port budgets are the project's own, one set valid in all four placements.
They are derived from the floorplan's worst-copy distances before the first partition run, as the
Turin-TAD Partition Budgets show. Every budget counts from the mean clock arrival.

6.5 Own Timing Runs
-------------------

Two timing runs of the project's own complete the sign-off. The flat run reads the final netlists
of both levels, the top's parasitics and each copy's parasitics under its instance path, and times
the func mode at SS and FF. It reports the slack at every partition pin of all four copies, the
insertion delay, the skew and the tap spread, and fails on any miss.

The shift run times the shift mode with ``scan_en_i`` left free, on each level alone and flat, at
SS and FF with extracted parasitics. With ``scan_en_i`` held at 1 by case analysis, the sign-off
shift session passes no clock edge through a clock gate, so the scan paths of gated flops are not
timed there. The shift run fails on any violated shift path and on any scan flop without a clock.

7. Sign-off Checklist
=====================

The sign-off of each level and of the flat design is tracked in the following table. No item has
been run yet.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Item
     - ``tad_part``
     - ``tad_top``
     - flat
   * - Bench on RTL, gate simulation, coverage, mutants
     - not run
     - not run
     -
   * - Equivalence and RTL comparison
     - not run
     - not run
     -
   * - Clock-domain crossings
     - not run
     - not run
     -
   * - Setup and hold, func and shift, SS and FF, extracted parasitics
     - not run
     - not run
     - not run
   * - Shift timing with ``scan_en_i`` free
     - not run
     - not run
     - not run
   * - Port budgets and skew at port registers
     - not run
     - not run
     - not run
   * - Slew, capacitance and fanout
     - not run
     - not run
     -
   * - Placement, routing, antennas, power grid
     - not run
     - not run
     -
   * - Static IR drop of the level
     - not run
     - not run
     -
   * - IR drop summed across levels, partition currents at the top
     -
     -
     - not run
   * - DRC and LVS
     - not run
     - not run
     -
   * - Scan flush through every chain
     - not run
     - not run
     -
   * - Four-state reset simulation
     - not run
     - not run
     -
   * - Insertion delay, skew, tap spread
     - not run
     - not run
     - not run
   * - Utilization, keep-out, pin sides, macros, chains, layers
     - not run
     - not run
     -
   * - Vt mix and hold-buffer share
     - not run
     - not run
     -
   * - Throughput figure
     - not run
     - not run
     -
