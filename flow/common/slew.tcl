# --------------------------------------------------------------------------------------------------
# slew.tcl: slew repair judged on the session's own parasitics
# --------------------------------------------------------------------------------------------------

# Sourced by the top's route repair (drt_eco.tcl, extracted parasitics, then global-route
# estimates), its timing ECO (eco.tcl, for footprint_name) and the partition's global-route stage
# (grt.tcl, global-route estimates), after the level's config.tcl.
#
# Why not repair_design: the resizer estimates every net again before it repairs, from a Steiner
# tree of the pins (placement estimates). On the routed top a long net runs around the keep-out,
# the partitions and the SRAMs, and the estimate missed by far: on drt-3, the D pin of
# gen_act[0].u_llrbuf.llr_nq[22] read 158 ps on the estimate and 345 ps extracted, and wire7842/A
# 135 ps against 530 ps. On global route estimates it read 302 and 494 ps, but repair_design then
# builds its buffer trees from the global routes and stopped on a net whose route did not reach
# every pin (RSZ-0074). So each slow net is judged here on the extracted parasitics and mended
# where it is:
#   1. its driver goes to a larger drive of its own family (and the family's LVT flavour), the
#      smallest one that brings the net under the goal, as long as the nets into the driver stay
#      under the target;
#   2. if no size does, the net is RC-bound: a repeater is set on the net's path, halfway from the
#      driver to its slow loads, and takes those loads.
# Both leave the other nets' extracted parasitics valid: a resized cell keeps its nets, and only
# the nets that a repeater splits lose theirs, to be routed again by the stage.

# A master's name without its Vt flavour, which a swap of flavour keeps
proc footprint_name {master_name} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master_name {} base
  return $base
}

# Drive strength from a kit cell name: x1 -> 1.0, x1p5 -> 1.5, xp33 -> 0.33, x6f -> 6.0
proc cell_drive {master_name} {
  if {![regexp {x(\d*)(p(\d+))?f?_ASAP7_75t_(L|R|SL)$} $master_name -> whole - fraction]} {
    return ""
  }
  if {$whole eq ""} {
    set whole 0
  }
  if {$fraction eq ""} {
    set fraction 0
  }
  return [expr {$whole + double("0.$fraction")}]
}

# The cell's family: its name without the drive and the Vt flavour (INVx3_ASAP7_75t_R -> INV)
proc cell_family {master_name} {
  if {![regexp {^(.*)x\d*(p\d+)?f?_ASAP7_75t_(L|R|SL)$} $master_name -> family]} {
    return ""
  }
  return $family
}

# Whether a master may be used: not on the platform's dont-use list, except the scan flops that
# are freed for this repair
proc slew_master_allowed {master_name allowed_patterns} {
  global dont_use
  foreach pattern $allowed_patterns {
    if {[string match $pattern $master_name]} {
      return 1
    }
  }
  foreach pattern $dont_use {
    if {[string match $pattern $master_name]} {
      return 0
    }
  }
  return 1
}

# The LVT masters of a family that drive more than the given master and share its pins, weakest
# first
proc stronger_masters {master allowed_patterns} {
  set name [$master getName]
  set family [cell_family $name]
  set drive [cell_drive $name]
  if {$family eq "" || $drive eq ""} {
    return {}
  }
  set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set candidate_name [$candidate getName]
      if {![string match *_ASAP7_75t_L $candidate_name]} continue
      if {[cell_family $candidate_name] ne $family} continue
      set candidate_drive [cell_drive $candidate_name]
      if {$candidate_drive <= $drive} continue
      if {![slew_master_allowed $candidate_name $allowed_patterns]} continue
      set candidate_pins [lsort [lmap mterm [$candidate getMTerms] {$mterm getName}]]
      if {$candidate_pins ne $pins} continue
      lappend found [list $candidate_drive $candidate]
    }
  }
  return [lmap entry [lsort -real -index 0 $found] {lindex $entry 1}]
}

# Worst slew (ps) over the pins of a net
proc net_worst_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Worst slew (ps) over the nets into a cell's inputs (an STA instance)
proc input_nets_worst_slew {cell} {
  set worst 0.0
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] ne "input"} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set slew [net_worst_slew $net]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Nets with a pin over the target (ps), the worst first: a list of {net_name worst_slew}
proc slow_nets {target_ps} {
  set worst_of [dict create]
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $target_ps} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set name [get_full_name $net]
    if {![dict exists $worst_of $name] || [dict get $worst_of $name] < $slew} {
      dict set worst_of $name $slew
    }
  }
  set list {}
  dict for {name slew} $worst_of {
    lappend list [list $name $slew]
  }
  return [lsort -real -decreasing -index 1 $list]
}

# A pin's location (dbu): the middle of its shapes
proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Whether a point (dbu) lies on a placement row, that is, where a cell may stand: the rows are cut
# around the partitions, the SRAMs, the keep-out with its margin and the clock root
proc on_a_row {block x y} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

# A point on a placement row about halfway along one of the two L-shaped paths from (x1, y1) to
# (x2, y2): the fraction of the path is tried at 0.5 first, then further from the middle; "" if
# neither path has a row point between 0.25 and 0.75 of its length
proc halfway_row_point {block x1 y1 x2 y2} {
  set dx [expr {$x2 - $x1}]
  set dy [expr {$y2 - $y1}]
  set length [expr {abs($dx) + abs($dy)}]
  if {$length == 0} {
    return [list $x1 $y1]
  }
  foreach fraction {0.50 0.45 0.55 0.40 0.60 0.35 0.65 0.30 0.70 0.25 0.75} {
    set along [expr {$fraction * $length}]
    # Horizontal leg first, then vertical; and the reverse
    foreach order {xy yx} {
      if {$order eq "xy"} {
        if {$along <= abs($dx)} {
          set x [expr {$x1 + ($dx < 0 ? -$along : $along)}]
          set y $y1
        } else {
          set x $x2
          set rest [expr {$along - abs($dx)}]
          set y [expr {$y1 + ($dy < 0 ? -$rest : $rest)}]
        }
      } else {
        if {$along <= abs($dy)} {
          set x $x1
          set y [expr {$y1 + ($dy < 0 ? -$along : $along)}]
        } else {
          set y $y2
          set rest [expr {$along - abs($dy)}]
          set x [expr {$x1 + ($dx < 0 ? -$rest : $rest)}]
        }
      }
      set x [expr {int(round($x))}]
      set y [expr {int(round($y))}]
      if {[on_a_row $block $x $y]} {
        return [list $x $y]
      }
    }
  }
  return ""
}

# Repair of the slow nets (of those named in only_nets, if it is given). basis names the
# parasitics that the session has annotated (such as "extracted parasitics" or "global-route
# estimates"), for the report's header. Each line of the report names the net, its worst slew
# before, and what was done. Returns a dict: resized, repeaters, left (nets still over the goal
# that no step could take), changed (names of the resized and new instances).
proc repair_slow_nets {target_ps goal_ps repeater_master allowed_patterns report_path basis \
    {only_nets {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set repeater [[ord::get_db] findMaster $repeater_master]
  if {$repeater eq "NULL"} {
    error "slew: no master $repeater_master"
  }
  set report [open $report_path w]
  puts $report "# slew.tcl: nets with a pin over $target_ps ps on $basis at the\
    session's scenes, and their repair (goal $goal_ps ps)"
  set resized 0
  set repeaters 0
  set left 0
  set changed {}
  set only [dict create]
  foreach name $only_nets {
    dict set only $name 1
  }
  foreach entry [slow_nets $target_ps] {
    lassign $entry net_name worst_before
    if {[dict size $only] > 0 && ![dict exists $only $net_name]} continue
    set net [get_nets $net_name]
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net isSpecial] || [$db_net getSigType] ne "SIGNAL"} continue
    # The driver: a cell's output pin, or a partition's output, or none for an input port
    set driver_pin ""
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] eq "output"} {
        set driver_pin $pin
      }
    }
    set line [format "%-48s %7.1f" $net_name $worst_before]
    if {$driver_pin eq ""} {
      incr left
      puts $report "$line  LEFT: driven by a port"
      continue
    }
    set driver_iterm [sta::sta_to_db_pin $driver_pin]
    set cell [get_cells -of_objects $driver_pin]
    set inst [sta::sta_to_db_inst $cell]
    set worst [net_worst_slew $net]

    # A tie cell's net holds a constant and never switches. The partition's run part-52e gave
    # one such net (a TIEHI to 64 regfile mask pins) a repeater, whose output then read 711 ps.
    if {[string match TIE* [[$inst getMaster] getName]]} {
      puts $report "$line  skipped: constant, driven by [[$inst getMaster] getName]"
      continue
    }

    # Step 1: the smallest stronger driver that brings the net under the goal. If none does, the
    # net is RC-bound and gets a repeater with its driver as it was; the strongest improvement is
    # kept only where no repeater can be placed.
    set original [$inst getMaster]
    set best ""
    set best_worst $worst
    set upsized 0
    if {[$original getType] eq "CORE" && ![$inst isDoNotTouch]} {
      set input_limit [expr {max($target_ps, [input_nets_worst_slew $cell])}]
      foreach candidate [stronger_masters $original $allowed_patterns] {
        $inst swapMaster $candidate
        set candidate_worst [net_worst_slew $net]
        if {[input_nets_worst_slew $cell] <= $input_limit && $candidate_worst < $best_worst} {
          set best $candidate
          set best_worst $candidate_worst
          if {$candidate_worst <= $goal_ps} break
        }
      }
      if {$best ne "" && $best_worst <= $goal_ps} {
        $inst swapMaster $best
        set worst $best_worst
        set upsized 1
        incr resized
        lappend changed [$inst getName]
        append line [format "  %s -> %s: %.1f" [$original getName] [$best getName] $worst]
      } else {
        $inst swapMaster $original
      }
    }
    if {$upsized} {
      puts $report $line
      continue
    }

    # Step 2: a repeater about halfway along the path to the loads that are still over the goal
    set slow_loads {}
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] ne "input"} continue
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew] && $slew > $goal_ps} {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL"} {
          lappend slow_loads $iterm
        }
      }
    }
    set point ""
    if {[llength $slow_loads] > 0} {
      set sum_x 0
      set sum_y 0
      foreach iterm $slow_loads {
        lassign [pin_location $iterm] x y
        incr sum_x $x
        incr sum_y $y
      }
      set load_x [expr {$sum_x / [llength $slow_loads]}]
      set load_y [expr {$sum_y / [llength $slow_loads]}]
      lassign [pin_location $driver_iterm] driver_x driver_y
      set point [halfway_row_point $block $driver_x $driver_y $load_x $load_y]
    }
    if {$point eq ""} {
      if {$best ne "" && $best_worst < $worst - 5.0} {
        $inst swapMaster $best
        incr resized
        lappend changed [$inst getName]
        append line [format "  %s -> %s: %.1f" [$original getName] [$best getName] $best_worst]
      }
      incr left
      puts $report "$line  LEFT: no slow load, or no row point halfway to the slow loads"
      continue
    }
    incr repeaters
    # The next free name: a later repair in the same session continues the numbering
    set number 1
    while {[$block findInst "slew_buf_$number"] ne "NULL" \
        || [$block findNet "slew_net_$number"] ne "NULL"} {
      incr number
    }
    set name "slew_buf_$number"
    set new_net [odb::dbNet_create $block "slew_net_$number"]
    set buffer [odb::dbInst_create $block $repeater $name]
    lassign $point x y
    $buffer setLocation [expr {$x - [$repeater getWidth] / 2}] \
      [expr {$y - [$repeater getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    foreach iterm $slow_loads {
      $iterm disconnect
      $iterm connect $new_net
    }
    [$buffer findITerm A] connect $db_net
    [$buffer findITerm Y] connect $new_net
    lappend changed $name
    append line [format "  repeater %s (%s) at (%.2f, %.2f) um for %d loads" $name \
      $repeater_master [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $slow_loads]]
    puts $report $line
  }
  close $report
  return [dict create resized $resized repeaters $repeaters left $left changed $changed]
}

# Legalization that moves only new and resized cells: every other placed cell is locked for the
# run of detailed_placement and set free again after it, so that no untouched net loses its route.
# before is a dict from instance name to {footprint location orientation}.
proc legalize_changed_only {block before} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    set footprint [footprint_name [[$inst getMaster] getName]]
    if {[lindex [dict get $before $name] 0] ne $footprint} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return [llength $locked]
}

# Each instance's footprint, place and orientation, by name
proc placement_snapshot {block} {
  set snapshot [dict create]
  foreach inst [$block getInsts] {
    dict set snapshot [$inst getName] [list [footprint_name [[$inst getMaster] getName]] \
      [$inst getLocation] [$inst getOrient]]
  }
  return $snapshot
}

# Names of the nets (signal or clock, not supply) of the instances that are new, or whose
# footprint, place or orientation differs from the snapshot
proc nets_of_changed {block snapshot} {
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [footprint_name [[$inst getMaster] getName]] [$inst getLocation] \
      [$inst getOrient]]
    if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set nets [$net getName] 1
    }
  }
  return [dict keys $nets]
}
