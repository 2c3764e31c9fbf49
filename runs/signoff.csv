name,figure,value
kadina_cap,bench_full_from_ns,61358.2
kadina_cap,bench_full_to_ns,107631
kadina_cap,bench_idle_from_ns,160468
kadina_cap,bench_idle_to_ns,183022
kadina_cap,bench_lanes,5
kadina_cap,bench_line_symbol_cycles,32
kadina_cap,bench_one_line_pass_cycles,47
kadina_cap,bench_two_from_ns,126306
kadina_cap,bench_two_to_ns,148386
kadina_cap,bench_tx_timing_judged,188
kadina_cap,bench_tx_timing_unjudged,0
kadina_cap,cell_area_um2,658059
kadina_cap,core_area_um2,1.73315e+06
kadina_cap,die_area_um2,1.78605e+06
kadina_cap,excepted_endpoints,8320
kadina_cap,exceptions,10
kadina_cap,hold_slack_ns,0.085463
kadina_cap,line_symbol_overhead,3.2
kadina_cap,max_delays_ns,7.518
kadina_cap,period_ns,7.518
kadina_cap,power_mw,37.3814
kadina_cap,setup_slack_ns,0.402601
kadina_cap,synth_cells,28363
kadina_cap,timed_endpoints,27662
kadina_cap,wire_length_um,2.10958e+06
kadina_cap_eco,bench_full_from_ns,61358.2
kadina_cap_eco,bench_full_to_ns,107631
kadina_cap_eco,bench_idle_from_ns,160468
kadina_cap_eco,bench_idle_to_ns,183022
kadina_cap_eco,bench_lanes,5
kadina_cap_eco,bench_line_symbol_cycles,32
kadina_cap_eco,bench_one_line_pass_cycles,47
kadina_cap_eco,bench_two_from_ns,126306
kadina_cap_eco,bench_two_to_ns,148386
kadina_cap_eco,bench_tx_timing_judged,188
kadina_cap_eco,bench_tx_timing_unjudged,0
kadina_cap_eco,cell_area_um2,658059
kadina_cap_eco,core_area_um2,1.73315e+06
kadina_cap_eco,die_area_um2,1.78605e+06
kadina_cap_eco,excepted_endpoints,8356
kadina_cap_eco,exceptions,10
kadina_cap_eco,hold_slack_ns,0.085457
kadina_cap_eco,line_symbol_overhead,3.2
kadina_cap_eco,max_delays_ns,7.518
kadina_cap_eco,period_ns,7.518
kadina_cap_eco,power_mw,37.5017
kadina_cap_eco,setup_slack_ns,0.401968
kadina_cap_eco,synth_cells,28425
kadina_cap_eco,timed_endpoints,27702
kadina_cap_eco,wire_length_um,2.13987e+06
