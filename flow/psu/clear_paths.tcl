# RESET PINS TO PORTS
# Sourced after the constraints by every stage from global placement on.
# Each reset pin closes its ports through its synchronizer's clear arc
# (specification, section Resets), and the timer stops at clear pins unless
# told otherwise, so without this no stage would see those paths. Each is
# bounded by its clock's period less the setup uncertainty, which with the
# port's output budget gives the bound of the reset timing check, and 10 ps
# are held back for the extraction and fill that follow the stages. At
# either corner these three are the only paths through a clear arc that end
# at a timed endpoint, so no other path changes.
set ::sta_preset_clear_arcs_enabled 1
set clear_sdc [open $::env(FLOW_SDC)]
if {![regexp {set_clock_uncertainty -setup (\S+)} [read $clear_sdc] -> clear_uncertainty]} {
    error "no setup uncertainty in $::env(FLOW_SDC)"
}
close $clear_sdc
set clear_from {}
set clear_to {}
foreach {from to clock} {rst_n tex_ready clk rst_n seed_valid clk presetn apb_pready pclk} {
    set_max_delay -ignore_clock_latency -from [get_ports $from] -to [get_ports $to] \
        [expr {[get_property [get_clocks $clock] period] - $clear_uncertainty - 10}]
    lappend clear_from $from
    lappend clear_to $to
}
set clear_from [lsort -unique $clear_from]
