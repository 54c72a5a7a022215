name,figure,value
tad_part,bench_samples_per_cycle,4
tad_part,cell_area_um2,3282.44
tad_part,core_area_um2,7371.65
tad_part,die_area_um2,7463.79
tad_part,excepted_endpoints,0
tad_part,exceptions,2
tad_part,hold_slack_ns,0.006302
tad_part,period_ns,0.889
tad_part,power_mw,31.1612
tad_part,setup_slack_ns,0.006948
tad_part,synth_cells,21935
tad_part,throughput_gsps,4.49944
tad_part,timed_endpoints,8014
tad_part,wire_length_um,110358
tad_top,bench_samples_per_cycle,4
tad_top,cell_area_um2,4973.52
tad_top,core_area_um2,45366.7
tad_top,die_area_um2,46299.6
tad_top,excepted_endpoints,3436
tad_top,exceptions,12
tad_top,hold_slack_ns,0.00809
tad_top,max_delays_ns,0.889
tad_top,period_ns,0.889
tad_top,power_mw,147.552
tad_top,setup_slack_ns,0.008612
tad_top,synth_cells,27588
tad_top,throughput_gsps,4.49944
tad_top,timed_endpoints,27868
tad_top,wire_length_um,265203
