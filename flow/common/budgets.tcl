# --------------------------------------------------------------------------------------------------
# budgets.tcl: the reader partition's port budgets, read from its SDC
# --------------------------------------------------------------------------------------------------

# The partition's SDC is evaluated in a child interpreter whose timing commands only record the
# port delays, so the budgets are read from the file that the partition was built with. The result
# is a dict from each port pattern of the SDC to {direction in|out max PS min PS}.
proc partition_budgets {sdc_path mode} {
  set child [interp create]
  $child eval {
    set budgets {}
    proc unknown {args} { return "" }
    proc source {args} { return "" }
    proc get_ports {patterns} { return $patterns }
    proc get_clocks {args} { return core_clk }
    proc at_mean_arrival {clock} { return [list -clock $clock] }
    proc record {direction arguments} {
      global budgets
      set ports [lindex $arguments end]
      set side [expr {"-min" in $arguments ? "min" : "max"}]
      set delay [lindex $arguments end-1]
      foreach port $ports {
        dict set budgets $port direction $direction
        dict set budgets $port $side $delay
      }
    }
    proc set_input_delay {args} { record in $args }
    proc set_output_delay {args} { record out $args }
  }
  set handle [open $sdc_path]
  set text [read $handle]
  close $handle
  $child eval [list set ::env(SIGNOFF_MODE) $mode]
  $child eval $text
  set budgets [$child eval {set budgets}]
  interp delete $child
  return $budgets
}

# The budget entry whose port pattern matches a port name (brackets taken literally), or "" if
# none does. An entry without both a -max and a -min delay is an error.
proc budget_entry {budgets name} {
  dict for {pattern entry} $budgets {
    set literal [string map {[ \\[ ] \\]} $pattern]
    if {[string match $literal $name]} {
      if {![dict exists $entry max] || ![dict exists $entry min]} {
        error "port $pattern has no -max or no -min delay in the partition's SDC"
      }
      return $entry
    }
  }
  return ""
}
