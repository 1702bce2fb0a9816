name,figure,value
reedmace_xbar,bench_idle_latency_cycles,12
reedmace_xbar,bench_line_rate_permille,1000
reedmace_xbar,cell_area_um2,12966
reedmace_xbar,core_area_um2,34821.1
reedmace_xbar,die_area_um2,35896.9
reedmace_xbar,excepted_endpoints,3084
reedmace_xbar,exceptions,23
reedmace_xbar,hold_slack_ns,0.008097
reedmace_xbar,max_delays_ns,4.613
reedmace_xbar,period_ns,1.111
reedmace_xbar,power_mw,145.32
reedmace_xbar,setup_slack_ns,0.022402
reedmace_xbar,synth_cells,94465
reedmace_xbar,timed_endpoints,60578
reedmace_xbar,wire_length_um,756469
