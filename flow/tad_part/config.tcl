# --------------------------------------------------------------------------------------------------
# config.tcl: reader partition settings for every stage
# --------------------------------------------------------------------------------------------------

source flow/common/openroad.tcl

set design   tad_part
set macros   {fakeregfile_128x64}
set part_dir build/tad_part
set reports  $part_dir/reports
set sdc_file constraints/tad_part.sdc
file mkdir $reports

# --------------------------------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------------------------------

# Core = (synthesized cell area x 1.13 + regfile area) / 0.52. The growth of 1.13 is the one
# measured from synthesis to the routed partition of the 46% floorplan (cells and taps 3,269.3 um2
# against 2,893.8 um2 synthesized; the plan had assumed 1.3).
set target_utilization 0.52
set growth             1.13

# The die is two rows taller than the core at the south and north edges, so that the outer rails
# and their vias lie inside it, clear of the pins. Its height is 1.08 um past a multiple of
# 2.16 um and its width 0.216 um past a multiple of 0.432 um: whole rows and sites, and every pin
# stays on the top's M4 and M5 tracks in each mirrored copy. The regfiles start on the M4 track
# grid, as their pins do.
set edge_rows     2
set height_step   2.16
set height_offset 1.08
set width_step    0.432
set width_offset  0.216
set bank_gap      6.0

# Keep-out margin at the north-east (inner) corner: the top's 25 x 25 um keep-out abuts that
# corner, and its 3 um halo reaches into the partition along the east edge.
set margin_width  3.24
set margin_height 28.08

# Rows near macros: the platform's halo
set macro_row_halo 2.0

# --------------------------------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------------------------------

# North edge (channel-facing), from the east end westwards, in groups by top-side partner
set north_groups {
  {evt_o}
  {fr_i}
  {rsmp_valid_o rsmp_o}
  {smp_valid_i smp_i}
  {rst_ni}
  {cfg_i}
  {scan_en_i scan_in_i scan_out_o}
}
set group_gap 1.152

# Pin pitch: three M5 tracks on the north edge, four M4 tracks on the east edge
set north_pitch 0.144
set east_pitch  0.192

# East edge (band-facing): the clock, between the regfiles
set east_pins {clk_i}

# --------------------------------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------------------------------

# M5 straps, VDD then VSS in each pitch; pins keep clear of them
set strap_width   0.12
set strap_spacing 0.072
set strap_pitch   5.4
set strap_offset  0.3

# --------------------------------------------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------------------------------------------

# Partitions route on M1 to M5; the top owns M6 and up. Clocks start on M4, as the platform has it.
set max_routing_layer M5

proc set_partition_layers {} {
  global max_routing_layer
  set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
  set_global_routing_layer_adjustment M2-$max_routing_layer 0.25
}

# --------------------------------------------------------------------------------------------------
# Placement and repair
# --------------------------------------------------------------------------------------------------

set place_density 0.62
set scan_chains   4
