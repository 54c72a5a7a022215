# --------------------------------------------------------------------------------------------------
# tad_top.toml: sign-off configuration of the top level
# --------------------------------------------------------------------------------------------------

include = "signoff/tad_top.limits.toml"
design = "design.json"
# The top is large: every tool's time-out is doubled.
patience = 2

# Folder of the partition's Liberty views; -D part_views=... points at other views of the same
# partition, such as early ones written from its placed database.
[vars]
part_views = "build/tad_part/views"

[files]
synth = "build/tad_top/synth.v"
odb = "build/tad_top/final.odb"
gds = "build/tad_top/final.gds"

# --------------------------------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------------------------------

# The hardened reader partition, placed four times: its abstract, layout and Liberty of each corner,
# as the partition flow writes them
[[macro]]
name = "tad_part"
lef = "build/tad_part/views/tad_part.lef"
gds = "build/tad_part/final.gds"
lib = { slow = "$part_views/tad_part_SS.lib", typical = "$part_views/tad_part_TT.lib", fast = "$part_views/tad_part_FF.lib" }
# The partition's own whole run, as make part-signoff writes it
report = "build/tad_part/signoff/report.json"

# The kit's models of the memories have the wrong ports or are empty, so the project's own stand in.
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# --------------------------------------------------------------------------------------------------
# Modes: one SDC, the mode chosen by SIGNOFF_MODE
# --------------------------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc = ["constraints/tad_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tad_top.sdc"]

# Scan flops and the top's own chains are added after synthesis; the RTL has the ports, with the
# top's scan outputs tied low. The partitions' chains pass through the top as ports.
[[inserted]]
hold = { scan_en_i = 0 }
ports = ["scan_in_i*", "scan_out_o*"]
stage = "layout"
reason = "scan flops are swapped in and the top's chains stitched after placement"

# --------------------------------------------------------------------------------------------------
# Scan ports in func
# --------------------------------------------------------------------------------------------------

# The specification budgets the scan ports in shift only. In func they carry no data; the
# partitions' chains pass straight through, so the outside gets what the partitions' budgets leave.
[[timing.port]]
name = "scan_in_i*"
modes = ["func"]
input_ns = [0.0, 0.100]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out_o*"
modes = ["func"]
output_ns = [0.0, 0.050]
load_ff = 5

# --------------------------------------------------------------------------------------------------
# Crossings between ring_clk and core_clk, and the reset
# --------------------------------------------------------------------------------------------------

# The register bridge moves each ring access into the core domain with a two-phase handshake.
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.req_q*"]
reason = "request toggle of the register bridge, into a two-flop synchronizer on core_clk"

# The core-ready flag is the core domain's reset release: the second stage of its own reset
# synchronizer, which clears at once on rst_ni (kept apart from the core reset synchronizer).
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.ack_q*", "core_live_n*"]
reason = "acknowledge toggle of the bridge and the core domain's reset release, into a two-flop synchronizer on ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.reg_write_o*", "u_bridge.reg_addr_o*", "u_bridge.reg_wdata_o*"]
reason = "direction, address and data held by the ring side while the request is up; the core uses them only in the cycle after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.rdata_o*", "u_bridge.err_o*"]
reason = "read data and error held by the core side until the next request; the ring reads them only after its synchronized acknowledge"

# In shift the synchronizers' fan-out stage takes its scan input, so the reset reaches a chain;
# the tester holds rst_ni high while it shifts.
[[crossing]]
scheme = "other"
from = ["rst_ni"]
modes = ["shift"]
reason = "rst_ni is held inactive during scan shift"

[[crossing]]
scheme = "reset"
from = ["rst_ni"]
modes = ["func"]
reason = "asynchronous reset, asserted asynchronously and released through a synchronizer in each clock domain"

# --------------------------------------------------------------------------------------------------
# Power
# --------------------------------------------------------------------------------------------------

# Feed points on the M9 straps under each bump pad (flow/tad_top/pdn.tcl, build/tad_top/reports/
# bumps.txt): three points on each of the two straps of the pad's net.
[power]
sources.VDD = [
  ["M9", 19.280, 11.400], ["M9", 19.280, 16.200], ["M9", 19.280, 21.000],
  ["M9", 8.480, 11.400], ["M9", 8.480, 16.200], ["M9", 8.480, 21.000],
  ["M9", 84.080, 11.400], ["M9", 84.080, 16.200], ["M9", 84.080, 21.000],
  ["M9", 73.280, 11.400], ["M9", 73.280, 16.200], ["M9", 73.280, 21.000],
  ["M9", 148.880, 11.400], ["M9", 148.880, 16.200], ["M9", 148.880, 21.000],
  ["M9", 138.080, 11.400], ["M9", 138.080, 16.200], ["M9", 138.080, 21.000],
  ["M9", 213.680, 11.400], ["M9", 213.680, 16.200], ["M9", 213.680, 21.000],
  ["M9", 202.880, 11.400], ["M9", 202.880, 16.200], ["M9", 202.880, 21.000],
  ["M9", 51.680, 43.800], ["M9", 51.680, 48.600], ["M9", 51.680, 53.400],
  ["M9", 40.880, 43.800], ["M9", 40.880, 48.600], ["M9", 40.880, 53.400],
  ["M9", 116.480, 43.800], ["M9", 116.480, 48.600], ["M9", 116.480, 53.400],
  ["M9", 105.680, 43.800], ["M9", 105.680, 48.600], ["M9", 105.680, 53.400],
  ["M9", 181.280, 43.800], ["M9", 181.280, 48.600], ["M9", 181.280, 53.400],
  ["M9", 170.480, 43.800], ["M9", 170.480, 48.600], ["M9", 170.480, 53.400],
  ["M9", 246.080, 43.800], ["M9", 246.080, 48.600], ["M9", 246.080, 53.400],
  ["M9", 235.280, 43.800], ["M9", 235.280, 48.600], ["M9", 235.280, 53.400],
  ["M9", 19.280, 76.200], ["M9", 19.280, 81.000], ["M9", 19.280, 85.800],
  ["M9", 8.480, 76.200], ["M9", 8.480, 81.000], ["M9", 8.480, 85.800],
  ["M9", 84.080, 76.200], ["M9", 84.080, 81.000], ["M9", 84.080, 85.800],
  ["M9", 73.280, 76.200], ["M9", 73.280, 81.000], ["M9", 73.280, 85.800],
  ["M9", 148.880, 76.200], ["M9", 148.880, 81.000], ["M9", 148.880, 85.800],
  ["M9", 138.080, 76.200], ["M9", 138.080, 81.000], ["M9", 138.080, 85.800],
  ["M9", 213.680, 76.200], ["M9", 213.680, 81.000], ["M9", 213.680, 85.800],
  ["M9", 202.880, 76.200], ["M9", 202.880, 81.000], ["M9", 202.880, 85.800],
  ["M9", 51.680, 108.600], ["M9", 51.680, 113.400], ["M9", 51.680, 118.200],
  ["M9", 40.880, 108.600], ["M9", 40.880, 113.400], ["M9", 40.880, 118.200],
  ["M9", 116.480, 108.600], ["M9", 116.480, 113.400], ["M9", 116.480, 118.200],
  ["M9", 105.680, 108.600], ["M9", 105.680, 113.400], ["M9", 105.680, 118.200],
  ["M9", 181.280, 108.600], ["M9", 181.280, 113.400], ["M9", 181.280, 118.200],
  ["M9", 170.480, 108.600], ["M9", 170.480, 113.400], ["M9", 170.480, 118.200],
  ["M9", 246.080, 108.600], ["M9", 246.080, 113.400], ["M9", 246.080, 118.200],
  ["M9", 235.280, 108.600], ["M9", 235.280, 113.400], ["M9", 235.280, 118.200],
  ["M9", 19.280, 141.000], ["M9", 19.280, 145.800], ["M9", 19.280, 150.600],
  ["M9", 8.480, 141.000], ["M9", 8.480, 145.800], ["M9", 8.480, 150.600],
  ["M9", 84.080, 141.000], ["M9", 84.080, 145.800], ["M9", 84.080, 150.600],
  ["M9", 73.280, 141.000], ["M9", 73.280, 145.800], ["M9", 73.280, 150.600],
  ["M9", 148.880, 141.000], ["M9", 148.880, 145.800], ["M9", 148.880, 150.600],
  ["M9", 138.080, 141.000], ["M9", 138.080, 145.800], ["M9", 138.080, 150.600],
  ["M9", 213.680, 141.000], ["M9", 213.680, 145.800], ["M9", 213.680, 150.600],
  ["M9", 202.880, 141.000], ["M9", 202.880, 145.800], ["M9", 202.880, 150.600],
  ["M9", 51.680, 173.400], ["M9", 51.680, 178.200], ["M9", 51.680, 183.000],
  ["M9", 40.880, 173.400], ["M9", 40.880, 178.200], ["M9", 40.880, 183.000],
  ["M9", 116.480, 173.400], ["M9", 116.480, 178.200], ["M9", 116.480, 183.000],
  ["M9", 105.680, 173.400], ["M9", 105.680, 178.200], ["M9", 105.680, 183.000],
  ["M9", 181.280, 173.400], ["M9", 181.280, 178.200], ["M9", 181.280, 183.000],
  ["M9", 170.480, 173.400], ["M9", 170.480, 178.200], ["M9", 170.480, 183.000],
  ["M9", 246.080, 173.400], ["M9", 246.080, 178.200], ["M9", 246.080, 183.000],
  ["M9", 235.280, 173.400], ["M9", 235.280, 178.200], ["M9", 235.280, 183.000],
]
sources.VSS = [
  ["M9", 57.080, 11.400], ["M9", 57.080, 16.200], ["M9", 57.080, 21.000],
  ["M9", 46.280, 11.400], ["M9", 46.280, 16.200], ["M9", 46.280, 21.000],
  ["M9", 121.880, 11.400], ["M9", 121.880, 16.200], ["M9", 121.880, 21.000],
  ["M9", 111.080, 11.400], ["M9", 111.080, 16.200], ["M9", 111.080, 21.000],
  ["M9", 186.680, 11.400], ["M9", 186.680, 16.200], ["M9", 186.680, 21.000],
  ["M9", 175.880, 11.400], ["M9", 175.880, 16.200], ["M9", 175.880, 21.000],
  ["M9", 251.480, 11.400], ["M9", 251.480, 16.200], ["M9", 251.480, 21.000],
  ["M9", 240.680, 11.400], ["M9", 240.680, 16.200], ["M9", 240.680, 21.000],
  ["M9", 24.680, 43.800], ["M9", 24.680, 48.600], ["M9", 24.680, 53.400],
  ["M9", 13.880, 43.800], ["M9", 13.880, 48.600], ["M9", 13.880, 53.400],
  ["M9", 89.480, 43.800], ["M9", 89.480, 48.600], ["M9", 89.480, 53.400],
  ["M9", 78.680, 43.800], ["M9", 78.680, 48.600], ["M9", 78.680, 53.400],
  ["M9", 154.280, 43.800], ["M9", 154.280, 48.600], ["M9", 154.280, 53.400],
  ["M9", 143.480, 43.800], ["M9", 143.480, 48.600], ["M9", 143.480, 53.400],
  ["M9", 219.080, 43.800], ["M9", 219.080, 48.600], ["M9", 219.080, 53.400],
  ["M9", 208.280, 43.800], ["M9", 208.280, 48.600], ["M9", 208.280, 53.400],
  ["M9", 57.080, 76.200], ["M9", 57.080, 81.000], ["M9", 57.080, 85.800],
  ["M9", 46.280, 76.200], ["M9", 46.280, 81.000], ["M9", 46.280, 85.800],
  ["M9", 121.880, 76.200], ["M9", 121.880, 81.000], ["M9", 121.880, 85.800],
  ["M9", 111.080, 76.200], ["M9", 111.080, 81.000], ["M9", 111.080, 85.800],
  ["M9", 186.680, 76.200], ["M9", 186.680, 81.000], ["M9", 186.680, 85.800],
  ["M9", 175.880, 76.200], ["M9", 175.880, 81.000], ["M9", 175.880, 85.800],
  ["M9", 251.480, 76.200], ["M9", 251.480, 81.000], ["M9", 251.480, 85.800],
  ["M9", 240.680, 76.200], ["M9", 240.680, 81.000], ["M9", 240.680, 85.800],
  ["M9", 24.680, 108.600], ["M9", 24.680, 113.400], ["M9", 24.680, 118.200],
  ["M9", 13.880, 108.600], ["M9", 13.880, 113.400], ["M9", 13.880, 118.200],
  ["M9", 89.480, 108.600], ["M9", 89.480, 113.400], ["M9", 89.480, 118.200],
  ["M9", 78.680, 108.600], ["M9", 78.680, 113.400], ["M9", 78.680, 118.200],
  ["M9", 154.280, 108.600], ["M9", 154.280, 113.400], ["M9", 154.280, 118.200],
  ["M9", 143.480, 108.600], ["M9", 143.480, 113.400], ["M9", 143.480, 118.200],
  ["M9", 219.080, 108.600], ["M9", 219.080, 113.400], ["M9", 219.080, 118.200],
  ["M9", 208.280, 108.600], ["M9", 208.280, 113.400], ["M9", 208.280, 118.200],
  ["M9", 57.080, 141.000], ["M9", 57.080, 145.800], ["M9", 57.080, 150.600],
  ["M9", 46.280, 141.000], ["M9", 46.280, 145.800], ["M9", 46.280, 150.600],
  ["M9", 121.880, 141.000], ["M9", 121.880, 145.800], ["M9", 121.880, 150.600],
  ["M9", 111.080, 141.000], ["M9", 111.080, 145.800], ["M9", 111.080, 150.600],
  ["M9", 186.680, 141.000], ["M9", 186.680, 145.800], ["M9", 186.680, 150.600],
  ["M9", 175.880, 141.000], ["M9", 175.880, 145.800], ["M9", 175.880, 150.600],
  ["M9", 251.480, 141.000], ["M9", 251.480, 145.800], ["M9", 251.480, 150.600],
  ["M9", 240.680, 141.000], ["M9", 240.680, 145.800], ["M9", 240.680, 150.600],
  ["M9", 24.680, 173.400], ["M9", 24.680, 178.200], ["M9", 24.680, 183.000],
  ["M9", 13.880, 173.400], ["M9", 13.880, 178.200], ["M9", 13.880, 183.000],
  ["M9", 89.480, 173.400], ["M9", 89.480, 178.200], ["M9", 89.480, 183.000],
  ["M9", 78.680, 173.400], ["M9", 78.680, 178.200], ["M9", 78.680, 183.000],
  ["M9", 154.280, 173.400], ["M9", 154.280, 178.200], ["M9", 154.280, 183.000],
  ["M9", 143.480, 173.400], ["M9", 143.480, 178.200], ["M9", 143.480, 183.000],
  ["M9", 219.080, 173.400], ["M9", 219.080, 178.200], ["M9", 219.080, 183.000],
  ["M9", 208.280, 173.400], ["M9", 208.280, 178.200], ["M9", 208.280, 183.000],
]
