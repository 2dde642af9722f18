# CLOCK
create_clock -name clk -period 709 [get_ports clk]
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
set_output_delay {*}$outside -max 540 $chain_outputs
set_output_delay {*}$outside -min 0 $chain_outputs

# SCAN ENABLE
# Unlike the sign-off modes, the flow leaves the scan enable free, so that the
# shift paths into SI and through the clock gates are timed and get hold
# repair. The feedthrough and the enable's buffer tree then take the whole
# period, since the enable only changes between shift and capture.
set_input_delay {*}$outside -max 0 [get_ports scan_en_in]
set_input_delay {*}$outside -min -50 [get_ports scan_en_in]
set_output_delay {*}$outside -max 0 [get_ports scan_en_out]
set_output_delay {*}$outside -min 0 [get_ports scan_en_out]
