name,figure,value
elc_top,bench_header_latency_max,5
elc_top,bench_uplink_gbps,4.975
elc_top,bench_write_latency_max,11.25
elc_top,cell_area_um2,617432
elc_top,core_area_um2,4.9519e+06
elc_top,die_area_um2,5.05237e+06
elc_top,excepted_endpoints,13928
elc_top,exceptions,32
elc_top,hold_slack_ns,0.053407
elc_top,max_delays_ns,40.975
elc_top,period_ns,12.475
elc_top,power_mw,133.664
elc_top,setup_slack_ns,0.025375
elc_top,synth_cells,44586
elc_top,timed_endpoints,50791
elc_top,wire_length_um,3.1513e+06
