# --------------------------------------------------------------------------------------------------
# gpl.tcl: top scan flops, global placement and chain stitching
# --------------------------------------------------------------------------------------------------

source flow/tad_top/config.tcl
source flow/scan/swap.tcl
source flow/scan/stitch.tcl

read_top_views SS
read_db $top_dir/pdn.odb
set_top_parasitics
read_strict_sdc $sdc_file
set_top_layers
set_dont_use $dont_use

# --------------------------------------------------------------------------------------------------
# Scan flops
# --------------------------------------------------------------------------------------------------

# Before placement, so that the placer sees the scan flops' size and the enable net. The reset
# synchronizers' DFFASRHQNx1 have no scan twin and stay out of the chains; the partitions' chains
# pass through the top as ports.
scan_swap scan_en_i
connect_supplies
require_supplies_connected
require_constrained

# --------------------------------------------------------------------------------------------------
# Sample staging registers
# --------------------------------------------------------------------------------------------------

# The registers behind smp_i and smp_valid_i, and the reset gates before them, stand in the west
# part of the west channel, near the sample pins. They are set there on a grid in name order and
# held fixed through global placement; detailed placement legalizes them with the rest. (A fence
# region stops the global placer here: it counts the fixed cells of the whole core against the
# region's area.) The fan-out search also returns the top instance, which has no name.
set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set sw_box   [[$block findInst u_part_1] getBBox]
set nw_box   [[$block findInst u_part_0] getBBox]
set halo     [expr {round($macro_row_halo * $dbu)}]
set stage_x1 [[$block getCoreArea] xMin]
set stage_x2 [expr {$stage_x1 + round([$sw_box getDX] * $staging_share)}]
set stage_y1 [expr {[$sw_box yMax] + $halo}]
set stage_y2 [expr {[$nw_box yMin] - $halo}]

set staging {}
foreach cell [get_fanout -flat -only_cells -from [get_ports {smp_i* smp_valid_i*}]] {
  if {[get_full_name $cell] eq ""} continue
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock]} continue
  lappend staging [list [$inst getName] $inst]
}
set staging [lsort -dictionary -index 0 $staging]
if {[llength $staging] < 164} {
  error "gpl: found [llength $staging] staging cells, fewer than the 164 sample bits"
}

set row_pitch [expr {round($row_height * $dbu)}]
set rows      [expr {($stage_y2 - $stage_y1) / $row_pitch}]
set columns   [expr {int(ceil(double([llength $staging]) / $rows))}]
set column_w  [expr {($stage_x2 - $stage_x1) / $columns}]
set index 0
foreach entry $staging {
  set inst [lindex $entry 1]
  set x [expr {$stage_x1 + ($index / $rows) * $column_w}]
  set y [expr {$stage_y1 + ($index % $rows) * $row_pitch}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr index
}
puts [format "gpl: %d staging cells set in x %.3f to %.3f um of the west channel" \
  [llength $staging] [expr {double($stage_x1) / $dbu}] [expr {double($stage_x2) / $dbu}]]

# --------------------------------------------------------------------------------------------------
# Global placement
# --------------------------------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement

foreach entry $staging {
  [lindex $entry 1] setPlacementStatus PLACED
}

# --------------------------------------------------------------------------------------------------
# Chains
# --------------------------------------------------------------------------------------------------

# No chain may end on the first stage of a two-flop synchronizer.
set sync_first_stages {*u_sync_*.meta_q*}
scan_stitch clk_i scan_in_i scan_out_o $scan_core_chains $scan_core_first $sync_first_stages
scan_stitch clk_ring_i scan_in_i scan_out_o $scan_ring_chains $scan_ring_first \
  $sync_first_stages
connect_supplies
require_supplies_connected
require_constrained

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

write_checkpoint $top_dir/gpl.odb
