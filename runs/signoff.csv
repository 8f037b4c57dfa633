name,figure,value
hle,bench_insert_rate_per_cycle,0.5
hle,bench_search_latency_ns,30.296
hle,bench_search_mps,1066.1
hle,cell_area_um2,11509.5
hle,core_area_um2,34608.8
hle,die_area_um2,36248.8
hle,excepted_endpoints,636
hle,exceptions,36
hle,hold_slack_ns,0.005139
hle,max_delays_ns,3.076
hle,period_ns,0.938
hle,power_mw,119.629
hle,setup_slack_ns,0.019452
hle,synth_cells,54422
hle,timed_endpoints,108297
hle,wire_length_um,866224
