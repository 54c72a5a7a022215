.. ------------------------------------------------------------------------------------------------
.. tad_part_grt.rst: partition global route, runs grt-probe and grt-1
.. ------------------------------------------------------------------------------------------------

====================================
Reader Partition Global Route (grt-1)
====================================

The partition is routed globally by ``flow/tad_part/grt.tcl`` on M2 to M5, with clocks on M4 and
M5 (``make part-grt``, 8 threads, about 8 minutes, most of it in pin access and in repair with
incremental routing).

1. Layer Adjustments
====================

A first global route of the clock-tree database at the placement's flat adjustment of 0.25
(grt-probe, a scratch session with no repair) had no overflow. M2 and M3 carried a third of
their capacity each, and M4 and M5 under 8%:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              201450         66993           33.26%             0 /  0 /  0
    M3              265563         88700           33.40%             0 /  0 /  0
    M4              205632         15724            7.65%             0 /  0 /  0
    M5              195928         10259            5.24%             0 /  0 /  0

M2 carries the pin access of every cell, which is where the detailed router has most of its
work on ASAP7. The adjustments were therefore set to 0.5 on M2, 0.3 on M3 and 0.15 on M4 and
M5, which moves wiring from M2 to M4 at no cost in overflow:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              133644         54561           40.83%             0 /  0 /  0
    M3              244870         87627           35.79%             0 /  0 /  0
    M4              229361         27689           12.07%             0 /  0 /  0
    M5              218672         12028            5.50%             0 /  0 /  0
    Total           826547        181905           22.01%             0 /  0 /  0

2. Repair
=========

Setup and hold were repaired on global-route parasitics with SS and FF loaded (hold margin
5 ps), each change routed incrementally. The figures are given in the following table.

=======================  =====================  ==================
Figure                   After clock tree       After global route
                         (placement RC)         and repair
=======================  =====================  ==================
setup WNS, SS            +1.9 ps                -0.6 ps
setup TNS, SS            0.0 ps                 -0.8 ps
hold WNS, SS             +14.5 ps               +14.0 ps
hold WNS, FF             +4.1 ps                +5.1 ps
overflow                 (none routed)          0
=======================  =====================  ==================

Global-route parasitics first showed -36.4 ps and 206 failing endpoints, all in the filter's
accumulators (``u_blr.gen_acc[*].rows``). Repair resized 250 cells (220 to a faster flavour) and
inserted 62 buffers and 8 hold buffers. The two paths that remain under zero end at
``u_blr.gen_acc[2].rows[268]`` and ``[269]`` (-0.6 and -0.2 ps), from ``u_blr.digits_q[22]``.
With timing within a picosecond and no overflow, detailed routing was started.
