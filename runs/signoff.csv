name,figure,value
psu,bench_block_cycles,48
psu,bench_lanes,4
psu,cell_area_um2,8367.23
psu,core_area_um2,68662.7
psu,die_area_um2,68662.7
psu,excepted_endpoints,584
psu,exceptions,14
psu,hold_slack_ns,0.005044
psu,lane_cycles_per_block,192
psu,max_delays_ns,0.667
psu,period_ns,0.667
psu,power_mw,142.756
psu,setup_slack_ns,0.004965
psu,synth_cells,39307
psu,timed_endpoints,44840
psu,wire_length_um,435394
psu_tile,bench_block_cycles,48
psu_tile,bench_lanes,4
psu_tile,cell_area_um2,1515.04
psu_tile,core_area_um2,1959.55
psu_tile,die_area_um2,1959.55
psu_tile,excepted_endpoints,14
psu_tile,exceptions,4
psu_tile,hold_slack_ns,0.009235
psu_tile,max_delays_ns,13.05
psu_tile,period_ns,0.667
psu_tile,power_mw,5.18797
psu_tile,setup_slack_ns,0.036549
psu_tile,synth_cells,8839
psu_tile,timed_endpoints,6860
psu_tile,wire_length_um,46184.3
