name,figure,value
rac,bench_latency_cycles,8
rac,bench_line_gdps,0.5723
rac,bench_peak_gdps,1.1001
rac,cell_area_um2,10288.8
rac,core_area_um2,33351.6
rac,die_area_um2,33755.4
rac,excepted_endpoints,302
rac,exceptions,10
rac,hold_slack_ns,0.002388
rac,max_delays_ns,0.909
rac,period_ns,0.909
rac,power_mw,55.4722
rac,setup_slack_ns,0.020658
rac,synth_cells,58902
rac,timed_endpoints,58872
rac,wire_length_um,496416
rac_eco,bench_latency_cycles,8
rac_eco,bench_line_gdps,0.5723
rac_eco,bench_peak_gdps,1.1001
rac_eco,cell_area_um2,10288.8
rac_eco,core_area_um2,33351.6
rac_eco,die_area_um2,33755.4
rac_eco,excepted_endpoints,302
rac_eco,exceptions,10
rac_eco,hold_slack_ns,0.002266
rac_eco,max_delays_ns,0.909
rac_eco,period_ns,0.909
rac_eco,power_mw,55.8736
rac_eco,setup_slack_ns,0.012653
rac_eco,synth_cells,58902
rac_eco,timed_endpoints,58872
rac_eco,wire_length_um,496416
