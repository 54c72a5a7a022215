# --------------------------------------------------------------------------------------------------
# platform.tcl: ASAP7 facts shared by every stage and level
# --------------------------------------------------------------------------------------------------

# Paths are relative to the repository root, where make runs every tool.
set kit_dir  $::env(FLOW_HOME)/platforms/asap7
set kit_lib  build/kit/lib

# --------------------------------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------------------------------

# Threshold flavours by file tag. The first one gives the flops and clock buffers.
set vt_tags {LVT RVT SLVT}

# Run-time copies of the kit's Liberty, gunzipped by make (see flow/common/kit.mk)
proc cell_libs {corner} {
  global kit_lib vt_tags
  set files {}
  foreach vt $vt_tags {
    lappend files $kit_lib/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib
    lappend files $kit_lib/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib
    lappend files $kit_lib/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib
    lappend files $kit_lib/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib
    lappend files $kit_lib/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

# Flops come from the first flavour only
proc seq_lib {corner} {
  global kit_lib vt_tags
  return $kit_lib/asap7sc7p5t_SEQ_[lindex $vt_tags 0]_${corner}_nldm_220123.lib
}

# The fakeram Liberty is typical-only, so every corner reads the same file.
proc macro_lib {name} {
  global kit_dir
  return $kit_dir/lib/NLDM/$name.lib
}

proc macro_lef {name} {
  global kit_dir
  return $kit_dir/lef/$name.lef
}

set tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $kit_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $kit_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $kit_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# --------------------------------------------------------------------------------------------------
# Cells
# --------------------------------------------------------------------------------------------------

# DFFHQx4 has no scan twin, so synthesis never uses it. The rest is the platform's own list.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQ* DHL* DLL* DFFASRHQN*}

set tie_hi   {TIEHIx1_ASAP7_75t_L H}
set tie_lo   {TIELOx1_ASAP7_75t_L L}
set tap_cell TAPCELL_ASAP7_75t_R

# Scan twins: each plain flop and the scan flop that replaces it in place
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

# --------------------------------------------------------------------------------------------------
# Rows, tracks and taps
# --------------------------------------------------------------------------------------------------

set site        asap7sc7p5t
set site_width  0.054
set row_height  0.270
set tap_spacing 25
