# Turin-TAD reader partition: the specification's limits (Turin-TAD requirements, "Targets").
# One netlist, placed four times; its port budgets are the project's own and are not here.
kind = "block"
kit = "asap7"
cells = 48000                        # twice the 24,000 estimate (ceiling)

[limits]
ir_drop_pct = 3.0                    # static IR drop under 3% per rail

[routing]
top_layer = "M5"                     # partitions route on M1 to M5
top_supply_layer = "M5"

[power]
macro_mw.fakeregfile_128x64 = 4.0    # assumed power of each 128x64 delay-line macro

# Clocks. The first entry that matches binds: functional first, then shift.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.889                    # 1.125 GHz
uncertainty_ns = [0.008, 0.027]      # hold, setup
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                     # scan shift 100 MHz
uncertainty_ns = [0.008, 0.027]

# Throughput: four samples per cycle per reader, 4.5 GS/s.
[[goal]]
figure = "bench_samples_per_cycle"
min = 4.0
[[goal]]
figure = "throughput_gsps"
value = "bench_samples_per_cycle / period_ns"
min = 4.499                          # 4 samples at 1.125 GHz; the period is stated to the picosecond (889 ps)

# Outline at the specification's 52% utilization, added at RTL freeze. The routed partition of the
# freeze holds 3,831 um2 of cells, taps and regfiles, so its core is 3,831 / 0.52 = 7,368 um2. The
# die adds two edge rows at the south and north (about 93 um2) and 1% for closure growth.
[[goal]]
figure = "die_area_um2"
max = 7550
