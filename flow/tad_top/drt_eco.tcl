# --------------------------------------------------------------------------------------------------
# drt_eco.tcl: top ECO on the routed database: slew repair and the route's last violations
# --------------------------------------------------------------------------------------------------

source flow/tad_top/config.tcl
source flow/tad_top/clock.tcl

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

# Each instance's master and place before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getOrient]]
}

global_route -start_incremental
repair_design
detailed_placement
connect_supplies
require_supplies_connected

# Nets of new, resized or moved instances
set changed_nets [dict create]
set changed_insts 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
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
detailed_route -output_drc $drc_report -droute_end_iter 10 -verbose 1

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
puts $handle "instances_changed $changed_insts"
puts $handle "nets_rerouted $rerouted"
puts $handle "drc_violations $left"
puts $handle "antenna_nets $antenna_nets"
close $handle
puts "drt_eco: $rerouted nets rerouted, $left violations left"
if {$left > 0 || $antenna_nets > 0} {
  puts "drt_eco: NOT CLEAN: $left violations and $antenna_nets antenna nets"
}
write_checkpoint $top_dir/drt_eco.odb
