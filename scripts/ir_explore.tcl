# --------------------------------------------------------------------------------------------------
# ir_explore.tcl: exploratory static drop of a top grid before routing
# --------------------------------------------------------------------------------------------------

# Usage: IRX_DB=DATABASE IRX_NET=VDD|VSS IRX_OUT=CSV NUM_THREADS=N \
#          openroad -no_init -no_splash -exit scripts/ir_explore.tcl
# Loads only the four partition copies (31.15 mW each, their signed-off power) and the two SRAMs
# (3 mW each, the requirements' figure) on a top database with its grid, feeds the net from its
# bump pins, and writes each instance's voltage to IRX_OUT. It compares grid options at the
# floorplan; it is not sign-off's analysis, whose loads and feed points differ (it read 2.37% at
# u_part_1 where sign-off read 2.23% on the final-7 grid).

source flow/tad_top/config.tcl

foreach name {IRX_DB IRX_NET IRX_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "ir_explore: $name is not set"
  }
}
read_top_views SS
read_db $::env(IRX_DB)
set_top_parasitics
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# Sheet and via resistances of the extraction rules
set resistances {
  M1 1.268  V1 17.2  M2 0.832  V2 17.2  M3 0.654  V3 17.2  M4 0.487  V4 11.8
  M5 0.463  V5 11.8  M6 0.38   V6 8.2   M7 0.401  V7 8.2   M8 0.401  V8 6.3  M9 0.401
}
foreach {layer ohms} $resistances {
  [$tech findLayer $layer] setResistance $ohms
}

set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0

# Loads
set loaded 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "tad_part"} {
    psm::set_inst_power $inst [sta::cmd_scene] 0.03115
    incr loaded
  }
  if {$master eq "fakeram_256x64"} {
    psm::set_inst_power $inst [sta::cmd_scene] 0.003
    incr loaded
  }
}
if {$loaded != 6} {
  error "ir_explore: loaded $loaded instances, expected four copies and two SRAMs"
}

analyze_power_grid -net $::env(IRX_NET) -voltage_file $::env(IRX_OUT)
