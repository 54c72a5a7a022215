.. ------------------------------------------------------------------------------------------------
.. tad_part_route2.rst: second and third routed partition runs, sign-off
.. ------------------------------------------------------------------------------------------------

===============================================
Reader Partition, Routed Runs 2 and 3, Sign-off
===============================================

Run 2 carries the three fixes of the first routed run (``runs/tad_part_route1.rst``): port
buffers, hold margins of 10 ps after the tree and 12 ps after global routing, and the regfile
clock buffers placed clear of the rails that end at the regfile halo. It was built with ``make
part-final`` from the placed database in 34 minutes on 8 threads and judged by a full ``make
part-signoff`` (15 minutes). Run 3 raised the hold margin after global routing to 14 ps and is
the run that was signed off (section 4).

1. Stage Figures of Run 2
=========================

The figures of each stage are given in the following table (setup at SS, hold at FF, with the
estimates of each stage and extracted parasitics at the end).

==================  ==========  ==========  ============  ========  ====  ============
Stage               Setup WNS   Setup TNS   Hold WNS FF   Overflow  DRC   Hold buffers
==================  ==========  ==========  ============  ========  ====  ============
clock tree          +2.2 ps     0.0 ps      +8.3 ps       .         .     809
global route        -0.1 ps     -0.1 ps     +12.0 ps      0         .     905
detailed route      .           .           .             .         0     905
final (extracted)   +10.9 ps    0.0 ps      +3.9 ps       .         0     905
==================  ==========  ==========  ============  ========  ====  ============

Hold at SS ended at +14.9 ps. Port buffering added 301 input and 53 output buffers. Global-route
parasitics took setup to -33.2 ps on 258 endpoints in the filter's accumulators before repair.

2. Sign-off of Run 2
====================

Every check of the layout, timing, decks and logic passed. The checks that stayed open are those
of the bench run ``test=settings``, which fails on the RTL itself (rows in ``signoff/pending``):

::

    PASS  electrical   13 of 13 items passed, 121 s
    PASS  slack        36 of 36 items passed, 124 s
    PASS  clocks       10 of 10 items passed, 287 s
    PASS  routing      6 of 6 items passed, 372 s
    PASS  ir           2 of 2 items passed, 573 s
    PASS  drc          3 of 3 items passed, 718 s
            note: 9745 markers lie in 12 rules that stock blocks break too, and are not judged
    OPEN  bench        9 of 10 items passed, 147 s
    OPEN  coverage     1 of 2 items passed, 148 s
    OPEN  mutants      0 of 1 items passed, 388 s
    OPEN  gatesim      12 of 14 items passed, 395 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for tad_part: run once with --record, and commit it
    figures: cell_area_um2=3219.4 wire_length_um=1.0847e+05 power_mw=31.108 setup_slack_ns=0.010862
             hold_slack_ns=0.003911 throughput_gsps=4.4994

The worst hold path at FF is again a regfile write-data pin, now met:

::

     16   11.1   11.4   21.1   96.7 ^ clkbuf_leaf_64_clk_i_regs/Y (BUFx12_ASAP7_75t_L)
     2    2.7   22.2   34.9  132.7 ^ u_blr.rsmp_o[19]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
     5    4.2   17.2   11.3  144.1 v _21930_/Y (INVx2_ASAP7_75t_R)
     1   10.7   31.7   19.3  163.4 v place2885/Y (BUFx2_ASAP7_75t_L)
                32.1    9.5  172.9 v u_dly.gen_bank[0].u_ram.u_mem/wdata_in[19] (fakeregfile_128x64)
     1   25.8   20.8   29.6  117.3 ^ regfile_clock_buffer_0/Y (BUFx12_ASAP7_75t_L)
                20.0    5.9  123.2 ^ u_dly.gen_bank[0].u_ram.u_mem/wclk (fakeregfile_128x64)
                       50.0  169.0   library hold time
                              3.9   slack (MET)

The static drop fell from 1.19% to 0.58% (4.0 mV), now at the regfiles' own pins, within the
partition's budget of 1.0%. The figures before and after are given in the following table.

=========================  ===========================  ==========================
Figure                     First routed run             Run 2
=========================  ===========================  ==========================
electrical                 FAIL, 141 ports unbuffered   PASS
hold WNS, FF               -2.3 ps                      +3.9 ps
setup WNS, SS              +11.2 ps                     +10.9 ps
static drop                1.19% (8.3 mV)               0.58% (4.0 mV)
clock skew (sign-off)      16.6 ps                      26.2 ps
cell area                  3182.1 um2                   3219.4 um2
=========================  ===========================  ==========================

3. Project Figures of Run 2
===========================

``make part-figures`` gave:

::

    utilization 45.9% (cells 3219.4 um2, taps 37.0 um2, macros 561.8 um2, core 8325.8 um2, 148830 fill cells aside)
    Vt mix: LVT 4138, RVT 18792, SLVT 730 of 23660 cells (SLVT 3.1%)
    hold buffers 905, 66.0 um2, 2.05% of the cell area
    check_clock_tree: SS, 1920 sinks: insertion min 182.8 ps, mean 192.2 ps, max 211.5 ps, skew 28.7 ps
    check_clock_tree: FF, 1920 sinks: insertion min 103.3 ps, mean 113.2 ps, max 127.8 ps, skew 24.5 ps

4. Run 3 and Sign-off
=====================

Hold at FF ended 3.9 ps above zero in run 2, less than the 4 to 6 ps by which hold inside a
block reads worse in flat timing. Run 3 raised the margin of the hold repair after global routing
from 12 ps to 14 ps, which added 272 hold buffers there instead of 96. The clock tree stage was
identical to run 2's. The figures of both runs are given in the following table.

=========================  ==================  ==================
Figure (extracted)         Run 2               Run 3
=========================  ==================  ==================
setup WNS, SS              +10.9 ps            +0.8 ps
hold WNS, SS               +14.9 ps            +18.2 ps
hold WNS, FF               +3.9 ps             +6.0 ps
hold buffers               905 (2.05%)         1081 (2.44%)
cell area                  3219.4 um2          3232.3 um2
=========================  ==================  ==================

Setup in run 3 rests on one path, from ``u_blr.digits_q[83]`` to
``u_blr.gen_acc[0].rows[171]`` (+0.8 ps); the next is +4.9 ps and the tenth +11.6 ps. The full
``signoff run signoff/tad_part.toml --record`` on run 3 (11 minutes) passed, and wrote the
partition's figures to ``runs/signoff.csv``:

::

    PASS  slack        36 of 36 items passed, 112 s
    PASS  clocks       10 of 10 items passed, 260 s
    PASS  ir           2 of 2 items passed, 508 s
    PASS  drc          3 of 3 items passed, 666 s
    figures: cell_area_um2=3232.3 wire_length_um=1.0858e+05 power_mw=31.15 setup_slack_ns=0.000838
             hold_slack_ns=0.006018 throughput_gsps=4.4994
    SIGNOFF PASS tad_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The static drop stayed at 0.58% (4.04 mV), the clock skew at registers was 26.0 ps, the port skew
10.3 ps and the clock-pin slew 26.6 ps. ``make part-figures`` on run 3 gave:

::

    utilization 46.0% (cells 3232.3 um2, taps 37.0 um2, macros 561.8 um2, core 8325.8 um2, 148415 fill cells aside)
    Vt mix: LVT 4138, RVT 18968, SLVT 730 of 23836 cells (SLVT 3.1%)
    hold buffers 1081, 78.8 um2, 2.44% of the cell area
    check_clock_tree: SS, 1920 sinks: insertion min 183.0 ps, mean 192.4 ps, max 211.7 ps, skew 28.7 ps
    check_clock_tree: FF, 1920 sinks: insertion min 103.2 ps, mean 113.3 ps, max 128.0 ps, skew 24.8 ps
