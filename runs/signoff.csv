name,figure,value
psu,bench_block_cycles,48
psu,bench_lanes,4
psu,cell_area_um2,8143.43
psu,core_area_um2,68662.7
psu,die_area_um2,68662.7
psu,excepted_endpoints,576
psu,exceptions,14
psu,hold_slack_ns,0.005345
psu,lane_cycles_per_block,192
psu,max_delays_ns,0.709
psu,period_ns,0.709
psu,power_mw,132.741
psu,setup_slack_ns,0.00459
psu,synth_cells,38883
psu,timed_endpoints,44828
psu,wire_length_um,414522
psu_tile,bench_block_cycles,48
psu_tile,bench_lanes,4
psu_tile,cell_area_um2,1497.89
psu_tile,core_area_um2,1959.55
psu_tile,die_area_um2,1959.55
psu_tile,excepted_endpoints,14
psu_tile,exceptions,4
psu_tile,hold_slack_ns,0.009276
psu_tile,max_delays_ns,13.05
psu_tile,period_ns,0.709
psu_tile,power_mw,4.85847
psu_tile,setup_slack_ns,0.031914
psu_tile,synth_cells,8720
psu_tile,timed_endpoints,6860
psu_tile,wire_length_um,45786
