# --------------------------------------------------------------------------------------------------
# drt.tcl: top detailed route and antenna check
# --------------------------------------------------------------------------------------------------

source flow/tad_top/config.tcl

read_db $top_dir/grt_repair.odb
set_top_layers
if {![grt::have_routes]} {
  error "grt_repair.odb holds no global route"
}

# --------------------------------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------------------------------

# Six iterations bound the run time: on the route of grt-8 the first left 20,313 violations
# after 25 minutes at 8 threads and the second ran at the same pace, so twenty would take most of
# a day; the fourth left 1,214 (run drt-2). Later iterations repair only around what is left, and
# take minutes once few violations remain. What they leave is counted below and judged by
# sign-off.
set drc_report $reports/drt_drc.rpt
detailed_route -output_drc $drc_report -output_maze $top_dir/logs/drt_maze.log \
  -droute_end_iter 5 -verbose 1

# Every marker of the router's last iteration is a violation in its report.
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
puts "drt: $violations violations"

# ASAP7 has no antenna rules, so this must find nothing.
set antenna_nets [check_antennas -report_file $reports/drt_antennas.rpt]

set handle [open $reports/drt.figures w]
puts $handle "drc_violations $violations"
puts $handle "antenna_nets $antenna_nets"
close $handle

# A route that is not clean still goes on to the final stage and the GDS, so that sign-off judges
# all of it; the count stands in drt.figures and in the final stage's report.
if {$violations > 0 || $antenna_nets > 0} {
  puts "drt: NOT CLEAN: $violations violations and $antenna_nets antenna nets"
}
write_checkpoint $top_dir/drt.odb
