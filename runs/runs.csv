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
