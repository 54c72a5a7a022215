.. ------------------------------------------------------------------------------------------------
.. checks.rst: own checks across levels and their failing cases
.. ------------------------------------------------------------------------------------------------

==============================
Own Checks Across Levels
==============================

The checks that signoff does not make across the hierarchy are make targets in
``flow/checks.mk``. Each only reads the levels' databases and signoff's outputs, writes to
``build/checks``, and fails on a missing input, section or unreadable line. Each was shown to fail
on the damaged input given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 26 56

   * - Target
     - Script
     - Failing case run
   * - ``flat-timing``
     - ``scripts/flat_timing.tcl``
     - the placed top (no clock tree, estimated parasitics): setup and hold violated, partition
       pins over budget; a missing ``final.v``; ``FLAT_MODE=capture``
   * - ``check-hierarchy-clock``
     - ``scripts/check_hierarchy_clock.py``
     - the placed top's clock arrivals (insertion, skew and tap spread over); a clock file with an
       unknown line
   * - ``check-keepout``
     - ``scripts/check_keepout.py``
     - a copy of the placed top with one BUFx2 moved into the keep-out
   * - ``check-channels``
     - ``scripts/check_channels.py``
     - a copy of the placed top with ``u_part_0`` raised by 2 um (13.61 um channel); a missing
       database
   * - ``check-vt-hold``
     - ``scripts/check_routed_partition.py`` (``part`` or ``top``)
     - a copy of the placed top with over half of its RVT cells swapped to SLVT (42.3%)
   * - ``ir-sum``
     - ``scripts/ir_sum.py``
     - a top IR folder in which ``u_part_2`` has no power; a top folder with no IR run
   * - ``check-budgets``
     - ``scripts/derive_budgets.py``, then ``scripts/min_budgets.py``
     - on the floorplan of commit cea3161, a copy of the partition SDC with ``smp_in_max`` at
       260 ps: "smp_in_max (all) is 260 ps in the SDC, derived 270", status 1; a copy with
       ``evt_out_min`` at -40 ps against views that hold ``evt_o`` 54.4 ps past the mean clock: "a
       promise of 40 ps ... more than the 30 ps that the views hold", status 1

Two flow scripts stop on bad input in the same way, since their output feeds sign-off:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Script
     - Failing case run
   * - ``flow/tad_top/restore_wire_ends.py``
     - the routed top's DEF with one ``VIA12`` renamed ``VIAXX``: "cannot read 'VIAXX' in a
       route", status 1
   * - ``scripts/power_sources.py``
     - a bump report with an unreadable point; one with no VSS bump; a TOML file without the
       BEGIN marker: each status 1

1. Figures on the Present Databases
===================================

The top was placed but had no clock tree, no routing and no signoff run. The partition was
routed, with signoff's output in ``build/tad_part/signoff``. The figures in the following table
were measured on these inputs.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Check
     - Inputs
     - Result
   * - flat timing, func and shift, SS and FF
     - ``make flat-timing-placed``: placed top with estimated parasitics, partition ``final.v`` and
       ``final.spef``
     - fails: one unbuffered clock net of 2,496 pins in the top gives 4 to 12 ns of insertion, so
       the figures judge nothing yet
   * - keep-out
     - ``build/tad_top/place.odb``, ``build/tad_part/final.odb``
     - passes: no top cell or shape, and nothing of ``u_part_1`` in the halo
   * - channels
     - ``build/tad_top/place.odb``
     - passes: 11.61 um west and east, centre band 80.66 um
   * - Vt and hold buffers
     - ``build/tad_part/final.odb``, ``build/tad_top/place.odb``
     - passes: partition SLVT 3.1%, hold buffers 2.05%; top (placed) SLVT 13.3%, no hold buffers
   * - IR sum
     - partition's signoff run; no top run exists
     - not judged: the partition drops 0.453% (VDD) and 0.577% (VSS), within its 1.0%
