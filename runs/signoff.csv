name,figure,value
cipher_lane,bench_block_cycles,10
cipher_lane,bench_slot_hit_cycles,8
cipher_lane,bench_throughput_gbps,50.72
cipher_lane,cell_area_um2,2987
cipher_lane,core_area_um2,5282.36
cipher_lane,die_area_um2,5609.31
cipher_lane,excepted_endpoints,0
cipher_lane,exceptions,4
cipher_lane,hold_slack_ns,0.006991
cipher_lane,period_ns,1
cipher_lane,power_mw,8.30886
cipher_lane,setup_slack_ns,0.048943
cipher_lane,synth_cells,22314
cipher_lane,timed_endpoints,7904
cipher_lane,wire_length_um,113400
