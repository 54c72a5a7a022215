# --------------------------------------------------------------------------------------------------
# floorplan.tcl: partition outline, regfiles, pins and keep-out margin
# --------------------------------------------------------------------------------------------------

source flow/tad_part/config.tcl

# --------------------------------------------------------------------------------------------------
# Netlist and constraints
# --------------------------------------------------------------------------------------------------

read_lefs $macros
read_libraries SS $macros
read_verilog $part_dir/synth.v
link_design $design
read_strict_sdc $sdc_file
require_constrained

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc to_dbu {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

proc round_up {value step {offset 0.0}} {
  return [expr {$offset + ceil(($value - $offset) / $step - 1e-9) * $step}]
}

# --------------------------------------------------------------------------------------------------
# Core size
# --------------------------------------------------------------------------------------------------

set cell_area 0.0
set regfiles {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend regfiles [$inst getName]
    continue
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set regfiles [lsort -dictionary $regfiles]
if {[llength $regfiles] != 2} {
  error "expected two regfiles, found [llength $regfiles]"
}

set regfile_master [[$block findInst [lindex $regfiles 0]] getMaster]
set regfile_width  [microns [$regfile_master getWidth]]
set regfile_height [microns [$regfile_master getHeight]]
set regfile_area   [expr {2 * $regfile_width * $regfile_height}]

# Square core unless the two regfiles and the clock pin between them need more height
set core_area  [expr {($cell_area * $growth + $regfile_area) / $target_utilization}]
set core_y     [expr {$edge_rows * $row_height}]
set regfile_y0 [round_up $core_y 0.048]
set stack      [expr {$regfile_y0 + 2 * $regfile_height + $bank_gap + $core_y}]
set side       [expr {max(sqrt($core_area) + 2 * $core_y, $stack + $core_y)}]
set height     [round_up $side $height_step $height_offset]
set core_top   [expr {$height - $core_y}]
set width      [round_up [expr {$core_area / ($core_top - $core_y)}] $width_step $width_offset]

puts [format "floorplan: cell area %.1f um2, regfiles %.1f um2, core %.1f um2" \
  $cell_area $regfile_area $core_area]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" \
  $width $height $width [expr {$core_top - $core_y}]]

initialize_floorplan -die_area "0 0 $width $height" -core_area "0 $core_y $width $core_top" \
  -site $site
source $kit_dir/openRoad/make_tracks.tcl

# --------------------------------------------------------------------------------------------------
# Regfiles
# --------------------------------------------------------------------------------------------------

# Both banks stand along the band-facing (east) edge with their pins (west side) facing the logic.
# Bank 0 is flush with the south-east corner of the core. Bank 1 is flush with the north edge and
# with the keep-out margin, which is all that separates it from the east edge. The clock pin sits
# on the east edge between the banks.
set bank0 [lindex $regfiles 0]
set bank1 [lindex $regfiles 1]
set bank0_x [expr {$width - $regfile_width}]
set bank1_x [expr {$width - $margin_width - $regfile_width}]
set bank1_y [expr {floor(($core_top - $regfile_height) / 0.048 + 1e-9) * 0.048}]
place_macro -macro_name $bank0 -location "$bank0_x $regfile_y0" -orientation R0 -exact
place_macro -macro_name $bank1 -location "$bank1_x $bank1_y" -orientation R0 -exact
foreach name $regfiles {
  [$block findInst $name] setPlacementStatus FIRM
}
require_legal_macros

# --------------------------------------------------------------------------------------------------
# Keep-out margin
# --------------------------------------------------------------------------------------------------

set margin_x [expr {$width - $margin_width}]
set margin_y [expr {$height - $margin_height}]
set margin [list [to_dbu $margin_x] [to_dbu $margin_y] [to_dbu $width] [to_dbu $height]]

# Rows end at the margin, so that no cell, tap or rail enters it.
set site_dbu [to_dbu $site_width]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [lindex $margin 1] || [$box xMax] <= [lindex $margin 0]} {
    continue
  }
  set name   [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set sites  [expr {([lindex $margin 0] - [lindex $origin 0]) / $site_dbu}]
  set site_master [$row getSite]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site_master [lindex $origin 0] [lindex $origin 1] $orient \
    HORIZONTAL $sites $site_dbu
}

odb::dbBlockage_create $block {*}$margin
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$margin
}

# --------------------------------------------------------------------------------------------------
# Taps
# --------------------------------------------------------------------------------------------------

tapcell -distance $tap_spacing -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

# --------------------------------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------------------------------

proc track_floor {value offset pitch} {
  return [expr {$offset + floor(($value - $offset) / $pitch + 1e-9) * $pitch}]
}

# Bits of a port group, each bus in bit order
proc group_bits {ports} {
  set bits {}
  foreach port $ports {
    set names {}
    foreach object [get_ports -quiet "$port $port\\\[*\\\]"] {
      lappend names [get_full_name $object]
    }
    if {[llength $names] == 0} {
      error "pin group names a port that does not exist: $port"
    }
    lappend bits {*}[lsort -dictionary $names]
  }
  return $bits
}

# An M5 pin must not stand at the end of an M5 strap: take the next track to the west.
proc clear_of_straps {x} {
  global strap_width strap_spacing strap_pitch strap_offset
  set pair [expr {2 * $strap_width + $strap_spacing}]
  while {1} {
    set phase [expr {fmod($x - $strap_offset + 0.1, $strap_pitch)}]
    if {$phase < 0} {
      set phase [expr {$phase + $strap_pitch}]
    }
    if {$phase >= $pair + 0.2} {
      return $x
    }
    set x [expr {$x - 0.048}]
  }
}

# North edge: M5 pins, placed westwards from bank 1's row halo
set pin_x [track_floor [expr {$bank1_x - $macro_row_halo}] 0.012 0.048]
set placed 0
foreach group $north_groups {
  foreach bit [group_bits $group] {
    set pin_x [clear_of_straps $pin_x]
    place_pin -pin_name $bit -layer M5 -location "$pin_x $height" -pin_size {0.024 0.192} \
      -force_to_die_boundary
    set pin_x [expr {$pin_x - $north_pitch}]
    incr placed
  }
  set pin_x [track_floor [expr {$pin_x - $group_gap}] 0.012 0.048]
}
if {$pin_x < 1.0} {
  error "north pins run past the west end of the edge"
}

# East edge: M4 pins just below bank 1's row halo, the closest point to the die centre
set pin_y [track_floor [expr {$bank1_y - $macro_row_halo}] 0.012 0.048]
foreach bit [group_bits $east_pins] {
  place_pin -pin_name $bit -layer M4 -location "$width $pin_y" -pin_size {0.192 0.024} \
    -force_to_die_boundary
  set pin_y [expr {$pin_y - $east_pitch}]
  incr placed
}

set ports [llength [$block getBTerms]]
if {$placed != $ports} {
  error "placed $placed pins of $ports ports"
}
puts "floorplan: $placed pins placed"

write_checkpoint $part_dir/floorplan.odb
