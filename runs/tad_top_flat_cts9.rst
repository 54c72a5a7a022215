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
