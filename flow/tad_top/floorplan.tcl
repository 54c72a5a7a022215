# --------------------------------------------------------------------------------------------------
# floorplan.tcl: tad_top die, partitions, SRAMs, keep-out and pins
# --------------------------------------------------------------------------------------------------

source flow/tad_top/config.tcl

# --------------------------------------------------------------------------------------------------
# Netlist and constraints
# --------------------------------------------------------------------------------------------------

read_top_views SS
read_verilog $top_dir/synth.v
link_design $design
set_top_parasitics
read_strict_sdc $sdc_file
require_constrained

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {int(round($value * $dbu))}]
}

proc to_um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# --------------------------------------------------------------------------------------------------
# Die
# --------------------------------------------------------------------------------------------------

# Two partitions stand on top of each other with a plain channel between them, which sets the
# height; the centre band takes the width that brings the die to 1.3:1.
set part_master [[ord::get_db] findMaster tad_part]
set part_w      [to_um [$part_master getWidth]]
set part_h      [to_um [$part_master getHeight]]

set core_h [expr {ceil((2 * $part_h + $channel_min) / $row_height) * $row_height}]
set die_h  [expr {$core_h + 2 * $core_margin}]
set core_w [expr {floor(($aspect * $die_h - 2 * $core_margin) / $site_width) * $site_width}]
set die_w  [expr {$core_w + 2 * $core_margin}]
set core_x1 $core_margin
set core_y1 $core_margin
set core_x2 [expr {$core_margin + $core_w}]
set core_y2 [expr {$core_margin + $core_h}]

initialize_floorplan -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $core_x1 $core_y1 $core_x2 $core_y2] -site $site
source $kit_dir/openRoad/make_tracks.tcl

# --------------------------------------------------------------------------------------------------
# Partitions
# --------------------------------------------------------------------------------------------------

# The partition is laid out as the south-west copy; the other copies are its mirror images, so
# that the pins of every copy face the channel and the band. place_macro puts each copy's pins on
# the top's tracks, which can move it by part of a track pitch; a copy that then stands out of the
# core is moved inwards one grid step at a time.
set partitions {
  u_part_0 MX   west north
  u_part_1 R0   west south
  u_part_2 R180 east north
  u_part_3 MY   east south
}

set part_insts [dict create]
foreach {name orient side_x side_y} $partitions {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "floorplan: partition instance $name not found"
  }
  set x [expr {$side_x eq "west" ? $core_x1 : $core_x2 - $part_w}]
  set y [expr {$side_y eq "south" ? $core_y1 : $core_y2 - $part_h}]
  for {set step 0} {1} {incr step} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    set box [$inst getBBox]
    set over_x [expr {[$box xMax] - [um $core_x2]}]
    set over_y [expr {[$box yMax] - [um $core_y2]}]
    if {$over_x <= 0 && $over_y <= 0} {
      break
    }
    if {$step == 8} {
      error "floorplan: $name does not fit its corner on the track grid"
    }
    $inst setPlacementStatus UNPLACED
    if {$over_x > 0} { set x [expr {$x - 0.012}] }
    if {$over_y > 0} { set y [expr {$y - 0.012}] }
  }
  $inst setPlacementStatus FIRM
  dict set part_insts $name $inst
}

set sw_box    [[dict get $part_insts u_part_1] getBBox]
set nw_box    [[dict get $part_insts u_part_0] getBBox]
set se_box    [[dict get $part_insts u_part_3] getBBox]
set channel   [to_um [expr {[$nw_box yMin] - [$sw_box yMax]}]]
set band_west [to_um [$sw_box xMax]]
set band_east [to_um [$se_box xMin]]

puts [format "floorplan: die %.3f x %.3f um (%.3f:1), partition %.3f x %.3f um" \
  $die_w $die_h [expr {$die_w / $die_h}] $part_w $part_h]
puts [format "floorplan: channel %.3f um, band x %.3f to %.3f um (%.3f um)" \
  $channel $band_west $band_east [expr {$band_east - $band_west}]]
if {$channel > $channel_max} {
  error "floorplan: the channel between partitions is $channel um, more than $channel_max um"
}

# --------------------------------------------------------------------------------------------------
# Keep-out of the thermal and process monitor
# --------------------------------------------------------------------------------------------------

# 25 x 25 um in the band against the SW partition's inner (north-east) corner. Cells are blocked
# over the square; M1 to M7 are blocked 3 um further out, which the rows honour as well.
set keepout_x1   $band_west
set keepout_y2   [to_um [$sw_box yMax]]
set keepout_x2   [expr {$keepout_x1 + $keepout_size}]
set keepout_y1   [expr {$keepout_y2 - $keepout_size}]

odb::dbBlockage_create $block [um $keepout_x1] [um $keepout_y1] [um $keepout_x2] [um $keepout_y2]

set halo_x1 [um [expr {$keepout_x1 - $keepout_halo}]]
set halo_y1 [um [expr {$keepout_y1 - $keepout_halo}]]
set halo_x2 [um [expr {$keepout_x2 + $keepout_halo}]]
set halo_y2 [um [expr {$keepout_y2 + $keepout_halo}]]
foreach layer_name {M1 M2 M4 M7} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  odb::dbObstruction_create $block $layer $halo_x1 $halo_y1 $halo_x2 $halo_y2
}

# The M3 and M5 obstructions' west and east edges stand half their pitch further out, for the
# reason given for M6 below, turned by 90 degrees: these layers run north to south, so their first
# track beyond an east or west edge runs along it. On the clean run of e12e31b a net took the first
# M3 track east of the halo (wire edge 20 nm from the obstruction, legal on M3) for 22 um and
# turned east on M2 there; the via's M2 enclosure stood 15 nm from the M2 obstruction, against the
# 18 nm spacing, which left the run's only router marker (run final-3 had ended likewise with one M5
# marker against the obstruction). Half a pitch more closes that track, and an M2 enclosure on the
# next one stands about 50 nm from the M2 obstruction. M7, which also runs north to south, keeps
# the halo's edges: the H-tree's legs on M7 are placed against them (htree.tcl), and no marker has
# been seen there.
foreach layer_name {M3 M5} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set half_pitch [expr {[$layer getPitch] / 2}]
  odb::dbObstruction_create $block $layer [expr {$halo_x1 - $half_pitch}] $halo_y1 \
    [expr {$halo_x2 + $half_pitch}] $halo_y2
}

# The M6 obstruction's south and north edges stand half an M6 pitch (32 nm) further out. With the
# edge at the halo, the first M6 track beyond it clears the obstruction by exactly the wide-metal
# spacing of 72 nm, so the router takes it, but a via landing there reaches 27 nm below the track
# on M5 and M7 and stands 61 nm from those layers' obstructions: every routed run from drt-3 to
# final-6 ended with that one marker (Turin-TAD congestion record, section 12). Half a pitch more
# closes that track to M6, and the next one keeps every enclosure over 100 nm away. The DRT does
# not honour an obstruction's effective width or minimum spacing, so the box itself is widened.
# The 3 um rule is only made stricter.
set m6 [[ord::get_db_tech] findLayer M6]
set m6_half_pitch [expr {[$m6 getPitch] / 2}]
odb::dbObstruction_create $block $m6 $halo_x1 [expr {$halo_y1 - $m6_half_pitch}] \
  $halo_x2 [expr {$halo_y2 + $m6_half_pitch}]

puts [format "floorplan: keep-out (%.3f %.3f) to (%.3f %.3f) um" \
  $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2]

# --------------------------------------------------------------------------------------------------
# Clock root
# --------------------------------------------------------------------------------------------------

# The H-tree starts at the die centre, in the band between the two channels. A small area there is
# kept free of cells for its root buffers.
set root_x1 [expr {$die_w / 2.0 - $clock_root_size / 2.0}]
set root_y1 [expr {$die_h / 2.0 - $clock_root_size / 2.0}]
set root_x2 [expr {$root_x1 + $clock_root_size}]
set root_y2 [expr {$root_y1 + $clock_root_size}]
odb::dbBlockage_create $block [um $root_x1] [um $root_y1] [um $root_x2] [um $root_y2]
puts [format "floorplan: clock root area (%.3f %.3f) to (%.3f %.3f) um" \
  $root_x1 $root_y1 $root_x2 $root_y2]

# --------------------------------------------------------------------------------------------------
# LLR buffer SRAMs
# --------------------------------------------------------------------------------------------------

# One fakeram_256x64 per actuator, flush with the core's north edge (or south, sram_end).
# Actuator 0 (readers 0 and 1) takes the west side of the band and is mirrored, actuator 1 the
# east side; the pins of both face the logic in the middle of the band.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 2} {
  error "floorplan: expected two fakeram_256x64 instances, found [llength $srams]"
}

set sram_master [[ord::get_db] findMaster fakeram_256x64]
set sram_w      [to_um [$sram_master getWidth]]
set sram_h      [to_um [$sram_master getHeight]]
switch -- $sram_end {
  north   { set sram_y [expr {$core_y2 - $sram_h}] }
  south   { set sram_y $core_y1 }
  default { error "floorplan: sram_end is $sram_end, not north or south" }
}
# place_macro puts the pins on the tracks, which can move an SRAM by part of a track pitch; one
# that then stands out of the core is moved inwards one grid step at a time.
lassign $srams sram_act0 sram_act1
set sram_places [list \
  $sram_act0 [expr {$band_west + $sram_gap}] MY \
  $sram_act1 [expr {$band_east - $sram_gap - $sram_w}] R0]
foreach {name x orient} $sram_places {
  set inst [$block findInst $name]
  set y $sram_y
  for {set step 0} {1} {incr step} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    set box [$inst getBBox]
    if {[$box yMax] <= [um $core_y2] && [$box yMin] >= [um $core_y1]} {
      break
    }
    if {$step == 8} {
      error "floorplan: SRAM $name does not fit the core on the track grid"
    }
    $inst setPlacementStatus UNPLACED
    set y [expr {[$box yMax] > [um $core_y2] ? $y - 0.012 : $y + 0.012}]
  }
}
puts "floorplan: actuator 0 SRAM $sram_act0 (MY), actuator 1 SRAM $sram_act1 (R0), $sram_end end"

# --------------------------------------------------------------------------------------------------
# Rows and taps
# --------------------------------------------------------------------------------------------------

# Rows end short of every macro by the partitions' halo (cut_rows takes one halo for all macros);
# the SRAMs' wider halo and the keep-out with its 3 um margin are cut out here, since cut_rows sees
# neither.
foreach name [list $sram_act0 $sram_act1] {
  [$block findInst $name] setPlacementStatus FIRM
}
cut_rows -halo_width_x $part_row_halo -halo_width_y $part_row_halo

# Splits every row that crosses the box (x1 y1 x2 y2, database units) into the parts west and east
# of it.
proc split_rows {x1 y1 x2 y2} {
  global block
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y1 || [$box yMin] >= $y2} continue
    if {[$box xMax] <= $x1 || [$box xMin] >= $x2} continue
    set site       [$row getSite]
    set site_w     [$site getWidth]
    set row_name   [$row getName]
    set row_orient [$row getOrient]
    set row_x1     [$box xMin]
    set row_x2     [$box xMax]
    set row_y      [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($x1 - $row_x1) / $site_w}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${row_name}_w $site $row_x1 $row_y $row_orient HORIZONTAL \
        $west_sites $site_w
    }
    set east_x     [expr {$row_x1 + int(ceil(double($x2 - $row_x1) / $site_w)) * $site_w}]
    set east_sites [expr {($row_x2 - $east_x) / $site_w}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${row_name}_e $site $east_x $row_y $row_orient HORIZONTAL \
        $east_sites $site_w
    }
  }
}

foreach name [list $sram_act0 $sram_act1] {
  set box [[$block findInst $name] getBBox]
  set sram_halo [um $macro_row_halo]
  split_rows [expr {[$box xMin] - $sram_halo}] [expr {[$box yMin] - $sram_halo}] \
    [expr {[$box xMax] + $sram_halo}] [expr {[$box yMax] + $sram_halo}]
}
split_rows $halo_x1 $halo_y1 $halo_x2 $halo_y2

# tapcell cuts the rows around every macro again, by its own halo (2 um unless given): until run
# place-8 that took the channel from the 39 rows that cut_rows leaves down to 28, 2.16 um short of
# each partition. It is given the partitions' halo; the SRAMs' and the keep-out's cuts above are
# wider and stay.
tapcell -distance $tap_spacing -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $part_row_halo -halo_width_y $part_row_halo

# --------------------------------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------------------------------

# West and east pins on M6, north and south pins on M7, on their tracks; both layers may cross
# the partitions. A group of ports is spread evenly over an edge segment, in the order given.
set track_offset 0.016
set track        0.064

proc port_bits {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  if {![llength $names]} {
    error "floorplan: no port matches $pattern"
  }
  return [lsort -dictionary $names]
}

proc spread_pins {names edge from to {min_tracks 2}} {
  global die_w die_h track track_offset
  set count [llength $names]
  set step  [expr {($to - $from) / double(max($count, 1))}]
  if {$step < $min_tracks * $track - 1e-6} {
    error "floorplan: $count pins do not fit $from to $to um on the $edge edge"
  }
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {$track_offset + round(($along - $track_offset) / $track) * $track}]
    switch $edge {
      west  { set layer M6; set location [list 0.0 $along]; set size {0.256 0.032} }
      east  { set layer M6; set location [list $die_w $along]; set size {0.256 0.032} }
      north { set layer M7; set location [list $along $die_h]; set size {0.032 0.256} }
      south { set layer M7; set location [list $along 0.0]; set size {0.032 0.256} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
    incr index
  }
}

set centre_x [expr {$die_w / 2.0}]
set centre_y [expr {$die_h / 2.0}]

# West: the samples. Readers 0 and 1 enter around the west channel, where their staging stands
# beside their copies' pins. The east readers' samples enter over the NW copy just north of the
# channel, reader 3 below reader 2, and run straight east on M6 to their staging at the band's
# west edge in the same rows (gpl.tcl), so that they leave the channel and its mouth to the west
# readers (run grt-r1: 62 of the 412 nets across the mouth ran from these ports' buffers to their
# staging, 76 more from repeaters on the way).
proc reader_samples {reader} {
  set names {}
  for {set bit [expr {$reader * 40}]} {$bit < ($reader + 1) * 40} {incr bit} {
    lappend names {*}[port_bits "smp_i\[$bit\]"]
  }
  lappend names {*}[port_bits "smp_valid_i\[$reader\]"]
  return $names
}
set channel_mid [expr {([to_um [$sw_box yMax]] + [to_um [$nw_box yMin]]) / 2.0}]
spread_pins [concat [reader_samples 0] [reader_samples 1]] west \
  [expr {$channel_mid - 30.0}] [expr {$channel_mid + 4.0}]
spread_pins [concat [reader_samples 3] [reader_samples 2]] west \
  [expr {[to_um [$nw_box yMin]] + $smp_east_y1}] [expr {[to_um [$nw_box yMin]] + $smp_east_y2}]

# Returns the arguments of spread_pins for ports that stand straight across the partitions from
# the copies' pins that they connect to: in the order of those pins along the edge, centred on
# their mean x, the given number of tracks apart. Spread over the whole edge, the restored samples'
# wires ran along the north edge on M6 to their ports and overflowed it there (run grt-probe-6);
# at one track apart, the two copies' bits alternate and each wire runs straight up on M7.
proc pins_over {names edge copies tracks} {
  global block track
  set sum    0.0
  set placed {}
  foreach name $names {
    set net [[$block findBTerm $name] getNet]
    set pin_x ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getName] in $copies} {
        set box   [$iterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
    if {$pin_x eq ""} {
      error "floorplan: port $name does not connect to a pin of $copies"
    }
    set sum [expr {$sum + $pin_x}]
    lappend placed [list $pin_x $name]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $placed] {
    lappend ordered [lindex $entry 1]
  }
  set centre [to_um [expr {$sum / [llength $names]}]]
  set width  [expr {[llength $names] * $tracks * $track}]
  return [list $ordered $edge [expr {$centre - $width / 2.0}] [expr {$centre + $width / 2.0}] \
    $tracks]
}

# North: the core clock at the band's centre, the LLRs in either side of it, and the restored
# samples of readers 0 and 1 straight north of their copies' pins, those of readers 2 and 3 likewise
spread_pins [port_bits clk_i] north [expr {$centre_x - 1.0}] [expr {$centre_x + 1.0}]
set llr_in_act0 {}
set llr_in_act1 {}
foreach name [port_bits llr_in_i*] {
  regexp {\[(\d+)\]} $name -> bit
  if {$bit < 24} { lappend llr_in_act0 $name } else { lappend llr_in_act1 $name }
}
foreach name [port_bits llr_in_valid_i*] {
  regexp {\[(\d+)\]} $name -> bit
  if {$bit < 1} { lappend llr_in_act0 $name } else { lappend llr_in_act1 $name }
}
spread_pins $llr_in_act0 north [expr {$band_west + 2.0}] [expr {$centre_x - 3.0}]
spread_pins $llr_in_act1 north [expr {$centre_x + 3.0}] [expr {$band_east - 2.0}]

set rsmp_west {}
set rsmp_east {}
foreach name [port_bits rsmp_o*] {
  regexp {\[(\d+)\]} $name -> bit
  if {$bit < 80} { lappend rsmp_west $name } else { lappend rsmp_east $name }
}
foreach name [port_bits rsmp_valid_o*] {
  regexp {\[(\d+)\]} $name -> bit
  if {$bit < 2} { lappend rsmp_west $name } else { lappend rsmp_east $name }
}
spread_pins {*}[pins_over $rsmp_west north {u_part_0 u_part_1} 1]
spread_pins {*}[pins_over $rsmp_east north {u_part_2 u_part_3} 1]

# East: marked LLRs around the east channel
spread_pins [concat [port_bits llr_out_o*] [port_bits llr_out_valid_o*]] east \
  [expr {$centre_y - 25.0}] [expr {$centre_y + 25.0}]

# South: the ring, its clock and the reset in the middle of the band, the top's scan chains either
# side of them, and each partition's chains straight south of its copies' scan pins
set ring_pins [concat [port_bits ring_data_i*] [port_bits ring_frame_i*] [port_bits clk_ring_i] \
  [port_bits rst_ni] [port_bits ring_data_o*] [port_bits ring_frame_o*]]
spread_pins $ring_pins south [expr {$centre_x - 8.0}] [expr {$centre_x + 8.0}]

set scan_west [port_bits scan_en_i]
set scan_east {}
set scan_part_west {}
set scan_part_east {}
foreach name [concat [port_bits scan_in_i*] [port_bits scan_out_o*]] {
  regexp {\[(\d+)\]} $name -> chain
  if {$chain < 8} {
    lappend scan_part_west $name
  } elseif {$chain < 16} {
    lappend scan_part_east $name
  } elseif {$chain < 18} {
    lappend scan_west $name
  } else {
    lappend scan_east $name
  }
}
spread_pins $scan_west south [expr {$centre_x - 16.0}] [expr {$centre_x - 9.0}]
spread_pins $scan_east south [expr {$centre_x + 9.0}] [expr {$centre_x + 16.0}]
spread_pins {*}[pins_over $scan_part_west south {u_part_0 u_part_1} 4]
spread_pins {*}[pins_over $scan_part_east south {u_part_2 u_part_3} 4]

# --------------------------------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------------------------------

require_legal_macros

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] has no place"
  }
}

write_checkpoint $top_dir/floorplan.odb
