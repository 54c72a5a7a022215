# --------------------------------------------------------------------------------------------------
# tad_part.toml: sign-off configuration of the reader partition
# --------------------------------------------------------------------------------------------------

include = "signoff/tad_part.limits.toml"
design = "designs/tad_part.json"

[files]
synth = "build/tad_part/synth.v"
odb = "build/tad_part/final.odb"
gds = "build/tad_part/final.gds"

# The kit's model of the regfile has the wrong ports, so the project's own stands in.
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# Modes: one SDC, the mode chosen by SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/tad_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tad_part.sdc"]

# Scan flops and chains are added after synthesis; the RTL has the ports with scan_out_o tied low.
[[inserted]]
hold = { scan_en_i = 0 }
ports = ["scan_in_i*", "scan_out_o*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"

# --------------------------------------------------------------------------------------------------
# Port budgets (Turin-TAD partition budgets), valid in all four placements
# --------------------------------------------------------------------------------------------------

[[timing.port]]
name = "clk_i"                            # last buffer of the top's H-tree
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["smp_i*", "smp_valid_i"]          # from the top's staging register at the west edge
modes = ["func", "shift"]
input_ns = [-0.020, 0.270]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["cfg_i*", "fr_i", "rst_ni", "scan_en_i"]   # from registers in the top's centre band
modes = ["func", "shift"]
input_ns = [-0.020, 0.270]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "evt_o*"                           # to the pair decision in the centre band
modes = ["func", "shift"]
output_ns = [-0.020, 0.160]
load_ff = 3

[[timing.port]]
name = ["rsmp_o*", "rsmp_valid_o"]        # straight on to the top's north ports
modes = ["func"]
output_ns = [-0.020, 0.530]
load_ff = 3

[[timing.port]]
name = ["rsmp_o*", "rsmp_valid_o"]        # to the top's north ports, 3.0 ns output delay in shift
modes = ["shift"]
output_ns = [-0.020, 3.170]
load_ff = 3

[[timing.port]]
name = "scan_in_i*"                       # from the top's scan pins, unbuffered over a copy
modes = ["func"]
input_ns = [-0.020, 0.350]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_in_i*"                       # the same, 3.0 ns input delay at the top in shift
modes = ["shift"]
input_ns = [-0.020, 3.250]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out_o*"                      # to the top's scan pins
modes = ["func"]
output_ns = [-0.020, 0.220]
load_ff = 3

[[timing.port]]
name = "scan_out_o*"                      # to the top's scan pins in shift
modes = ["shift"]
output_ns = [-0.020, 3.170]
load_ff = 3
