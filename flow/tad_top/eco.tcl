# --------------------------------------------------------------------------------------------------
# eco.tcl: top timing ECO on the routed database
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
read_db $top_dir/drt_eco.odb
set ::clock_tree_built 1
read_strict_sdc $sdc_file
set_top_parasitics
set_dont_use $dont_use
require_constrained

# --------------------------------------------------------------------------------------------------
# Extracted parasitics
# --------------------------------------------------------------------------------------------------

# The parasitics come from rcx.tcl's session: extract_parasitics here would drop the router's
# patches from the database that this stage writes.
foreach corner $corners {
  read_spef -corner $corner $top_dir/drt_eco.spef
}

file delete -force $reports/eco_before.figures
report_corner_slacks $reports/eco_before.figures SS FF
report_checks -path_delay max -scenes SS -group_path_count 20 -endpoint_path_count 1 \
  -format summary -digits 1 > $reports/eco_before_paths.rpt
report_checks -path_delay min -scenes FF -group_path_count 20 -endpoint_path_count 1 \
  -format summary -digits 1 >> $reports/eco_before_paths.rpt

# --------------------------------------------------------------------------------------------------
# Vt swaps
# --------------------------------------------------------------------------------------------------

# A detailed reroute here would be a full one (the router reroutes every net of a routed
# database), so the ECO makes only changes that keep every pin where the router left it: swaps of
# a cell to its twin of another Vt. The kit's three flavours of a cell share one layout apart from
# the implant layers, so a swap needs no new routing, only a new GDS. The resizer's own Vt swap
# crashed on such a database (signal 11 in replaceCell, run eco-1), so the swaps are made here by
# odb's swapMaster, which the timer follows.

# Worst slack (ps) at any pin of a cell (an STA instance) over every scene: min for hold, max for
# setup. get_property gives it in the user's unit (ps) already: up to final-3 this procedure
# scaled it again by sta::time_sta_ui, which put the 20 and 30 ps guards out of use.
proc cell_slack {cell min_max} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_$min_max]
    if {![string is double -strict $slack]} continue
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Every cell on the failing paths of the given check (max or min) at a scene, each once. The
# names are taken before any swap: a swap updates the timing and frees the path objects.
proc failing_path_cells {min_max scene path_count slack_max_ps} {
  set paths [find_timing_paths -path_delay $min_max -scenes $scene -group_path_count $path_count \
    -endpoint_path_count 1 -slack_max $slack_max_ps]
  set cells {}
  set seen [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set cell [get_cells -of_objects [get_property $point pin]]
      set name [get_full_name $cell]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      lappend cells $cell
    }
  }
  return $cells
}

# Worst slack (ps) of the other check, which a swap must keep: hold at both corners for a setup
# swap, setup at the slow corner for a hold swap. It is read from a path search: the timer's
# running worst and total negative slack (worst_slack_scene and the like) were seen to lag behind
# swaps on this database, by hundreds of picoseconds.
proc other_wns {check} {
  if {$check eq "setup"} {
    return [expr {min([corner_worst_slack SS min], [corner_worst_slack FF min])}]
  }
  return [corner_worst_slack SS max]
}

# Rounds of swaps on the failing paths of one check: to the faster twin for setup, where the cell
# keeps guard_ps of hold slack, or to the slower twin for hold, where it keeps guard_ps of setup
# slack. A faster twin also loads its drivers more, so a swap is kept only if the cell's own worst
# slack of the check improves, the check's worst slack at the scene does not fall, and the other
# check's worst slack stays at or above the lesser of zero and its value before; otherwise the
# cell goes back. Each round lists the paths again, those under target_ps of slack. Returns the
# number of swaps kept.
proc vt_swap_rounds {check scene rounds path_count guard_ps target_ps} {
  if {$check eq "setup"} {
    set min_max max
    set other min
    set direction faster
  } else {
    set min_max min
    set other max
    set direction slower
  }
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set cells [failing_path_cells $min_max $scene $path_count $target_ps]
    if {![llength $cells]} {
      break
    }
    set kept 0
    set undone 0
    foreach cell $cells {
      set inst [sta::sta_to_db_inst $cell]
      # Clock cells are never swapped here: the timer does not bring the clock arrivals below a
      # changed clock cell up to date at once, so the check after the swap would read old ones.
      if {$inst eq "NULL" || [$inst isDoNotTouch] || [drives_clock $inst]} continue
      set master [$inst getMaster]
      set twin [vt_twin [$master getName] $direction]
      if {$twin eq ""} continue
      if {[cell_slack $cell $other] < $guard_ps} continue
      set wns [corner_worst_slack $scene $min_max]
      set own [cell_slack $cell $min_max]
      set before_other [other_wns $check]
      $inst swapMaster [[ord::get_db] findMaster $twin]
      set new_wns [corner_worst_slack $scene $min_max]
      set new_own [cell_slack $cell $min_max]
      set after_other [other_wns $check]
      if {$new_own > $own + 0.05 && $new_wns >= $wns - 0.05 \
          && $after_other >= min(0.0, $before_other) - 0.05} {
        incr kept
      } else {
        $inst swapMaster $master
        incr undone
      }
    }
    puts [format "eco: %s at %s, round %d: %d cells on failing paths, %d swapped to the %s twin and kept, %d undone; setup %.1f ps at SS, hold %.1f ps at %s" \
      $check $scene $round [llength $cells] $kept $direction $undone \
      [corner_worst_slack SS max] [corner_worst_slack $scene min] $scene]
    incr total $kept
    if {$kept == 0} {
      break
    }
  }
  return $total
}

# The hierarchy skew as this stage finds it before its swaps (drt_eco.tcl balanced it)
set part_range [partition_arrival_range]
lassign [hierarchy_skew [top_sink_arrivals] $part_range] lo hi skew_before
puts [format "eco: core_clk at SS: %.1f to %.1f ps, skew %.1f ps through the hierarchy" \
  $lo $hi $skew_before]

# Setup first, keeping 20 ps of hold slack at each swapped cell; then hold at each corner, keeping
# 30 ps of setup slack, since a slower cell adds some 5 to 20 ps at SS. Hold paths under 8 ps are
# taken too: flat timing of final-3, with the partitions' own parasitics, read one shift hold path
# at -2.5 ps where this stage's view of the partitions read it as met, and the signed-off top of
# dc02fdd kept +6.0 ps at FF (final-r2 kept +5.3 ps with a target of 5 ps).
# Setup paths under 8 ps are taken as well: with a target of 0 ps the swaps stopped once the
# failing paths were met, and the clean run of e12e31b left the top at +3.0 ps (its first round
# took the worst slack from -2.2 to +3.0 ps with 10 swaps and found no path under 0 ps after it),
# under the +3.6 ps of dc02fdd that the closure asks the top to keep.
set setup_target_ps 8.0
set hold_target_ps 8.0
set setup_swaps [vt_swap_rounds setup SS 8 500 20 $setup_target_ps]
set hold_swaps 0
foreach corner {FF SS} {
  incr hold_swaps [vt_swap_rounds hold $corner 8 500 30 $hold_target_ps]
}
puts "eco: $setup_swaps swaps for setup, $hold_swaps for hold"

set figures $reports/eco.figures
file delete -force $figures
report_corner_slacks $figures SS FF
set handle [open $figures a]
lassign [hierarchy_skew [top_sink_arrivals] $part_range] lo hi skew_after
puts $handle [format "hierarchy_skew_before_ps %.1f" $skew_before]
puts $handle [format "hierarchy_skew_after_ps %.1f" $skew_after]
puts $handle "setup_swaps $setup_swaps"
puts $handle "hold_swaps $hold_swaps"
close $handle
report_checks -path_delay max -scenes SS -group_path_count 20 -endpoint_path_count 1 \
  -format summary -digits 1 > $reports/eco_paths.rpt
report_checks -path_delay min -scenes FF -group_path_count 20 -endpoint_path_count 1 \
  -format summary -digits 1 >> $reports/eco_paths.rpt

check_placement -verbose
write_checkpoint $top_dir/eco.odb
