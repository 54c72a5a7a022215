# --------------------------------------------------------------------------------------------------
# cts.tcl: top clock trees below the H-tree, then setup and hold repair
# --------------------------------------------------------------------------------------------------

source flow/tad_top/config.tcl
source flow/tad_top/clock.tcl

set corners {SS FF}
read_corner_libraries $corners $macros
foreach corner $corners {
  read_liberty -corner $corner [part_repair_lib $corner]
}
read_db $top_dir/htree.odb
read_strict_sdc $sdc_file
set_top_parasitics
set_top_layers
set_dont_use $dont_use
require_constrained

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------------------------------
# Port buffers
# --------------------------------------------------------------------------------------------------

# Every data port meets a buffer first, as in the partition. The clock ports are left to the trees.
# Many pins lie over a partition, where there are no rows. The buffer of such a port is set at the
# pins that it drives or is driven by, so that the port's wire crosses the copy on M6 or M7 and
# the legalizer does not take the buffer to the nearest channel, from where the wire to its logic
# ran through the west channel's mouth (run grt-r1: 26 nets of copy outputs and 62 of sample
# inputs across the mouth; the worst setup paths were such outputs, -63.3 ps).
set old_insts [dict create]
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] 1
}
buffer_ports -inputs -outputs

proc over_partition {x y} {
  global block
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

set core  [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  # The port's buffer: the single new instance on the port's net
  set buffer ""
  foreach iterm [$net getITerms] {
    if {![dict exists $old_insts [[$iterm getInst] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq ""} {
    continue
  }
  # The point where the port's wire enters the core
  set pin  [$bterm getBBox]
  set px   [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax])}]
  set py   [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax])}]
  if {![over_partition $px $py]} {
    continue
  }
  # Mean of the pins on the buffer's other side
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$buffer getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || $other eq $net || [$other getSigType] ne "SIGNAL"} {
      continue
    }
    foreach load [$other getITerms] {
      if {[$load getInst] eq $buffer} {
        continue
      }
      set box [$load getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    error "cts: the buffer of port [$bterm getName] drives or is driven by nothing"
  }
  $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  incr moved
}
puts "cts: $moved port buffers set at their logic, their ports lying over a partition"
detailed_placement -max_displacement {100 100}

# --------------------------------------------------------------------------------------------------
# SRAM clock pins
# --------------------------------------------------------------------------------------------------

# The tree builder would put the two SRAM clock pins on a macro tree of their own, at another
# latency than the registers around them. They leave the root net now and are hung on the register
# tree after it is built.
set top_net [$block findNet core_clk_top]
if {$top_net eq "NULL"} {
  error "cts: no root net core_clk_top of the top's tree; run htree.tcl first"
}
set sram_pins {}
foreach iterm [$top_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "fakeram_256x64"} {
    lappend sram_pins $iterm
  }
}
if {[llength $sram_pins] != 2} {
  error "cts: expected two SRAM clock pins on core_clk_top, found [llength $sram_pins]"
}
foreach iterm $sram_pins {
  $iterm disconnect
}
puts "cts: [llength $sram_pins] SRAM clock pins taken off core_clk_top"

# --------------------------------------------------------------------------------------------------
# Clock trees
# --------------------------------------------------------------------------------------------------

# Trees are built only below the H-tree: on the top's root net, on the ring clock, and on every
# gated net behind a clock gate on either. Left off the list, the H-tree would be buffered again and
# a gated net would get no tree.
set ring_net  [[$block findBTerm clk_ring_i] getNet]
set tree_nets [list [$top_net getName] [$ring_net getName]]
foreach root [list $top_net $ring_net] {
  foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend tree_nets [$gated getName]
    }
  }
}
puts "cts: trees on [llength $tree_nets] nets"

set tree_buffer BUFx12_ASAP7_75t_L
set root_buffer BUFx16f_ASAP7_75t_L

# The tree builder looks each name up as written, so the names go as one plain string: a Tcl list
# would add braces around the escaped brackets of the gated nets' names.
repair_clock_inverters
clock_tree_synthesis -clk_nets [join $tree_nets " "] -buf_list $tree_buffer -root_buf $root_buffer \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 20 \
  -balance_levels -repair_clock_nets

connect_supplies
detailed_placement

# --------------------------------------------------------------------------------------------------
# Latency of the top's tree
# --------------------------------------------------------------------------------------------------

set ::clock_tree_built 1
read_strict_sdc $sdc_file
estimate_parasitics -placement

# Sinks below a clock net, through the tree's buffers: flop, clock gate and macro clock pins
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    # The tree builder's dummy loads are buffers and inverters that drive nothing.
    if {[string match BUF* $master] || [string match INV* $master]} {
      set out_net [[$inst findITerm Y] getNet]
      if {$out_net ne "NULL"} {
        lappend sinks {*}[tree_sinks $out_net]
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [clock_arrival $pin SS core_clk]
  }
  return [mean $arrivals]
}

proc sink_mean {iterms} {
  set pins {}
  foreach iterm $iterms {
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  return [mean_arrival $pins]
}

# The register tree's flops and the clock gates hang from the top's root net.
set registers {}
set gates {}
foreach iterm [tree_sinks $top_net] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gates [$iterm getInst]
  } else {
    lappend registers $iterm
  }
}
set reference [sink_mean $registers]
puts [format "cts: register tree mean latency %.1f ps at SS, %d clock gates" $reference \
  [llength $gates]]

# --------------------------------------------------------------------------------------------------
# Gated trees to one clock gate a cluster
# --------------------------------------------------------------------------------------------------

# The tree builder gives every gated net a tree of its own, two or three BUFx16f levels deep even
# for ten flops in 3 um, and does not balance it against the register tree: the gated branches ran
# 30 to 95 ps late. Their buffers go. A gate whose flops lie close together drives them itself;
# a gate with a wider tree is split, one copy of the gate at each leaf buffer's place driving that
# leaf's flops, on the same clock, enable and test enable. Every gated branch is then one gate
# stage below the gates' tree.
set direct_sinks  16
set direct_spread 12.0
set gate_sizes    {8 ICGx2_ASAP7_75t_L 16 ICGx3_ASAP7_75t_L 1000 ICGx5_ASAP7_75t_L}

# Buffers, and the non-buffer sinks directly below each of them, in a gated tree:
# {buffers {driver sinks ...}}, where the first driver is the gate itself
proc gated_tree {gate} {
  set buffers  {}
  set clusters {}
  set pending  [list $gate [[$gate findITerm GCLK] getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending driver net]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master] && ![string match *INV* $master]} {
        lappend sinks $iterm
        continue
      }
      # The tree builder's dummy loads drive nothing.
      lappend buffers $inst
      set out_net [[$inst findITerm Y] getNet]
      if {$out_net ne "NULL"} {
        lappend pending $inst $out_net
      }
    }
    if {[llength $sinks] > 0} {
      lappend clusters $driver $sinks
    }
  }
  return [list $buffers $clusters]
}

# Half perimeter of the box around some pins' instances (um)
proc pin_spread {iterms} {
  global dbu
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {double($width + $height) / $dbu}]
}

# An instance, and the nets that were left without pins
proc remove_instance {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    $iterm disconnect
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
}

proc size_gate {gate load_count} {
  global gate_sizes
  foreach {limit size} $gate_sizes {
    if {$load_count <= $limit} {
      $gate swapMaster [[ord::get_db] findMaster $size]
      return
    }
  }
}

set direct_count 0
set split_count  0
set copies       0
set removed      0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  lassign [gated_tree $gate] buffers clusters
  set sinks {}
  foreach {driver cluster} $clusters {
    lappend sinks {*}$cluster
  }

  if {[llength $sinks] <= $direct_sinks && [pin_spread $sinks] <= $direct_spread} {
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $gated
    }
    size_gate $gate [llength $sinks]
    incr direct_count
  } else {
    set gate_name [$gate getName]
    # The first cluster stays with the gate itself.
    set index 0
    foreach {driver cluster} $clusters {
      if {$index == 0} {
        set copy $gate
        set net  $gated
        incr index
      } else {
        set name ${gate_name}_split_$index
        incr index
        set copy [odb::dbInst_create $block [$gate getMaster] $name]
        set net  [odb::dbNet_create $block ${name}_clk]
        $net setSigType CLOCK
        foreach pin {CLK ENA SE} {
          [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$copy findITerm GCLK] connect $net
        set box [$driver getBBox]
        $copy setLocation [$box xMin] [$box yMin]
        $copy setPlacementStatus PLACED
        incr copies
      }
      foreach iterm $cluster {
        $iterm disconnect
        $iterm connect $net
      }
      size_gate $copy [llength $cluster]
    }
    incr split_count
  }

  foreach buffer $buffers {
    remove_instance $buffer
    incr removed
  }
}
puts "cts: gated trees: $direct_count gates drive their flops, $split_count gates split into\
  $copies more, $removed tree buffers removed"

connect_supplies
detailed_placement
estimate_parasitics -placement

# The gates again, copies included
set gates {}
foreach iterm [tree_sinks $top_net] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gates [$iterm getInst]
  }
}
set reference [sink_mean $registers]

# --------------------------------------------------------------------------------------------------
# Gated branches against the register tree
# --------------------------------------------------------------------------------------------------

# An early branch gets delay buffers ahead of its gate while each brings its flops' mean latency
# closer to the register tree's. Moving late gates up their tree was tried and rejected: each
# move loads the upper net, which makes every gate below it later.
#
# Each step is timed on the nets that it touched alone: estimate_parasitic_net on them, before any
# timing query, gives the same arrivals as a full estimate, in about 50 ms instead of 10 s.
set tolerance    20.0
set aim          8.0
set delay_buffer BUFx2_ASAP7_75t_L
set gate_delays  0

proc estimate_nets {nets} {
  foreach net $nets {
    est::estimate_parasitic_net [sta::find_net [$net getName]]
  }
}

# A delay buffer between a gate's clock pin and its net, at the gate
proc add_delay {gate} {
  global block delay_buffer gate_delays
  set iterm     [$gate findITerm CLK]
  set upper_net [$iterm getNet]
  set name      gate_clock_delay_$gate_delays
  incr gate_delays
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $delay_buffer] $name]
  set net    [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $upper_net
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set box [$gate getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  estimate_nets [list $upper_net $net]
}

# The last delay buffer taken back
proc remove_delay {gate} {
  global gate_delays
  set iterm     [$gate findITerm CLK]
  set buffer    [[[$iterm getNet] getFirstOutput] getInst]
  set upper_net [[$buffer findITerm A] getNet]
  $iterm disconnect
  remove_instance $buffer
  $iterm connect $upper_net
  estimate_nets [list $upper_net]
  incr gate_delays -1
}

proc branch_pins {gate} {
  set pins {}
  foreach iterm [tree_sinks [[$gate findITerm GCLK] getNet]] {
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  return $pins
}

# Two passes, the second on a fresh full estimate and reference
for {set pass 1} {$pass <= 2} {incr pass} {
  foreach gate $gates {
    set pins  [branch_pins $gate]
    set error [expr {[mean_arrival $pins] - $reference}]
    while {$error < -$aim} {
      add_delay $gate
      set new_error [expr {[mean_arrival $pins] - $reference}]
      if {abs($new_error) >= abs($error)} {
        remove_delay $gate
        break
      }
      set error $new_error
    }
  }
  estimate_parasitics -placement
  set reference [sink_mean $registers]
  puts [format "cts: pass %d: %d gate delay buffers, reference %.1f ps" $pass $gate_delays \
    $reference]
}

# Branches still outside the tolerance
set outside   0
set latencies {}
foreach gate $gates {
  set latency [mean_arrival [branch_pins $gate]]
  lappend latencies $latency
  if {abs($latency - $reference) > $tolerance} {
    incr outside
    puts [format "cts: %s branch at %.1f ps" [$gate getName] $latency]
  }
}
puts [format "cts: gated branches %.1f to %.1f ps, %d of %d outside %.0f ps of the register tree" \
  [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] $outside [llength $gates] \
  $tolerance]

# --------------------------------------------------------------------------------------------------
# Partitions against the top
# --------------------------------------------------------------------------------------------------

# The top's registers exchange data with the partitions' port registers, which the clock reaches
# at the tap's arrival plus the partition's own insertion (the middle of its Liberty view's range).
# The later side gets delay buffers: ahead of the H-tree's centre buffer, which moves all four taps
# alike, or ahead of the top's root buffer.
lassign [partition_tree_latency SS] part_min part_max
set part_middle [expr {($part_min + $part_max) / 2.0}]

set top_latency [mean_arrival [top_clock_sinks core_clk]]
set difference  [expr {$top_latency - [mean_arrival [get_pins u_part_*/clk_i]] - $part_middle}]
set step        0.0
set inserted    0
puts [format "cts: top mean latency %.1f ps, partitions' middle %.1f ps at SS" $top_latency \
  [expr {$top_latency - $difference}]]
while {abs($difference) > $step / 2.0 && $inserted < 8} {
  if {$difference > 0} {
    set late_side htree_centre_buffer
  } else {
    set late_side htree_top_buffer
  }
  set box [[$block findInst $late_side] getBBox]
  set location [list [expr {double([$box xMax]) / $dbu + 0.5}] \
    [expr {double([$box yMin]) / $dbu}]]
  set input [get_pins $late_side/A]
  insert_buffer -net [get_nets -of_objects $input] -load_pins $input -buffer_cell $delay_buffer \
    -location $location -buffer_name htree_delay_$inserted
  estimate_parasitics -placement
  set top_latency [mean_arrival [top_clock_sinks core_clk]]
  set before      $difference
  set difference  [expr {$top_latency - [mean_arrival [get_pins u_part_*/clk_i]] - $part_middle}]
  set step        [expr {abs($before - $difference)}]
  incr inserted
  puts [format "cts: delay buffer %d before %s, top against partitions %+.1f ps" $inserted \
    $late_side $difference]
}
detailed_placement

# --------------------------------------------------------------------------------------------------
# SRAM clock pins on the register tree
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
set index 0
foreach iterm $sram_pins {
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

  set sram [[$iterm getInst] getName]
  set name sram_clock_buffer_$index
  set twin [odb::dbInst_create $block [$nearest getMaster] $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$twin findITerm A] connect [[$nearest findITerm A] getNet]
  [$twin findITerm Y] connect $net
  $iterm connect $net

  # Level with the pin, just outside the SRAM's row halo on its pin side; detailed placement
  # legalizes it.
  set sram_box [[$iterm getInst] getBBox]
  if {$pin_x < ([$sram_box xMin] + [$sram_box xMax]) / 2} {
    set twin_x [expr {[$sram_box xMin] - round(($macro_row_halo + 1.0) * $dbu)}]
  } else {
    set twin_x [expr {[$sram_box xMax] + round(($macro_row_halo + 0.5) * $dbu)}]
  }
  $twin setLocation $twin_x $pin_y
  $twin setPlacementStatus PLACED
  puts [format "cts: %s/clk on %s, twin of %s at %.1f um" $sram $name [$nearest getName] \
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

# The RTL's own depth sets most of the setup misses, so repair is bounded and skips the last gasp.
repair_timing -setup -skip_last_gasp -repair_tns 20 -max_iterations 300
detailed_placement

# Hold buffers are the cells that hold repair adds; they are counted against the cell area. Paths
# between the partitions and the top launch and capture on different branches of the H-tree, so
# their hold sees the derates of both branches in full.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
estimate_parasitics -placement
repair_timing -hold -hold_margin 10
detailed_placement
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
puts $handle [format "top_delay_buffers %d" $inserted]
puts $handle [format "hold_buffers %d" $hold_count]
puts $handle [format "hold_buffer_area_um2 %.2f" $hold_area]
puts $handle [format "cell_area_um2 %.2f" $cell_area]
puts $handle [format "hold_buffer_share_pct %.2f" [expr {100.0 * $hold_area / $cell_area}]]
close $handle
report_clock_figures $figures $corners

report_clock_latency -scenes SS -digits 1 >> $reports/cts_clock.rpt
report_clock_skew -setup -scenes SS -digits 1 >> $reports/cts_clock.rpt
report_clock_skew -hold -scenes FF -digits 1 >> $reports/cts_clock.rpt
report_checks -path_delay max -scenes SS -group_path_count 10 -endpoint_path_count 1 \
  -format summary -digits 1 > $reports/cts_paths.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 -endpoint_path_count 1 \
  -format summary -digits 1 >> $reports/cts_paths.rpt
report_checks -path_delay max -scenes SS -fields {fanout cap slew} -format full_clock_expanded \
  -digits 1 >> $reports/cts_paths.rpt
report_checks -path_delay min -scenes FF -fields {fanout cap slew} -format full_clock_expanded \
  -digits 1 >> $reports/cts_paths.rpt

write_checkpoint $top_dir/cts.odb
