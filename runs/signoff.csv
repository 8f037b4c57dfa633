name,figure,value
hle,bench_search_latency_ns,30.008
hle,bench_search_mps,1066.1
hle,cell_area_um2,11506.9
hle,core_area_um2,34608.8
hle,die_area_um2,36248.8
hle,excepted_endpoints,652
hle,exceptions,36
hle,hold_slack_ns,0.00167
hle,max_delays_ns,3.076
hle,period_ns,0.938
hle,power_mw,124.812
hle,setup_slack_ns,0.008755
hle,synth_cells,53664
hle,timed_endpoints,107619
hle,wire_length_um,869266
