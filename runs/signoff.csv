name,figure,value
tms,bench_cycles,10149
tms,bench_latency_cycles,472
tms,bench_line_period_cycles,144
tms,bench_pixels_per_cycle,1
tms,cell_area_um2,7595.03
tms,core_area_um2,115592
tms,die_area_um2,117107
tms,excepted_endpoints,0
tms,exceptions,2
tms,hold_slack_ns,0.003473
tms,latency_beyond_three_lines,40
tms,latency_d_cycles,40
tms,period_ns,1.176
tms,power_mw,71.0195
tms,setup_slack_ns,0.017984
tms,synth_cells,40433
tms,timed_endpoints,36030
tms,wire_length_um,589804
