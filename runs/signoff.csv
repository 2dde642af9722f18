name,figure,value
psu,bench_block_cycles,48
psu,bench_lanes,4
psu,cell_area_um2,7973.92
psu,core_area_um2,68662.7
psu,die_area_um2,68662.7
psu,excepted_endpoints,572
psu,exceptions,14
psu,hold_slack_ns,0.002211
psu,lane_cycles_per_block,192
psu,max_delays_ns,0.709
psu,period_ns,0.709
psu,power_mw,134.246
psu,setup_slack_ns,0.012963
psu,synth_cells,38844
psu,timed_endpoints,44820
psu,wire_length_um,415449
psu_drain_irq,bench_block_cycles,48
psu_drain_irq,bench_lanes,4
psu_drain_irq,cell_area_um2,7976.22
psu_drain_irq,core_area_um2,68662.7
psu_drain_irq,die_area_um2,68662.7
psu_drain_irq,excepted_endpoints,576
psu_drain_irq,exceptions,14
psu_drain_irq,hold_slack_ns,0.002199
psu_drain_irq,lane_cycles_per_block,192
psu_drain_irq,max_delays_ns,0.709
psu_drain_irq,period_ns,0.709
psu_drain_irq,power_mw,134.001
psu_drain_irq,setup_slack_ns,0.012965
psu_drain_irq,synth_cells,38601
psu_drain_irq,timed_endpoints,44828
psu_drain_irq,wire_length_um,415707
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
