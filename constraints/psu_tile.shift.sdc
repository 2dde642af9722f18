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
# same 50 ps of clock-pin skew and OCV.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set chain_inputs [get_ports {fwd_in_* res_in_* scan_in* scan_en_in}]
set_input_delay {*}$outside -max 4000 $chain_inputs
set_input_delay {*}$outside -min -50 $chain_inputs

set chain_outputs [get_ports {fwd_out_* res_out_* scan_out* scan_en_out}]
set_output_delay {*}$outside -max 4000 $chain_outputs
set_output_delay {*}$outside -min 0 $chain_outputs

# SCAN ENABLE
# In shift, scan_en passes the feedthroughs of all 16 tiles in series and ends
# at the clock gates of the last tile. The top's 4 ns input budget and its own
# enable tree (about 420 ps at SS) leave some 5.5 ns of the 10 ns period for 15
# feedthroughs with their channels and one tile's own tree, about 340 ps a
# tile. The bounds below count from the clock edge like the port budgets, so
# they also hold the tile's clock latency, about 150 ps at SS. The
# feedthrough's 450 ps then leave it about 300 ps and the tree's 600 ps about
# 450 ps, and the chain takes at most 15 x 300 + 450 ps, about 5 ns with the
# channels. set_max_delay counts the 4 ns port budgets as well, so they are
# added to the bounds.

# Feedthrough, between the two port budgets.
set_max_delay [expr {4000 + 450 + 4000}] -from [get_ports scan_en_in] -to [get_ports scan_en_out]

# Enable tree to the test enables of the clock gates, the only enable pins
# left free in this mode.
set test_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"]
set_max_delay [expr {4000 + 600}] -from [get_ports scan_en_in] -to $test_enables
