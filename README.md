# Turin-TAD

Turin-TAD is the thermal asperity (TA) and dropout (DO) erasure marker of a dual-actuator TDMR
drive SoC, in ASAP7 at 1.125 GHz. It serves four reader streams at four 10-bit samples per cycle
each. Each stream passes through a hardened reader partition (`tad_part`, one netlist placed four
times) that restores its baseline, detects TA and DO events and delays the restored samples. The
top (`tad_top`) pairs the events of each actuator's two readers, and marks the detector's LLRs
(erase or rescale) on their way to the LDPC decoder.

![Layout of Release 1.1 (run clean-69ef7ec): standard cells of the top (green) and of the four
partition copies (blue), the SRAMs and regfiles (hatched), the keep-out left empty at the
south-west copy's inner corner](doc/images/tad_top_layout.png)

## Status

| Level | State |
|---|---|
| `tad_part` | `SIGNOFF PASS` in Release 1.1 and in its `--release` run; closed. |
| `tad_top` | `SIGNOFF PASS` in the `--release` run of Release 1.1; closed. In the run's `make signoff` the top failed only on two pending rows of the run before, which nothing failed under any more, and on Release 1.0's record; both were then brought up to date (below). |

Release 1.1 meets every target of the specification and every check of the project at both
levels and flat; `signoff/pending` is empty. The commit that holds this README is a landing after
the release (documents and run records, no design or flow file), not the release commit itself.

## Release 1.1

Release 1.1 is commit 69ef7ec, run clean-69ef7ec: a clean clone at that commit, `make signoff
NUM_THREADS=8` (2026-12-24, 12:24 to 16:47 UTC), then `signoff run signoff/tad_top.toml --record`
(the top's record was Release 1.0's), and `signoff run signoff/NAME.toml --release` at both levels
on the same build at commit 1e8c849 (the release commit with the new record and an empty pending
list; its design and flow files are those of 69ef7ec). The run's verdict lines are in `runs/clean_69ef7ec.txt`, its flat timing and
own checks in `runs/clean_69ef7ec_flat/`, the integration figures in
`runs/release_1.1_integration.txt`.

| Check | Result |
|---|---|
| `signoff run --release`, `tad_part` | `SIGNOFF PASS` (28 passed) |
| `signoff run --release`, `tad_top` | `SIGNOFF PASS` (29 passed) |
| `make signoff`: partition sign-off, scan flush (4 and 21 chains), X-check | pass |
| `make signoff`: the top's sign-off | `SIGNOFF FAIL` on two stale pending rows (the router marker and wire length of the run before, now gone) and on the record (Release 1.0's excepted endpoints); the top was then recorded and the rows removed |
| Flat timing (`make flat-timing`) | pass: no partition pin over its budget in either mode at SS or FF |
| Clock through the hierarchy, keep-out, channels, Vt mix and hold buffers, IR sum, port budgets | pass |
| `make handoff HANDOFF_RUN=clean-69ef7ec`, after `make signoff` in the same clone | 11 views of each level with their manifests (`runs/release_1.1_handoff.txt`) |

Every figure of the following table comes from that run: the partition's and the top's from their
sign-off, the flat figures from flat timing and the own checks.

| Target | Limit | `tad_part` | `tad_top` |
|---|---|---|---|
| Core clock, setup at SS | 889 ps | +6.9 ps | +9.8 ps (flat +6.9 ps, a partition path) |
| Hold at SS / FF | >= 0 | +27.6 / +6.3 ps | +26.7 / +7.8 ps (flat the same) |
| Utilization | 52% | 52.6% | n/a (80.2% of the core with the partitions) |
| Die area | goal 7,550 / 48,000 um2 | 7,463.8 um2 | 46,299.6 um2 (245.322 x 188.730 um) |
| Plain channels | <= 12 um | n/a | 11.61 um |
| Static IR drop | < 3% (partition 1.0%, top 2.0%) | 0.45% | 1.32% VDD / 1.83% VSS; sum at most 2.28% |
| Clock pin slew at TT | <= 60 ps | 19.5 ps | 55.1 ps |
| Tap spread | <= 20 ps | n/a | 1.3 ps (flat) |
| Skew through the hierarchy | <= 100 ps | n/a | 90.1 ps at SS (flat) |
| Insertion through the hierarchy | <= 595 ps | n/a | 380.8 ps at SS (flat) |
| Partition pins within budget (flat) | all | n/a | 2,832 of 2,832 at SS; least spare 23.9 ps |
| Hold buffers | < 8% of cell area | 2.48% | 7.01% |
| SLVT share | <= 32% | 2.9% | 5.1% |
| DRC, router markers, LVS | clean | 0, 0, clean | 0, 0, clean |
| Cells (synthesis) | 24,000 per partition, 14,000 top (estimates) | 21,935 | 27,339 |

The partition of Release 1.1 is that of Release 1.0: its netlist and figures are the same. The
top changed from Release 1.0 in its budget view, its scan-input budgets, its outputs' minimum
budgets, the keep-out halo's M3 and M5 edges and its ECO targets (commits e12e31b to 69ef7ec,
`runs/tad_top_rebuild.rst`, section 10).

Known weaknesses: the flow's own final timing report reads the top's hold at FF as +5.6 ps, on
`llr_in_i[27]` to `gen_act[1].u_llrbuf.first_q[3]`, where signoff and flat timing read +7.8 ps on
another path; the difference between the two analyses of that port path was not examined. The
slew repair (`flow/common/slew.tcl`) sets a repeater on an L-shaped path on a placement row and
skips constant (tie-cell) nets; its second pass at the top judges global routes, which read up to
some 17% under extraction. The figures that rest on the SRAMs' and register files' typical-only
models are estimates (Turin-TAD Integration Notes, section 10).

## Release 1.0

Release 1.0 is commit 9a7cc83, run clean-9a7cc83 (2026-12-24, 02:51 to 05:48 UTC): `SIGNOFF
PASS` at both levels in `make signoff` and in `signoff run --release`, setup +6.3 ps and hold
+8.1 ps at FF at the top, but flat timing found 4 of 2,832 partition pin checks over budget at SS
(`scan_in_i[2]` and `rst_ni` of `u_part_2` and `u_part_3`, by 0.9 to 11.7 ps), so it did not meet
every target of the specification. Its verdicts are in `runs/clean_9a7cc83.txt`, its flat timing
and own checks in `runs/release_1.0_flat/`, its integration figures in
`runs/release_1.0_integration.txt` and its hand-off views in `runs/release_1.0_handoff.txt`.

The test command (`.ci/run`, `make ci`) passed from a fresh clone of commit a0477e4 with an empty
HOME in 597 s (8 passed, 0 failed), beside the hand-off run.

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
