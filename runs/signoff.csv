name,figure,value
ecc_lane,bench_hit_latency_cycles,5.41
ecc_lane,bench_throughput_gbps,102.4
ecc_lane,cell_area_um2,13129.1
ecc_lane,core_area_um2,18543.5
ecc_lane,die_area_um2,19148.6
ecc_lane,excepted_endpoints,1876
ecc_lane,exceptions,21
ecc_lane,hold_slack_ns,2.5e-05
ecc_lane,max_delays_ns,0.8889
ecc_lane,period_ns,0.8889
ecc_lane,power_mw,18.4201
ecc_lane,setup_slack_ns,0.015416
ecc_lane,synth_cells,46823
ecc_lane,timed_endpoints,151325
ecc_lane,wire_length_um,508250
