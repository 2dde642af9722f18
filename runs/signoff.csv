name,figure,value
psu_tile,bench_block_cycles,48
psu_tile,bench_lanes,4
psu_tile,cell_area_um2,1477.35
psu_tile,core_area_um2,1959.55
psu_tile,die_area_um2,1959.55
psu_tile,excepted_endpoints,14
psu_tile,exceptions,4
psu_tile,hold_slack_ns,0.009509
psu_tile,max_delays_ns,13.05
psu_tile,period_ns,0.709
psu_tile,power_mw,4.96144
psu_tile,setup_slack_ns,0.02583
psu_tile,synth_cells,8720
psu_tile,timed_endpoints,6860
psu_tile,wire_length_um,45519.1
