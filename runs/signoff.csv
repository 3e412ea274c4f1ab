name,figure,value
cipher_lane,bench_block_cycles,10
cipher_lane,bench_slot_hit_cycles,8
cipher_lane,bench_throughput_gbps,50.72
cipher_lane,cell_area_um2,2996.76
cipher_lane,core_area_um2,5282.36
cipher_lane,die_area_um2,5609.31
cipher_lane,excepted_endpoints,0
cipher_lane,exceptions,4
cipher_lane,hold_slack_ns,0.00452
cipher_lane,period_ns,1
cipher_lane,power_mw,8.39932
cipher_lane,setup_slack_ns,0.044246
cipher_lane,synth_cells,22314
cipher_lane,timed_endpoints,7904
cipher_lane,wire_length_um,113845
epv_top,bench_block_cycles,10
epv_top,bench_slot_hit_cycles,8
epv_top,bench_throughput_gbps,50.72
epv_top,cell_area_um2,4730.19
epv_top,core_area_um2,49224.6
epv_top,die_area_um2,50239.8
epv_top,excepted_endpoints,320
epv_top,exceptions,14
epv_top,hold_slack_ns,0.008694
epv_top,max_delays_ns,1
epv_top,period_ns,1
epv_top,power_mw,42.0514
epv_top,setup_slack_ns,0.008288
epv_top,synth_cells,20291
epv_top,timed_endpoints,33418
epv_top,wire_length_um,342568
slot_cache,bench_block_cycles,10
slot_cache,bench_slot_hit_cycles,8
slot_cache,bench_throughput_gbps,50.72
slot_cache,cell_area_um2,2679.22
slot_cache,core_area_um2,12065.6
slot_cache,die_area_um2,12553.4
slot_cache,excepted_endpoints,0
slot_cache,exceptions,4
slot_cache,hold_slack_ns,0.010079
slot_cache,period_ns,1
slot_cache,power_mw,3.44858
slot_cache,setup_slack_ns,0.017633
slot_cache,synth_cells,13865
slot_cache,timed_endpoints,15875
slot_cache,wire_length_um,204730
