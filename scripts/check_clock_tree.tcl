# --------------------------------------------------------------------------------------------------
# check_clock_tree.tcl: partition clock insertion and skew at one corner
# --------------------------------------------------------------------------------------------------

# Usage: CHECK_CORNER=SS CHECK_DB=build/tad_part/final.odb CHECK_SPEF=build/tad_part/final.spef \
#          openroad -no_init -exit scripts/check_clock_tree.tcl
# The latency of a sink is the late arrival of the rising clock edge at its pin, with the SDC's
# derates and the extracted parasitics. Every flop and regfile clock pin is a sink. Limits:
# insertion at most 345 ps (595 ps through the hierarchy less the top's 250 ps to the taps), and
# skew, the spread of the sinks' latencies, at most 80 ps (100 ps through the hierarchy less the
# 20 ps spread of the taps). Any failure exits with 1.

source flow/tad_part/config.tcl

set max_insertion_ps 345.0
set max_skew_ps      80.0

foreach name {CHECK_CORNER CHECK_DB CHECK_SPEF} {
  if {![info exists ::env($name)]} {
    puts "check_clock_tree: $name is not set"
    exit 1
  }
}
set corner $::env(CHECK_CORNER)
foreach path [list $::env(CHECK_DB) $::env(CHECK_SPEF)] {
  if {![file isfile $path]} {
    puts "check_clock_tree: no file $path"
    exit 1
  }
}

read_libraries $corner $macros
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_strict_sdc $sdc_file
read_spef $::env(CHECK_SPEF)
sta::worst_slack_cmd max

# --------------------------------------------------------------------------------------------------
# Latency of every sink
# --------------------------------------------------------------------------------------------------

set latencies {}
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set late ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![string match "*core_clk ^ (clock prop)*" [$path tag]]} {
      continue
    }
    set arrival [sta::time_sta_ui [$path arrival]]
    if {$late eq "" || $arrival > $late} {
      set late $arrival
    }
  }
  $paths finish
  if {$late eq ""} {
    puts "check_clock_tree: no propagated core_clk arrival at [get_full_name $pin]"
    exit 1
  }
  lappend latencies [list [get_full_name $pin] $late]
}
if {[llength $latencies] < 2} {
  puts "check_clock_tree: only [llength $latencies] clock sinks"
  exit 1
}

set sorted [lsort -real -index 1 $latencies]
lassign [lindex $sorted 0] first_pin minimum
lassign [lindex $sorted end] last_pin maximum
set total 0.0
foreach entry $latencies {
  set total [expr {$total + [lindex $entry 1]}]
}
set mean [expr {$total / [llength $latencies]}]
set skew [expr {$maximum - $minimum}]

# --------------------------------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------------------------------

puts [format "check_clock_tree: %s, %d sinks" $corner [llength $latencies]]
puts [format "  insertion  min %.1f ps (%s)" $minimum $first_pin]
puts [format "             mean %.1f ps" $mean]
puts [format "             max %.1f ps (%s)" $maximum $last_pin]
puts [format "  skew       %.1f ps" $skew]

set failed 0
if {$maximum > $max_insertion_ps} {
  puts [format "FAIL insertion %.1f ps is over %.1f ps" $maximum $max_insertion_ps]
  set failed 1
}
if {$skew > $max_skew_ps} {
  puts [format "FAIL skew %.1f ps is over %.1f ps" $skew $max_skew_ps]
  set failed 1
}
if {$failed} {
  exit 1
}
puts "check_clock_tree: pass"
