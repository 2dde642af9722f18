set level psu
set signal_layers M2-M7
set clock_layers M2-M7

# MARGINS
# Taken from the correlation of the flow's extraction with sign-off's on the
# routed top (run record correlation-1, table of the worst 50 endpoints of
# each mode and corner). Register paths read up to 2.0 ps worse in sign-off
# for hold and better for setup. Input ports read 3.2 ps worse for setup at
# SS, mostly because the flow picks one reference pin for both corners and
# sign-off one for each. Over all endpoints, hold into the tiles reads up to
# 4.1 ps worse at FF and into the SRAMs 5.1 ps.
set setup_margin 0.5
set hold_margin 2.5
set classes {
    {ports ports {tex_valid tex_data* tex_tag* seed_ready apb_p* scan_in*} 0 3.5}
    {tiles masters psu_tile 2 0}
    {srams masters fakeram_256x128 3 0}
}

source flow/common/eco.tcl
