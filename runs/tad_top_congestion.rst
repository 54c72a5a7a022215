.. ------------------------------------------------------------------------------------------------
.. tad_top_congestion.rst: congestion of the top at the west channel's mouth
.. ------------------------------------------------------------------------------------------------

==============================================
Congestion of the top at the channels' mouths
==============================================

1. Run
======

A global-route probe (run ``grt-probe-3``) on the top placement of commit 1a31444 (the database of
``runs/tad_top_place.rst``), before any clock tree: ``global_route`` with the top's layer range
(M2 to M7) and adjustments (0.25), ten congestion iterations, ``-allow_congestion``, 4 threads.
The unbuffered clock net was routed as a signal net.

2. Tool lines
=============

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              437051        169964           38.89%             6 /  0 / 312
  M3              543041        192960           35.53%             1 /  4 / 35
  M4              427684        130749           30.57%             5 /  0 / 275
  M5              400656         93011           23.21%             0 /  1 / 14
  M6              520637        109830           21.10%            13 /  0 / 2859
  M7              852813         78845            9.25%             0 /  1 /  9
  Total          3181882        775359           24.37%            25 /  6 / 3504

3. Diagnosis
============

The congestion report's 646 regions were summed over 10 um squares. Almost all overflow is
horizontal, and 750 of it lies in x 80 to 100 um, y 90 to 120 um: the mouth of the west channel
between the two west partitions and the band beside it. The nets named there are the partitions'
configuration inputs (``part_cfg``), the registers' clock nets (``u_regs...clk_reg``) and the
staged samples of the east copies (``smp_q``). The east channel's mouth (x 170 to 200 um) carries
another 170.

Each partition copy has its 355 signal pins on its channel-facing edge (the band-facing edge holds
the two regfiles and the clock pin), 254 of them ``cfg_i``. The configuration registers of all
four readers were placed in the band, so the 508 configuration wires of the two west copies all
crossed into the band through the 11.6 um channel, whose horizontal capacity at its mouth is about
400 wires on M2, M4 and M6 together. Over the partitions only M6 runs horizontally.

4. Fix
======

Each reader's configuration registers and their clock gates (``u_regs.gen_reader[R]``, 278 to 294
cells, 99 to 105 um2) stand in the half of the channel beside their copy, over the x range of its
``cfg_i`` pins and clear of the sample staging registers, on a grid in name order and fixed through
global placement (``flow/tad_top/gpl.tcl``). Only the register block's write bus and read data
then cross the channel's mouth.

5. Result of the fix
====================

The same probe (run ``grt-probe-4``) on the placement of commit bb4ce12, with the registers in the
channels, overflowed more:

::

  M2              436917        167429           38.32%             7 /  0 / 876
  M4              427684        135207           31.61%             5 /  0 / 571
  M6              520637        127230           24.44%            11 /  0 / 2593
  Total          3181748        803242           25.25%            25 /  9 / 4112

The registers were set in name order, not in the order of the pins they drive, so their wires now
run along and across the channel (overflow at x 40 to 60 um, where there was none), and the
mouth still overflows (about 700 at x 80 to 90 um). Through the mouth run the buffered nets that
placement repair made (most of the nets named there), the read data and clock-gate enables of
the registers, the events, the delay fields and the east copies' staged samples. The keep-out's
3 um halo also covers the south 3 um of the west channel's mouth (x 87.7 to 90.7 um), which leaves
it 8.6 um wide.

A third probe (``grt-probe-5``) on the same placement with the M6 and M7 adjustment at 0.10 and
40 congestion iterations took 100 minutes at 4 threads, the later iterations about four minutes
each. It left 8 congested regions of one wire each in the two-dimensional route, but the layer
assignment still overflowed M6:

::

  M2              436917        165659           37.92%             1 /  0 /  1
  M4              427684        128125           29.96%             1 /  0 /  6
  M6              603657        133842           22.17%            11 /  0 / 1510
  M7             1110188        173925           15.67%             0 /  1 /  1
  Total          3522143        888112           25.22%            13 /  1 / 1518

The flow's global route now takes 20 iterations with that adjustment and goes on with what
overflow is left (``-allow_congestion``), so that detailed routing and sign-off show the rest.

A fix that holds needs the registers beside their own pins in pin order, the sample staging of the
east copies out of the west channel, or routes for the long-haul nets over the partitions on M6 and
M7; none of these has been run.

6. Flow Route on the Flat Gated Trees (grt-5)
=============================================

The flow's global route (``grt.tcl`` of commit 61b16c1: every clock net at default spacing, M6
and M7 at 0.10, 20 iterations) on the tree of run cts-11 took about 30 minutes for its first
route and left:

::

  M2              436582        172931           39.61%             5 /  0 / 237
  M3              543041        215768           39.73%             1 /  6 / 139
  M4              427684        137341           32.11%             3 /  1 / 160
  M5              400656        104763           26.15%             1 /  3 / 84
  M6              603657        151382           25.08%             7 /  1 / 1296
  M7             1110188        164181           14.79%             1 /  5 / 203
  Total          3521808        946366           26.87%            18 / 16 / 2119

On its parasitics, before repair, setup fell to -470.6 ps (TNS -103,824.7 ps) and hold to -158.8 ps
at SS and -185.2 ps at FF, against +0.9 ps and +9.9 ps on placement estimates: the detours around
the channels' mouths lengthen data and clock nets alike. Repair on these parasitics was still
running when this was written. Detailed routing on this route is not worth its time; the
placement has to take the traffic off the channels' mouths first (section 5).

7. Cause and Fix: the Read Multiplexer and the Channel Cells
============================================================

The nets that crossed the west mouth (x = 90.7 um) were traced back through buffers to the cell
that drives them, on the database of run cts-11:

::

  part_cfg[*] <SDFHx1>       493     configuration registers
  anon <tad_part>            180     partition outputs, first buffer placed in the band
  anon <SDFHx1>              104     other registers
  total                      937

Every configuration bit had a second load besides its partition pin: the register block's read
multiplexer. Synthesis had mapped ``reader_q[reader][offset]`` as one multiplexer over all four
readers, and its first-level AO22 gates each took one register of a west reader and one of an east
reader, so the placer set them in the band (x = 100 to 180 um) and every configuration bit crossed
a mouth, wherever its register stood. The west channel was also 63% full (428 of 677 um2 of rows)
with all four readers' staging registers in it, so legalization pushed the partitions' output
buffers into the band.

The fix, in one run:

- RTL: each reader's words go through a read multiplexer of their own (``tad_rdmux``), kept as a
  unit in synthesis; the read data then selects among the four results. Top cells 27,100 (was
  26,464).
- Floorplan: rows stop 0.54 um from a partition (2 um before), so a channel has 39 rows, not 28.
- Placement (``gpl.tcl``): each reader's staging registers stand beside its own copy's ``smp_i``
  pins, and its 254 configuration registers over its ``cfg_i`` pins in pin order, both in the 12
  rows of the channel half nearest the copy; the multiplexer, clock gates and write logic are free.

On the placement of that run (place-3) the same trace gave 327 nets across the west mouth, none of
them configuration bits. A probe with the flow's layer settings (grt-probe-6, ten iterations, 1.5
minutes) took demand from 946,366 to 482,796 and left a nearly clear two-dimensional route, but
1,311 overflows on M6 in layer assignment. M6 route guides counted per gcell showed them along the
copies' north rows, where the restored samples ran on M6 to ports spread over 82 um of the north
edge. Those ports, and the partitions' scan ports on the south edge, were then placed straight
across from their copies' pins (place-4 at three tracks apart, place-5 at one track apart in pin
order):

::

  run            ports                          M6 overflow   total
  grt-probe-6    spread over the edge           1311          1320
  grt-probe-7    across the pins, 3 tracks      658           659
  grt-probe-8    as 7, M2-M5 off the die margin 658           659
  grt-probe-9    across the pins, 1 track       572           572

What is left is M6 in layer assignment only: about 85 gcells over the copies' north rows, where the
82 restored-sample wires of two copies leave a 6 um window of pins and must spread over more M7
columns than the window holds, and about 70 in the west channel over the registers. The flow's
global route (grt-6, on the tree of run cts-14) goes on with that.

8. Flow Routes on the New Channels (grt-7, grt-8)
=================================================

With the read register in the channel (commit a9ef459) the flow's global route on the tree of run
cts-15 (grt-7) left 923 overflows, most of them in the east channel at x = 190 to 200 um, where
the east readers' 82 sample wires, arriving from the west edge, met their staging registers beside
the east copies. After repair_design the worst setup paths were those sample inputs (-353.5 ps):
the port's wire crossed a west copy, where no repeater can stand, and then the band. The east
readers' staging registers were moved into the band just past the west channel's mouth, above the
keep-out's margin (place-7), so that the port's wire and the staged wire each take about half of
the way.

The global route on that placement (grt-8, on the tree of run cts-16) left 132 overflows after
its first route and none after the incremental route that follows repair_design:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              436163        120909           27.72%             0 /  0 /  0
  M4              427684         97132           22.71%             1 /  0 /  3
  M6              603657         80796           13.38%             2 /  1 / 100
  M7             1110188        105686            9.52%             0 /  2 / 29
  Total          3521389        633425           17.99%             3 /  3 / 132

  run      overflow   setup before repair   after repair_design
  grt-5    2119       -470.6 ps             (stopped)
  grt-6    709        -491.1 ps             -361.6 ps
  grt-7    923        -486.2 ps             -353.5 ps
  grt-8    132        -532.5 ps             -511.1 ps

Timing on the global route's parasitics is the open problem. repair_design found 172 nets with
slew violations, most of them nets inside a channel that the router had taken over a partition,
and inserted 368 buffers; those that it set over a partition were legalized up to 85 um away, in
the band. The worst path after it ran from a configuration register at (32.1, 104.2) um through
such a buffer at (92.9, 165.5) um to the read multiplexer beside it (-511.1 ps, the path read
from the checkpoint after repair_design with placement estimates shows the same detour). Hold
fell to -116.9 ps at FF on the configuration registers' scan inputs: their gated clock nets run
through the same channels. Setup repair by sizing only reached -289.2 ps; hold repair had not
finished its first iteration after 12 minutes and was stopped. The routed database was made from
the checkpoint after repair_design, and ``grt.tcl`` now ends there; setup is left to Vt swaps on
the routed database (``eco.tcl``).

Not run yet: keeping repair_design's buffers off the partitions (a larger wire-length limit, or
no repair on nets whose pins all lie in one channel), and routing the gated clock nets of the
configuration registers before the signals.

9. Detailed Route (drt-2)
=========================

Detailed routing of grt-8's checkpoint after repair_design, bounded at four passes (about 60
minutes at 8 threads; the first pass alone took 25), left 1,214 violations:

::

  pass                  0        1       2       3
  violations        20313     5661    4108    1214

  Lef58EolKeepOut 433, Short 262, Metal Spacing 258, Lef58SpacingEndOfLine 98,
  Lef58CutSpacingTable 78, Recheck 76, Cut Short 9
  M2 356, M3 313, M4 288, M5 168, V3 44, V4 33, V2 8, M6 1
  west channel 606, east channel 572, band 36

Almost all lie in the channels. Among the shorts are partition pins on M5 against the top's own
M5 power straps, which run through the channels every 2.16 um across the rows of partition pins
(for example ``part_cfg[216]`` against VDD at (22.27, 106.50) um), and the dense rows of the
configuration registers. The next floorplan should keep the top's M5 straps out of a band along
each partition's pin edge, and give the registers more rows or fewer neighbours.

On the routed database's extracted parasitics (eco-1) setup is -559.6 ps, on the read multiplexers
(section 8), and hold -105.1 ps at FF on the registers' scan inputs.

10. Rows, Straps and Repair at Global Route (place-8, grt-9, grt-10)
====================================================================

Three causes of section 9 were traced on the databases of commit 281f163 and its successors:

- The channels had 28 rows, not 39. ``cut_rows`` had cut them 0.54 um short of each partition, but
  ``tapcell`` then cut them again around every macro by its own default halo of 2 um (its log:
  "739 rows ... cut with 6 shapes" twice). ``tapcell`` now takes the partitions' halo (commit
  8246e8d); the rows of each channel run from y = 95.58 to 106.11 um.
- The core grid's M5 straps ran up to each partition's edge, where the copies' signal pins stand
  every third M5 track (0.144 um) over 63 um: each strap pair covered about two pins, which had no
  way out on M5. The partitions' macro grid now has a halo of 0.45 um, which ends the core grid's
  straps that far short of each copy.
- On eco-1's extracted parasitics, the read multiplexers' paths lost their time in long wires:
  the first stages from the bridge's held address drove long M2 and M3 routes (a BUFx16f took
  233 ps into one), and the paths from the configuration registers started 250 ps late, on
  gated clocks routed round the full channel (launch at 504.8 ps, capture at 255.0 ps).

Run place-8 (floorplan, grid, placement and tree of commits 8246e8d and 9a47805; the grid change
of 9a47805 is section 4.1 of the implementation plan) and its first global route, grt-9, with the
10% most critical nets routed first (``-critical_nets_percentage 10``):

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              431623        117269           27.17%             2 /  0 / 16
  M4              426554         94241           22.09%             2 /  0 / 24
  M6              603541         64699           10.72%             1 /  0 / 50
  M7              961081         48998            5.10%             1 /  2 / 73
  Total          3363728        539607           16.04%             6 /  2 / 163

  run      overflow   setup before repair   after repair_design   hold (FF)
  grt-8    132        -532.5 ps             -511.1 ps             -116.9 ps
  grt-9    163        -135.5 ps             -144.1 ps             -5.8 ps

repair_design found 52 nets with slew violations (172 in grt-8) and inserted 104 buffers. The
read multiplexers' paths from the bridge's held address now have 117.4 ps to spare. The worst
path was a flop of the pair unit placed in the west channel beside its partition's ``evt_o`` pins,
whose loads lie in the band south of the keep-out: its QN drove 34.4 fF at a slew of 448 ps.

With so few violations, timing repair on the global route's parasitics became quick. A probe on
grt-9's checkpoint (6 threads) took setup from -144.1 to +0.1 ps by Vt swaps and sizing alone
(36 s, then an incremental route), and hold from -5.8 to +13.8 ps with a margin of 15 ps (1,229
hold buffers at 1,185 endpoints, 79 s). Both now run in a stage of their own,
``grt_repair.tcl``, each followed by detailed placement and an incremental route. Run inside the
global route's own session (the first try of grt-10), the same setup repair had not finished its
first iteration after five minutes: there the router keeps every route in memory and reroutes a
move's nets at once, while from the checkpoint they are rerouted together by the incremental
route that ends each repair. Run grt-10 is ``grt_repair.tcl`` on grt-9's checkpoint.

11. Detailed Route and ECO (drt-3, eco-2, final-2, signoff-3)
=============================================================

Detailed routing of grt-10's checkpoint with six iterations (59 minutes at 8 threads) left 7
violations, against 1,214 after four iterations in drt-2:

::

  iteration             0       1       2      3     4     5
  violations (drt-2)  20313    5661    4108   1214
  violations (drt-3)  16805    3603    2640    157    19     7

The seven lay at the west channel's mouth beside the keep-out (an M7 wire against the keep-out's
obstruction, an M3 wire against VDD, one M2 short) and at one ``part_cfg`` pin (M2 end of line).
On the extracted parasitics setup was -69.1 ps (TNS -1,188.5 ps) and hold +26.7 ps at SS and
+7.3 ps at FF; the Vt swaps of ``eco.tcl`` kept 4 of the 159 that they tried and brought setup to
+4.3 ps (eco-2). The final stage (final-2) measured a tap spread of 4.1 ps, insertion 405.3 ps and
skew through the hierarchy 109.9 ps at SS: the top's latest registers are the event log's, on
their gated clocks at 405.3 ps, and the partitions' earliest flops stand at 295.5 ps.

A sign-off run of final-2 (signoff-3, not recorded) passed slack, clocks (clock slew and port
register skew) and crossings, which had failed on drt-2, and found:

- electrical: 59 pins over the 320 ps slew limit at SS, most on nets of pair-unit flops beside the
  west channel's mouth whose loads lie south of the keep-out, and on the east readers' sample nets
  across the band;
- lvs: the M2 short of the router's report;
- routing: thousands of corner-spacing and end-of-line markers, with the note that no wire had a
  patch. ``eco.tcl`` had extracted parasitics and then written ``eco.odb``, and extraction drops
  the router's patches from the database in memory;
- ir: a feed point of the configuration that no longer lay on an M9 strap, since the grid of
  commit 9a47805 moved the straps.

The fixes, in one pass on drt-3's database: extraction in a session of its own (``rcx.tcl``),
whose SPEF the ECO stages read; ``drt_eco.tcl``, which runs repair_design on the extracted
parasitics (23 slew violations: 8 buffers, 1 resized cell) and routes again every net of a new,
resized or moved cell together with the nets of the router's last violations; and the feed points
written from the grid's bump report by ``scripts/power_sources.py``.

The ECO pass on drt-3 (runs drt-eco-1 and eco-3, final-3; flow of commit a5001e9):

::

  run          what                                                    result
  drt-eco-1    repair_design on drt.spef: 8 buffers in 22 nets,          26 nets rerouted;
               1 resized cell; the nets of drt-3's 7 violations          688 92 46 24 24 1 ... 1
  eco-3        Vt swaps on drt_eco.spef: 2 of 34 kept                    setup -3.6 to +4.2 ps
  final-3      extracted: hold +26.7 ps SS, +7.3 ps FF; tap spread 4.1 ps; insertion 405.4 ps

A sign-off probe of final-3 (signoff-4: electrical, slack, clocks, crossings, lvs, ir and routing
only) passed slack, clocks, crossings, lvs (the short is gone, and no shape of the database is
missing from the GDS) and ir (2.23% on VDD, 2.21% on VSS, against 3.47% and 3.09% on the old grid).
Routing kept one marker: an M5 wire of ``net4942`` within spacing of the keep-out's routing
obstruction at (91.88, 98.04) um, where the route repair left it after ten iterations. The corner
spacing and end-of-line markers of signoff-3 are gone with the patches. Electrical kept 40 pins
over the slew limit at SS (worst 536 ps at ``_32311_/A1``): repair_design on the extracted
parasitics buffered 22 nets, but not these, which leave pair-unit flops beside the west channel's
mouth for loads south of the keep-out. A placement that keeps the pair unit's flops out of the
channel, or a route repair that buffers these nets by name, has not been run.

12. Slew and the Last Marker in the Route Repair (drt-eco-4 and 5, final-6 and 7, signoff-7 to 9)
==================================================================================================

Probes on drt-3 (``drt.odb`` with ``drt.spef``) read one D pin of the LLR buffer,
``gen_act[0].u_llrbuf.llr_nq[22]``, and the input of repeater ``wire7842`` three ways:

::

  parasitics                          llr_nq[22]/D    wire7842/A
  extracted (drt.spef)                345.5 ps        529.8 ps
  global route estimate               302.3 ps        493.9 ps
  placement (Steiner) estimate        158.5 ps        134.6 ps

``repair_design`` estimates every net again from a Steiner tree of its pins before it repairs, so
the route repair of final-3 to final-5 judged these nets on the last line and left them. On global
route estimates it stops on a net whose global route does not reach every pin (RSZ-0074). The
route repair now uses ``flow/tad_top/slew.tcl``, which judges each net on the extracted parasitics
and mends it where it is; the keep-out obstruction's effective width and minimum spacing were
also tried on final-5 with the router's rule check, and neither removed the marker.

::

  run          what                                                     result
  drt-eco-4    slew.tcl on drt.spef: 60 nets over 280 ps, 46 drivers      1 marker (net4942, M7)
               resized, 14 repeaters; legalization of all cells
  final-6      extracted                                                 4 pins over 320 ps at SS,
                                                                         worst 489 ps
  drt-eco-5    as drt-eco-4, only new and resized cells legalized,        0 markers
               a second pass on the changed nets' global routes
               (2 drivers), M6 obstruction half a pitch wider
  final-7      extracted: setup +3.6 ps, hold +20.6 / +6.0 ps             no pin over the limit

In final-6 the legalization had moved ``place5221`` by 0.6 um beside a resized cell; its net
``_01925_`` was routed again, around the whole keep-out, and reached 489 ps. The marker on
``net4942`` in every run from drt-3 on was a via on the first M6 track above the obstruction
(y = 98.128 um): the M6 wire cleared the obstruction by exactly the 72 nm wide-metal spacing, but
the via's M5 and M7 enclosures stood 61 nm from it. Signoff-7 on final-6 gave SIGNOFF OPEN with
those two items open; signoff-9 on final-7 is recorded in ``runs/tad_top_signoff.txt``.
