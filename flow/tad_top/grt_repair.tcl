# --------------------------------------------------------------------------------------------------
# grt_repair.tcl: top setup and hold repair on global-route parasitics
# --------------------------------------------------------------------------------------------------

source flow/tad_top/config.tcl
source flow/tad_top/clock.tcl

set corners {SS FF}
read_corner_libraries $corners $macros
foreach corner $corners {
  read_liberty -corner $corner [part_repair_lib $corner]
}
read_db $top_dir/grt.odb
set ::clock_tree_built 1
read_strict_sdc $sdc_file
set_top_parasitics
set_top_layers
set_dont_use $dont_use
require_constrained

# The global route stage's layer settings, for the incremental routes here
set_routing_layers -signal M2-$max_routing_layer -clock M6-$max_routing_layer
set_global_routing_layer_adjustment M6-$max_routing_layer 0.10

if {![grt::have_routes]} {
  error "grt.odb holds no global route"
}
estimate_parasitics -global_routing
file delete -force $reports/grt_repair_before.figures
report_corner_slacks $reports/grt_repair_before.figures SS FF

# --------------------------------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------------------------------

# A stage of its own, in a session that starts from the routed checkpoint: in the global route's
# own session, where the router keeps every route in memory, each move of repair_timing reroutes
# its nets at once, and runs grt-6 to grt-8 and the first try of grt-10 did not finish one
# iteration in 5 to 25 minutes. From the checkpoint the nets that a move touches are rerouted
# together by the incremental route that ends each repair; a probe so on grt-9 took under two
# minutes for both repairs at 6 threads.
#
# Each repair is followed by detailed placement and an incremental route. The router writes its
# congestion report only where congestion is left, so each round's old report goes first.
proc route_incremental {report} {
  file delete -force $report
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_iterations 5 \
    -congestion_report_file $report
  estimate_parasitics -global_routing
}

# Setup by Vt swaps and sizing only: these keep every net and move few cells. Buffering is left
# out, since a buffer on a net that the router took over a partition is legalized far from it
# (run grt-8). On grt-9 this took setup from -144.1 to +0.1 ps.
global_route -start_incremental
repair_timing -setup -sequence "vt_swap sizeup" -skip_last_gasp -max_passes 3 -repair_tns 100
route_incremental $reports/grt_repair_setup.rpt

# Hold at both corners with 15 ps of margin for the detailed route, whose parasitics differ from
# the global route's. Hold buffers stand beside the pins that they delay. On grt-9 this took 1,229
# buffers at 1,185 endpoints, and hold from -5.8 to +13.8 ps.
global_route -start_incremental
repair_timing -hold -hold_margin 15
route_incremental $reports/grt_repair_hold.rpt

check_placement -verbose
connect_supplies
require_supplies_connected
require_constrained

# The incremental routes reroute the nets that the repairs touched, which never include the
# H-tree's; its planned guides (htree_guides.tcl, set by grt.tcl) are set again all the same, so
# that detailed routing reads the plan whatever the router did.
source flow/tad_top/htree_guides.tcl
set block [ord::get_db_block]
set_htree_leg_guides $block

# --------------------------------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------------------------------

set figures $reports/grt_repair.figures
file delete -force $figures
report_corner_slacks $figures SS FF
set congested 0
foreach name {grt_repair_setup grt_repair_hold} {
  if {![file exists $reports/$name.rpt]} continue
  set handle [open $reports/$name.rpt]
  foreach line [split [read $handle] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr congested
    }
  }
  close $handle
}
set handle [open $figures a]
puts $handle "congested_regions $congested"
close $handle
puts "grt_repair: $congested congested regions left"
report_clock_figures $figures $corners
report_checks -path_delay max -scenes SS -group_path_count 10 -endpoint_path_count 1 \
  -format summary -digits 1 > $reports/grt_repair_paths.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 -endpoint_path_count 1 \
  -format summary -digits 1 >> $reports/grt_repair_paths.rpt
report_checks -path_delay max -scenes SS -fields {fanout cap slew} -format full_clock_expanded \
  -digits 1 >> $reports/grt_repair_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
  > $reports/grt_repair_electrical.rpt

write_checkpoint $top_dir/grt_repair.odb
