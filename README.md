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
| `tad_part` | `SIGNOFF PASS` in run clean-9df9f8e's `make signoff` and in its `--release` run; closed. |
| `tad_top` | `SIGNOFF PASS` in run clean-9df9f8e's `make signoff` and in its `--release` run; closed. |

Release 1.1 meets every target of the specification and every check of the project at both
levels and flat; `signoff/pending` is empty. The commit that holds this README is a landing after
run clean-9df9f8e (documents and run records, no design or flow file).

## Release 1.1

Release 1.1 is the design of commit 69ef7ec, first built in run clean-69ef7ec (a clean clone,
`make signoff NUM_THREADS=8`, 2026-12-24, 12:24 to 16:47 UTC; the top was then recorded at commit
1e8c849 and `signoff run --release` passed at both levels). Its run of record is clean-9df9f8e: a
clean clone of commit 9df9f8e, `make signoff NUM_THREADS=8` (2026-12-24, 18:12 to 22:40 UTC),
then `signoff run signoff/NAME.toml --release` at both levels on the same build. Commit 9df9f8e
differs from 69ef7ec in the final stages' reports only (they read the SDC after the extracted
parasitics, as sign-off does); the run's routed databases, final DEFs and netlists are byte for
byte those of clean-69ef7ec, and its `make signoff` passed at both levels without any later step.
The run's verdict lines are in `runs/clean_9df9f8e.txt`; the flat timing and own-check excerpts
in `runs/clean_69ef7ec_flat/` and the integration figures in `runs/release_1.1_integration.txt`
are clean-69ef7ec's, which this run's checks repeated (`runs/tad_top_rebuild.rst`, section 11).

| Check | Result |
|---|---|
| `make signoff`: `tad_part` sign-off | `SIGNOFF PASS` (28 passed) |
| `make signoff`: `tad_top` sign-off | `SIGNOFF PASS` (29 passed) |
| `make signoff`: scan flush (4 and 21 chains), X-check at both levels | pass |
| `signoff run --release`, `tad_part` / `tad_top` | `SIGNOFF PASS` (28 passed) / `SIGNOFF PASS` (29 passed) |
| Flat timing (`make flat-timing`) | pass: no partition pin over its budget in either mode at SS or FF |
| Clock through the hierarchy, keep-out, channels, Vt mix and hold buffers, IR sum, port budgets | pass |
| `make handoff HANDOFF_RUN=clean-69ef7ec`, after `make signoff` in clean-69ef7ec's clone | 11 views of each level with their manifests (`runs/release_1.1_handoff.txt`) |

Every figure of the following table comes from run clean-9df9f8e, equal to clean-69ef7ec's: the
partition's and the top's from their sign-off, the flat figures from flat timing and the own
checks.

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

Known weaknesses: the flow's repair and ECO stages read the SDC before their parasitics, so their
port delays stand against another reference register (the one nearest the mean clock arrival,
chosen when the SDC is read) than sign-off's. Their port-path slacks are then off by a few ps:
the top's ECO read hold at FF +2.7 ps on `scan_in_i[19]` where sign-off's worst is +7.8 ps, and the
partition's route repair left its port hold at +6.3 ps against a 12 ps margin. Reading the SPEF
first gave +9.0 ps at the partition and two hold swaps in place of 27 at the top, in experiments
on clean-69ef7ec's databases that are not part of the flow (`runs/tad_top_rebuild.rst`, section
11); the change needs a clean run of both levels. The final stages' reports already read the SDC
after the SPEF (commit 9df9f8e) and give sign-off's worst slacks (the partition's hold at FF
within 0.4 ps). The slew repair (`flow/common/slew.tcl`) sets a repeater on an L-shaped path on a
placement row and skips constant (tie-cell) nets; its second pass at the top judges global routes, which read up to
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

The test command (`.ci/run`, `make ci`) passed from a fresh clone of commit af872d9 with an empty
HOME in 804 s (8 passed, 0 failed); from a fresh clone of 9df9f8e, beside run clean-9df9f8e, in
755 s.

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
