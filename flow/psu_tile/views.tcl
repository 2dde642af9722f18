set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set source $::env(VIEW_SOURCE)
set views $build/views
file mkdir $views

# LIBRARIES
# One corner a session, so that the view gets that corner's clock-to-output.
foreach vt {RVT LVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_db $build/$source.odb

# CONSTRAINTS
# The functional constraints less set_driving_cell, which would add the
# input driver's delay to every arc of the view.
set name [string tolower $corner]
set sdc_in [open $::env(VIEW_SDC)]
set sdc_out [open $views/views_$name.sdc w]
foreach line [split [read $sdc_in] \n] {
    if {![string match set_driving_cell* $line]} {
        puts $sdc_out $line
    }
}
close $sdc_in
close $sdc_out
read_sdc $views/views_$name.sdc
source $platform/setRC.tcl

# PARASITICS
# A routed stage brings its extracted SPEF and the clock tree. Before routing,
# wires are estimated from the placement and the clock stays ideal.
if {[file exists $build/$source.spef]} {
    set_propagated_clock [all_clocks]
    read_spef $build/$source.spef
} else {
    estimate_parasitics -placement
}

# TIMING VIEW
write_timing_model -library_name psu_tile_$name $views/psu_tile_$name.lib

# ABSTRACT
# The tile keeps M1 to M5 for itself, so the abstract blocks those layers over
# the whole outline and leaves M6 and up to the top.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/psu_tile.lef
}
