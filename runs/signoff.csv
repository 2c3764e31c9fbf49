name,figure,value
kadina_cap,bench_full_from_ns,61358.2
kadina_cap,bench_full_to_ns,106549
kadina_cap,bench_idle_from_ns,159062
kadina_cap,bench_idle_to_ns,181616
kadina_cap,bench_lanes,5
kadina_cap,bench_line_symbol_cycles,32
kadina_cap,bench_one_line_pass_cycles,47
kadina_cap,bench_two_from_ns,125224
kadina_cap,bench_two_to_ns,148386
kadina_cap,cell_area_um2,579011
kadina_cap,core_area_um2,1.73315e+06
kadina_cap,die_area_um2,1.78605e+06
kadina_cap,excepted_endpoints,7638
kadina_cap,exceptions,10
kadina_cap,hold_slack_ns,0.096633
kadina_cap,line_symbol_overhead,3.2
kadina_cap,max_delays_ns,7.518
kadina_cap,period_ns,7.518
kadina_cap,power_mw,37.6863
kadina_cap,setup_slack_ns,0.322412
kadina_cap,synth_cells,25356
kadina_cap,timed_endpoints,24016
kadina_cap,wire_length_um,1.852e+06
