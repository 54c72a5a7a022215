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
8 threads; the last one (part-52f) was signed off by ``signoff run --record`` (signoff-10,
``runs/tad_part_signoff.txt``).

1. Runs
=======

The runs are given in the following table.

===========  =====================================================  ================================
Run          Change                                                 Result
===========  =====================================================  ================================
part-52a     growth 1.13, budgets as before                         setup +16.3, hold +25.1/+6.2 ps
part-52b     budgets re-derived from the top floorplan              same layout; sign-off FAIL:
             (``derive_budgets.py``: 270/530/3170/3170 ps)          30 SE pins at 390 to 422 ps
part-52c     slew pass (``slew.tcl``) after timing repair           slew met; hold FF +4.5 ps
part-52d     slew pass ahead of timing repair, hold margin 18 ps    stopped: EST-0104 in
                                                                    repair_timing
part-52e     slew pass after timing repair, hold margin 18 ps,      hold FF +8.5 ps; two repeaters
             minimum input budgets -20 ps                           on tie nets at 711 and 545 ps
part-52f     tie-cell nets left out of the slew pass                signed off (signoff-10)
===========  =====================================================  ================================

The slew misses of part-52b came from ``repair_design``, which judges each net on a Steiner
estimate: at 52% the scan enable's buffer tree was routed round the crowded rows. The slew pass
of the top's route repair, now shared (``flow/common/slew.tcl``), judges the nets on their global
routes. In part-52e it also took two tie-cell nets (a TIEHI to 64 regfile mask pins), whose
repeaters then drove those pins at 711 ps; constant nets are now skipped.

2. Before and After
===================

The figures of the 46% partition (signoff-6) and of part-52f (signoff-10) are given in the
following table, setup at SS and hold at FF with extracted parasitics.

=========================  ====================  ====================
Figure                     46% (signoff-6)       52% (part-52f)
=========================  ====================  ====================
die                        89.64 x 93.96 um      85.32 x 87.48 um
utilization (own check)    46.0%                 53.5%
setup WNS / TNS            +0.8 / 0.0 ps         +12.6 / 0.0 ps
hold WNS SS / FF           +18.2 / +6.0 ps       +30.3 / +9.4 ps
global-route overflow      0                     0
DRC (router, sign-off)     0, 0                  0, 0
hold buffers               1,081, 2.44%          2,046, 4.45%
IR drop (sign-off)         0.58%                 0.45%
clock skew                 26 ps                 21 ps
SLVT                       3.1%                  3.5%
=========================  ====================  ====================

The tool's own lines of part-52f::

  SIGNOFF PASS tad_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  utilization 53.5% (cells 3349.1 um2, taps 30.6 um2, macros 561.8 um2, core 7371.6 um2)
  FAIL utilization 53.5% is not within 1.0 points of 52.0%
  hold buffers 2046, 149.2 um2, 4.45% of the cell area

3. What Is Open
===============

- Utilization is 53.5%, half a point over the window of 52% +- 1. The minimum input budgets of
  -20 ps and the hold margin of 18 ps doubled the partition's hold buffers (973 in part-52b,
  2,046 in part-52f), 75 um2. The core was sized before either change.
- The minimum budgets were derived from the hold arcs of views built with minimum budgets of
  0 ps (``min_budgets.py`` on part-52c: -20 ps for each input group). On part-52f, whose hold
  repair buffered the inputs against -20 ps, the same script derives -40 to -50 ps and fails: the
  derivation is not a fixed point, and its rule must name the views it reads.
- The own utilization check was seen failing on the 46% database (``utilization 46.0% is not
  within 1.0 points of 52.0%``) and now fails on part-52f as above.
