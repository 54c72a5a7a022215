# --------------------------------------------------------------------------------------------------
# rcx.tcl: extracted parasitics of a routed top database, in a session of its own
# --------------------------------------------------------------------------------------------------

# RCX_STAGE names the checkpoint (drt or drt_eco): $top_dir/STAGE.odb is read and STAGE.spef is
# written. extract_parasitics drops the router's patches from the database in memory, so a stage
# that changes the database and writes it again must not extract: it reads this SPEF instead. Until
# this stage, eco.tcl extracted and then wrote eco.odb, and sign-off's rule check of the routes of
# drt-2 and drt-3 found the end-of-line and spacing markers that the patches had fixed.

source flow/tad_top/config.tcl

set stage $::env(RCX_STAGE)
if {$stage ni {drt drt_eco}} {
  error "rcx.tcl: unknown stage $stage"
}
read_db $top_dir/$stage.odb

# ASAP7 has one set of extraction rules, so one SPEF serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $top_dir/$stage.spef.tmp
file rename -force $top_dir/$stage.spef.tmp $top_dir/$stage.spef
