# --------------------------------------------------------------------------------------------------
# htree.tcl: core clock H-tree from clk_i to the partition taps
# --------------------------------------------------------------------------------------------------

source flow/tad_top/config.tcl
source flow/tad_top/clock.tcl

set corners {SS FF TT}
read_corner_libraries $corners $macros
foreach corner $corners {
  read_liberty -corner $corner [part_lib $corner]
}
read_db $top_dir/place.odb
set_top_parasitics
read_strict_sdc $sdc_file
set_top_layers
set_dont_use $dont_use

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {int(round($value * $dbu))}]
}

proc to_um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# --------------------------------------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------------------------------------

# Buffers of the tree, in the flops' flavour. The legs drive 47 um of wire and a 12 fF tap each.
set trunk_buffer  BUFx16f_ASAP7_75t_L
set centre_buffer BUFx16f_ASAP7_75t_L
# The partition's budget view measures the copy's latency behind the leg buffer's cell
# (top_clock_driver in flow/tad_part/budget_view.tcl): the two name the same cell.
set leg_buffer    BUFx12f_ASAP7_75t_L
set top_buffer    BUFx16f_ASAP7_75t_L

# Distance kept between the legs on M7 and the keep-out's routing halo
set leg_clearance 2.0

# Double width and double spacing on the tree's layers
set tree_layers {M6 M7}
set ndr_name    htree_2w2s

# --------------------------------------------------------------------------------------------------
# Objects
# --------------------------------------------------------------------------------------------------

set clock_port [$block findBTerm clk_i]
set clock_net  [$block findNet clk_i]
if {$clock_port eq "NULL" || $clock_net eq "NULL"} {
  error "htree: no port or net clk_i"
}
lassign [box_centre [$clock_port getBBox]] port_x port_y

# Taps: the clk_i pin of every partition copy
set taps {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "tad_part"} {
    lappend taps [list [$inst getName] $iterm]
  }
}
set taps [lsort -dictionary -index 0 $taps]
if {[llength $taps] != 4} {
  error "htree: expected four partition taps on clk_i, found [llength $taps]"
}

# The keep-out's routing halo: its obstruction on each of the tree's layers. The M6 box stands
# half an M6 pitch further out at its south and north edges (floorplan.tcl), so the boxes share
# their west and east edges, and the taller one is kept.
set halo ""
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ni $tree_layers} {
    continue
  }
  if {$halo ne "" && ([$box xMin] != [$halo xMin] || [$box xMax] != [$halo xMax])} {
    error "htree: more than one obstruction on $tree_layers"
  }
  if {$halo eq "" || [$box getDY] > [$halo getDY]} {
    set halo $box
  }
}
if {$halo eq ""} {
  error "htree: no keep-out obstruction on $tree_layers"
}

# The channels' centre line: midway between the facing edges of the south and north copies
set die_middle   [expr {[[$block getDieArea] yMax] / 2}]
set south_top    {}
set north_bottom {}
foreach entry $taps {
  set box [[[lindex $entry 1] getInst] getBBox]
  if {[$box yMax] < $die_middle} {
    lappend south_top [$box yMax]
  } else {
    lappend north_bottom [$box yMin]
  }
}
if {[llength $south_top] != 2 || [llength $north_bottom] != 2} {
  error "htree: the partitions do not stand two by two about the die's middle"
}
set centre_x $port_x
set centre_y [expr {([tcl::mathfunc::max {*}$south_top] + \
  [tcl::mathfunc::min {*}$north_bottom]) / 2}]

# --------------------------------------------------------------------------------------------------
# Leg shape
# --------------------------------------------------------------------------------------------------

# The straight leg to the tap next to the keep-out would run down the band side of its partition's
# edge, through the halo. The legs therefore run on M7 over the partitions, clear of the halo by
# the clearance, and end in a jog on M6 along the tap's row. The branch points lie on the channels'
# centre line, over the leg, and both sides are mirror images about the trunk.
set m7_grid  [$block findTrackGrid [$tech findLayer M7]]
set m7_x     [lindex [$m7_grid getGridX] 0]
set m7_pitch [expr {[lindex [$m7_grid getGridX] 1] - $m7_x}]

set leg_west [expr {[$halo xMin] - [um $leg_clearance]}]
set leg_west [expr {$m7_x + (($leg_west - $m7_x) / $m7_pitch) * $m7_pitch}]
set leg_east [expr {2 * $centre_x - $leg_west}]
if {($leg_east - $m7_x) % $m7_pitch != 0} {
  error "htree: the mirrored east leg at [to_um $leg_east] um is off the M7 tracks"
}

# Each tap gets the leg on its own side; the one next to the keep-out must clear the halo.
set tap_table {}
foreach entry $taps {
  lassign $entry name iterm
  lassign [box_centre [$iterm getBBox]] tap_x tap_y
  set leg_x [expr {$tap_x < $centre_x ? $leg_west : $leg_east}]
  set side  [expr {$tap_y < $centre_y ? "south" : "north"}]
  lappend tap_table [list $name $iterm $tap_x $tap_y $leg_x $side]
}

# The wire's edge at double width stays clear of the halo by the clearance, less the rounding to
# the track.
set leg_gap [expr {[$halo xMin] - $leg_west - [[$tech findLayer M7] getWidth]}]
if {$leg_gap < [um $leg_clearance] - $m7_pitch} {
  error "htree: the west legs pass [to_um $leg_gap] um from the keep-out halo"
}

# --------------------------------------------------------------------------------------------------
# Buffer placement
# --------------------------------------------------------------------------------------------------

# A buffer is centred on (x, y) in the row that holds y, on the site grid and in the row's
# orientation. Where a fixed cell (a tap or another tree buffer) is in the way, it steps one site
# at a time to alternate sides. Detailed placement later moves the movable cells out of its way.
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc fixed_overlap {x1 y1 x2 y2} {
  global fixed_boxes
  foreach box $fixed_boxes {
    lassign $box box_x1 box_y1 box_x2 box_y2
    if {$box_x1 < $x2 && $x1 < $box_x2 && $box_y1 < $y2 && $y1 < $box_y2} {
      return 1
    }
  }
  return 0
}

proc place_tree_buffer {name master_name x y} {
  global block fixed_boxes
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "htree: no cell $master_name"
  }
  set row ""
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {[$box yMin] <= $y && $y < [$box yMax] && [$box xMin] <= $x && $x < [$box xMax]} {
      set row $candidate
      break
    }
  }
  if {$row eq ""} {
    error "htree: no row under ($x, $y) for $name"
  }
  set row_box [$row getBBox]
  set site_w  [[$row getSite] getWidth]
  set width   [$master getWidth]
  set first   [expr {[$row_box xMin] + (($x - $width / 2 - [$row_box xMin]) / $site_w) * $site_w}]
  for {set step 0} {$step < 200} {incr step} {
    set offset [expr {($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site_w}]
    set x1 [expr {$first + $offset}]
    if {$x1 < [$row_box xMin] || $x1 + $width > [$row_box xMax]} {
      continue
    }
    if {![fixed_overlap $x1 [$row_box yMin] [expr {$x1 + $width}] [$row_box yMax]]} {
      break
    }
  }
  if {$step == 200} {
    error "htree: no free sites for $name near ($x, $y)"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [$row getOrient]
  $inst setLocation $x1 [$row_box yMin]
  $inst setPlacementStatus FIRM
  lappend fixed_boxes [list $x1 [$row_box yMin] [expr {$x1 + $width}] [$row_box yMax]]
  return $inst
}

proc new_clock_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "htree: net $name already exists"
  }
  $net setSigType CLOCK
  return $net
}

# Row pitch, from the row under the centre
set row_h [um $row_height]

# --------------------------------------------------------------------------------------------------
# Sinks off clk_i
# --------------------------------------------------------------------------------------------------

# Every sink leaves clk_i: the taps go to the legs, the rest (the top's own flops, clock gates and
# SRAMs) to the root net of the top's tree. clk_i then drives only the trunk buffer.
set top_sinks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] ne "tad_part"} {
    lappend top_sinks $iterm
  }
  $iterm disconnect
}

# --------------------------------------------------------------------------------------------------
# Trunk
# --------------------------------------------------------------------------------------------------

# The trunk buffer stands in the band's top row under clk_i, so that the port sees one buffer,
# and drives the M7 trunk down to the centre.
set core_top [[$block getCoreArea] yMax]
set trunk [place_tree_buffer htree_trunk_buffer $trunk_buffer $port_x [expr {$core_top - 1}]]
[$trunk findITerm A] connect $clock_net
set trunk_net [new_clock_net htree_trunk]
[$trunk findITerm Y] connect $trunk_net

# --------------------------------------------------------------------------------------------------
# Centre
# --------------------------------------------------------------------------------------------------

# Two buffers in the reserved area at the centre: one drives the split to the four leg buffers,
# the other the root of the top's own tree, one row above it.
set centre [place_tree_buffer htree_centre_buffer $centre_buffer $centre_x $centre_y]
[$centre findITerm A] connect $trunk_net
set split_net [new_clock_net htree_split]
[$centre findITerm Y] connect $split_net

set top_root [place_tree_buffer htree_top_buffer $top_buffer $centre_x \
  [expr {$centre_y + $row_h}]]
[$top_root findITerm A] connect $trunk_net
set top_net [new_clock_net core_clk_top]
[$top_root findITerm Y] connect $top_net
foreach iterm $top_sinks {
  $iterm connect $top_net
}

# --------------------------------------------------------------------------------------------------
# Branch points and legs
# --------------------------------------------------------------------------------------------------

# Each leg has its own buffer at its branch point, one row north or south of the centre line, so
# that every leg is a two-pin net of the same shape.
set leg_nets {}
foreach entry $tap_table {
  lassign $entry name iterm tap_x tap_y leg_x side
  set row_y [expr {$side eq "north" ? $centre_y + $row_h : $centre_y - $row_h}]
  set buffer [place_tree_buffer htree_leg_buffer_$name $leg_buffer $leg_x $row_y]
  [$buffer findITerm A] connect $split_net
  set leg_net [new_clock_net htree_leg_$name]
  [$buffer findITerm Y] connect $leg_net
  $iterm connect $leg_net
  lappend leg_nets $leg_net
}

# The floorplan reserved the centre for these buffers with a placement blockage. A blockage under
# placed cells fails the placement check, so it is removed now that they stand there.
set reserved {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] < $centre_x && $centre_x < [$box xMax] && \
        [$box yMin] < $centre_y && $centre_y < [$box yMax]} {
    lappend reserved $blockage
  }
}
if {[llength $reserved] != 1} {
  error "htree: expected one reserved area at the centre, found [llength $reserved]"
}
odb::dbBlockage_destroy [lindex $reserved 0]

# --------------------------------------------------------------------------------------------------
# Non-default rule
# --------------------------------------------------------------------------------------------------

set ndr_widths   {}
set ndr_spacings {}
foreach layer_name $tree_layers {
  set layer [$tech findLayer $layer_name]
  lappend ndr_widths $layer_name [to_um [expr {2 * [$layer getWidth]}]]
  lappend ndr_spacings $layer_name [to_um [expr {2 * [$layer getSpacing]}]]
}
create_ndr -name $ndr_name -width $ndr_widths -spacing $ndr_spacings
set tree_nets [concat [list $trunk_net $split_net] $leg_nets]
foreach net $tree_nets {
  assign_ndr -ndr $ndr_name -net [$net getName]
}

# --------------------------------------------------------------------------------------------------
# Legalization
# --------------------------------------------------------------------------------------------------

connect_supplies
require_supplies_connected
detailed_placement
check_placement -verbose
require_constrained

# --------------------------------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------------------------------

# The planned route of every segment, from the placed pins: trunk and legs on M7, split and jogs
# on M6. The legs must come out equal.
proc pin_centre {inst_name pin} {
  global block
  return [box_centre [[[$block findInst $inst_name] findITerm $pin] getBBox]]
}

set report [open $reports/htree.txt w]
puts $report "# H-tree of core_clk: buffers, planned segments and tap arrivals"
puts $report [format "keep-out halo (%.3f %.3f) to (%.3f %.3f) um, legs at x %.3f and %.3f um" \
  [to_um [$halo xMin]] [to_um [$halo yMin]] [to_um [$halo xMax]] [to_um [$halo yMax]] \
  [to_um $leg_west] [to_um $leg_east]]
puts $report [format "centre (%.3f %.3f) um" [to_um $centre_x] [to_um $centre_y]]
puts $report ""
puts $report "buffer                               cell                   x (um)     y (um)"
foreach inst [$block getInsts] {
  if {![string match htree_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  puts $report [format "%-36s %-22s %8.3f %10.3f" [$inst getName] [[$inst getMaster] getName] \
    [to_um [$box xMin]] [to_um [$box yMin]]]
}

lassign [pin_centre htree_trunk_buffer Y] trunk_x trunk_y
lassign [pin_centre htree_centre_buffer A] centre_in_x centre_in_y
puts $report ""
puts $report [format "trunk M7 %.3f um" [to_um [expr {abs($trunk_y - $centre_in_y)}]]]

set leg_lengths {}
foreach entry $tap_table {
  lassign $entry name iterm tap_x tap_y leg_x side
  lassign [pin_centre htree_leg_buffer_$name Y] out_x out_y
  lassign [pin_centre htree_leg_buffer_$name A] in_x in_y
  set split  [expr {abs($in_x - $centre_x)}]
  set leg    [expr {abs($tap_y - $out_y)}]
  set jog    [expr {abs($tap_x - $leg_x)}]
  set stub   [expr {abs($out_x - $leg_x)}]
  lappend leg_lengths [expr {$leg + $jog + $stub}]
  puts $report [format "%-9s split M6 %.3f um, leg M7 %.3f um, jog M6 %.3f um, stub %.3f um" \
    $name [to_um $split] [to_um $leg] [to_um $jog] [to_um $stub]]
}
set longest  [tcl::mathfunc::max {*}$leg_lengths]
set shortest [tcl::mathfunc::min {*}$leg_lengths]
puts $report [format "leg length spread %.3f um" [to_um [expr {$longest - $shortest}]]]
if {$longest - $shortest > [um 0.5]} {
  close $report
  error "htree: the legs differ by [to_um [expr {$longest - $shortest}]] um"
}

# Tap arrivals at each corner on placement estimates (clocks propagated)
set ::clock_tree_built 1
read_strict_sdc $sdc_file
estimate_parasitics -placement
puts $report ""
foreach corner $corners {
  set arrivals {}
  foreach entry $tap_table {
    lappend arrivals [clock_arrival [get_pins [lindex $entry 0]/clk_i] $corner core_clk]
  }
  puts $report [format "%s tap arrivals (late, rise) %s ps, spread %.2f ps" $corner \
    [join $arrivals " "] [expr {[tcl::mathfunc::max {*}$arrivals] - \
    [tcl::mathfunc::min {*}$arrivals]}]]
}
close $report

write_checkpoint $top_dir/htree.odb
