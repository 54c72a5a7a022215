# --------------------------------------------------------------------------------------------------
# gpl.tcl: scan flops, global placement and chain stitching
# --------------------------------------------------------------------------------------------------

source flow/tad_part/config.tcl
source flow/scan/swap.tcl
source flow/scan/stitch.tcl

read_libraries SS $macros
read_db $part_dir/pdn.odb
read_strict_sdc $sdc_file
set_parasitic_estimates
set_partition_layers
set_dont_use $dont_use

# --------------------------------------------------------------------------------------------------
# Scan flops
# --------------------------------------------------------------------------------------------------

# Before placement, so that the placer sees the scan flops' size and the enable net
scan_swap scan_en_i
connect_supplies
require_supplies_connected
require_constrained

# --------------------------------------------------------------------------------------------------
# Global placement
# --------------------------------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement

# --------------------------------------------------------------------------------------------------
# Chains
# --------------------------------------------------------------------------------------------------

scan_stitch clk_i scan_in_i scan_out_o $scan_chains
connect_supplies
require_supplies_connected
require_constrained

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

write_checkpoint $part_dir/gpl.odb
