# Turin-TAD top level: the specification's limits (Turin-TAD requirements, "Targets").
kind = "block"
kit = "asap7"
cells = 28000                   # the top's own cells: twice the 14,000 estimate (ceiling)

[limits]
ir_drop_pct = 3.0               # static IR drop under 3% per rail

[routing]
top_layer = "M7"                # top signals and clocks on M1 to M7
top_supply_layer = "M9"         # M8 and M9 carry power

[power]
macro_mw.fakeram_256x64 = 3.0   # assumed power of each 256x64 LLR buffer

[timing]
max_delay_ns = 0.889            # bound on ring-to-core crossings and the asynchronous reset

# Clocks. The first entry that matches binds: functional entries first, then shift.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.889               # 1.125 GHz
uncertainty_ns = [0.008, 0.027] # hold, setup
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0                 # 200 MHz, asynchronous to core_clk
uncertainty_ns = [0.008, 0.027]
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                # scan shift 100 MHz
uncertainty_ns = [0.008, 0.027]

# Port budgets, from the mean clock arrival at the registers.
[[timing.port]]
name = ["clk_i", "clk_ring_i", "rst_ni"]   # clocks and the asynchronous reset
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
[[timing.port]]
name = "smp_*"                  # samples in, west
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
[[timing.port]]
name = "rsmp_*"                 # restored samples out, north
modes = ["func"]
output_ns = [0.0, 0.360]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
[[timing.port]]
name = "llr_in_*"               # LLRs in, north
modes = ["func"]
input_ns = [0.0, 0.440]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
[[timing.port]]
name = "llr_out_*"              # LLRs out, east
modes = ["func"]
output_ns = [0.0, 0.320]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
[[timing.port]]
name = "ring_*"                 # register ring, south, on ring_clk
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
[[timing.port]]
name = "*"                      # every port in scan shift
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Throughput: four samples per cycle per reader, 4.5 GS/s.
[[goal]]
figure = "bench_samples_per_cycle"
min = 4.0
[[goal]]
figure = "throughput_gsps"
value = "bench_samples_per_cycle / period_ns"
min = 4.499                     # 4 samples at 1.125 GHz; the period is stated to the picosecond (889 ps)

# Outline from the partitions at 52% utilization, added at RTL freeze: two partition dies of at
# most 7,550 um2, near square, stacked with a channel of at most 12 um and the core's edge rows,
# give a die height of about 191 um; at 1.3:1 the die is at most 48,000 um2.
[[goal]]
figure = "die_area_um2"
max = 48000
