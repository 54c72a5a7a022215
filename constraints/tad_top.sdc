# --------------------------------------------------------------------------------------------------
# tad_top.sdc: top-level constraints, modes func and shift
# --------------------------------------------------------------------------------------------------

# Units are ps and fF. SIGNOFF_MODE selects the mode; the flow's own sessions leave it unset, which
# is func with scan_en_i free, so that shift paths through the clock gates are timed and repaired.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
  error "tad_top.sdc: unknown mode $mode"
}

# --------------------------------------------------------------------------------------------------
# Budgets (Turin-TAD requirements, Targets)
# --------------------------------------------------------------------------------------------------

set core_period    889
set ring_period    5000
set shift_period   10000
set setup_margin   27
set hold_margin    8
set crossing_max   889

set smp_in_max     400
set rsmp_out_max   360
set llr_in_max     440
set llr_out_max    320
set ring_in_max    2000
set ring_out_max   2000
set shift_port_max 3000

# The scan ports carry no data in func, and the specification gives them no budget there. Chains 0
# to 15 run straight between these pins and the partitions, whose own budgets (Turin-TAD Reader
# Partition Budgets) leave the top 350 ps in and 220 ps out of the cycle, so the outside gets
# little.
set scan_in_max    100
set scan_out_max   50

# --------------------------------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------------------------------

if {$mode eq "shift"} {
  set core_period $shift_period
  set ring_period $shift_period
}
create_clock -name core_clk -period $core_period [get_ports clk_i]
create_clock -name ring_clk -period $ring_period [get_ports clk_ring_i]
set_clock_uncertainty -setup $setup_margin [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold $hold_margin [get_clocks {core_clk ring_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {core_clk ring_clk}]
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

# The Liberty of the top's SRAMs and of the partitions' regfiles is typical-only, so their cells
# take 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# --------------------------------------------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# --------------------------------------------------------------------------------------------------
# Port delays, from the mean clock arrival at the registers
# --------------------------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

set smp_ports      [get_ports {smp_i[*] smp_valid_i[*]}]
set rsmp_ports     [get_ports {rsmp_o[*] rsmp_valid_o[*]}]
set llr_in_ports   [get_ports {llr_in_i[*] llr_in_valid_i[*]}]
set llr_out_ports  [get_ports {llr_out_o[*] llr_out_valid_o[*]}]
set ring_in_ports  [get_ports {ring_data_i[*] ring_frame_i}]
set ring_out_ports [get_ports {ring_data_o[*] ring_frame_o}]

# Chains 0 to 19 shift on the core clock, chain 20 on the ring clock.
set core_chain_ports 20
set core_scan_in     {}
set core_scan_out    {}
for {set chain 0} {$chain < $core_chain_ports} {incr chain} {
  lappend core_scan_in  "scan_in_i\[$chain\]"
  lappend core_scan_out "scan_out_o\[$chain\]"
}
set core_scan_in  [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set ring_scan_in  [get_ports "scan_in_i\[$core_chain_ports\]"]
set ring_scan_out [get_ports "scan_out_o\[$core_chain_ports\]"]

if {$mode eq "shift"} {
  set smp_in_max   $shift_port_max
  set rsmp_out_max $shift_port_max
  set llr_in_max   $shift_port_max
  set llr_out_max  $shift_port_max
  set ring_in_max  $shift_port_max
  set ring_out_max $shift_port_max
  set scan_in_max  $shift_port_max
  set scan_out_max $shift_port_max
}

# Samples in, west
set_input_delay {*}$core_outside -max $smp_in_max $smp_ports
set_input_delay {*}$core_outside -min 0 $smp_ports

# Restored samples out, north
set_output_delay {*}$core_outside -max $rsmp_out_max $rsmp_ports
set_output_delay {*}$core_outside -min 0 $rsmp_ports

# LLRs in, north
set_input_delay {*}$core_outside -max $llr_in_max $llr_in_ports
set_input_delay {*}$core_outside -min 0 $llr_in_ports

# LLRs out, east
set_output_delay {*}$core_outside -max $llr_out_max $llr_out_ports
set_output_delay {*}$core_outside -min 0 $llr_out_ports

# Register ring, south
set_input_delay {*}$ring_outside -max $ring_in_max $ring_in_ports
set_input_delay {*}$ring_outside -min 0 $ring_in_ports
set_output_delay {*}$ring_outside -max $ring_out_max $ring_out_ports
set_output_delay {*}$ring_outside -min 0 $ring_out_ports

# Scan chains, south
set_input_delay {*}$core_outside -max $scan_in_max $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $scan_out_max $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$ring_outside -max $scan_in_max $ring_scan_in
set_input_delay {*}$ring_outside -min 0 $ring_scan_in
set_output_delay {*}$ring_outside -max $scan_out_max $ring_scan_out
set_output_delay {*}$ring_outside -min 0 $ring_scan_out

# Scan enable, in the flow's own sessions only: it reaches the scan flops and clock gates of both
# domains, and is timed against each. It changes only while the clocks are stopped or idle, well
# ahead of the first shift edge, so the flow gives it ten cycles to settle; its paths are still
# timed, and hold-repaired, through the clock gates. Like every other port it counts from the mean
# clock arrival at the registers, as the tester's own registers would launch it: counted from the
# clock port, its hold check would ask for the whole insertion delay in hold buffers.
if {$mode eq "flow"} {
  set_input_delay {*}$core_outside -max 0 [get_ports scan_en_i]
  set_input_delay {*}$core_outside -min 0 [get_ports scan_en_i]
  set_input_delay {*}$ring_outside -max 0 -add_delay [get_ports scan_en_i]
  set_input_delay {*}$ring_outside -min 0 -add_delay [get_ports scan_en_i]
  set_multicycle_path -setup 10 -from [get_ports scan_en_i]
  set_multicycle_path -hold 9 -from [get_ports scan_en_i]

  # The enable is static while either clock runs, so its arrival on one clock is never captured
  # by the other.
  set_false_path -from [get_clocks core_clk] -through [get_ports scan_en_i] \
    -to [get_clocks ring_clk]
  set_false_path -from [get_clocks ring_clk] -through [get_ports scan_en_i] \
    -to [get_clocks core_clk]
}

# --------------------------------------------------------------------------------------------------
# Crossings between ring_clk and core_clk
# --------------------------------------------------------------------------------------------------

# The clocks are asynchronous, and every path between them ends in the register bridge (u_bridge,
# which synthesis keeps as a unit, so that its registers keep the bridge's names). Each is bounded
# to one core clock period, so that a transfer lands within one cycle of the edge that samples it;
# hold has no meaning across asynchronous clocks.

# Request toggle into the core clock's two-flop synchronizer
set request_sync [get_cells {u_bridge.u_sync_req.meta_q*}]
set_max_delay $crossing_max -ignore_clock_latency -from [get_clocks ring_clk] -to $request_sync
set_false_path -hold -from [get_clocks ring_clk] -to $request_sync

# Direction, address and write data, held by the ring side from the request toggle until the
# acknowledge returns, and read by the core side only while the synchronized request is up
set ring_held [get_cells {u_bridge.reg_write_o* u_bridge.reg_addr_o* u_bridge.reg_wdata_o*}]
set_max_delay $crossing_max -ignore_clock_latency -from $ring_held -to [get_clocks core_clk]
set_false_path -hold -from $ring_held -to [get_clocks core_clk]

# Acknowledge toggle, and the core domain's reset release (its reset synchronizer's last stage,
# which clears at once on rst_ni), into the ring clock's two-flop synchronizer
set acknowledge_sync [get_cells {u_bridge.u_sync_ack.meta_q*}]
set_max_delay $crossing_max -ignore_clock_latency -from [get_clocks core_clk] -to $acknowledge_sync
set_false_path -hold -from [get_clocks core_clk] -to $acknowledge_sync

# Read data and error, loaded by the core side with the access and held until the next request,
# and read by the ring side only after the synchronized acknowledge
set core_held [get_cells {u_bridge.rdata_o* u_bridge.err_o*}]
set_max_delay $crossing_max -ignore_clock_latency -from $core_held -to [get_clocks ring_clk]
set_false_path -hold -from $core_held -to [get_clocks ring_clk]

# --------------------------------------------------------------------------------------------------
# Asynchronous reset
# --------------------------------------------------------------------------------------------------

# rst_ni reaches only the asynchronous clears of the reset synchronizers of each domain (their two
# synchronizing stages and the output stage). Its assertion is asynchronous by design, and its
# release is bounded like a crossing: the input delay only makes the port a start point of the
# bound, which replaces the clock's relation. The synchronizers take up the metastability, and the
# output stage's D is still 0 at the release, so there is no removal (hold) check.
set_input_delay -clock core_clk 0 [get_ports rst_ni]
set_max_delay $crossing_max -ignore_clock_latency -from [get_ports rst_ni]
set_false_path -hold -from [get_ports rst_ni]
