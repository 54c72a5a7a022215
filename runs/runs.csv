date,level,run,stage_reached,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,note
2026-12-21,tad_part,cts-1,place,,,,,,,cts.tcl stopped at a Tcl bracket error after the tree was built
2026-12-21,tad_part,cts-2,cts,1.9,0.0,4.1,,,3175.3,placement parasitics; hold at FF; 747 hold buffers
2026-12-21,tad_part,grt-probe,grt,,,,0,,,scratch global route at a flat 0.25 adjustment to read the congestion map
2026-12-21,tad_part,grt-1,grt,-0.6,-0.8,5.1,0,,3182.1,
2026-12-21,tad_part,drt-1,grt,,,,,,,drt.tcl stopped at once: detailed_route no longer takes -bottom_routing_layer (DRT-0509)
2026-12-21,tad_part,drt-2,drt,,,,0,0,,detailed route in 18 minutes: 3392 markers after the first pass and 0 after the fourth
2026-12-21,tad_part,final-1,drt,,,,,,,final.tcl stopped at filler placement: no SLVT filler offered (DPL-0050)
2026-12-21,tad_part,final-2,drt,,,,,0,,check_power_grid: VSS rail piece of the row stub under the keep-out margin unconnected (PSM-0069)
2026-12-21,tad_part,final-3,drt,,,,,0,,GDS stream stopped: KLayout takes the format from the name and refused final.gds.tmp
2026-12-21,tad_part,final-4,final,11.2,0.0,-2.3,0,0,3182.1,extracted parasitics: hold at FF misses by 2.3 ps at a regfile write-data pin
2026-12-21,tad_part,run2-cts,cts,2.2,0.0,8.3,,,3206.0,port buffers (301 in, 53 out); hold margin 10 ps; 809 hold buffers
2026-12-21,tad_part,run2-grt,grt,-0.1,-0.1,12.0,0,,,hold margin 12 ps; 96 more hold buffers
2026-12-21,tad_part,run2-drt,drt,,,,0,0,,3362 markers after the first pass and 0 after the fourth
2026-12-21,tad_part,run2-final,final,10.9,0.0,3.9,0,0,3219.4,extracted parasitics; hold at SS +14.9 ps
2026-12-21,tad_part,signoff-1,final,11.2,0.0,-2.3,,0,3182.1,signoff --only timing layout decks logic: electrical (141 ports unbuffered) and hold/FF fail; ir 1.19%
2026-12-21,tad_part,signoff-2,final,10.9,0.0,3.9,,0,3219.4,full signoff on run 2: 24 passed; record error; bench coverage mutants gatesim open (VR-01); ir 0.58%
2026-12-21,tad_part,run3-cts,cts,2.2,0.0,8.3,,,3206.0,same as run 2 (the scripts changed only in their reports)
2026-12-21,tad_part,run3-grt,grt,-0.1,-0.1,13.3,0,,,hold margin 14 ps; 272 more hold buffers
2026-12-21,tad_part,run3-drt,drt,,,,0,0,,3212 markers after the first pass and 0 after the fourth
2026-12-21,tad_part,run3-final,final,0.8,0.0,6.0,0,0,3232.3,extracted parasitics; one accumulator path at +0.8 ps and the next at +4.9 ps; hold at SS +18.2 ps
2026-12-21,tad_part,signoff-3,final,0.8,0.0,6.0,,0,3232.3,full signoff on run 3 with --record: SIGNOFF PASS (28 passed); ir 0.58%
2026-12-21,tad_top,place-2,place,0.1,0.0,22.9,,,,re-pipelined RTL and the signed-off partition views; 29044 top cells placed
2026-12-21,tad_top,place-2,place,-231.2,-80806.5,3.7,,,,partition's routed views; 37861 cells of the top's own; RTL-bound setup in tad_pair
2026-12-21,tad_top,htree-1,htree,,,,,,,seven buffers; legs equal within 8 nm; taps 155.6 to 155.7 ps at SS on placement estimates
2026-12-21,tad_top,cts-1,htree,,,,,,,DPL-0036: 123 output port buffers over the partitions found no row
2026-12-21,tad_top,cts-2,htree,,,,,,,CTS-0056: gated nets' names wrapped in braces by a Tcl list
2026-12-21,tad_top,cts-3,htree,,,,,,,stopped after the tree: top sinks 272.6 to 396.2 ps at SS; gated branches unbalanced
2026-12-21,tad_top,cts-4,htree,,,,,,,stopped: removing a late gated tree's first level made it later (363.4 to 512.4 ps)
2026-12-21,tad_top,cts-5,htree,-261.9,-91341.3,8.9,,,5955.7,no database: script edited while it ran
2026-12-21,tad_top,cts-6,cts,-307.4,-103997.5,8.9,,,5936.6,hold at FF; 3015 hold buffers (3.70%); taps 179.0 to 179.1 ps at SS; hierarchy skew 88.5 ps SS (estimate)
2026-12-21,tad_top,grt-1,cts,,,,,,,DRT-0073: no access point on the four partition clk_i pins (off the top's M4 tracks)
2026-12-21,tad_top,grt-2,cts,,,,,,,stopped: global route with non-leaf clocks on M6-M7 did not converge (10 overflow iterations)
2026-12-21,tad_top,grt-probe-3,grt,,,,3504,,,probe on the 1a31444 placement before the tree: M6 2859 of 3504 overflows at the west channel's mouth (runs/tad_top_congestion.rst)
2026-12-21,tad_top,grt-probe-4,grt,,,,4112,,,probe on the placement with the configuration registers in the channels (name order): M2 876 M4 571 M6 2593; the wires now cross inside the channel and the mouth still overflows
2026-12-21,tad_top,cts-7,htree,,,,,,,stopped after 50 min: gated-branch balancing re-estimates the whole design at every step (67 of 225 gates done)
2026-12-21,tad_top,cts-8,htree,,,,,,,stopped after 45 min: gated-branch balancing one gate at a time (39 of 225 gates); balancing now goes in passes with one estimate a pass
2026-12-21,tad_top,grt-probe-5,grt,,,,1518,,,probe as grt-probe-4 with M6-M7 adjustment 0.10 and 40 iterations (100 min): 8 two-dimensional regions left; M6 1510 in layer assignment
2026-12-21,tad_top,cts-9,cts,-26.0,-170.2,-136.0,,,5315.8,passes of gate changes did not converge (218 of 225 branches outside 20 ps; gated median 442 ps against 322.7); 5 delay buffers before the H-tree centre; 5281 hold buffers (7.24%); taps 250.3 to 250.4 ps SS; hierarchy skew 238.4 ps SS (estimate); hold misses left on scan SI paths
2026-12-21,tad_top,grt-3,cts,,,,,,,stopped after 2 h: the router took the clock nets' non-default rule off one net a round (21 nets in four rounds of 20 iterations); grt.tcl now keeps the rule on the H-tree only
2026-12-21,tad_top,grt-4,cts,,,,,,,stopped: started a second round of 20 iterations for the H-tree's non-default rule; grt.tcl now routes every clock net at default spacing; the tree below was also replaced (cts-11)
2026-12-21,tad_top,cts-11,cts,0.9,0.0,9.9,,,4976.7,gated trees flattened (105 gates drive their flops; 120 split into 198 copies; 962 tree buffers removed) and early branches delayed (129 buffers); 3283 hold buffers (4.81%); taps 179.0 to 179.1 ps SS; hierarchy skew 98.3 ps SS 74.5 FF (estimate); 7 min
2026-12-21,tad_top,grt-5,grt,-470.6,-103824.7,-185.2,2119,,,on cts-11; first route 20 iterations (30 min): M6 1296 M2 237 M7 203 M4 160 M3 139 M5 84; figures before repair on global-route parasitics; repair_design still running at landing
2026-12-21,tad_top,grt-5,grt,,,,,,,stopped during repair_design on the global-route parasitics (over 20 minutes): detailed routing on this route is not worth its time
2026-12-21,tad_top,place-3,place,0.0,0.0,31.2,,,,per-reader read multiplexer kept as a unit in synthesis (27100 cells); staging and configuration registers beside each copy's pins in pin order; rows 0.54 um from the partitions; 27789 cells; nets across the west mouth 327 (was 937)
2026-12-21,tad_top,grt-probe-6,grt,,,,1320,,,probe on place-3 (flow layer settings; 10 iterations; 1.5 min): demand 482796 (was 946366 in grt-5); M6 1311 in layer assignment with the two-dimensional route nearly clear; restored-sample wires ran along the north edge on M6 to ports spread over the partitions
2026-12-21,tad_top,cts-12,cts,-1.8,-1.8,9.7,,,4834.6,on place-3: taps 174.5 to 174.6 ps SS; hierarchy skew 80.6 ps SS 57.8 FF (estimate); insertion 355.5 ps; hold buffers 2260 (3.41%); worst path an rsmp_o port; 6 min
2026-12-21,tad_top,place-4,place,0.5,0.0,30.9,,,,restored-sample and partition scan ports placed across from their copies' pins (3 tracks apart); 27754 cells
2026-12-21,tad_top,grt-probe-7,grt,,,,659,,,probe on place-4: M6 658; the restored-sample wires still jog along the north edge's last gcell row on M6 (pins 16 um wide against 6 um of copy pins)
2026-12-21,tad_top,grt-probe-8,grt,,,,659,,,as grt-probe-7 with M2 to M5 taken off the die margin (region adjustment 1.0): the same result; the margin was not where the jogs ran
2026-12-21,tad_top,cts-13,cts,0.2,0.0,9.5,,,4824.1,on place-4: taps 174.5 to 174.6 ps SS; hierarchy skew 87.9 ps SS 63.9 FF (estimate); insertion 350.9 ps; hold buffers 2316 (3.50%); 6 min
2026-12-21,tad_top,place-5,place,-1.1,-2.1,31.0,,,,restored-sample ports one track apart in the order of their copies' pins (0.1 um from each pin's x); 27752 cells
2026-12-21,tad_top,grt-probe-9,grt,,,,572,,,probe on place-5: M6 572 in layer assignment; about 85 gcells over the copies' north rows where 82 wires leave a 6 um window of pins on M7, and about 70 in the west channel over the staging and configuration registers
2026-12-21,tad_top,cts-14,cts,-0.7,-0.7,10.0,,,4817.6,on place-5: taps 174.5 to 174.6 ps SS; hierarchy skew 72.9 ps SS 50.3 FF (estimate); insertion 360.2 ps; hold buffers 2256 (3.41%); worst path in the pair unit; 6 min
2026-12-21,tad_top,grt-probe-10,grt,,,,6279,,,probe on place-5 with global_route -use_cugr: 6279 wire overflows (10 s); not used
2026-12-21,tad_top,grt-6,grt,-491.1,-25639.5,-111.9,709,,,on cts-14; first route 20 iterations (13 min): M6 366 M7 140 M4 97 M2 72 M5 30, left in both channels over the registers; figures before repair; after repair_design -361.6 ps at the bridge's read data (ring-held address to the channel's read multiplexers and back, bounded to 889 ps); stopped in repair_timing after 25 min without progress
2026-12-21,tad_top,cts-15,cts,-0.6,-1.2,10.0,,,4954.0,on place-6 (read register in the channel): taps 174.5 ps SS; hierarchy skew 98.4 ps SS (estimate); insertion 355.9 ps; hold buffers 2318 (3.41%)
2026-12-21,tad_top,grt-7,grt,-486.2,-32442.5,-108.0,923,,,on cts-15; first route 20 iterations: M6 526 M7 141 M4 83 M2 74 M5 73; figures before repair; after repair_design -353.5 ps on the east readers' sample inputs (west-edge port to staging beside the east copies); stopped in repair_timing after 10 min at its first iteration
2026-12-21,tad_top,place-7,place,0.8,0.0,30.7,,,,east readers' staging in the band past the west mouth (port wire and staged wire each half the way); 27744 cells
2026-12-21,tad_top,cts-16,cts,0.7,0.0,10.0,,,4817.9,on place-7: taps 174.5 to 174.6 ps SS; hierarchy skew 78.6 ps SS (estimate); insertion 346.1 ps; hold buffers 2112 (3.20%)
2026-12-21,tad_top,grt-8,grt,-511.1,-12442.9,-116.9,132,,,on cts-16; first route 20 iterations (13 min): M6 100 M7 29 M4 3; after repair_design (368 buffers on 172 nets with slew violations from routes over the partitions) setup -511.1 ps on the read multiplexers (buffers legalized up to 85 um away) and hold -116.9 ps at FF on the configuration registers' scan inputs; sizing-only setup repair reached -289.2 ps; hold repair stopped after 12 min in its first iteration; detailed routing started from the checkpoint after repair_design
2026-12-21,tad_top,drt-1,grt,,,,,20313,,on grt-8 (checkpoint after repair_design): first pass 25 min at 8 threads left 20313 violations; the second pass ran at the same pace; stopped at 30% of it; drt.tcl now takes three passes
2026-12-21,tad_top,drt-2,drt,,,,,1214,,on grt-8 (checkpoint after repair_design) with four passes: 20313 5661 4108 1214 violations (about 60 min at 8 threads); 1178 of the 1214 in the channels on M2 to M5: EOL keep-out 433 short 262 spacing 258; shorts of partition pins with the top's M5 straps
2026-12-21,tad_top,eco-1,drt,-559.6,-11247.2,-105.1,,1214,,extracted parasitics of drt-2: setup -559.6 ps on the read multiplexers, hold -77.0 ps SS -105.1 ps FF; the resizer's Vt swap crashed (signal 11 in replaceCell) twice; eco.tcl now only reports
2026-12-21,tad_top,final-1,final,-559.6,-11247.2,-105.1,,1214,4817.6,on drt-2 through the report-only ECO: fill; GDS with the partitions merged (first use of merge_gds.py); extracted tap spread 16.5 ps, hierarchy skew 274.0 ps SS (configuration registers' gated clocks at 525.3 ps)
2026-12-21,tad_top,signoff-1,final,-559.6,-11247.2,-105.1,,1214,4817.6,full signoff run on final-1 (33 min at -j 8): SIGNOFF FAIL, 20 checks pass (gatesim of the final netlist, equiv, bench, mutants 29 of 30, coverage, sdc, placement, grid, power); slack, electrical, clocks, crossings, routing, drc, lvs, ir fail; runs/tad_top_signoff.txt
2026-12-21,tad_top,flat-1,final,-559.6,-11257.3,-105.6,,,,flat timing across both levels on final-1 with extracted parasitics: 93 (func SS) 99 (FF) 243 (shift SS) partition pin checks over budget; hierarchy skew 274.0 ps SS 218.1 ps FF; runs/tad_top_flat_drt2
2026-12-22,tad_top,signoff-2,final,-559.6,-11247.2,-105.1,,1214,4817.6,the same database with --record and the drc row: SIGNOFF OPEN, 21 passed; open (listed in signoff/pending): crossings routing ir drc lvs slack clocks electrical
2026-12-22,tad_top,place-8,place,2.3,0.0,26.8,,,,commit 9a47805 on the RTL of 6ccde24: channels 39 rows (tapcell given the partitions' halo); core M5 straps end 0.45 um short of each partition; M7 to M9 straps at 5.4 um; repair_design with 20% slew and load margins; 28200 top cells; band utilization 27.3%
2026-12-22,tad_top,cts-17,cts,-1.0,-1.0,10.0,,,4939.7,on place-8: taps 174.6 to 174.7 ps SS; hierarchy skew 80.2 ps SS (estimate); insertion 386.1 ps; gated branches 296.4 to 365.3 ps; hold buffers 1866 (2.75%)
2026-12-22,tad_top,grt-9,grt,-144.1,-6699.3,-5.8,163,,,on cts-17 with the 10% most critical nets routed first: M7 73 M6 50 M4 24 M2 16; before repair setup -135.5 ps; repair_design 104 buffers on 52 nets; worst a pair-unit flop in the west channel driving the band behind the keep-out; read multiplexers +117.4 ps; a probe then took setup to +0.1 ps (Vt swap and sizing) and hold to +13.8 ps (1229 hold buffers)
2026-12-22,tad_top,grt-10,grt,0.1,0.0,13.8,0,,,grt_repair.tcl on grt-9's checkpoint (a session of its own): setup by Vt swap and sizing -144.1 to +0.1 ps; hold repair with 15 ps margin 1229 buffers at 1185 endpoints: hold +28.4 SS +13.8 FF; no congestion left; under 4 minutes at 8 threads; a first try inside grt.tcl's session had not finished one setup iteration after 5 minutes and was stopped
2026-12-22,tad_top,drt-3,drt,,,,,7,,on grt-10 with six iterations: 16805 3603 2640 157 19 7 violations (59 min at 8 threads; first pass 21 min); left: M7 spacing to the keep-out's obstruction, M3 spacing to VDD, one M2 short, M2 end-of-line at a part_cfg pin net
2026-12-22,tad_top,eco-2,drt,4.3,0.0,7.3,,7,,extracted parasitics of drt-3: setup -69.1 ps TNS -1188.5 ps, hold +26.7 SS +7.3 FF; eco.tcl's odb Vt swaps kept 4 of 159 tried (setup +4.3 ps); no hold swap needed
2026-12-22,tad_top,final-2,final,4.3,0.0,7.3,,7,,on eco-2: extracted tap spread 4.1 ps; hierarchy skew 109.9 ps SS (top latency 298.9 to 405.3 ps: the event log's gated clocks last) 72.5 ps FF; insertion 405.3 ps; GDS with restored wire ends (462 wires)
2026-12-22,tad_top,drt-eco-1,drt,,,,,1,,drt_eco.tcl on drt-3 with drt.spef from rcx.tcl: repair_design on extracted parasitics 23 slew violations (8 buffers in 22 nets and 1 resized cell; 10 instances changed or moved); 26 nets rerouted with the nets of drt-3's 7 violations; detailed route 688 92 46 24 24 1 ... 1 violations in ten iterations (about 55 min at 8 threads); left one M5 wire within spacing of the keep-out's obstruction; a first try that extracted in the same session was stopped
2026-12-22,tad_top,eco-3,drt,4.2,0.0,7.3,,1,,eco.tcl on drt-eco-1 with drt_eco.spef (no extraction in the session, so the router's patches stay): setup -3.6 ps TNS -12.9 ps before; 2 Vt swaps kept of 34 tried; hold +26.7 SS +7.3 FF
2026-12-22,tad_top,final-3,final,4.2,0.0,7.3,,1,,on eco-3: tap spread 4.1 ps; hierarchy skew 109.9 ps SS from the final stage's figures (106.5 ps in check-hierarchy-clock); insertion 405.4 ps; flow of commit a5001e9
2026-12-22,tad_top,signoff-4,final,4.2,,2.6,,1,,signoff run --only electrical slack clocks crossings lvs ir routing on final-3 (12 min): slack clocks crossings lvs ir pass (IR 2.23% VDD 2.21% VSS); electrical 40 pins over slew at SS; routing one marker (net4942 against the keep-out's obstruction); not recorded
2026-12-22,tad_top,flat-2,final,0.8,0.0,2.2,,,,flat timing of final-3: func SS setup +0.8 hold +2.2 ps; FF hold +4.0 ps; shift SS hold -2.5 ps on one path; 7 (func SS) 216 (FF) 166 (shift SS) partition pin checks over budget; runs/tad_top_flat_final3
2026-12-22,tad_part,rebuild-1,final,0.8,0.0,6.0,0,0,,make part-views from an empty build folder at commit 8f9bb30: the same figures as run3-final (setup +0.8 ps; hold +18.2 ps SS and +6.0 ps FF; 0 route violations); views written per corner each in a session of its own
2026-12-22,tad_top,rebuild-1,drt,0.1,0.0,13.8,,7,,make top-final from an empty build folder at commit 8f9bb30 at 8 threads: grt_repair figures as grt-10 (setup +0.1 ps; hold +28.4 ps SS and +13.8 ps FF) and detailed route as drt-3 (16805 3603 2640 157 19 7 violations); drt_eco and later stages still running at this landing
2026-12-22,tad_part,signoff-4,final,0.8,0.0,6.0,,0,3232.3,full signoff with --record on rebuild-1 (commit 8f9bb30): SIGNOFF PASS (28 passed); figures identical to signoff-3, so runs/signoff.csv is unchanged
2026-12-22,tad_top,probe-eco-1,grt_repair,,,,,,,probe of drt_eco.tcl's repair steps on grt_repair.odb with global-route parasitics (no routing): 87 load pins over 280 ps and 18 over 320 ps; the worst (_32311_/A1 518 ps and its three neighbours) on a net driven by an SDFHx1 scan flop whose own output slew was 481 ps; with SDFHx2-4 freed for resizing and a 15% slew margin repair_design upsized 14 flops and buffered 31 nets; 5 clock cells of log entry 29 to SLVT took the hierarchy skew estimate from 112.2 to 85.1 ps; hold repair then took hold from -27.4/-18.8 to +6.1/+5.5 ps (SS/FF) with 73 buffers
2026-12-22,tad_part,signoff-5,final,0.8,0.0,6.0,,0,3232.3,full signoff with --record on a second rebuild from an empty folder (commit 66fe1c7 content): SIGNOFF PASS (28 passed); figures identical; runs/signoff.csv unchanged
2026-12-22,tad_top,drt-eco-2,drt_eco,-64.1,-369.0,3.7,,1,,route repair of commit 5255465 on drt-3 (reproduced: 7 violations): 197 load pins over 280 ps on drt.spef; SDFHx2-4 freed and repair_design with a 15% slew margin: 64 violations found, 21 resized, 34 buffers on 54 nets; 5 clock cells of log entry 29 to SLVT (hierarchy skew 109.9 to 89.5 ps at SS); hold repair found nothing; 182 nets rerouted in 20 iterations: 1 violation left (net4942, M7, against the keep-out obstruction); slacks are eco_before's
2026-12-22,tad_top,eco-4,eco,9.8,0.0,6.5,,1,,Vt swaps on drt_eco.spef with the slack guards read in ps: 51 cells to the faster twin for setup (-64.1 to +9.8 ps), 2 to the slower twin for hold (FF +4.8 to +6.5 ps); hold SS +20.8 ps
2026-12-22,tad_top,final-4,final,9.8,0.0,6.5,,1,4981.2,final stage of eco-4: hierarchy skew 88.7 ps at SS (top 298.2 to 385.9 ps), tap spread 2.4 ps; 47 pins over the slew limit at SS, worst 674 ps at u_regs value_nq[13]/D behind repeaters that legalization had moved to the keep-out halo's edge; runs/tad_top_final4
2026-12-22,tad_top,signoff-5,final,9.8,,7.7,,1,4981.2,full signoff run --record on final-4 (36 min at -j 8): SIGNOFF OPEN, 27 passed; open electrical (47 slew pins at SS) and routing (the M7 marker); drc passes on 114 of 567 windows; runs/tad_top_signoff.txt
2026-12-22,tad_top,flat-3,final,0.8,0.0,4.0,,,,flat timing of final-4: func SS setup +0.8 hold +17.9 ps; FF hold +4.0 ps; shift SS setup +89.1 hold +16.4 ps; 9 (func SS) 308 (FF) 166 (shift SS) partition pin checks over budget; hierarchy clock 87.7 ps at SS (pass); runs/tad_top_flat_final4
2026-12-22,tad_top,drt-eco-3,drt_eco,-24.6,-127.0,3.2,,2,,route repair as drt-eco-2 but repair_design without a slew margin (probe on drt.odb: 23 nets, 9 resized, 6 buffers): 16 instances changed on 52 nets; the same 5 clock Vt swaps (skew 109.9 to 89.5 ps); 58 nets rerouted in 20 iterations: 2 violations left (net4942 on M5 against the keep-out obstruction; VSS and net437 on M3); run directly, outside make, since a 4-thread make had rebuilt the partition's early stages; slacks are eco_before's
2026-12-22,tad_top,eco-5,eco,12.2,0.0,6.0,,2,,Vt swaps on drt_eco.spef: 60 cells to the faster twin for setup (-24.6 to +12.2 ps), 2 to the slower twin for hold; hold SS +20.2 ps
2026-12-22,tad_top,final-5,final,12.2,0.0,6.0,,2,4978.5,final stage of eco-5: hierarchy skew 92.3 ps at SS in the top's view (88.9 ps flat), insertion 387.7 ps, tap spread 4.1 ps; 24 pins over the slew limit at SS, worst 387 ps; runs/tad_top_final5
2026-12-22,tad_top,signoff-6,final,12.2,,7.3,,2,4978.5,full signoff run --record on final-5 (38 min at -j 8): SIGNOFF OPEN, 27 passed; open electrical (24 slew pins at SS, 2 at TT, 1 at FF) and routing (2 markers); runs/tad_top_signoff.txt
2026-12-22,tad_top,flat-4,final,0.8,0.0,4.0,,,,flat timing of final-5: func SS setup +0.8 hold +15.5 ps; FF hold +4.0 ps; shift SS setup +89.6 hold +13.7 ps; 7 (func SS) 216 (FF) 166 (shift SS) partition pin checks over budget; hierarchy clock 88.9 ps at SS (pass); runs/tad_top_flat_final5
2026-12-23,tad_part,signoff-6,final,0.8,0.0,6.0,,0,3232.3,full signoff with --record after the shift-mode budget of rsmp_o became 3190 ps (Turin-TAD partition budgets section 2); rebuild at 8 threads from synthesis: final.def final.v LEF and the three Liberty views byte-identical to signoff-5; SIGNOFF PASS (28 passed); runs/signoff.csv unchanged
2026-12-23,tad_top,drt-eco-4,drt_eco,,,7.3,,1,,route repair with slew.tcl on drt.spef in place of repair_design: 60 nets over 280 ps; 46 drivers resized and 14 repeaters at row points halfway to the slow loads; the same 5 clock Vt swaps (skew 109.9 to 89.5 ps); hold repair; 113 instances changed on 265 nets; 269 nets rerouted in 20 iterations: 1 violation (net4942 on M7 against the keep-out obstruction); run directly outside make while the partition was rebuilt
2026-12-23,tad_top,eco-6,eco,12.0,0.0,6.0,,1,,Vt swaps on drt_eco.spef of drt-eco-4: 34 to the faster twin for setup
2026-12-23,tad_top,final-6,final,12.0,0.0,6.0,,1,,4 pins over the slew limit at SS: place5221/A 489 ps on net _01925_; legalization had moved place5221 by 0.6 um beside a resized cell and the net's new global route ran around the whole keep-out; hierarchy skew 88.1 ps
2026-12-23,tad_top,signoff-7,final,12.0,,,,1,,full signoff run on final-6 without --record: SIGNOFF OPEN with 28 passed; open electrical (4 pins at SS and 2 at TT; worst place5221/A 489 ps) and routing (net4942 on M7 at (91.66 98.07) um against the keep-out obstruction)
2026-12-23,tad_top,drt-eco-5,drt_eco,-3.5,-6.5,3.5,,0,,as drt-eco-4 with only new and resized cells legalized (32329 cells held in place); a second slew pass on the changed nets' global-route estimates (2 drivers resized); the keep-out's M6 obstruction half an M6 pitch wider at its top and bottom edges; 61 instances changed on 162 nets; 167 nets rerouted: 0 violations; slacks are eco_before's
2026-12-23,tad_top,eco-7,eco,3.6,0.0,6.0,,0,,Vt swaps on drt_eco.spef of drt-eco-5: 13 to the faster twin for setup and 2 to the slower twin for hold; hold SS +20.6 ps
2026-12-23,tad_top,final-7,final,3.6,0.0,6.0,,0,4981.9,final stage of eco-7: no pin over the slew limit; no routing violation; hierarchy skew 87.1 ps at SS in the top's view (86.1 ps flat); insertion 385.0 ps; tap spread 1.7 ps; runs/tad_top_final7
2026-12-23,tad_top,signoff-8,final,3.6,,,,0,,full signoff run --record on final-7 stopped after 4 minutes: electrical passed and so failed its pending row; the electrical and routing rows were removed and the run started again as signoff-9
2026-12-23,tad_top,flat-5,final,0.8,0.0,4.0,,,,flat timing of final-7: func SS setup +0.8 hold +17.9 ps; FF hold +4.0 ps; shift SS setup +91.3 hold +16.5 ps; partition pin checks over budget 7 (func SS) 338 (FF) 3 (shift SS); hierarchy clock 86.1 ps at SS (pass); runs/tad_top_flat_final7
2026-12-23,tad_top,signoff-9,final,3.6,,6.0,,0,4981.9,full signoff run --record on final-7 (37 min at -j 8) with the electrical and routing rows removed from signoff/pending: SIGNOFF PASS with 29 passed; runs/tad_top_signoff.txt
2026-12-23,tad_part,part-52a,final,16.3,0.0,6.2,0,0,,floorplan at 52% (growth 1.13): die 85.32 x 87.48 um
2026-12-23,tad_part,part-52b,final,16.3,0.0,6.2,0,0,,budgets re-derived from the top floorplan; signoff FAIL electrical: 30 SE pins at 390 to 422 ps
2026-12-23,tad_part,part-52c,final,14.4,0.0,4.5,0,0,,slew pass on global routes after timing repair; hold FF +4.5 ps
2026-12-23,tad_part,part-52d,grt,,,,,,,slew pass ahead of timing repair stopped repair_timing with EST-0104
2026-12-23,tad_part,part-52e,final,12.5,0.0,8.5,0,0,,hold margin 18 ps and minimum input budgets -20 ps; repeaters on two tie nets at 711 and 545 ps
2026-12-23,tad_part,part-52f,final,12.6,0.0,9.4,0,0,3349.1,tie nets left out of the slew pass; utilization 53.5% (own check fails); 2046 hold buffers
2026-12-23,tad_part,signoff-10,final,12.6,,9.4,,0,3349.1,signoff run --record on part-52f: SIGNOFF PASS (28 checks)
2026-12-23,tad_part,part-52g,final,-1.8,-7.8,6.0,0,0,,no margin in the tree stage's hold repair: 2030 hold buffers (710 at the tree); utilization 53.5% (own check fails)
2026-12-23,tad_part,part-52h,final,7.7,0.0,3.2,0,0,3269.9,hold margin 8 ps at global route and route repair (drt_eco.tcl) at 8 ps on extracted parasitics: 943 hold buffers; utilization 52.4%; one rerouted path at +3.2 ps at FF
2026-12-23,tad_part,part-52i,final,-1.4,-7.0,9.0,0,0,3282.4,route repair at 12 ps: 1115 hold buffers (2.48%); utilization 52.6%; final-stage setup -1.4 ps only on scan_en_i to SE pins in the flow's own mode
2026-12-23,tad_part,signoff-11,final,6.9,,6.3,,0,3282.4,signoff run --record on part-52i: SIGNOFF PASS (28 checks)
2026-12-23,tad_top,grt-south-1,grt,-455.8,-32875.4,-117.2,1117,,,SRAMs south; copy M6 2.16 um: overflow at the west channel's far end; H-tree legs off M6/M7 (tap spread 132.6 ps)
2026-12-23,tad_top,cts-south-2,cts,-1.4,-2.1,9.8,,,5159.5,SRAMs south; copy M6 3.24 um: 5015 hold buffers (7.09%)
2026-12-23,tad_top,cts-north-1,cts,-43.9,-1452.7,9.4,,,5048.0,SRAMs north: 5447 hold buffers (7.87%; 1893 on cfg_i)
2026-12-23,tad_top,grt-north-2,grt,-320.9,-9648.8,-74.5,749,,4911.4,SRAMs north on part-52e: tree 3604 hold buffers (5.35%); global route overflow 749 and H-tree legs off M6/M7 (tap spread 84.3 ps)
2026-12-23,tad_top,grt-p3,grt_repair,-51.5,-329.4,-11.7,383,,4941.1,part-52f views; planned H-tree guides (tap spread 0.6 ps after repair) and east staging 14 um into the band: overflow 383 (was 749) at the west channel's mouth; hierarchy skew 154.1 ps
2026-12-23,tad_top,grt-p4,grt_repair,-88.8,-590.4,-12.7,492,,,as grt-p3 with clock nets on M4 to M7 at global route: overflow 492 and hierarchy skew 193.4 ps; not taken
2026-12-23,tad_top,grt-p5,grt_repair,-65.9,-852.2,-38.4,559,,,as grt-p3 with the copies' M6 straps left out over the west copies' corners at the mouth: overflow 559; not taken
2026-12-23,tad_top,grt-p6,grt_repair,-76.3,-1288.1,-49.3,449,,,as grt-p3 on part-52i's views with the east staging raised 14 um above the keep-out's margin: overflow 449 and hierarchy skew 208.0 ps; not taken
2026-12-23,tad_top,grt-r1,grt_repair,-63.3,-646.7,-28.0,646,,,build/tad_top at this flow on part-52i's views (make top-grt-repair): overflow 646 at the west channel's mouth; hierarchy skew 137.2 ps; taps from the saved guides 150.27 to 150.95 ps at SS; tree 3870 hold buffers (5.72%)
2026-12-23,tad_top,grt-r2,grt_repair,0.3,0.0,-11.8,0,,,build/tad_top (make top-grt-repair): east samples enter over the NW copy with their staging at the band's west edge; port buffers over a partition set at their logic; west channel blocked east of the staging during global placement; overflow 0 (was 646); hierarchy skew 77.5 ps; tree 3795 hold buffers (5.48%)
2026-12-23,tad_top,final-r2,final,6.3,0.0,5.3,0,0,5078.5,build/tad_top at 9c6b0a4 (make top-final on grt-r2): signoff FAIL on one item (clock pin slew 60.09 ps at TT against 60 ps; setup +6.3 ps and hold +7.3 ps at signoff); flat timing 4 pin checks over budget at SS (was 348 on final-7); IR sum 2.28% worst; hold buffers 7.22%
2026-12-23,tad_top,final-r3,final,6.3,0.0,8.1,0,0,5078.5,build/tad_top at 1a16202 from the route repair on: 8 event-log clock gates to their faster twin (clock pin slew 57.6 ps at TT in signoff), ECO hold target 8 ps (+8.1 ps at FF); signoff: every check passes except that the two pending rows for the clock slew now match nothing (rows removed in the next commit); flat timing not rerun
2026-12-24,tad_part,clean-9a7cc83,signoff,6.9,0.0,6.3,0,0,3282.4,Release 1.0: clean clone of 9a7cc83 (make signoff at 8 threads); SIGNOFF PASS and --release PASS; equal to part-52i
2026-12-24,tad_top,clean-9a7cc83,signoff,6.3,0.0,8.1,0,0,5078.5,Release 1.0: clean clone of 9a7cc83 (make signoff at 8 threads); SIGNOFF PASS and --release PASS; reproduces final-r3; flat timing 4 pin checks over budget at SS (scan_in_i[2] and rst_ni of u_part_2 and u_part_3); every own check else passes
2026-12-24,tad_part,clean-e12e31b,signoff,6.9,0.0,6.3,0,0,3282.4,clean clone of e12e31b (scan-input budgets 350/3250 ps): placement and routing equal to Release 1.0's; SIGNOFF PASS
2026-12-24,tad_top,clean-e12e31b,final,3.0,0.0,8.0,0,1,5108.9,clean clone of e12e31b (budget view with a 5 ps setup guard): one M2 router marker against the keep-out's obstruction; signoff FAIL on routing and record (excepted endpoints 3404 for 3420, wire length 2.0% over); skew 86.4 ps in signoff; stopped during the top flush
2026-12-24,tad_top,final-r4,drt_eco,,,,0,3,,route repair onward at 547c51e on clean-e12e31b's build: three reroute rounds of the marker net left 1 then 2 then 3 markers (the net runs along the keep-out halo's east edge); stopped in the third round's routing; the rounds were taken out (d2efc90)
2026-12-24,tad_part,clean-69ef7ec,signoff,6.9,0.0,6.3,0,0,3282.4,Release 1.1: clean clone of 69ef7ec (make signoff at 8 threads); SIGNOFF PASS; netlist and figures equal to Release 1.0's
2026-12-24,tad_top,clean-69ef7ec,signoff,9.8,0.0,7.8,0,0,5067.7,Release 1.1: clean clone of 69ef7ec (make signoff at 8 threads); no router marker; signoff FAIL only on two stale pending rows and Release 1.0's record; recorded; flat timing 0 pins over budget (least spare 23.9 ps); skew 90.1 ps; every own check passes
2026-12-24,tad_part,clean-9df9f8e,signoff,6.9,0.0,6.3,0,0,3282.4,clean clone of 9df9f8e (final stage reads the SDC after the SPEF); DEF and netlist byte for byte clean-69ef7ec's; final stage now reads +6.9 / +6.7 ps; SIGNOFF PASS in make signoff and --release
2026-12-24,tad_top,clean-9df9f8e,signoff,9.8,0.0,7.8,0,0,5067.7,run of record of Release 1.1: clean clone of 9df9f8e; DEF and netlist byte for byte clean-69ef7ec's; make signoff exit 0 with SIGNOFF PASS at both levels; final stage now reads sign-off's +9.8 / +26.7 / +7.8 ps; flat and own checks as clean-69ef7ec
2026-12-24,tad_part,exp-eco-part,signoff,5.3,0.0,9.0,0,0,3291.4,experiment on clean-69ef7ec's routed partition: drt_eco reads the SPEF before the SDC (not committed); 338 hold buffers (215); signoff fails only on checks that need the synthesis netlist the build lacked
2026-12-24,tad_top,exp-eco-top,signoff,9.8,0.0,8.0,0,0,5067.8,experiment on clean-69ef7ec's routed top: drt_eco and eco read the SPEF before the SDC (not committed); 2 hold swaps (27); SIGNOFF PASS
2026-12-25,tad_top,drt_eco-1,drt,,,,,5,,route repair of the top of c06406f stopped in the router's first iteration: DRT-1231 on log_entries[976]/SE (net8868)
2026-12-25,tad_top,x1,drt,,,,,,,route repair with -min_access_points 6: the same stop
2026-12-25,tad_top,e1,drt,,,,,,,database before the route repair's route written and routed in a fresh session: the same stop
2026-12-25,tad_top,e2,drt,,,,,,,pin_access before the route in the same session: the same stop
2026-12-25,tad_top,e4,drt_eco,,,,,0,,e1's database with net8868 routed again from its global route: 19 3 3 0 violations in iterations 0 to 4
2026-12-25,tad_top,drt_eco-2,drt_eco,,,,,,,the route retried in the same session after the stop: started from no wires (15766 violations after iteration 0); stopped
2026-12-25,tad_part,build-ed4f8dc,signoff,6.9,0.0,6.3,0,0,3282.4,partition netlist byte for byte Release 1.1's (RTL changed in simulation-only code); SIGNOFF PASS in make signoff and --release
2026-12-25,tad_top,build-ed4f8dc,signoff,8.6,0.0,8.1,0,0,4973.5,Release 1.2: repaired RTL of c06406f; route repair routes net8868 again (ed4f8dc); 55 nets rerouted; ECO 87 setup and 17 hold swaps; recorded then make signoff PASS at both levels
2026-12-26,tad_part,clean-657c7ec,signoff,6.9,0.0,6.3,0,0,3282.4,clean clone of 657c7ec (top bench of TP-63): make signoff and --release PASS; final netlist hashes as Release 1.2's
2026-12-26,tad_top,clean-657c7ec,signoff,8.6,0.0,8.1,0,0,4973.5,clean clone of 657c7ec: make signoff (08:13 to 10:10 UTC) and --release PASS; figures and final netlist as run build-ed4f8dc's
