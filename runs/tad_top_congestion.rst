.. ------------------------------------------------------------------------------------------------
.. tad_top_congestion.rst: congestion of the top at the west channel's mouth
.. ------------------------------------------------------------------------------------------------

==============================================
Congestion of the top at the channels' mouths
==============================================

1. Run
======

A global-route probe (run ``grt-probe-1``) on the top placement of commit 1a31444 (the database of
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

The figures after the fix are in the record of the next global route of the top.
