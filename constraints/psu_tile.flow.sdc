# CLOCK
create_clock -name clk -period 667 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# CHAIN INTERFACE
# The functional budgets.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set chain_inputs [get_ports {fwd_in_* res_in_* scan_in*}]
set_input_delay {*}$outside -max 220 $chain_inputs
set_input_delay {*}$outside -min -50 $chain_inputs

set chain_outputs [get_ports {fwd_out_* res_out_* scan_out*}]
set_output_delay {*}$outside -max 498 $chain_outputs
set_output_delay {*}$outside -min 0 $chain_outputs

# SCAN ENABLE
# Unlike the sign-off modes, the flow leaves the scan enable free, so that the
# shift paths into SI and through the clock gates are timed and get hold
# repair. The enable only changes between shift and capture, so the port
# delays leave it the whole period, and the two bounds below set its speed.
set_input_delay {*}$outside -max 0 [get_ports scan_en_in]
set_input_delay {*}$outside -min -50 [get_ports scan_en_in]
set_output_delay {*}$outside -max 0 [get_ports scan_en_out]
set_output_delay {*}$outside -min 0 [get_ports scan_en_out]

# The enable passes the feedthroughs of all 16 tiles in series, so the flow
# holds the feedthrough and the tile's own enable tree to the bounds of the
# shift constraints, 450 and 600 ps from the clock edge.
set_max_delay 450 -from [get_ports scan_en_in] -to [get_ports scan_en_out]

# The enable tree ends the same chain in the last tile. It reaches the SE pins
# of the scan flops and of the clock gates.
set enable_cells [get_cells -hierarchical -filter "ref_name =~ SDFH* || ref_name =~ ICG*" *]
set_max_delay 600 -from [get_ports scan_en_in] -to [get_pins -of_objects $enable_cells -filter "lib_pin_name == SE"]
