# --------------------------------------------------------------------------------------------------
# views.tcl: partition abstract LEF or Liberty of one corner
# --------------------------------------------------------------------------------------------------

source flow/tad_part/config.tcl

# VIEW is lef, or a corner (SS, FF, TT). Each corner is written in a session of its own: with
# several corners loaded, every model gets the slow corner's clock-to-output.
set view $::env(VIEW)
set view_dir $part_dir/views
file mkdir $view_dir

# --------------------------------------------------------------------------------------------------
# Abstract LEF
# --------------------------------------------------------------------------------------------------

if {$view eq "lef"} {
  read_db $part_dir/final.odb
  write_abstract_lef -bloat_occupied_layers $view_dir/tad_part.lef.tmp
  file rename -force $view_dir/tad_part.lef.tmp $view_dir/tad_part.lef
  exit
}

# --------------------------------------------------------------------------------------------------
# Liberty of one corner
# --------------------------------------------------------------------------------------------------

if {$view ni {SS FF TT}} {
  error "views.tcl: unknown view $view"
}
read_libraries $view $macros
read_db $part_dir/final.odb

# write_timing_model counts a port's driving cell into every arc from that port (the clock port's
# into every arc), so the model is written from a run-time copy of the SDC without any
# set_driving_cell. The top's own cells and tree drive the pins in their place.
set handle [open $sdc_file]
set sdc_lines [split [read $handle] "\n"]
close $handle
set kept_lines {}
set dropped 0
foreach line $sdc_lines {
  if {[string match "set_driving_cell *" [string trimleft $line]]} {
    incr dropped
  } else {
    lappend kept_lines $line
  }
}
# The partition SDC has two: the data inputs' and the clock's.
if {$dropped != 2} {
  error "views.tcl: found $dropped set_driving_cell lines in $sdc_file, expected 2"
}
set sdc_text [join $kept_lines "\n"]
set view_sdc $view_dir/tad_part_$view.sdc
set handle [open $view_sdc w]
puts -nonewline $handle $sdc_text
close $handle

set ::clock_tree_built 1
read_strict_sdc $view_sdc
read_spef $part_dir/final.spef

write_timing_model -library_name tad_part_$view -cell_name tad_part \
  $view_dir/tad_part_$view.lib.tmp
file rename -force $view_dir/tad_part_$view.lib.tmp $view_dir/tad_part_$view.lib
