# --------------------------------------------------------------------------------------------------
# place.tcl: top repair, detailed placement, timing repair and report
# --------------------------------------------------------------------------------------------------

source flow/tad_top/config.tcl

read_top_views SS budget
read_db $top_dir/gpl.odb
set_top_parasitics
read_strict_sdc $sdc_file
set_top_layers
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------------------------------
# Electrical repair
# --------------------------------------------------------------------------------------------------

# One tie cell per load group. This comes before the first timing update: after one, the second
# call stops with EST-0104.
repair_tie_fanout -separation 5 [lindex $tie_hi 0]/[lindex $tie_hi 1]
repair_tie_fanout -separation 5 [lindex $tie_lo 0]/[lindex $tie_lo 1]
estimate_parasitics -placement
require_constrained
# With margins of 20% on slew and load: nets that global routing later takes round a channel's
# mouth then keep their limits, and repair_design on global-route parasitics (grt.tcl) has less to
# do. Its buffers there follow the routed wires and, where a wire runs over a partition, were
# legalized up to 85 um away (run grt-8).
repair_design -slew_margin 20 -cap_margin 20
detailed_placement

# --------------------------------------------------------------------------------------------------
# Timing repair at SS
# --------------------------------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement
connect_supplies
require_supplies_connected
require_constrained

# --------------------------------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------------------------------

estimate_parasitics -placement
set timing_report $reports/place_timing.txt
report_worst_slack -max -digits 1 > $timing_report
report_tns -digits 1 >> $timing_report
report_worst_slack -min -digits 1 >> $timing_report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report

# Setup and hold summary; the clocks are still ideal, so the hold figure only estimates the repair
# that the tree will need.
set setup_wns [sta::worst_slack_cmd max]
set hold_wns  [sta::worst_slack_cmd min]
set hold_failing 0
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0] {
  incr hold_failing
}
puts [format "place: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps at %d endpoints" \
  [sta::time_sta_ui $setup_wns] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui $hold_wns] $hold_failing]

# Utilization of the centre band: standard cells over the band's free row area
set part_boxes {}
foreach name {u_part_1 u_part_3} {
  lappend part_boxes [[$block findInst $name] getBBox]
}
set band_x1 [[lindex $part_boxes 0] xMax]
set band_x2 [[lindex $part_boxes 1] xMin]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x1 [expr {max([$box xMin], $band_x1)}]
  set x2 [expr {min([$box xMax], $band_x2)}]
  if {$x2 > $x1} {
    set row_area [expr {$row_area + double($x2 - $x1) * [$box dy]}]
  }
}
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  incr cells
  if {$centre > $band_x1 && $centre < $band_x2} {
    set cell_area [expr {$cell_area + double([$box getDX]) * [$box getDY]}]
  }
}
puts [format "place: %d cells of the top's own; band utilization %.1f%% (%.0f of %.0f um2)" \
  $cells [expr {100.0 * $cell_area / $row_area}] [expr {$cell_area / $dbu / $dbu}] \
  [expr {$row_area / $dbu / $dbu}]]

write_checkpoint $top_dir/place.odb
