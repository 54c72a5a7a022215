# --------------------------------------------------------------------------------------------------
# flat_timing.tcl: flat timing of the top and its four partitions
# --------------------------------------------------------------------------------------------------

# Usage: FLAT_MODE=func FLAT_CORNER=SS FLAT_TOP_NETLIST=... FLAT_TOP_SPEF=...
#          FLAT_TOP_PARASITICS=... FLAT_PART_NETLIST=... FLAT_PART_SPEF=... FLAT_OUT=...
#          sta -no_init -exit scripts/flat_timing.tcl
# A path may hold the word CORNER, which stands for the session's corner (signoff writes
# OUT/parasitics/CORNER.spef). FLAT_TOP_SPEF may be "none" before the top is routed, and
# FLAT_TOP_PARASITICS says what the top's SPEF is (extracted, estimated or none); the report
# carries that label. One corner is loaded: setup is judged at SS, hold at SS and FF. In shift,
# scan_en_i is left free (no case analysis), so that the shift paths through the clock gates are
# timed. Any violated path, unclocked register, unconstrained endpoint or partition pin whose
# outside path takes more than its budget exits with 1.

source flow/common/platform.tcl

set part_design tad_part
set part_sdc    constraints/tad_part.sdc
set top_sdc     constraints/tad_top.sdc
set part_copies 4
set setup_margin 27.0
set hold_margin  8.0

# --------------------------------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------------------------------

proc stop {message} {
  puts "flat_timing: $message"
  exit 1
}

foreach name {FLAT_MODE FLAT_CORNER FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_TOP_PARASITICS
              FLAT_PART_NETLIST FLAT_PART_SPEF FLAT_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
if {$mode ni {func shift}} {
  stop "unknown mode $mode"
}
if {$corner ni {SS FF}} {
  stop "unknown corner $corner (setup at SS, hold at SS and FF)"
}

proc input_path {name} {
  global corner
  return [string map [list CORNER $corner] $::env($name)]
}

set top_netlist  [input_path FLAT_TOP_NETLIST]
set top_spef     [input_path FLAT_TOP_SPEF]
set part_netlist [input_path FLAT_PART_NETLIST]
set part_spef    [input_path FLAT_PART_SPEF]
set top_kind     $::env(FLAT_TOP_PARASITICS)
if {$top_kind ni {extracted estimated none}} {
  stop "FLAT_TOP_PARASITICS is $top_kind, not extracted, estimated or none"
}
if {($top_spef eq "none") != ($top_kind eq "none")} {
  stop "FLAT_TOP_SPEF $top_spef does not agree with FLAT_TOP_PARASITICS $top_kind"
}
set required [list $top_netlist $part_netlist $part_spef $part_sdc $top_sdc]
if {$top_spef ne "none"} {
  lappend required $top_spef
}
foreach path $required {
  if {![file isfile $path]} {
    stop "no file $path"
  }
}

file mkdir $::env(FLAT_OUT)
set report_path [file join $::env(FLAT_OUT) flat_${mode}_${corner}.rpt]
set report [open $report_path w]

# Each line goes to the report and to the log
proc say {line} {
  global report
  puts $line
  puts $report $line
}

# --------------------------------------------------------------------------------------------------
# Partition budgets
# --------------------------------------------------------------------------------------------------

# partition_budgets and budget_entry
source flow/common/budgets.tcl

set budgets [partition_budgets $part_sdc $mode]
if {[dict size $budgets] == 0} {
  stop "no port delay in $part_sdc"
}

# The budget entry whose port pattern matches a pin name (brackets taken literally)
proc budget_of {name} {
  global budgets
  if {[catch {budget_entry $budgets $name} entry]} {
    stop $entry
  }
  return $entry
}

# --------------------------------------------------------------------------------------------------
# Views, netlists and parasitics
# --------------------------------------------------------------------------------------------------

foreach file [cell_libs $corner] {
  read_liberty $file
}
read_liberty [macro_lib fakeram_256x64]
read_liberty [macro_lib fakeregfile_128x64]

read_verilog $top_netlist
read_verilog $part_netlist
link_design tad_top

set copies {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq $part_design} {
    lappend copies [get_full_name $cell]
  }
}
set copies [lsort -dictionary $copies]
if {[llength $copies] != $part_copies} {
  stop "[llength $copies] instances of $part_design, expected $part_copies"
}

if {$top_spef ne "none"} {
  read_spef $top_spef
}
foreach copy $copies {
  read_spef -path $copy $part_spef
}

# --------------------------------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------------------------------

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $top_sdc

# Shift: the sign-off SDC holds scan_en_i at 1, which stops every clock edge at the clock gates;
# it is freed here so that the gated flops' shift paths are timed.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en_i]
}

say "flat timing: mode $mode, corner $corner"
say "  top       $top_netlist"
say "  top SPEF  $top_spef ($top_kind parasitics)"
say "  partition $part_netlist, $part_spef read for [join $copies {, }]"
if {$top_kind ne "extracted"} {
  say "  note: the top's nets carry $top_kind parasitics, so these figures are not sign-off figures"
}

# --------------------------------------------------------------------------------------------------
# Slack, unclocked registers and unconstrained endpoints
# --------------------------------------------------------------------------------------------------

set failures 0
proc fail {message} {
  global failures
  incr failures
  say "FAIL $message"
}

set sides {min}
if {$corner eq "SS"} {
  set sides {max min}
}
say ""
foreach side $sides {
  set name [expr {$side eq "max" ? "setup" : "hold"}]
  set wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  say [format "%-6s WNS %10.1f ps   TNS %12.1f ps" $name $wns $tns]
  if {$wns < 0} {
    fail "$name WNS $wns ps in $mode at $corner"
  }
}

# sta::check_timing_cmd flags: no input delay, no output delay, multiple clock, no clock,
# unconstrained endpoints, loops, generated clocks
set unclocked 0
foreach found [sta::check_timing_cmd 0 0 0 1 0 0 0] {
  incr unclocked [llength [lrange $found 1 end]]
}
set unconstrained {}
foreach found [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  foreach name [lrange $found 1 end] {
    lappend unconstrained $name
  }
}

# In shift, scan_en_i is free and has no input delay, so the scan enables that only it reaches
# are unconstrained; the enable is static while the shift clock runs. Every other endpoint counts.
set enable_only 0
if {$mode eq "shift"} {
  set enable_loads {}
  foreach pin [get_fanout -from [get_ports scan_en_i] -endpoints_only -flat] {
    dict set enable_loads [get_full_name $pin] 1
  }
  set others {}
  foreach name $unconstrained {
    if {[dict exists $enable_loads $name]} {
      incr enable_only
    } else {
      lappend others $name
    }
  }
  set unconstrained $others
}
say [format "unclocked register pins %d, unconstrained endpoints %d (%d reached only by scan_en_i)" \
  $unclocked [llength $unconstrained] $enable_only]
if {$unclocked > 0} {
  fail "$unclocked register clock pins have no clock"
}
if {[llength $unconstrained] > 0} {
  fail "[llength $unconstrained] endpoints are unconstrained, such as [lindex $unconstrained 0]"
}

# --------------------------------------------------------------------------------------------------
# Clock arrivals
# --------------------------------------------------------------------------------------------------

# Latency of every core_clk sink (flop and macro clock pins), late and early, in ps
set sinks {}
foreach pin [all_registers -clock_pins] {
  set clock_names {}
  foreach clock [get_property $pin clocks] {
    lappend clock_names [get_name $clock]
  }
  if {"core_clk" ni $clock_names} {
    continue
  }
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  lappend sinks [list [get_full_name $pin] $late $early]
}
if {[llength $sinks] == 0} {
  stop "no register is clocked by core_clk"
}

# Mean clock arrival at each copy's registers, midway between early and late, as the partition's
# port budgets count from it
set mean_latency [dict create]
foreach copy $copies {
  set total 0.0
  set count 0
  foreach sink $sinks {
    lassign $sink pin late early
    if {[string first "$copy/" $pin] == 0} {
      set total [expr {$total + ($late + $early) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    stop "no core_clk register in $copy"
  }
  dict set mean_latency $copy [expr {$total / $count}]
}

# Sinks and taps for the hierarchy clock check. A tap is the partition's clock pin, measured at
# the first cells behind it.
if {$mode eq "func"} {
  set clock_path [file join $::env(FLAT_OUT) clock_${corner}.txt]
  set handle [open $clock_path w]
  puts $handle "corner $corner"
  puts $handle "parasitics $top_kind"
  foreach sink $sinks {
    puts $handle [format "sink %s %.2f %.2f" {*}$sink]
  }
  foreach copy $copies {
    set late ""
    set early ""
    foreach pin [get_pins -of_objects [get_nets $copy/clk_i]] {
      if {[get_property $pin direction] ne "input" || [$pin is_hierarchical]} {
        continue
      }
      set pin_late  [get_property $pin arrival_max_rise]
      set pin_early [get_property $pin arrival_min_rise]
      if {$late eq "" || $pin_late > $late} {
        set late $pin_late
      }
      if {$early eq "" || $pin_early < $early} {
        set early $pin_early
      }
    }
    if {$late eq ""} {
      stop "no cell behind $copy/clk_i"
    }
    puts $handle [format "tap %s/clk_i %.2f %.2f" $copy $late $early]
  }
  close $handle
  say "clock arrivals written to $clock_path"
}

# --------------------------------------------------------------------------------------------------
# Partition pins against their budgets
# --------------------------------------------------------------------------------------------------

# Each pin is measured at the cells behind it inside the copy: the loads of an input, the driver
# of an output, so the wire from the pin to that cell counts as outside (slightly pessimistic).
# What the outside takes, counted from the copy's mean clock arrival L as the budgets are:
#   input,  setup: latest arrival - L                     at most the -max budget
#   input,  hold:  earliest arrival - L                   at least the -min budget
#   output, setup: period + L - 27 ps - setup required    at most the -max budget
#   output, hold:  L + 8 ps - hold required               at least the -min budget
# A required time is the pin's arrival plus its slack (setup) or less it (hold). The clock pin is
# judged by the hierarchy clock check, and scan_en_i has no path to judge: it is held at 0 in func
# and left free, with no input delay, in shift.
set period [get_property [get_clocks core_clk] period]

proc inner_pins {copy port direction} {
  set found {}
  foreach pin [get_pins -of_objects [get_nets $copy/$port]] {
    if {[$pin is_hierarchical]} {
      continue
    }
    set pin_direction [get_property $pin direction]
    if {$direction eq "in" && $pin_direction eq "input"} {
      lappend found $pin
    }
    if {$direction eq "out" && $pin_direction eq "output"} {
      lappend found $pin
    }
  }
  return $found
}

# Figures over the rising and falling edges of the pins: the extreme arrival, the worst slack and
# the extreme required time (latest arrival and earliest required for setup, the reverse for hold)
proc pin_figures {pins side} {
  set arrivals {}
  set slacks {}
  set requireds {}
  foreach pin $pins {
    foreach edge {rise fall} {
      set arrival [get_property $pin arrival_${side}_$edge]
      set slack [get_property $pin slack_${side}_$edge]
      if {abs($slack) > 1e6} {
        continue
      }
      lappend arrivals $arrival
      lappend slacks $slack
      if {$side eq "max"} {
        lappend requireds [expr {$arrival + $slack}]
      } else {
        lappend requireds [expr {$arrival - $slack}]
      }
    }
  }
  if {[llength $slacks] == 0} {
    return ""
  }
  set slack [tcl::mathfunc::min {*}$slacks]
  if {$side eq "max"} {
    return [list [tcl::mathfunc::max {*}$arrivals] $slack [tcl::mathfunc::min {*}$requireds]]
  }
  return [list [tcl::mathfunc::min {*}$arrivals] $slack [tcl::mathfunc::max {*}$requireds]]
}

set sides {max min}
if {$corner eq "FF"} {
  set sides {min}
}

say ""
say [format "%-28s %-3s %-5s %9s %9s %9s %9s  %s" pin dir check budget outside spare slack ""]
set pins_checked 0
set pins_over 0
foreach copy $copies {
  set latency [dict get $mean_latency $copy]
  set ports {}
  foreach pin [get_pins $copy/*] {
    set port [string range [get_full_name $pin] [string length $copy/] end]
    if {$port ni {clk_i scan_en_i}} {
      lappend ports $port
    }
  }
  foreach port [lsort -dictionary $ports] {
    set budget [budget_of $port]
    if {$budget eq ""} {
      fail "$copy/$port has no budget in $part_sdc"
      continue
    }
    set direction [dict get $budget direction]
    set pins [inner_pins $copy $port $direction]
    if {[llength $pins] == 0} {
      fail "$copy/$port has no cell behind it"
      continue
    }
    foreach side $sides {
      set figures [pin_figures $pins $side]
      if {$figures eq ""} {
        fail "$copy/$port has no constrained $side path"
        continue
      }
      lassign $figures arrival slack required
      set limit [dict get $budget $side]
      if {$direction eq "in"} {
        set outside [expr {$arrival - $latency}]
      } elseif {$side eq "max"} {
        set outside [expr {$period + $latency - $setup_margin - $required}]
      } else {
        set outside [expr {$latency + $hold_margin - $required}]
      }
      if {$side eq "max"} {
        set spare [expr {$limit - $outside}]
        set check setup
      } else {
        set spare [expr {$outside - $limit}]
        set check hold
      }
      set flag ""
      if {$spare < 0} {
        set flag "OVER"
        incr pins_over
      }
      incr pins_checked
      say [format "%-28s %-3s %-5s %9.1f %9.1f %9.1f %9.1f  %s" $copy/$port $direction $check \
        $limit $outside $spare $slack $flag]
    }
  }
}
say ""
dict for {copy latency} $mean_latency {
  say [format "mean clock arrival at %s registers: %.1f ps" $copy $latency]
}
say "partition pin checks: $pins_checked, over budget: $pins_over"
if {$pins_over > 0} {
  fail "$pins_over partition pin checks take more than their budget outside the partition"
}

# --------------------------------------------------------------------------------------------------
# Worst paths and verdict
# --------------------------------------------------------------------------------------------------

close $report
foreach side $sides {
  report_checks -path_delay $side -group_path_count 3 -digits 1 >> $report_path
}
set report [open $report_path a]

if {$failures > 0} {
  say "flat_timing: $mode $corner: $failures failures"
  close $report
  exit 1
}
say "flat_timing: $mode $corner: pass"
close $report
