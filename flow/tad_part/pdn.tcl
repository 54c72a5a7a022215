# --------------------------------------------------------------------------------------------------
# pdn.tcl: partition power grid, M1 to M5, with block pins on M5
# --------------------------------------------------------------------------------------------------

source flow/tad_part/config.tcl

read_db $part_dir/floorplan.odb
set block [ord::get_db_block]

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------------------------------
# Standard cell grid
# --------------------------------------------------------------------------------------------------

# Rails on M1 and M2 along the rows, as the platform does; straps on M5 become the block's supply
# pins, which the top joins from M6.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# --------------------------------------------------------------------------------------------------
# Regfile grid
# --------------------------------------------------------------------------------------------------

# The regfiles' supply pins are M4 bars across the macro; the core grid's M5 straps cross them.
define_pdn_grid -name regfile -voltage_domains CORE -macro -cells $macros \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid regfile -layers {M4 M5}

pdngen

# pdngen makes a pin wherever a rail ends on the die edge. The top joins the partition on M5 only,
# so each supply pin is rebuilt with its M5 shapes alone.
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M5"} {
        lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  if {[llength $shapes] == 0} {
    error "$net_name has no M5 strap for its pins"
  }
  foreach shape $shapes {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin {*}$shape
    $bpin setPlacementStatus FIRM
  }
}

require_supplies_connected
write_checkpoint $part_dir/pdn.odb
