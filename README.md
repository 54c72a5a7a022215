# Turin-TAD

Turin-TAD is the thermal asperity (TA) and dropout (DO) erasure marker of a dual-actuator TDMR
drive SoC, in ASAP7 at 1.125 GHz. It serves four reader streams at four 10-bit samples per cycle
each. Each stream passes through a hardened reader partition (`tad_part`, one netlist placed four
times) that restores its baseline, detects TA and DO events and delays the restored samples. The
top (`tad_top`) pairs the events of each actuator's two readers, and marks the detector's LLRs
(erase or rescale) on their way to the LDPC decoder.

![Layout of Release 1.0 (run clean-9a7cc83): standard cells of the top (green) and of the four
partition copies (blue), the SRAMs and regfiles (hatched), the keep-out left empty at the
south-west copy's inner corner](doc/images/tad_top_layout.png)

## Status

| Level | State |
|---|---|
| `tad_part` | `SIGNOFF PASS` in Release 1.0 and in its `--release` run; closed. |
| `tad_top` | `SIGNOFF PASS` in Release 1.0 and in its `--release` run. One of the project's own targets is open there: flat timing finds 4 of 2,832 partition pin checks over budget at SS, by 0.9 to 11.7 ps (`signoff/pending` of commit 9a7cc83). The budgets and the repair were changed after the release (below); the top built with them left one router marker, which fails signoff, so the current flow is not signed off at the top. |

Release 1.0 is signed off by `signoff` at both levels; it does not meet every target of the
specification, since the flat pin budgets are open. The commit that holds this README is a landing
after the release, not a release.

## Release 1.0

Release 1.0 is commit 9a7cc83, run clean-9a7cc83: a clean clone at that commit, `make signoff
NUM_THREADS=8` (2026-12-24, 02:51 to 05:48 UTC), then `make -k checks NUM_THREADS=8`, then
`signoff run signoff/NAME.toml --release` at both levels. The run's verdict lines are in
`runs/clean_9a7cc83.txt`, its flat timing and own checks in `runs/release_1.0_flat/`, and the
integration figures in `runs/release_1.0_integration.txt`.

| Check | Result |
|---|---|
| `signoff run --release`, `tad_part` | `SIGNOFF PASS` (28 passed) |
| `signoff run --release`, `tad_top` | `SIGNOFF PASS` (29 passed) |
| `make signoff`: both levels' sign-off, scan flush (4 and 21 chains), X-check | pass |
| Flat timing (`make flat-timing`) | **fail**: setup and hold met everywhere; 4 partition pin checks over budget at SS in each mode |
| Clock through the hierarchy, keep-out, channels, Vt mix and hold buffers, IR sum, port budgets | pass |
| `make handoff HANDOFF_RUN=clean-9a7cc83`, after `make signoff` in the same clone | 11 views of each level with their manifests (`runs/release_1.0_handoff.txt`) |

Every figure of the following table comes from that run: the partition's from its sign-off,
the top's from its sign-off, flat timing and own checks.

| Target | Limit | `tad_part` | `tad_top` |
|---|---|---|---|
| Core clock, setup at SS | 889 ps | +6.9 ps | +6.3 ps (flat +6.3 ps) |
| Hold at SS / FF | >= 0 | +27.6 / +6.3 ps | +28.8 / +8.1 ps (flat the same) |
| Utilization | 52% | 52.6% | n/a (80.2% of the core with the partitions) |
| Die area | goal 7,550 / 48,000 um2 | 7,463.8 um2 | 46,299.6 um2 (245.322 x 188.730 um) |
| Plain channels | <= 12 um | n/a | 11.61 um |
| Static IR drop | < 3% (partition 1.0%, top 2.0%) | 0.45% | 1.32% VDD / 1.83% VSS; sum at most 2.28% |
| Clock pin slew at TT | <= 60 ps | passes | 57.6 ps |
| Tap spread | <= 20 ps | n/a | 0.5 ps (flat) |
| Skew through the hierarchy | <= 100 ps | n/a | 65.2 ps at SS (flat) |
| Insertion through the hierarchy | <= 595 ps | n/a | 351.3 ps at SS (flat) |
| Partition pins within budget (flat) | all | n/a | **2,828 of 2,832** at SS (below) |
| Hold buffers | < 8% of cell area | 2.48% | 7.22% |
| SLVT share | <= 32% | 2.9% | 4.9% |
| DRC, router markers, LVS | clean | 0, 0, clean | 0, 0, clean |
| Cells (synthesis) | 24,000 per partition, 14,000 top (estimates) | 21,935 | 27,339 |

The four pins over budget are `scan_in_i[2]` of `u_part_2` and `u_part_3` (11.7 and 3.1 ps in
func, 9.5 and 0.9 ps in shift) and `rst_ni` of the same copies (1.9 and 2.2 ps), each with some
390 ps of slack inside the partition. Every timing path of the flat run is met.

## Since Release 1.0

| Commit | Change | Run and result |
|---|---|---|
| e12e31b | The scan inputs' budgets re-derived from their real partner, the top's scan port, over a wire that crosses a copy unbuffered (1.8 ps/um measured): 350 ps in func, 3250 ps in shift (Turin-TAD Reader Partition Budgets, section 1.2). The budget view's setup arcs carry a 5 ps guard for the reset pins. | clean-e12e31b (clean clone, `make signoff` at 8 threads): the partition's placement and routing equal Release 1.0's, `SIGNOFF PASS`. The top failed signoff on one router marker (M2 spacing to the keep-out's routing obstruction) and on its record (excepted endpoints, wire length 2.0% over Release 1.0's); stopped during the top's flush (`runs/clean_e12e31b.txt`). |
| 547c51e | The route repair sent the nets that markers name round again, up to three rounds. | Run final-r4 (the route repair onward at 547c51e on clean-e12e31b's build, no clean run): the rounds left 1, 2 and 3 markers; the marker net runs north along the keep-out halo's east edge, and the router lays it there each time. final-r4 was stopped in the third round's routing. |
| d2efc90 | The rounds taken out again: the flow is e12e31b's, whose clean run is clean-e12e31b. | none of its own |

Flat timing of clean-e12e31b's top (`make flat-timing` in its clone, `runs/clean_e12e31b_flat/`)
found the scan inputs and the resets within their budgets (least spare 66.8 and 0.9 ps), but five
other pin checks over: `u_part_3/cfg_i[4]` by 3.2 ps (setup at SS) and `evt_o[0]`, `[4]`, `[5]`
and `[6]` of `u_part_1` by up to 5.0 ps (hold at FF, against the outputs' minimum budget of 0 ps,
which the top's repair does not see: the budget view is not used for hold at the registers that
partition outputs feed). Every timing path of that run is met (setup +3.0 ps, hold +8.0 ps at FF).

The current flow therefore does not pass signoff at the top: clean-e12e31b's one router marker
is open, and its cause (the net's route along the halo's east edge, where the rows begin 2 nm from
the obstruction) lies in the floorplan or placement and needs a run of its own. Its setup margin at
the top (+3.0 ps) is also below the +3.6 ps of commit dc02fdd. Release 1.0 stays the signed-off
block.

The test command (`.ci/run`, `make ci`) passed from a fresh clone with an empty HOME at commit
ac1b1e8 in 563 s (and at e12e31b in 1,058 s, beside two builds); the steps that it runs have not
changed since.

Known weaknesses: the slew repair (`flow/common/slew.tcl`) sets a repeater on an L-shaped path on a
placement row and skips constant (tie-cell) nets; its second pass at the top judges global routes,
which read up to some 17% under extraction. The budget view's output arcs carry no load dependence
and an early delay larger than the partition's, so it is not used for hold at the registers that
partition outputs feed. The figures that rest on the SRAMs' and register files' typical-only
models are estimates (Turin-TAD Integration Notes, section 10).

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
