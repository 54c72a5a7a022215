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
# Partition configuration registers
# --------------------------------------------------------------------------------------------------

# Each reader's configuration registers (u_regs.gen_reader[R] with their clock gates) drive the 254
# cfg_i pins of partition copy R, which all lie on its channel-facing edge. Placed in the band, all
# those wires crossed into the band at the channel's mouth, and global routing overflowed there
# (3,504 overflows, most within 10 um of the west channel's mouth). The registers stand in the half
# of the channel beside their copy, over the x range of its cfg_i pins and clear of the staging
# registers, on a grid in name order, fixed through global placement like the staging registers.
set cfg_fill 0.5
set channel_boxes [dict create]
dict set channel_boxes u_part_0 [list [$sw_box yMax] [$nw_box yMin] upper]
dict set channel_boxes u_part_1 [list [$sw_box yMax] [$nw_box yMin] lower]
set se_box [[$block findInst u_part_3] getBBox]
set ne_box [[$block findInst u_part_2] getBBox]
dict set channel_boxes u_part_2 [list [$se_box yMax] [$ne_box yMin] upper]
dict set channel_boxes u_part_3 [list [$se_box yMax] [$ne_box yMin] lower]

set cfg_fixed {}
for {set reader 0} {$reader < 4} {incr reader} {
  set copy u_part_$reader
  set copy_box [[$block findInst $copy] getBBox]

  # Cells of the reader's registers, in name order
  # (The database keeps the backslashes of the escaped brackets in the names.)
  set prefix "u_regs.gen_reader\\\[${reader}\\\]."
  set cells {}
  set cell_area 0
  foreach inst [$block getInsts] {
    if {![string equal -length [string length $prefix] $prefix [$inst getName]]} {
      continue
    }
    lappend cells [list [$inst getName] $inst]
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  set cells [lsort -dictionary -index 0 $cells]
  if {[llength $cells] < 254} {
    error "gpl: found [llength $cells] cells of reader $reader's registers, fewer than its 254 bits"
  }

  # x range of the copy's cfg_i pins
  set pin_x1 ""
  set pin_x2 ""
  foreach iterm [[$block findInst $copy] getITerms] {
    if {![string match {cfg_i*} [[$iterm getMTerm] getName]]} {
      continue
    }
    set box [$iterm getBBox]
    if {$pin_x1 eq "" || [$box xMin] < $pin_x1} {
      set pin_x1 [$box xMin]
    }
    if {$pin_x2 eq "" || [$box xMax] > $pin_x2} {
      set pin_x2 [$box xMax]
    }
  }

  # Rows: the channel between the copies, less the row halo, split in two halves
  lassign [dict get $channel_boxes $copy] channel_y1 channel_y2 half
  set row_pitch [expr {round($row_height * $dbu)}]
  set first_row [expr {($channel_y1 + $halo + $row_pitch - 1) / $row_pitch}]
  set last_row  [expr {($channel_y2 - $halo) / $row_pitch - 1}]
  set middle    [expr {($first_row + $last_row + 1) / 2}]
  if {$half eq "lower"} {
    set row1 $first_row
    set row2 [expr {$middle - 1}]
  } else {
    set row1 $middle
    set row2 $last_row
  }
  set rows [expr {$row2 - $row1 + 1}]

  # Width for the fill, centred on the pins and kept inside the copy's span, clear of the staging
  # registers; where that span is short, the fill rises.
  set low_x [expr {[$copy_box xMin] + $halo}]
  if {$reader < 2} {
    set low_x [expr {max($low_x, $stage_x2 + $halo)}]
  }
  set high_x [expr {[$copy_box xMax] - $halo}]
  set width  [expr {round($cell_area / ($rows * $row_pitch) / $cfg_fill)}]
  set box_x1 [expr {max(($pin_x1 + $pin_x2 - $width) / 2, $low_x)}]
  set box_x2 [expr {min($box_x1 + $width, $high_x)}]
  set box_x1 [expr {max($box_x2 - $width, $low_x)}]

  set columns  [expr {int(ceil(double([llength $cells]) / $rows))}]
  set column_w [expr {($box_x2 - $box_x1) / $columns}]
  set index 0
  foreach entry $cells {
    set inst [lindex $entry 1]
    set x [expr {$box_x1 + ($index / $rows) * $column_w}]
    set y [expr {($row1 + $index % $rows) * $row_pitch}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend cfg_fixed $inst
    incr index
  }
  puts [format "gpl: reader %d's %d register cells set in x %.3f to %.3f um, rows %d to %d" \
    $reader [llength $cells] [expr {double($box_x1) / $dbu}] [expr {double($box_x2) / $dbu}] \
    $row1 $row2]
}

# --------------------------------------------------------------------------------------------------
# Global placement
# --------------------------------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement

foreach entry $staging {
  [lindex $entry 1] setPlacementStatus PLACED
}
foreach inst $cfg_fixed {
  $inst setPlacementStatus PLACED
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
