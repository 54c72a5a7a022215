# --------------------------------------------------------------------------------------------------
# write_placed_top.tcl: netlist and estimated SPEF of the placed top
# --------------------------------------------------------------------------------------------------

# Usage: PLACED_DB=build/tad_top/place.odb PLACED_OUT=build/checks/placed_top \
#          openroad -no_init -exit scripts/write_placed_top.tcl
# Flat timing needs the top's netlist and SPEF, which the flow writes only once the top is routed.
# Before that, this writes the netlist of a placed database and the placement's wire estimate as
# a SPEF, at SS. The estimate is no extraction, and the flat report labels it as such.

source flow/tad_top/config.tcl

foreach name {PLACED_DB PLACED_OUT} {
  if {![info exists ::env($name)]} {
    puts "write_placed_top: $name is not set"
    exit 1
  }
}
if {![file isfile $::env(PLACED_DB)]} {
  puts "write_placed_top: no database $::env(PLACED_DB)"
  exit 1
}
file mkdir $::env(PLACED_OUT)

read_db $::env(PLACED_DB)
read_libraries SS $macros
read_liberty [part_lib SS]
set_top_parasitics

write_verilog $::env(PLACED_OUT)/tad_top.v
estimate_parasitics -placement -spef_file $::env(PLACED_OUT)/tad_top_estimated.spef
