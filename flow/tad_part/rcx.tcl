# --------------------------------------------------------------------------------------------------
# rcx.tcl: extracted parasitics of the routed partition, in a session of its own
# --------------------------------------------------------------------------------------------------

# drt.odb is read and drt.spef written for the route repair (drt_eco.tcl). extract_parasitics
# drops the router's patches from the database in memory, so the stage that changes the database
# and writes it again reads this SPEF instead of extracting.

source flow/tad_part/config.tcl

read_db $part_dir/drt.odb

# ASAP7 has one set of extraction rules, so one SPEF serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $part_dir/drt.spef.tmp
file rename -force $part_dir/drt.spef.tmp $part_dir/drt.spef
