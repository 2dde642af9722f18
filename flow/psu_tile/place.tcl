set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

read_db $build/spares.odb
set block [ord::get_db_block]
source flow/psu_tile/libraries.tcl
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M5 -clock M2-M5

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
