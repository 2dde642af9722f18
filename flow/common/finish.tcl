# The level's script sets level and sources this one.
set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

source flow/$level/corners.tcl
read_db $build/eco.odb
source $platform/setRC.tcl
set block [ord::get_db_block]

# FILL
# Every gap in the rows gets a decap or filler cell, as the DRC deck expects
# full rows. Each Vt needs its own fillers to continue its implant.
set fillers {}
foreach vt {R L SL} {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${size}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect

# FINAL CHECKS
# The gate counts the detailed router's own check alone. Markers of other
# kinds, such as global-route congestion, are reported apart.
check_placement
drt::check_drc -output_file $build/reports/final_drc.rpt
set router_category [$block findMarkerCategory DRC]
if {$router_category eq "NULL"} {
    error "the router's check left no DRC markers"
}
set router_markers [$router_category getMarkerCount]
set other_markers {}
foreach category [$block getMarkerCategories] {
    if {[$category getName] ne "DRC"} {
        lappend other_markers [$category getName] [$category getMarkerCount]
    }
}
set antennas [check_antennas -report_file $build/reports/final_antenna.txt]

# OUTPUTS
# Written ahead of extraction, which drops the router's patches. The netlist
# leaves out the taps and fillers, which have no signal pins.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} $build/final.v

# PARASITICS
# For the views, the flat timing and the reports below. Sign-off extracts
# its own. The constraints follow the parasitics, so that the reference pin
# of the port budgets is chosen on the extracted clock tree.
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
foreach {name count} $other_markers {
    puts $summary "other markers $name $count"
}
puts $summary "antenna violations $antennas"
close $summary
report_design_area >> $build/reports/final_summary.txt
report_clock_skew -digits 1 > $build/reports/final_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $build/reports/final_limits.txt

if {$router_markers > 0 || $antennas > 0} {
    error "$router_markers router DRC markers and $antennas antenna violations in $level"
}
