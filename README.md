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
commit 09cb9a8 in `runs/signoff.csv`, reproduced on three rebuilds, the last one signoff-6 of
`runs/runs.csv`, `runs/tad_part_signoff.txt`). Top figures come from run final-7, the flow of this
commit (RTL of commit 6ccde24): placement place-8, clock tree cts-17, global route grt-9 with its
repair grt-10, detailed route drt-3, route repair drt-eco-5 (slew repair judged on extracted
parasitics and then on the changed nets' new global routes, legalization of the changed cells
only, clock Vt swaps of the late gated branch, hold repair, the keep-out's M6 obstruction half a
pitch wider, 20 router iterations), Vt-swap ECO eco-7 and the final stage, with timing on the
routed database's extracted parasitics (`runs/tad_top_final7`) and the full `signoff run`
signoff-9 (`runs/tad_top_signoff.txt`). Flat figures come from `make flat-timing` on final-7 with
the partition's extracted parasitics in every copy (`runs/tad_top_flat_final7`). Runs are listed in
`runs/runs.csv`; the top's congestion and closure work is recorded in `runs/tad_top_congestion.rst`.
A dash means not measured yet.

| Target | Limit | Partition (routed) | Top | Flat |
|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 27 ps uncertainty | 889 ps | +0.8 ps slack | +3.6 ps routed (final-7, extracted; -3.5 ps before the Vt-swap ECO); signoff's slack check passes | +0.8 ps (routed, extracted; inside the partition) |
| Hold at SS and FF, 8 ps uncertainty | >= 0 | +18.2 / +6.0 ps | +20.6 / +6.0 ps routed (final-7, extracted) | +17.9 / +4.0 ps in func; +16.5 ps in shift at SS |
| Scan shift, 100 MHz | 10 ns | +6.46 ns setup at SS | signoff's shift-mode slack passes | setup +91.3 ps, hold +16.5 ps at SS in the shift mode's constraints |
| Ring clock, 200 MHz | 5 ns | n/a | met: timed in the SDC, and signoff's slack check of final-7 passes | - |
| Throughput | 4.5 GS/s per reader | 4.0 samples/cycle = 4.499 GS/s (bench) | 4.0 samples/cycle (bench) | n/a |
| Utilization | 52% | 46.0% | n/a | n/a |
| Plain channels | <= 12 um | n/a | 11.61 um (routed, `check-channels`), 39 rows each | n/a |
| Routing layers | partition M1-M5, top M1-M7 | M2-M5 used | M2-M7; drt-3 left 7 violations after six iterations, the route repair none (final-7); signoff's routing check passes | n/a |
| SLVT share of cells | <= 32% | 3.1% | 6.1% (routed, `check-vt-hold`) | n/a |
| Static IR drop | < 3% (partition 1.0%, top 2.0%) | 0.58% | 2.23% VDD, 2.21% VSS (final-7, `signoff run`); over the top's 2.0% budget | 2.79% summed at u_part_3 (`ir-sum`) |
| Insertion delay | <= 595 ps | 177 ps (partition tree) | 385.0 ps at SS (final-7, extracted) | 385.0 ps at SS (`check-hierarchy-clock`) |
| Skew through the hierarchy | <= 100 ps | 26 ps (partition) | 87.1 ps at SS (final-7; 109.9 ps before the route repair's clock Vt swaps) | 86.1 ps at SS, 67.1 ps at FF (final-7, extracted) |
| Tap spread | <= 20 ps | n/a | 1.7 ps at SS (final-7, extracted) | 1.8 ps at SS, 3.6 ps at FF (final-7, extracted) |
| Hold buffers | < 8% of cell area | 2.44% | 4.53% (3,096 buffers, routed, `check-vt-hold`) | - |
| Cells (synthesis) | 24,000 per partition, 14,000 top (estimates) | 21,935 | 27,339 (ceiling 28,000) | n/a |
| Die and core | outline to become a die-area goal | die 89.64 x 93.96 um (8,422.6 um2), core 89.64 x 92.88 um, routed | die 262.17 x 201.69 um (52,877 um2), core 4 rows in from each edge, routed | n/a |

![Routed top (final-7): the partitions' M5 pins and the top's M6 and M7 over them, the power mesh
of M7 to M9 at 5.4 um](doc/images/tad_top_routed.png)

## Status

| Level | State |
|---|---|
| `tad_part` | Routed to GDS with LEF, GDS and Liberty views per corner, each Liberty written in a session of its own from an SDC without `set_driving_cell`. `SIGNOFF PASS` (28 checks passed, none open), recorded at commit 09cb9a8 and reproduced with the same figures on three rebuilds (signoff-4 to signoff-6); signoff-6 followed the correction of the restored samples' shift-mode budget, and its rebuild gave a layout, netlist and views byte-identical to the run before. Margins are thin: setup +0.8 ps, hold +6.0 ps at FF. Utilization is 46.0%, below the 52% target: the core is larger than it needs to be. |
| `tad_top` | Routed to GDS (final-7). The full `signoff run` (signoff-9, recorded) gives `SIGNOFF PASS`: 29 checks pass, among them slack in both modes at every corner, electrical, routing, clocks, drc, lvs, ir, crossings, bench, coverage, mutants and gatesim, and none is open. The slew misses of final-3 to final-5 had one cause: `repair_design` estimates every net again from a Steiner tree of its pins, and judged the nets that run around the keep-out, the partitions and the SRAMs far too fast (158 ps estimated against 345 ps extracted at one D pin). The route repair now judges each net on the extracted parasitics (`flow/tad_top/slew.tcl`): 60 nets over 280 ps got a stronger driver of their family (46) or a repeater halfway to their slow loads (14), then the rerouted nets were judged again on their new global routes (2 more drivers). Final-6 showed why only the changed cells may move: a neighbour moved by 0.6 um, its net was routed around the whole keep-out and reached 489 ps. The router's recurring marker on net4942 was a via on the first M6 track above the keep-out's obstruction, legal for M6 but with its M5 and M7 enclosures too close; with the M6 obstruction half a pitch wider the route repair ends with no violation. |
| Flat timing and the project's own checks | Scripts written and each shown failing on a damaged input (`runs/checks.rst`). On final-7 (`runs/tad_top_flat_final7`, `runs/tad_top_final7`): keep-out, channels, Vt mix (SLVT 6.1%), hold buffers (4.53%) and the clock through the hierarchy (skew 86.1 ps, insertion 385.0 ps, tap spread 1.8 ps at SS) pass; flat timing meets setup and hold in both modes at SS and FF. Open: partition pin checks over their budgets, 7 at func SS (reset and scan inputs), 338 at FF (configuration inputs of two copies, up to 8.3 ps early) and 3 at shift SS (166 on final-5, before the restored samples' shift budget was corrected); the IR sum stays under 3% (2.79%) but the top's own drop of 2.23% is over its 2.0% budget. The scan flush passes through all 21 chains of the final netlist (`make top-flush`). |

The build of these results: the top up to detailed route (drt-3) was made at 8 threads from an empty build folder at the content of commit 66fe1c7, and no input of those stages has changed since. The partition was then rebuilt at 8 threads from synthesis after its SDC changed in the shift mode only; its layout, netlist, LEF and Liberty views came out byte-identical, so the top's earlier stages stand. Final-7's route repair, extraction, ECO and final stages ran under `make` at 8 threads; final-6's route repair ran by its `openroad` command outside make. A `make` at 8 threads from an empty folder rebuilds everything from the committed files. Pin the thread count, as `make signoff` does: every stage's stamp names it.

RTL freeze: the RTL is frozen at commit 6ccde24, the last commit that changed `rtl/`. No run since has called for an RTL change: both levels' signoff runs pass bench, coverage (limit 90%: lines and branches 100% in the partition, 99.6% and 98.8% at the top), mutants, gatesim from random starts, equivalence and crossings on it. Routed areas at the freeze: the partition's die 89.64 x 93.96 um (8,422.6 um2) and core 89.64 x 92.88 um (8,325.8 um2); the top's die 262.17 x 201.69 um (52,877.1 um2), its core 4 rows in from each edge (51,879.8 um2). The top's outline of 262.17 x 201.69 um can become the die-area goal.

Both levels are signed off by `signoff run` (`SIGNOFF PASS` at `tad_part` and at `tad_top`). Two targets of the project's own are open in `signoff/pending`: the partition pin budgets in flat timing, and the top's own IR drop against its 2.0% share of the 3% limit.

Known weaknesses of the flow: mutant 14 of the top (the log entry's gated clock) still survives: the contract leaves a read in the entry's write cycle open. The slew repair (`slew.tcl`) sets a repeater on an L-shaped path from the driver to its slow loads, on a placement row, not on the routed path, and its second pass judges the changed nets on global-route estimates, which read up to some 17% under extraction; its goals (260 and 240 ps against the 320 ps limit) carry that margin. The second pass's report (`drt_eco_slew2.rpt`) has the same header as the first, which says extracted parasitics; it reads global-route estimates. The keep-out's M6 obstruction is widened by 32 nm in the route repair, on the routed database, not in the floorplan, so the two differ on M6. The top's repairs see each copy through its extracted Liberty views, which carry the partition's own margins and not its budgets; the flat run therefore finds pins over budget although every path is met. The grid under the copies (M6 straps at 4.32 um) leaves the top's own drop at 2.23%, over its 2.0% budget.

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
