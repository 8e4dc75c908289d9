name,figure,value
rac,bench_latency_cycles,8
rac,bench_line_gdps,0.6901
rac,bench_peak_gdps,1.1001
rac,cell_area_um2,11529.1
rac,core_area_um2,33351.6
rac,die_area_um2,33755.4
rac,excepted_endpoints,294
rac,exceptions,10
rac,hold_slack_ns,0.002692
rac,max_delays_ns,0.909
rac,period_ns,0.909
rac,power_mw,89.9041
rac,setup_slack_ns,-0.015059
rac,synth_cells,72182
rac,timed_endpoints,56612
rac,wire_length_um,562780
