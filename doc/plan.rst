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
an H-tree that starts above the band. Restored samples and LLRs leave on the north and east edges,
and the register ring, reset and scan enter from the south.

The plan was drawn up from the cell estimates of the Turin-TAD requirements, the macro sizes of the
ASAP7 kit and the track pitches of its technology LEF. The floorplan scripts compute every position
from the quantities named here, and this plan gives the figures that they computed. Each figure
names the run that produced it, and a figure that no run has produced is marked as an estimate. The
partition has been routed three times and signed off on the third routed run
(``runs/tad_part_route2.rst``). The top has been floorplanned, given its power grid, placed, and
given its H-tree, and has not been routed.

2. Floorplan
============

2.1 Partition Size
------------------

The partition's core is sized for 52% utilization on its routed layout, counting cells, taps and
the two register files (2 x 8.36 x 33.6 um = 561.8 um2) and leaving fill aside. Scan replacement,
the clock tree and timing repair add to the synthesized cell area *A_syn*, so the core area is::

    A_core = (g x A_syn + 561.8 um2) / 0.52

The plan first assumed a growth *g* of 1.3. The first routed partition at that size (third routed
run, ``runs/tad_part_route2.rst``) measured 3,232.3 um2 of cells and 37.0 um2 of taps against an
*A_syn* of 2,893.8 um2, a growth of 1.13, and a utilization of 46.0% in a core of 8,325.8 um2.
The core is therefore derived from the measured growth::

    A_core = (1.13 x 2,893.8 um2 + 561.8 um2) / 0.52 = 7,368.8 um2

*A_syn* is read from the netlist by the floorplan script. The synthesis at ``NumFirTaps`` = 8, the
largest tap count allowed, has 21,935 cells (``runs/signoff.csv``). The core is square unless the
two register files and the gap for the clock pin need more height; they need a die height of
74.9 um, less than the square core with its edge rows, so the core is square before rounding. Two
rows (0.54 um) are added at the south and north edges, the die height is rounded up to 1.08 um past
a multiple of 2.16 um, and the width is *A_core* divided by the core height, rounded up to 0.216 um
past a multiple of 0.432 um. These steps keep whole rows and sites, and put every pin on the top's
M4 and M5 tracks in each mirrored copy. The figures are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 26

   * - Figure
     - First floorplan (g = 1.3)
     - This floorplan (g = 1.13)
     - Run
   * - Synthesized cells, *A_syn*
     - 21,935, 2,893.8 um2
     - 21,935, 2,893.8 um2
     - partition synthesis
   * - *A_core* from the formula
     - 8,314.9 um2
     - 7,368.8 um2
     - partition floorplan stage
   * - Die
     - 89.64 x 93.96 um (8,422.6 um2)
     - 85.32 x 87.48 um (7,463.8 um2)
     - partition floorplan
   * - Core
     - 89.64 x 92.88 um (8,325.8 um2)
     - 85.32 x 86.40 um (7,371.6 um2)
     - partition floorplan
   * - Cells and taps, routed
     - 3,269.3 um2 (1.13 x *A_syn*)
     - 3,313.0 um2 (1.14 x *A_syn*)
     - part-52i, ``runs/tad_part_shrink.rst``
   * - Utilization, routed
     - 46.0%
     - 52.6%
     - part-52i, ``runs/tad_part_shrink.rst``

The die of 7,463.8 um2 is within the partition's outline goal of 7,550 um2, which its sign-off
limits carry since RTL freeze. The project's own utilization check holds the routed
partition to 52% within one point on either side.

2.2 Die, Band and Channels
--------------------------

The die holds two partitions one above the other with a channel between them. The core height is
twice the partition height plus the channel of at least 11.5 um, rounded up to whole rows
(0.27 um), and the core stands 1.08 um (four rows) inside the die on every side, so that the outer
rails and straps lie inside the die. The die width is 1.3 times the die height, with the core width
rounded down to whole sites (0.054 um). The centre band takes the width that the partitions leave.
The figures of the top floorplan on the partition at 52% utilization are given in the following
table, beside the plan's estimates.

.. list-table::
   :header-rows: 1
   :widths: 26 16 16 42

   * - Size
     - Plan (estimate)
     - As built (um)
     - Rule
   * - channel between partitions
     - 11.6 um
     - 11.61
     - at least 11.5 and at most 12, rounding the core to rows
   * - core height
     -
     - 186.57
     - 2 x 87.48 + 11.5, rounded up to 0.27 um
   * - die height
     - 212.5 um
     - 188.73
     - core height + 2 x 1.08
   * - core width
     -
     - 243.162
     - 1.3 x die height - 2 x 1.08, rounded down to 0.054 um
   * - die width
     - 276.0 um
     - 245.322
     - core width + 2 x 1.08 (1.300:1); die 46,300 um2 against the goal of 48,000 um2
   * - centre band
     - 99.4 um
     - 72.456
     - x = 86.424 to 158.880 um, between the partitions

The partitions stand in the core's corners, two by two, each mirrored so that its pins face the
channel and its clock pin faces the band, as the following sketch shows (not to scale).

.. code-block:: text

     north: rsmp_o of readers 0, 1 | clk_i, llr_in_i | rsmp_o of readers 2, 3
     +--------------+------------------------+--------------+
     | u_part_0  NW |[SRAM 0]      [SRAM 1]  | u_part_2  NE |
     |    MX       t|                        |t   R180      |
     |=== W channel ========  C  ======== E channel ========|
     | u_part_1  SW |[keep-out]              | u_part_3  SE |
     |    R0       t|                        |t   MY        |
     |              |                        |              |
     +--------------+------------------------+--------------+
     west: smp_i    south: ring, clk_ring_i, rst_ni, scan_*    east: llr_out_o
     t: clock pin (tap) of a partition    C: centre of the H-tree

The placements of the top floorplan run are given in the following table, with the die's lower
left corner as origin. ``place_macro`` puts the pins of each copy on the top's tracks, which moves
the west copies 0.024 um east of the core edge and leaves the east copies 0.042 um short of it,
and the SRAMs 0.018 um below the core's north edge.

.. list-table::
   :header-rows: 1
   :widths: 34 18 30 18

   * - Object
     - Orientation
     - Lower left corner (um)
     - Size (um)
   * - ``u_part_1`` (reader 1, SW)
     - R0
     - 1.104, 1.080
     - 85.32 x 87.48
   * - ``u_part_0`` (reader 0, NW)
     - MX
     - 1.104, 100.170
     - 85.32 x 87.48
   * - ``u_part_3`` (reader 3, SE)
     - MY
     - 158.880, 1.080
     - 85.32 x 87.48
   * - ``u_part_2`` (reader 2, NE)
     - R180
     - 158.880, 100.170
     - 85.32 x 87.48
   * - keep-out
     -
     - 86.424, 63.560
     - 25 x 25
   * - LLR SRAM of actuator 0
     - MY
     - 87.424, 145.632
     - 16.72 x 42.0
   * - LLR SRAM of actuator 1
     - R0
     - 141.160, 145.632
     - 16.72 x 42.0
   * - area reserved for the H-tree's centre buffers
     -
     - 120.501, 92.205
     - 4.32 x 4.32

The samples enter on the west edge. Those of readers 0 and 1 enter around the west channel, and
their staging registers, with the reset gates before them, stand beside their own partition
copies' ``smp_i`` pins. The samples of readers 2 and 3 cross the die. Their ports lie over the NW
copy, 0.5 to 12.5 um above its south edge, and their staging registers stand at the band's west
edge in the rows of their ports: the port's wire runs straight east over the copy on M6, where no
repeater can stand, and the staged wire crosses the band to the east copy's pins, each about half
of the way. The port buffers of these and of every other port over a partition stand at the logic
that they serve, not in the nearest channel. (Beside the east copies, the port paths failed by up
to 353.5 ps on the global route's parasitics, run grt-7. Staged in the band at the west channel's
mouth, with their ports around the channel and their buffers at its west end, the east samples ran
the channel's length and through its mouth, where 138 of the 412 nets across the mouth in run
grt-r1 lay on their paths.)

The LLR buffer of each actuator takes its LLRs from the north edge (``llr_in_i``, in the band),
packs two cycles into a word and writes it to its SRAM, reads it back a programmed hold later, and
hands the word to the marker, whose output leaves on the east edge around the east channel. The
write side is the wide one: 48 LLR bits, 2 valid bits and a 14-bit position a word, with address
and enables, for each SRAM. The SRAMs therefore stand at the band's north end, flush with the
core's north edge and 1 um from the band-facing edge of the partition on their side, below the
``llr_in_i`` ports, with their pins facing each other across the 37.0 um of band between them.
The write path is then a few microns long, and the read word travels about 60 um south to the
marker at the channels, as it would from the south end. Until this floorplan the SRAMs stood at the
band's south end, where the write words crossed some 145 um of the band from the north ports; the
register ring, its bridge and the reset and scan ports, which enter on the south edge, keep the
south end. The two ends were compared at global route on the same netlist, partition and grid
(section 2.2.2). The ASAP7 SRAM models need about 50 ps of hold on every input, about five buffers
an input, or about 740 buffers for both SRAMs (estimate).

Each channel receives the pins of its two partitions, 710 signals at eight filter taps. They leave
the pins on M5 and run along the channel on M2, M4 and M6, which offer about 740 tracks in 11.61 um
(estimate from the track pitches), and on M6 and M7 over the partitions. With the configuration
registers in the band, the first global-route probe of the placed top overflowed at the west
channel's mouth, where all 508 configuration wires of the west copies crossed into the band
(run ``grt-probe-3``, ``runs/tad_top_congestion.rst``). Moving the registers into the channels in
name order did not help: synthesis had mapped the register read multiplexer over all four
readers at once, its first gates each took one east and one west register and stood in the
band, so every configuration bit still crossed a mouth.

2.2.1 Channel Cells
~~~~~~~~~~~~~~~~~~~

The channel holds the cells that drive the partitions' pins, in the half beside each copy:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Cells
     - Placement (``flow/tad_top/gpl.tcl``)
   * - staging registers and reset gates of readers 0 and 1 (82 cells each)
     - a grid centred on the copy's ``smp_i`` pins, in the 12 rows nearest the copy, filled to 70%,
       fixed through global placement
   * - staging registers and reset gates of readers 2 and 3
     - a grid at the band's west edge in the rows of the reader's ports, filled to 70%, fixed
       through global placement
   * - configuration registers of reader *r* (254 flip-flops)
     - in the order of the ``cfg_i`` pins that they drive, over those pins' x range clear of the
       staging grid, in the same 12 rows, fixed through global placement
   * - read multiplexer (``tad_rdmux``), clock gates and write logic of reader *r*
     - free; the placer draws them to the registers

Each reader's read multiplexer is a unit of its own in synthesis (``tad_rdmux``), so that only its
16-bit result, the write data and the word enables cross the mouth. The west channel east of the
west readers' staging is blocked during global placement only. Without the blockage, the west
pair decision's capture of the copies' ``evt_o`` pins drew some 200 of its cells into the channel
there, and about 100 of its nets crossed the mouth (run grt-r1); with it, only the ``evt_o`` and
``fr_i`` wires cross. Later stages may place repeaters and hold buffers there. The rows stop 0.54 um (two
rows) short of a partition instead of the SRAMs' 2 um, which gives a channel 39 rows instead of 28.
Both row cuts must take that halo: ``tapcell`` cuts the rows around every macro again by its own
halo (2 um unless given), and until run place-8 it had left the channels at 28 rows.

The core grid's M5 straps stop 0.45 um short of each partition (the halo of the partitions' macro
grid, section 4.1). The partitions' signal pins are M5 stubs on the channel-facing edge, every
third M5 track, so a strap that ran up to the edge covered about two pins, which then had no way
out on M5; in run drt-2 most of the 262 shorts were such pins against a strap. With the gap, a pin
under a strap leaves on M4 and turns into the channel beside it.

2.2.2 LLR SRAMs at the North or South End
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both ends were built from the same synthesized netlist, partition views (before the partition's
minimum input budgets) and grid, in build folders of their own (``TOP_SRAM_END``), up to the clock
tree. Their figures are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - North end (grt-north-1)
     - South end (grt-south-2)
   * - Top cells after placement
     - 27,683
     - 28,222
   * - Band utilization after placement
     - 32.0%
     - 33.4%
   * - Setup WNS after placement (SS)
     - +1.2 ps
     - 0.0 ps
   * - Hold buffers after the tree's repair
     - 5,447 (7.87% of the cell area)
     - 5,015 (7.09%)
   * - Setup WNS after the tree's repair (SS)
     - -43.9 ps, on a copy's ``scan_out_o`` to its port
     - -1.4 ps
   * - Hierarchy skew after the tree (SS)
     - 73.3 ps
     - 69.3 ps

The north end saves 539 cells of buffering and 1.4 points of band utilization at placement, where
the write words no longer cross the band. Its larger count of hold buffers at the tree stage came
mostly from the copies' configuration inputs (1,893 buffers on ``cfg_i``), which the minimum input
budgets of the partition have since relieved, and its worst setup path after the tree is a scan
output's port path, which the SRAMs do not touch. The global routes of both runs were not
compared: the copies' M6 straps then blocked the H-tree's jogs to some clock pins, and the legs
were routed round through the band (section 4). The SRAMs stand at the north end.

2.3 Keep-Out and Partition Margin
---------------------------------

The thermal and process monitor's keep-out is 25 x 25 um in the band. Its west edge lies on the SW
partition's band-facing edge and its north edge is level with that partition's north edge, so it
stands against the partition's inner corner, from (90.744, 70.040) to (115.744, 95.040) um. It
holds no cells, and no M1 to M7 metal may come within 3 um of it. At the top it is a placement
blockage, a routing obstruction on M1 to M7 over the keep-out grown by 3 um, from (87.744, 67.040)
to (118.744, 98.040) um, and a cut in every row that crosses the grown square. M8 and M9 pass over
it.

The grown keep-out reaches 3 um into the SW partition along the northern 28 um of its band-facing
edge, from (86.64, 65.96) um to its corner in the partition's own coordinates. A top-level blockage
cannot clear the partition's own rails, straps and pins there, so the partition's R0 floorplan
keeps a margin of 3.24 x 28.08 um at its inner corner, from (86.40, 65.88) to (89.64, 93.96) um,
free of cells, pins and M1 to M5 metal. The margin is the 3 x 28 um that the halo reaches, rounded
up to whole sites (0.054 um) and rows (0.27 um). Its rows end at the margin, and it carries a
placement blockage and routing obstructions on M1 to M5, so the grid leaves it empty too. Every
copy carries the margin at its own inner corner, and the SW copy meets the rule with it.

The keep-out check (``scripts/check_keepout.py``) passes on the placed top and the routed
partition: no cell or M1 to M7 shape of the top, and nothing of ``u_part_1``, lies in the grown
keep-out (Own Checks Across Levels, section 1).

2.4 Macro Placement
-------------------

The two register files of a partition stand along its band-facing (east) edge, both in R0, with
their pins on their west edges facing the logic. They are not stacked in one column. Their places
in the R0 layout are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Register file
     - Lower left corner (um)
     - Place
   * - bank 0
     - 81.280, 0.576
     - flush with the south-east corner of the core, on the M4 track grid above the core's south
       edge
   * - bank 1
     - 78.040, 59.808
     - flush with the north edge of the core, rounded down to the M4 track grid (top at
       93.408 um), and flush with the keep-out margin, 3.24 um from the east edge

The banks leave 25.6 um of the east edge between them. The clock pin lies on the east edge at
y = 57.80 um, just below bank 1's row halo, as close to the die centre as bank 1 allows. Rows end
2 um short of each register file.

The two LLR SRAMs stand as section 2.2 states, the one of actuator 0 (the western readers) in MY
with its pins facing east, and the one of actuator 1 in R0 with its pins facing west. Every macro
is placed by script, found by its master name, and rows end 2 um short of it.

2.5 Pins
--------

The partition's pins are listed with their edges in the Turin-TAD Reader Partition Specification,
section 4. All pins except the clock lie on the channel-facing (north) edge, on M5 at a pitch of
three tracks (0.144 um), with 1.152 um between groups. The groups start west of bank 1's row halo
and run west in the order given in the following table (R0, x of the group's ends). A pin that
would stand at the end of an M5 strap moves one track further west.

==============================  =====  ===================
Group                           Pins   x (um)
==============================  =====  ===================
``evt_o``                       8      74.75 to 75.76
``fr_i``                        1      73.45
``rsmp_o``, ``rsmp_valid_o``    41     65.92 to 72.16
``smp_i``, ``smp_valid_i``      41     58.43 to 64.62
``rst_ni``                      1      57.13
``cfg_i``                       254    15.37 to 55.84
scan ports                      9      12.92 to 14.08
==============================  =====  ===================

The 355 pins at eight filter taps take 62.8 um of the 86.4 um that the edge offers outside the
margin. The clock pin lies alone on the band-facing edge, on M4.

The top's pins follow the data flow, as the following table shows. Pins on the west and east edges
are on M6 and pins on the north and south edges on M7, so that they may lie over a partition. Each
group is spread evenly over its segment and snapped to the tracks. The places are those of the top
floorplan run.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Ports
     - Side
     - Place
   * - ``smp_i``, ``smp_valid_i``
     - west
     - y = 61.07 to 140.62 um, within 40 um of the channels' centre line (y = 100.845 um)
   * - ``clk_i``
     - north
     - x = 131.088 um, over the middle of the band
   * - ``llr_in_i``, ``llr_in_valid_i``
     - north
     - in the band, x = 93.46 to 168.72 um, actuator 0 west of ``clk_i`` and actuator 1 east of it
   * - ``rsmp_o``, ``rsmp_valid_o``
     - north
     - readers 0 and 1 over the NW partition, readers 2 and 3 over the NE partition
   * - ``llr_out_o``, ``llr_out_valid_o``
     - east
     - y = 76.30 to 125.39 um, within 25 um of the channels' centre line
   * - ``ring_*``, ``clk_ring_i``, ``rst_ni``
     - south
     - x = 123.47 to 138.70 um, within 8 um of the die's centre line
   * - ``scan_*``
     - south
     - the top's chains and ``scan_en_i`` beside the ring pins, each partition's chains over its
       own column of partitions

2.6 Layers
----------

The use of the metal layers is given in the following table.

=========  ===================================  ========================================
Layer      Partition                            Top
=========  ===================================  ========================================
M1, M2     rails, signals                       rails in the band and channels, signals
M3, M4     signals, clocks from M4              signals, clocks from M4
M5         signals, power straps (supply pins)  signals, power straps in band and channels
M6, M7     not used                             signals, H-tree, power straps
M8, M9     not used                             power only, bumps on M9
=========  ===================================  ========================================

In the top's global route, the clock nets that drive other clock cells (the H-tree and the upper
levels of the top's trees) are kept on M6 and M7, and the leaf nets take the signal layers.

2.7 Size of the Top's Own Logic
-------------------------------

The top synthesis of the re-pipelined RTL has 26,687 cells of the top's own (3,857.7 um2, 5,730
flops), against the requirements' estimate of 14,000 and the ceiling of 28,000 in the top's
sign-off limits. It stays over the estimate, at 1.9 times it, and 1,313 cells under the ceiling.
The top is synthesized flat, so its report has no split by unit. The units synthesized alone with
the project's synthesis script give the counts in the following table.

==============================  =========  ===================  =====  ===========
Unit                            Instances  Cells, one instance  Flops  Cells, all
==============================  =========  ===================  =====  ===========
``tad_pair``                    2          8,066                1,107  16,132
``tad_regs``                    1          5,168                1,375  5,168
``tad_evlog``                   1          2,620                1,173  2,620
``tad_llrbuf`` (SRAM aside)     2          1,980                304    3,960
sum of the units                                                       27,880
top, synthesized flat                                           5,730  26,687
==============================  =========  ===================  =====  ===========

The pair units, one per actuator, take the largest share, about 8.1k cells each, of which 1,107
are flops. Each holds the interval queue of its actuator, eight entries of three 14-bit positions,
and the comparators at every entry for the pairing and for the marker's lookup of two positions a
word. The sum of the units alone is 1,193 cells more than the flat
synthesis, which also holds the staging register, the position counter, the ring node, the bridge
and the reset synchronizers, so the unit figures are shares and not an exact split.

3. Clocking
===========

3.1 Core Clock Tree
-------------------

``core_clk`` is distributed by a scripted H-tree (``flow/tad_top/htree.tcl``) from ``clk_i`` to
the centre C, where the two channels meet the band, and from there to the four partition clock
pins (the taps) and to the root of the top's own tree. C lies on the trunk below ``clk_i``, at
x = 131.088 um, and on the channels' centre line, midway between the facing edges of the south and
north copies, at y = 100.845 um. The script takes every sink off ``clk_i``, places seven buffers at
fixed positions, and connects them as the following table lists. The positions are the lower left
corners of the H-tree run on the placed top.

.. list-table::
   :header-rows: 1
   :widths: 28 22 20 30

   * - Buffer
     - Cell
     - Position (um)
     - Drives
   * - ``htree_trunk_buffer``
     - ``BUFx16f_ASAP7_75t_L``
     - 130.464, 200.340
     - the trunk, from the band's top row under ``clk_i``
   * - ``htree_centre_buffer``
     - ``BUFx16f_ASAP7_75t_L``
     - 130.464, 100.710
     - the split to the four leg buffers
   * - ``htree_top_buffer``
     - ``BUFx16f_ASAP7_75t_L``
     - 130.464, 100.980
     - ``core_clk_top``, the root of the top's own tree
   * - ``htree_leg_buffer_u_part_1`` (SW)
     - ``BUFx12f_ASAP7_75t_L``
     - 85.212, 100.440
     - the SW leg
   * - ``htree_leg_buffer_u_part_0`` (NW)
     - ``BUFx12f_ASAP7_75t_L``
     - 85.212, 100.980
     - the NW leg
   * - ``htree_leg_buffer_u_part_3`` (SE)
     - ``BUFx12f_ASAP7_75t_L``
     - 175.932, 100.440
     - the SE leg
   * - ``htree_leg_buffer_u_part_2`` (NE)
     - ``BUFx12f_ASAP7_75t_L``
     - 175.932, 100.980
     - the NE leg

The centre and top buffers stand in the 4.32 x 4.32 um area that the floorplan kept free at the
die centre, and the script removes that blockage once they stand. Each leg has its own buffer at
its branch point, one row south of the centre line for a south tap and one row north for a north
tap, so that every leg is a two-pin net of the same shape. All buffers are in the flops' flavour
(LVT) and fixed before detailed placement legalizes the cells around them.

The straight leg to the SW tap would run down the band side of the partition's edge, through the
keep-out's halo, which spans x = 87.744 to 118.744 um and y = 67.040 to 98.040 um. The legs are
therefore bent: each runs on M7 over its partitions at x = 85.712 um (west) or 176.464 um (east),
and ends in a jog on M6 along the tap's row. The west leg's x is the halo's west edge less a
clearance of 2.0 um, rounded down to the M7 track grid, and the east leg is its mirror image about
the trunk. The segments that the script plans from the placed pins are given in the following
table for the SW leg, which passes the keep-out.

===========  =====  ========================================================  ===========
Segment      Layer  From, to (um)                                             Length (um)
===========  =====  ========================================================  ===========
trunk        M7     trunk buffer's output south to the centre buffer at C     99.630
split        M6     C west along y = 100.845 to the SW leg buffer's input     45.830
leg          M7     leg buffer output south along x = 85.712 to y = 58.884    41.691
jog          M6     (85.712, 58.884) east to the SW tap (90.648, 58.884)      4.936
===========  =====  ========================================================  ===========

The SW leg runs over the SW partition 5.0 um west of its band-facing edge, with the edge of its
double-width wire 2.0 um clear of the halo, and its jog passes 8.2 um below the halo. The split
runs along the channels' centre line, 2.8 um above the halo. The other three legs take the same
shape, mirrored: the NW leg runs north to its tap at y = 142.806 um, and the east legs run at
x = 176.464 um to the taps at x = 171.504 um with jogs of 4.960 um. The east split is 44.890 um,
0.94 um shorter than the west one, because the leg buffers are not mirrored and their input pins
lie on their west sides. The script sums each leg, jog and the stub from the buffer's output to
the leg's x, and stops if the four sums differ by more than 0.5 um. They differ by 0.008 um.

The trunk, the split and the four legs carry the non-default rule ``htree_2w2s``, which doubles
the width and the spacing on M6 and M7 (0.064 um each). The script places the buffers and assigns
the rule, and does not draw the wires. The routers route the tree's nets with the rule on M6 and
M7, and the top's global route stage sets the route guides of the split and the legs to the plan
(section 3.6.4) and reports each H-tree net's guide length per layer and the length of H-tree
wire below M6. The positions and lengths in this section are those of the H-tree
run on the earlier outline of 262.17 x 201.69 um; section 3.6 states how the script finds its
objects on another outline.

On placement estimates with the clocks propagated, the H-tree run gave the tap arrivals in the
following table (late, rising edge).

======  ===================  ===========
Corner  Tap arrivals (ps)    Spread (ps)
======  ===================  ===========
SS      155.55 to 155.71     0.16
FF      109.28 to 109.41     0.13
TT      125.66 to 125.79     0.13
======  ===================  ===========

3.2 Clock Budgets
-----------------

The clock budgets are given in the following table. The limits come from the Turin-TAD
requirements, and the split between the levels is this plan's. The last column gives the figures
measured so far and their runs.

.. list-table::
   :header-rows: 1
   :widths: 34 16 18 32

   * - Budget
     - Value
     - Basis
     - Measured
   * - Insertion delay, ``clk_i`` to any flop or macro clock pin
     - at most 595 ps
     - requirement
     - not measured; the sum of the two rows below is about 367 ps at SS (estimate)
   * - H-tree, ``clk_i`` to each tap
     - about 250 ps
     - first split (estimate)
     - 155.7 ps at SS, H-tree run, placement estimates
   * - Partition tree, tap to its flops and register files
     - about 250 ps
     - first split (estimate)
     - 183.0 to 211.7 ps at SS, third routed partition run
   * - Top's own tree, ``clk_i`` to its flops and SRAMs
     - tap plus partition latency
     - balance at the port registers
     - not built yet
   * - Spread of the four taps
     - at most 20 ps
     - requirement
     - 0.16 ps at SS, H-tree run, placement estimates
   * - Skew through the hierarchy
     - at most 100 ps
     - requirement
     - not measured
   * - of which tap spread
     - 20 ps
     - allocation
     - 0.16 ps (see above)
   * - of which skew inside the partition
     - 40 ps
     - allocation
     - 28.7 ps at SS, 26.0 ps in sign-off, third routed partition run
   * - of which top tree against partition trees
     - 40 ps
     - allocation
     - not built yet

The partition's tree is built against its own clock pin. Its Liberty views give a clock tree
latency of 131.4 to 171.5 ps at SS and 81.3 to 111.3 ps at FF, and the middle of that range is the
target for the top's tree. Flat timing measures the insertion, skew and tap spread across both
levels once the top is routed.

3.3 Top Tree and SRAM Clocks
----------------------------

The top's own trees are built by ``flow/tad_top/cts.tcl`` below the H-tree, which it leaves as it
is. The script does the following, in this order. It has not yet completed a run, so no figure is
given for it.

1. Every data port of the top gets a buffer. Port buffers under pins that lie over a partition
   move up to 100 um, to the band or a channel.
2. The two SRAM clock pins are taken off ``core_clk_top``, because the tree builder would put them
   on a macro tree at another latency than the registers around them.
3. Trees are built on ``core_clk_top``, on the ring clock's net and on every gated net behind a
   clock gate on either, with ``BUFx12_ASAP7_75t_L`` buffers, a ``BUFx16f_ASAP7_75t_L`` root and
   clusters of at most 16 sinks within 20 um.
4. The tree builder's buffers below every clock gate are removed. A gate with at most 16 flops
   within 12 um drives them itself; a wider one is split into one copy per leaf cluster, placed at
   that leaf buffer's place on the same clock, enable and test enable. Each gate is sized by its
   load (``ICGx2``, ``ICGx3`` or ``ICGx5``, LVT). Each gated branch is then compared at SS with
   the mean latency of the register tree, and a branch more than 8 ps early gets
   ``BUFx2_ASAP7_75t_L`` delay buffers ahead of its clock gate while each one brings it closer,
   each step timed on the nets it touched alone. Run cts-11 gave 98.3 ps of skew through the
   hierarchy at SS on placement estimates (``runs/tad_top_clock.rst``, section 6).
5. The top's mean register latency is compared at SS with the taps' mean arrival plus the middle
   of the partition's Liberty latency. The earlier side gets ``BUFx2_ASAP7_75t_L`` delay buffers,
   one at a time and at most eight: ahead of ``htree_centre_buffer`` when the partitions are
   early, which moves all four taps alike, or ahead of ``htree_top_buffer`` when the top is
   early.
6. Each SRAM clock pin is hung on a twin of the nearest leaf buffer of the register tree, fed from
   that leaf's input and placed beside the SRAM's pin side, so that it sees the same number of
   stages as the flops around it.
7. Setup and hold are repaired with SS and FF loaded, hold with a margin of 10 ps. The paths
   between the partitions and the top launch and capture on different branches of the H-tree, so
   their hold sees the derates of both branches in full.

The script reports the tap arrivals and their spread, the top's own latency, and the estimated
insertion and skew through the hierarchy at SS and FF.

3.4 Ring Clock
--------------

``ring_clk`` enters on the south edge, within 8 um of the die's centre line, beside the ring
ports. Its tree is built in the same step as the top's core trees, from its own port.

3.5 Clock Gates
---------------

Clock gates are explicit ``prim_clock_gating`` instances, which hold an ``ICGx*`` cell, with
``scan_en_i`` on the test enable. Synthesis runs no clock-gate inference. In the partition, the
tree builder balances the gated branches with the rest of the tree below the tap. In the top, each
gated net is driven by its gate or by copies of its gate, without buffers of its own, as section
3.3 states.

3.6 H-Tree as a Hand-Off
------------------------

The H-tree script (``flow/tad_top/htree.tcl``, run by ``make top-htree``) is handed over with the
block, so that the tree can be built again on another outline. This section states what the
script reads, what it builds, how the SW leg clears the keep-out while it matches the other three,
and how the script is run on another outline. It rests on a reading of the script and of the
procedures it takes from ``flow/tad_top/clock.tcl``, and on two runs of its keep-out query.

3.6.1 Inputs
~~~~~~~~~~~~

The script reads the files in the following table. One session loads all three corners.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Input
     - Source
   * - Database
     - the placed top, ``place.odb`` in the top's build folder (``TOP_DIR``, by default
       ``build/tad_top``)
   * - Liberty
     - the kit's cells at SS, FF and TT, the SRAMs' and register files' typical-only view at each
       corner, and the partition's own view of each corner (``TOP_PART_LIB``, by default the views
       that the partition flow writes); the budget views of the placement sessions are not read
   * - Constraints
     - ``constraints/tad_top.sdc`` in the flow's mode, read so that a query that finds nothing
       stops the session; read again with the clocks propagated for the tap arrivals
   * - Parasitics
     - the platform's layer values with M8 and M9 added, and placement estimates for the tap
       arrivals
   * - Settings
     - ``BUFx16f_ASAP7_75t_L`` for the trunk, centre and top root buffers, ``BUFx12f_ASAP7_75t_L``
       for the legs, a clearance of 2.0 um from the keep-out's halo, and the layers M6 and M7 for
       the rule of double width and spacing

The script finds every object of the outline by query, as the following table lists, and stops
when a query does not find what it expects.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Object
     - Query
     - Stops when
   * - Clock port
     - the port and net ``clk_i``; the port's centre gives the trunk's x
     - either is missing
   * - Taps
     - the pins on ``clk_i`` of instances of the master ``tad_part``, in the order of their
       instance names
     - there are not four
   * - Copies' rows
     - each copy's box against half the die's height: south copies below, north copies above
     - they are not two and two
   * - Centre C
     - x of the clock port; y midway between the south copies' north edge and the north copies'
       south edge, that is the channels' centre line
     -
   * - Keep-out halo
     - the obstructions on M6 and M7, which must share their west and east edges; the tallest
       box, M6's, is kept
     - there is none, or two differ in their west or east edge
   * - M7 tracks
     - the first M7 track and its pitch from the block's track grid
     - the mirrored east leg falls off a track
   * - Rows
     - the row that holds each buffer's point, stepping one site at a time past fixed cells
       (taps, macros and the tree's earlier buffers), 200 steps at most
     - no row or no free site is found
   * - Trunk row
     - the row just below the core's north edge
     - as for rows
   * - Root area
     - the placement blockage that contains C, which the floorplan kept free
     - there is not exactly one

3.6.2 What It Builds
~~~~~~~~~~~~~~~~~~~~

The script builds the tree in the following order.

1. Every sink leaves ``clk_i``. The four taps go to the legs; the top's own flops, clock gates and
   SRAMs go to ``core_clk_top``, the root net of the top's tree.
2. ``htree_trunk_buffer`` stands in the core's top row under ``clk_i``, which then drives it
   alone, and drives ``htree_trunk``.
3. ``htree_centre_buffer`` stands at C and drives ``htree_split``; ``htree_top_buffer`` stands one
   row above it and drives ``core_clk_top``. Both take ``htree_trunk``.
4. Each tap gets ``htree_leg_buffer_NAME`` (NAME is the copy's instance name), one row south of C
   for a south tap and one row north for a north tap, at the x of its leg. It takes
   ``htree_split`` and drives ``htree_leg_NAME`` to the tap.
5. The root area's blockage is removed, because a blockage under placed cells fails the placement
   check. The rule ``htree_2w2s`` (twice the width and spacing of M6 and M7) is created and given
   to the trunk, the split and the four legs. No wire is drawn: the routers route the nets with
   the rule.
6. The supplies are connected, the cells around the fixed buffers legalized, the placement
   checked and the constraints required complete. The report ``htree.txt`` lists the halo, the
   legs' x, C, each buffer, each segment planned from the placed pins, the spread of the legs'
   lengths and the tap arrivals at each corner; the database is written as ``htree.odb``.

3.6.3 The South-West Leg
~~~~~~~~~~~~~~~~~~~~~~~~

A straight leg to the SW tap would run down the band side of the SW copy's edge, through the
keep-out's halo. The legs therefore run over the copies on M7. The west legs' x is the halo's west
edge less the clearance, rounded down onto the M7 track grid, and the east legs' x its mirror image
about C; the script stops if that falls off an M7 track. Every tap west of C takes the west x and
every tap east of it the east x, so all four legs take the same shape although only the SW leg
needs it: a stub from the leg buffer's output to the leg's x, the M7 leg from the centre line to
the tap's row, and an M6 jog along that row to the tap.

The script checks two things. The west legs' double-width edge must stand at least the clearance
less one M7 pitch from the halo, and the sums of leg, jog and stub of the four taps must agree
within 0.5 um; either failure stops it. On the earlier outline the sums differed by 0.008 um
(section 3.1). The script does not check the jog against the halo: the jog runs along the tap's
row, so the SW tap must stand south of the halo. The partition puts its clock pin just below
register file bank 1, and on the earlier outline the jog passed 8.2 um below the halo.

3.6.4 Route Guides of the Split and the Legs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The script places the buffers and does not draw the wires. On the 52% partition the global router
took the legs of the west copies off their planned path, where the west channel's mouth beside the
keep-out's margin is full: the leg to u_part_1 ran down M7 at x = 70.7 um to the die's south edge,
east along it on M6 and up the band's edge on M5 to the pin, and the split ran south round the
keep-out to reach the west leg buffers (grt-north-2: tap spread 84.3 ps on the global routes).
The global route stage (``flow/tad_top/grt.tcl``) therefore replaces the route guides of
``htree_split`` and of the four ``htree_leg_*`` nets by the planned path
(``flow/tad_top/htree_guides.tcl``), gcell by gcell and in the form that the router writes them:

- the split: a via stack from each buffer's pin up to M6 in the gcell where the router reaches the
  pin, and one M6 wire along the centre buffer's gcell row from the westmost to the eastmost
  buffer; a buffer in the next row is reached by M7 in its own column;
- each leg: a via stack from the leg buffer's output to M7, the M7 leg in that gcell column to the
  tap's row, the M6 jog along that row to the gcell beside the pin on the band's side of the
  copy's edge (the copy keeps M1 to M5), the via stack down to M4 there, and M4 into the pin.

The repair session after the global route rebuilds its routes, and so its parasitics, from the
saved guides, and sets the planned guides again before it writes its database, so that detailed
routing reads the plan. The trunk is left to the router, whose routes kept it on M7 in every run.
On the probe of this change (grt-p3, on part-52f's views) the repair session read tap arrivals of
154.9 to 155.6 ps at SS, a spread of 0.6 ps, where the router's own routes of the same run gave
53.5 ps.

3.6.5 Running It on Another Outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The script runs after the top's placement, as ``make top-htree``; ``TOP`` names another build folder
(exported to the scripts as ``TOP_DIR``), and ``TOP_PART_LEF`` and ``TOP_PART_LIB`` another
partition view. The floorplan script makes the outline that it expects: four copies of ``tad_part``
on ``clk_i``, two south and two north of half the die's height; ``clk_i`` on the north edge over the
band's middle, whose x becomes the trunk and the axis of the mirror; the root area at the die's
centre, which contains C; the keep-out's halo on M6 and M7, with the same west and east edges on
both; and rows under C, one row either side of it and under the legs' points. After the run, the
report's leg spread, halo clearance and tap arrivals show whether the tree stands as planned; the
clock tree stage and the flat run then measure the taps on the routed tree.

The top's floorplan script now widens the keep-out's M6 obstruction by half an M6 pitch (32 nm) at
its south and north edges, and the keep-out query keeps that taller box as the halo; the legs' x
rests on the halo's west edge, which does not move. As written, the query asks each box for its
height with ``dy``, a method that the database's boxes do not have (theirs is ``getDY``). Run
unchanged on the database of final-7, whose route repair had widened its M6 obstruction in the
same way, the query stopped at the second box with OpenROAD's "Invalid method" error; with
``getDY`` in its place it kept the M6 box, (87.744, 67.008) to (118.744, 98.072) um.

The values in the following table are written into the script or its procedures rather than
found by query. None of them is a coordinate or a partition's instance name, but each ties the
script to this design or kit.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Value
     - Effect on another outline
   * - ``clk_i``, the port and the partition's clock pin
     - another clock port or pin name stops the script
   * - ``tad_part``, the partition's master
     - another master finds no taps
   * - four taps, two south and two north of half the die's height
     - another number of copies, or a die whose lower edge is not at y = 0, stops the script
   * - C's x taken from the clock port
     - a port away from the middle between the copies gives legs that are not mirror images,
       which only the legs' length check may catch
   * - M6 and M7, their obstructions with the same west and east edges
     - a second keep-out, or any other obstruction on M6 or M7 with other west or east edges,
       stops the script
   * - the cells ``BUFx16f_ASAP7_75t_L`` and ``BUFx12f_ASAP7_75t_L``, and their pins ``A`` and
       ``Y``
     - ASAP7 cells, sized for legs of about 47 um and a 12 fF tap
   * - clearance 2.0 um, leg spread 0.5 um, 200 site steps, the trunk row one database unit below
       the core's north edge
     - fixed limits
   * - the corners SS, FF and TT
     - fixed set

4. Power
========

4.1 Grids
---------

The partition has follow-pin rails on M1 and M2 and vertical straps on M5 (0.12 um wide, a pair of
VDD and VSS every 5.4 um), which cross the register files' M4 supply pins and are the partition's
supply pins. Its rows, rails and straps end at the margin.

The top's grid is given in the following table. The partitions keep M1 to M5 for themselves, and
the top's M6 straps join each copy's M5 supply pins by vias.

=========  ==========  ================  =============================================
Layer      Width (um)  Pitch (um)        Extent
=========  ==========  ================  =============================================
M1, M2     0.018       0.54              follow-pin rails in the band and channels
M5         0.12        2.16              straps in the band and channels, ending 0.45 um
                                         short of each partition, and over the SRAMs,
                                         joining their M4 supply pins
M6         0.288       4.32              across the band and channels, ending 0.45 um
                                         short of each partition
M6         0.288       3.24              over each copy, in a grid of its own, cut over
                                         a 1 um corridor at the copy's clock pin
M7         0.544       5.4               across the die
M8, M9     1.6         5.4               across the die, power only
=========  ==========  ================  =============================================

Each pitch holds one VDD and one VSS strap. The four copies draw their whole supply current
(31.15 mW each) through the top's M6 to M9. With M7, M8 and M9 at a pitch of 10.8 um, the first
routed top dropped 3.47% at ``u_part_3`` in sign-off; the pitch of those three layers was then
halved. The widths are the widest that the kit's rules allow (M7's width table ends at 0.544 um;
M8 and M9 allow 2.0 um, and a spacing of 1.1 um keeps the wide-metal spacing of 1.0 um). An
exploratory drop analysis on the empty floorplan, with only the copies' and the SRAMs' power,
put the new grid's drop at 0.62 of the old grid's.

Sign-off's drop analysis loads each copy as one instance, so a copy's whole current enters the
top's grid through the M5 to M6 vias on its straps, and the number of those crossings sets the
top's drop at the copy: with the core grid's M6 at 4.32 um over the copies, final-7 read 2.23%
against the top's share of 2.0%. On the floorplan at 52% the project's exploratory analysis
(``scripts/ir_explore.tcl``, only the copies and SRAMs loaded; it read 2.37% where sign-off read
2.23% on the final-7 grid) gave the figures in the following table at the worst copy.

==============================  ==========  ==========  ===============================
M6 over the copies              VDD         VSS         M6 tracks taken over a copy
==============================  ==========  ==========  ===============================
core grid, 4.32 um              2.33%       -           19%
copy grid, 2.16 um              1.67%       1.49%       39%
copy grid, 3.24 um (chosen)     1.35%       1.75%       26%
==============================  ==========  ==========  ===============================

The figure also moves with the straps' places against the copy's centre, where the analysis
loads it, so the denser grid is not better at every copy. At 2.16 um the first global route
overflowed 1,117 times at the west channel's far end, where the configuration wires spill onto M6
over the west copies, and the copies' straps blocked the H-tree's M6 jogs to two clock pins, whose
legs were routed round through the band (tap spread 132.6 ps, run grt-south-1). The copy grid is
therefore 3.24 um, and each copy's straps are cut over a 1 um corridor along its clock pin's row,
9 um into the copy, where the H-tree's jog runs.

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

The figures are given in the following table; the README names the run of the current ones.

=========================  ========  =================================================
Level                      Budget    Static drop
=========================  ========  =================================================
partition                  1.0%      0.58% (4.04 mV) at 46% utilization (signoff-6);
                                     0.45% at 52% (signoff of the 52% partition)
top                        2.0%      2.23% on VDD, 2.21% on VSS at the copies' pins on
                                     final-7, with the core grid's M6 over the copies;
                                     see the README for the rebuilt top
sum across levels          3.0%      2.79% at ``u_part_3`` (VSS) on final-7 (``make ir-sum``)
=========================  ========  =================================================

4.3 Bumps
---------

The top is fed from flip-chip bumps on M9, whose positions the grid script
(``flow/tad_top/pdn.tcl``) computes and writes to its report of bump positions. The pads are 16 um
square on a checkerboard of 32.4 um pitch that starts half a pitch (16.2 um) from the die's lower
left corner, so the bumps of each rail stand about 46 um apart. On the 245.322 x 188.730 um die
the top's grid run places 7 columns and 6 rows, 42 bumps, 21 for each rail, with their rows at
y = 16.2, 48.6, 81.0, 113.4, 145.8 and 178.2 um (the die of final-7, 262.17 x 201.69 um, had 8
columns).

Each pad is centred on the nearest M9 strap of the other rail. With the M9 straps at 5.4 um
(section 4.1), a pad covers four M9 straps of its own rail, the outer two in part, and each of
those straps under the pad becomes a pin of the rail: 84 pins a rail on this die (96 on the die
of final-7). Each bump enters the IR analysis as twelve feed points, three spread along each of its
four straps under the pad, not as one point and not as the whole strap.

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
within each level. Every stage of each reset synchronizer, the output stage included, and the
bridge's ring-side request flag are non-scan flops (``DFFASRHQNx1``, which clear asynchronously) and
stay out of the chains. No chain ends on the first stage of a ``prim_flop_2sync``, so the stitch
script places each such synchronizer's stages in order inside a chain. A flush test on each level's
stitched database, the placed or the final one, shifts a pattern through every chain and checks its
length and inversion. On the partition's placed database it found four chains of 479 and 480 flops,
1,918 in all, and passed.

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
Turin-TAD Reader Partition Budgets show. Every budget counts from the mean clock arrival.

The budgets were derived for an estimated die of 245 x 199.92 um with a band of 65.7 um. The top
floorplan run gave a die of 262.17 x 201.69 um with a band of 80.66 um, so the paths from the east
copies to the staging registers at the west edge are about 17 um longer than the budgets assume,
and the paths from each copy to the middle of the band about 8 um longer. The partition was signed
off against the budgets as derived, and the flat run judges every pin against them.

6.5 Own Timing Runs
-------------------

Own timing runs complete the sign-off. The flat run (``scripts/flat_timing.tcl``) reads the final
netlists of both levels, the top's parasitics and each copy's parasitics under its instance path,
and times the func and shift modes at SS and FF. It reports the slack at every partition pin of
all four copies and the clock arrivals from which the insertion delay, the skew and the tap spread
are checked, and fails on any miss.

In the shift mode the flat run leaves ``scan_en_i`` free. With ``scan_en_i`` held at 1 by case
analysis, the sign-off shift session passes no clock edge through a clock gate, so the scan paths
of gated flops are not timed there. The shift run fails on any violated shift path and on any scan
flop without a clock. On the routed top of run final-7 (``runs/tad_top_flat_final7``) it meets
setup and hold in both modes at SS and FF, and finds partition pins whose outside paths take more
than their budgets: the reset and scan inputs of two copies at SS, and configuration inputs of two
copies at FF, which arrive up to 8.3 ps before the copy's mean clock (section 7).

7. Sign-off Checklist
=====================

The sign-off of each level and of the flat design is tracked in the following table, with the
section of the sign-off report in parentheses. The partition column gives run signoff-6 of the
rebuilt partition (``runs/tad_part_signoff.txt``), the top column run signoff-9 of the routed top
final-7 (``runs/tad_top_signoff.txt``) with the records of ``runs/tad_top_final7``, and the flat
column run flat-5 on final-7 (``runs/tad_top_flat_final7``).

.. list-table::
   :header-rows: 1
   :widths: 34 22 24 20

   * - Item
     - ``tad_part``
     - ``tad_top``
     - flat
   * - Bench on RTL, gate simulation, coverage, mutants
     - pass (bench, gatesim, coverage, mutants)
     - pass (bench, gatesim, coverage, mutants)
     -
   * - Equivalence and RTL comparison
     - pass (equiv, rtl)
     - pass (equiv, rtl)
     -
   * - Clock-domain crossings
     - pass (crossings)
     - pass (crossings)
     -
   * - Setup and hold, func and shift, SS and FF, extracted parasitics
     - pass (slack): setup +0.8 ps, hold +6.0 ps at FF
     - pass (slack): setup +3.6 ps, hold +6.0 ps at FF
     - met: setup +0.8 ps, hold +4.0 ps at FF
   * - Shift timing with ``scan_en_i`` free
     - the flow's sessions leave it free; shift-mode slack passes (slack)
     - the flow's sessions leave it free; shift-mode slack passes (slack)
     - met: setup +91.3 ps, hold +16.5 ps at SS
   * - Port budgets and skew at port registers
     - pass (slack), port skew 10.3 ps
     - pass (slack)
     - open: 7 (func SS), 338 (FF) and 3 (shift SS) partition pin checks over budget
   * - Slew, capacitance and fanout
     - pass (electrical)
     - pass (electrical)
     -
   * - Placement, routing, antennas, power grid
     - pass (placement, routing, grid); antenna not applicable
     - pass (placement, routing, grid); antenna not applicable
     -
   * - Static IR drop of the level
     - pass (ir): 0.58%
     - pass (ir): 2.23%, over the project's top budget of 2.0%
     -
   * - IR drop summed across levels, partition currents at the top
     -
     -
     - under 3%: 2.79% at ``u_part_3``
   * - DRC and LVS
     - pass (drc, lvs)
     - pass (drc, lvs)
     -
   * - Scan flush through every chain
     - pass on the placed database: 4 chains of 479 and 480 flops
     - pass on the final netlist: 21 chains
     -
   * - Four-state reset simulation
     - pass on the RTL
     - pass on the RTL (``make top-xcheck``)
     -
   * - Insertion delay, skew, tap spread
     - pass (clocks): skew 26.0 ps
     - pass (clocks): skew 87.1 ps, tap spread 1.7 ps
     - pass: insertion 385.0 ps, skew 86.1 ps, tap spread 1.8 ps at SS
   * - Utilization, keep-out, pin sides, macros, chains, layers
     - utilization 46.0%, keep-out pass; pass (macros, structure)
     - keep-out and channels pass; pass (macros, structure)
     -
   * - Vt mix and hold-buffer share
     - SLVT 3.1%, hold buffers 2.44%
     - SLVT 6.1%, hold buffers 4.53%
     -
   * - Throughput figure
     - pass (goals): 4.50 GS/s
     - 4.0 samples per cycle on the bench
     -
