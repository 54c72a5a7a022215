.. ------------------------------------------------------------------------------------------------
.. tad_top_flat_cts9.rst: flat timing of the top after its clock tree
.. ------------------------------------------------------------------------------------------------

===================================================
Flat Timing of the Top after its Clock Tree (cts-9)
===================================================

1. Run
======

``make flat-timing-placed PLACED_TOP_DB=build/tad_top/cts.odb`` on the database of run cts-9
(commit 84f0f4b): the top's netlist with placement-estimated parasitics, and the routed
partition's final netlist and SPEF for each of the four copies (commit bec3a50's rebuild), one
session each for func and shift at SS and FF, 4 threads. Then ``make check-hierarchy-clock`` on
its clock arrivals. These are estimates: the top is not routed. The excerpts, written by
``scripts/flat_excerpt.py``, are in ``runs/tad_top_flat_cts9/``.

2. Figures
==========

======================================  ==============  ==============  ==============  ==============
Figure                                  func SS         func FF         shift SS        shift FF
======================================  ==============  ==============  ==============  ==============
setup WNS                               -35.9 ps        n/a             +30.1 ps        n/a
hold WNS                                -141.8 ps       -136.0 ps       -141.8 ps       -136.0 ps
unclocked register pins                 0               0               0               0
partition pin checks over budget        402 of 2,832    490 of 1,416    512 of 2,832    490 of 1,416
======================================  ==============  ==============  ==============  ==============

======================================  ==============================  ==============================
Clock (check_hierarchy_clock)           SS                              FF
======================================  ==============================  ==============================
insertion through the hierarchy         259.2 to 497.6 ps               166.2 to 355.8 ps
skew through the hierarchy              238.4 ps (limit 100)            189.6 ps (limit 100)
partitions' registers                   415.1 to 443.8 ps               259.8 to 284.7 ps
tap spread                              0.1 ps (limit 20)               0.1 ps
======================================  ==============================  ==============================

3. Diagnosis
============

The worst setup paths run from ``llr_in_i`` into the LLR buffer's first stage (-35.9 ps). The hold
misses are scan-input (``SI``) paths between the top's gated and ungated branches, which the SI
arcs time in func too. The partition pins over budget are ``cfg_i`` hold at FF (the configuration
registers' branches run 150 ps earlier than the partitions' registers, 453 pins), ``evt_o``,
``rsmp_o``, ``scan_in_i`` and ``scan_out_o`` setup at SS (the top's ends run late), and ``rst_ni``
of the east copies (131.7 ps over its 270 ps budget). All of them follow from the gated branches
that run cts-9 left unbalanced (``runs/tad_top_clock.rst``, section 5).

4. Again on the Flat Gated Trees (cts-11)
=========================================

The same commands on the database of run cts-11 (commit 61b16c1); excerpts in
``runs/tad_top_flat_cts11/``.

======================================  ==============  ==============  ==============  ==============
Figure                                  func SS         func FF         shift SS        shift FF
======================================  ==============  ==============  ==============  ==============
setup WNS                               +0.8 ps         n/a             +35.6 ps        n/a
hold WNS                                +17.9 ps        +4.1 ps         +17.9 ps        +4.1 ps
unclocked register pins                 0               0               0               0
partition pin checks over budget        60 of 2,832     66 of 1,416     169 of 2,832    66 of 1,416
======================================  ==============  ==============  ==============  ==============

``check_hierarchy_clock`` passes: insertion 275.2 to 373.4 ps and skew 98.3 ps at SS, 174.1 to
248.6 ps and 74.5 ps at FF, tap spread 0.2 ps (partitions' registers 343.7 to 372.5 ps at SS).

The pins still over budget are, in func at SS, ``rsmp_o`` (23), ``scan_in_i`` and ``scan_out_o``
(16 each, up to 128.9 ps over), three ``cfg_i`` and two ``smp_i`` setup checks; at FF, 66
``cfg_i`` hold checks (up to 11.5 ps under the 0 ps the budget leaves outside, with 14.5 ps of
slack or more); in shift at SS, 160 ``rsmp_o`` setup checks, whose outside path takes the 3 ns
output delay of the shift-mode port budget (slack 6.5 ns). The budgets of ``doc/budgets.rst``
were derived for a 245 um die; the die is 262 um, and the scan ports' budgets assume chains that
run straight to the pins.
