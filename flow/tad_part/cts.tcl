# --------------------------------------------------------------------------------------------------
# cts.tcl: partition clock tree, then setup and hold repair
# --------------------------------------------------------------------------------------------------

source flow/tad_part/config.tcl

read_corner_libraries {SS FF} $macros
read_db $part_dir/place.odb
read_strict_sdc $sdc_file
set_parasitic_estimates
set_partition_layers
set_dont_use $dont_use
require_constrained

set block [ord::get_db_block]

# --------------------------------------------------------------------------------------------------
# Port buffers
# --------------------------------------------------------------------------------------------------

# Every data port meets a buffer first, so that each pin has one known load or driver whatever the
# top connects to it. The clock port is left to the tree.
buffer_ports -inputs -outputs
detailed_placement

# --------------------------------------------------------------------------------------------------
# Regfile clock pins
# --------------------------------------------------------------------------------------------------

# The tree builder would put the four regfile clock pins (25 fF each) on a macro tree of their own,
# at another latency than the flops. They leave the clock net now and are hung on the register tree
# after it is built.
set regfile_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "regfile [$inst getName] has no net on $pin"
    }
    lappend regfile_pins $iterm
    $iterm disconnect
  }
}
puts "cts: [llength $regfile_pins] regfile clock pins taken off the clock net"

# --------------------------------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------------------------------

# A BUFx12 tree in the flops' flavour; clusters small enough for the 60 ps clock-pin slew at TT.
set tree_buffer BUFx12_ASAP7_75t_L
set root_buffer BUFx16f_ASAP7_75t_L

repair_clock_inverters
clock_tree_synthesis -buf_list $tree_buffer -root_buf $root_buffer \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 20 \
  -balance_levels -repair_clock_nets

# --------------------------------------------------------------------------------------------------
# Regfile clock pins on the register tree
# --------------------------------------------------------------------------------------------------

# Leaf buffers: tree buffers whose output drives a flop's clock pin
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set out_net [[$inst findITerm Y] getNet]
  foreach iterm [$out_net getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && \
          [[$iterm getMTerm] getName] eq "CLK"} {
      lappend leaves $inst
      break
    }
  }
}
if {[llength $leaves] == 0} {
  error "cts: no leaf buffer of the tree drives a flop"
}

# Each pin gets a twin of the nearest leaf buffer, fed from that leaf's input, so that it sees one
# buffer stage after the same branch point as the flops around it.
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach iterm $regfile_pins {
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set nearest ""
  set best_distance 0
  foreach leaf $leaves {
    set leaf_box [$leaf getBBox]
    set distance [expr {abs([$leaf_box xMin] - $pin_x) + abs([$leaf_box yMin] - $pin_y)}]
    if {$nearest eq "" || $distance < $best_distance} {
      set nearest $leaf
      set best_distance $distance
    }
  }

  set regfile [[$iterm getInst] getName]
  set pin [[$iterm getMTerm] getName]
  set name regfile_clock_buffer_$index
  set twin [odb::dbInst_create $block [$nearest getMaster] $name]
  set net [odb::dbNet_create $block ${name}_$pin]
  $net setSigType CLOCK
  [$twin findITerm A] connect [[$nearest findITerm A] getNet]
  [$twin findITerm Y] connect $net
  $iterm connect $net

  # Level with the pin, one strap pitch west of the regfile's halo. The rails end at the halo, so
  # the last strap pitch before it is fed from one side only: a clock buffer there read 8.3 mV of
  # static drop in the first routed run. Detailed placement legalizes it.
  set regfile_box [[$iterm getInst] getBBox]
  set twin_x [expr {[$regfile_box xMin] - round(($macro_row_halo + $strap_pitch) * $dbu)}]
  $twin setLocation $twin_x $pin_y
  $twin setPlacementStatus PLACED
  puts [format "cts: %s/%s on %s, twin of %s at %.1f um" $regfile $pin $name [$nearest getName] \
    [expr {double($best_distance) / $dbu}]]
  incr index
}

connect_supplies
detailed_placement
check_placement -verbose

# --------------------------------------------------------------------------------------------------
# Timing repair with the built tree
# --------------------------------------------------------------------------------------------------

# Port delays now count from the registers' mean clock arrival: the SDC adds reference pins once
# the tree is built.
set ::clock_tree_built 1
read_strict_sdc $sdc_file
require_constrained
estimate_parasitics -placement

set figures $reports/cts.figures
file delete -force $figures
report_clock_latency -scenes SS -digits 1 > $reports/cts_clock.rpt
report_clock_skew -setup -scenes SS -digits 1 >> $reports/cts_clock.rpt
report_clock_skew -hold -scenes FF -digits 1 >> $reports/cts_clock.rpt
file delete -force $reports/cts_before_repair.figures
report_corner_slacks $reports/cts_before_repair.figures SS FF

repair_timing -setup -skip_last_gasp
detailed_placement

# Hold buffers are the cells that hold repair adds; they are counted against the cell area.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
# Only the misses on these estimates are repaired here, without margin: the margin for the routes
# is kept at the global-route stage (grt.tcl), and the last of it on the extracted parasitics of
# the route (drt_eco.tcl). A probe on part-52g's tree (placement margin 0, 710 buffers here) took
# 207 more hold buffers at a global-route margin of 8 ps and 1,372 at 18 ps.
estimate_parasitics -placement
repair_timing -hold -hold_margin 0
detailed_placement
optimize_mirroring
check_placement -verbose

set hold_count 0
set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {![dict exists $before [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}

connect_supplies
require_supplies_connected

# --------------------------------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------------------------------

estimate_parasitics -placement
report_corner_slacks $figures SS FF
set handle [open $figures a]
puts $handle [format "hold_buffers %d" $hold_count]
puts $handle [format "hold_buffer_area_um2 %.2f" $hold_area]
puts $handle [format "cell_area_um2 %.2f" $cell_area]
puts $handle [format "hold_buffer_share_pct %.2f" [expr {100.0 * $hold_area / $cell_area}]]
close $handle

report_clock_latency -scenes SS -digits 1 >> $reports/cts_clock.rpt
report_clock_skew -setup -scenes SS -digits 1 >> $reports/cts_clock.rpt
report_clock_skew -hold -scenes FF -digits 1 >> $reports/cts_clock.rpt
report_checks -path_delay max -scenes SS -group_path_count 10 -endpoint_path_count 1 \
  -format summary -digits 1 > $reports/cts_paths.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 -endpoint_path_count 1 \
  -format summary -digits 1 >> $reports/cts_paths.rpt
report_checks -path_delay max -scenes SS -fields {fanout cap slew} -format full_clock_expanded \
  -digits 1 >> $reports/cts_paths.rpt

write_checkpoint $part_dir/cts.odb
