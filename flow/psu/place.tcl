set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

read_db $build/spares.odb
set block [ord::get_db_block]
source flow/psu/libraries.tcl
read_sdc $::env(FLOW_SDC)
source flow/psu/clear_paths.tcl
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs

# A port buffer joins the fence that holds its pin, which keeps it between the
# pin and the capture or output register.
foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set group [lindex [$region getGroups] 0]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL"} continue
        set pin_box [[lindex [$bterm getBPins] 0] getBBox]
        if {[$pin_box xMax] < [$box xMin] || [$pin_box xMin] > [$box xMax]
            || [$pin_box yMax] < [$box yMin] || [$pin_box yMin] > [$box yMax]} continue
        foreach iterm [[$bterm getNet] getITerms] {
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                $group addInst $inst
            }
        }
    }
}

repair_design

# The port buffers keep their cells from here on. Without hold cells on the
# texel inputs, setup repair took out the buffers of three texel inputs and of
# seed_ready, and every port that switches must meet a buffer first. The
# clock tree stage rebuilds the scan enable's buffers, so they stay free.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL" || [$bterm getName] eq "scan_en"} continue
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
}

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
