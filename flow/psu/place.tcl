set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

read_db $build/pdn.odb
source flow/psu/libraries.tcl
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density uniform

# SCAN CHAINS
# The top's own flops form three clk chains and one pclk chain, each stitched
# by location. The first stages of the synchronizers are taken out and put at
# the head of a chain of their own clock, because a chain that ends on one
# would carry a metastable value to a port.
source flow/common/scan_stitch.tcl
set block [ord::get_db_block]

proc first_stage {inst} {
    set name [string map {\\ ""} [$inst getName]]
    expr {[string match *.meta_q* $name] || [string match {*.pin_q\[0\]*} $name]}
}

proc put_at_head {in_port flop} {
    set block [ord::get_db_block]
    set in_net [[$block findBTerm $in_port] getNet]
    set followers {}
    foreach iterm [$in_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend followers $iterm
        }
    }
    set si [$flop findITerm SI]
    set old [$si getNet]
    $si disconnect
    scan_remove_dead_logic $old
    $si connect $in_net
    set qn_net [[$flop findITerm QN] getNet]
    foreach iterm $followers {
        $iterm disconnect
        $iterm connect $qn_net
    }
}

set report [open $build/reports/scan_chains.txt w]
foreach {clock in_ports out_ports} {
    clk {scan_in[8] scan_in[9] scan_in[10]} {scan_out[8] scan_out[9] scan_out[10]}
    pclk {scan_in[11]} {scan_out[11]}
} {
    set flops {}
    set heads {}
    foreach inst [get_cells [all_registers -clock $clock -edge_triggered]] {
        set flop [$block findInst [get_name $inst]]
        if {[$flop findITerm SI] eq "NULL"} continue
        if {[first_stage $flop]} {
            lappend heads $flop
        } else {
            lappend flops $flop
        }
    }
    set lengths [scan_stitch $in_ports $out_ports $flops]
    set index 0
    foreach flop $heads {
        set chain [expr {$index % [llength $in_ports]}]
        put_at_head [lindex $in_ports $chain] $flop
        lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
        incr index
    }
    foreach port $in_ports length $lengths {
        puts $report "$port $clock $length"
    }
}
close $report

foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL"} continue
    set net [$si getNet]
    if {$net eq "NULL" || [$net getName] eq "scan_tie_low"} {
        error "[$inst getName] is on no scan chain"
    }
}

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
