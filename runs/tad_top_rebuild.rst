.. ------------------------------------------------------------------------------------------------
.. tad_top_rebuild.rst: top rebuilt on the 52% partition, runs to global route
.. ------------------------------------------------------------------------------------------------

==========================================
Top Rebuild on the 52% Partition (Partial)
==========================================

The top was rebuilt from its floorplan on the partition at 52% utilization: die 245.322 x
188.730 um (46,300 um2, goal 48,000 um2), channel 11.61 um, band 72.456 um, keep-out against the
south-west copy's inner corner with its M6 obstruction half a pitch wider in the floorplan. The
runs here reached global route in build folders of their own (``TOP_DIR``), each at 8 threads;
none was routed in detail, and the rebuilt top is not signed off. The signed-off top remains
final-7 (commit dc02fdd) on the 46% partition.

1. Runs
=======

The runs are given in the following table (setup at SS, on each stage's estimates).

==============  =======================================  ===================================
Run             Inputs                                   Result
==============  =======================================  ===================================
grt-south-1     SRAMs south, copy M6 at 2.16 um,         overflow 1,117 (M6 605) at the west
                partition part-52a                       channel's far end; H-tree legs off
                                                         M6/M7, tap spread 132.6 ps
cts-south-2     SRAMs south, copy M6 at 3.24 um,         hold buffers 5,015 (7.09%),
                partition part-52c                       setup -1.4 ps after the tree
cts-north-1     SRAMs north, as cts-south-2              hold buffers 5,447 (7.87%; 1,893 on
                                                         the copies' cfg_i), setup -43.9 ps
grt-north-2     SRAMs north, clock corridors in the      placement: 27,647 cells, band 31.9%;
                copy grid, partition part-52e (minimum   tree: hold buffers 3,604 (5.35%),
                input budgets -20 ps)                    setup -33.5 ps; global route:
                                                         overflow 749 (M6 423, M7 138), tap
                                                         spread 84.3 ps, setup -320.9 ps
==============  =======================================  ===================================

The budget view (``flow/tad_part/budget_view.tcl``) works as intended at the clock tree: the
first north run put 1,893 hold buffers on the copies' ``cfg_i`` pins for a minimum budget of
0 ps, and the minimum budgets of -20 ps brought the top's hold buffers from 5,447 to 3,604. The
worst setup path after the tree is a copy's ``scan_out_o`` to its top port in the flow's mode,
over a copy where no repeater can stand.

2. Global Route of grt-north-2
==============================

The tool's own lines::

  M5              338586         57841           17.08%             0 /  4 / 72
  M6              503428         73062           14.51%             5 /  1 / 423
  M7              841243         50454            6.00%             1 /  2 / 138
  Total          2853105        547933           19.20%            14 /  9 / 749

  htree_leg_u_part_1           M1 0.6 M2 3.4 M3 6.3 M4 11.4 M5 54.7 M6 19.4 M7 90.1
  htree_leg_u_part_0           M1 0.6 M2 0.6 M3 0.6 M4 1.1 M5 31.4 M6 9.7 M7 14.2
  grt: H-tree guides below M6 189.2 um

The overflow lies at the west channel's far end, where the configuration wires of the west
copies spill onto M6 over the copies. The H-tree's legs of u_part_0 and u_part_1 left M6 and M7
for the band, although the clock corridors now keep the copies' M6 straps off the jogs' rows. The
route guides of ``htree_leg_u_part_1`` (read from grt.odb) show the route::

  M4 71.82 88.92 80.94 89.49     from the leg buffer in the channel, west on M4
  M7 70.68 0.57 71.25 90.63      down on M7 at x = 70.7 um (the plan: x = 81.424 um)
  M6 70.68 0.57 87.21 1.14       east along the die's south edge on M6
  M5 86.64 0.57 87.21 52.44      up the band's west edge on M5
  M4 86.07 51.87 87.21 52.44     into the clock pin from the band on M4

So the global router found no way into the pin from above the copy: the M6 jog at the pin's row
(y = 52.404 um) and its via stack down to the M4 pin at the copy's edge were not used, and the pin
was reached from the band at the die's south end. Not yet examined: the capacity that the router
gives the 0.57 um gcell rows at the pin's row over the copy (the corridor is 1 um tall and may not
cover both rows), and the core grid's first M5 strap in the band beside the pin's via stack. Both
must be cleared before detailed routing.

3. Before and After
===================

=========================  =========================  ==========================
Figure                     final-7 (46% partition)    grt-north-2 (52% partition)
=========================  =========================  ==========================
die                        262.17 x 201.69 um         245.322 x 188.730 um
band utilization           .                          31.9% (placement)
setup WNS                  +3.6 ps (routed)           -320.9 ps (global route)
hold WNS FF                +6.0 ps (routed)           -74.5 ps (global route)
overflow                   0 (grt-10)                 749
DRC                        0                          not routed
hold-buffer share          4.53%                      5.35% (tree stage)
IR drop, top's own         2.23% (sign-off)           1.35% / 1.75% (exploratory)
skew through hierarchy     86.1 ps (flat)             not measured
tap spread                 1.8 ps                     84.3 ps (global route)
=========================  =========================  ==========================

4. Not Run
==========

Detailed routing, the route repair, the ECO and final stages, sign-off, flat timing and every
own check of the rebuilt top were not run in this session.
