# --------------------------------------------------------------------------------------------------
# drt_eco.tcl: top route repair of the detailed route's last violations
# --------------------------------------------------------------------------------------------------

source flow/tad_top/config.tcl

set in_db  $top_dir/drt.odb
set in_drc $reports/drt_drc.rpt
if {[info exists ::env(DRT_ECO_IN)]} {
  set in_db  $::env(DRT_ECO_IN)/drt.odb
  set in_drc $::env(DRT_ECO_IN)/drt_drc.rpt
}
read_db $in_db
set_top_layers
set block [ord::get_db_block]

# --------------------------------------------------------------------------------------------------
# Nets of the violations
# --------------------------------------------------------------------------------------------------

# The detailed route stage stops after six iterations with a handful of violations (run drt-3:
# 7). Each signal net named in a violation of its report loses its wires here and is routed
# again, with the rest of the route in place; supply nets and obstructions stay as they are, and
# the signal net beside them moves.
if {![file exists $in_drc]} {
  error "drt_eco: no violation report $in_drc"
}
set handle [open $in_drc]
set report_text [read $handle]
close $handle
set violations 0
set names [dict create]
foreach line [split $report_text "\n"] {
  set line [string trim $line]
  if {[string match "violation type:*" $line]} {
    incr violations
  } elseif {[string match "srcs:*" $line]} {
    foreach word [lrange [split $line " "] 1 end] {
      if {[string match "net:*" $word]} {
        dict set names [string range $word 4 end] 1
      }
    }
  }
}
puts "drt_eco: $violations violations in $in_drc"

set rerouted 0
foreach name [dict keys $names] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "drt_eco: the report names net $name, which the database does not hold"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
  puts "drt_eco: rerouting $name"
}
if {$violations > 0 && $rerouted == 0} {
  error "drt_eco: $violations violations and no signal net to reroute"
}

# --------------------------------------------------------------------------------------------------
# Detailed route of those nets
# --------------------------------------------------------------------------------------------------

set drc_report $reports/drt_eco_drc.rpt
file delete -force $drc_report
if {$rerouted > 0} {
  detailed_route -output_drc $drc_report -droute_end_iter 10 -verbose 1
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
set handle [open $reports/drt_eco.figures w]
puts $handle "drc_violations_before $violations"
puts $handle "nets_rerouted $rerouted"
puts $handle "drc_violations $left"
puts $handle "antenna_nets $antenna_nets"
close $handle
puts "drt_eco: $rerouted nets rerouted, $left violations left"
if {$left > 0 || $antenna_nets > 0} {
  puts "drt_eco: NOT CLEAN: $left violations and $antenna_nets antenna nets"
}
write_checkpoint $top_dir/drt_eco.odb
