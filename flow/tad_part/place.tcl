# --------------------------------------------------------------------------------------------------
# place.tcl: electrical repair, detailed placement, setup repair and report
# --------------------------------------------------------------------------------------------------

source flow/tad_part/config.tcl

read_libraries SS $macros
read_db $part_dir/gpl.odb
read_strict_sdc $sdc_file
set_parasitic_estimates
set_partition_layers
set_dont_use $dont_use
require_constrained

# --------------------------------------------------------------------------------------------------
# Electrical repair and legal placement
# --------------------------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# --------------------------------------------------------------------------------------------------
# Setup repair
# --------------------------------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement -verbose

connect_supplies
require_supplies_connected
require_constrained

# --------------------------------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------------------------------

estimate_parasitics -placement
set report $reports/place.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format summary \
  -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $reports/place_paths.rpt

# Utilization and Vt mix of the standard cells, taps aside from the mix
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set counts {L 0 R 0 SL 0}
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set total [tcl::mathop::+ {*}[dict values $counts]]

set handle [open $report a]
puts $handle [format "cells %.1f um2, macros %.1f um2, core %.1f um2, utilization %.1f%%" \
  $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
foreach {flavour count} $counts {
  puts $handle [format "Vt %-2s %6d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
close $handle

write_checkpoint $part_dir/place.odb
