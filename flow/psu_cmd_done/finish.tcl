set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

# LAYOUT
# The spliced DEF is the layout itself: the released top's cells, fill and
# wiring, with the changed nets' new wiring. It is read back only for the
# checks, the netlist and the parasitics.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $::env(TILE_VIEWS)/psu_tile.lef
source flow/psu/corners.tcl
read_def $build/route.def
source $platform/setRC.tcl
set block [ord::get_db_block]

# FINAL CHECKS
check_placement
drt::check_drc -output_file $build/reports/final_drc.rpt
set router_category [$block findMarkerCategory DRC]
if {$router_category eq "NULL"} {
    error "the router's check left no DRC markers"
}
set router_markers [$router_category getMarkerCount]
set antennas [check_antennas -report_file $build/reports/final_antenna.txt]

# OUTPUTS
write_db $build/final.odb
file copy -force $build/route.def $build/final.def
write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} $build/final.v

# PARASITICS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# REPORTS
source flow/common/summary.tcl
stage_summary $build/reports/final_summary.txt {ss ff}
set summary [open $build/reports/final_summary.txt a]
puts $summary "router DRC markers $router_markers"
puts $summary "antenna violations $antennas"
close $summary
report_design_area >> $build/reports/final_summary.txt
report_clock_skew -digits 1 > $build/reports/final_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $build/reports/final_limits.txt

# USED SPARE FLOPS
# Setup and hold of the paths into and out of the three flops, both corners.
set used_flops [get_cells {spare_g00_sdfhx1_0 spare_g01_sdfhx1_0 spare_g01_sdfhx1_1}]
set used_inputs [get_pins -of_objects $used_flops -filter "direction == input"]
set report $build/reports/used_flops.txt
file delete $report
foreach corner {ss ff} {
    foreach {delay check} {max setup min hold} {
        report_checks -path_delay $delay -corner $corner -to $used_inputs -group_path_count 20 \
            -format end -digits 1 >> $report
        report_checks -path_delay $delay -corner $corner -from $used_flops -group_path_count 20 \
            -format end -digits 1 >> $report
    }
}

if {$router_markers > 0 || $antennas > 0} {
    error "$router_markers router DRC markers and $antennas antenna violations in the ECO top"
}
