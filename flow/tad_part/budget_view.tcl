# --------------------------------------------------------------------------------------------------
# budget_view.tcl: partition Liberty of one corner whose port arcs carry the port budgets
# --------------------------------------------------------------------------------------------------

# The top's repair sessions read this view in place of the partition's own Liberty, so that they
# see each partition pin through its budget rather than through the partition's inner margin.
# Flat timing judges a pin by the time that the top takes outside it, counted from the copy's mean
# clock arrival L at its registers (Turin-TAD partition budgets, section 1.2). With c the arrival at
# the copy's clock pin and L_int = L - c the partition's own mean latency, the view's arcs are:
#
#   input,  setup constraint:     T - 27 - L_int - max budget + G     (the top adds its 27 ps)
#   input,  hold constraint:      L_int + min budget - 8              (the top adds its 8 ps)
#   output, clock-to-output:      (T + L_int - 27 - max budget + G) / 1.05
#
# so that the top's setup and hold checks at the pin fail where flat timing finds the pin over its
# budget. T is the flow mode's 889 ps period; the 1.05 undoes the top's late cell derate on the arc.
#
# L_int is measured with clk_i driven by the cell that drives it in the top, the H-tree's leg buffer
# (BUFx12f_ASAP7_75t_L, leg_buffer in flow/tad_top/htree.tcl), not by the SDC's BUFx4: the BUFx4
# gives the pin a 58 ps slew at SS and the copy 180.0 ps of latency, the leg buffer 19 ps and
# 160.2 ps. With the BUFx4's figure the view set each copy 16 ps later than flat timing finds it
# (clean-e12e31b, u_part_3/cfg_i[4]: met by 8.0 ps in the view with a 5 ps guard G, 3.2 ps over its
# budget flat), and the guard, which final-r2's rst_ni pins had asked for (met by 3.5 ps in the view,
# 0.4 ps over flat), only covered part of it. With the leg buffer's figure the same pins read about
# 4 ps stricter in the view than flat, so G is 0. The clock pin and its clock-tree arcs, scan_en_i (which flat timing does not judge),
# pin capacitances and output transitions stay as in the partition's own view. The output arcs'
# early delay (0.95 times the arc) is larger than the partition's, so this view is not used for
# hold at the top registers that partition outputs feed: the top's final report and sign-off read
# the partition's own view. VIEW is SS, FF or TT; one corner is loaded in each session.

source flow/tad_part/config.tcl
source flow/common/budgets.tcl

set view $::env(VIEW)
if {$view ni {SS FF TT}} {
  error "budget_view.tcl: unknown view $view"
}
set view_dir   $part_dir/views
set own_lib    $view_dir/tad_part_$view.lib
set budget_lib $view_dir/tad_budget_$view.lib
set setup_margin 27.0
set hold_margin  8.0
set late_derate  1.05
set setup_guard  0.0
# The cell that drives clk_i in the top (see above)
set top_clock_driver BUFx12f_ASAP7_75t_L

# --------------------------------------------------------------------------------------------------
# The partition's own mean clock latency at this corner
# --------------------------------------------------------------------------------------------------

read_libraries $view $macros
read_db $part_dir/final.odb
set ::clock_tree_built 1
read_strict_sdc $sdc_file
read_spef $part_dir/final.spef

# The clock port carries its driving cell's delay: latency counts from the port's own arrival, so
# the driving cell gives the pin a realistic slew without adding its delay. The SDC's driving cell
# is replaced by the top's own (see above).
set_driving_cell -lib_cell $top_clock_driver -pin Y [get_ports clk_i]
set port_arrival [get_property [sta::find_pin clk_i] arrival_max_rise]
set total 0.0
set count 0
foreach pin [all_registers -clock_pins] {
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  set total [expr {$total + ($late + $early) / 2.0 - $port_arrival}]
  incr count
}
if {$count == 0} {
  error "budget_view.tcl: no register clock pin"
}
set latency [expr {$total / $count}]
set period [get_property [get_clocks core_clk] period]
puts [format "budget view %s: period %.1f ps, mean clock latency %.2f ps over %d registers" \
  $view $period $latency $count]

# --------------------------------------------------------------------------------------------------
# Arcs from the budgets
# --------------------------------------------------------------------------------------------------

set budgets [partition_budgets $sdc_file func]
if {[dict size $budgets] == 0} {
  error "budget_view.tcl: no port delay in $sdc_file"
}

# The new value of an arc of a port, or "" to keep it
proc budget_value {port timing_type} {
  global budgets period latency setup_margin hold_margin late_derate setup_guard
  if {$port in {clk_i scan_en_i}} {
    return ""
  }
  set bare [regsub {\[\d+\]$} $port ""]
  set entry [budget_entry $budgets $port]
  if {$entry eq ""} {
    set entry [budget_entry $budgets "$bare\[0\]"]
  }
  if {$entry eq ""} {
    error "budget_view.tcl: port $port has no budget"
  }
  set max [dict get $entry max]
  set min [dict get $entry min]
  switch -- $timing_type {
    setup_rising { return [expr {$period - $setup_margin - $latency - $max + $setup_guard}] }
    hold_rising  { return [expr {$latency + $min - $hold_margin}] }
    rising_edge  {
      return [expr {($period + $latency - $setup_margin - $max + $setup_guard) / $late_derate}]
    }
  }
  error "budget_view.tcl: port $port has an arc of type $timing_type"
}

# --------------------------------------------------------------------------------------------------
# Rewrite of the partition's own Liberty
# --------------------------------------------------------------------------------------------------

# write_timing_model writes one pin group after another; a bus pin is written bit by bit as
# pin("name[N]"). Inside a timing group, values() lines of cell_rise, cell_fall, rise_constraint
# and fall_constraint are replaced; transition tables are kept.
set handle [open $own_lib]
set lines [split [read $handle] "\n"]
close $handle

set out {}
set port ""
set timing_type ""
set table ""
set changed 0
foreach line $lines {
  set text [string trim $line]
  if {[regexp {^library \(tad_part_(\w+)\)} $text -> corner]} {
    set line [string map [list "tad_part_$corner" "tad_budget_$corner"] $line]
  } elseif {[regexp {^pin\("([^"]+)"\)} $text -> name]} {
    set port $name
    set timing_type ""
  } elseif {[regexp {^timing\(\)} $text]} {
    set timing_type ""
  } elseif {[regexp {^timing_type : (\w+);} $text -> kind]} {
    set timing_type $kind
  } elseif {[regexp {^(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)\(} $text -> kind]} {
    set table $kind
  } elseif {[regexp {^values\("([^"]*)"\);} $text -> values]} {
    if {$table in {cell_rise cell_fall rise_constraint fall_constraint} &&
        $timing_type in {setup_rising hold_rising rising_edge}} {
      set value [budget_value $port $timing_type]
      if {$value ne ""} {
        set count [llength [split $values ","]]
        set new [join [lrepeat $count [format "%.5f" $value]] ","]
        set indent [string range $line 0 [expr {[string first "values" $line] - 1}]]
        set line "${indent}values(\"$new\");"
        incr changed
      }
    }
  }
  lappend out $line
}
if {$changed == 0} {
  error "budget_view.tcl: no arc of $own_lib was rewritten"
}

set handle [open $budget_lib.tmp w]
puts -nonewline $handle [join $out "\n"]
close $handle
file rename -force $budget_lib.tmp $budget_lib
puts "budget view $view: $changed tables rewritten into $budget_lib"
