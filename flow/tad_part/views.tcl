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

# write_timing_model counts the clock port's driving cell into every arc, so the model is written
# from a run-time copy of the SDC without it. The top's own tree drives the pin in its place.
set handle [open $sdc_file]
set sdc_text [read $handle]
close $handle
set clock_driver {set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk_i]}
set found [regsub -all -line "^[regsub -all {[][$\\]} $clock_driver {\\&}]\n" $sdc_text {} sdc_text]
if {$found != 1} {
  error "views.tcl: the clock driver appears $found times in $sdc_file, expected once"
}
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
