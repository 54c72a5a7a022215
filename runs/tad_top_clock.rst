.. ------------------------------------------------------------------------------------------------
.. tad_top_clock.rst: top H-tree, clock trees and first global routes
.. ------------------------------------------------------------------------------------------------

==========================================================
Top H-Tree, Clock Trees and Global Route (htree, cts, grt)
==========================================================

The core clock of ``tad_top`` is distributed by ``flow/tad_top/htree.tcl`` (``make top-htree``)
and the trees below it are built by ``flow/tad_top/cts.tcl`` (``make top-cts``), both at 8 threads
on the placed database of the partition's routed views (``make top-place``, 18 minutes). The top's
RTL was the one that misses setup by about 250 ps in ``tad_pair``, so the setup figures below are
those of that RTL.

1. H-Tree (htree-1)
===================

The script finds the clock port, the four partition taps, the keep-out's routing halo and the
channels' centre line by query, places seven buffers on legal sites, moves every sink off
``clk_i``, and gives the tree's nets a rule of double width and double spacing on M6 and M7. Its
report (``build/tad_top/reports/htree.txt``) gave the following structure.

=========================  =====================  ===============================================
Buffer                     Cell                   Place (um) and net driven
=========================  =====================  ===============================================
``htree_trunk_buffer``     BUFx16f_ASAP7_75t_L    (130.46, 200.34), below ``clk_i``: the M7 trunk
``htree_centre_buffer``    BUFx16f_ASAP7_75t_L    (130.46, 100.71), centre: the split on M6
``htree_top_buffer``       BUFx16f_ASAP7_75t_L    (130.46, 100.98), centre: root of the top's tree
``htree_leg_buffer_*``     BUFx12f_ASAP7_75t_L    x 85.21 (west) and 175.93 (east), one row north
                                                  or south of the centre line: one leg each
=========================  =====================  ===============================================

The planned segments are given in the following table. The legs run on M7 at x = 85.712 um and
176.464 um, which keeps the west legs 1.97 um clear of the halo's west edge (87.744 um) at double
width, and reach each tap by a jog on M6 along the tap's row.

==============  =====  =========================================  ================
Segment         Layer  Extent                                     Length (um)
==============  =====  =========================================  ================
trunk           M7     trunk buffer to the centre                 99.63
split           M6     centre to each branch point                44.89 to 45.83
leg             M7     branch point to the tap's row              41.69, all four
jog             M6     leg to the tap                             4.94 to 4.96
==============  =====  =========================================  ================

The four legs differ by 8 nm in length. On placement estimates the taps arrived at 155.6 ps to
155.7 ps at SS, 109.3 ps to 109.4 ps at FF and 125.7 ps to 125.8 ps at TT, a spread of 0.2 ps or
less.

The reserved area at the centre is a placement blockage in the floorplan. A blockage under placed
cells fails the placement check (``DPL-0004``, "Placed in rows check failed" on
``htree_centre_buffer`` and ``htree_top_buffer``), so the script removes it once the buffers stand
there.

2. Trees Below the H-Tree (cts-1 to cts-6)
==========================================

The trees are built only on the top's root net ``core_clk_top``, on ``clk_ring_i`` and on the 177
gated nets behind the clock gates on either (``clock_tree_synthesis -clk_nets``, 179 nets), with
BUFx12 buffers, a BUFx16f root and clusters of 16 sinks within 20 um. The two SRAM clock pins are
taken off the root net before the tree is built and hung afterwards on a twin of the nearest
leaf buffer of the register tree.

Runs cts-1 to cts-3 stopped on script faults, each corrected before the next run:

- cts-1: ``DPL-0036``, 123 output port buffers found no site. ``buffer_ports`` puts each buffer at
  its pin, and many pins lie over a partition, where there are no rows. The first legalization now
  allows 100 um of displacement, so the buffers move to the band or a channel.
- cts-2: ``CTS-0056 Error when finding -clk_nets in DB``. The gated nets' names carry escaped
  brackets, which a Tcl list wraps in braces; the names now go to the tree builder as one plain
  string.
- cts-3: the tree was built, and the run was stopped in setup repair once the latencies were read.

The latencies of cts-3 (SS, placement estimates, latest arrival of the rising edge) are given in
the following table. The tree builder balances the register tree and the gated trees only within
each net given to it.

=================================  =======  ================  ==================================
Sinks                              Count    Latency (ps)      Note
=================================  =======  ================  ==================================
register tree (ungated flops)      2313     291.2 to 354.3    10% to 90%: 310.8 to 339.4
gated flops                        2737     272.6 to 396.2    10% to 90%: 308.0 to 335.5
flops of one gate near the root    10       272.6 to 273.3    its gate's clock pin at 176.3 ps
64-flop gated tree, actuator 0     64       360.1 to 365.7    three buffer levels
64-flop gated tree, actuator 1     64       382.2 to 396.2    three buffer levels
=================================  =======  ================  ==================================

Two alternatives were tried on the same placed database and rejected:

- The tree built from ``clk_i`` without ``-clk_nets``, with the taps disconnected: the tree
  builder counted the H-tree's buffer inputs as sinks ("Clock net htree_trunk has 2 sinks",
  "htree_split has 4 sinks") and buffered the trunk and the split again.
- The tree built from a clock defined at the output of ``htree_top_buffer`` for the tree builder
  alone: the builder then balanced the gated trees itself (25 delay buffers), but to the latest
  of them. The top's sinks spread from 320 ps to 412 ps, with a mean of 378 ps, against a
  target of 307 ps.

The fix is a balancing step after the tree, measured at SS on placement estimates, against the
register tree's mean latency (325.3 ps) with a tolerance of 12 ps: an early gated branch gets
BUFx2 delay buffers ahead of its gate; a late branch gets a stronger gate (ICGx2, x3, x5) while
that helps, and then moves up one level of the tree that feeds it while that helps. In cts-4 a
late branch lost its first buffer level instead; the gate then drove the next level's long wires
itself and the actuator 0 word tree went from 363.4 ps to 512.4 ps, so that run was stopped. Run
cts-5 completed the tree, the balancing and the repairs, and stopped at its reports: the script
had been edited while it ran, and OpenROAD reads its script as it runs (``invalid command name
"-digits"``), so no database was written. Run cts-6 completed. Its own lines:

::

    cts: register tree mean latency 325.3 ps at SS, 177 clock gates
    cts: gen_act\[0\].u_llrbuf.u_cg_word.u_icg branch 363.4 ps, now 318.8 ps
    cts: gen_act\[1\].u_llrbuf.u_cg_word.u_icg branch 407.2 ps, now 365.3 ps
    cts: 78 delay buffers ahead of clock gates, 15 gate upsizings, 4 moves up
    cts: top mean latency 328.8 ps, partitions' middle 307.1 ps at SS
    cts: delay buffer 1 before htree_centre_buffer, top against partitions -5.7 ps
    [INFO RSZ-0046] Found 2334 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3015 hold buffers.

The partitions' registers were 21 ps earlier than the top's, so one BUFx2 went ahead of the
H-tree's centre buffer, which moves all four taps alike (155.7 ps to 179.1 ps at SS).

3. Figures after the Tree (cts-6)
=================================

The figures of ``build/tad_top/reports/cts.figures`` are given in the following table, on
placement estimates, with SS and FF loaded in one session. The partitions' registers are taken at
the tap's arrival plus the partition's own insertion as its Liberty view of the corner states it
(131.4 ps to 171.5 ps at SS, 81.3 ps to 111.3 ps at FF), so the figures through the hierarchy are
estimates until flat timing with extracted parasitics.

=====================================  ===================  ===================
Figure                                 SS                   FF
=====================================  ===================  ===================
setup WNS, TNS                         -307.4, -104,000 ps  (not timed)
hold WNS                               +19.2 ps             +8.9 ps
tap arrivals                           179.0 to 179.1 ps    120.1 to 120.3 ps
tap spread                             0.2 ps               0.1 ps
top's own sinks                        287.2 to 375.7 ps    182.7 to 247.8 ps
partitions' registers (estimate)       310.3 to 350.6 ps    201.4 to 231.6 ps
insertion through the hierarchy        375.7 ps             247.8 ps
skew through the hierarchy             88.5 ps              65.1 ps
ring clock                             175.6 to 182.0 ps    95.8 to 101.0 ps
=====================================  ===================  ===================

Hold repair inserted 3,015 buffers (219.8 um2), 3.70% of the top's 5,936.6 um2 of cells. Before
repair hold missed by 336.2 ps at SS and 228.9 ps at FF. The worst setup path is inside
``tad_pair`` (``gen_act[0].u_pair.guard_i[0]`` to ``entry_q[427]``, -307.4 ps), which the RTL's
depth sets; setup repair was bounded. The CTS stage took 30 minutes, of which the balancing step
took 28: it estimates the parasitics of the whole design after each change.

4. Global Route (grt-1, grt-2, grt-probe-1, grt-probe-2)
========================================================

Run grt-1 stopped in pin access on the four taps:

::

    [ERROR DRT-0073] No access point for u_part_2/clk_i (tad_part).
    [ERROR DRT-0073] No access point for u_part_1/clk_i (tad_part).

Each partition's ``clk_i`` is an M4 stub of 0.192 x 0.024 um on the partition's own M4 tracks.
The copies stand at y = 1.08 um and 106.65 um, which are no multiples of the M4 pitch (0.048 um),
so the stubs fall 24 nm (R0, MY) or 6 nm (MX, R180) off the top's M4 tracks. ``grt.tcl`` now adds
one M4 track along each tap's row, and pin access then completed (no pin without access point).

Run grt-2 then ran global route with every non-leaf clock net on M6 and M7. It did not converge:
after the first pass it ran the overflow iterations at about one minute each, and it was stopped
after 10 of 50. A probe of the same route (grt-probe-1) with 5 iterations restarted them four
times and took the non-default rule off 41 clock nets to reduce congestion, among them three of
the H-tree (``htree_split``, ``htree_leg_u_part_0``, ``htree_leg_u_part_1``), which lie in the
west channel and over the west partitions. It was stopped before it wrote its congestion map.

A second probe (grt-probe-2) routed the same database with the non-leaf clock nets on M4 to M7,
as the placement stage assumes. It too entered the overflow iterations after the first pass, so
the overflow comes from the signal traffic, not from the clock layers alone. The congestion map is
the next thing to read; no run has written it yet.

5. Trees on the Placement with the Registers in the Channels (cts-7 to cts-9)
=============================================================================

The placement of commit bb4ce12 (setup WNS +0.2 ps, 28,453 cells) has 225 clock gates below the
register tree, 92 of them those of the configuration registers in the channels.

Run cts-7 stopped at once: a buffer that drives no net (an unloaded buffer of the tree) ended
the walk below the root (``invalid command name "NULL"``); the walk now passes over it. In runs
cts-7 (restarted) and cts-8 the branch balancing took about a minute a gate, since each change
re-estimates the whole design, and both were stopped (67 and 39 gates done). The gated branches
were late throughout: 367 to 435 ps against the register tree's mean of 322.7 ps at SS.

Run cts-9 made the changes in passes, one change a branch and one estimate a pass. It did not
converge: the first pass found all 225 branches late and upsized every gate; three passes of
moving gates up the tree left 160 late, and at the end 218 of 225 branches stood more than 20 ps
from the register tree (284.5 to 538.4 ps, median 442.5 ps). Moving a gate to its driver's input
net does not make its branch earlier when that net's driver is far off; the one-gate loop checked
each move and took it back, the passes do not. Five delay buffers before the H-tree's centre
buffer then set the partitions' middle to the top's mean.

=====================================  ===================
Figure (cts-9, placement estimates)    Value
=====================================  ===================
setup WNS, TNS (SS)                    -26.0 ps, -170.2 ps
hold WNS (SS, FF)                      -141.8 ps, -136.0 ps
hold buffers                           5,281 (7.24% of cell area)
tap arrivals (SS)                      250.3 to 250.4 ps
top's own latency (SS)                 259.2 to 497.6 ps, mean 372.9 ps
partitions' registers (SS, estimate)   381.7 to 421.9 ps
insertion through the hierarchy (SS)   497.6 ps
skew through the hierarchy (SS)        238.4 ps
=====================================  ===================

The hold misses left are shift paths into scan inputs (``SI``) between branches 130 ps apart,
which hold repair could not mend (RSZ-0064). The skew through the hierarchy is more than twice
its 100 ps limit. The gated branches need the one-gate loop's checked moves at a lower cost per
step, or delay at the register tree's leaves, which no run has tried.

6. Flat Gated Trees (cts-10, cts-11)
====================================

The tree builder gave every gated net two or three BUFx16f levels of its own, even for ten flops
within 3 um, which put 50 to 80 ps on top of the gate, and it hung the gates on a subtree of
their own (``clkbuf_0_core_clk_top``) whose ends arrive at 250 to 305 ps, before the flops'. On a
scratch copy of the H-tree stage's database (run cts-10, 4 threads) and then in the flow (run
cts-11, 8 threads, the same figures), ``cts.tcl`` removes those buffers (962): a gate with at most
16 flops within 12 um drives them itself (105 gates), a wider one is split into a copy at each
leaf buffer's place on the same clock, enable and test enable (120 gates, 198 copies), and every
gate is sized by its load. An early branch then gets delay buffers ahead of its gate, each step
timed on the nets it touched alone (``est::estimate_parasitic_net`` before any timing query gives
the same arrivals as a full estimate, in about 50 ms instead of 10 s) and taken back if it does
not help: 129 buffers in two passes. Moving late gates up the tree was dropped: each move loads
the upper net and makes every gate below it later (a checked one-gate version reached 204 ps of
skew on the scratch copy). The stage took 7 minutes.

=====================================  ===================  ===================
Figure (placement estimates)           cts-9                cts-11
=====================================  ===================  ===================
setup WNS, TNS (SS)                    -26.0 ps, -170.2 ps  +0.9 ps, 0.0 ps
hold WNS (SS, FF)                      -141.8, -136.0 ps    +17.9, +9.9 ps
hold buffers                           5,281 (7.24%)        3,283 (4.81%)
tap arrivals (SS)                      250.3 to 250.4 ps    179.0 to 179.1 ps
top's own latency (SS)                 259.2 to 497.6 ps    275.2 to 373.4 ps
partitions' registers (SS, estimate)   381.7 to 421.9 ps    310.3 to 350.6 ps
insertion through the hierarchy (SS)   497.6 ps             373.4 ps
skew through the hierarchy (SS, FF)    238.4, 189.6 ps      98.3, 74.5 ps
=====================================  ===================  ===================

132 of the 423 gated branches still lie 20 to 50 ps late, mostly split copies of the event log's
and the LLR buffer's gates on long wires, and the skew keeps under 2 ps of margin. The split
copies are new cells of the netlist (198 clock gates), which the final netlist's gate simulation
and equivalence check must see.

7. Open Items
=============

The following was not run: detailed route, fill, the final database and GDS, extraction, the tap
arrivals and skew on extracted parasitics, ``signoff run --only timing,layout``, and the pictures
of the clock tree and the routed layout. The H-tree's shape on M6 and M7 is planned by the
buffers' places and the non-default rule only; the route that it gets is still to be checked
(``build/tad_top/reports/grt_htree.txt`` lists each H-tree net's guides by layer).
