# --------------------------------------------------------------------------------------------------
# grt.tcl: partition global route and repair on its parasitics
# --------------------------------------------------------------------------------------------------

source flow/tad_part/config.tcl

read_corner_libraries {SS FF} $macros
read_db $part_dir/cts.odb
set ::clock_tree_built 1
read_strict_sdc $sdc_file
set_parasitic_estimates
set_partition_layers
set_dont_use $dont_use
require_constrained

# --------------------------------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------------------------------

# Layer adjustments from the congestion map of a first global route at a flat 0.25 (no overflow,
# M2 and M3 at 33% of their tracks, M4 and M5 under 8%): M2 carries every cell's pin access, so
# the wires move up to M4 and M5, which have room to spare.
set grt_adjustments {M2 0.5 M3 0.3 M4 0.15 M5 0.15}
foreach {layer adjustment} $grt_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

pin_access
global_route -congestion_report_file $reports/grt_congestion.rpt -congestion_iterations 50 \
  -verbose

set figures $reports/grt.figures
file delete -force $figures
estimate_parasitics -global_routing
file delete -force $reports/grt_before_repair.figures
report_corner_slacks $reports/grt_before_repair.figures SS FF

# --------------------------------------------------------------------------------------------------
# Repair on global-route parasitics
# --------------------------------------------------------------------------------------------------

repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_design.rpt

# --------------------------------------------------------------------------------------------------
# Timing on the global routes
# --------------------------------------------------------------------------------------------------

estimate_parasitics -global_routing
repair_timing -setup -skip_last_gasp
# The gap to extracted parasitics was 7 to 12 ps at FF in the routed runs. A margin of 18 ps here
# covered it (part-52f: +9.4 ps at FF), but took 2,046 hold buffers, 4.45% of the cell area, and
# the routed utilization came to 53.5% against 52% +- 1. This stage now keeps 8 ps, and the route
# repair (drt_eco.tcl) mends the paths that extraction takes under its margin, on the extracted
# parasitics themselves.
repair_timing -hold -hold_margin 8
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_timing.rpt

# --------------------------------------------------------------------------------------------------
# Slew on the global routes
# --------------------------------------------------------------------------------------------------

# repair_design estimates each net from a Steiner tree of its pins. At 52% utilization the scan
# enable's buffer tree routed around the crowded rows, and 30 SE pins left the first routed run
# at up to 422 ps at FF (limit 320), where the estimate had seen none over the limit. Each net
# over 280 ps on its global route gets a stronger driver of its family or a repeater halfway to
# its slow loads (slew.tcl), down to 250 ps; extraction added some 5% to the global route's figure.
# Only the new and resized cells are legalized. (Run ahead of the timing repairs, the pass left
# the parasitics in a state that repair_timing refused, EST-0104.)
# A repeater takes all the slow loads of its net, so its own net can be slow in turn (run
# part-52e: a BUFx6f repeater drove 64 scan enables at 711 ps): the nets of the changed cells are
# judged again on their new global routes, up to three passes.
source flow/common/slew.tcl
set block [ord::get_db_block]
set only_nets {}
for {set pass 1} {$pass <= 3} {incr pass} {
  estimate_parasitics -global_routing
  set before [placement_snapshot $block]
  global_route -start_incremental
  set slew_repair [repair_slow_nets 280.0 250.0 BUFx6f_ASAP7_75t_L {} \
    $reports/grt_slew_$pass.rpt "global-route estimates" $only_nets]
  legalize_changed_only $block $before
  global_route -end_incremental -congestion_report_file $reports/grt_congestion_slew.rpt
  set changed [expr {[dict get $slew_repair resized] + [dict get $slew_repair repeaters]}]
  puts [format "grt: slew pass %d: %d drivers resized, %d repeaters, %d nets left over the goal" \
    $pass [dict get $slew_repair resized] [dict get $slew_repair repeaters] \
    [dict get $slew_repair left]]
  if {$changed == 0} {
    break
  }
  set only_nets [nets_of_changed $block $before]
}

check_placement -verbose

connect_supplies
require_supplies_connected
require_constrained

# --------------------------------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_corner_slacks $figures SS FF
report_checks -path_delay max -scenes SS -group_path_count 10 -endpoint_path_count 1 \
  -format summary -digits 1 > $reports/grt_paths.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 -endpoint_path_count 1 \
  -format summary -digits 1 >> $reports/grt_paths.rpt
report_checks -path_delay max -scenes SS -fields {fanout cap slew} -format full_clock_expanded \
  -digits 1 >> $reports/grt_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
  > $reports/grt_electrical.rpt

write_checkpoint $part_dir/grt.odb
