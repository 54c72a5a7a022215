# --------------------------------------------------------------------------------------------------
# htree_guides.tcl: route guides of the H-tree's legs drawn from the plan
# --------------------------------------------------------------------------------------------------

# Sourced by grt.tcl after the global route. Each leg of the H-tree (htree.tcl) is a two-pin net
# from its leg buffer on the channels' centre line to one copy's clock pin: M7 over the copy from
# the buffer's row to the pin's row, then a jog on M6 along that row to the copy's edge, and a via
# stack down to the M4 pin in the gcell beside it (the copy keeps M1 to M5 for itself). The global
# router routes the legs like any other net: where the channel's mouth beside the keep-out is full,
# it took the legs of the west copies off that path, down to the die's south edge and up the
# band's edge on M5 (run grt-north-2: tap spread 84.3 ps). Here each leg's guides in the database
# are replaced by the planned path, gcell by gcell, in the form that the router writes them: a wire
# is a box one gcell wide on its own layer, a via a single gcell on the lower layer naming the
# upper one, and the two ends are marked as reaching the pins. The repair sessions rebuild their
# routes, and so their parasitics, from these guides, and detailed routing follows them. The trunk
# and the split are left to the router: their routes kept to M6 and M7 in every run.

# Gcell index of a coordinate (database units) on one axis of the gcell grid
proc gcell_index {grid value} {
  set index 0
  for {set i 0} {$i < [llength $grid]} {incr i} {
    if {[lindex $grid $i] <= $value} {
      set index $i
    } else {
      break
    }
  }
  return $index
}


# Database box of the gcells from (col1, row1) to (col2, row2), in any order
proc gcell_rect {grid_x grid_y col1 row1 col2 row2 x_end y_end} {
  set c1 [expr {min($col1, $col2)}]
  set c2 [expr {max($col1, $col2)}]
  set r1 [expr {min($row1, $row2)}]
  set r2 [expr {max($row1, $row2)}]
  set x2 [expr {$c2 + 1 < [llength $grid_x] ? [lindex $grid_x [expr {$c2 + 1}]] : $x_end}]
  set y2 [expr {$r2 + 1 < [llength $grid_y] ? [lindex $grid_y [expr {$r2 + 1}]] : $y_end}]
  return [odb::new_Rect [lindex $grid_x $c1] [lindex $grid_y $r1] $x2 $y2]
}

# The gcell and layer where the router's guides of a net reach one of its pins: the guide marked
# as reaching a pin whose box meets the pin's. Returns {column row layer}.
proc router_pin_gcell {block net iterm} {
  set grid   [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set pin_box [$iterm getBBox]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {![$guide isConnectedToTerm]} {
      continue
    }
    if {[$box xMin] <= [$pin_box xMax] && [$pin_box xMin] <= [$box xMax] && \
          [$box yMin] <= [$pin_box yMax] && [$pin_box yMin] <= [$box yMax]} {
      # A guide along a row or column may span several gcells: take the one under the pin.
      set x [expr {max([$box xMin], min([$box xMax] - 1, ([$pin_box xMin] + [$pin_box xMax]) / 2))}]
      set y [expr {max([$box yMin], min([$box yMax] - 1, ([$pin_box yMin] + [$pin_box yMax]) / 2))}]
      return [list [gcell_index $grid_x $x] [gcell_index $grid_y $y] [[$guide getLayer] getName]]
    }
  }
  error "htree_guides: no guide of [$net getName] reaches [[$iterm getInst] getName]"
}

# Guides of one plan: {layer via_layer col1 row1 col2 row2 reaches_pin} each
proc write_plan {block net plan} {
  set tech   [ord::get_db_tech]
  set grid   [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set die    [$block getDieArea]
  $net clearGuides
  foreach step $plan {
    lassign $step layer via_layer col1 row1 col2 row2 reaches
    set rect [gcell_rect $grid_x $grid_y $col1 $row1 $col2 $row2 [$die xMax] [$die yMax]]
    set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] \
      $rect 0]
    if {$reaches} {
      $guide setIsConnectedToTerm 1
    }
  }
}

# Via guides from a pin's layer up to M6 in its gcell, the first marked as reaching the pin
proc stack_to_m6 {pin_layer col row} {
  set layers {M1 M2 M3 M4 M5 M6}
  set first [lsearch $layers $pin_layer]
  if {$first < 0} {
    error "htree_guides: pin layer $pin_layer is not in $layers"
  }
  set plan {}
  for {set i $first} {$i < 5} {incr i} {
    lappend plan [list [lindex $layers $i] [lindex $layers [expr {$i + 1}]] $col $row $col $row \
      [expr {$i == $first}]]
  }
  if {$first == 5} {
    lappend plan [list M6 M6 $col $row $col $row 1]
  }
  return $plan
}

# The split: from the centre buffer's output along the channels' centre line on M6 to the four
# leg buffers' inputs. The main wire runs along the centre buffer's gcell row; a buffer in another
# row is reached by M7 in its own column.
proc set_split_guides {block net} {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || [llength $sinks] != 4} {
    error "htree_guides: [$net getName] is not a split from one buffer to four"
  }
  lassign [router_pin_gcell $block $net $driver] main_col main_row driver_layer
  set plan [stack_to_m6 $driver_layer $main_col $main_row]
  set cols [list $main_col]
  foreach iterm $sinks {
    lassign [router_pin_gcell $block $net $iterm] col row layer
    lappend cols $col
    lappend plan {*}[stack_to_m6 $layer $col $row]
    if {$row != $main_row} {
      lappend plan [list M6 M7 $col $row $col $row 0]
      lappend plan [list M7 M7 $col $row $col $main_row 0]
      lappend plan [list M6 M7 $col $main_row $col $main_row 0]
    }
  }
  lappend plan [list M6 M6 [tcl::mathfunc::min {*}$cols] $main_row \
    [tcl::mathfunc::max {*}$cols] $main_row 0]
  write_plan $block $net $plan
}

# Replaces the guides of one leg net by the planned path. The buffer's end keeps the gcell that
# the router gave its output pin (the guide marked as reaching it).
proc set_leg_guides {block net} {
  set tech   [ord::get_db_tech]
  set grid   [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set die    [$block getDieArea]
  set x_end  [$die xMax]
  set y_end  [$die yMax]

  # The leg's two pins: the leg buffer's output and the copy's clock pin
  set buffer_pin ""
  set tap_pin    ""
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "tad_part"} {
      set tap_pin $iterm
    } elseif {[$iterm isOutputSignal]} {
      set buffer_pin $iterm
    }
  }
  if {$buffer_pin eq "" || $tap_pin eq "" || [llength [$net getITerms]] != 2} {
    error "htree_guides: [$net getName] is not a leg from a buffer to one copy's clock pin"
  }

  # The router's gcell of the buffer's pin
  set pin_gcell [router_pin_gcell $block $net $buffer_pin]
  lassign $pin_gcell leg_col leg_row pin_layer

  set tap_box  [$tap_pin getBBox]
  set copy_box [[$tap_pin getInst] getBBox]
  set tap_x    [expr {([$tap_box xMin] + [$tap_box xMax]) / 2}]
  set tap_col  [gcell_index $grid_x $tap_x]
  set tap_row  [gcell_index $grid_y [expr {([$tap_box yMin] + [$tap_box yMax]) / 2}]]
  # The via stack stands in the gcell beside the pin's, on the band's side of the copy's edge.
  if {abs($tap_x - [$copy_box xMax]) < abs($tap_x - [$copy_box xMin])} {
    set drop_col [expr {$tap_col + 1}]
  } else {
    set drop_col [expr {$tap_col - 1}]
  }
  if {$leg_col == $drop_col || $leg_row == $tap_row} {
    error "htree_guides: [$net getName] has no room for its jog"
  }

  set plan [stack_to_m6 $pin_layer $leg_col $leg_row]
  lappend plan [list M6 M7 $leg_col $leg_row $leg_col $leg_row 0]
  lappend plan [list M7 M7 $leg_col $leg_row $leg_col $tap_row 0]
  lappend plan [list M6 M7 $leg_col $tap_row $leg_col $tap_row 0]
  lappend plan [list M6 M6 $leg_col $tap_row $drop_col $tap_row 0]
  lappend plan [list M5 M6 $drop_col $tap_row $drop_col $tap_row 0]
  lappend plan [list M4 M5 $drop_col $tap_row $drop_col $tap_row 0]
  lappend plan [list M4 M4 $tap_col $tap_row $drop_col $tap_row 1]
  write_plan $block $net $plan
  return [llength $plan]
}

# Replaces the guides of the split and of every leg net (htree_leg_*) in the database; returns the
# number of legs.
proc set_htree_leg_guides {block} {
  set split [$block findNet htree_split]
  if {$split eq "NULL"} {
    error "htree_guides: no net htree_split"
  }
  set_split_guides $block $split
  set legs 0
  foreach net [$block getNets] {
    if {[string match htree_leg_* [$net getName]]} {
      set_leg_guides $block $net
      incr legs
    }
  }
  if {$legs != 4} {
    error "htree_guides: found $legs leg nets, expected four"
  }
  return $legs
}
