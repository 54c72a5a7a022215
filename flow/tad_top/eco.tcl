# --------------------------------------------------------------------------------------------------
# eco.tcl: top timing ECO on the routed database
# --------------------------------------------------------------------------------------------------

source flow/tad_top/config.tcl
source flow/tad_top/clock.tcl

set corners {SS FF}
read_corner_libraries $corners $macros
foreach corner $corners {
  read_liberty -corner $corner [part_lib $corner]
}
read_db $top_dir/drt.odb
set ::clock_tree_built 1
read_strict_sdc $sdc_file
set_top_parasitics
set_dont_use $dont_use
require_constrained

# --------------------------------------------------------------------------------------------------
# Extracted parasitics
# --------------------------------------------------------------------------------------------------

# ASAP7 has one set of extraction rules, so both corners read the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $top_dir/eco_routed.spef
foreach corner $corners {
  read_spef -corner $corner $top_dir/eco_routed.spef
}

file delete -force $reports/eco_before.figures
report_corner_slacks $reports/eco_before.figures SS FF
report_checks -path_delay max -scenes SS -group_path_count 20 -endpoint_path_count 1 \
  -format summary -digits 1 > $reports/eco_before_paths.rpt
report_checks -path_delay min -scenes FF -group_path_count 20 -endpoint_path_count 1 \
  -format summary -digits 1 >> $reports/eco_before_paths.rpt

# --------------------------------------------------------------------------------------------------
# Setup by Vt swaps
# --------------------------------------------------------------------------------------------------

# A detailed reroute here is a full one (the router reroutes every net of a routed database), so
# the ECO may only make changes that keep every pin where the router left it, such as swaps to a
# cell's other-Vt twin. The resizer's Vt swap crashed on this database twice (signal 11 in
# replaceCell, with and without placement estimates as its parasitics source), so the stage
# reports the routed timing and changes nothing until the swaps are done another way.
set figures $reports/eco.figures
file delete -force $figures
report_corner_slacks $figures SS FF
report_checks -path_delay max -scenes SS -group_path_count 20 -endpoint_path_count 1 \
  -format summary -digits 1 > $reports/eco_paths.rpt
report_checks -path_delay min -scenes FF -group_path_count 20 -endpoint_path_count 1 \
  -format summary -digits 1 >> $reports/eco_paths.rpt

check_placement -verbose
write_checkpoint $top_dir/eco.odb
