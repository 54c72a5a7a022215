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
09cb9a8 in `runs/signoff.csv`). Top figures come from the flow of commit a5001e9 on the RTL of
commit 6ccde24: placement place-8, clock tree cts-17, global route grt-9 with its repair grt-10,
detailed route drt-3, route and slew repair drt-eco-1, Vt-swap ECO eco-3 and final stage final-3,
with timing on the routed database's extracted parasitics (`runs/tad_top_final3`). Flat figures
come from `make flat-timing` on that database with the partition's extracted parasitics in every
copy (`runs/tad_top_flat_final3`). Runs are listed in `runs/runs.csv`; the top's congestion and
closure work is recorded in `runs/tad_top_congestion.rst`. A dash means not measured yet.

| Target | Limit | Partition (routed) | Top | Flat |
|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 27 ps uncertainty | 889 ps | +0.8 ps slack | +4.2 ps routed (final-3, extracted; -3.6 ps before the Vt-swap ECO) | +0.8 ps (routed, extracted) |
| Hold at SS and FF, 8 ps uncertainty | >= 0 | +18.2 / +6.0 ps | +26.7 / +7.3 ps routed (final-3, extracted) | +2.2 / +4.0 ps in func; -2.5 ps on one shift path at SS |
| Scan shift, 100 MHz | 10 ns | +6.46 ns setup at SS | - | setup +90.1 ps, hold -2.5 ps at SS in the shift mode's constraints |
| Ring clock, 200 MHz | 5 ns | n/a | met: timed in the SDC, and sign-off's slack check of final-3 passes | - |
| Throughput | 4.5 GS/s per reader | 4.0 samples/cycle = 4.499 GS/s (bench) | 4.0 samples/cycle (bench) | n/a |
| Utilization | 52% | 46.0% | n/a | n/a |
| Plain channels | <= 12 um | n/a | 11.61 um (routed, `check-channels`), 39 rows each | n/a |
| Routing layers | partition M1-M5, top M1-M7 | M2-M5 used | M2-M7; drt-3 left 7 violations after six iterations, the route repair 1 (an M5 wire against the keep-out's routing obstruction) | n/a |
| SLVT share of cells | <= 32% | 3.1% | 6.1% (routed, `check-vt-hold`) | n/a |
| Static IR drop | < 3% (partition 1.0%, top 2.0%) | 0.58% | 2.23% VDD, 2.21% VSS (routed top, `signoff run`); over the top's 2.0% budget | 2.79% summed at u_part_3 (`ir-sum`) |
| Insertion delay | <= 595 ps | 177 ps (partition tree) | 405.4 ps at SS (routed, extracted) | 405.4 ps at SS (`check-hierarchy-clock`) |
| Skew through the hierarchy | <= 100 ps | 26 ps (partition) | 80.2 ps at SS after the tree (cts-17, estimate) | 106.5 ps at SS (over), 72.5 ps at FF (routed, extracted) |
| Tap spread | <= 20 ps | n/a | 0.2 ps after the tree (cts-17, estimate) | 4.2 ps at SS (routed, extracted) |
| Hold buffers | < 8% of cell area | 2.44% | 4.53% (3,095 buffers, routed, `check-vt-hold`) | - |
| Cells (synthesis) | 24,000 per partition, 14,000 top (estimates) | 21,935 | 27,339 (ceiling 28,000) | n/a |
| Die and core | outline to become a die-area goal | die 89.64 x 93.96 um (8,422.6 um2), core 89.64 x 92.88 um, routed | die 262.17 x 201.69 um (52,877 um2), core 4 rows in from each edge, routed | n/a |

![Routed top (final-3): the partitions' M5 pins and the top's M6 and M7 over them, the power mesh
of M7 to M9 at 5.4 um](doc/images/tad_top_routed.png)

## Status

| Level | State |
|---|---|
| `tad_part` | Routed to GDS with LEF, GDS and Liberty views per corner, each Liberty written in a session of its own from an SDC without `set_driving_cell`. `SIGNOFF PASS` (29 checks, none open) on the partition rebuilt at commit bec3a50 from this RTL. Margins are thin: setup +0.8 ps, hold +6.0 ps at FF. Utilization is 46.0%, below the 52% target: the core is larger than it needs to be. |
| `tad_top` | Routed to GDS from the current RTL (final-3, flow of commit a5001e9). The channels now have 39 rows (`tapcell` had cut them to 28), the core grid's M5 straps stop short of the partitions' pin edges, M7 to M9 run at 5.4 um, the 10% most critical nets are routed first, and setup and hold are repaired on the global route's parasitics in a stage of their own (`grt_repair.tcl`): setup -144.1 to +0.1 ps, hold -5.8 to +13.8 ps. Detailed routing left 7 violations after six iterations (1,214 after four in drt-2); `drt_eco.tcl` repaired slew on the extracted parasitics and routed the changed nets again (1 violation left), and `eco.tcl` swapped two cells to their faster twin (setup -3.6 to +4.2 ps). The recorded `signoff run` of final-3 was cut off with its machine; the probe run of the same database (`--only`, signoff-4 in `runs/runs.csv`) passed slack, clocks, crossings, lvs and ir. Open in `signoff/pending`: electrical (40 pins over the 320 ps slew limit at SS, on long nets of pair-unit flops beside the west channel's mouth) and routing (the one M5 marker). |
| Flat timing and the project's own checks | Scripts written and each shown failing on a damaged input (`runs/checks.rst`). On final-3 (`runs/tad_top_flat_final3`, `runs/tad_top_final3`): keep-out, channels, Vt mix (SLVT 6.1%) and hold buffers (4.53%) pass; flat timing meets setup and hold in func at SS and FF, misses hold by 2.5 ps on one shift path at SS, and 7 to 216 partition pin checks take more than their budget outside the partition; skew through the hierarchy is 106.5 ps at SS (limit 100: the event log's gated registers are last at 405.4 ps); the IR sum stays under 3% (2.79%) but the top's own drop of 2.23% is over its 2.0% budget. The scan flush runs on the final netlist (`make top-flush`). |

Rebuild from committed files: the build folder was lost with its machine, and `make part-views` and `make top-final` were run again from an empty one at commit 8f9bb30 with 8 threads. The partition reproduced its recorded figures (setup +0.8 ps, hold +18.2 / +6.0 ps, no route violation), and the top reproduced grt-10 and drt-3 (the same violation counts after each of the six iterations); the partition's full `signoff run --record` on the rebuild gave SIGNOFF PASS with the same figures (signoff-4); the top's route repair, ECO and final stages and its signoff run had not finished when these results landed (rows rebuild-1 in `runs/runs.csv`). The figures above stay those of the flow of commit a5001e9, whose stage scripts differ from the current ones only in comments and in the exit status of the two KLayout scripts.

The design is not signed off: only the partition level has passed. The RTL is not frozen: the register block (`tad_rdmux`, registered read data) and the bridge (response cycle) changed in commit a9ef459, and the register block's write-data register is loaded only by the access since commit 6ccde24; the top is now built from that RTL, and signoff's crossing check passes on it.

Known weaknesses of the flow: mutant 14 of the top (the log entry's gated clock) still survives: the contract leaves a read in the entry's write cycle open. `flow/common/stream_gds.py` and `flow/common/layout_image.py` used to exit with status 0 on their own errors (KLayout returns 0 from `sys.exit` with a message); they now print the error and exit with status 1.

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
