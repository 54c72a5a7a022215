# Turin-TAD

Turin-TAD is the thermal asperity (TA) and dropout (DO) erasure marker of a dual-actuator TDMR
drive SoC, in ASAP7 at 1.125 GHz. It serves four reader streams at four 10-bit samples per cycle
each. Each stream passes through a hardened reader partition (`tad_part`, one netlist placed four
times) that restores its baseline, detects TA and DO events and delays the restored samples. The
top (`tad_top`) pairs the events of each actuator's two readers, and marks the detector's LLRs
(erase or rescale) on their way to the LDPC decoder.

![Layout of the signed-off top final-7 (46% partition): standard cells of the top (green) and of
the four partition copies (blue), the SRAMs and regfiles (hatched), the keep-out left empty at the
south-west copy's inner corner](doc/images/tad_top_layout.png)

## Status

The commit that holds this README is a landing between runs, not a release. The test command
(`.ci/run`, `make ci`) passed from a fresh clone with an empty HOME at commit 1e9b98b (15 minutes).

| Level | State |
|---|---|
| `tad_part` | Rebuilt at the outline for 52% utilization (die 85.32 x 87.48 um, 7,463.8 um2, goal 7,550 um2). `SIGNOFF PASS` (signoff-11, recorded, run part-52i of this commit's flow) at 52.6% utilization, within the project's 52% +- 1 (`runs/tad_part_shrink.rst`). |
| `tad_top` | The flow of this commit rebuilds the top on the 52% partition (die 245.322 x 188.730 um, 46,300 um2, goal 48,000 um2). Its run grt-r1 reached the repair after global routing only: the H-tree follows its planned route guides (tap spread 0.7 ps), and 646 overflows remain at the west channel's mouth beside the keep-out (383 in the probe grt-p3), with 137.2 ps of skew through the hierarchy (`runs/tad_top_rebuild.rst`). It is not routed and not signed off. The last signed-off top is final-7 (signoff-9, commit dc02fdd), built on the 46% partition. |

Open items are listed in `signoff/pending` with their reasons: the top rebuild, and flat timing
and the IR sum of the rebuilt top (not run).

## Targets and results

Partition figures come from part-52i and its sign-off run signoff-11 (`runs/tad_part_signoff.txt`).
Top figures come from grt-r1, this flow's run in `build/tad_top`, on the estimates after the
repair that follows global routing (`runs/tad_top_rebuild.rst`), where a figure exists; final-7's signed-off figures are in
`runs/tad_top_signoff.txt` and `runs/tad_top_final7`. Flat figures are not measured on the rebuilt
top.

| Target | Limit | Partition (part-52i, signoff-11) | Top (grt-r1) |
|---|---|---|---|
| Core clock, setup at SS | 889 ps | +6.9 ps | -63.3 ps (global-route estimates) |
| Hold at SS / FF | >= 0 | +27.6 / +6.3 ps | -28.0 ps at FF (global-route estimates) |
| Utilization | 52% | 52.6% | n/a |
| Die area | goal 7,550 / 48,000 um2 | 7,463.8 um2 | 46,300 um2 |
| Plain channels | <= 12 um | n/a | 11.61 um (floorplan) |
| Static IR drop | < 3% (partition 1.0%, top 2.0%) | 0.45% | 1.35% VDD / 1.75% VSS, exploratory (`scripts/ir_explore.tcl`) |
| Tap spread | <= 20 ps | n/a | 0.7 ps (global-route estimates, from the saved guides) |
| Skew through the hierarchy | <= 100 ps | n/a | 137.2 ps (global-route estimates) |
| Hold buffers | < 8% of cell area | 2.48% | 5.72% (tree stage) |
| SLVT share | <= 32% | 2.9% | not measured |
| Cells (synthesis) | 24,000 per partition, 14,000 top (estimates) | 21,935 | 27,339 (`build/tad_top/reports/synth_cells.txt`, top synthesis of RTL 6ccde24) |

Known weaknesses: the top's repair session after global routing reports the H-tree's taps from
its in-memory routes, which its incremental routes may move off the planned guides (grt-r1 read a
spread of 8.5 ps there and 0.7 ps from the saved guides). The slew repair (`flow/common/slew.tcl`) sets a repeater on an L-shaped path
on a placement row and skips constant (tie-cell) nets; its second pass at the top judges global
routes, which read up to some 17% under extraction. The budget view's output arcs carry no load
dependence and an early delay larger than the partition's, so it is not used for hold at the
registers that partition outputs feed. The LLR SRAMs stand at the band's north end; the
comparison with the south end reached the tree stage only (Turin-TAD Implementation Plan,
section 2.2.2). Mutant 14 of the top is now killed by the bench's `queue` run; the sign-off
mutant run has not been repeated since.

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
| `make handoff HANDOFF_RUN=NAME` | Hand-off views of both levels (GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode) with a manifest, from the signed-off databases. |
| `make check-budgets` | Partition port budgets against the top's distances in all four copies, and the minimum input budgets against the partition's hold arcs. |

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
