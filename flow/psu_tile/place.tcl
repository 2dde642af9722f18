set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

read_db $build/pdn.odb
source flow/psu_tile/libraries.tcl
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M5 -clock M2-M5

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density uniform

# SCAN CHAINS
# Stitched by location once the flops have places, and before repair, so that
# the chains and the scan enable are buffered with the rest.
source flow/common/scan_stitch.tcl
set block [ord::get_db_block]
set scan_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
        lappend scan_flops $inst
    }
}
set scan_inputs [lsort -dictionary [lmap port [get_ports scan_in*] {get_name $port}]]
set scan_outputs [lmap port $scan_inputs {string map {scan_in scan_out} $port}]
set lengths [scan_stitch $scan_inputs $scan_outputs $scan_flops]
set report [open $build/reports/scan_chains.txt w]
foreach port $scan_inputs length $lengths {
    puts $report "$port $length"
}
close $report

# REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement
global_connect

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $build/reports/place_setup.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $build/reports/place_hold.txt
report_worst_slack -max -digits 1 > $build/reports/place_summary.txt
report_tns -digits 1 >> $build/reports/place_summary.txt
report_worst_slack -min -digits 1 >> $build/reports/place_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $build/reports/place_limits.txt
report_design_area >> $build/reports/place_summary.txt

set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set summary [open $build/reports/place_summary.txt a]
puts $summary [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
close $summary

write_db $build/place.odb
write_def $build/place.def
