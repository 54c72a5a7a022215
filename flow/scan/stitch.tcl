# --------------------------------------------------------------------------------------------------
# stitch.tcl: scan chains ordered by placement, by odb
# --------------------------------------------------------------------------------------------------

# The chains take every scan flop clocked on the rising edge of one clock port. The flops are split
# into as many vertical strips as there are chains, each with the same number of flops. A chain
# runs south through the west half of its strip and back north through the east half, so that it
# starts and ends at the north edge, where the scan pins are. SDFH has only QN, so every chain
# inverts.

# Port that clocks a pin, through buffers, inverters and clock gates, and whether it arrives
# inverted; empty when the clock comes from anything else
proc scan_clock_root {iterm} {
  set inverted 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match INV* $master]} {
      set net [[$inst findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } else {
      return {}
    }
  }
  return {}
}

# Instance centre in database units
proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# first_bit is the port bit of the first chain (the top's own chains follow the partitions'). A
# chain never ends on a flop whose name matches a pattern of avoid_last, such as a synchronizer's
# first stage, whose output would then also reach the scan port.
proc scan_stitch {clock_port scan_in scan_out chains {first_bit 0} {avoid_last {}}} {
  set block [ord::get_db_block]

  # Scan flops of the clock's rising edge, with their centres
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {[scan_clock_root [$inst findITerm CLK]] ne [list $clock_port 0]} {
      continue
    }
    lappend flops [list $inst {*}[scan_centre $inst]]
  }
  set count [llength $flops]
  if {$count < 2 * $chains} {
    error "scan_stitch: only $count scan flops on $clock_port"
  }

  # Vertical strips of equal flop count, west to east
  set flops [lsort -integer -index 1 $flops]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set west  [expr {$chain * $count / $chains}]
    set east  [expr {($chain + 1) * $count / $chains - 1}]
    set strip [lrange $flops $west $east]
    set half  [expr {[llength $strip] / 2}]
    set south [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set north [lsort -integer -increasing -index 2 [lrange $strip $half end]]
    set order {}
    foreach entry [concat $south $north] {
      lappend order [lindex $entry 0]
    }
    set order [scan_move_last $order $avoid_last]
    set bit [expr {$first_bit + $chain}]
    scan_link_chain $order ${scan_in}\[$bit\] ${scan_out}\[$bit\]
    puts "scan_stitch: chain $bit has [llength $order] flops"
  }
  scan_remove_idle_ties
}

# The chain's order with its last flop, if avoid_last names it, swapped for the nearest one before
# it that avoid_last does not name
proc scan_move_last {order avoid_last} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    set name [[lindex $order $index] getName]
    set avoided 0
    foreach pattern $avoid_last {
      if {[string match $pattern $name]} {
        set avoided 1
      }
    }
    if {!$avoided} {
      set last [lindex $order end]
      lset order end [lindex $order $index]
      lset order $index $last
      return $order
    }
  }
  error "scan_stitch: every flop of a chain is named in avoid_last"
}

# Join one chain: port, each flop's SI from the previous QN, last QN to the output port
proc scan_link_chain {order in_name out_name} {
  set block [ord::get_db_block]

  set in_port [$block findBTerm $in_name]
  if {$in_port eq "NULL"} {
    error "scan_stitch: no port $in_name"
  }
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block $in_name]
    $in_port connect $in_net
  }

  set previous $in_net
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan_q]
      [$inst findITerm QN] connect $previous
    }
  }

  # The output port is driven by a buffer or a tie cell that synthesis left; a buffer is kept and
  # fed from the chain, a tie cell gives way to a new buffer.
  set out_port [$block findBTerm $out_name]
  if {$out_port eq "NULL" || [$out_port getNet] eq "NULL"} {
    error "scan_stitch: no net on port $out_name"
  }
  set out_net [$out_port getNet]
  set driver "NULL"
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    $input disconnect
    $input connect $previous
    return
  }
  if {$driver ne "NULL"} {
    $driver disconnect
  }
  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set buffer_name [regsub -all {[][]} $out_name _]buffer
  set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}[scan_centre $inst]
  $buffer setPlacementStatus PLACED
}

# Tie cells whose every load went to the chains
proc scan_remove_idle_ties {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set idle 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        set idle 0
      }
    }
    if {!$idle} {
      continue
    }
    puts "scan_stitch: removing idle tie cell [$inst getName]"
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
      odb::dbNet_destroy $net
    }
  }
}
