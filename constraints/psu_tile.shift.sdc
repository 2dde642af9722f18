# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Shift mode: the constant 1 goes on the scan flops' SE pins alone. The clock
# gates' test enables stay free because the timer passes no edge through a
# gate whose test enable is held at 1, which would leave the gated registers
# without a clock.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*" *]
set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# CHAIN AND SCAN INTERFACE
# Setup takes the top's 4 ns shift budget at every port. Hold keeps the
# functional budget, because a scan hop crosses the same channel with the
# same 50 ps of clock-pin skew and OCV. scan_en_in reaches scan_en_out
# through buffers alone and has the remaining 1,979 ps.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set chain_inputs [get_ports {fwd_in_* res_in_* scan_in* scan_en_in}]
set_input_delay {*}$outside -max 4000 $chain_inputs
set_input_delay {*}$outside -min -50 $chain_inputs

set chain_outputs [get_ports {fwd_out_* res_out_* scan_out* scan_en_out}]
set_output_delay {*}$outside -max 4000 $chain_outputs
set_output_delay {*}$outside -min 0 $chain_outputs
