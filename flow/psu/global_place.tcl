set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

read_db $build/pdn.odb
source flow/psu/libraries.tcl
read_sdc $::env(FLOW_SDC)
source flow/psu/clear_paths.tcl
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

write_db $build/global_place.odb
