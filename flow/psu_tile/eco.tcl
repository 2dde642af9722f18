set level psu_tile
set signal_layers M2-M5
set clock_layers M4-M5

# MARGINS
# Taken from the correlation of the flow's extraction with sign-off's on the
# routed tile (run record correlation-1). Register paths read up to 1.8 ps
# worse in sign-off for hold, and setup no worse than 0.4 ps. Over all
# endpoints, hold from the chain inputs reads up to 4.6 ps worse at FF.
set setup_margin 0.5
set hold_margin 2.5
set classes {
    {chain ports {fwd_in_* res_in_* scan_in*} 2.5 0}
}

source flow/common/eco.tcl
