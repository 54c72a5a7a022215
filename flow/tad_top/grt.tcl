# --------------------------------------------------------------------------------------------------
# grt.tcl: top global route and repair on its parasitics
# --------------------------------------------------------------------------------------------------

source flow/tad_top/config.tcl
source flow/tad_top/clock.tcl

set corners {SS FF}
read_corner_libraries $corners $macros
foreach corner $corners {
  read_liberty -corner $corner [part_repair_lib $corner]
}
read_db $top_dir/cts.odb
set ::clock_tree_built 1
read_strict_sdc $sdc_file
set_top_parasitics
set_top_layers
set_dont_use $dont_use
require_constrained

set block [ord::get_db_block]

# --------------------------------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------------------------------

# Clock nets that drive other clock cells (the H-tree and the upper levels of the top's trees) run
# on M6 and M7; leaf nets take the signal layers.
set_routing_layers -signal M2-$max_routing_layer -clock M6-$max_routing_layer

# Each partition's clk_i pin is an M4 stub on its band-facing edge, on the partition's own M4
# tracks. Placed at the top, the copies' stubs fall 6 to 24 nm off the top's M4 tracks, and the
# router then finds no access point to them (DRT-0073). One more M4 track runs along each tap.
set m4_grid  [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_pitch [expr {[lindex [$m4_grid getGridY] 1] - [lindex [$m4_grid getGridY] 0]}]
set tap_rows {}
foreach iterm [get_pins u_part_*/clk_i] {
  set box [[sta::sta_to_db_pin $iterm] getBBox]
  set row [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$row ni $tap_rows && ($row - [lindex [$m4_grid getGridY] 0]) % $m4_pitch != 0} {
    lappend tap_rows $row
    $m4_grid addGridPatternY $row 1 $m4_pitch
  }
}
puts "grt: M4 tracks added at [llength $tap_rows] tap rows"

# The tree builder and the H-tree give their clock nets a non-default rule (double spacing).
# Where they run through congestion, the router takes the rule off one net at a time and routes
# everything again: run grt-3 spent four rounds of 20 iterations (two hours) taking it off 21 nets,
# and run grt-4, with the rule on the H-tree alone, began a second round for it. Every clock net is
# routed at default spacing from the start, the H-tree too.
set ndr_cleared 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  $net setNonDefaultRule NULL
  incr ndr_cleared
}
puts "grt: non-default rule taken off $ndr_cleared clock nets"

# Over the partitions only M6 (horizontal) and M7 (vertical) are free, and the traffic between a
# channel and the band must detour over them where the channel's mouth is full (run grt-probe-3,
# runs/tad_top_congestion.rst). Their adjustment is lowered to 0.10; the power straps already
# take a fifth of M6 and an eighth of M7. The route may end with some overflow, which the report
# counts and detailed routing must then clear.
set_global_routing_layer_adjustment M6-$max_routing_layer 0.10

# The router writes a congestion report only where congestion is left, so old ones go first.
foreach name {grt_congestion grt_congestion_design} {
  file delete -force $reports/$name.rpt
}

# The 10% of nets with the least slack on placement parasitics are routed first and keep their
# straight routes in the congestion iterations: the crossings from the bridge's held address to
# the read multiplexers in the channels (limit 0.889 ns) were taken round the channels' mouths and
# failed by up to 559.6 ps after routing (run eco-1).
pin_access
global_route -congestion_report_file $reports/grt_congestion.rpt -congestion_iterations 20 \
  -critical_nets_percentage 10 -allow_congestion -verbose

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
global_route -end_incremental -allow_congestion -congestion_iterations 5 \
  -congestion_report_file $reports/grt_congestion_design.rpt

# No timing repair here: in this session the routes are in memory and every move reroutes its
# nets, which took 10 to 25 minutes an iteration in runs grt-6 to grt-8. Setup and hold are
# repaired from the saved global route in a session of its own (grt_repair.tcl), and the last
# setup misses by Vt swaps on the routed database's extracted parasitics (eco.tcl).
check_placement -verbose

connect_supplies
require_supplies_connected
require_constrained

# --------------------------------------------------------------------------------------------------
# H-tree guides
# --------------------------------------------------------------------------------------------------

# The split and the legs take the planned path (htree_guides.tcl). The router's own routes stay in
# this session's memory, so the clock figures below are those of the router's routes; the repair
# session rebuilds its routes from the saved guides, and its figures are those of the plan.
source flow/tad_top/htree_guides.tcl
set_htree_leg_guides $block
puts "grt: planned guides set on the H-tree's split and legs"

# --------------------------------------------------------------------------------------------------
# H-tree layers
# --------------------------------------------------------------------------------------------------

# The H-tree's wires must stay on M6 and M7; only the vias down to the buffers' and taps' pins
# reach below. The route guides of each net are summed per layer along their length.
set handle [open $reports/grt_htree.txt w]
set low_length 0.0
foreach net [$block getNets] {
  if {![string match htree_* [$net getName]]} {
    continue
  }
  set lengths {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set length [expr {max([$box dx], [$box dy]) / double([$block getDbUnitsPerMicron])}]
    set layer  [[$guide getLayer] getName]
    if {![dict exists $lengths $layer]} {
      dict set lengths $layer 0.0
    }
    dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
  }
  set line [format "%-28s" [$net getName]]
  dict for {layer length} $lengths {
    append line [format " %s %.1f" $layer $length]
    if {$layer ni {M6 M7}} {
      set low_length [expr {$low_length + $length}]
    }
  }
  puts $handle $line
}
close $handle
puts [format "grt: H-tree guides below M6 %.1f um" $low_length]

# --------------------------------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_corner_slacks $figures SS FF

# Congested regions left by the last incremental route
set congested 0
if {[file exists $reports/grt_congestion_design.rpt]} {
  set handle [open $reports/grt_congestion_design.rpt]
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
puts "grt: $congested congested regions left"
report_clock_figures $figures $corners
report_checks -path_delay max -scenes SS -group_path_count 10 -endpoint_path_count 1 \
  -format summary -digits 1 > $reports/grt_paths.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 -endpoint_path_count 1 \
  -format summary -digits 1 >> $reports/grt_paths.rpt
report_checks -path_delay max -scenes SS -fields {fanout cap slew} -format full_clock_expanded \
  -digits 1 >> $reports/grt_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
  > $reports/grt_electrical.rpt

write_checkpoint $top_dir/grt.odb
