# --------------------------------------------------------------------------------------------------
# swap.tcl: replace plain flops by their scan twins, by odb
# --------------------------------------------------------------------------------------------------

# OpenROAD's scan_replace crashes on ASAP7, so each DFFHQN is replaced here by the SDFH of the same
# drive. The new flop keeps the instance name, place, nets and placement group; SE joins the scan
# enable port, and SI is held on the flop's own output until the chains are stitched after global
# placement.

source flow/common/platform.tcl

proc scan_swap {scan_enable} {
  global scan_twins
  set db    [ord::get_db]
  set block [ord::get_db_block]

  set enable_port [$block findBTerm $scan_enable]
  if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
    error "scan_swap: no net on port $scan_enable"
  }
  set enable_net [$enable_port getNet]

  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx[0-9])(_ASAP7_75t_[A-Z]+)$} $master_name -> plain flavour]} {
      continue
    }
    if {![dict exists $scan_twins $plain]} {
      error "scan_swap: $master_name has no scan twin"
    }
    set twin [$db findMaster [dict get $scan_twins $plain]$flavour]
    if {$twin eq "NULL"} {
      error "scan_swap: scan twin of $master_name is not in the library"
    }

    # Nets of the plain flop
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set status   [$inst getPlacementStatus]
    set orient   [$inst getOrient]
    set group    [$inst getGroup]

    # Scan twin in its place
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach pin {D CLK QN} {
      if {[dict get $nets $pin] ne "NULL"} {
        [$scan findITerm $pin] connect [dict get $nets $pin]
      }
    }
    [$scan findITerm SE] connect $enable_net
    if {$group ne "NULL"} {
      $group addInst $scan
    }
    if {[dict get $nets QN] ne "NULL"} {
      [$scan findITerm SI] connect [dict get $nets QN]
    }
    if {$status ne "NONE"} {
      $scan setOrient $orient
      $scan setLocation {*}$location
      $scan setPlacementStatus PLACED
    }
    incr swapped
  }

  if {$swapped == 0} {
    error "scan_swap: no flop to swap"
  }
  puts "scan_swap: $swapped flops replaced by scan flops"
}
