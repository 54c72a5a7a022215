# --------------------------------------------------------------------------------------------------
# abstract.tcl: abstract LEF of the partition for the top's floorplan
# --------------------------------------------------------------------------------------------------

source flow/tad_part/config.tcl

# The latest stage by default; an earlier one (ABSTRACT_STAGE=pdn) lets the top start sooner.
set stage place
if {[info exists ::env(ABSTRACT_STAGE)]} {
  set stage $::env(ABSTRACT_STAGE)
}

read_db $part_dir/$stage.odb
file mkdir $part_dir/abstract
write_abstract_lef -bloat_occupied_layers $part_dir/abstract/tad_part.lef.tmp
file rename -force $part_dir/abstract/tad_part.lef.tmp $part_dir/abstract/tad_part.lef
