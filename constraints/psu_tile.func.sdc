# CLOCK
create_clock -name clk -period 667 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional mode: the scan enable is low, so the scan muxes select D and the
# clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en_in]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# CHAIN INTERFACE
# Every hop is flop to flop across a 10 um channel. A tile drives its outputs
# within 667 - 21 - 498 = 148 ps of its mean clock arrival. With about 5 ps of
# channel wire, 20 ps of skew between tile clock pins and 30 ps of OCV on the
# unshared clock path (5% early and late on 300 ps) the data reach the next
# tile by 203 ps, inside the 220 ps input budget. For hold the same 20 + 30 ps
# can put the launch ahead of the capture clock, so inputs may change 50 ps
# before the mean arrival. The launching flop's clock-to-output is not
# credited and stays as margin. Outputs come straight from flops, so they need
# only change after their own edge. The scan ports cross the same channels and
# take the same budgets.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set chain_inputs [get_ports {fwd_in_* res_in_* scan_in* scan_en_in}]
set_input_delay {*}$outside -max 220 $chain_inputs
set_input_delay {*}$outside -min -50 $chain_inputs

set chain_outputs [get_ports {fwd_out_* res_out_* scan_out* scan_en_out}]
set_output_delay {*}$outside -max 498 $chain_outputs
set_output_delay {*}$outside -min 0 $chain_outputs
