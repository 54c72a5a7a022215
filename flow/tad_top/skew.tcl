# --------------------------------------------------------------------------------------------------
# skew.tcl: Vt twins, and the core clock's skew through the hierarchy for the routed ECO stages
# --------------------------------------------------------------------------------------------------

# Sourced by drt_eco.tcl and eco.tcl after config.tcl and clock.tcl. The kit's three flavours of a
# cell share one layout apart from the implant layers, so a swap to a twin of another Vt keeps the
# footprint and every pin, and needs no new routing.

# The faster or slower twin of a kit cell, or "" if there is none
proc vt_twin {master_name direction} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master_name -> base flavour]} {
    return ""
  }
  if {$direction eq "faster"} {
    set map {R L L SL}
  } else {
    set map {SL L L R}
  }
  if {![dict exists $map $flavour]} {
    return ""
  }
  set twin ${base}_ASAP7_75t_[dict get $map $flavour]
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

# Whether an instance drives a clock net (a clock buffer or a clock gate)
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Late core_clk arrival (ps, get_property's user unit) at each of the top's clock sinks, over the
# session's scenes (the slow corner's): a dict from the db iterm to the arrival
proc top_sink_arrivals {} {
  set arrivals [dict create]
  foreach pin [top_clock_sinks core_clk] {
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late]} {
      error "skew: no clock arrival at [get_full_name $pin]"
    }
    dict set arrivals [sta::sta_to_db_pin $pin] $late
  }
  return $arrivals
}

# Earliest and latest register clock arrival inside the partitions at SS: each tap's arrival plus
# the partition's own latency from its Liberty view
proc partition_arrival_range {} {
  lassign [partition_tree_latency SS] part_min part_max
  set taps {}
  foreach pin [get_pins u_part_*/clk_i] {
    lappend taps [clock_arrival $pin SS core_clk]
  }
  return [list [expr {[tcl::mathfunc::min {*}$taps] + $part_min}] \
    [expr {[tcl::mathfunc::max {*}$taps] + $part_max}]]
}

# Hierarchy skew (ps) from the top's arrivals and the partitions' range: {earliest latest skew}
proc hierarchy_skew {arrivals part_range} {
  set values [dict values $arrivals]
  set lo [expr {min([tcl::mathfunc::min {*}$values], [lindex $part_range 0])}]
  set hi [expr {max([tcl::mathfunc::max {*}$values], [lindex $part_range 1])}]
  return [list $lo $hi [expr {$hi - $lo}]]
}

# Earliest sink arrival below a clock cell (db instance), through the clock cells below it; a
# partition's clock pin counts with the partitions' earliest. Results are kept in ::skew_memo.
proc earliest_below {inst arrivals part_lo} {
  set name [$inst getName]
  if {[info exists ::skew_memo($name)]} {
    return $::skew_memo($name)
  }
  set earliest 1e9
  foreach out [$inst getITerms] {
    if {![$out isOutputSignal]} continue
    set net [$out getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set load_inst [$load getInst]
      if {[dict exists $arrivals $load]} {
        set value [dict get $arrivals $load]
      } elseif {[[$load_inst getMaster] getName] eq "tad_part"} {
        set value $part_lo
      } elseif {[drives_clock $load_inst]} {
        set value [earliest_below $load_inst $arrivals $part_lo]
      } else {
        continue
      }
      set earliest [expr {min($earliest, $value)}]
    }
  }
  set ::skew_memo($name) $earliest
  return $earliest
}

# The clock input net of a clock cell: its one input on a clock net, or NULL
proc clock_input_net {inst} {
  foreach input [$inst getITerms] {
    if {![$input isInputSignal]} continue
    set net [$input getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return $net
    }
  }
  return NULL
}

# The clock cells that serve only late sinks go to their faster twin, when the skew through the
# hierarchy is over target_ps. A sink is late when it comes more than target_ps after the
# earliest; a cell is taken when every sink below it comes more than target_ps - share_ps after
# the earliest, so that no swap brings an early sink earlier. The walk goes up from each late
# sink's clock pin through such cells. Returns {skew_before skew_after swaps}; the report file
# lists the swapped cells.
proc balance_late_branches {target_ps share_ps report} {
  set part_range [partition_arrival_range]
  set arrivals [top_sink_arrivals]
  lassign [hierarchy_skew $arrivals $part_range] lo hi skew_before
  set handle [open $report w]
  puts $handle [format "# skew.tcl: core_clk at SS %.1f to %.1f ps, skew %.1f ps through the\
    hierarchy (target %.1f ps)" $lo $hi $skew_before $target_ps]
  set swaps 0
  if {$skew_before > $target_ps} {
    array unset ::skew_memo
    set late_limit [expr {$lo + $target_ps}]
    set share_limit [expr {$late_limit - $share_ps}]
    set chosen [dict create]
    dict for {iterm arrival} $arrivals {
      if {$arrival <= $late_limit} continue
      set net [$iterm getNet]
      while {$net ne "NULL"} {
        set driver NULL
        foreach candidate [$net getITerms] {
          if {[$candidate isOutputSignal]} {
            set driver [$candidate getInst]
            break
          }
        }
        if {$driver eq "NULL" || ![drives_clock $driver]} break
        if {[earliest_below $driver $arrivals [lindex $part_range 0]] <= $share_limit} break
        dict set chosen [$driver getName] $driver
        set net [clock_input_net $driver]
      }
    }
    foreach name [lsort [dict keys $chosen]] {
      set inst [dict get $chosen $name]
      set master [[$inst getMaster] getName]
      set twin [vt_twin $master faster]
      if {$twin eq ""} continue
      $inst swapMaster [[ord::get_db] findMaster $twin]
      puts $handle "$name $master -> $twin"
      incr swaps
    }
    # The timer does not bring clock arrivals below a swapped clock cell up to date by itself
    sta::delays_invalid
    set arrivals [top_sink_arrivals]
  }
  lassign [hierarchy_skew $arrivals $part_range] lo hi skew_after
  puts $handle [format "# %d clock cells swapped; core_clk at SS %.1f to %.1f ps, skew %.1f ps" \
    $swaps $lo $hi $skew_after]
  close $handle
  return [list $skew_before $skew_after $swaps]
}

# Clock pins of the top over the slew goal (ps, at the session's slow scene): the clock cell that
# drives each goes to its faster Vt twin. Returns the worst clock pin slew before and after, and
# the number of swaps.
proc sharpen_clock_pins {goal_ps report} {
  set handle [open $report w]
  set chosen [dict create]
  set worst_before 0.0
  foreach clock {core_clk ring_clk} {
    foreach pin [top_clock_sinks $clock] {
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} {
        error "skew: no slew at [get_full_name $pin]"
      }
      set worst_before [expr {max($worst_before, $slew)}]
      if {$slew <= $goal_ps} continue
      set net [[sta::sta_to_db_pin $pin] getNet]
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
          dict set chosen [$driver getName] $driver
          puts $handle [format "%-60s %6.1f  %s" [get_full_name $pin] $slew [$driver getName]]
        }
      }
    }
  }
  set swaps 0
  foreach name [lsort [dict keys $chosen]] {
    set inst [dict get $chosen $name]
    set master [[$inst getMaster] getName]
    set twin [vt_twin $master faster]
    if {$twin eq ""} {
      puts $handle "$name $master has no faster twin"
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $twin]
    puts $handle "$name $master -> $twin"
    incr swaps
  }
  # The timer does not bring clock arrivals below a swapped clock cell up to date by itself
  sta::delays_invalid
  set worst_after 0.0
  foreach clock {core_clk ring_clk} {
    foreach pin [top_clock_sinks $clock] {
      set worst_after [expr {max($worst_after, [get_property $pin slew_max])}]
    }
  }
  puts $handle [format "# %d clock cells swapped; worst clock pin slew %.1f to %.1f ps (goal %.1f ps)" \
    $swaps $worst_before $worst_after $goal_ps]
  close $handle
  return [list $worst_before $worst_after $swaps]
}
