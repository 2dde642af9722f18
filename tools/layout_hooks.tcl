# LAYOUT HOOKS
# Steps of the top's repair and of the ECO stage that use the router's own
# commands or options. The layout scripts source this file and call these
# procedures, so that they name none of those themselves.

# Repair goes on closing every other end when some cannot be met.
proc close_reachable_ends {} {
    set_opt_config -close_reachable 1
}

# A last setup pass that changes a few cells at a time, each one timed, to
# win back what hold repair took.
proc repair_setup_few_cells {} {
    repair_timing -setup -setup_margin 0 -few_cells
}

# The ECO stage's repair on the routed database: it extracts, sizes and
# swaps thresholds for setup, adds hold cells, routes the changes
# incrementally and undoes a round that does not pay. It neither buffers for
# setup or slew nor moves nets to other layers.
proc eco_repair {setup_margin hold_margin rules} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] \
        -repair_args {-sequence {size vt_swap} -skip_pin_swap -skip_gate_cloning -skip_buffering} \
        -skip_design -skip_layers
}

# Opens, dead ends and loops of the routed metal, as a count.
proc eco_wiring_faults {} {
    return [check_wiring]
}
