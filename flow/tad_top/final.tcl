# --------------------------------------------------------------------------------------------------
# final.tcl: top fill, final checks, hand-off files and GDS stream
# --------------------------------------------------------------------------------------------------

source flow/tad_top/config.tcl
source flow/tad_top/clock.tcl

# TT is loaded beside SS and FF for the tap arrivals of every corner.
set corners {SS FF TT}
read_corner_libraries $corners $macros
foreach corner $corners {
  read_liberty -corner $corner [part_lib $corner]
}
read_db $top_dir/eco.odb
# The SDC is read after the extracted parasitics (section 'Report on extracted parasitics').

set block [ord::get_db_block]

# --------------------------------------------------------------------------------------------------
# Fill
# --------------------------------------------------------------------------------------------------

# Plain fillers only: decap cells placed after routing can break spacing to the wires. Taps stay.
# Each gap takes a filler of its neighbours' threshold flavour, so all three are offered.
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
connect_supplies
require_supplies_connected
check_placement -verbose

# --------------------------------------------------------------------------------------------------
# Final checks
# --------------------------------------------------------------------------------------------------

# The router's own count after the route repair of drt_eco.tcl, carried into the final report
set handle [open $reports/drt_eco.figures]
set drt_figures [read $handle]
close $handle
if {![regexp {drc_violations (\d+)} $drt_figures -> violations]} {
  error "drt_eco.figures has no violation count"
}
if {$violations != 0} {
  puts "final: detailed route left $violations violations"
}

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/final_grid_$net.rpt
}

# --------------------------------------------------------------------------------------------------
# Hand-off files
# --------------------------------------------------------------------------------------------------

# Database and DEF come before extraction, which drops the router's patches.
write_checkpoint $top_dir/final.odb
write_def $top_dir/final.def
write_verilog $top_dir/final.v

# --------------------------------------------------------------------------------------------------
# GDS stream
# --------------------------------------------------------------------------------------------------

# The top streams with the partition as an empty cell, which its hand-off GDS then fills. The
# SRAMs and the partitions' regfiles have a LEF and no layout and stay empty cells.
set gds_dir $top_dir/gds
file delete -force $gds_dir
file mkdir $gds_dir
set part_gds build/tad_part/views/tad_part.gds
if {[info exists ::env(TOP_PART_GDS)]} {
  set part_gds $::env(TOP_PART_GDS)
}
set gds_files [glob $kit_dir/gds/asap7sc7p5t_28_{L,R,SL}_220121a.gds]
set lef_files [list $tech_lef {*}$cell_lefs [macro_lef fakeram_256x64] $part_lef]

exec klayout -zz -r flow/common/stream_gds.py \
  -rd design=$design \
  -rd def_file=$top_dir/final.def \
  -rd platform_lyt=$kit_dir/KLayout/asap7.lyt \
  -rd run_lyt=$gds_dir/tad_top.lyt \
  -rd lef_files=$lef_files \
  -rd gds_files=$gds_files \
  -rd allow_empty=fake.*|tad_part \
  -rd out_file=$gds_dir/top_streamed.gds \
  > $top_dir/logs/stream_gds.log 2>@1

# KLayout's DEF reader shortens some wire ends (see restore_wire_ends.py)
exec klayout -zz -r flow/tad_top/restore_wire_ends.py \
  -rd design=$design \
  -rd gds_file=$gds_dir/top_streamed.gds \
  -rd def_file=$top_dir/final.def \
  -rd tech_lef=$tech_lef \
  -rd layer_lyt=$kit_dir/KLayout/asap7.lyt \
  -rd out_file=$gds_dir/top_only.gds \
  >> $top_dir/logs/stream_gds.log 2>@1

exec klayout -zz -r flow/tad_top/merge_gds.py \
  -rd top_gds=$gds_dir/top_only.gds \
  -rd block_gds=$part_gds \
  -rd block=tad_part \
  -rd allow_empty=fake.* \
  -rd out_file=$gds_dir/final.gds \
  >> $top_dir/logs/stream_gds.log 2>@1
file rename -force $gds_dir/final.gds $top_dir/final.gds

# --------------------------------------------------------------------------------------------------
# Report on extracted parasitics
# --------------------------------------------------------------------------------------------------

# ASAP7 has one set of extraction rules, so every corner reads the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $top_dir/final.spef
foreach corner $corners {
  read_spef -corner $corner $top_dir/final.spef
}

# The port delays stand against the register whose clock arrival is nearest the mean
# (at_mean_arrival of the SDC), chosen when the SDC is read. Read before the parasitics, the
# arrivals were unextracted and the report's port paths stood against another register than
# sign-off's, which reads the SDC after its SPEF: the top's hold at FF on llr_in_i[27] read
# +5.6 ps here and +17.0 ps at sign-off on the build of run clean-69ef7ec.
set ::clock_tree_built 1
read_strict_sdc $sdc_file
require_constrained

set figures $reports/final.figures
file delete -force $figures
set handle [open $figures w]
puts $handle "drc_violations $violations"
close $handle
report_corner_slacks $figures SS FF
report_clock_figures $figures $corners
report_checks -path_delay max -scenes SS -group_path_count 10 -endpoint_path_count 1 \
  -format summary -digits 1 > $reports/final_paths.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 -endpoint_path_count 1 \
  -format summary -digits 1 >> $reports/final_paths.rpt
report_checks -path_delay max -scenes SS -fields {fanout cap slew} -format full_clock_expanded \
  -digits 1 >> $reports/final_paths.rpt
report_checks -path_delay min -scenes FF -fields {fanout cap slew} -format full_clock_expanded \
  -digits 1 >> $reports/final_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
  > $reports/final_electrical.rpt
report_clock_latency -scenes SS -digits 1 > $reports/final_clock.rpt
report_clock_skew -setup -scenes SS -digits 1 >> $reports/final_clock.rpt
report_clock_skew -hold -scenes FF -digits 1 >> $reports/final_clock.rpt
