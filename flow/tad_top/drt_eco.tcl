# --------------------------------------------------------------------------------------------------
# drt_eco.tcl: top ECO on the routed database: slew repair and the route's last violations
# --------------------------------------------------------------------------------------------------

source flow/tad_top/config.tcl
source flow/tad_top/clock.tcl
source flow/tad_top/skew.tcl

set corners {SS FF}
read_corner_libraries $corners $macros
foreach corner $corners {
  read_liberty -corner $corner [part_lib $corner]
}
read_db $top_dir/drt.odb
set ::clock_tree_built 1
read_strict_sdc $sdc_file
set_top_parasitics
set_top_layers
set_dont_use $dont_use
require_constrained
set block [ord::get_db_block]

# The global route stage's layer settings, for the incremental route of the changed nets
set_routing_layers -signal M2-$max_routing_layer -clock M6-$max_routing_layer
set_global_routing_layer_adjustment M6-$max_routing_layer 0.10
if {![grt::have_routes]} {
  error "drt.odb holds no global route"
}

# --------------------------------------------------------------------------------------------------
# Slew and load repair on extracted parasitics
# --------------------------------------------------------------------------------------------------

# Sign-off of the route of run drt-3 found 59 pins over the 320 ps slew limit at SS. Most were
# driven by flops of the pair unit that the placer had set beside the west channel's mouth and
# whose loads lie south of the keep-out, and by the east readers' sample nets across the band; the
# global route's estimates had put them under the limit. repair_design sizes and buffers them on
# the routed wires' extracted parasitics; its cells are legalized, and every net of a new, resized
# or moved cell loses its wires and is routed again below.
# The parasitics come from rcx.tcl's session: extract_parasitics here would drop the router's
# patches from the database that this stage writes.
foreach corner $corners {
  read_spef -corner $corner $top_dir/drt.spef
}

# Each instance's footprint and place before the repair: a swap to a Vt twin keeps every pin and
# needs no new route
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [footprint_name [[$inst getMaster] getName]] \
    [$inst getLocation] [$inst getOrient]]
}

# Load pins over the slew target before the repair, for the report: on the extracted parasitics
# of drt.spef. (Read after repair_design, the nets that it changed showed slews that had not been
# brought up to date, so they are not judged here; sign-off judges them.)
set slew_target_ps 280.0
set slow_report [open $reports/drt_eco_slew.rpt w]
puts $slow_report "# drt_eco.tcl: load pins over $slew_target_ps ps at SS or FF on drt.spef, before\
  repair_design"
set slow_pins 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} continue
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew <= $slew_target_ps} continue
  incr slow_pins
  puts $slow_report [format "%s %.1f" [get_full_name $pin] $slew]
}
close $slow_report
puts "drt_eco: $slow_pins load pins over $slew_target_ps ps before repair_design"

# In final-3, sign-off found 40 load pins over the 320 ps limit at SS after this stage (worst
# _32311_/A1, 536 ps). A probe on the global route's parasitics (grt_repair.odb) found the cause:
# the nets are driven by SDFHx1 scan flops of the pair unit, whose QN drives a large buffer that
# an earlier repair had added and four gates 15 um away, at a slew of 481 ps at the flop's own
# output. The output pin has no slew limit of its own, and the platform list keeps every SDF*
# cell from the resizer, so repair_design could neither upsize the flop nor cure the slew by
# buffering behind it. Here the larger scan flops are freed for resizing only (synthesis and
# the scan swap are done). The repair keeps no margin under the limit: these parasitics gave the
# same 536 ps as sign-off at _32311_/A1. With a 15% margin (run drt-eco-2) it took 64 nets, and
# the repeaters that it set on straight lines across the keep-out were legalized at the halo's
# edge, up to 65 um from their loads, which left 47 pins over the limit; without the margin a
# probe on drt.odb took 23 nets (9 resized, 6 buffers) and left 4 partition scan inputs over the
# limit on placement estimates.
unset_dont_use {SDFHx2_ASAP7_75t_* SDFHx3_ASAP7_75t_* SDFHx4_ASAP7_75t_*}
global_route -start_incremental
repair_design
set_dont_use $dont_use

# --------------------------------------------------------------------------------------------------
# Clock skew through the hierarchy, then hold
# --------------------------------------------------------------------------------------------------

# In final-3 the core clock's sinks spread over 106.5 ps at SS, against 100 ps through the
# hierarchy: the event log's gated registers came at 405.4 ps and the pair unit's earliest at
# 298.9, with the partitions' registers between (326 to 361 ps). Routing had widened the spread
# from the tree's estimate of 80.2 ps (cts-17) at both ends. The clock cells that serve only late
# sinks go to their faster Vt twin (skew.tcl), with 8 ps of margin under the limit.
# Tried on the tree's database with a target of 70 ps, 37 cells (the event log's clock gates and
# seven leaf buffers) took the skew from 80.2 to 68.0 ps and hold at FF from +10.0 to -8.3 ps, on
# the scan paths from one log entry into the next, whose clocks now differ. Those are repaired
# here, where the new buffers' nets are routed with the rest below; the ECO stage's Vt swaps only
# slow cells down and cannot lengthen a direct flop-to-flop path enough.
set skew_target_ps 92.0
set skew_share_ps  25.0
lassign [balance_late_branches $skew_target_ps $skew_share_ps $reports/drt_eco_skew.rpt] \
  skew_before skew_after clock_swaps
puts [format "drt_eco: %d clock cells to their faster twin, skew through the hierarchy %.1f to\
  %.1f ps at SS" $clock_swaps $skew_before $skew_after]

set hold_before_ss [corner_worst_slack SS min]
set hold_before_ff [corner_worst_slack FF min]
repair_timing -hold -hold_margin 5
puts [format "drt_eco: hold %.1f / %.1f ps at SS / FF before the repair, %.1f / %.1f after" \
  $hold_before_ss $hold_before_ff [corner_worst_slack SS min] [corner_worst_slack FF min]]

detailed_placement
connect_supplies
require_supplies_connected

# Nets of new, resized or moved instances
set changed_nets [dict create]
set changed_insts 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [footprint_name [[$inst getMaster] getName]] [$inst getLocation] \
    [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed_insts
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set changed_nets [$net getName] 1
  }
}
puts "drt_eco: repair_design changed or moved $changed_insts instances on\
  [dict size $changed_nets] nets"

# --------------------------------------------------------------------------------------------------
# Nets of the route's last violations
# --------------------------------------------------------------------------------------------------

# The detailed route stage stops after six iterations with a handful of violations (run drt-3:
# 7). Each signal net named in a violation of its report is routed again with the rest; supply
# nets and obstructions stay as they are, and the signal net beside them moves.
set in_drc $reports/drt_drc.rpt
if {![file exists $in_drc]} {
  error "drt_eco: no violation report $in_drc"
}
set handle [open $in_drc]
set report_text [read $handle]
close $handle
set violations 0
foreach line [split $report_text "\n"] {
  set line [string trim $line]
  if {[string match "violation type:*" $line]} {
    incr violations
  } elseif {[string match "srcs:*" $line]} {
    foreach word [lrange [split $line " "] 1 end] {
      if {[string match "net:*" $word]} {
        set name [string range $word 4 end]
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          error "drt_eco: the report names net $name, which the database does not hold"
        }
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        dict set changed_nets $name 1
      }
    }
  }
}
puts "drt_eco: $violations violations in $in_drc"

# --------------------------------------------------------------------------------------------------
# Route of the changed nets
# --------------------------------------------------------------------------------------------------

set rerouted 0
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "drt_eco: $rerouted nets lose their wires"
if {$violations > 0 && $rerouted == 0} {
  error "drt_eco: $violations violations and no signal net to reroute"
}
global_route -end_incremental -allow_congestion -congestion_iterations 5 \
  -congestion_report_file $reports/drt_eco_congestion.rpt

set drc_report $reports/drt_eco_drc.rpt
file delete -force $drc_report
# Run final-3 ended its ten iterations with one M5 marker against the keep-out's obstruction. The
# iterations after the first work only around the markers that are left, so ten more cost little
# and reach the router's later rip-up schedules, which raise the cost of fixed shapes.
detailed_route -output_drc $drc_report -droute_end_iter 20 -verbose 1

set left 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  foreach line [split [read $handle] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr left
    }
  }
  close $handle
}
set antenna_nets [check_antennas -report_file $reports/drt_eco_antennas.rpt]
check_placement -verbose
require_constrained

set handle [open $reports/drt_eco.figures w]
puts $handle "drc_violations_before $violations"
puts $handle "slow_load_pins_before $slow_pins"
puts $handle "instances_changed $changed_insts"
puts $handle [format "hierarchy_skew_before_ps %.1f" $skew_before]
puts $handle [format "hierarchy_skew_after_ps %.1f" $skew_after]
puts $handle "clock_swaps $clock_swaps"
puts $handle "nets_rerouted $rerouted"
puts $handle "drc_violations $left"
puts $handle "antenna_nets $antenna_nets"
close $handle
puts "drt_eco: $rerouted nets rerouted, $left violations left"
if {$left > 0 || $antenna_nets > 0} {
  puts "drt_eco: NOT CLEAN: $left violations and $antenna_nets antenna nets"
}
write_checkpoint $top_dir/drt_eco.odb
