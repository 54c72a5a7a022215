.. ------------------------------------------------------------------------------------------------
.. tad_part_cts.rst: partition clock tree and repair, runs cts-1 and cts-2
.. ------------------------------------------------------------------------------------------------

=======================================
Reader Partition Clock Tree (cts-1, 2)
=======================================

The clock tree of ``tad_part`` is built by ``flow/tad_part/cts.tcl`` from the placed database
(``make part-cts``, 8 threads, about 3 minutes).

1. Tree
=======

The tree is built from ``clk_i`` with a BUFx16f root and BUFx12 buffers in the flops' flavour
(LVT), with clock wires estimated on M5, sink clusters of at most 16 sinks within 20 um, and
the four clock gates' branches balanced by the tree builder. The four regfile clock pins
(``wclk`` and ``rclk``, 25 fF each) are taken off the clock net before the tree is built. Each is
then hung on a copy of the nearest leaf buffer, fed from that leaf's input, so that it sees the
same number of stages as the flops around it. The tree builder's own lines:

::

    [INFO CTS-0011]  Clock net "clk_i_regs" for registers has 1424 sinks.
    [INFO CTS-0010]  Clock net "u_tad.group_clk" has 192 sinks.
    [INFO CTS-0010]  Clock net "fir_clk" has 40 sinks.
    [INFO CTS-0010]  Clock net "u_dod.group_clk" has 192 sinks.
    [INFO CTS-0010]  Clock net "u_blr.hist_clk" has 70 sinks.
    [INFO CTS-0033] Balancing latency for clock core_clk
    [INFO CTS-0036]  inserted 0 delay buffers
    cts: u_dly.gen_bank\[0\].u_ram.u_mem/wclk on regfile_clock_buffer_0, twin of clkbuf_leaf_66_clk_i_regs at 14.9 um
    cts: u_dly.gen_bank\[1\].u_ram.u_mem/rclk on regfile_clock_buffer_3, twin of clkbuf_leaf_45_clk_i_regs at 6.3 um

Run cts-1 stopped at a bracket error in the script's leaf search, after the tree was built. The
error was corrected and cts-2 completed.

2. Latency and Skew
===================

``report_clock_latency`` at SS, with placement parasitics, gave 168.0 ps to 227.9 ps (rising
edge), a skew of 59.9 ps. The latest sink is a regfile clock pin (``u_dly.gen_bank[1]``, rclk),
about 25 ps after the flops that feed it. Those flops then need hold buffers on the regfile's
write data, which holds 50 ps after its clock.

3. Repair
=========

After the tree is built the SDC is read again, so that the port delays count from the registers'
mean clock arrival, and setup and hold are repaired with SS and FF loaded in one session (hold
margin 5 ps). The figures before and after repair are given in the following table.

=======================  ==============  =============
Figure                   Before repair   After repair
=======================  ==============  =============
setup WNS, SS            -35.9 ps        +1.9 ps
setup TNS, SS            -1419.8 ps      0.0 ps
hold WNS, SS             -45.2 ps        +14.5 ps
hold WNS, FF             -31.3 ps        +4.1 ps
hold buffers             0               747 (54.5 um2)
hold-buffer share        0               1.70% of 3212.3 um2
=======================  ==============  =============

Setup repair resized 80 cells (78 of them a faster flavour) and inserted 38 buffers. Most hold
buffers lie on the scan paths (QN to SI of neighbouring flops), which the flow's SDC times with
``scan_en_i`` free, and on the regfiles' write data.
