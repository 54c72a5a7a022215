# Turin-TAD

Turin-TAD is the thermal asperity (TA) and dropout (DO) erasure marker of a dual-actuator TDMR
drive SoC, in ASAP7 at 1.125 GHz. It serves four reader streams at four 10-bit samples per cycle
each. Each stream passes through a hardened reader partition (`tad_part`, one netlist placed four
times) that restores its baseline, detects TA and DO events and delays the restored samples. The
top (`tad_top`) pairs the events of each actuator's two readers, and marks the detector's LLRs
(erase or rescale) on their way to the LDPC decoder.

![Layout of Release 1.2 (run build-ed4f8dc): standard cells of the top (green) and of the four
partition copies (blue), the SRAMs and regfiles (hatched), the keep-out left empty at the
south-west copy's inner corner](doc/images/tad_top_layout.png)

## Status

| Level | State |
|---|---|
| `tad_part` | `SIGNOFF PASS` in run clean-657c7ec's `make signoff` and `--release` run, as in run build-ed4f8dc's; closed. |
| `tad_top` | `SIGNOFF PASS` in run clean-657c7ec's `make signoff` and `--release` run, as in run build-ed4f8dc's; closed. |

Release 1.2 meets every target of the specification and every check of the project at both
levels and flat; `signoff/pending` is empty. What is not met or not run is listed under Release
1.2's known weaknesses. The commit that holds this README is a landing after run clean-657c7ec
(documents and run records after commit 657c7ec; no design or flow file after commit 5a26c87).

## Release 1.2

Release 1.2 is the design of commit c06406f (RTL repairs) laid out with the flow of commit
ed4f8dc (the top's route repair). It differs from Release 1.1 in the RTL of the top and in
simulation-only code of the partition:

| Change | Where |
|---|---|
| The reset synchronizers' output stage clears asynchronously on `rst_ni`, so each domain is in reset from the fall of `rst_ni` whether or not its clock runs; a late `clk_i` no longer lets the pair units take the partitions' unreset event flags as onsets. | `prim_rst_sync` |
| The register bridge's request flag clears asynchronously with the ring domain's reset, so the core performs no access from the ring side's state before its reset when `clk_ring_i` is late. | `tad_bridge` |
| The smallest covering scale is selected from the scales that the registered order was computed from, so that a beat that leaves after a `SCALE` write takes the smallest scale from before or from after the write. A `SCALE` write now reaches the LLRs from *A* + 6 to *A* + 9 (Interface Definition, section 3.5). | `tad_pair` |
| The assertions of every unit with a clock gate judge nothing from a scan shift until reset has acted. | all units with a clock gate |

Each repair has a bench test that fails on the RTL of commit c5850f8 and passes now (testplan
TP-59 to TP-62, in the `resets`, `windows` and `review` runs). The partition's synthesis netlist
is byte for byte Release 1.1's, and so are its final netlist and abstract (hand-off manifests);
its sign-off figures equal Release 1.1's. The top was laid out
again from synthesis. Its route repair stopped on a router error (DRT-1231) on a net that no
repair had touched; the stage now routes that net again from its global route
(`runs/tad_top_rebuild.rst`, section 12). No ECO script or patch lies outside the flow: the route
repair and the timing ECO (`flow/tad_top/drt_eco.tcl`, `flow/tad_top/eco.tcl`) are stages that
every build runs.

The top bench gained two phases in its `dr01` run after the release (testplan TP-63): pairing
is decided by the whole distance of two onsets, not by its low ten bits, and only against valid
queue entries. The run fails on copies of the RTL with one of four faults in `tad_pair`'s
pair-live term (`python3 scripts/rtl_fault_bench.py`, record in `runs/pair_live_faults.txt`).
Two further variants of that term pass every top bench run: leaving out `valid` changes no
output, and leaving out `~log_pop` is the untested case TP-64. No design or flow file changed for
this.

Run build-ed4f8dc is the build in which this release was made: a build folder that began empty on
2026-12-25 at 06:58 UTC, each stage run by `make NUM_THREADS=8` when the content of its inputs
changed (the partition's stages at commit c5850f8, whose partition inputs are those of ed4f8dc;
the top's stages to the route at c06406f, its route repair, ECO and final stage at ed4f8dc). It is
not a clean clone's run. The top's figures were recorded from it (`signoff run --record`, commit
5a26c87); then `make signoff NUM_THREADS=8` at commit 5a26c87 ran only sign-off and the checks and
passed at both levels. Its verdict lines are in `runs/build_ed4f8dc.txt`, its flat timing and own
checks in `runs/build_ed4f8dc_flat/`.

| Check | Result |
|---|---|
| `make signoff`: `tad_part` sign-off | `SIGNOFF PASS` (29 passed) |
| `make signoff`: `tad_top` sign-off | `SIGNOFF PASS` (30 passed) |
| `make signoff`: scan flush (4 and 21 chains), X-check at both levels | pass |
| `signoff run --release`, `tad_part` | `SIGNOFF PASS` (29 passed) |
| `signoff run --release`, `tad_top` | `SIGNOFF PASS` (30 passed) |
| Flat timing (`make flat-timing`) | pass: no partition pin over its budget in either mode at SS or FF |
| Clock through the hierarchy, keep-out, channels, Vt mix and hold buffers, IR sum, port budgets | pass |
| `make handoff HANDOFF_RUN=build-ed4f8dc`, after `make signoff` on the same build | 11 views of each level with their manifests (`runs/release_1.2_handoff.txt`) |

Run clean-657c7ec is a clean clone of commit 657c7ec (Release 1.2's design and flow with the
top bench of TP-63) through `make signoff NUM_THREADS=8` in a build folder that began empty
(2026-12-26, 08:13 to 10:10 UTC), then `signoff run --release` at both levels. Both levels passed
in both. Its sign-off figures equal the recorded ones at the precision that sign-off prints, and
its top route repair, ECO and final-stage lines, flat timing excerpts, hierarchy clock figures and
own checks' lines are those of run build-ed4f8dc. Both final netlists hash as Release 1.2's
hand-off views; both GDS files differ from their views in their bytes (not compared further). Its
verdict lines are in `runs/clean_657c7ec.txt`.

Every figure of the following table comes from run build-ed4f8dc: the partition's and the top's
from their sign-off, the flat figures from flat timing and the own checks.

| Target | Limit | `tad_part` | `tad_top` |
|---|---|---|---|
| Core clock, setup at SS | 889 ps | +6.9 ps | +8.6 ps (flat +6.9 ps, a partition path) |
| Hold at SS / FF | >= 0 | +27.6 / +6.3 ps | +26.4 / +8.1 ps (flat the same) |
| Utilization | 52% | 52.6% | n/a (80.0% of the core with the partitions) |
| Die area | goal 7,550 / 48,000 um2 | 7,463.8 um2 | 46,299.6 um2 (245.322 x 188.730 um) |
| Plain channels | <= 12 um | n/a | 11.61 um |
| Static IR drop | < 3% (partition 1.0%, top 2.0%) | 0.45% | 1.32% VDD / 1.83% VSS; sum at most 2.28% |
| Clock pin slew at TT | <= 60 ps | 19.5 ps | 56.0 ps |
| Tap spread | <= 20 ps | n/a | 0.7 ps (flat) |
| Skew through the hierarchy | <= 100 ps | n/a | 77.8 ps at SS (flat) |
| Insertion through the hierarchy | <= 595 ps | n/a | 370.6 ps at SS (flat) |
| Partition pins within budget (flat) | all | n/a | 2,832 of 2,832 at SS; least spare 19.0 ps |
| Hold buffers | < 8% of cell area | 2.48% | 6.74% |
| SLVT share | <= 32% | 2.9% | 4.5% |
| DRC, router markers, LVS | clean | 0, 0, clean | 0, 0, clean |
| Cells (synthesis) | 24,000 per partition, 14,000 top (estimates) | 21,935 | 27,588 |

Known weaknesses:

- The flow's repair and ECO stages read the SDC before their parasitics, so their port delays
  stand against another reference register (the one nearest the mean clock arrival, chosen when
  the SDC is read) than sign-off's, and their port-path slacks are off by a few ps; in this run
  the top's ECO read setup -23.7 ps before its swaps, where the final stage and sign-off read
  +8.6 ps after them. Reading the SPEF first gave 2.7 ps more port hold at the partition and two
  hold swaps in place of 27 at the top, in experiments on Release 1.1's databases that are not
  part of the flow (`runs/tad_top_rebuild.rst`, section 11). The final stages read the SDC after
  the SPEF and give sign-off's worst slacks.
- The top's route repair names the net that the router rejected (`net8868`, the scan enable net of
  `log_entries[976]`); a netlist on which the router rejects another net's wire stops the stage
  with a message, and the net has to be added by hand. The router's reason was not found: pin
  access gives the pin its access point in the same session.
- The slew repair (`flow/common/slew.tcl`) sets a repeater on an L-shaped path on a placement row
  and skips constant (tie-cell) nets; its second pass at the top judges global routes, which read
  up to some 17% under extraction.
- The figures that rest on the SRAMs' and register files' typical-only models are estimates
  (Turin-TAD Integration Notes, section 10).
- Bench: the `SCALE` timing is judged for one register under a shared cover only (TP-51); for
  actuator 1 only `LOG_CTRL` decides the late-core-clock test, and no fast-recovery pulse is seen
  at the ports after that reset (TP-59); the request-flag test relies on the write being an
  odd-numbered access since the ring domain's reset, which the case generator checks (TP-60).
- Bench: an entry that leaves an actuator's pair queue in the cycle of the comparison is not
  tested at the ports (TP-64): under the programming rule no entry leaves before the other
  reader's onset within *T* has arrived, and the reference model leaves the cycle of an entry's
  retirement open by up to three cycles. A copy of the RTL without `~log_pop` in the pair-live
  term passes every top bench run (`runs/pair_live_faults.txt`).

## Release 1.1

Release 1.1 is the design of commit 69ef7ec, first built in run clean-69ef7ec (a clean clone,
`make signoff NUM_THREADS=8`, 2026-12-24, 12:24 to 16:47 UTC). Its run of record is
clean-9df9f8e, a clean clone of commit 9df9f8e (final stages' reports only), `make signoff
NUM_THREADS=8` (2026-12-24, 18:12 to 22:40 UTC) and `signoff run --release` at both levels:
`SIGNOFF PASS` at both levels, setup +6.9 / +9.8 ps and hold at FF +6.3 / +7.8 ps at the
partition / top, skew 90.1 ps through the hierarchy and least flat spare 23.9 ps. Its verdicts are
in `runs/clean_9df9f8e.txt`, its flat timing and own checks in `runs/clean_69ef7ec_flat/`, its
integration figures in `runs/release_1.1_integration.txt` and its hand-off views in
`runs/release_1.1_handoff.txt`. Its RTL has the four faults that Release 1.2 repairs.

## Release 1.0

Release 1.0 is commit 9a7cc83, run clean-9a7cc83 (2026-12-24, 02:51 to 05:48 UTC): `SIGNOFF
PASS` at both levels in `make signoff` and in `signoff run --release`, setup +6.3 ps and hold
+8.1 ps at FF at the top, but flat timing found 4 of 2,832 partition pin checks over budget at SS
(`scan_in_i[2]` and `rst_ni` of `u_part_2` and `u_part_3`, by 0.9 to 11.7 ps), so it did not meet
every target of the specification. Its verdicts are in `runs/clean_9a7cc83.txt`, its flat timing
and own checks in `runs/release_1.0_flat/`, its integration figures in
`runs/release_1.0_integration.txt` and its hand-off views in `runs/release_1.0_handoff.txt`.

The test command (`.ci/run`, `make ci`) passed from a fresh clone of commit 657c7ec with an empty
HOME in 390 s (8 passed, 0 failed), beside the first stages of a clean clone's `make signoff`.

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
| `python3 scripts/rtl_fault_bench.py` | The top bench (`signoff run --only design,bench`) on copies of the committed tree, once fault-free and once per listed one-line RTL fault; fails when a fault's outcome differs from the one listed. |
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
