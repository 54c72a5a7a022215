.. ------------------------------------------------------------------------------------------------
.. tad_part_route1.rst: first routed partition and its sign-off findings
.. ------------------------------------------------------------------------------------------------

==========================================
Reader Partition, First Routed Run (drt-2)
==========================================

The first complete run of ``tad_part`` from the clock tree to the GDS (runs cts-2, grt-1, drt-2
and final-4 in ``runs/runs.csv``) was judged by ``signoff run signoff/tad_part.toml --only
timing,layout,decks,logic`` (13 minutes). This record gives what that found and the fixes that
went into the next run.

1. Routing and Final Stage
==========================

Detailed routing ended clean in 18 minutes on 8 threads (3392 markers after the first pass, 1 after
the third, 0 after the fourth), with no antenna violation. Three attempts at the final stage
stopped before it completed:

==========  ====================================================  ======================================
Run         Tool line                                             Fix
==========  ====================================================  ======================================
final-1     ``[ERROR DPL-0050] No fillers found for SLVTN.``      fillers of all three flavours offered
final-2     ``[ERROR PSM-0069] Check connectivity failed on       row stub under the keep-out margin
            VSS.``                                                removed (section 2)
final-3     ``RuntimeError: Cannot determine format from          the stream is written under a .gds name
            filename in Layout.write``                            and then moved
==========  ====================================================  ======================================

2. Row Stub Under the Keep-Out Margin
=====================================

East of regfile bank 1 the floorplan leaves 30 rows of 1.2 um (x from 88.452 to 89.640 um), which
hold only their end caps. The top one ends on the keep-out margin, whose routing blockage keeps the
VSS strap's via off the rail:

::

    [WARNING PSM-0038] Unconnected shape on net VSS at (88.452um, 65.871um) - (89.640um, 65.889um), layer: M1.
    [WARNING PSM-0039] Unconnected instance PHY_EDGE_ROW_241_2_Left_271/VSS at location (88.506um, 65.880um).

``final.tcl`` removes that row and its two end caps before fill; ``check_power_grid`` then passes on
both nets. The other 29 stubs are joined to the grid and stay.

3. Sign-off Findings
====================

The run failed two checks and missed the partition's own drop budget:

::

    FAIL  electrical   12 of 13 items passed, 132 s
            fail port_buffers: 141 ports meet logic with no buffer or pad between: cfg_i[100], ...
    FAIL  slack        34 of 36 items passed, 133 s
            fail hold/func/FF: -0.002324 ns (at least 0), u_blr.rsmp_o[24]$_SDFF_PN0_/QN to
                 u_dly.gen_bank[1].u_ram.u_mem/wdata_in[24]; 1 of 3954 endpoints miss
    PASS  ir           2 of 2 items passed, 526 s          (ir_drop_pct 1.19)

The worst hold path at FF, as sign-off reports it (times in ns):

::

     16   10.0085    0.0110    0.0219    0.0983 ^ clkbuf_leaf_66_clk_i_regs/Y (BUFx12_ASAP7_75t_L)
                     0.0116    0.0013    0.0996 ^ u_blr.rsmp_o[24]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
      2    3.4082    0.0261    0.0367    0.1363 ^ u_blr.rsmp_o[24]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
      4    4.4897    0.0190    0.0127    0.1490 v _21954_/Y (INVx2_ASAP7_75t_R)
      1    8.5872    0.0252    0.0216    0.1706 v place2851/Y (BUFx2_ASAP7_75t_L)
                     0.0207    0.0039    0.1745 v u_dly.gen_bank[1].u_ram.u_mem/wdata_in[24]
      ...
      1   25.2374    0.0210    0.0340    0.1229 ^ regfile_clock_buffer_2/Y (BUFx12_ASAP7_75t_L)
                     0.0164    0.0024    0.1253 ^ u_dly.gen_bank[1].u_ram.u_mem/wclk
                               0.0500    0.1768   library hold time
                                        -0.0023   slack (VIOLATED)

Causes and fixes, all in the next run:

- Port buffers. No stage buffered the ports. ``cts.tcl`` now runs ``buffer_ports -inputs
  -outputs`` before the tree is built.
- Hold at FF. The regfiles hold their inputs 50 ps after their clock, which arrives 25 ps after the
  flops that drive them. The flow repaired hold with a 5 ps margin on estimated parasitics, and
  extraction took 7 ps off the worst path. The margin is now 10 ps after the tree and 12 ps after
  global routing, which leaves about 5 ps for flat timing. With extracted parasitics 209 endpoints
  at FF had under 10 ps of hold slack (87 of them at the regfiles).
- Static drop. Everywhere but one spot the drop was under 4.1 mV (0.6%). The worst point, 8.3 mV
  on VDD, was ``regfile_clock_buffer_2`` at (75.49, 91.53) um. Beside regfile bank 1 the M1 and M2
  rails end at the regfile grid's halo (x = 76.032 um), where the next VDD strap begins, so the
  last 5.4 um of rail is fed from the strap at x = 70.632 um only. The twin buffers of the regfile
  clock pins are now placed one strap pitch west of the halo.
