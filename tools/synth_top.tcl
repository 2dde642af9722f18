lassign $argv top build sdc threads tile_lib
set sources [lrange $argv 5 end]
set_thread_count $threads

# LIBRARIES
# Standard cells first, since the first library gives the units. The SRAM and
# the tile's slow-corner view follow as macros.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT SLVT} {
    read_liberty [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]]
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $tile_lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
source $platform/setRC.tcl

# CELLS
# As for the tile, DFFHQN is the flop that scan flops replace after the
# floorplan. The four flops of the two reset synchronizers are cleared by
# their pins and take DFFASRHQN, the kit's only flop with an asynchronous
# clear, which has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set_tie_cells -per_port -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H}
set_layout_estimate -figures {leak_price 0.25}

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# DESIGN
# The tile is hardened apart and stays an instance, timed by its view.
read_rtl -top $top -blackbox psu_tile $sources
read_sdc -read_dir /opt/signoff $sdc
synthesize -stages $build/synth_stages

# OUTPUTS
write_netlist $build/synth.v
report_results > $build/reports/synth_results.txt
report_cell_usage -flat > $build/reports/synth_cells.txt
report_estimate > $build/reports/synth_estimate.txt

# VT MIX
# Tiles and SRAMs are left out of the count.
set cells [llength [get_cells -filter "is_macro == false" *]]
set slvt [llength [get_cells -filter "ref_name =~ *_ASAP7_75t_SL" *]]
set share [expr {100.0 * $slvt / $cells}]
puts [format "SLVT cells: %d of %d (%.1f%%)" $slvt $cells $share]
if {$share >= 32.0} {
    error "SLVT share of [format %.1f $share]% is over the 32% limit"
}
