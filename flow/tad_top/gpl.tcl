# --------------------------------------------------------------------------------------------------
# gpl.tcl: top scan flops, global placement and chain stitching
# --------------------------------------------------------------------------------------------------

source flow/tad_top/config.tcl
source flow/scan/swap.tcl
source flow/scan/stitch.tcl

read_top_views SS budget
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
# Channel cells: sample staging and configuration registers beside their partition copy
# --------------------------------------------------------------------------------------------------

# Every signal pin of a partition copy lies on its channel-facing edge (cfg_i, then smp_i, rsmp_o
# and evt_o from west to east in the SW copy). The cells that drive those pins stand in the half of
# the channel beside their copy, in the rows nearest its edge, over the x range of the pins that
# they drive, and are held fixed through global placement; detailed placement legalizes them with
# the rest. (A fence region stops the global placer here: it counts the fixed cells of the whole
# core against the region's area.)
#
# The configuration registers drive their pins directly (a flop's QN is the pin's value), so they
# are set in the order of the cfg_i pins; each reader's read multiplexer, clock gates and write
# logic are left to the placer, which draws them to the registers. Before this, the registers
# stood in the band (or in the channel in name order) and all 254 wires of each reader crossed the
# channel's mouth to a read multiplexer that synthesis had built across the readers; global routing
# overflowed there (runs/tad_top_congestion.rst).
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set halo      [expr {round($part_row_halo * $dbu)}]
set row_pitch [expr {round($row_height * $dbu)}]

# Rows of the channel half beside each copy, nearest the copy first
set sw_box [[$block findInst u_part_1] getBBox]
set nw_box [[$block findInst u_part_0] getBBox]
set se_box [[$block findInst u_part_3] getBBox]
set ne_box [[$block findInst u_part_2] getBBox]
set channel_halves [dict create]
dict set channel_halves u_part_0 [list [$sw_box yMax] [$nw_box yMin] upper]
dict set channel_halves u_part_1 [list [$sw_box yMax] [$nw_box yMin] lower]
dict set channel_halves u_part_2 [list [$se_box yMax] [$ne_box yMin] upper]
dict set channel_halves u_part_3 [list [$se_box yMax] [$ne_box yMin] lower]

proc half_rows {copy} {
  global channel_halves halo row_pitch
  lassign [dict get $channel_halves $copy] channel_y1 channel_y2 half
  set first_row [expr {($channel_y1 + $halo + $row_pitch - 1) / $row_pitch}]
  set last_row  [expr {($channel_y2 - $halo) / $row_pitch - 1}]
  set middle    [expr {($first_row + $last_row + 1) / 2}]
  set rows {}
  if {$half eq "lower"} {
    for {set row $first_row} {$row < $middle} {incr row} {
      lappend rows $row
    }
  } else {
    for {set row $last_row} {$row >= $middle} {incr row -1} {
      lappend rows $row
    }
  }
  return $rows
}

# x range of a copy's pins whose names match the pattern (database units)
proc pin_span {copy pattern} {
  global block
  set x1 ""
  set x2 ""
  foreach iterm [[$block findInst $copy] getITerms] {
    if {![string match $pattern [[$iterm getMTerm] getName]]} {
      continue
    }
    set box [$iterm getBBox]
    if {$x1 eq "" || [$box xMin] < $x1} {
      set x1 [$box xMin]
    }
    if {$x2 eq "" || [$box xMax] > $x2} {
      set x2 [$box xMax]
    }
  }
  if {$x1 eq ""} {
    error "gpl: $copy has no pin matching $pattern"
  }
  return [list $x1 $x2]
}

# y range of the given top ports' pins (database units)
proc port_span {names} {
  global block
  set y1 ""
  set y2 ""
  foreach name $names {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "gpl: no port $name"
    }
    set box [$bterm getBBox]
    if {$y1 eq "" || [$box yMin] < $y1} {
      set y1 [$box yMin]
    }
    if {$y2 eq "" || [$box yMax] > $y2} {
      set y2 [$box yMax]
    }
  }
  return [list $y1 $y2]
}

# Sets the instances, in the order given, on a grid of columns over x1 to x2 in the given rows
# (row indices, the first filled first in each column) and fixes them.
proc set_grid {insts x1 x2 rows} {
  global row_pitch
  set count    [llength $insts]
  set columns  [expr {int(ceil(double($count) / [llength $rows]))}]
  set column_w [expr {($x2 - $x1) / $columns}]
  set index 0
  foreach inst $insts {
    set x [expr {$x1 + ($index / [llength $rows]) * $column_w}]
    set y [expr {[lindex $rows [expr {$index % [llength $rows]}]] * $row_pitch}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr index
  }
}

proc inst_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

set fixed_cells {}
set west_staging_x2 0
set beat_w 40
for {set reader 0} {$reader < 4} {incr reader} {
  set copy u_part_$reader
  set copy_box [[$block findInst $copy] getBBox]
  set low_x  [expr {[$copy_box xMin] + $halo}]
  set high_x [expr {[$copy_box xMax] - $halo}]
  set rows   [half_rows $copy]
  set near_rows [lrange $rows 0 [expr {$channel_near_rows - 1}]]

  # Sample staging: the registers behind this reader's smp_i and smp_valid_i bits and the reset
  # gates before them (the fan-out search also returns the top instance, which has no name).
  set ports {}
  for {set bit 0} {$bit < $beat_w} {incr bit} {
    lappend ports "smp_i\[[expr {$reader * $beat_w + $bit}]\]"
  }
  lappend ports "smp_valid_i\[$reader\]"
  set staging {}
  foreach cell [get_fanout -flat -only_cells -from [get_ports $ports]] {
    if {[get_full_name $cell] eq ""} continue
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} continue
    lappend staging [list [$inst getName] $inst]
  }
  if {[llength $staging] < $beat_w + 1} {
    error "gpl: found [llength $staging] staging cells of reader $reader, fewer than its 41 bits"
  }
  set staging_insts {}
  foreach entry [lsort -dictionary -index 0 $staging] {
    lappend staging_insts [lindex $entry 1]
  }
  # The west readers' staging stands beside their copies' smp_i pins. The samples of the east
  # readers enter at the west edge over the NW copy (floorplan.tcl): their staging stands at the
  # band's west edge in the rows of their ports, so that each port's wire runs straight east over
  # the copy, where no repeater can stand, and the staged wire crosses the band to the east copy.
  # Staged in the band just past the west channel's mouth (runs to grt-r1), the east readers'
  # samples ran the channel's length from their port buffers at its west end and through its
  # mouth beside the keep-out's margin, which overflowed there (grt-r1: 646 overflows, 138 of the
  # 412 nets across the mouth on these paths).
  lassign [pin_span $copy {smp*}] smp_x1 smp_x2
  if {$reader < 2} {
    set width [expr {round([inst_area $staging_insts] / ([llength $near_rows] * $row_pitch) \
      / $channel_fill)}]
    set stage_x1    [expr {max(($smp_x1 + $smp_x2 - $width) / 2, $low_x)}]
    set stage_x2    [expr {min($stage_x1 + $width, $high_x)}]
    set stage_rows  $near_rows
  } else {
    lassign [port_span $ports] port_y1 port_y2
    set stage_rows {}
    for {set row [expr {$port_y1 / $row_pitch}]} {$row <= $port_y2 / $row_pitch} {incr row} {
      lappend stage_rows $row
    }
    set width [expr {round([inst_area $staging_insts] / ([llength $stage_rows] * $row_pitch) \
      / $channel_fill)}]
    set stage_x1    [expr {[$nw_box xMax] + $halo}]
    set stage_x2    [expr {$stage_x1 + max($width, 2 * $row_pitch)}]
  }
  set_grid $staging_insts $stage_x1 $stage_x2 $stage_rows
  if {$reader < 2} {
    set west_staging_x2 [expr {max($west_staging_x2, $stage_x2)}]
  }
  lappend fixed_cells {*}$staging_insts
  puts [format "gpl: reader %d's %d staging cells set in x %.3f to %.3f um, rows %d to %d" \
    $reader [llength $staging_insts] [expr {double($stage_x1) / $dbu}] \
    [expr {double($stage_x2) / $dbu}] [lindex $stage_rows 0] [lindex $stage_rows end]]

  # Configuration registers in the order of the cfg_i pins that they drive. The scan swap has
  # made them scan flops; each pin's net has the register's QN as its driver.
  set registers {}
  foreach iterm [[$block findInst $copy] getITerms] {
    if {![string match {cfg_i*} [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "gpl: $copy/[[$iterm getMTerm] getName] has no net"
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![[$driver getMaster] isSequential]} {
      error "gpl: $copy/[[$iterm getMTerm] getName] is not driven by a register"
    }
    set box [$iterm getBBox]
    lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] $driver]
  }
  if {[llength $registers] != 254} {
    error "gpl: $copy has [llength $registers] cfg_i pins driven by registers, not 254"
  }
  set register_insts {}
  foreach entry [lsort -integer -index 0 $registers] {
    lappend register_insts [lindex $entry 1]
  }
  lassign [pin_span $copy {cfg_i*}] cfg_x1 cfg_x2
  if {$reader < 2} {
    set cfg_x1 [expr {max($cfg_x1, $low_x)}]
    set cfg_x2 [expr {min($cfg_x2, $stage_x1 - $row_pitch)}]
  } else {
    set cfg_x1 [expr {max($cfg_x1, $low_x)}]
    set cfg_x2 [expr {min($cfg_x2, $high_x)}]
  }
  set_grid $register_insts $cfg_x1 $cfg_x2 $near_rows
  lappend fixed_cells {*}$register_insts
  puts [format "gpl: reader %d's %d configuration registers set in x %.3f to %.3f um, %d rows" \
    $reader [llength $register_insts] [expr {double($cfg_x1) / $dbu}] \
    [expr {double($cfg_x2) / $dbu}] [llength $near_rows]]
}

# --------------------------------------------------------------------------------------------------
# Global placement
# --------------------------------------------------------------------------------------------------

# The west channel east of the west readers' staging is kept free during global placement. The
# west pair unit's capture of the copies' evt_o pins drew some 200 of its cells into the channel
# there, and about 100 of its nets then crossed the channel's mouth (run grt-r1); kept in the
# band, only the evt_o and fr_i wires cross it. The blockage is removed again, so that later
# stages can place repeaters and hold buffers in the channel.
set pair_blockage [odb::dbBlockage_create $block [expr {$west_staging_x2 + $row_pitch}] \
  [$sw_box yMax] [$sw_box xMax] [$nw_box yMin]]
puts [format "gpl: west channel kept free from x %.3f um during global placement" \
  [expr {double($west_staging_x2 + $row_pitch) / $dbu}]]

global_placement -timing_driven -routability_driven -density $place_density
odb::dbBlockage_destroy $pair_blockage
estimate_parasitics -placement

foreach inst $fixed_cells {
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
