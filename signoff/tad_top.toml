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

# In shift the reset reaches the scan flops' data inputs through the synchronizers' output stage,
# and with them the chains; the tester holds rst_ni high while it shifts.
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
# bumps.txt): three points on each strap of the pad's net under the pad.
[power]
# BEGIN power sources: written by scripts/power_sources.py from the grid's bump report
sources.VDD = [
  ["M9", 21.530, 11.400], ["M9", 21.530, 16.200], ["M9", 21.530, 21.000],
  ["M9", 16.580, 11.400], ["M9", 16.580, 16.200], ["M9", 16.580, 21.000],
  ["M9", 11.180, 11.400], ["M9", 11.180, 16.200], ["M9", 11.180, 21.000],
  ["M9", 6.230, 11.400], ["M9", 6.230, 16.200], ["M9", 6.230, 21.000],
  ["M9", 86.330, 11.400], ["M9", 86.330, 16.200], ["M9", 86.330, 21.000],
  ["M9", 81.380, 11.400], ["M9", 81.380, 16.200], ["M9", 81.380, 21.000],
  ["M9", 75.980, 11.400], ["M9", 75.980, 16.200], ["M9", 75.980, 21.000],
  ["M9", 71.030, 11.400], ["M9", 71.030, 16.200], ["M9", 71.030, 21.000],
  ["M9", 151.130, 11.400], ["M9", 151.130, 16.200], ["M9", 151.130, 21.000],
  ["M9", 146.180, 11.400], ["M9", 146.180, 16.200], ["M9", 146.180, 21.000],
  ["M9", 140.780, 11.400], ["M9", 140.780, 16.200], ["M9", 140.780, 21.000],
  ["M9", 135.830, 11.400], ["M9", 135.830, 16.200], ["M9", 135.830, 21.000],
  ["M9", 215.930, 11.400], ["M9", 215.930, 16.200], ["M9", 215.930, 21.000],
  ["M9", 210.980, 11.400], ["M9", 210.980, 16.200], ["M9", 210.980, 21.000],
  ["M9", 205.580, 11.400], ["M9", 205.580, 16.200], ["M9", 205.580, 21.000],
  ["M9", 200.630, 11.400], ["M9", 200.630, 16.200], ["M9", 200.630, 21.000],
  ["M9", 53.930, 43.800], ["M9", 53.930, 48.600], ["M9", 53.930, 53.400],
  ["M9", 48.980, 43.800], ["M9", 48.980, 48.600], ["M9", 48.980, 53.400],
  ["M9", 43.580, 43.800], ["M9", 43.580, 48.600], ["M9", 43.580, 53.400],
  ["M9", 38.630, 43.800], ["M9", 38.630, 48.600], ["M9", 38.630, 53.400],
  ["M9", 118.730, 43.800], ["M9", 118.730, 48.600], ["M9", 118.730, 53.400],
  ["M9", 113.780, 43.800], ["M9", 113.780, 48.600], ["M9", 113.780, 53.400],
  ["M9", 108.380, 43.800], ["M9", 108.380, 48.600], ["M9", 108.380, 53.400],
  ["M9", 103.430, 43.800], ["M9", 103.430, 48.600], ["M9", 103.430, 53.400],
  ["M9", 183.530, 43.800], ["M9", 183.530, 48.600], ["M9", 183.530, 53.400],
  ["M9", 178.580, 43.800], ["M9", 178.580, 48.600], ["M9", 178.580, 53.400],
  ["M9", 173.180, 43.800], ["M9", 173.180, 48.600], ["M9", 173.180, 53.400],
  ["M9", 168.230, 43.800], ["M9", 168.230, 48.600], ["M9", 168.230, 53.400],
  ["M9", 21.530, 76.200], ["M9", 21.530, 81.000], ["M9", 21.530, 85.800],
  ["M9", 16.580, 76.200], ["M9", 16.580, 81.000], ["M9", 16.580, 85.800],
  ["M9", 11.180, 76.200], ["M9", 11.180, 81.000], ["M9", 11.180, 85.800],
  ["M9", 6.230, 76.200], ["M9", 6.230, 81.000], ["M9", 6.230, 85.800],
  ["M9", 86.330, 76.200], ["M9", 86.330, 81.000], ["M9", 86.330, 85.800],
  ["M9", 81.380, 76.200], ["M9", 81.380, 81.000], ["M9", 81.380, 85.800],
  ["M9", 75.980, 76.200], ["M9", 75.980, 81.000], ["M9", 75.980, 85.800],
  ["M9", 71.030, 76.200], ["M9", 71.030, 81.000], ["M9", 71.030, 85.800],
  ["M9", 151.130, 76.200], ["M9", 151.130, 81.000], ["M9", 151.130, 85.800],
  ["M9", 146.180, 76.200], ["M9", 146.180, 81.000], ["M9", 146.180, 85.800],
  ["M9", 140.780, 76.200], ["M9", 140.780, 81.000], ["M9", 140.780, 85.800],
  ["M9", 135.830, 76.200], ["M9", 135.830, 81.000], ["M9", 135.830, 85.800],
  ["M9", 215.930, 76.200], ["M9", 215.930, 81.000], ["M9", 215.930, 85.800],
  ["M9", 210.980, 76.200], ["M9", 210.980, 81.000], ["M9", 210.980, 85.800],
  ["M9", 205.580, 76.200], ["M9", 205.580, 81.000], ["M9", 205.580, 85.800],
  ["M9", 200.630, 76.200], ["M9", 200.630, 81.000], ["M9", 200.630, 85.800],
  ["M9", 53.930, 108.600], ["M9", 53.930, 113.400], ["M9", 53.930, 118.200],
  ["M9", 48.980, 108.600], ["M9", 48.980, 113.400], ["M9", 48.980, 118.200],
  ["M9", 43.580, 108.600], ["M9", 43.580, 113.400], ["M9", 43.580, 118.200],
  ["M9", 38.630, 108.600], ["M9", 38.630, 113.400], ["M9", 38.630, 118.200],
  ["M9", 118.730, 108.600], ["M9", 118.730, 113.400], ["M9", 118.730, 118.200],
  ["M9", 113.780, 108.600], ["M9", 113.780, 113.400], ["M9", 113.780, 118.200],
  ["M9", 108.380, 108.600], ["M9", 108.380, 113.400], ["M9", 108.380, 118.200],
  ["M9", 103.430, 108.600], ["M9", 103.430, 113.400], ["M9", 103.430, 118.200],
  ["M9", 183.530, 108.600], ["M9", 183.530, 113.400], ["M9", 183.530, 118.200],
  ["M9", 178.580, 108.600], ["M9", 178.580, 113.400], ["M9", 178.580, 118.200],
  ["M9", 173.180, 108.600], ["M9", 173.180, 113.400], ["M9", 173.180, 118.200],
  ["M9", 168.230, 108.600], ["M9", 168.230, 113.400], ["M9", 168.230, 118.200],
  ["M9", 21.530, 141.000], ["M9", 21.530, 145.800], ["M9", 21.530, 150.600],
  ["M9", 16.580, 141.000], ["M9", 16.580, 145.800], ["M9", 16.580, 150.600],
  ["M9", 11.180, 141.000], ["M9", 11.180, 145.800], ["M9", 11.180, 150.600],
  ["M9", 6.230, 141.000], ["M9", 6.230, 145.800], ["M9", 6.230, 150.600],
  ["M9", 86.330, 141.000], ["M9", 86.330, 145.800], ["M9", 86.330, 150.600],
  ["M9", 81.380, 141.000], ["M9", 81.380, 145.800], ["M9", 81.380, 150.600],
  ["M9", 75.980, 141.000], ["M9", 75.980, 145.800], ["M9", 75.980, 150.600],
  ["M9", 71.030, 141.000], ["M9", 71.030, 145.800], ["M9", 71.030, 150.600],
  ["M9", 151.130, 141.000], ["M9", 151.130, 145.800], ["M9", 151.130, 150.600],
  ["M9", 146.180, 141.000], ["M9", 146.180, 145.800], ["M9", 146.180, 150.600],
  ["M9", 140.780, 141.000], ["M9", 140.780, 145.800], ["M9", 140.780, 150.600],
  ["M9", 135.830, 141.000], ["M9", 135.830, 145.800], ["M9", 135.830, 150.600],
  ["M9", 215.930, 141.000], ["M9", 215.930, 145.800], ["M9", 215.930, 150.600],
  ["M9", 210.980, 141.000], ["M9", 210.980, 145.800], ["M9", 210.980, 150.600],
  ["M9", 205.580, 141.000], ["M9", 205.580, 145.800], ["M9", 205.580, 150.600],
  ["M9", 200.630, 141.000], ["M9", 200.630, 145.800], ["M9", 200.630, 150.600],
  ["M9", 53.930, 173.116], ["M9", 53.930, 177.490], ["M9", 53.930, 181.864],
  ["M9", 48.980, 173.116], ["M9", 48.980, 177.490], ["M9", 48.980, 181.864],
  ["M9", 43.580, 173.116], ["M9", 43.580, 177.490], ["M9", 43.580, 181.864],
  ["M9", 38.630, 173.116], ["M9", 38.630, 177.490], ["M9", 38.630, 181.864],
  ["M9", 118.730, 173.116], ["M9", 118.730, 177.490], ["M9", 118.730, 181.864],
  ["M9", 113.780, 173.116], ["M9", 113.780, 177.490], ["M9", 113.780, 181.864],
  ["M9", 108.380, 173.116], ["M9", 108.380, 177.490], ["M9", 108.380, 181.864],
  ["M9", 103.430, 173.116], ["M9", 103.430, 177.490], ["M9", 103.430, 181.864],
  ["M9", 183.530, 173.116], ["M9", 183.530, 177.490], ["M9", 183.530, 181.864],
  ["M9", 178.580, 173.116], ["M9", 178.580, 177.490], ["M9", 178.580, 181.864],
  ["M9", 173.180, 173.116], ["M9", 173.180, 177.490], ["M9", 173.180, 181.864],
  ["M9", 168.230, 173.116], ["M9", 168.230, 177.490], ["M9", 168.230, 181.864],
]
sources.VSS = [
  ["M9", 56.630, 11.400], ["M9", 56.630, 16.200], ["M9", 56.630, 21.000],
  ["M9", 51.680, 11.400], ["M9", 51.680, 16.200], ["M9", 51.680, 21.000],
  ["M9", 46.280, 11.400], ["M9", 46.280, 16.200], ["M9", 46.280, 21.000],
  ["M9", 41.330, 11.400], ["M9", 41.330, 16.200], ["M9", 41.330, 21.000],
  ["M9", 121.430, 11.400], ["M9", 121.430, 16.200], ["M9", 121.430, 21.000],
  ["M9", 116.480, 11.400], ["M9", 116.480, 16.200], ["M9", 116.480, 21.000],
  ["M9", 111.080, 11.400], ["M9", 111.080, 16.200], ["M9", 111.080, 21.000],
  ["M9", 106.130, 11.400], ["M9", 106.130, 16.200], ["M9", 106.130, 21.000],
  ["M9", 186.230, 11.400], ["M9", 186.230, 16.200], ["M9", 186.230, 21.000],
  ["M9", 181.280, 11.400], ["M9", 181.280, 16.200], ["M9", 181.280, 21.000],
  ["M9", 175.880, 11.400], ["M9", 175.880, 16.200], ["M9", 175.880, 21.000],
  ["M9", 170.930, 11.400], ["M9", 170.930, 16.200], ["M9", 170.930, 21.000],
  ["M9", 24.230, 43.800], ["M9", 24.230, 48.600], ["M9", 24.230, 53.400],
  ["M9", 19.280, 43.800], ["M9", 19.280, 48.600], ["M9", 19.280, 53.400],
  ["M9", 13.880, 43.800], ["M9", 13.880, 48.600], ["M9", 13.880, 53.400],
  ["M9", 8.930, 43.800], ["M9", 8.930, 48.600], ["M9", 8.930, 53.400],
  ["M9", 89.030, 43.800], ["M9", 89.030, 48.600], ["M9", 89.030, 53.400],
  ["M9", 84.080, 43.800], ["M9", 84.080, 48.600], ["M9", 84.080, 53.400],
  ["M9", 78.680, 43.800], ["M9", 78.680, 48.600], ["M9", 78.680, 53.400],
  ["M9", 73.730, 43.800], ["M9", 73.730, 48.600], ["M9", 73.730, 53.400],
  ["M9", 153.830, 43.800], ["M9", 153.830, 48.600], ["M9", 153.830, 53.400],
  ["M9", 148.880, 43.800], ["M9", 148.880, 48.600], ["M9", 148.880, 53.400],
  ["M9", 143.480, 43.800], ["M9", 143.480, 48.600], ["M9", 143.480, 53.400],
  ["M9", 138.530, 43.800], ["M9", 138.530, 48.600], ["M9", 138.530, 53.400],
  ["M9", 218.630, 43.800], ["M9", 218.630, 48.600], ["M9", 218.630, 53.400],
  ["M9", 213.680, 43.800], ["M9", 213.680, 48.600], ["M9", 213.680, 53.400],
  ["M9", 208.280, 43.800], ["M9", 208.280, 48.600], ["M9", 208.280, 53.400],
  ["M9", 203.330, 43.800], ["M9", 203.330, 48.600], ["M9", 203.330, 53.400],
  ["M9", 56.630, 76.200], ["M9", 56.630, 81.000], ["M9", 56.630, 85.800],
  ["M9", 51.680, 76.200], ["M9", 51.680, 81.000], ["M9", 51.680, 85.800],
  ["M9", 46.280, 76.200], ["M9", 46.280, 81.000], ["M9", 46.280, 85.800],
  ["M9", 41.330, 76.200], ["M9", 41.330, 81.000], ["M9", 41.330, 85.800],
  ["M9", 121.430, 76.200], ["M9", 121.430, 81.000], ["M9", 121.430, 85.800],
  ["M9", 116.480, 76.200], ["M9", 116.480, 81.000], ["M9", 116.480, 85.800],
  ["M9", 111.080, 76.200], ["M9", 111.080, 81.000], ["M9", 111.080, 85.800],
  ["M9", 106.130, 76.200], ["M9", 106.130, 81.000], ["M9", 106.130, 85.800],
  ["M9", 186.230, 76.200], ["M9", 186.230, 81.000], ["M9", 186.230, 85.800],
  ["M9", 181.280, 76.200], ["M9", 181.280, 81.000], ["M9", 181.280, 85.800],
  ["M9", 175.880, 76.200], ["M9", 175.880, 81.000], ["M9", 175.880, 85.800],
  ["M9", 170.930, 76.200], ["M9", 170.930, 81.000], ["M9", 170.930, 85.800],
  ["M9", 24.230, 108.600], ["M9", 24.230, 113.400], ["M9", 24.230, 118.200],
  ["M9", 19.280, 108.600], ["M9", 19.280, 113.400], ["M9", 19.280, 118.200],
  ["M9", 13.880, 108.600], ["M9", 13.880, 113.400], ["M9", 13.880, 118.200],
  ["M9", 8.930, 108.600], ["M9", 8.930, 113.400], ["M9", 8.930, 118.200],
  ["M9", 89.030, 108.600], ["M9", 89.030, 113.400], ["M9", 89.030, 118.200],
  ["M9", 84.080, 108.600], ["M9", 84.080, 113.400], ["M9", 84.080, 118.200],
  ["M9", 78.680, 108.600], ["M9", 78.680, 113.400], ["M9", 78.680, 118.200],
  ["M9", 73.730, 108.600], ["M9", 73.730, 113.400], ["M9", 73.730, 118.200],
  ["M9", 153.830, 108.600], ["M9", 153.830, 113.400], ["M9", 153.830, 118.200],
  ["M9", 148.880, 108.600], ["M9", 148.880, 113.400], ["M9", 148.880, 118.200],
  ["M9", 143.480, 108.600], ["M9", 143.480, 113.400], ["M9", 143.480, 118.200],
  ["M9", 138.530, 108.600], ["M9", 138.530, 113.400], ["M9", 138.530, 118.200],
  ["M9", 218.630, 108.600], ["M9", 218.630, 113.400], ["M9", 218.630, 118.200],
  ["M9", 213.680, 108.600], ["M9", 213.680, 113.400], ["M9", 213.680, 118.200],
  ["M9", 208.280, 108.600], ["M9", 208.280, 113.400], ["M9", 208.280, 118.200],
  ["M9", 203.330, 108.600], ["M9", 203.330, 113.400], ["M9", 203.330, 118.200],
  ["M9", 56.630, 141.000], ["M9", 56.630, 145.800], ["M9", 56.630, 150.600],
  ["M9", 51.680, 141.000], ["M9", 51.680, 145.800], ["M9", 51.680, 150.600],
  ["M9", 46.280, 141.000], ["M9", 46.280, 145.800], ["M9", 46.280, 150.600],
  ["M9", 41.330, 141.000], ["M9", 41.330, 145.800], ["M9", 41.330, 150.600],
  ["M9", 121.430, 141.000], ["M9", 121.430, 145.800], ["M9", 121.430, 150.600],
  ["M9", 116.480, 141.000], ["M9", 116.480, 145.800], ["M9", 116.480, 150.600],
  ["M9", 111.080, 141.000], ["M9", 111.080, 145.800], ["M9", 111.080, 150.600],
  ["M9", 106.130, 141.000], ["M9", 106.130, 145.800], ["M9", 106.130, 150.600],
  ["M9", 186.230, 141.000], ["M9", 186.230, 145.800], ["M9", 186.230, 150.600],
  ["M9", 181.280, 141.000], ["M9", 181.280, 145.800], ["M9", 181.280, 150.600],
  ["M9", 175.880, 141.000], ["M9", 175.880, 145.800], ["M9", 175.880, 150.600],
  ["M9", 170.930, 141.000], ["M9", 170.930, 145.800], ["M9", 170.930, 150.600],
  ["M9", 24.230, 173.400], ["M9", 24.230, 178.200], ["M9", 24.230, 183.000],
  ["M9", 19.280, 173.400], ["M9", 19.280, 178.200], ["M9", 19.280, 183.000],
  ["M9", 13.880, 173.400], ["M9", 13.880, 178.200], ["M9", 13.880, 183.000],
  ["M9", 8.930, 173.400], ["M9", 8.930, 178.200], ["M9", 8.930, 183.000],
  ["M9", 89.030, 173.400], ["M9", 89.030, 178.200], ["M9", 89.030, 183.000],
  ["M9", 84.080, 173.400], ["M9", 84.080, 178.200], ["M9", 84.080, 183.000],
  ["M9", 78.680, 173.400], ["M9", 78.680, 178.200], ["M9", 78.680, 183.000],
  ["M9", 73.730, 173.400], ["M9", 73.730, 178.200], ["M9", 73.730, 183.000],
  ["M9", 153.830, 173.400], ["M9", 153.830, 178.200], ["M9", 153.830, 183.000],
  ["M9", 148.880, 173.400], ["M9", 148.880, 178.200], ["M9", 148.880, 183.000],
  ["M9", 143.480, 173.400], ["M9", 143.480, 178.200], ["M9", 143.480, 183.000],
  ["M9", 138.530, 173.400], ["M9", 138.530, 178.200], ["M9", 138.530, 183.000],
  ["M9", 218.630, 173.400], ["M9", 218.630, 178.200], ["M9", 218.630, 183.000],
  ["M9", 213.680, 173.400], ["M9", 213.680, 178.200], ["M9", 213.680, 183.000],
  ["M9", 208.280, 173.400], ["M9", 208.280, 178.200], ["M9", 208.280, 183.000],
  ["M9", 203.330, 173.400], ["M9", 203.330, 178.200], ["M9", 203.330, 183.000],
]
# END power sources
