name,figure,value
ecc_lane,bench_hit_latency_cycles,5.41
ecc_lane,bench_throughput_gbps,102.4
ecc_lane,cell_area_um2,13078.9
ecc_lane,core_area_um2,18534.5
ecc_lane,die_area_um2,19139.5
ecc_lane,excepted_endpoints,1876
ecc_lane,exceptions,21
ecc_lane,hold_slack_ns,0.005018
ecc_lane,max_delays_ns,0.8889
ecc_lane,period_ns,0.8889
ecc_lane,power_mw,17.0812
ecc_lane,setup_slack_ns,0.005722
ecc_lane,synth_cells,46671
ecc_lane,timed_endpoints,150827
ecc_lane,wire_length_um,486187
