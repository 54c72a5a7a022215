# Turin-TAD

Turin-TAD is the thermal asperity (TA) and dropout (DO) erasure marker of a dual-actuator TDMR
drive SoC, in ASAP7 at 1.125 GHz. It serves four reader streams at four 10-bit samples per cycle
each. Each stream passes through a hardened reader partition (`tad_part`, one netlist placed four
times) that restores its baseline, detects TA and DO events and delays the restored samples. The
top (`tad_top`) pairs the events of each actuator's two readers, and marks the detector's LLRs
(erase or rescale) on their way to the LDPC decoder.

![Top floorplan: the four partitions at the corners, the centre band with the two LLR buffers at its
south end, and the keep-out at the south-west partition's inner corner](doc/images/tad_top_placed.png)

## Targets and results

The table compares each target of the Turin-TAD requirements (Targets) with what has been measured.
Partition figures come from the signed-off partition (`make part-signoff`, the partition rebuilt at
commit bec3a50, `runs/tad_part_signoff.txt`; the same figures as the recorded run of commit
09cb9a8 in `runs/signoff.csv`). Top figures come from the flow of commit 281f163 (placement place-7,
clock tree cts-16 on placement estimates, global route grt-8, detailed route drt-2 bounded at four
passes), with timing on the routed database's extracted parasitics; flat figures come from
`make flat-timing` on that database with the partition's extracted parasitics in every copy
(`runs/tad_top_flat_drt2`). Runs are listed in `runs/runs.csv`. A dash means not measured yet.

| Target | Limit | Partition (routed) | Top | Flat |
|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 27 ps uncertainty | 889 ps | +0.8 ps slack | +0.7 ps after the tree (cts-16, estimate); -559.6 ps routed (drt-2, extracted) | -559.6 ps (routed, extracted) |
| Hold at SS and FF, 8 ps uncertainty | >= 0 | +18.2 / +6.0 ps | +21.3 / +10.0 ps after the tree (cts-16); -77.0 / -105.1 ps routed (drt-2, extracted) | -78.0 / -105.6 ps (routed, extracted) |
| Scan shift, 100 MHz | 10 ns | +6.46 ns setup at SS | - | - |
| Ring clock, 200 MHz | 5 ns | n/a | timed in the SDC, not routed | - |
| Throughput | 4.5 GS/s per reader | 4.0 samples/cycle = 4.499 GS/s (bench) | 4.0 samples/cycle (bench) | n/a |
| Utilization | 52% | 46.0% | n/a | n/a |
| Plain channels | <= 12 um | n/a | 11.61 um (routed, `check_channels`) | n/a |
| Routing layers | partition M1-M5, top M1-M7 | M2-M5 used | M2-M7 (drt-2: 1,214 violations left after four passes) | n/a |
| SLVT share of cells | <= 32% | 3.1% | 5.0% (routed, `check-vt-hold`) | n/a |
| Static IR drop | < 3% (partition 1.0%, top 2.0%) | 0.58% | 3.47% VDD, 3.09% VSS (routed top, signoff) | 3.92% summed at u_part_3 (`ir-sum`) |
| Insertion delay | <= 595 ps | 177 ps (partition tree) | 346.1 ps at SS (cts-16, estimate); 525.3 ps routed (final, extracted) | 525.3 ps at SS (routed, extracted) |
| Skew through the hierarchy | <= 100 ps | 26 ps (partition) | 78.6 ps at SS (cts-16, estimate); 274.0 ps at SS, 218.1 ps at FF routed (final, extracted) | 274.0 / 218.1 ps (routed, extracted) |
| Tap spread | <= 20 ps | n/a | 0.2 ps (cts-16, estimate); 16.5 ps at SS routed (final, extracted) | 16.5 / 15.4 ps (routed, extracted) |
| Hold buffers | < 8% of cell area | 2.44% | 3.20% (routed, `check-vt-hold`) | - |
| Cells (synthesis) | 24,000 per partition, 14,000 top (estimates) | 21,935 | 27,266 (ceiling 28,000) | n/a |
| Die and core | outline to become a die-area goal | die 89.64 x 93.96 um (8,422.6 um2), core 89.64 x 92.88 um, routed | die 262.17 x 201.69 um (52,877 um2), core 4 rows in from each edge; routed with violations (drt-2) | n/a |

## Status

| Level | State |
|---|---|
| `tad_part` | Routed to GDS with LEF, GDS and Liberty views per corner, each Liberty written in a session of its own from an SDC without `set_driving_cell`. `SIGNOFF PASS` (29 checks, none open) on the partition rebuilt at commit bec3a50 from this RTL. Margins are thin: setup +0.8 ps, hold +6.0 ps at FF. Utilization is 46.0%, below the 52% target: the core is larger than it needs to be. |
| `tad_top` | Routed to a first, dirty database and GDS (commit of this README): the register read multiplexer is now one unit per reader beside its configuration registers in the channel, so the configuration bits no longer cross the channels' mouths (global-route demand 946,366 to 633,425, overflow 2,119 to 132 after the first route and none after the incremental one; `runs/tad_top_congestion.rst` sections 7 and 8). Detailed routing, bounded at four passes, left 1,214 violations, 1,178 of them in the two channels on M2 to M5 (shorts and spacing at the partitions' M5 pins and the top's M5 straps, and in the register rows). Timing on the extracted parasitics fails: setup -559.6 ps on the read multiplexers, where repair_design's buffers were legalized up to 85 um away from nets routed over the partitions, and hold -105.1 ps at FF on the configuration registers' scan inputs. The Vt-swap ECO crashed in the resizer and now only reports. `signoff run` of this database (make top-signoff): lock, size, design, structure, parasitics, corners, equiv, placement, grid, bench, constrained, exceptions, coverage, sdc, macros, power, rtl and gatesim (the final netlist, all runs) pass; slack, electrical, clocks, crossings (the write-data register loads ring-held data every cycle), lvs (route shorts), routing and ir (3.47%, over the top's 2% budget) fail and stand in `signoff/pending` with their reasons. Flat timing across both levels and the project's own checks ran on it (`runs/tad_top_flat_drt2`, `runs/tad_top_final_drt2`): keep-out, channels, Vt mix (SLVT 5.0%) and hold buffers (3.20%) pass; skew through the hierarchy (274.0 ps), the IR sum (3.92%) and 93 to 243 partition pin checks fail. The scan flush passes on the final netlist (13,492 scan flops). |
| Flat timing and the project's own checks | Scripts written and each shown failing on a damaged input (`runs/checks.rst`): flat timing in both modes with `scan_en_i` free in shift, hierarchy insertion, skew and tap spread, keep-out, channels, Vt mix, hold-buffer share, IR summed across levels. Keep-out and channel checks pass on the placed top of commit bb4ce12. Flat timing and the hierarchy clock check ran on the clock-tree database of run cts-11 with estimated top parasitics (`runs/tad_top_flat_cts9.rst`): setup and hold met, hierarchy clock passes, 60 to 169 partition pin checks over their budgets. The IR sum and the Vt and hold-buffer checks wait for the routed top. The scan flush (`make top-flush`) passes on the placed top's 21 chains. |

The design is not signed off: only the partition level has passed. The RTL is not frozen: the register block (`tad_rdmux`, registered read data) and the bridge (response cycle) changed in commit a9ef459, and the register block's write-data register is loaded only by the access since commit 6ccde24 (a crossing that signoff found on the routed top; bench, coverage and mutants pass on it, and no layout has been built from it yet).

The top's own cell count (27,266 at synthesis) is almost twice the 14,000 estimate, though under the
ceiling of 28,000. The interval queues with their pairing and cover comparators, the register block
with the partitions' configuration, and the 32-entry event log in flops account for most of it.
NumFirTaps is 8, the largest allowed, which brings the partition nearest its 24,000 estimate
(21,935 cells at 8 taps, 19,867 at 6).

## Building and testing

The tools the project needs are Yosys (with `read_slang`), OpenROAD, OpenSTA, KLayout, Verilator,
Icarus Verilog, Python 3, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and the
installed sign-off command `signoff`, which is the project's sign-off: only its `SIGNOFF PASS` at
every level is signed off.

| Command | What it does |
|---|---|
| `make ci` | The test command: RTL, benches, coverage and mutants at both levels, the partition flow through global placement with its floorplan check, top synthesis, and `signoff run --early` at both levels. |
| `make part-place`, `make top-place` | One level through placement. Each stage writes a checkpoint under `build/` and is redone when the content of its inputs changes. |
| `make part-final`, `make part-views` | The partition to GDS, and its LEF, GDS and Liberty per corner. |
| `make top-flush` | Scan flush through the top's 21 chains, the partitions' chains through the partition's netlist. |
| `make signoff` | Every level from a clean checkout to GDS, then `signoff run` at each level, the flush tests and the project's own checks. It takes hours. |

`build/` may be a link to a folder elsewhere; a fresh checkout builds into an empty one.

## Documents

| Document | Content |
|---|---|
| `doc/interface.rst` | Ports, latencies, word formats and registers, enough to verify from |
| `doc/tad_part.rst`, `doc/tad_top.rst` | Specification of each level |
| `doc/plan.rst` | Floorplan, clocking, power, DFT and the derivation of the main sizes |
| `doc/budgets.rst` | Port budgets of the partition, valid in all four placements |
| `doc/design_review.rst` | Review findings, their fixes and the tests that cover them |
| `doc/testplan.rst` | Testpoints and the bench runs that cover them |
| `doc/integration.rst` | Notes for chip integration |
| `runs/` | Table of runs and records of the runs that decided something |
