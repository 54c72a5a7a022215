.. ------------------------------------------------------------------------------------------------
.. tad_part_shrink.rst: partition floorplan from 46% to 52% utilization
.. ------------------------------------------------------------------------------------------------

=====================================
Reader Partition, Floorplan at 52%
=====================================

The signed-off partition of dc02fdd (signoff-6) was routed at 46.0% utilization: its core came
from a growth of 1.3 from synthesis to routing, where 1.13 was measured. The floorplan script now
takes 1.13 (``flow/tad_part/config.tcl``), which gives a core of 7,368.8 um2 and a die of
85.32 x 87.48 um (7,463.8 um2, goal 7,550 um2). All runs were made with ``make part-views`` at
8 threads. Part-52f was signed off by ``signoff run --record`` (signoff-10) at 53.5% utilization,
outside the project's window of 52% +- 1; part-52i, with the hold margin moved to a route repair,
was signed off at 52.6% (signoff-11, ``runs/tad_part_signoff.txt``).

1. Runs
=======

The runs are given in the following table.

===========  =====================================================  ================================
Run          Change                                                 Result
===========  =====================================================  ================================
part-52a     growth 1.13, budgets as before                         setup +16.3, hold +25.1/+6.2 ps
part-52b     budgets re-derived from the top floorplan              same layout; sign-off FAIL: 30
             (``derive_budgets.py``: 270/530/3170/3170 ps)          SE pins at 390 to 422 ps
part-52c     slew pass (``slew.tcl``) after timing repair           slew met; hold FF +4.5 ps
part-52d     slew pass ahead of timing repair, hold margin 18 ps    stopped: EST-0104 in
                                                                    repair_timing
part-52e     slew pass after timing repair, hold margin 18 ps,      hold FF +8.5 ps; two repeaters
             minimum input budgets -20 ps                           on tie nets at 711 and 545 ps
part-52f     tie-cell nets left out of the slew pass                signed off (signoff-10); 53.5%,
                                                                    2,046 hold buffers
part-52g     no margin in the tree stage's hold repair (placement   2,030 hold buffers (710 at the
             estimates)                                             tree, 1,320 at global route);
                                                                    53.5%; setup -1.8 ps
part-52h     global-route hold margin 8 ps; new route repair        52.4%, 943 hold buffers; hold
             (``drt_eco.tcl``) on extracted parasitics, 8 ps        +3.2 ps at FF on one rerouted
                                                                    path
part-52i     route repair margin 12 ps                              signed off (signoff-11); 52.6%,
                                                                    1,115 hold buffers, hold +9.0 ps
===========  =====================================================  ================================

The slew misses of part-52b came from ``repair_design``, which judges each net on a Steiner
estimate: at 52% the scan enable's buffer tree was routed round the crowded rows. The slew pass
of the top's route repair, now shared (``flow/common/slew.tcl``), judges the nets on their global
routes. In part-52e it also took two tie-cell nets (a TIEHI to 64 regfile mask pins), whose
repeaters then drove those pins at 711 ps; constant nets are now skipped.

Two probes on part-52g's tree database (``repair_timing`` after a global route, outside the
flow, 4 threads) decided the step from part-52g to part-52h:

=====================================================  ==========================================
Probe                                                  Hold buffers added at global route
=====================================================  ==========================================
margin 18 ps, BUFx2 (the flow's cells)                 1,372 (106.4 um2 with the setup repair's)
margin 18 ps, the kit's HB1xp67 to HB4xp67 allowed     1,227 HB4xp67 (132.4 um2): more area, and
                                                       hold reached only +13.5 ps
margin 18 ps, minimum input budgets 0 ps               1,048
margin 8 ps                                            207
=====================================================  ==========================================

The margin, not the budgets or the cell, made the hold buffers: 18 ps at global route covered a
drop of 7 to 12 ps to extraction on every path, where extraction moves only some paths that far.
In part-52h the route repair on the extracted parasitics found hold at -0.2 ps at FF and took
43 buffers; the final extraction then read +3.2 ps on one of the 86 rerouted nets, whose new
routes the repair had judged on estimates. At 12 ps (part-52i) it took 215 buffers, hold before
and after the repair -0.2 and +12.0 ps at FF, and the final extraction read +9.0 ps.

2. Before and After
===================

The figures of the 46% partition (signoff-6) and of part-52f (signoff-10) are given in the
following table, setup at SS and hold at FF with extracted parasitics.

=========================  ====================  ====================  ====================
Figure                     46% (signoff-6)       52% (part-52f)        52% (part-52i)
=========================  ====================  ====================  ====================
die                        89.64 x 93.96 um      85.32 x 87.48 um      85.32 x 87.48 um
utilization (own check)    46.0%                 53.5%                 52.6%
setup WNS / TNS            +0.8 / 0.0 ps         +12.6 / 0.0 ps        +6.9 ps (sign-off)
hold WNS SS / FF           +18.2 / +6.0 ps       +30.3 / +9.4 ps       +27.6 / +9.0 ps
hold, sign-off (all)       .                     .                     +6.3 ps
global-route overflow      0                     0                     0
DRC (router, sign-off)     0, 0                  0, 0                  0, 0
hold buffers               1,081, 2.44%          2,046, 4.45%          1,115, 2.48%
IR drop (sign-off)         0.58%                 0.45%                 0.45%
clock skew (sign-off)      26 ps                 21 ps                 20.1 ps
SLVT                       3.1%                  3.5%                  2.9%
=========================  ====================  ====================  ====================

The part-52i figures are the final stage's (flow mode, where the scan enable is free) except
setup, which is sign-off's over its func and shift modes; the final stage's setup of -1.4 ps lies
on ``scan_en_i`` to the scan flops' SE pins at the 889 ps clock, which neither mode times
(func holds the scan enable at 0, shift runs at 10 ns).

Addendum (run clean-9df9f8e): the final stage's -1.4 ps came from the order of its session, not
from the flow mode alone. The port delays stand against the register nearest the mean clock
arrival (``at_mean_arrival``), which is chosen when the SDC is read; the stage read the SDC before
its extracted parasitics, so the register was chosen on unwired arrivals. Commit 9df9f8e reads the
SDC after the SPEF, as sign-off does. On the same database (netlist and DEF equal to part-52i's)
the final stage then reads setup +6.9 ps (sign-off's path, ``cfg_q[64]`` to ``u_tad.peak_q[12]``;
``scan_en_i`` at +7.0 ps) and hold +6.7 ps at FF (sign-off +6.3 ps; the stage picks one register
for both corners, sign-off one a corner).

The tool's own lines of part-52f::

  SIGNOFF PASS tad_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  utilization 53.5% (cells 3349.1 um2, taps 30.6 um2, macros 561.8 um2, core 7371.6 um2)
  FAIL utilization 53.5% is not within 1.0 points of 52.0%
  hold buffers 2046, 149.2 um2, 4.45% of the cell area

The tool's own lines of part-52i (signoff-11, and the project's check of the routed partition)::

  SIGNOFF PASS tad_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: ... setup_slack_ns=0.006948 hold_slack_ns=0.006302 timed_endpoints=8014 ...
  utilization 52.6% (cells 3282.4 um2, taps 30.6 um2, macros 561.8 um2, core 7371.6 um2)
  hold buffers 1115, 81.3 um2, 2.48% of the cell area
  check_routed_partition: part: pass
  drt_eco: hold 15.3 / -0.2 ps at SS / FF before the repair, 26.6 / 12.0 after; setup 7.9 ps
    before, 1.1 after
  drt_eco: 215 hold buffers; 428 nets lose their wires

3. What Is Open
===============

- Nothing of the partition's own rows. The window of 52% +- 1 holds at 52.6%, and the check
  ``min_budgets.py`` is now a bound: the SDC's minimum budgets of -20 ps must not be earlier than
  what the views accept (-40 ps for each group on part-52i's views), instead of equal to it, which no
  rebuild could reach (the hold repair meets a budget with its own margin).
- The own utilization check was seen failing on the 46% database and on part-52f (53.5%).
