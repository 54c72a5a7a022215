# --------------------------------------------------------------------------------------------------
# drt_eco.tcl: top ECO on the routed database: slew repair and the route's last violations
# --------------------------------------------------------------------------------------------------

source flow/tad_top/config.tcl
source flow/tad_top/clock.tcl
source flow/tad_top/skew.tcl
source flow/common/slew.tcl

set corners {SS FF}
read_corner_libraries $corners $macros
foreach corner $corners {
  read_liberty -corner $corner [part_repair_lib $corner]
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
# Slew repair on extracted parasitics
# --------------------------------------------------------------------------------------------------

# Sign-off of the route of run drt-3 found 59 pins over the 320 ps slew limit at SS. Most were
# driven by flops of the pair unit that the placer had set beside the west channel's mouth and
# whose loads lie south of the keep-out, and by the east readers' sample nets across the band; the
# global route's estimates had put them under the limit.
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

# Up to final-5 this stage ran repair_design here, first with a 15% margin and then without one.
# Both left pins over the limit (47 and 24): the resizer estimates every net again from a Steiner
# tree of its pins before it repairs, so it judged the nets that run around the keep-out, the
# partitions and the SRAMs far too fast (on drt-3, gen_act[0].u_llrbuf.llr_nq[22]/D read 158 ps
# estimated and 345 ps extracted), and set its repeaters on straight lines across the keep-out.
# slew.tcl judges each net on the extracted parasitics instead and mends it where it is: the
# smallest stronger driver of its family that brings it under the goal, or else a repeater about
# halfway along its path to the slow loads, on a placement row. The nets taken are those over
# 280 ps, and the goal is 260 ps, so that the routing of the changed nets and the extraction of the
# final database can add some 20% before the 320 ps limit. A probe of this repair on drt.odb took
# 61 nets in 8 s. The scan flops SDFHx2 to SDFHx4 are freed for it (the platform's list bars every
# SDF* cell; synthesis and the scan swap are done): on drt-3 a scan flop SDFHx1 drove the worst
# net, _01967_, at 536 ps.
set slew_target_ps 280.0
set slew_goal_ps   260.0
# The incremental global route follows every change from here on, and routes the changed nets below
global_route -start_incremental
set slew_repair [repair_slow_nets $slew_target_ps $slew_goal_ps BUFx6f_ASAP7_75t_L \
  {SDFHx2_ASAP7_75t_* SDFHx3_ASAP7_75t_* SDFHx4_ASAP7_75t_*} $reports/drt_eco_slew.rpt \
  "extracted parasitics"]
set slow_nets_before [expr {[dict get $slew_repair resized] + [dict get $slew_repair repeaters] \
  + [dict get $slew_repair left]}]
puts [format "drt_eco: %d nets over %.0f ps: %d drivers resized, %d repeaters, %d left" \
  $slow_nets_before $slew_target_ps [dict get $slew_repair resized] \
  [dict get $slew_repair repeaters] [dict get $slew_repair left]]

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

# Sign-off holds every clock pin to 60 ps of slew at the typical corner. The routed final-r2 read
# 60.09 ps at TT and 86.0 ps at SS on the event log's gated registers (log_entries[98], behind an
# ICGx2 that drives eight flops over 21 um), so TT reads about 0.70 of SS; pins over 78 ps at SS
# (about 55 ps at TT) get their driver's faster twin. The hold repair below takes the paths that
# the earlier clocks shorten.
set clock_slew_goal_ps 78.0
lassign [sharpen_clock_pins $clock_slew_goal_ps $reports/drt_eco_clock_slew.rpt] \
  clock_slew_before clock_slew_after clock_slew_swaps
puts [format "drt_eco: %d clock cells to their faster twin, worst clock pin slew %.1f to %.1f ps\
  at SS" $clock_slew_swaps $clock_slew_before $clock_slew_after]

# The repair works to 8 ps, the ECO stage's hold target. With 5 ps it left +5.3 ps at FF on
# Release 1.0 and on the working run of cea3161, and the ECO stage's Vt swaps, which keep 30 ps of
# setup slack at each swapped cell, took that to +8.1 ps on the one and only +5.6 ps on the other,
# under the +6.0 ps that the closure asks of the top.
set hold_before_ss [corner_worst_slack SS min]
set hold_before_ff [corner_worst_slack FF min]
repair_timing -hold -hold_margin 8
puts [format "drt_eco: hold %.1f / %.1f ps at SS / FF before the repair, %.1f / %.1f after" \
  $hold_before_ss $hold_before_ff [corner_worst_slack SS min] [corner_worst_slack FF min]]

# Only the new and resized cells are legalized; every other cell keeps its place and its route. In
# final-6 the legalization also moved the neighbours of the resized cells, whose nets were routed
# again: one of them, _01925_, which had been under 280 ps, was given a global route around the
# whole keep-out and reached 489 ps at place5221/A.
set locked_insts [legalize_changed_only $block $before]
puts "drt_eco: $locked_insts cells held in place while the changed ones were legalized"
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
puts "drt_eco: the repairs changed or moved $changed_insts instances on\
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

# Nets whose wires the router rejects. On the top of commit c06406f the detailed route below
# stopped in its first iteration with "[ERROR DRT-1231] Pin log_entries\[976\]$_DFF_P_/SE does
# not have access point", on the scan enable net net8868, which no repair had touched; pin access
# gives that pin its access point in the same session, before and after the repairs. With
# net8868's wire removed and its global route laid again, the route reached 0 violations. Such
# nets (eco_reroute_nets) lose their wires with the changed ones.
set eco_reroute_nets {net8868}
foreach name $eco_reroute_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "drt_eco: eco_reroute_nets names net $name, which the database does not hold"
  }
  dict set changed_nets $name 1
}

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

# --------------------------------------------------------------------------------------------------
# The changed nets on their new global routes
# --------------------------------------------------------------------------------------------------

# A net routed again may not take its old path. Before the detailed route, the changed nets are
# judged on estimates from their new global routes, which follow detours (on drt-3 they read
# 302 ps at the D pin of gen_act[0].u_llrbuf.llr_nq[22] and 494 ps at wire7842/A, where
# extraction gave 345 and 530 ps, and Steiner estimates 158 and 135 ps), and mended in the same
# way. Since these estimates read up to some 17% under extraction, nets over 270 ps are taken and
# brought under 240 ps.
estimate_parasitics -global_routing
set placed_first [placement_snapshot $block]
global_route -start_incremental
set second_repair [repair_slow_nets 270.0 240.0 BUFx6f_ASAP7_75t_L \
  {SDFHx2_ASAP7_75t_* SDFHx3_ASAP7_75t_* SDFHx4_ASAP7_75t_*} $reports/drt_eco_slew2.rpt \
  "global-route estimates" [dict keys $changed_nets]]
set second_changed [expr {[dict get $second_repair resized] + [dict get $second_repair repeaters]}]
puts [format "drt_eco: on the new global routes, %d drivers resized, %d repeaters, %d left" \
  [dict get $second_repair resized] [dict get $second_repair repeaters] \
  [dict get $second_repair left]]
set second_nets {}
if {$second_changed > 0} {
  legalize_changed_only $block $placed_first
  connect_supplies
  require_supplies_connected
  set second_nets [nets_of_changed $block $placed_first]
  foreach name $second_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    dict set changed_nets $name 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
puts "drt_eco: [llength $second_nets] nets of the second repair routed again"
global_route -end_incremental -allow_congestion -congestion_iterations 5 \
  -congestion_report_file $reports/drt_eco_congestion2.rpt
set rerouted [dict size $changed_nets]

set drc_report $reports/drt_eco_drc.rpt
file delete -force $drc_report
# Run final-3 ended its ten iterations with one M5 marker against the keep-out's obstruction. The
# iterations after the first work only around the markers that are left, so ten more cost little
# and reach the router's later rip-up schedules, which raise the cost of fixed shapes.
# A stop of the router on a pin (DRT-1231) names the pin in the log; its net then belongs in
# eco_reroute_nets. A run of the route after such a stop in the same session starts from no wires
# at all, so the stage stops instead.
if {[catch {detailed_route -output_drc $drc_report -droute_end_iter 20 -verbose 1} message]} {
  error "drt_eco: the detailed route stopped ($message); if the log names a pin without access\
    point, add its net to eco_reroute_nets"
}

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
puts $handle "slow_nets_before $slow_nets_before"
puts $handle "slew_drivers_resized [dict get $slew_repair resized]"
puts $handle "slew_repeaters [dict get $slew_repair repeaters]"
puts $handle "slow_nets_left [dict get $slew_repair left]"
puts $handle "second_drivers_resized [dict get $second_repair resized]"
puts $handle "second_repeaters [dict get $second_repair repeaters]"
puts $handle "second_nets_left [dict get $second_repair left]"
puts $handle "instances_changed $changed_insts"
puts $handle [format "hierarchy_skew_before_ps %.1f" $skew_before]
puts $handle [format "hierarchy_skew_after_ps %.1f" $skew_after]
puts $handle "clock_swaps $clock_swaps"
puts $handle [format "clock_pin_slew_before_ps %.1f" $clock_slew_before]
puts $handle [format "clock_pin_slew_after_ps %.1f" $clock_slew_after]
puts $handle "clock_slew_swaps $clock_slew_swaps"
puts $handle "nets_rerouted $rerouted"
puts $handle "drc_violations $left"
puts $handle "antenna_nets $antenna_nets"
close $handle
puts "drt_eco: $rerouted nets rerouted, $left violations left"
if {$left > 0 || $antenna_nets > 0} {
  puts "drt_eco: NOT CLEAN: $left violations and $antenna_nets antenna nets"
}
write_checkpoint $top_dir/drt_eco.odb
