# ECO HOOKS
# The ECO stage's repair on the routed database and its wiring check use the
# router's own commands, so they stand here and flow/common/eco.tcl calls
# them. The repair extracts, sizes and swaps thresholds for setup, adds hold
# cells, routes the changes incrementally and undoes a round that does not
# pay; it neither buffers for setup or slew nor moves nets to other layers.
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
