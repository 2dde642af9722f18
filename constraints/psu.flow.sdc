# CLOCKS
create_clock -name clk -period 667 [get_ports clk]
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

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# TEXEL INPUT
set texel_inputs [get_ports {tex_valid tex_data* tex_tag*}]
set_input_delay {*}$core -max 460 $texel_inputs
set_input_delay {*}$core -min 0 $texel_inputs
set_output_delay {*}$core -max 460 [get_ports tex_ready]
set_output_delay {*}$core -min 0 [get_ports tex_ready]

# SEED OUTPUT
set_input_delay {*}$core -max 320 [get_ports seed_ready]
set_input_delay {*}$core -min 0 [get_ports seed_ready]
set_output_delay {*}$core -max 320 [get_ports {seed_valid seed_data*}]
set_output_delay {*}$core -min 0 [get_ports {seed_valid seed_data*}]

# APB
set_input_delay {*}$apb -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$apb -max 4000 [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]

# SCAN PORTS
# The scan pins are quiet in functional mode, but every port keeps a budget.
# Chains 0 to 7 run straight into tile 0, whose own input path takes most of
# the cycle, so their inputs get 100 ps outside. Chains 8 to 10 keep the seed
# port's 320 ps and chain 11, clocked by pclk, the APB's 4 ns.
set tile_scan_inputs {}
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 11} {incr chain} {
    if {$chain < 8} {
        lappend tile_scan_inputs [get_ports "scan_in\[$chain\]"]
    } else {
        lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    }
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 100 $tile_scan_inputs
set_input_delay {*}$core -min 0 $tile_scan_inputs
set_input_delay {*}$core -max 320 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 320 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$apb -max 4000 [get_ports {scan_in[11]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$apb -max 4000 [get_ports {scan_out[11]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[11]}]

# scan_en is left free here, unlike in the sign-off modes, so that the shift
# paths into SI and through the clock gates are timed and get hold repair in
# the flow. It only changes between shift and capture, so its setup budget is
# the whole period, which leaves room for the tree to every scan flop.
set_input_delay {*}$core -max 0 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# The enable reaches the tiles through their feedthroughs in series, about
# 230 ps a tile, which no functional period can hold. Only shift uses these
# paths, at 10 ns with a 4 ns input budget, so the flow bounds them to the
# 6 ns that shift leaves and does not repair them against the core period.
set_max_delay 6000 -from [get_ports scan_en] -to [get_pins */scan_en_in]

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
# clk and pclk are asynchronous. Every crossing ends on a two-flop synchronizer
# or on a register that copies data held stable through a four-phase
# handshake, which takes at least two cycles of the capturing clock to
# complete. Bounding each crossing to one core period keeps the skew between
# the bits of a held word well inside that time. Hold has no meaning between
# unrelated clocks.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] 667
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] 667
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
