.. ------------------------------------------------------------------------------------------------
.. tad_top_rebuild.rst: top rebuilt on the 52% partition
.. ------------------------------------------------------------------------------------------------

================================
Top Rebuild on the 52% Partition
================================

The top was rebuilt from its floorplan on the partition at 52% utilization: die 245.322 x
188.730 um (46,300 um2, goal 48,000 um2), channel 11.61 um, band 72.456 um, keep-out against the
south-west copy's inner corner with its M6 obstruction half a pitch wider in the floorplan. The
probes reached global route in build folders of their own (``TOP_DIR``), each at 8 threads. The
west channel's mouth overflowed in every one of them until grt-r2, which moved the east readers'
samples off the channel (section 4). Its placement was routed as final-r2 (section 5), which
signoff judged at commit 9c6b0a4 with one failing item, a clock pin slew of 60.09 ps at TT
against 60 ps. The signed-off top remains final-7 (commit dc02fdd) on the 46% partition.

1. Runs
=======

The runs are given in the following table (setup at SS, on each stage's estimates).

==============  =======================================  ===================================
Run             Inputs                                   Result
==============  =======================================  ===================================
grt-south-1     SRAMs south, copy M6 at 2.16 um,         overflow 1,117 (M6 605) at the west
                partition part-52a                       channel's far end; H-tree legs off
                                                         M6/M7, tap spread 132.6 ps
cts-south-2     SRAMs south, copy M6 at 3.24 um,         hold buffers 5,015 (7.09%), setup
                partition part-52c                       -1.4 ps after the tree
cts-north-1     SRAMs north, as cts-south-2              hold buffers 5,447 (7.87%; 1,893 on
                                                         the copies' cfg_i), setup -43.9 ps
grt-north-2     SRAMs north, clock corridors in the      placement: 27,647 cells, band
                copy grid, partition part-52e (minimum   31.9%; tree: hold buffers 3,604
                input budgets -20 ps)                    (5.35%), setup -33.5 ps; global
                                                         route: overflow 749 (M6 423, M7
                                                         138), tap spread 84.3 ps, setup
                                                         -320.9 ps
grt-p3          as grt-north-2 on part-52f's views,      tap spread 0.6 ps and hierarchy
                with the H-tree's planned route guides   skew 154.1 ps after the repair;
                and the east staging 14 um into the      overflow 383 (M6 146, M7 106);
                band                                     setup -51.5 ps (port paths)
grt-p4          as grt-p3, clock nets on M4 to M7 at     overflow 492, hierarchy skew 193.4
                global route (M6 and M7 before)          ps; not taken
grt-p5          as grt-p3, the copies' M6 straps left    overflow 559 (M6 254, M7 123); not
                out over the west copies' corners at     taken
                the mouth
grt-p6          as grt-p3 on part-52i's views, the east  overflow 449 (M6 195, M7 120),
                staging raised 14 um above the margin    hierarchy skew 208.0 ps; not taken
grt-r1          the committed flow in ``build/tad_top``  overflow 646 (M6 266, M7 205),
                on part-52i's views, as grt-p3           hierarchy skew 137.2 ps, setup
                                                         -63.3 ps, hold -28.0 ps at FF
grt-r2          as grt-r1 with the east samples over     overflow 0, setup +0.3 ps, hold
                the NW copy, port buffers at their       -11.8 ps at FF, hierarchy skew
                logic and the west channel blocked       77.5 ps after the repair
                during global placement (9c6b0a4)
final-r2        grt-r2 routed, repaired and finished     DRC 0, setup +6.3 ps, hold +7.3 ps
                (9c6b0a4)                                at FF, skew 65.2 ps, taps within
                                                         0.4 ps; signoff: one clock pin at
                                                         60.09 ps at TT (limit 60 ps)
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

3. Probes grt-p3 to grt-p5
==========================

**H-tree.** The global router treats the H-tree's nets like any other. In grt-north-2 it routed
the leg to u_part_1 down M7 at x = 70.7 um to the die's south edge and the split south round the
keep-out, because the path through the west channel's mouth was full; the gcells of the planned
path were not blocked (three nets on the jog's M6 row, none on the pin's M5 column). The global
route stage now replaces the guides of the split and the legs by the planned path
(``flow/tad_top/htree_guides.tcl``, plan section 3.6.4), and the repair session, which rebuilds
its routes from the saved guides, read the taps at 154.9 to 155.6 ps at SS in grt-p3. Loaded
again from grt-p5's repaired database, the taps read 155.2 to 155.9 ps. The repair session's own
figures for grt-p4 and grt-p5 (spread 8.5 ps) come from its in-memory routes, where the
incremental routes of the repairs had moved an east leg; the guides that it writes are the plan.

**Congestion.** The overflow of grt-north-2 lies at the west channel's mouth, x = 80 to 88 um,
not at the channel's far end as first read: the keep-out's 3 um margin takes the channel's lower
3 um from x = 83.4 um, and the gcell rows over the west copies that hold a pair of M6 straps keep
no horizontal capacity. Of its hottest nets, the east readers' sample wires from the west edge
converged on their staging, which stood flush with the mouth in the band's corner beside the
margin (164 cells in 8 x 6.5 um); moved 14 um east (grt-p3) the overflow fell from 749 to 383,
still at the mouth (76 and 49 in the 8 um bins at x = 80 um, y = 88 and 96 um). Freeing the
copies' M6 over the corners (grt-p5) and letting clock nets use M4 and M5 (grt-p4) both raised
it. Of the 442 nets that cross the west copies' edge (x = 84 um) within y = 85 to 116 um in
grt-p3, 73 run from the sample ports' buffers to the east staging, 88 from repeaters, and some 130
to or from the west pair unit (``gen_act[0].u_pair``), whose cells the placer split between the
channel and the band. Raising the east staging 14 um above the margin (grt-p6), so that the sample
wires would meet in the band rather than at the mouth, raised the overflow to 449. The probes'
placements differ run to run, since each pass places again, so one probe per idea is a weak
comparison; the three ideas were dropped. What is left to try is the pair unit's placement
across the mouth and the clock leaves of the channels' register words (below).

**Repeatability.** grt-r1 ran grt-p3's flow on part-52i's views, whose outline and pins are
the same, and overflowed 646 times against grt-p3's 383, again at the mouth. The mouth's
overflow thus lies between some 400 and 650 with this floorplan, and a change must be judged on
more than one placement. Loaded again from grt-r1's repaired database, the taps read 150.27 to
150.95 ps at SS (spread 0.7 ps).

**Clock skew.** The tree stage of grt-p3 read 66.5 ps through the hierarchy at SS; the repair
after global routing read 154.1 ps. The 33 latest sinks (445.7 ps) are reader 1's register word
10 behind its clock gate in the west channel, whose leaf buffer stood in the band at the mouth
(101.0, 91.8 um) and drove seven clock gates across the channel: its global route took 378.5 um
of guides on M6 and M7. The clock tree's leaves for the channels' register words are thus routed
through the mouth too.

**Timing.** After the repair, grt-p3's worst setup paths are port paths of the copies
(``scan_out_o``, ``scan_in_i``, ``rst_ni``, ``rsmp_o``; -51.5 ps in the flow's own mode) and
hold at FF is -11.7 ps.

4. The West Channel's Mouth (grt-r2)
====================================

The nets across the west copies' east edge (x = 84 um, y = 85 to 116 um) were counted again on
grt-r1's repaired database: 412 nets, of which 62 ran from the sample ports' buffers to the east
readers' staging and 76 from repeaters on those paths, 26 from copy outputs to output port
buffers, and about 100 to or from the west pair unit. The port buffers of all 164 sample ports
stood at the channel's west end (x = 0 to 10 um), where the legalizer had taken them from ports
over the copies, so the east readers' samples ran the channel's whole length and left it through
the mouth beside the keep-out's margin. The probes before had moved the staging, the straps and
the clock layers, and left these wires where they were.

grt-r2 took three changes into one run:

- The east readers' sample ports lie on the west edge over the NW copy, 0.5 to 12.5 um above its
  south edge, and their staging stands at the band's west edge in the rows of the ports
  (``flow/tad_top/floorplan.tcl``, ``gpl.tcl``). Each port's wire runs straight east over the
  copy on M6. The staging point of the sample budget moved with it; the derived budget stays at
  270 ps (worst distance 119.7 um, was 110 um).
- The buffer of a port that lies over a partition is set at the pins that it drives or is driven
  by before legalization (``cts.tcl``; 196 buffers), not left to the nearest channel.
- The west channel east of the west readers' staging is blocked during global placement only,
  so that the west pair unit stays in the band.

The tool's own lines::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M6              503428         50350           10.00%             0 /  0 /  0
  M7              841243         45822            5.45%             0 /  0 /  0
  Total          2853075        468099           16.41%             0 /  0 /  0
  grt: 0 congested regions left

The demand fell from 550,899 to 468,099 and the overflow from 646 to 0. After the repair, setup
was +0.3 ps (the copies' port paths had been at -63.3 ps) and the hierarchy skew 77.5 ps (137.2
ps), since the leaf of the channels' register words no longer detoured round a full mouth. The
tree stage read 58.9 ps of skew and 3,795 hold buffers (5.48%). Full excerpt:
``runs/tad_top_grt_r2.txt``.

5. Routed Run final-r2
======================

``make top-final`` on grt-r2 at 8 threads (commit 9c6b0a4). Detailed routing left 61 violations
after its five iterations (17,367 after the first) and the route repair cleared them; the figures
of each stage are in ``runs/tad_top_final_r2/stages.txt``. The tool's own lines of the route
repair and the ECO::

  drt_eco: 101 nets rerouted, 0 violations left
  eco: core_clk at SS: 286.1 to 351.4 ps, skew 65.2 ps through the hierarchy
  eco: 19 swaps for setup, 2 for hold

Signoff (``runs/tad_top_final_r2/signoff.txt``) passed every group but one::

  FAIL  clocks       14 of 16 items passed, 415 s
          fail slew/func/TT: 60.09 ps (at most 60), log_entries[98]$_DFF_P_/CLK; 2 of 5828 pins over
  SIGNOFF FAIL tad_top (not signed off): 28 passed; failed: clocks; ...

The two pins are gated registers of event-log entry 2, whose ICGx2 drives eight flip-flops over
21 um; the same pins read 86.0 ps at SS and 47.1 ps at FF. The flow's stages judged no clock pin
slew. The route repair now sends the driver of every clock pin over 78 ps at SS (about 55 ps at
TT) to its faster Vt twin, which keeps the footprint and the wires (``drt_eco.tcl``, skew.tcl's
``sharpen_clock_pins``); run final-r3 of the next commit repeats the stages from the route repair
with it.

The project's own checks on final-r2 (``runs/tad_top_final_r2/``):

=========================  ============================================================  ======
Check                      Result                                                        State
=========================  ============================================================  ======
flat timing                setup +6.3 ps, hold +28.8 ps at SS and +7.3 ps at FF; 4 of    fail
                           2,832 pin checks over budget at SS (below)
clock through hierarchy    skew 65.2 ps at SS, insertion 351.4 ps, taps within 0.5 ps    pass
keep-out                   halo (83.424, 60.560) to (114.424, 91.560) um clear           pass
channels                   11.610 um, band 72.456 um                                     pass
Vt and hold buffers        top SLVT 4.9%, hold buffers 7.22% of cell area                pass
IR sum                     top 1.322% VDD / 1.834% VSS; sum at most 2.282% (u_part_2)    pass
port budgets               every SDC budget equals its derived value (floorplan)         pass
=========================  ============================================================  ======

The four pins over budget are ``rst_ni`` and ``scan_in_i[2]`` of u_part_2 and u_part_3 in func
at SS, by 0.1, 11.7, 0.4 and 3.1 ps, each with some 390 ps of slack inside the partition. The
scan input's outside path is the top port ``scan_in_i[10]`` (input delay 100 ps) whose wire runs
over the SE copy to the port buffer at the copy's pin: 30.1 fF and 117.5 ps behind the external
BUFx2 driver. The partition's budget for ``scan_in_i`` in func (270 ps) assumes a partner at the
die centre; the real one is the top's scan port, as in shift, so the budget's derivation is the
thing to settle next, with a partition run against it. The reset's path runs from the top's
``rst_part_nq`` through an INVx2 that drives 19.6 fF at 156 ps of slew; the repair sessions' budget
view read both as met by at least 3.5 ps. The check-budgets target read the final database, where
a port buffer stands between each port and its copy pin, and failed there for want of a partner
port; it now reads the floorplan's, from whose distances the budgets are derived.

6. Before and After
===================

The table gives the figures of the last top on the 46% partition, the first global route on the
52% partition, and Release 1.0 (run clean-9a7cc83, which reproduced final-r3).

======================  =======================  ========================  =========================
Figure                  final-7 (46% partition)  grt-r1 (52% partition)    Release 1.0 (52%)
======================  =======================  ========================  =========================
die                     262.17 x 201.69 um       245.322 x 188.730 um      245.322 x 188.730 um
setup WNS               +3.6 ps (routed)         -63.3 ps (after repair)   +6.3 ps (signoff)
setup TNS               0.0 ps                   -646.7 ps                 0.0 ps
hold WNS FF             +6.0 ps (routed)         -28.0 ps (after repair)   +8.1 ps (signoff)
overflow                0 (grt-10)               646                       0
DRC, router markers     0                        not routed                0, 0 (signoff)
hold-buffer share       4.53%                    5.72% (tree stage)        7.22% (final)
IR drop, top's own      2.23% (sign-off)         1.35% / 1.75% (explor.)   1.32% / 1.83% (signoff)
skew through hierarchy  86.1 ps (flat)           137.2 ps (after repair)   65.2 ps (flat)
tap spread              1.8 ps                   0.7 ps (saved guides)     0.5 ps (flat)
pins over budget, flat  348                      not routed                4
======================  =======================  ========================  =========================

7. Routed Run final-r3
======================

``make top-final`` at commit 1a16202 repeated the route repair, the ECO and the final stage on
final-r2's route (``runs/tad_top_final_r3/``). The route repair sent 8 of the event log's clock
gates to their faster twin (worst clock pin 86.3 to 77.3 ps at SS), and the ECO's hold target of
8 ps took 13 swaps (+8.1 ps at FF, was +5.3 ps). Signoff read the clock pin slew at 57.6 ps at TT
and passed every check but one: the two pending rows for that slew matched nothing, which signoff
fails, so the rows were removed. Setup +6.3 ps, hold +8.1 ps at FF, skew 60.9 ps in signoff.

8. Flat Pin Budgets (commit e12e31b)
====================================

The four pins over budget on final-r2 (section 5) were settled before the release run, each at
its cause:

* ``scan_in_i`` of every copy is reached from the top's scan port of its chain, in func as in
  shift, and the top's scan ports stand on the south edge straight below the copies' pins, so the
  wire crosses a copy where no repeater can stand and only the port's driving cell (BUFx2) drives
  it. The budgets' model took a partner at the die centre in func and 1.0 ps/um of buffered wire in
  both modes. Flat timing measured 181.7 ps over the 102 um from ``scan_in_i[10]`` to
  ``u_part_2/scan_in_i[2]``; at 1.8 ps/um with the port's own delay (100 ps in func, 3.0 ns in
  shift) and the 60 ps margin the budgets are 350 ps in func and 3250 ps in shift (270 and 3170
  before). The partition keeps some 310 ps of slack on these paths at the new budget. The scan
  outputs' func partner is their port as well (50 ps output delay), which gives the same 220 ps.
* ``rst_ni`` of the east copies was 0.1 and 0.4 ps over flat, where the route repair's budget view
  read it as met by at least 3.5 ps: flat timing judges an input at the first cells behind the pin
  and the copy's latency behind the real tap. The budget view's setup arcs now carry a 5 ps guard.

The partition's placement with the new SDC was identical to part-52i's (the placed databases of
the two clean clones compare equal), since the scan inputs' paths have hundreds of ps to spare.

9. Release 1.0 and the Runs After It
=====================================

Three runs followed on 2026-12-24, all at 8 threads:

==============  =========================================  =========================================
Run             Inputs                                     Result
==============  =========================================  =========================================
clean-9a7cc83   clean clone of commit 9a7cc83 (final-r3's  Release 1.0. ``make signoff``: both
                flow), ``make signoff``, ``make -k         levels ``SIGNOFF PASS``; then ``signoff
                checks``, ``signoff run --release``        run --release`` ``SIGNOFF PASS`` at both;
                                                           flat timing 4 pin checks over budget at
                                                           SS; every other own check passes
clean-e12e31b   clean clone of commit e12e31b (section 8)  partition equal to Release 1.0's,
                                                           ``SIGNOFF PASS``; the top left one router
                                                           marker and failed signoff on routing and
                                                           record; stopped during the top's flush
final-r4        commit 547c51e: the route repair onward    see below
                on clean-e12e31b's build (no clean run)
==============  =========================================  =========================================

clean-9a7cc83 reproduced final-r3 (setup +6.3 ps, hold +8.1 ps at FF, skew 60.9 ps in signoff).
Its flat run found the same four pins as final-r2, the resets now by 1.9 and 2.2 ps
(``runs/release_1.0_flat``)::

  u_part_2/scan_in_i[2]        in  setup     270.0     281.7     -11.7     389.0  OVER
  u_part_3/scan_in_i[2]        in  setup     270.0     273.1      -3.1     397.7  OVER
  u_part_3/rst_ni              in  setup     270.0     272.2      -2.2     398.5  OVER
  u_part_2/rst_ni              in  setup     270.0     271.9      -1.9     398.6  OVER

clean-e12e31b changed the partition's SDC and nothing of its build: the placed databases of the
two clones compare equal, and the extracted SPEF differs only in its date line. The top's budget
view with the 5 ps guard changed the top from placement on. Its route repair ended with one
marker (``runs/clean_e12e31b.txt``)::

  violation type: Metal Spacing
    srcs: obstruction: (7 times)  net:_23635_
    bbox = (114.4240, 82.2960) - (114.4390, 82.3140) on Layer M2

The wire stands 15 nm east of the keep-out's M2 obstruction, 3.015 um from the keep-out, so it
breaks the router's spacing to the obstruction but not the keep-out's 3 um rule, and no shape of
the GDS; signoff's routing check failed on it all the same. Its record check also failed: the
excepted endpoints (3,404 for 3,420) and the wire length (2.0% over Release 1.0's) moved with the
new placement, and the top's record was Release 1.0's. The top's figures at signoff were setup
+3.0 ps, hold +8.0 ps at FF, skew 86.4 ps and clock pin slew 54.4 ps at TT: the tighter budget view
cost 3.3 ps of setup margin against Release 1.0, below the +3.6 ps of commit dc02fdd, and the
skew rose from 60.9 to 86.4 ps in signoff (89.3 ps in the route repair, under its 92 ps target).

Commit 547c51e sent the nets that a marker names round again after the route repair's twenty
iterations (up to three rounds). final-r4 ran the route repair onward at that commit on
clean-e12e31b's build: the rounds left 1, 2 and 3 markers, since the net ``_23635_`` joins the
register bridge's cells south of the keep-out (x 110.6 to 119.1 um, y 60 um) to an INVx1 north of
it (114.534, 87.48 um), so its route runs north along the halo's east edge, where the rows begin
2 nm from the obstruction, and the router lays it there again each time. The rounds were taken out
again, so the flow of the current commit is that of e12e31b, whose clean run is clean-e12e31b. The
cause lies in the floorplan and placement (the halo's east edge, as at M6 before, or the bridge's
cells on both sides of the keep-out), and a fix there needs a run of its own. final-r4 was
stopped in its third round's routing.

Flat timing of clean-e12e31b's top was run in its clone after the make was stopped
(``runs/clean_e12e31b_flat/``). The re-derived scan budgets and the reset pins' guard did what they
were for: ``scan_in_i`` has at least 66.8 ps to spare and ``rst_ni`` at least 0.9 ps. The new
placement moved the misses elsewhere::

  u_part_3/cfg_i[4]            in  setup     270.0     273.2      -3.2     370.9  OVER
  u_part_1/evt_o[0]            out hold        0.0      -5.0      -5.0      28.9  OVER
  u_part_1/evt_o[5]            out hold        0.0      -3.9      -3.9      49.3  OVER
  u_part_1/evt_o[4]            out hold        0.0      -3.6      -3.6      49.2  OVER
  u_part_1/evt_o[6]            out hold        0.0      -0.0      -0.0      51.1  OVER

The ``cfg_i[4]`` pin is 3.2 ps over although the budget view's guard is 5 ps, so the view and flat
timing still differ by more than the guard on some pins. The ``evt_o`` hold misses are of a kind
that no repair session sees: the budget view is not used for hold at the registers that partition
outputs feed, and the partition's own view lets the top meet hold with the partition's real,
longer output delay. A hold repair against the outputs' minimum budget needs a view of its own.
Skew through the hierarchy was 90.9 ps at SS and the taps within 1.5 ps.


10. Release 1.1 (run clean-69ef7ec)
===================================

Three commits followed final-r4, each from a cause read in clean-e12e31b or its flat timing:

==========  =======================================================================================
Commit      Change and its cause
==========  =======================================================================================
ca5307f     The keep-out halo's M3 and M5 obstructions half a pitch wider at the west and east
            edges (the marker net of clean-e12e31b ran on the first M3 track beside the halo and
            turned onto M2 15 nm from the M2 obstruction). The outputs' minimum budgets -20 ps,
            which the partition's own hold check enforces (``evt_o`` of u_part_1 was up to 5.0 ps
            over flat against 0 ps). The budget view's latency measured behind the H-tree's leg
            buffer (160.2 ps at SS, not the BUFx4's 180.0 ps), and its 5 ps setup guard taken out
            (``u_part_3/cfg_i[4]`` met by 8.0 ps in the view, 3.2 ps over flat).
cea3161     The ECO stage's setup Vt swaps take paths under 8 ps (target 0 ps before): on
            clean-e12e31b's routed database setup went from -2.2 to +9.3 ps.
69ef7ec     The route repair's hold repair to 8 ps (5 ps before), the ECO stage's hold target.
==========  =======================================================================================

Run clean-69ef7ec is a clean clone of commit 69ef7ec, ``make signoff NUM_THREADS=8``, 12:24 to
16:47 UTC (``runs/clean_69ef7ec.txt``). The partition's netlist and figures equal Release 1.0's,
``SIGNOFF PASS``. The top's route repair left no router marker; its hold repair took FF from
-7.2 to +8.0 ps on global-route parasitics, which the ECO stage read as +2.7 ps after extraction,
and its Vt swaps took to +5.6 ps (42 setup swaps, 27 hold swaps; setup +0.5 to +9.8 ps). The
route repair's margin of 8 ps thus gave the same final figures as the working run of cea3161 with
5 ps. The top's signoff in ``make signoff`` failed only on the pending list and the record: the
rows for the router marker and the wire length matched nothing, and the excepted endpoints (3,408)
were more than 0.02 from Release 1.0's record (3,420). The top was recorded at this run and the
rows removed, and ``signoff run --release`` was then run at both levels on the same build.

Flat timing found no partition pin over its budget in either mode (least spare 23.9 ps, ``cfg_i``
of u_part_2, hold at FF; ``runs/clean_69ef7ec_flat``), setup +6.9 ps (a partition path) and hold
+7.8 ps at FF; skew through the hierarchy 90.1 ps at SS, taps within 1.3 ps. Every own check
passed. The final stage's own report reads the top's hold at FF as +5.6 ps, on ``llr_in_i[27]``
to ``gen_act[1].u_llrbuf.first_q[3]``, where signoff and flat timing read +7.8 ps on another path
(``ring_data_i[5]``); the difference between the analyses on that port path was not examined.

===========================  ===========================  ===========================
Figure                       Release 1.0 (clean-9a7cc83)  Release 1.1 (clean-69ef7ec)
===========================  ===========================  ===========================
die                          245.322 x 188.730 um         245.322 x 188.730 um
setup WNS (signoff)          +6.3 ps                      +9.8 ps
setup TNS                    0.0 ps                       0.0 ps
hold WNS FF (signoff)        +8.1 ps                      +7.8 ps
overflow                     0                            0
DRC, router markers          0, 0                         0, 0
hold-buffer share            7.22%                        7.01%
IR drop, top's own           1.32% / 1.83%                1.32% / 1.83%
skew through hierarchy       65.2 ps (flat)               90.1 ps (flat)
tap spread                   0.5 ps (flat)                1.3 ps (flat)
pins over budget, flat       4                            0
===========================  ===========================  ===========================

11. The Final Stages' Port Reference (run clean-9df9f8e)
=======================================================

The port delays of both SDCs stand against the register whose clock arrival is nearest the mean
(``at_mean_arrival``), which is chosen when the SDC is read. Sign-off reads its SDC after the
SPEF, one corner a session. The flow's stages read it first, before any parasitics, so their
port paths stood against a register chosen on unwired arrivals. A session that read clean-69ef7ec's
final database with the SPEF first gave sign-off's figures (setup +9.8 ps, hold +26.7 / +7.8 ps
at SS / FF on ``ring_data_i[5]``), where the final stage had read hold +5.6 ps at FF on
``llr_in_i[27]`` (+15.0 ps in that session, +17.0 ps at sign-off).

Commit 9df9f8e makes the final stages of both levels read the SDC after the extracted SPEF; it
changes reports only. Run clean-9df9f8e is a clean clone of that commit, ``make signoff
NUM_THREADS=8``, 18:12 to 22:40 UTC (``runs/clean_9df9f8e.txt``):

- Both levels' routed databases, final DEFs and netlists are byte for byte those of clean-69ef7ec
  (the partition's Liberty and budget views too).
- The final stages now read sign-off's figures: the partition setup +6.9 ps (was -1.4 ps on
  ``scan_en_i``, now +7.0 ps there) and hold +6.7 ps at FF (sign-off +6.3 ps); the top setup
  +9.8 ps, hold +26.7 / +7.8 ps (was +22.8 / +5.6 ps), equal to sign-off's.
- ``make signoff`` ended with status 0: ``SIGNOFF PASS`` at ``tad_part`` (28 passed) and at
  ``tad_top`` (29 passed) against the record of clean-69ef7ec, both scan flushes and X-checks,
  flat timing with no pin over its budget, and every own check. The flat timing reports, the
  clock-through-the-hierarchy figures, the Vt and hold-buffer figures and the IR sum are byte for
  byte clean-69ef7ec's (``runs/clean_69ef7ec_flat``). ``signoff run --release`` then gave
  ``SIGNOFF PASS`` at both levels on the same build.

The repair stages still read the SDC before their parasitics. Two experiments, each on
clean-69ef7ec's routed database with a run-time edit that reads the SPEF before the SDC in the
ECO stages (not committed), measured what that costs:

==============  ==============================  ==============================================
Run             Change                          Result
==============  ==============================  ==============================================
exp-eco-part    partition ``drt_eco.tcl``       the stage read setup +7.9 ps after its hold
                                                repair (+1.1 ps in clean-69ef7ec's stage) and
                                                took 338 hold buffers (215); sign-off: setup
                                                +5.3 ps, hold +27.4 / +9.0 ps at SS / FF (+6.9,
                                                +27.6 / +6.3); ``SIGNOFF FAIL`` only on the checks
                                                that read the synthesis netlist, which the
                                                experiment's build did not hold (gatesim, size,
                                                equiv, record's synth_cells), 24 passed; the
                                                final stage read the same +5.3 / +9.0 ps
exp-eco-top     top ``drt_eco.tcl`` and         route repair 57 changed cells (56), 0 router
                ``eco.tcl``                     violations; the ECO read hold +7.7 ps at FF
                                                before its swaps (+2.7 ps, on ``scan_in_i[19]``
                                                and ``llr_in_i``) and kept 2 hold swaps (27);
                                                ``SIGNOFF PASS`` (29 passed):
                                                setup +9.8 ps, hold +23.1 / +8.0 ps
==============  ==============================  ==============================================

The partition's port hold thus ends 2.7 ps nearer its repair margin when the ECO reads the SDC
after the SPEF, for 123 more hold buffers and 1.6 ps of setup; the top spends 25 fewer Vt swaps
on port paths that sign-off does not find short. The change to the repair stages (every stage,
with its estimates or SPEF before the SDC) needs a clean run of both levels and is open.

12. The Repaired RTL of Commit c06406f (run build-ed4f8dc)
==========================================================

Commit c06406f repairs the RTL in four places (the reset synchronizers' output stage clears
asynchronously on ``rst_ni``; the register bridge's request flag clears asynchronously with the
ring domain's reset; the pair units select the smallest scale from the scales that the order was
computed from; the assertions judge nothing from a scan shift until reset has acted). The
partition's synthesis netlist at c06406f is byte for byte the one of commit c5850f8 (its RTL
changed only inside simulation-only blocks), so the partition's stages, which this build had run
at c5850f8, did not run again; its final netlist and abstract equal Release 1.1's hand-off views
byte for byte, and its sign-off figures equal Release 1.1's record. The top was laid out again
from synthesis.

Run build-ed4f8dc is this build: a build folder that began empty at 06:58 UTC on 2026-12-25, each
stage run by ``make NUM_THREADS=8`` when the content of its inputs changed, the partition at
commit c5850f8 (its stages' inputs are the same at ed4f8dc), the top's stages to the route at
commit c06406f and the route repair, ECO and final stage at commit ed4f8dc. It is not a clean
clone's run.

The route repair (``drt_eco.tcl``) stopped on its first attempt in the router's first iteration
with ``[ERROR DRT-1231] Pin log_entries\[976\]$_DFF_P_/SE does not have access point``. The pin
is on the scan enable net ``net8868``, which none of the repairs touched, and no repaired or
moved cell stands within 13 um of it. The following sessions, each on the stage's own inputs,
narrowed the cause:

==============  ==============================================  ================================
Session         Change                                          Result
==============  ==============================================  ================================
x1              the stage with ``-min_access_points 6``         the same stop on the same pin
e1              the database just before the route written,     the same stop
                then routed in a fresh session
e2              ``pin_access`` before the route, same session   the same stop
pin access      ``pin_access`` on the database before the       the pin has its preferred access
                route; every pin's preferred access point       point (M1 at 225, 153) before
                before and after                                and after; 45 pins of 40 nets
                                                                change, most of them on the
                                                                repaired cells
e4              e1's database with ``net8868``'s wire removed   iterations 0 to 4: 19, 3, 3, 0
                and its global route laid again, fresh session  violations
drt_eco-2       the stage (make) with the route retried in the  the retry started from no wires:
                same session after the stop, with ``net8868``   15,766 violations after its
                routed again                                    first iteration (stopped)
==============  ==============================================  ================================

Commit ed4f8dc makes the stage route ``net8868`` again from its global route with the changed
nets (``eco_reroute_nets`` in ``drt_eco.tcl``), and a stop of the router ends the stage with a
message that says where such a net belongs. The stage then ran as e4: 55 nets rerouted, 0
violations left.

The first ``make signoff`` on this build (commit ed4f8dc) passed at the partition and failed at
the top on its record alone: ``excepted_endpoints`` 3436 against 3408 and the wire length
265,203 um against 273,175 um. The top was recorded from this build (``signoff run --record``,
commit 5a26c87), and ``make signoff`` at 5a26c87 then ran no stage, only sign-off and the checks,
and ended with status 0 (``runs/build_ed4f8dc.txt``, ``runs/build_ed4f8dc_flat``):

===============================  ==========================  ==========================
Figure                           Release 1.1 (clean-9df9f8e)  Release 1.2 (build-ed4f8dc)
===============================  ==========================  ==========================
Synthesis cells                  27,339                      27,588
Setup at SS                      +9.8 ps                     +8.6 ps
Hold at SS / FF                  +26.7 / +7.8 ps             +26.4 / +8.1 ps
Flat setup, least pin spare      +6.9 ps, 23.9 ps            +6.9 ps, 19.0 ps
Skew, insertion (flat, SS)       90.1 ps, 380.8 ps           77.8 ps, 370.6 ps
Tap spread (flat, SS)            1.3 ps                      0.7 ps
Clock pin slew at TT             55.1 ps                     56.0 ps
Hold buffers, SLVT share         7.01%, 5.1%                 6.74%, 4.5%
Cell area, power                 5,067.7 um2, 147.28 mW      4,973.5 um2, 147.55 mW
Route repair                     138 nets rerouted           55 nets rerouted
ECO swaps (setup, hold)          42, 27                      87, 17
Scan flops (flush)               not in the run's record     13,617
===============================  ==========================  ==========================

