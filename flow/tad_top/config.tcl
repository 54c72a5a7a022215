# --------------------------------------------------------------------------------------------------
# config.tcl: top-level settings for every stage
# --------------------------------------------------------------------------------------------------

source flow/common/openroad.tcl

set design   tad_top
set macros   {fakeram_256x64 fakeregfile_128x64}
set top_dir  build/tad_top
if {[info exists ::env(TOP_DIR)] && $::env(TOP_DIR) ne ""} {
  set top_dir $::env(TOP_DIR)
}
set reports  $top_dir/reports
set sdc_file constraints/tad_top.sdc
file mkdir $reports

# The partition's hand-off LEF and its Liberty of the session's corner, as the partition flow writes
# them (TOP_PART_LEF and TOP_PART_LIB name other views of the partition, such as early ones)
set part_lef build/tad_part/views/tad_part.lef
if {[info exists ::env(TOP_PART_LEF)]} {
  set part_lef $::env(TOP_PART_LEF)
}

proc part_lib {corner} {
  if {[info exists ::env(TOP_PART_LIB)]} {
    return [string map [list CORNER $corner] $::env(TOP_PART_LIB)]
  }
  return build/tad_part/views/tad_part_$corner.lib
}

# The partition's budget view of a corner (flow/tad_part/budget_view.tcl): its port arcs carry the
# port budgets, counted from the partition's mean clock latency, so that the top's placement and
# repair sessions meet each partition pin's budget, which flat timing judges. The H-tree, the final
# report and sign-off read the partition's own view (part_lib). TOP_PART_BUDGET_LIB names another
# view, CORNER standing for the corner.
proc part_repair_lib {corner} {
  if {[info exists ::env(TOP_PART_BUDGET_LIB)]} {
    return [string map [list CORNER $corner] $::env(TOP_PART_BUDGET_LIB)]
  }
  return build/tad_part/views/tad_budget_$corner.lib
}

# Views of one corner: the kit's cells, the SRAMs, the regfiles (whose Liberty only the SDC's
# derate names) and the partition, through its own view or (kind budget) its budget view
proc read_top_views {corner {kind own}} {
  global macros part_lef
  read_lefs {fakeram_256x64}
  read_lef $part_lef
  read_libraries $corner $macros
  if {$kind eq "budget"} {
    read_liberty [part_repair_lib $corner]
  } else {
    read_liberty [part_lib $corner]
  }
}

# M8 and M9 have no resistance in the platform, which stops the power grid analysis (PSM-0021):
# the extraction rules' values
proc set_top_parasitics {} {
  set_parasitic_estimates
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# --------------------------------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------------------------------

# The outline is 1.3:1. The core stands 4 rows in from the die on every side, so that the outer
# rails and straps lie inside the die; the partitions stand in the core's corners.
set aspect       1.30
set core_margin  1.08
set channel_min  11.50
set channel_max  12.00

# Keep-out of the thermal and process monitor, against the SW partition's inner corner
set keepout_size 25.0
set keepout_halo 3.0

# Area kept free for the clock tree's root buffers at the die centre (um, square)
set clock_root_size 4.32

# SRAMs: the band's end that they stand at (north, where the LLRs enter, or south; TOP_SRAM_END
# names the other for a comparison), their distance from each partition's band-facing edge, and
# the rows' halo around them.
# The rows stop 2 rows short of a partition: the channel between two copies holds their
# configuration registers and sample staging, and a 2 um halo there took 4 of its 11.6 um.
set sram_end       north
if {[info exists ::env(TOP_SRAM_END)] && $::env(TOP_SRAM_END) ne ""} {
  set sram_end $::env(TOP_SRAM_END)
}
set sram_gap       1.0
set macro_row_halo 2.0
set part_row_halo  0.54

# Channel cells (sample staging and configuration registers, see gpl.tcl): the rows of a channel
# half that they take, counted from the partition's edge, and their fill of those rows
set channel_near_rows 12
set channel_fill      0.70

# The east readers' sample ports lie on the west edge over the NW copy, this far above its south
# edge (um); their staging stands at the band's west edge in the same rows (floorplan.tcl,
# gpl.tcl). Close to the channel, the staged wires are no longer than the partition's sample
# budget assumes (Turin-TAD partition budgets, section 1).
set smp_east_y1 0.5
set smp_east_y2 12.5

# --------------------------------------------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------------------------------------------

# Top signals and clocks run on M2 to M7; over the partitions only M6 and M7 are free, which their
# abstracts' obstructions enforce. M8 and M9 carry power only.
set max_routing_layer M7

proc set_top_layers {} {
  global max_routing_layer
  set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
  set_global_routing_layer_adjustment M2-$max_routing_layer 0.25
}

# --------------------------------------------------------------------------------------------------
# Placement and repair
# --------------------------------------------------------------------------------------------------

set place_density 0.60

# Scan chains of the top's own flops: the ports' bits and the clock of each group
set scan_core_first  16
set scan_core_chains 4
set scan_ring_first  20
set scan_ring_chains 1
