.. ------------------------------------------------------------------------------------------------
.. budgets.rst: reader partition port budgets
.. ------------------------------------------------------------------------------------------------

====================================
Turin-TAD Reader Partition Budgets
====================================

The reader partition ``tad_part`` is hardened once and placed four times, so one set of port
budgets must hold in every placement. The budgets are derived from the floorplan, before the first
partition run, from the worst copy's distance between each pin and its partner in the top. Flat
timing then checks every partition pin of all four copies against them. Every port except the scan
ports is registered inside the partition on both sides, so each budget covers one top register,
the wire to the pin and a margin, and the partition keeps the rest of the 889 ps cycle for the
short path from the pin to its register.

1. Basis
========

1.1 Geometry
------------

The distances rest on the figures in the following table. Coordinates are those of the SW copy
(R0), with the die's lower left corner as origin. The partition's own figures are those of its
floorplan script at eight filter taps. The first synthesis, at six taps, gave 84.888 x 89.640 um
and the same budgets. The die and band are estimates until the top's floorplan exists.

==============================  =======================  ==========================================
Figure                          Value                    Source
==============================  =======================  ==========================================
partition (die)                 89.640 x 93.960 um       floorplan at eight filter taps
channel between partitions      12 um                    Turin-TAD requirements, Targets
die                             245 x 199.92 um          die width estimate, 2 x 93.96 + 12
centre band                     65.7 um                  245 - 2 x 89.64
die centre                      122.5, 99.96 um          band registers are assumed here
sample staging registers        6, 99.96 um              west end of the west channel
restored-sample ports           north edge, band         x from 89.6 to 155.4 um
scan ports of the top           south edge, band         x from 89.6 to 155.4 um
==============================  =======================  ==========================================

The pins are placed from the band-facing corner westwards at a fixed pitch, so a later floorplan
that is smaller keeps every distance at or below these figures, and the budgets stand until the
partition grows beyond this size.

The mirrored copies (MX, MY, R180) keep every pin's distance to the die centre, so the worst copy
differs from the SW copy only for the sample inputs, whose staging registers sit at the west edge,
and for ports whose partner lies on one die edge.

The pin groups lie on the channel-facing (north) edge, at the positions given in the following
table (R0, x of the group's ends). The clock pin is alone on the band-facing (east) edge at
y = 57.80 um.

==============================  ===================  ===========================================
Group                           x (um)               Partner in the top
==============================  ===================  ===========================================
``evt_o``                       74.75 to 75.76       pair decision, centre band
``fr_i``                        73.45                pair decision, centre band
``rsmp_o``, ``rsmp_valid_o``    65.92 to 72.16       top output ports, north edge
``smp_i``, ``smp_valid_i``      58.43 to 64.62       staging register, west edge
``rst_ni``                      57.13                reset register, centre band
``cfg_i``                       15.37 to 55.84       configuration registers, centre band
scan ports                      12.92 to 14.08       top scan ports, south edge
==============================  ===================  ===========================================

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
top register clock-to-output    90 ps       DFFHQNx1 driving 8 fF, 92 ps measured
top register setup              40 ps       35.5 ps measured on DFFHQNx2 at 104 ps slew
margin                          60 ps       tap spread (20 ps), 5% OCV on each clock branch
                                            (about 2 x 12 ps), and spare
==============================  ==========  =====================================================

An input budget is the top register's clock-to-output, plus the wire, plus the margin. An output
budget is the wire, plus the top register's setup, plus the margin. The restored samples leave the
top without a further register, so their budget is the top's own output delay of 360 ps plus the
wire and the margin. Minimum delays are 0 ps on every port.

2. Budgets
==========

The budgets are given in the following table, from the mean clock arrival at the partition's
registers. Distances are Manhattan distances for the worst copy.

==========================  =====  ==========  ===========  ============  =========  ========
Ports                       Dir    Worst copy  Distance     Computation   Budget     Mode
==========================  =====  ==========  ===========  ============  =========  ========
``smp_i``, ``smp_valid_i``  in     SE, NE      187 um       90+187+60     350 ps     all
``cfg_i``, ``fr_i``,        in     any         114 um       90+114+60     270 ps     all
``rst_ni``, ``scan_en_i``
``evt_o``                   out    any         54 um        54+40+60      160 ps     all
``rsmp_o``,                 out    SW, SE      130 um       360+130+60    550 ps     func
``rsmp_valid_o``
``rsmp_o``,                 out    SW, SE      130 um       3000+130+60   3190 ps    shift
``rsmp_valid_o``
``scan_in_i``               in     any         114 um       90+114+60     270 ps     func
``scan_out_o``              out    any         114 um       114+40+60     220 ps     func
``scan_in_i``               in     NW, NE      183 um       3000+183+60   3300 ps    shift
``scan_out_o``              out    NW, NE      183 um       3000+183+60   3300 ps    shift
==========================  =====  ==========  ===========  ============  =========  ========

In shift mode the data ports that run between registers keep their functional budgets against the
10 ns clock. The restored samples leave the top at its ports, whose output delay is 3.0 ns in
shift mode, so their shift budget is that delay plus the wire and the margin; the scan ports take
the top's 3.0 ns at its own scan pins plus the wire to the partition. In functional mode the scan
ports are timed as control inputs and outputs of the centre band.

Up to run final-5 the restored samples kept their functional 550 ps in shift mode too. Flat timing
of final-5 then found 166 shift-mode checks over budget, nearly all on these pins, which take the
top's 3.0 ns output delay in shift mode (``rsmp_o[10]`` of ``u_part_1``: 3241 ps outside). The
budget was a misderivation, not a property of the layout: the partition's flow writes its views
and builds its layout in the flow's own mode, which the shift budget does not enter.

3. Drivers and Loads
====================

Each input is driven as by a BUFx2_ASAP7_75t_R, which is close to the output stage of the
DFFHQNx1 or the repeater that drives it in the top. The clock input is driven as by a
BUFx4_ASAP7_75t_R, the last buffer of the top's H-tree. Each output sees 3 fF, one repeater input
and a few microns of wire before the top's first repeater. These figures stand in
``constraints/tad_part.sdc`` and in the partition's sign-off configuration.
