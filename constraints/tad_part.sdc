# --------------------------------------------------------------------------------------------------
# tad_part.sdc: reader partition constraints, modes func and shift
# --------------------------------------------------------------------------------------------------

# Units are ps and fF. SIGNOFF_MODE selects the mode; the flow's own sessions leave it unset, which
# is func with scan_en_i free, so that shift paths through the clock gates are timed and repaired.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
  error "tad_part.sdc: unknown mode $mode"
}

# --------------------------------------------------------------------------------------------------
# Port budgets (Turin-TAD partition budgets, section 2), from the mean clock arrival
# --------------------------------------------------------------------------------------------------

set smp_in_max           270
set band_in_max          270
set evt_out_max          160
set scan_in_func_max     350
set scan_out_func_max    220
set rsmp_out_max         530
set shift_scan_in_max    3250
set shift_scan_out_max   3170
set shift_rsmp_max       3170

# Minimum input budgets: the partition's own hold arcs accept data up to 40 ps before its mean clock
# arrival at FF, less a 15 ps margin, rounded up to 10 ps (Turin-TAD partition budgets, section 2)
set smp_in_min     -20
set band_in_min    -20
set scan_in_min    -20

# Minimum output budgets: the partition holds each output at least 20 ps past its mean clock
# arrival, a promise that its own hold check enforces (set_output_delay -min -20), and the top's
# path from the pin may take the rest of the hold window. The views hold the outputs 54 ps (evt_o),
# 56 ps (rsmp_o) and 75 ps (scan_out_o) past it at FF; less the 15 ps margin and rounded down to
# 10 ps they support 30 to 60 ps, and the least common figure of the inputs' -20 is kept. A budget
# of 0 gave that clock-to-output to neither level: the top's repair timed the pins through the
# partition's own view and saw the hold met, while flat timing found the top's side over its 0 ps
# (Turin-TAD partition budgets, section 2).
set evt_out_min    -20
set rsmp_out_min   -20
set scan_out_min   -20

# --------------------------------------------------------------------------------------------------
# Clock core_clk
# --------------------------------------------------------------------------------------------------

set period 889
if {$mode eq "shift"} {
  set period 10000
}
create_clock -name core_clk -period $period [get_ports clk_i]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks core_clk]
}

# --------------------------------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------------------------------

# Functional mode: scan shift is off.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en_i]
}
# Shift mode: every scan flop takes its scan input, and every clock gate is open.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en_i]
}

# --------------------------------------------------------------------------------------------------
# On-chip variation
# --------------------------------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The regfiles' Liberty is typical-only, so their cells take 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# --------------------------------------------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------------------------------------------

# Every port faces a register or a repeater of the top: inputs are driven as by a BUFx2 (about the
# output stage of a DFFHQNx1), outputs see one repeater input and a few microns of wire. The clock
# comes from the last buffer of the top's H-tree.
set data_inputs [get_ports {smp_i[*] smp_valid_i fr_i cfg_i[*] rst_ni scan_en_i scan_in_i[*]}]
set data_outputs [get_ports {rsmp_o[*] rsmp_valid_o evt_o[*] scan_out_o[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk_i]
set_load 3 $data_outputs

# --------------------------------------------------------------------------------------------------
# Port delays
# --------------------------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Samples in, from the top's staging registers in the channel beside the copy or at the band's
# west channel mouth
set smp_ports [get_ports {smp_i[*] smp_valid_i}]
set_input_delay {*}$outside -max $smp_in_max $smp_ports
set_input_delay {*}$outside -min $smp_in_min $smp_ports

# Control and configuration in, from registers in the top's centre band
set band_ports [get_ports {cfg_i[*] fr_i rst_ni scan_en_i}]
set_input_delay {*}$outside -max $band_in_max $band_ports
set_input_delay {*}$outside -min $band_in_min $band_ports

# Events out, to the pair decision in the centre band
set_output_delay {*}$outside -max $evt_out_max [get_ports {evt_o[*]}]
set_output_delay {*}$outside -min $evt_out_min [get_ports {evt_o[*]}]

# Restored samples out, straight to the top's north ports, whose own output delay is 3.0 ns in shift
# mode (Turin-TAD partition budgets, section 2)
if {$mode eq "shift"} {
  set rsmp_out_max $shift_rsmp_max
}
set rsmp_ports [get_ports {rsmp_o[*] rsmp_valid_o}]
set_output_delay {*}$outside -max $rsmp_out_max $rsmp_ports
set_output_delay {*}$outside -min $rsmp_out_min $rsmp_ports

# Scan chains, to and from the top's scan pins. A scan input's wire runs from the top's scan pin
# over a copy, where no repeater can stand, behind only the pin's own driver (Turin-TAD partition
# budgets, section 1.2), so its budget is wider than an output's.
set scan_in_max  $scan_in_func_max
set scan_out_max $scan_out_func_max
if {$mode eq "shift"} {
  set scan_in_max  $shift_scan_in_max
  set scan_out_max $shift_scan_out_max
}
set_input_delay {*}$outside -max $scan_in_max [get_ports {scan_in_i[*]}]
set_input_delay {*}$outside -min $scan_in_min [get_ports {scan_in_i[*]}]
set_output_delay {*}$outside -max $scan_out_max [get_ports {scan_out_o[*]}]
set_output_delay {*}$outside -min $scan_out_min [get_ports {scan_out_o[*]}]
