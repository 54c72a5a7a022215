.. ------------------------------------------------------------------------------------------------
.. tad_top_place.rst: top placement on the re-pipelined RTL
.. ------------------------------------------------------------------------------------------------

==========================================
Top placement on the re-pipelined RTL
==========================================

1. Cause and fix
================

The first top placement, on the first top RTL and stand-in partition views, ended at a setup WNS of
-256.9 ps at SS. The worst paths ran through the pair decision: the guard and the edge positions
into the interval entries (38 cells), the pairing differences, and the lookup position into the
cover flags, plus logic after the last register of ``llr_out_o``. The pair decision was
re-pipelined (edge positions a cycle ahead, a two-stage pairing window, tree comparisons for
forced ends and merges), ``llr_out_o`` now comes straight from flops, and ABC maps the top against
720 ps. This run uses that RTL and the signed-off partition's views
(``build/tad_part/views``), at 6 threads.

2. Figures
==========

The figures before and after are given in the following table (SS, flow SDC, scan flops, 5% OCV,
27 ps setup uncertainty, ideal clocks).

============================  ===================  ======================
Figure                        First placement      This run
============================  ===================  ======================
setup WNS                     -256.9 ps            +0.1 ps
setup TNS                     -84,566.9 ps         0.0 ps
hold WNS (SS, ideal clocks)   +4.0 ps              +22.9 ps
top's own cells, synthesis    32,158               26,464
top's own cells, placed       38,568               29,044
band utilization              37.4%                33.3%
============================  ===================  ======================

The worst core_clk endpoints are the marker's rounding stage (``u_llrbuf.rounded_q``, from the
smallest scale, +0.1 ps), the cover flags from the lookup position (+0.2 to +2.8 ps) and the edge
positions of the pair decision (+0.8 ps). The ring-to-core paths of the bridge, bounded by the
889 ps maximum delay, keep 105 ps or more.

``signoff run signoff/tad_top.toml --early`` on this database: lock, placement, constrained,
exceptions and sdc pass (SIGNOFF PARTIAL), 26,578 timed endpoints.

3. Not checked here
===================

Clock tree, routing and extracted parasitics follow in the back-end stages. The placement picture
is ``doc/images/tad_top_placed.png`` (standard cells are too small to show at that scale).
