# --------------------------------------------------------------------------------------------------
# final.tcl: partition fill, final checks, hand-off files and GDS stream
# --------------------------------------------------------------------------------------------------

source flow/tad_part/config.tcl

read_corner_libraries {SS FF} $macros
read_db $part_dir/drt_eco.odb
# The SDC is read after the extracted parasitics (section 'Report on extracted parasitics').

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------------------------------
# Row stub under the keep-out margin
# --------------------------------------------------------------------------------------------------

# East of regfile bank 1 the rows are 1.2 um stubs that hold only their end caps. The top stub's
# VSS rail runs along the keep-out margin, where no via reaches the VSS strap, so check_power_grid
# finds it unconnected. That row, its end caps and its rail piece are removed.
set die_box  [$block getDieArea]
set margin_x [expr {[$die_box xMax] - round($margin_width * $dbu)}]
set margin_y [expr {[$die_box yMax] - round($margin_height * $dbu)}]
set stubs {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] == $margin_y && [$box xMin] >= $margin_x} {
    lappend stubs $row
  }
}
if {[llength $stubs] != 1} {
  error "expected one row stub under the keep-out margin, found [llength $stubs]"
}
set stub_box [[lindex $stubs 0] getBBox]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box yMin] >= [$stub_box yMin] && [$box yMax] <= [$stub_box yMax] && \
        [$box xMin] >= [$stub_box xMin] && [$box xMax] <= [$stub_box xMax]} {
    if {![string match TAPCELL* [[$inst getMaster] getName]]} {
      error "row stub holds [$inst getName], which is no end cap"
    }
    puts "final: removing end cap [$inst getName]"
    odb::dbInst_destroy $inst
  }
}
foreach swire [[$block findNet VSS] getSWires] {
  foreach sbox [$swire getWires] {
    if {[$sbox isVia]} {
      continue
    }
    if {[$sbox yMin] < $margin_y && [$sbox yMax] > $margin_y && [$sbox xMin] >= $margin_x} {
      puts "final: removing VSS rail piece on [[$sbox getTechLayer] getName]"
      odb::dbSBox_destroy $sbox
    }
  }
}
odb::dbRow_destroy [lindex $stubs 0]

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

# The router's own count, which drt.tcl already held to zero
set handle [open $reports/drt.figures]
set drt_figures [read $handle]
close $handle
if {![regexp {drc_violations (\d+)} $drt_figures -> violations] || $violations != 0} {
  error "detailed route did not end clean"
}

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/final_grid_$net.rpt
}

# --------------------------------------------------------------------------------------------------
# Hand-off files
# --------------------------------------------------------------------------------------------------

# Database and DEF come before extraction, which drops the router's patches.
write_checkpoint $part_dir/final.odb
write_def $part_dir/final.def
write_verilog $part_dir/final.v

# --------------------------------------------------------------------------------------------------
# GDS stream
# --------------------------------------------------------------------------------------------------

set gds_dir $part_dir/gds
file mkdir $gds_dir
set gds_files [glob $kit_dir/gds/asap7sc7p5t_28_{L,R,SL}_220121a.gds]
set lef_files [list $tech_lef {*}$cell_lefs]
foreach name $macros {
  lappend lef_files [macro_lef $name]
}

# The regfiles have a LEF and no layout; they stream as empty cells.
exec klayout -zz -r flow/common/stream_gds.py \
  -rd design=$design \
  -rd def_file=$part_dir/final.def \
  -rd platform_lyt=$kit_dir/KLayout/asap7.lyt \
  -rd run_lyt=$gds_dir/tad_part.lyt \
  -rd lef_files=$lef_files \
  -rd gds_files=$gds_files \
  -rd allow_empty=fake.* \
  -rd out_file=$gds_dir/final.gds \
  > $part_dir/logs/stream_gds.log 2>@1
file rename -force $gds_dir/final.gds $part_dir/final.gds

# --------------------------------------------------------------------------------------------------
# Report on extracted parasitics
# --------------------------------------------------------------------------------------------------

# ASAP7 has one set of extraction rules, so both corners read the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $part_dir/final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $part_dir/final.spef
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
report_corner_slacks $figures SS FF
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
