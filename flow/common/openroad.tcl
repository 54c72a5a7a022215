# --------------------------------------------------------------------------------------------------
# openroad.tcl: shared OpenROAD procedures for every level
# --------------------------------------------------------------------------------------------------

source flow/common/platform.tcl

set_thread_count $::env(NUM_THREADS)
source $kit_dir/liberty_suppressions.tcl

# --------------------------------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------------------------------

# Liberty of one corner: standard cells, then each macro's typical-only view
proc read_libraries {corner macros} {
  foreach file [cell_libs $corner] {
    read_liberty $file
  }
  foreach name $macros {
    read_liberty [macro_lib $name]
  }
}

proc read_lefs {macros} {
  global tech_lef cell_lefs
  read_lef $tech_lef
  foreach file $cell_lefs {
    read_lef $file
  }
  foreach name $macros {
    read_lef [macro_lef $name]
  }
}

# Wire estimates: the platform's layer values, with clock nets on M5 as the tree will route them
proc set_parasitic_estimates {} {
  global kit_dir
  source $kit_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# --------------------------------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------------------------------

# An object query in the SDC that finds nothing stops the stage. OpenSTA only warns about it, so
# the get_* commands are wrapped while the file is read.
set strict_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc strict_query {command args} {
  set found [::tad_loose_$command {*}$args]
  if {[llength $found] == 0 && "-quiet" ni $args} {
    error "SDC: $command $args matches nothing"
  }
  return $found
}

proc read_strict_sdc {path} {
  global strict_queries
  foreach command $strict_queries {
    rename ::$command ::tad_loose_$command
    interp alias {} ::$command {} strict_query $command
  }
  set failed [catch {read_sdc $path} message]
  foreach command $strict_queries {
    interp alias {} ::$command {}
    rename ::tad_loose_$command ::$command
  }
  if {$failed} {
    error $message
  }
}

# Every endpoint constrained, every register clocked, every port delayed, no loop
proc require_constrained {} {
  if {![check_setup -verbose]} {
    error "check_setup is not clean"
  }
  puts "check_setup: clean"
}

# --------------------------------------------------------------------------------------------------
# Supplies
# --------------------------------------------------------------------------------------------------

proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
  global_connect
}

# A supply pin left without a net stops the stage.
proc require_supplies_connected {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      if {[$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are unconnected"
  }
}

# --------------------------------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------------------------------

# Each macro is fixed, lies inside the core on the manufacturing grid, and overlaps no other macro.
proc require_legal_macros {} {
  set block [ord::get_db_block]
  set grid  [[ord::get_db_tech] getManufacturingGrid]
  set core  [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    set llx  [$box xMin]
    set lly  [$box yMin]
    set urx  [$box xMax]
    set ury  [$box yMax]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is not fixed in place"
    }
    if {$llx < [$core xMin] || $lly < [$core yMin] || $urx > [$core xMax] || $ury > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    if {$llx % $grid != 0 || $lly % $grid != 0} {
      error "macro $name is off the manufacturing grid"
    }
    foreach {other olx oly oux ouy} $boxes {
      if {$llx < $oux && $olx < $urx && $lly < $ouy && $oly < $ury} {
        error "macro $name overlaps $other"
      }
    }
    lappend boxes $name $llx $lly $urx $ury
  }
  puts "macros: [expr {[llength $boxes] / 5}] legal"
}

# --------------------------------------------------------------------------------------------------
# Checkpoints
# --------------------------------------------------------------------------------------------------

proc write_checkpoint {path} {
  file mkdir [file dirname $path]
  write_db $path.tmp
  file rename -force $path.tmp $path
}

# --------------------------------------------------------------------------------------------------
# Corners
# --------------------------------------------------------------------------------------------------

# Several corners in one session, for repair after the clock tree: setup at SS, hold at SS and FF.
# The macros' typical-only views stand in at every corner.
proc read_corner_libraries {corners macros} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [cell_libs $corner] {
      read_liberty -corner $corner $file
    }
    foreach name $macros {
      read_liberty -corner $corner [macro_lib $name]
    }
  }
}

# Worst slack of one corner in ps, setup (max) or hold (min)
proc corner_worst_slack {corner min_max} {
  set paths [find_timing_paths -path_delay $min_max -scenes $corner -group_path_count 1 \
    -sort_by_slack]
  if {[llength $paths] == 0} {
    error "no constrained $min_max path at corner $corner"
  }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

# Setup at the slow corner, hold at both, as one line of a stage's figures
proc report_corner_slacks {path slow fast} {
  set setup_wns [corner_worst_slack $slow max]
  set hold_slow [corner_worst_slack $slow min]
  set hold_fast [corner_worst_slack $fast min]
  set handle [open $path a]
  puts $handle [format "setup_wns_ps %.1f" $setup_wns]
  puts $handle [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $handle [format "hold_wns_%s_ps %.1f" $slow $hold_slow]
  puts $handle [format "hold_wns_%s_ps %.1f" $fast $hold_fast]
  puts $handle [format "hold_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  close $handle
}
