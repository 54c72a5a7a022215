# Turin-TAD

Turin-TAD is the thermal asperity (TA) and dropout (DO) erasure marker of a dual-actuator TDMR
drive SoC, in ASAP7 at 1.125 GHz. It serves four reader streams at four 10-bit samples per cycle
each. Each stream passes through a hardened reader partition (`tad_part`, one netlist placed four
times) that restores its baseline, detects TA and DO events and delays the restored samples. The
top (`tad_top`) pairs the events of each actuator's two readers, and marks the detector's LLRs
(erase or rescale) on their way to the LDPC decoder.

![Layout of the rebuilt top final-r2 (52% partition): standard cells of the top (green) and of
the four partition copies (blue), the SRAMs and regfiles (hatched), the keep-out left empty at the
south-west copy's inner corner](doc/images/tad_top_layout.png)

## Status

The commit that holds this README is a landing between runs, not a release. The test command
(`.ci/run`, `make ci`) passed from a fresh clone with an empty HOME at commit 1e9b98b (15 minutes);
the steps that it runs have not changed since.

| Level | State |
|---|---|
| `tad_part` | Rebuilt at the outline for 52% utilization (die 85.32 x 87.48 um, 7,463.8 um2, goal 7,550 um2). `SIGNOFF PASS` (signoff-11, recorded, run part-52i) at 52.6% utilization. A clean clone of commit 9c6b0a4 rebuilt it with `make signoff` at 8 threads to the same figures, `SIGNOFF PASS` with its record check passing. |
| `tad_top` | Rebuilt on the 52% partition (die 245.322 x 188.730 um, 46,300 um2, goal 48,000 um2) and routed, DRC 0. Run final-r3 (flow of commit 1a16202) passed every signoff check; its run failed only because the two pending rows for the clock pin slew of final-r2 (60.09 ps at TT, commit 9c6b0a4) matched nothing any more (57.6 ps now), and this commit removes them. Signoff has not been run again on this pending list, and flat timing was not rerun on final-r3, so **the rebuilt top is not signed off**. The last signed-off top is final-7 (signoff-9, commit dc02fdd) on the 46% partition. |

A clean clone of commit 9c6b0a4 ran `make signoff` at 8 threads (`runs/clean_9c6b0a4.txt`): the
partition gave `SIGNOFF PASS`; the top reproduced final-r2 exactly and failed on the clock pin
slew and on the record of that commit (still final-7's); flat timing failed with the same four
pins, and `make` stopped there, so the later own checks of that run did not run. This was not a
release run. Open items stand in `signoff/pending`: four partition pins over their budgets in
flat timing (`runs/tad_top_rebuild.rst`, section 5).

## Targets and results

Partition figures come from part-52i and its sign-off run signoff-11 (`runs/tad_part_signoff.txt`).
Top figures come from run final-r2 (commit 9c6b0a4) and its signoff run
(`runs/tad_top_final_r2/signoff.txt`); flat and own-check figures from the project's checks on
final-r2 (`runs/tad_top_final_r2/`). final-r3 changed only the clock pin slew (57.6 ps) and hold at
FF (+8.1 ps) in its signoff run (`runs/tad_top_final_r3/signoff.txt`).

| Target | Limit | Partition (part-52i, signoff-11) | Top (final-r2) |
|---|---|---|---|
| Core clock, setup at SS | 889 ps | +6.9 ps | +6.3 ps (flat +6.3 ps) |
| Hold at SS / FF | >= 0 | +27.6 / +6.3 ps | +28.8 / +7.3 ps (flat the same) |
| Utilization | 52% | 52.6% | n/a (80.2% of the core with the partitions) |
| Die area | goal 7,550 / 48,000 um2 | 7,463.8 um2 | 46,299.6 um2 |
| Plain channels | <= 12 um | n/a | 11.61 um |
| Static IR drop | < 3% (partition 1.0%, top 2.0%) | 0.45% | 1.32% VDD / 1.83% VSS; sum at most 2.28% (u_part_2, VSS) |
| Clock pin slew at TT | <= 60 ps | passes | 60.09 ps on final-r2 (fails); 57.6 ps on final-r3 |
| Tap spread | <= 20 ps | n/a | 0.5 ps (flat) |
| Skew through the hierarchy | <= 100 ps | n/a | 65.2 ps at SS (flat) |
| Insertion through the hierarchy | <= 595 ps | n/a | 351.4 ps at SS (flat) |
| Partition pins within budget (flat) | all | n/a | 2,828 of 2,832 at SS (4 over by 0.1 to 11.7 ps) |
| Hold buffers | < 8% of cell area | 2.48% | 7.22% |
| SLVT share | <= 32% | 2.9% | 4.9% |
| Cells (synthesis) | 24,000 per partition, 14,000 top (estimates) | 21,935 | 27,339 (top synthesis of RTL 6ccde24) |

Known weaknesses: the top's repair sessions read the partitions through a budget view that found
the four pins over budget met by at least 3.5 ps; the budget of `scan_in_i` in func assumes a
partner at the die centre, where the real one is the top's scan port over the opposite copy. The
slew repair (`flow/common/slew.tcl`) sets a repeater on an L-shaped path on a placement row and
skips constant (tie-cell) nets; its second pass at the top judges global routes, which read up to
some 17% under extraction. The budget view's output arcs carry no load dependence and an early
delay larger than the partition's, so it is not used for hold at the registers that partition
outputs feed. Mutant 14 of the top (the log entry's gated clock) was caught by the bench's `queue` run
in final-r2's sign-off run.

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
