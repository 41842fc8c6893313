name,figure,value
cbt,bench_lanes,8
cbt,bench_ping_cycles,19526
cbt,bench_result_latency_cycles,17616
cbt,cell_area_um2,767351
cbt,core_area_um2,3.41169e+06
cbt,die_area_um2,3.51518e+06
cbt,excepted_endpoints,10314
cbt,exceptions,11
cbt,hold_slack_ns,0.049866
cbt,max_delays_ns,98.7
cbt,period_ns,8.7
cbt,ping_margin_cycles,954
cbt,power_mw,33.161
cbt,result_latency_margin_cycles,816
cbt,setup_slack_ns,0.103825
cbt,synth_cells,44928
cbt,timed_endpoints,34623
cbt,wire_length_um,3.14357e+06
