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
Partition figures come from the signed-off partition (`make part-signoff`; the recorded run of
commit 09cb9a8 in `runs/signoff.csv`, reproduced on two rebuilds from an empty build folder, the
last one signoff-5 in `runs/runs.csv`). Top figures come from run final-5, the flow of this commit
(RTL of commit 6ccde24): placement place-8, clock tree cts-17, global route grt-9 with its repair
grt-10, detailed route drt-3, route repair drt-eco-3 (slew repair with the larger scan flops
freed, clock Vt swaps of the late gated branch, hold repair, 20 router iterations), Vt-swap ECO
eco-5 and the final stage, with timing on the routed database's extracted parasitics
(`runs/tad_top_final5`) and the full `signoff run` signoff-6 (`runs/tad_top_signoff.txt`). Run
final-4 (`runs/tad_top_final4`) differs only in a 15% slew margin of the route repair. Flat
figures come from `make flat-timing` on final-5 with the partition's extracted parasitics in every
copy (`runs/tad_top_flat_final5`). Runs are listed in `runs/runs.csv`; the top's congestion and
closure work is recorded in `runs/tad_top_congestion.rst`. A dash means not measured yet.

| Target | Limit | Partition (routed) | Top | Flat |
|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 27 ps uncertainty | 889 ps | +0.8 ps slack | +12.2 ps routed (final-5, extracted; -24.6 ps before the Vt-swap ECO); signoff's slack check passes | +0.8 ps (routed, extracted; inside the partition) |
| Hold at SS and FF, 8 ps uncertainty | >= 0 | +18.2 / +6.0 ps | +20.2 / +6.0 ps routed (final-5, extracted) | +15.5 / +4.0 ps in func; +13.7 ps in shift at SS |
| Scan shift, 100 MHz | 10 ns | +6.46 ns setup at SS | signoff's shift-mode slack passes | setup +89.6 ps, hold +13.7 ps at SS in the shift mode's constraints |
| Ring clock, 200 MHz | 5 ns | n/a | met: timed in the SDC, and signoff's slack check of final-5 passes | - |
| Throughput | 4.5 GS/s per reader | 4.0 samples/cycle = 4.499 GS/s (bench) | 4.0 samples/cycle (bench) | n/a |
| Utilization | 52% | 46.0% | n/a | n/a |
| Plain channels | <= 12 um | n/a | 11.61 um (routed, `check-channels`), 39 rows each | n/a |
| Routing layers | partition M1-M5, top M1-M7 | M2-M5 used | M2-M7; drt-3 left 7 violations after six iterations, the route repair 2 (an M5 wire against the keep-out's routing obstruction, and an M3 spacing to VSS) | n/a |
| SLVT share of cells | <= 32% | 3.1% | 6.1% (routed, `check-vt-hold`) | n/a |
| Static IR drop | < 3% (partition 1.0%, top 2.0%) | 0.58% | 2.23% VDD, 2.21% VSS (final-5, `signoff run`); over the top's 2.0% budget | 2.79% summed at u_part_3 (`ir-sum`) |
| Insertion delay | <= 595 ps | 177 ps (partition tree) | 387.7 ps at SS (final-5, extracted) | 387.7 ps at SS (`check-hierarchy-clock`) |
| Skew through the hierarchy | <= 100 ps | 26 ps (partition) | 92.3 ps at SS (final-5; 109.9 ps before the route repair's clock Vt swaps) | 88.9 ps at SS, 69.3 ps at FF (final-5, extracted) |
| Tap spread | <= 20 ps | n/a | 4.1 ps at SS (final-5, extracted) | 4.2 ps at SS, 5.0 ps at FF (final-5, extracted) |
| Hold buffers | < 8% of cell area | 2.44% | 4.53% (3,095 buffers, routed, `check-vt-hold`) | - |
| Cells (synthesis) | 24,000 per partition, 14,000 top (estimates) | 21,935 | 27,339 (ceiling 28,000) | n/a |
| Die and core | outline to become a die-area goal | die 89.64 x 93.96 um (8,422.6 um2), core 89.64 x 92.88 um, routed | die 262.17 x 201.69 um (52,877 um2), core 4 rows in from each edge, routed | n/a |

![Routed top (final-5): the partitions' M5 pins and the top's M6 and M7 over them, the power mesh
of M7 to M9 at 5.4 um](doc/images/tad_top_routed.png)

## Status

| Level | State |
|---|---|
| `tad_part` | Routed to GDS with LEF, GDS and Liberty views per corner, each Liberty written in a session of its own from an SDC without `set_driving_cell`. `SIGNOFF PASS` (28 checks passed, none open), recorded at commit 09cb9a8 and reproduced with the same figures on two rebuilds from an empty build folder (signoff-4 and signoff-5). Margins are thin: setup +0.8 ps, hold +6.0 ps at FF. Utilization is 46.0%, below the 52% target: the core is larger than it needs to be. |
| `tad_top` | Routed to GDS (final-5). The full `signoff run` (signoff-6) gives `SIGNOFF OPEN`: 27 checks pass, among them slack in both modes at every corner, clocks, drc, lvs, ir, crossings, bench, coverage, mutants and gatesim; two are open in `signoff/pending`. electrical: 24 pins over the 320 ps slew limit at SS (2 at TT, 1 at FF), worst 387 ps at a repeater input whose net crosses the keep-out, the rest 320.5 to 346 ps. routing: two markers, an M5 wire of net4942 within spacing of the keep-out's routing obstruction and an M3 spacing between VSS and net437. The 40 slew misses of final-3 (worst 536 ps) were SDFHx1 scan flops that the platform's dont_use list kept from being upsized; the route repair now frees SDFHx2-4. A 15% slew margin (final-4) made it worse: its repeaters were legalized at the keep-out halo's edge, up to 65 um from their loads, and 47 pins failed (worst 674 ps). |
| Flat timing and the project's own checks | Scripts written and each shown failing on a damaged input (`runs/checks.rst`). On final-5 (`runs/tad_top_flat_final5`, `runs/tad_top_final5`): keep-out, channels, Vt mix (SLVT 6.1%), hold buffers (4.53%) and the clock through the hierarchy (skew 88.9 ps, insertion 387.7 ps, tap spread 4.2 ps at SS) pass; flat timing meets setup and hold in both modes at SS and FF; 7 to 216 partition pin checks take more than their budget outside the partition; the IR sum stays under 3% (2.79%) but the top's own drop of 2.23% is over its 2.0% budget. The scan flush passes through all 21 chains of the final netlist (`make top-flush`, `runs/tad_top_final5/scan_flush.txt`). |

The build of these results began from an empty build folder at commit 66fe1c7 with 8 threads; the partition and the top up to detailed route reproduced their earlier figures (drt-3: 7 violations). A `make` of the flush, check and picture targets with 4 threads then rebuilt the partition's stages up to its clock tree, since every stage's stamp names its thread count; the partition's routed database, views and signoff that the top uses were not touched, and final-5's route repair, ECO and final stages were run by their `openroad` commands outside make. A `make` at 8 threads from an empty folder rebuilds them all from the committed files. Pin the thread count, as `make signoff` does.

RTL freeze: the RTL is frozen at commit 6ccde24, the last commit that changed `rtl/`. No run since has called for an RTL change: both levels' signoff runs pass bench, coverage (limit 90%: lines and branches 100% in the partition, 99.6% and 98.8% at the top), mutants, gatesim from random starts, equivalence and crossings on it. Routed areas at the freeze: the partition's die 89.64 x 93.96 um (8,422.6 um2) and core 89.64 x 92.88 um (8,325.8 um2); the top's die 262.17 x 201.69 um (52,877.1 um2), its core 4 rows in from each edge (51,879.8 um2). The top's outline of 262.17 x 201.69 um can become the die-area goal.

The design is not signed off: only the partition level has passed.

Known weaknesses of the flow: mutant 14 of the top (the log entry's gated clock) still survives: the contract leaves a read in the entry's write cycle open. The route repair's `repair_design` places repeaters without regard to the keep-out's placement blockage, and legalization can then move them far from their loads (final-4); without a margin, pins just over the limit stay (final-5). The keep-out's routing obstruction on M1 to M7 covers the halo exactly, so the router's spacing to it, not the 3 um rule itself, leaves the net4942 marker.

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
