# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# The pattern SRAM has a typical view alone, so it is derated by 10% at every
# corner instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# MODE
# Shift mode: the constant 1 goes on the scan flops' SE pins alone. The clock
# gates' test enables and the tiles' scan_en_in stay free, because the timer
# passes no edge through a gate whose test enable is held at 1 and would leave
# the gated registers without a clock.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*" *]
set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# PORTS
# Every port takes the 4 ns shift budget against the clock of the registers
# behind it. Scan chains 0 to 10 are clocked by clk, and chain 11 and the APB
# ports by pclk.
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[11]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq scan_out[11]}]
set core_inputs [get_ports {tex_valid tex_data* tex_tag* seed_ready scan_en}]
set core_outputs [get_ports {tex_ready seed_valid seed_data*}]
for {set chain 0} {$chain < 11} {incr chain} {
    lappend core_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_outputs [get_ports "scan_out\[$chain\]"]
}

set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# RESETS
# rst_n and presetn are asynchronous at the pins and go straight to the clear
# pins of their two-flop synchronizers. The bound of one core period holds
# their wires and the recovery check on those pins. Removal has no meaning
# there: the release is asynchronous by design, the first stage may go
# metastable on it, and the second, whose D is still 0 at that edge, resolves
# it a cycle later.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n presetn}] 667
set_false_path -hold -from [get_ports {rst_n presetn}]

# CLOCK CROSSINGS
# The two clocks stay unrelated in shift. The bounds of functional mode are
# kept, so that a crossing is held to the same wire in both modes.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] 667
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] 667
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
