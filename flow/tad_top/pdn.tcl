# --------------------------------------------------------------------------------------------------
# pdn.tcl: tad_top power grid from the rails to the M9 bumps
# --------------------------------------------------------------------------------------------------

source flow/tad_top/config.tcl

read_top_views SS
read_db $top_dir/floorplan.odb
set_top_parasitics

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------------------------------
# Supplies
# --------------------------------------------------------------------------------------------------

connect_supplies

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------------------------------
# Standard-cell grid
# --------------------------------------------------------------------------------------------------

# Rails on M1 and M2, M5 straps in the band and the channels, and a mesh of M6 and M7 over the
# whole die; the partitions keep M1 to M5 for themselves. M8 and M9 carry only power and take the
# current from the bumps.
#
# The four copies draw 31.15 mW each, all of it through the top's M6 to M9. At a pitch of 10.8 um
# on M7, M8 and M9 the top dropped 3.47% at u_part_3 (sign-off of the first routed top, limit 3%,
# the project's top budget 2%). M7 to M9 now run at 5.4 um: the widths are the widest that the
# kit's rules allow (M7's width table ends at 0.544 um, M8 and M9 allow 2.0 um) and 1.1 um keeps
# the wide-metal spacing of 1.0 um. An exploratory drop analysis on the empty floorplan, with only
# the copies' and SRAMs' power, put the new grid's drop at 0.62 of the old one's; M6 keeps its
# pitch, since the top's signals over the partitions run on it. The M6-M7 and M8-M9 vias get a wider cut pitch than pdngen's default,
# which breaks the rule deck's cut spacing.
define_pdn_grid -name core -voltage_domains CORE

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16  -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32  -offset 1.504
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.288 -pitch 5.4   -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.1   -pitch 5.4   -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.1   -pitch 5.4   -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# --------------------------------------------------------------------------------------------------
# Partitions
# --------------------------------------------------------------------------------------------------

# Each copy's supply pins are M5 straps; the top's M6 straps cross them and drop vias.
#
# The copies' signal pins are M5 stubs on the channel-facing edge, every third M5 track over some
# 63 um. The core grid's M5 straps ran up to that edge, so that about two pins at every strap pair
# had no way out on M5, and detailed routing shorted them with the strap (run drt-2: 262 shorts,
# most of them there). The halo stops the core grid's straps 0.45 um short of each copy, just past
# the channel's outer rail (the rows stop 0.54 um from a copy): a pin under a strap then leaves on
# M4 in the gap and turns into the channel beside the strap.
#
#
# Over each copy, M6 straps of its own at 3.24 um replace the core grid's M6 (4.32 um), with their
# own vias to M7. Sign-off's drop analysis loads each copy as one instance, so all of its current
# enters the top's grid through the M5 to M6 vias on the copy's straps, and the number of those
# crossings sets the top's drop at the copy. With the core grid's M6 over the copies, the top's
# drop was 2.23% (final-7, against a share of 2.0%). An exploratory analysis (ir_explore.tcl, only
# the copies and SRAMs loaded) of this floorplan read, at the worst copy: 2.33% (VDD) with the core
# grid's M6, 1.67% / 1.49% (VDD / VSS) with copy straps at 2.16 um, and 1.35% / 1.75% with copy
# straps at 3.24 um. The figure moves with the straps' places against the copy's centre, where the
# analysis loads it. Straps at 2.16 um took 39% of M6 over the copies, and the first global route
# of this floorplan overflowed 1,117 times at the west channel's far end, where the configuration
# wires spill onto M6 over the west copies (run grt-south-1); at 3.24 um the straps take 26% (19%
# at 4.32 um). The band keeps the core grid's M6 pitch for its signals.
define_pdn_grid -name partition -macro -cells tad_part -voltage_domains CORE -grid_over_boundary \
  -halo {0.45 0.45 0.45 0.45}
add_pdn_stripe -grid partition -layer M6 -width 0.288 -spacing 0.096 -pitch 3.24 -offset 1.0
add_pdn_connect -grid partition -layers {M5 M6}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# --------------------------------------------------------------------------------------------------
# SRAMs
# --------------------------------------------------------------------------------------------------

# The supply pins of fakeram_256x64 are M4 rails across the macro: M5 straps over it join them
# to the M6 mesh.
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# --------------------------------------------------------------------------------------------------
# Clock corridors
# --------------------------------------------------------------------------------------------------

# The H-tree reaches each copy's clock pin by a jog on M6 along the pin's row, from its leg on M7
# over the copy (htree.tcl). Where one of the copy's own M6 straps lies on that row, the jog has no
# way in, and the global route took the leg down to M3 and round through the band (run
# grt-south-1: tap spread 132.6 ps). The copies' straps are therefore cut over a corridor of
# 1.0 um along the pin's row, from the pin 9 um into the copy, and the vias in it removed; each
# piece keeps its vias to M5 and M7 elsewhere.
set corridor_depth [expr {round(9.0 * $dbu)}]
set corridor_half  [expr {round(0.5 * $dbu)}]
set corridors {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tad_part"} continue
  set pin  [[$inst findITerm clk_i] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set box  [$inst getBBox]
  # The pin lies on the copy's band-facing edge; the corridor runs from it into the copy.
  if {abs($pin_x - [$box xMax]) < abs($pin_x - [$box xMin])} {
    set x1 [expr {$pin_x - $corridor_depth}]
    set x2 [$box xMax]
  } else {
    set x1 [$box xMin]
    set x2 [expr {$pin_x + $corridor_depth}]
  }
  lappend corridors [list $x1 [expr {$pin_y - $corridor_half}] $x2 [expr {$pin_y + $corridor_half}]]
}
if {[llength $corridors] != 4} {
  error "pdn: found [llength $corridors] partition clock pins, expected four"
}

set m6 [[ord::get_db_tech] findLayer M6]
set cut_straps 0
set cut_vias 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      foreach corridor $corridors {
        lassign $corridor cx1 cy1 cx2 cy2
        if {[$sbox xMax] <= $cx1 || [$sbox xMin] >= $cx2} continue
        if {[$sbox yMax] <= $cy1 || [$sbox yMin] >= $cy2} continue
        if {[$sbox isVia]} {
          # Only the vias that land on M6: M5 to M6 and M6 to M7
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          set layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
          if {"M6" in $layers} {
            odb::dbSBox_destroy $sbox
            incr cut_vias
          }
          break
        }
        if {[$sbox getTechLayer] ne $m6} continue
        set x1 [$sbox xMin]
        set y1 [$sbox yMin]
        set x2 [$sbox xMax]
        set y2 [$sbox yMax]
        set shape [$sbox getWireShapeType]
        odb::dbSBox_destroy $sbox
        if {$x1 < $cx1} {
          odb::dbSBox_create $swire $m6 $x1 $y1 $cx1 $y2 $shape
        }
        if {$x2 > $cx2} {
          odb::dbSBox_create $swire $m6 $cx2 $y1 $x2 $y2 $shape
        }
        incr cut_straps
        break
      }
    }
  }
}
puts "pdn: $cut_straps M6 straps and $cut_vias vias cut at the four clock corridors"

# --------------------------------------------------------------------------------------------------
# Bumps
# --------------------------------------------------------------------------------------------------

# The top is fed from flip-chip bumps with 16 um pads on a 32.4 um checkerboard that starts half a
# pitch from the die's corner, so that the bumps of each rail stand about 46 um apart and a bump
# keeps its place when the die grows. Under each pad, every M9 strap of the pad's net becomes a pin
# of that net, and the feed points are laid along those pins; one point per bump would overstate
# the drop on the thin M9.
set bump_pitch 32.4
set bump_pad   16.0
set die        [$block getDieArea]
set die_w      [expr {double([$die xMax]) / $dbu}]
set die_h      [expr {double([$die yMax]) / $dbu}]
set first_x    [expr {$bump_pitch / 2.0}]
set first_y    [expr {$bump_pitch / 2.0}]
set columns    [expr {int(floor(($die_w - $first_x - $bump_pad / 2.0) / $bump_pitch)) + 1}]
set rows       [expr {int(floor(($die_h - $first_y - $bump_pad / 2.0) / $bump_pitch)) + 1}]
set m9         [[ord::get_db_tech] findLayer M9]

# Each pad is centred on a strap of the other rail. With the M9 straps at 5.4 um it covers four
# straps of its own, the outer two in part; each becomes a pin of the rail under the pad.
proc strap_centre {x net_name} {
  global block dbu m9
  set best ""
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m9} continue
      set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      if {$best eq "" || abs($centre - $x) < abs($best - $x)} {
        set best $centre
      }
    }
  }
  return $best
}

set bump_file [open $reports/bumps.txt w]
puts $bump_file "# net column row centre_x centre_y: feed points (um) on M9"
foreach net_name {VDD VSS} {
  set net   [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set pins 0
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set bump_net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
      if {$bump_net ne $net_name} continue
      set centre_x [strap_centre [expr {$first_x + $column * $bump_pitch}] \
        [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]]
      set centre_y [expr {$first_y + $row * $bump_pitch}]
      set pad_x1   [expr {int(round(($centre_x - $bump_pad / 2.0) * $dbu))}]
      set pad_y1   [expr {int(round(($centre_y - $bump_pad / 2.0) * $dbu))}]
      set pad_x2   [expr {int(round(($centre_x + $bump_pad / 2.0) * $dbu))}]
      set pad_y2   [expr {int(round(($centre_y + $bump_pad / 2.0) * $dbu))}]
      set points   {}
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [$box getTechLayer] ne $m9} continue
          if {[$box xMax] <= $pad_x1 || [$box xMin] >= $pad_x2} continue
          if {[$box yMax] <= $pad_y1 || [$box yMin] >= $pad_y2} continue
          set x1 [expr {max([$box xMin], $pad_x1)}]
          set x2 [expr {min([$box xMax], $pad_x2)}]
          set y1 [expr {max([$box yMin], $pad_y1)}]
          set y2 [expr {min([$box yMax], $pad_y2)}]
          set bpin [odb::dbBPin_create $bterm]
          odb::dbBox_create $bpin $m9 $x1 $y1 $x2 $y2
          $bpin setPlacementStatus FIRM
          incr pins
          set strap_x [expr {($x1 + $x2) / 2.0 / $dbu}]
          foreach fraction {0.2 0.5 0.8} {
            lappend points [format "%.3f %.3f" $strap_x \
              [expr {($y1 + $fraction * ($y2 - $y1)) / $dbu}]]
          }
        }
      }
      if {![llength $points]} {
        error "pdn: the $net_name bump at ($centre_x, $centre_y) covers no $net_name strap on M9"
      }
      puts $bump_file [format "%s %d %d %.3f %.3f: %s" $net_name $column $row $centre_x $centre_y \
        [join $points ", "]]
    }
  }
  puts "pdn: $net_name fed at $pins M9 pins under its bumps"
}
close $bump_file

# --------------------------------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------------------------------

# Every supply pin on its net, and each net one connected grid from the bumps to every cell and
# macro
require_supplies_connected
check_power_grid -net VDD
check_power_grid -net VSS

write_checkpoint $top_dir/pdn.odb
