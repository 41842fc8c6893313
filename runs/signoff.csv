name,figure,value
cbt,bench_lanes,8
cbt,bench_ping_cycles,19526
cbt,bench_result_latency_cycles,17616
cbt,cell_area_um2,765800
cbt,core_area_um2,3.41169e+06
cbt,die_area_um2,3.51518e+06
cbt,excepted_endpoints,10246
cbt,exceptions,11
cbt,hold_slack_ns,0.042983
cbt,max_delays_ns,98.7
cbt,period_ns,8.7
cbt,ping_margin_cycles,954
cbt,power_mw,33.1416
cbt,result_latency_margin_cycles,816
cbt,setup_slack_ns,0.024866
cbt,synth_cells,44875
cbt,timed_endpoints,34557
cbt,wire_length_um,3.22185e+06
