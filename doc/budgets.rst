.. ------------------------------------------------------------------------------------------------
.. budgets.rst: reader partition port budgets
.. ------------------------------------------------------------------------------------------------

====================================
Turin-TAD Reader Partition Budgets
====================================

The reader partition ``tad_part`` is hardened once and placed four times, so one set of port
budgets must hold in every placement. Each budget is the time that the top may take outside a
partition pin, counted from the mean clock arrival at the partition's registers. Every port except
the scan ports is registered inside the partition on both sides, so an input budget covers one top
register, the wire to the pin and a margin, and the partition keeps the rest of the 889 ps cycle
for the short path from the pin to its register. The partition's SDC is its budget: it sets each
budget as the port's input or output delay, in each mode. Flat timing checks every pin of all four
copies against them.

1. Basis
========

1.1 Geometry
------------

The budgets are derived from the top's floorplan of the partition at 52% utilization, by
``scripts/derive_budgets.py``, which reads the top's database and measures, for every pin of each
copy, the Manhattan distance to its partner. The check ``make check-budgets`` runs the script on
the final top and fails when a budget in the partition's SDC differs from the derived one. The
figures of the floorplan are given in the following table.

==============================  =======================  ==========================================
Figure                          Value                    Source
==============================  =======================  ==========================================
partition (die)                 85.320 x 87.480 um       partition floorplan at 52% utilization
top die                         245.322 x 188.730 um     top floorplan, 1.3:1
channel between partitions      11.610 um                top floorplan
centre band                     x 86.424 to 158.880 um   top floorplan (72.456 um)
die centre                      122.661, 94.365 um       band registers are taken here
channel centre line             y = 94.365 um            midway between the copies
==============================  =======================  ==========================================

Each pin's partner is given in the following table. The partners follow the top's floorplan and
placement scripts: the sample staging registers of the west readers stand in the channel beside
their copy's pins, and those of the east readers at the band's west edge in the rows of their
ports, which enter over the NW copy just north of the west channel, so that the samples' long way
across the die is split between the top's input ports and the staged wire.

================================  ===============================================================
Pins                              Partner in the top
================================  ===============================================================
``smp_i``, ``smp_valid_i``        staging register: the channel's centre line straight across from
                                  the pin (west copies), or the band's west edge at the mean height
                                  of the reader's sample ports (east copies)
``cfg_i``, ``fr_i``, ``rst_ni``   registers of the centre band, at the die centre
``evt_o``                         pair decision, at the die centre
``rsmp_o``, ``rsmp_valid_o``      the top's output port on the pin's own net (north edge)
``scan_in_i``, ``scan_out_o``     the top's scan port on the pin's own net (south edge), in both
                                  modes: chains 0 to 15 run straight between the copies and these
                                  ports
================================  ===============================================================

1.2 Delays
----------

The budgets use the delays in the following table, at SS, 0.63 V, 100 C.

==============================  ==========  =====================================================
Delay                           Value       Source
==============================  ==========  =====================================================
buffered wire                   1.0 ps/um   0.66 ps/um measured over 200 and 250 um with the
                                            resizer's repeaters and the platform's wire
                                            estimate, rounded up for the 5% late derate and for
                                            detours around partitions and the keep-out
unbuffered scan input wire      1.8 ps/um   181.7 ps measured in flat timing at SS (final-r2)
                                            from the top's port ``scan_in_i[10]`` to
                                            ``u_part_2/scan_in_i[2]`` over 102 um, rounded up
top scan port delay in func     100 ps in,  the top's own input and output delays at its scan
                                50 ps out   ports in func
top register clock-to-output    90 ps       DFFHQNx1 driving 8 fF, 92 ps measured
top register setup              40 ps       35.5 ps measured on DFFHQNx2 at 104 ps slew
margin                          60 ps       tap spread (20 ps), 5% OCV on each clock branch
                                            (about 2 x 12 ps), and spare
==============================  ==========  =====================================================

An input budget is the top register's clock-to-output, plus the wire, plus the margin. An output
budget is the wire, plus the top register's setup, plus the margin. The restored samples leave the
top without a further register, so their budget is the top's own output delay (360 ps in func,
3.0 ns in shift) plus the wire and the margin; the scan ports take the top's delay at its scan
pins (100 ps in and 50 ps out in func, 3.0 ns in shift). Each budget is rounded up to 10 ps.

The wire of a scan input is the exception to the buffered rate. The top's scan ports of chains 0
to 15 stand on the south edge straight below their copies' pins, so the wire from the port runs
over a copy, where no repeater can stand, to the port buffer beside the copy's pin; only the
port's own driving cell (a BUFx2) drives it. Flat timing of final-r2 measured 181.7 ps for
102 um there, and the first budgets, which took 1.0 ps/um from a register at the die centre, were
over by up to 11.7 ps in func and 9.5 ps in shift, on ``scan_in_i[2]`` of the east copies,
although each path had some 390 ps of slack inside the partition. The scan outputs are driven
over the copy by the top's port buffer, which the repair sizes, and keep the buffered rate.

The minimum budgets say how early the top may deliver an input. The partition's own Liberty view
gives, for every input pin, the hold constraint that its internal paths set; less the partition's
mean clock latency, that is the earliest arrival that the partition accepts, counted from its mean
clock. ``scripts/min_budgets.py`` takes the latest such figure of each input group over SS and FF,
adds a 15 ps margin (hold inside a block reads 4 to 6 ps worse in flat timing than alone, and the
rest is spare) and rounds up to 10 ps. The figures are given in the following table, from views
built with minimum budgets of 0 ps (part-52c); they set the budgets of -20 ps.

The budget is the top's promise, and the check (``check-budgets``) holds it to a bound: the SDC's
budget may not be earlier than the one that the current views support. It is not an equality,
because the partition's hold repair meets the budget with its own margin (18 ps on the global
routes): views repaired against -20 ps accept 60 to 70 ps before the mean clock, and the same
computation then gives -40 to -50 ps (part-52f), so an equality would move the budget at every
rebuild.

================================  ===========  =========  ========  ===========  ==============
Inputs                            Hold arc     Latency    Earliest  Computation  Minimum budget
================================  ===========  =========  ========  ===========  ==============
``smp_i``, ``smp_valid_i``        69.3 ps FF   108.0 ps   -38.7 ps  -38.7+15     -20 ps
``cfg_i``, ``fr_i``, ``rst_ni``   68.0 ps FF   108.0 ps   -40.0 ps  -40.0+15     -20 ps
``scan_in_i``                     63.9 ps FF   108.0 ps   -44.0 ps  -44.0+15     -20 ps
================================  ===========  =========  ========  ===========  ==============

The first partitions had a minimum of 0 ps on every port. Flat timing of final-7 found 338 hold
checks of ``cfg_i`` of the east copies up to 8.3 ps before the mean clock, every path met, and the
first run of the budget view on this floorplan put 1,893 hold buffers on the copies'
``cfg_i`` pins at the clock-tree stage (7.87% of the top's cell area in hold buffers, against a
limit of 8%). The partition's own arcs show that 0 ps was stricter than it needs.

For an output, the minimum budget is the partition's promise: a budget of -20 ps
(``set_output_delay -min -20``) makes the partition's own hold check hold each output until at
least 20 ps after its mean clock arrival, and leaves the top's path from the pin the rest of the
hold window (the top's side must be no earlier than -20 ps). The partition's views hold the outputs
longer than that. ``scripts/min_budgets.py`` takes, for each output group, the least
clock-to-output arc of its pins over SS and FF, less the mean clock latency; less the 15 ps margin
and rounded down to 10 ps, that is the largest promise that the views support, and the check fails
where the SDC promises more. The figures are given in the following table, from the views of run
clean-e12e31b (the budget of 0 ps then in force); the budget of -20 ps, the inputs' figure, is
smaller than any of them.

================================  =============  =========  ========  ===========  ==============
Outputs                           Clock-to-out   Latency    Held      Computation  Minimum budget
================================  =============  =========  ========  ===========  ==============
``evt_o``                         162.7 ps FF    108.3 ps   54.4 ps   54.4-15      -20 ps
``rsmp_o``, ``rsmp_valid_o``      164.8 ps FF    108.3 ps   56.5 ps   56.5-15      -20 ps
``scan_out_o``                    183.5 ps FF    108.3 ps   75.2 ps   75.2-15      -20 ps
================================  =============  =========  ========  ===========  ==============

Until commit ca5307f every output had a minimum budget of 0 ps, which gave the partition's
clock-to-output to neither level: the partition promised nothing past its clock, and the top's
repair sessions timed the pins through the partition's own view, which holds the outputs 54 ps and
more, and so saw the hold met. Flat timing of run clean-e12e31b found ``evt_o[0,4,5,6]`` of
u_part_1 up to 5.0 ps over the 0 ps budget at FF (the top's capturing registers are clocked later
than the copy's mean and the paths are short), with every path met by 28.9 ps or more.

2. Budgets
==========

The budgets are given in the following table, one row per pin group and mode. The distance is the
worst over all four copies (``check-budgets`` on the top floorplan of this rebuild). In shift mode
the data ports that run between registers keep their functional budgets against the 10 ns clock.
The last column points to section 2.1, which gives the worst flat-timing spare over the group's
pins for each copy.

=============================  =====  ======  ========  ===============  ========  ==============
Ports                          Dir    Mode    Distance  Computation      Budget    Flat slack (ps)
=============================  =====  ======  ========  ===============  ========  ==============
``smp_i``, ``smp_valid_i``     in     all     120 um    90+120+60        270 ps    2.1
``cfg_i``, ``fr_i``,           in     all     117 um    90+117+60        270 ps    2.1
``rst_ni``, ``scan_en_i``
``evt_o``                      out    all     57 um     40+57+60         160 ps    2.1
``rsmp_o``, ``rsmp_valid_o``   out    func    101 um    360+101+60       530 ps    2.1
``rsmp_o``, ``rsmp_valid_o``   out    shift   101 um    3000+101+60      3170 ps   2.1
``scan_in_i``                  in     func    102 um    100+184+60       350 ps    2.1
``scan_out_o``                 out    func    102 um    50+102+60        220 ps    2.1
``scan_in_i``                  in     shift   102 um    3000+184+60      3250 ps   2.1
``scan_out_o``                 out    shift   102 um    3000+102+60      3170 ps   2.1
=============================  =====  ======  ========  ===============  ========  ==============

The budgets of the first partition, derived for an estimated die of 245 x 199.92 um with the
sample staging assumed at the die's west edge, were 350 ps for the samples, 550 ps and (in shift)
3190 ps for the restored samples, and 3300 ps for the shift-mode scan ports. The measured
distances of this floorplan give the values above; every changed budget is smaller, so the
partition keeps more of the cycle and the top is held to less. The scan inputs' budgets of the
first rebuild (270 ps in func, 3170 ps in shift) were derived from the die centre and the
buffered rate; the unbuffered wire over a copy (section 1.2) gives the 350 and 3250 ps above.

2.1 Flat Spare
--------------

The following table gives, for each pin group, mode and check, the least spare against its budget
over the group's pins of each copy in the flat timing of Release 1.0 (run clean-9a7cc83, with
extracted parasitics at both levels): setup at SS, hold at FF, in ps, negative where the pin is
over its budget. The release carries the earlier scan-input budgets (270 ps in func, 3170 ps in
shift), against which its figures are counted. ``scripts/flat_budget_table.py`` writes the table
from the flat run's reports (``runs/release_1.0_flat/pin_budgets.txt``).

=================================  ======  ========  ========  ========  ========  ========
Ports                              Mode    Check     u_part_0  u_part_1  u_part_2  u_part_3
=================================  ======  ========  ========  ========  ========  ========
``smp_i``, ``smp_valid_i``         func    setup SS      27.1      31.2      40.0      42.7
``cfg_i``, ``fr_i``, ``rst_ni``    func    setup SS      59.5      52.7      -1.9      -2.2
``evt_o``                          func    setup SS      53.9      54.8      57.5      69.2
``rsmp_o``, ``rsmp_valid_o``       func    setup SS      54.9      68.4      70.0      78.1
``scan_in_i``                      func    setup SS      29.5      62.3     -11.7      -3.1
``scan_out_o``                     func    setup SS      80.2      96.0      62.9      71.8
``smp_i``, ``smp_valid_i``         func    hold FF       34.4      32.8      69.0      74.4
``cfg_i``, ``fr_i``, ``rst_ni``    func    hold FF       45.5      44.0      32.2      33.6
``evt_o``                          func    hold FF       23.1      13.0      21.2      17.3
``rsmp_o``, ``rsmp_valid_o``       func    hold FF       55.6      57.1      55.2      57.8
``scan_in_i``                      func    hold FF       37.1      32.3      34.9      34.7
``scan_out_o``                     func    hold FF       57.9      54.1      59.5      72.6
``smp_i``, ``smp_valid_i``         shift   setup SS      27.1      31.2      40.0      42.7
``cfg_i``, ``fr_i``, ``rst_ni``    shift   setup SS      59.5      52.7      -1.9      -2.2
``evt_o``                          shift   setup SS      53.9      54.8      57.5      69.2
``rsmp_o``, ``rsmp_valid_o``       shift   setup SS      52.7      66.2      67.8      75.9
``scan_in_i``                      shift   setup SS      31.7      64.5      -9.5      -0.9
``scan_out_o``                     shift   setup SS      77.9      93.8      60.7      69.5
``smp_i``, ``smp_valid_i``         shift   hold FF       34.4      32.8      69.0      74.4
``cfg_i``, ``fr_i``, ``rst_ni``    shift   hold FF       45.5      44.0      32.2      33.6
``evt_o``                          shift   hold FF       23.1      13.0      21.2      17.3
``rsmp_o``, ``rsmp_valid_o``       shift   hold FF       52.4      54.0      52.0      54.6
``scan_in_i``                      shift   hold FF       40.3      35.5      38.1      37.9
``scan_out_o``                     shift   hold FF       54.7      50.9      56.3      69.4
=================================  ======  ========  ========  ========  ========  ========

The following table gives the same figures against the budgets of section 2, from the flat timing
of Release 1.2 (run build-ed4f8dc; ``runs/build_ed4f8dc_flat``), where no pin is over its budget:
the least spare is 19.0 ps (``rst_ni`` of u_part_2 and u_part_3, setup at SS). Release 1.1 (run
clean-69ef7ec, ``runs/clean_69ef7ec_flat``) had its least spare, 23.9 ps, on ``cfg_i`` of u_part_2
in hold at FF. The clean run of commit e12e31b, with the same budgets, had left
``u_part_3/cfg_i[4]`` 3.2 ps over in setup and ``evt_o`` of u_part_1 up to 5.0 ps over in hold
(``runs/clean_e12e31b_flat``); the budget view's latency behind the leg buffer (section 4) and the
outputs' minimum budget of -20 ps (section 1) settled them.

=================================  ======  ========  ========  ========  ========  ========
Ports                              Mode    Check     u_part_0  u_part_1  u_part_2  u_part_3
=================================  ======  ========  ========  ========  ========  ========
``smp_i``, ``smp_valid_i``         func    setup SS      87.6      27.0      30.3      38.5
``cfg_i``, ``fr_i``, ``rst_ni``    func    setup SS      50.7      38.3      19.0      19.0
``evt_o``                          func    setup SS      81.2      79.6      69.5      88.1
``rsmp_o``, ``rsmp_valid_o``       func    setup SS      67.2      69.2      76.1      69.6
``scan_in_i``                      func    setup SS     102.5     113.2      66.3      91.9
``scan_out_o``                     func    setup SS      88.6     100.9      88.3      77.0
``smp_i``, ``smp_valid_i``         func    hold FF       32.2      33.7      76.4      75.1
``cfg_i``, ``fr_i``, ``rst_ni``    func    hold FF       49.0      48.3      26.5      26.1
``evt_o``                          func    hold FF       32.5      37.3      36.3      35.0
``rsmp_o``, ``rsmp_valid_o``       func    hold FF       72.9      74.0      71.2      73.2
``scan_in_i``                      func    hold FF       42.1      35.2      41.5      41.9
``scan_out_o``                     func    hold FF       74.2      71.3      72.9      89.3
``smp_i``, ``smp_valid_i``         shift   setup SS      87.6      27.0      30.3      38.5
``cfg_i``, ``fr_i``, ``rst_ni``    shift   setup SS      50.7      38.3      19.0      19.0
``evt_o``                          shift   setup SS      81.2      79.6      69.5      88.1
``rsmp_o``, ``rsmp_valid_o``       shift   setup SS      62.4      64.4      71.3      64.8
``scan_in_i``                      shift   setup SS     107.3     118.0      71.1      96.7
``scan_out_o``                     shift   setup SS      83.8      96.1      83.5      72.2
``smp_i``, ``smp_valid_i``         shift   hold FF       32.2      33.7      76.4      75.1
``cfg_i``, ``fr_i``, ``rst_ni``    shift   hold FF       49.0      48.3      26.5      26.1
``evt_o``                          shift   hold FF       32.5      37.3      36.3      35.0
``rsmp_o``, ``rsmp_valid_o``       shift   hold FF       72.4      73.5      70.8      72.7
``scan_in_i``                      shift   hold FF       42.6      35.7      42.0      42.3
``scan_out_o``                     shift   hold FF       73.7      70.9      72.4      88.8
=================================  ======  ========  ========  ========  ========  ========

3. Drivers and Loads
====================

Each input is driven as by a BUFx2_ASAP7_75t_R, which is close to the output stage of the
DFFHQNx1 or the repeater that drives it in the top. The clock input is driven as by a
BUFx4_ASAP7_75t_R. Each output sees 3 fF, one repeater input and a few microns of wire before the
top's first repeater. These figures stand in ``constraints/tad_part.sdc`` and in the partition's
sign-off configuration. The H-tree's leg buffer, which drives the clock pin in the top, is a
BUFx12f_ASAP7_75t_L: it gives the pin a slew of 19 ps at SS, against the BUFx4's 58 ps, and the
copy a mean clock latency of 160.2 ps, against 180.0 ps (final partition of run clean-e12e31b). The
partition is signed off with the BUFx4, the weaker driver; the budget view (section 4) takes the
leg buffer, since it must match what flat timing finds in the top.

4. Budget View
==============

The top's placement and repair sessions read a budget view of the partition in place of its own
Liberty view (``flow/tad_part/budget_view.tcl``, one session per corner). Its arcs are set from
the budgets and from the partition's mean clock latency *L* at that corner, measured over its
1,920 registers from the clock pin with the pin driven by the H-tree's leg buffer (section 3), so
that the top's own setup and hold checks at each pin fail where flat timing would find the pin
over its budget. The arcs are given in the following table, with *T* the flow's 889 ps period and
the top's 27 ps setup and 8 ps hold uncertainty.

==========================  ================================================================
Arc                         Value
==========================  ================================================================
input setup constraint      *T* - 27 - *L* - max budget
input hold constraint       *L* + min budget - 8
output clock-to-output      (*T* + *L* - 27 - max budget) / 1.05, the top's late cell derate
==========================  ================================================================

Until commit ca5307f *L* was measured with the SDC's BUFx4 on the clock pin (180.0 ps at SS), and
the setup arcs carried a 5 ps guard, which final-r2 had asked for: two ``rst_ni`` pins that its
route repair's view found met by at least 3.5 ps were 0.1 and 0.4 ps over their budget flat. Run
clean-e12e31b showed the cause. Its view found ``u_part_3/cfg_i[4]`` met by 8.0 ps, and flat
timing found the pin 3.2 ps over its budget: the view set the copy's mean clock 16 ps later than
flat timing finds it (317.4 ps against 301.4 ps from the clock source), because the BUFx4's slow
slew lengthens the copy's own tree by 20 ps. With the leg buffer's latency (160.2 ps) the same
pins read about 4 ps stricter in the view than flat (``cfg_i[4]`` of u_part_3, ``rst_ni`` of
u_part_2 and u_part_3), and the guard is taken out.

The clock pin, its clock-tree arcs, ``scan_en_i`` (which flat timing does not judge), the pin
capacitances and the output transitions stay as in the partition's own view. The output arcs'
early delay is larger than the partition's real one, so the budget view is not used to judge hold
at the top registers that partition outputs feed: the top's final report and sign-off read the
partition's own view. The view is written for the functional budgets, which are tighter than the
shift-mode ones for every pin.
