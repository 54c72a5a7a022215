.. ------------------------------------------------------------------------------------------------
.. integration.rst: notes for chip integration
.. ------------------------------------------------------------------------------------------------

===============================
Turin-TAD Integration Notes
===============================

1. Block
========

Turin-TAD is delivered as one hard block, ``tad_top``, with its four reader partitions inside. Its
ports, formats and registers are defined in the Turin-TAD Interface Definition, and its floorplan,
clocking and power in the Turin-TAD Implementation Plan. The die is a rectangle of
262.17 x 201.69 um (1.300:1), with the core 1.08 um inside it on every side, as the top's floorplan
run built it.

2. Clocks
=========

The block has two clocks, listed in the following table. Their frequencies are given in the
Turin-TAD Interface Definition, section 3.1.

=================  ==========  ======  ================================================
Port               SDC name    Side    Relation
=================  ==========  ======  ================================================
``clk_i``          core_clk    north   drives the H-tree, at x = 131.09 um over the band
``clk_ring_i``     ring_clk    south   asynchronous to ``core_clk``
=================  ==========  ======  ================================================

In scan shift both clocks run at the shift period of the Turin-TAD Implementation Plan, section 6.1.
The block needs no phase relation between the two clocks, and either clock may start after
``rst_ni`` has risen.

3. Reset
========

``rst_ni`` is asynchronous and active low, and enters on the south side. Each clock domain has its
own synchronizer, so the block needs no synchronized reset from outside. The length of the reset
pulse and the wait before traffic are stated in the Turin-TAD Interface Definition, section 1.1.
What each domain does while it is in reset alone is stated in the Turin-TAD Top Level
Specification, section 5.8. ``rst_ni`` is bounded by a maximum delay of one core period to the
synchronizers, with no hold check.

4. Port Timing Budgets
======================

The port budgets of the block are those of the Turin-TAD requirements, listed in the following
table. Each delay counts from the mean clock arrival at the block's registers, because the block
sits inside the SoC. Every port has a minimum delay of 0 ps against its clock, is driven by a
``BUFx2_ASAP7_75t_R`` and drives a load of 5 fF.

================================================  ======  ==========  =====================
Ports                                             Side    Clock       Budget
================================================  ======  ==========  =====================
``smp_i``, ``smp_valid_i``                        west    core_clk    input delay 400 ps
``rsmp_o``, ``rsmp_valid_o``                      north   core_clk    output delay 360 ps
``llr_in_i``, ``llr_in_valid_i``                  north   core_clk    input delay 440 ps
``llr_out_o``, ``llr_out_valid_o``                east    core_clk    output delay 320 ps
``ring_data_i``, ``ring_frame_i``                 south   ring_clk    input delay 2.0 ns
``ring_data_o``, ``ring_frame_o``                 south   ring_clk    output delay 2.0 ns
every port in scan shift                          south   both        3.0 ns each way
================================================  ======  ==========  =====================

The partition's own port budgets are internal to the block. They are derived in the Turin-TAD
Partition Budgets and checked by the flat timing run.

5. Programming
==============

The block is configured over the register ring only. The programming order and the reading of the
event log are described in the Turin-TAD Top Level Specification, section 6. The marked LLRs are
defined only while each actuator's registers meet the programming rule of the Turin-TAD Interface
Definition, section 3.4. In particular ``LLR_LAT`` must equal the latency of the 2D detector from
``rsmp_o`` to ``llr_in_i``, a figure that only the SoC knows.

6. Keep-Out
===========

The keep-out of the thermal and process monitor is 25 x 25 um, in the centre band against the inner
corner of the south-west partition. It spans (90.744, 70.040) to (115.744, 95.040) um from the
block's lower left corner. It holds no cells, and no metal from M1 to M7 lies within 3 um of it,
that is within (87.744, 67.040) to (118.744, 98.040) um. The keep-out check passes on the placed
block and the routed partition, and has not yet run on the routed block. The block's power mesh on
M8 and M9 passes over the keep-out. The monitor itself is placed by the SoC.

7. Power
========

The block has one supply, ``VDD``, and one ground, ``VSS``, reached on M9 through flip-chip bumps
that the block's grid script places: 16 um pads on a 32.4 um checkerboard that starts 16.2 um from
the block's lower left corner, 8 columns by 6 rows, 24 bumps for each rail. The Turin-TAD
Implementation Plan, section 4.3, gives their rows and how each pad meets the M9 straps. The static
IR drop inside the block, from the bumps to any cell, is budgeted at under 3% per rail. It is split
between the top and the partitions as the Turin-TAD Implementation Plan, section 4.2, states. The
supply's own drop up to the bumps is not included.

8. Scan
=======

The block has 21 scan chains, reached by ``scan_in_i`` and ``scan_out_o``, with ``scan_en_i`` as
the shift enable of every chain and clock gate. Chains 0 to 19 shift on ``clk_i`` and chain 20 on
``clk_ring_i``. Each stage inverts, so a chain's output is its input delayed by the chain length
and inverted when the length is odd. The chain lengths are reported by the stitch step of the
flow.

9. Hand-Off Views
=================

The views handed over to chip integration are listed in the following table. The Makefile builds
each of them from the routed databases.

===============  ===========================================================================
View             Content
===============  ===========================================================================
GDS              routed layout of the block with the four partitions merged
LEF              abstract of the block, with the keep-out left free on M1 to M7
Liberty          timing views at SS, FF and TT, each written in a session of its own
netlist          final Verilog netlist of the top and of the partition
SPEF             extracted parasitics of the top and of the partition at SS and FF
SDC              constraints of the block in the func and shift modes
H-tree script    the script that builds the core clock's H-tree
abstracts        the partition's LEF, Liberty and GDS, with its port budgets
flat timing      report of the flat timing run across both levels
===============  ===========================================================================
