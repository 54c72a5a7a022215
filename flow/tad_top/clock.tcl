# --------------------------------------------------------------------------------------------------
# clock.tcl: clock arrival figures of the top's stages
# --------------------------------------------------------------------------------------------------

# Latest arrival (ps) of the rising core or ring clock at one pin in one scene, clocks propagated
proc clock_arrival {pin scene clock} {
  # with_output_to_variable evaluates its body in its own scope, so the command is built as a list.
  with_output_to_variable text [list report_arrival -scene $scene -digits 2 $pin]
  if {![regexp [format {\(%s \^\) r [-0-9.]+:([-0-9.]+)} $clock] $text -> late]} {
    error "clock: no rising $clock arrival at [get_full_name $pin] in scene $scene"
  }
  return $late
}

# The partition's own insertion from its clk_i, rising edge, as its Liberty view of the corner
# states it: {min max} in ps
proc partition_tree_latency {corner} {
  set handle [open [part_lib $corner]]
  set text [read $handle]
  close $handle
  set latency {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*} $kind]
    append pattern {values\("([0-9.]+)"\)}
    if {![regexp $pattern $text -> value]} {
      error "clock: no ${kind}_clock_tree_path on clk_i in [part_lib $corner]"
    }
    lappend latency $value
  }
  return $latency
}

# Clock pins of the top's own sinks of one clock: flops, clock gates and SRAMs, not the partitions
proc top_clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "tad_part"} {
      lappend sinks $pin
    }
  }
  if {![llength $sinks]} {
    error "clock: no register of the top on $clock"
  }
  return $sinks
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Tap arrivals and their spread, the top's own insertion and skew, and the estimate through the
# hierarchy: each partition's registers at its tap's arrival plus the partition's Liberty latency.
# Figures are appended to PATH as name and value, one a line.
proc report_clock_figures {path scenes} {
  set handle [open $path a]
  set core_sinks [top_clock_sinks core_clk]
  set ring_sinks [top_clock_sinks ring_clk]
  foreach scene $scenes {
    set taps {}
    foreach pin [get_pins u_part_*/clk_i] {
      set arrival [clock_arrival $pin $scene core_clk]
      lappend taps $arrival
      puts $handle [format "tap_%s_%s_ps %.1f" [get_full_name [get_cells -of_objects $pin]] \
        $scene $arrival]
    }
    set tap_min [tcl::mathfunc::min {*}$taps]
    set tap_max [tcl::mathfunc::max {*}$taps]
    puts $handle [format "tap_spread_%s_ps %.1f" $scene [expr {$tap_max - $tap_min}]]

    set top {}
    foreach pin $core_sinks {
      lappend top [clock_arrival $pin $scene core_clk]
    }
    set top_min [tcl::mathfunc::min {*}$top]
    set top_max [tcl::mathfunc::max {*}$top]
    puts $handle [format "top_latency_%s_ps %.1f %.1f mean %.1f" $scene $top_min $top_max \
      [mean $top]]

    lassign [partition_tree_latency $scene] part_min part_max
    set hier_min [expr {min($top_min, $tap_min + $part_min)}]
    set hier_max [expr {max($top_max, $tap_max + $part_max)}]
    puts $handle [format "partition_latency_%s_ps %.1f %.1f" $scene [expr {$tap_min + $part_min}] \
      [expr {$tap_max + $part_max}]]
    puts $handle [format "hierarchy_insertion_%s_ps %.1f" $scene $hier_max]
    puts $handle [format "hierarchy_skew_%s_ps %.1f" $scene [expr {$hier_max - $hier_min}]]

    set ring {}
    foreach pin $ring_sinks {
      lappend ring [clock_arrival $pin $scene ring_clk]
    }
    puts $handle [format "ring_latency_%s_ps %.1f %.1f" $scene [tcl::mathfunc::min {*}$ring] \
      [tcl::mathfunc::max {*}$ring]]
  }
  close $handle
}
