# --------------------------------------------------------------------------------------------------
# drt_eco.tcl: partition hold repair on the routed database's extracted parasitics
# --------------------------------------------------------------------------------------------------

source flow/tad_part/config.tcl
source flow/common/slew.tcl

read_corner_libraries {SS FF} $macros
read_db $part_dir/drt.odb
set ::clock_tree_built 1
read_strict_sdc $sdc_file
set_parasitic_estimates
set_partition_layers
set_dont_use $dont_use
require_constrained
set block [ord::get_db_block]

if {![grt::have_routes]} {
  error "drt.odb holds no global route"
}

# The global route stage's layer adjustments, for the incremental route of the changed nets
set grt_adjustments {M2 0.5 M3 0.3 M4 0.15 M5 0.15}
foreach {layer adjustment} $grt_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# --------------------------------------------------------------------------------------------------
# Hold on extracted parasitics
# --------------------------------------------------------------------------------------------------

# Until part-52f the global-route stage repaired hold with an 18 ps margin, which covered the drop
# from its estimates to extracted parasitics (7 to 12 ps at FF) and left +9.4 ps at FF; it took
# 2,046 hold buffers (4.45% of the cell area) and the routed utilization came to 53.5% against
# 52% +- 1. The global-route stage now keeps 8 ps, and the paths that extraction takes under that
# margin are repaired here on the extracted parasitics themselves (rcx.tcl's SPEF; extracting in
# this session would drop the router's patches from the database that it writes).
foreach corner {SS FF} {
  read_spef -corner $corner $part_dir/drt.spef
}

set before [placement_snapshot $block]
set hold_before_ss [corner_worst_slack SS min]
set hold_before_ff [corner_worst_slack FF min]
set setup_before   [corner_worst_slack SS max]

# The new buffers' nets are judged here on estimates and routed below. With 8 ps of margin, part-52h
# took 43 buffers and +8.0 ps at FF here, and the final extraction read +3.2 ps on one of the
# rerouted paths (u_blr.rsmp_o[14] to bank 1's write data), against the goal of +6 ps; 12 ps keeps
# that goal with the same drop.
global_route -start_incremental
repair_timing -hold -hold_margin 12
puts [format "drt_eco: hold %.1f / %.1f ps at SS / FF before the repair, %.1f / %.1f after;\
  setup %.1f ps before, %.1f after" $hold_before_ss $hold_before_ff \
  [corner_worst_slack SS min] [corner_worst_slack FF min] $setup_before \
  [corner_worst_slack SS max]]

# Only the new cells are legalized; every other cell keeps its place and its route.
set locked_insts [legalize_changed_only $block $before]
puts "drt_eco: $locked_insts cells held in place while the new ones were legalized"
connect_supplies
require_supplies_connected

# Hold buffers: cells that this repair added
set hold_count 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    incr hold_count
  }
}

# --------------------------------------------------------------------------------------------------
# Route of the changed nets
# --------------------------------------------------------------------------------------------------

set changed_nets [nets_of_changed $block $before]
foreach name $changed_nets {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "drt_eco: $hold_count hold buffers; [llength $changed_nets] nets lose their wires"
global_route -end_incremental -congestion_report_file $reports/drt_eco_congestion.rpt

set drc_report $reports/drt_eco_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1

set violations 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  foreach line [split [read $handle] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $handle
}
set antenna_nets [check_antennas -report_file $reports/drt_eco_antennas.rpt]
check_placement -verbose
require_constrained

set handle [open $reports/drt_eco.figures w]
puts $handle [format "hold_wns_SS_before_ps %.1f" $hold_before_ss]
puts $handle [format "hold_wns_FF_before_ps %.1f" $hold_before_ff]
puts $handle "hold_buffers $hold_count"
puts $handle "nets_rerouted [llength $changed_nets]"
puts $handle "drc_violations $violations"
puts $handle "antenna_nets $antenna_nets"
close $handle

if {$violations > 0 || $antenna_nets > 0} {
  write_checkpoint $part_dir/drt_eco_failed.odb
  error "the route repair left $violations violations and $antenna_nets antenna nets"
}
write_checkpoint $part_dir/drt_eco.odb
