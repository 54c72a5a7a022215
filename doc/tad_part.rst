.. ------------------------------------------------------------------------------------------------
.. tad_part.rst: reader partition specification
.. ------------------------------------------------------------------------------------------------

========================================
Turin-TAD Reader Partition Specification
========================================

1. Overview
===========

The reader partition ``tad_part`` processes the sample stream of one reader. It restores the
baseline of the equalized samples with an FIR filter, detects thermal asperities (TA) in the raw
samples and dropouts (DO) in the restored ones, and reports both to the top as event flags with a
severity. The restored samples then pass through a delay line of up to 256 cycles, which absorbs
the down-track offset between the two readers of an actuator and gives the top its look-ahead.
On a command from the top, the filter switches to a second coefficient bank for fast recovery.

The partition is hardened once and placed four times in the top. Instances ``u_part_0`` to
``u_part_3`` serve readers 0 to 3. All copies share one netlist with no parameter override, so the
partition holds no reader number and receives its whole configuration on ``cfg_i``. The behaviour
at its ports, with the exact latencies, is defined in the Turin-TAD Interface Definition, section 2.

2. Features
===========

- Polyphase FIR of ``NumFirTaps`` taps with four outputs a cycle and two coefficient banks, selected
  per beat.
- Fast-recovery count, loaded by a one-cycle command from the top.
- TA detector with a windowed sum of the raw samples, onset and end thresholds with hysteresis, and
  a 3-bit severity.
- DO detector with a windowed sum of the restored magnitudes against a floor, with hysteresis and a
  3-bit severity.
- Delay line of 256 words in two 1R1W 128x64 register files, with a programmable delay.
- Registers on every port except the scan ports, full scan in four chains, and explicit clock gates.

3. Theory of Operation
======================

3.1 Data Flow
-------------

The data flow of the partition is shown below. Each box ends in a register stage.

.. code-block:: text

                 +----------+    +-----------+    +-----------+    +----------+
    smp_i  ----->|  input   |--->|  tad_blr  |--->|  tad_dly  |--->|  output  |-----> rsmp_o
                 | register |    |    FIR    |    |   delay   |    | register |
                 +----------+    +-----------+    +-----------+    +----------+
                      |            ^        |
                      |       bank |        +-------------+
                      v            |                      v
                 +----------+    +-----------+    +-----------+
                 | tad_tad  |    |   fast-   |    |  tad_dod  |
                 |    TA    |    | recovery  |    |    DO     |
                 | detector |    |   count   |    | detector  |
                 +----------+    +-----------+    +-----------+
                      |                ^                  |
                      v                |                  v
                 +-----------------+   |   fr_i   +--------------+
    evt_o  <-----| evt_o register  |   +----------| fr_i register|<----- fr_i
                 +-----------------+              +--------------+

3.2 Pipeline
------------

The pipeline of one beat is given in the following table. Cycle *t* is the cycle in which the beat
is presented on ``smp_i``, and *D* is the effective delay. The stage boundaries produce the
latencies stated in the Turin-TAD Interface Definition, sections 2.3 and 2.4.

.. list-table::
   :header-rows: 1
   :widths: 12 36 26 26

   * - Cycle
     - Filter and delay line
     - TA detector
     - DO detector
   * - *t* + 1
     - input register
     -
     -
   * - *t* + 2
     - filter stage 1 (half products)
     - beat sum
     -
   * - *t* + 3
     - filter stage 2 (tap sums of each half)
     - window sum
     -
   * - *t* + 4
     - filter stage 3 (join, round, shift)
     - threshold, hysteresis, peak
     -
   * - *t* + 5
     - filter stage 4 (saturate), delay-line write
     - ``evt_o`` register with severity
     -
   * - *t* + 6
     -
     -
     - beat sum of magnitudes
   * - *t* + 7
     -
     -
     - window sum
   * - *t* + 8
     -
     -
     - threshold, hysteresis, trough
   * - *t* + 9
     -
     -
     - ``evt_o`` register with severity
   * - *t* + *D* + 5
     - delay-line read address
     -
     -
   * - *t* + *D* + 6
     - read data, bank select
     -
     -
   * - *t* + *D* + 7
     - output register (``rsmp_o``)
     -
     -

3.3 Baseline Restoration Filter
-------------------------------

``tad_blr`` computes the four output samples of a beat in parallel from the four samples of the
beat and the ``NumFirTaps`` - 1 valid samples before it, which a history register keeps. The
history advances only on valid beats, so a gap in ``smp_valid_i`` leaves it unchanged. The bank
select register chooses bank A or bank B for the beat that is in the input register, and the chosen
coefficients enter the multipliers in that cycle. The fast-recovery count and the bank select belong
to ``tad_blr``.

3.4 TA Detector
---------------

``tad_tad`` forms the sum of the four raw samples of each valid beat and keeps a running window sum
over the last *W*/4 beats. Its threshold stage tracks the event state with hysteresis and the peak
window sum since the onset, from which it computes the severity. The flag and the severity are
registered into the TA fields of ``evt_o``.

3.5 DO Detector
---------------

``tad_dod`` works like the TA detector on the magnitudes of the restored samples. It starts an event
when the window sum falls below the floor, ends it when the sum reaches the end level, and takes
the severity from the lowest window sum since the onset. Its flag and severity are registered into
the DO fields of ``evt_o``.

3.6 Delay Line
--------------

``tad_dly`` writes the restored beat and its valid bit into one 64-bit word every cycle, valid or
not, and reads back the word written *D* cycles earlier. The 256 words are held in two
``fakeregfile_128x64`` macros behind the ``tad_ram_1r1w`` wrapper. The read data goes through the
output register to ``rsmp_o``, and a fill counter keeps ``rsmp_valid_o`` at 0 until the line holds
words written since reset or since the last change of *D*.

3.7 Port Registers and Configuration
------------------------------------

Every input except the scan ports enters a register before any logic, and every output leaves from
a register. ``cfg_i`` is captured every cycle by a configuration register, which drives the units.
``rst_ni`` is registered once on entry, and that register drives the synchronous reset of the whole
partition. ``scan_en_i`` is never registered.

4. Hardware Interfaces
======================

The ports and their behaviour are listed in the Turin-TAD Interface Definition, section 2.1. The
following table adds the edge of each port in the R0 layout, its layer and the register behind it.
The channel-facing edge is the north edge of the R0 layout, and the band-facing edge is its east
edge. Pins on the channel-facing edge are listed from the inner corner westwards.

.. list-table::
   :header-rows: 1
   :widths: 32 20 10 38

   * - Port
     - Edge (R0)
     - Layer
     - Register inside the partition
   * - ``evt_o``
     - channel-facing
     - M5
     - ``evt_o`` register
   * - ``fr_i``
     - channel-facing
     - M5
     - ``fr_i`` register
   * - ``rsmp_o``, ``rsmp_valid_o``
     - channel-facing
     - M5
     - output register
   * - ``smp_i``, ``smp_valid_i``
     - channel-facing
     - M5
     - input register
   * - ``rst_ni``
     - channel-facing
     - M5
     - reset entry register
   * - ``cfg_i``
     - channel-facing
     - M5
     - configuration register
   * - ``scan_en_i``, ``scan_in_i``, ``scan_out_o``
     - channel-facing
     - M5
     - none (chain ends)
   * - ``clk_i``
     - band-facing, below register file bank 1
     - M4
     - clock tree root

The partition holds the instances listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Instance
     - Module
     - Function
   * - ``u_blr``
     - ``tad_blr``
     - FIR filter, bank select and fast-recovery count
   * - ``u_tad``
     - ``tad_tad``
     - TA detector
   * - ``u_dod``
     - ``tad_dod``
     - DO detector
   * - ``u_dly``
     - ``tad_dly``
     - delay line, with two ``tad_ram_1r1w`` wrappers of ``fakeregfile_128x64``
   * - one per register group
     - ``prim_clock_gating``
     - clock gates of the register groups in section 5.6

5. Design Details
=================

5.1 Filter Arithmetic
---------------------

Each sample is split into an unsigned low half and a signed high half of five bits. Stage 1 forms
the 15-bit products of every coefficient with both halves, and stage 2 sums the products of each
half over the taps. Stage 3 joins the two sums into the 23-bit accumulator, adds the rounding
constant and shifts right arithmetically, and stage 4 saturates to 10 bits, as the Turin-TAD
Interface Definition, section 2.2, defines. The accumulator holds the sum of the products for any
tap count up to ``MaxFirTaps``, and the stage count is four for every value of ``NumFirTaps``.

The history register holds ``NumFirTaps`` - 1 samples and is reset to zero, so the first outputs
after reset see a zero history.

5.2 Detector Windows
--------------------

Each detector keeps the beat sums of the last 16 valid beats (12 bits each), a count of valid beats
that saturates at *W*/4, and the window sum (16 bits). While the count is below *W*/4, each beat
sum is added. Once it has reached *W*/4, the beat sum that leaves the window, selected from the
history by the window code, is subtracted as well. The window is full when the count equals *W*/4.
An invalid beat, reset, a low enable or a change of the window code clears the count and the window
sum, and so ends any open event.

The threshold stage holds the event flag and the running extreme of the window sum. At an onset
the extreme is loaded with the current sum, and during the event it follows the maximum (TA) or the
minimum (DO). The severity is computed from the registered extreme on its way into ``evt_o``, so
the onset cycle counts. The end condition is tested from the cycle after the onset.

5.3 Delay-Line Word Format
--------------------------

The delay-line word is laid out as in the following table. The unused bits are written as 0 and
ignored on read.

=========  ================================================================
Bits       Content
=========  ================================================================
[39:0]     restored beat, in the order of ``rsmp_o``
[40]       valid bit of the beat
[63:41]    unused, written as 0
=========  ================================================================

5.4 Banking
-----------

An 8-bit write address advances by one every cycle, and the read address is the write address
minus *D*. Bit 7 of an address selects the macro and bits 6 to 0 the row. Each macro has its own
read and write ports, so a read and a write in the same cycle never conflict, and because *D* is at
least ``DelayMin`` they never address the same row. Only the selected macro is enabled for each
access.

5.5 Fill Rule
-------------

A fill counter is loaded at reset and whenever the delay field of ``cfg_i`` changes, and counts
down once per cycle. While it is non-zero, the output register takes a valid bit of 0 and data of 0, which
also hides the unknown contents of the macros after power-up. The length of the fill is defined in
the Turin-TAD Interface Definition, section 2.4.

5.6 Clock Gating and Reset
--------------------------

Clock gating uses explicit ``prim_clock_gating`` instances only. The enable of each gate includes
the synchronous reset, so gated registers reset while their group is idle, and the test enable is
``scan_en_i``. The gated register groups are listed in the following table.

==================================  ==========================================
Register group                      Enable besides reset
==================================  ==========================================
filter history                      valid beat in the input register
TA beat-sum history                 valid beat in the TA beat-sum stage
DO beat-sum history                 valid beat in the DO beat-sum stage
==================================  ==========================================

All flip-flops use synchronous reset from the reset entry register. Control registers are reset:
valid bits, the fill counter, the fast-recovery count, the bank select, the detector counts, sums,
flags and extremes, the filter history, ``evt_o`` and the output register. Data registers whose
contents are ignored while their valid bit is 0 have no reset. These are the sample pipeline, the
filter stages, the beat-sum histories and the macro words. The configuration register has no reset
because it is loaded every cycle.

5.7 Fast-Recovery Loop
----------------------

The loop from a sample in the input register to the bank select of the same partition spans both
levels. Its budget is stated in the Turin-TAD Interface Definition, section 3.4, and its stages
fall in the cycles given in the following table. Cycle 0 is the cycle in which the beat that
starts the TA event is in the input register.

=====  ===============================================  =========
Cycle  Stage                                            Level
=====  ===============================================  =========
0      input register                                   partition
1      TA beat sum                                      partition
2      TA window sum                                    partition
3      threshold and hysteresis                         partition
4      ``evt_o`` register                               partition
5      capture register                                 top
6      pair decision register                           top
7      fast-recovery register, driving ``fr_i``         top
8      ``fr_i`` register                                partition
9      bank select register shows bank B                partition
=====  ===============================================  =========

Cycles 10 and 11 are spare. Both crossings of the hierarchy (cycles 4 to 5 and 7 to 8) are
register-to-register paths, which the partition's port budgets cover.

5.8 Floorplan
-------------

The partition is laid out once in R0, as the south-west copy, and the top mirrors the other copies.
Its size and the reasons for it are given in the Turin-TAD Implementation Plan, sections 2.1 to
2.5. The figures of the floorplan on which the third routed run was signed off are given in the
following table, in um and in the coordinates of the R0 layout.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Object
     - Place
   * - die
     - 89.64 x 93.96
   * - core
     - 89.64 x 92.88, from y = 0.54 to 93.42 (two rows at the south and north edges)
   * - register file bank 0 (``u_dly.gen_bank[0]``)
     - R0, lower left corner (81.280, 0.576), flush with the south-east corner of the core
   * - register file bank 1 (``u_dly.gen_bank[1]``)
     - R0, lower left corner (78.040, 59.808), flush with the north edge of the core and with the
       keep-out margin, 3.24 from the east edge
   * - keep-out margin
     - (86.40, 65.88) to (89.64, 93.96), free of cells, pins and M1 to M5 metal
   * - ``clk_i``
     - east edge, M4, y = 57.80, below bank 1's row halo
   * - other pins
     - north edge, M5, x = 12.92 to 75.76, westwards from bank 1's row halo in the order of
       section 4
   * - power straps
     - M5, 0.12 wide, a VDD and VSS pair every 5.4, which are the partition's supply pins

Both register files have their pins on their west edges, facing the logic, and rows end 2 um
short of them. The register files are not stacked in one column: bank 1 stands 3.24 um further
west than bank 0, against the margin. The routed partition fills 46.0% of its core (third routed
partition run).

6. Programmer's Guide
=====================

The partition has no registers of its own. Software programs it through the top's per-reader
registers, which reach ``cfg_i`` of ``u_part_r`` for reader *r*. The fields of ``part_cfg_t`` come
from the registers of the Turin-TAD Interface Definition, section 3.8, as the following table
shows.

================  =====  =================  ======
Field             Width  Register           Bits
================  =====  =================  ======
``coef_a[k]``     10     ``COEF_A[r][k]``   [9:0]
``coef_b[k]``     10     ``COEF_B[r][k]``   [9:0]
``fr_len``        8      ``FR_LEN[r]``      [7:0]
``ta_en``         1      ``TA_CTRL[r]``     [0]
``ta_win``        2      ``TA_CTRL[r]``     [2:1]
``ta_sev_shift``  4      ``TA_CTRL[r]``     [7:4]
``ta_on``         16     ``TA_ON[r]``       [15:0]
``ta_off``        16     ``TA_OFF[r]``      [15:0]
``do_en``         1      ``DO_CTRL[r]``     [0]
``do_win``        2      ``DO_CTRL[r]``     [2:1]
``do_sev_shift``  4      ``DO_CTRL[r]``     [7:4]
``do_on``         16     ``DO_ON[r]``       [15:0]
``do_off``        16     ``DO_OFF[r]``      [15:0]
``delay``         8      ``DELAY[r]``       [7:0]
================  =====  =================  ======

Coefficients are written one tap at a time, so a bank in use filters with a mix of old and new
taps while it is rewritten. Bank B can be rewritten safely while no fast recovery is running. Bank A
is in use whenever fast recovery is idle, so it is rewritten only while the restored samples are
not needed. A change of the delay restarts the fill of the delay line
and moves the reader's aligned positions, so it is made only while both detectors of the reader
are disabled.
