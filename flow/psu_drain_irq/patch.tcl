set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

source flow/psu/corners.tcl
read_db $::env(RELEASED_DB)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set log [open $build/reports/patch.txt w]

proc center {inst} {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# RELEASED PLACEMENT
# Every cell of the released layout but the fill is recorded, to be held
# while the new cells are placed and checked afterwards.
set released {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set released [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
remove_fillers
global_route -start_incremental

# EDIT
# The edit lists the new nets, cells and registers of the changed cones, the
# register pins that move to the new cones and the dead gates of the old
# ones. Nets that it does not create must exist.
set touched {}
set new_cells {}
set new_flops {}
set removed {}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "the edit names a net $name that the layout lacks"
    }
    dict set ::touched $name 1
    return $net
}

# The clock tree and the scan enable tree are kept from repair, so their
# nets are opened for the new pins and kept again.
proc attach {iterm net} {
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept
    dict set ::touched [$net getName] 1
}

proc detach {iterm} {
    set net [$iterm getNet]
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $kept
    dict set ::touched [$net getName] 1
    return $net
}

proc connect {inst pin name} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    attach $iterm [find_net $name]
}

proc new_cell {name master} {
    if {[$::block findInst $name] ne "NULL"} {
        error "the layout already has a cell $name"
    }
    set cell_master [$::db findMaster $master]
    if {$cell_master eq "NULL"} {
        error "no master $master"
    }
    set inst [odb::dbInst_create $::block $cell_master $name]
    lappend ::new_cells $inst
    return $inst
}

set edit [open $::env(EDIT)]
set lines [split [read $edit] \n]
close $edit
foreach line $lines {
    if {[string trim $line] eq ""} continue
    set words [lassign $line kind]
    switch $kind {
        net {
            set name [lindex $words 0]
            if {[$block findNet $name] ne "NULL"} {
                error "the layout already has a net $name"
            }
            odb::dbNet_create $block $name
            dict set touched $name 1
        }
        buffer {
            lassign $words name port net
            set bterm [$block findBTerm $port]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                error "no net on port $port"
            }
            set inst [new_cell $name BUFx2_ASAP7_75t_R]
            attach [$inst findITerm A] [$bterm getNet]
            connect $inst Y $net
        }
        cell {
            lassign $words name master pins
            set inst [new_cell $name $master]
            foreach {pin net} $pins {
                connect $inst $pin $net
            }
        }
        flop {
            # A register of the new logic is a scan flop of the size and Vt
            # that synthesis chose, as the scan swap makes them.
            lassign $words name master d_net qn_net
            if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master -> size vt]} {
                error "new register $name is a $master"
            }
            set inst [new_cell $name SDFHx${size}_ASAP7_75t_$vt]
            connect $inst D $d_net
            connect $inst QN $qn_net
            lappend new_flops $inst
        }
        rewire {
            lassign $words name pin net
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "the edit rewires $name, which the layout lacks"
            }
            detach [$inst findITerm $pin]
            connect $inst $pin $net
            puts $log "rewired $name/$pin to $net"
        }
        remove {
            lassign $words name master
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
                error "the edit removes $name ($master), which the layout does not hold"
            }
            lappend removed $inst
        }
        default {
            error "cannot read the edit line: $line"
        }
    }
}

# DEAD GATES
# A gate goes only if nothing outside the removed gates reads it.
set removed_names [lmap inst $removed {$inst getName}]
foreach inst $removed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isSpecial]} continue
        dict set touched [$net getName] 1
        if {![$iterm isOutputSignal]} continue
        if {[llength [$net getBTerms]] > 0} {
            error "[$inst getName] drives a port and is not dead"
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [[$load getInst] getName] ni $removed_names} {
                error "[$inst getName] drives [[$load getInst] getName], which stays"
            }
        }
    }
}
foreach inst $removed {
    puts $log "removed [$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
}

# PLACEMENT
# Each new cell starts at the mean of the drivers of its inputs and the loads
# of its outputs, as far as they are placed, which is repeated a few times so
# that cells between new cells settle between them. The released cells are
# locked while the new ones are legalized into the free sites.
set located {}
for {set round 0} {$round < 8} {incr round} {
    set targets {}
    foreach inst $new_cells {
        set points {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm isSpecial]} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst || [$iterm isOutputSignal] != [$other isInputSignal]} continue
                if {$other_inst ni $new_cells || [dict exists $located $other_inst]} {
                    lappend points [center $other_inst]
                }
            }
            foreach bterm [$net getBTerms] {
                set box [[lindex [$bterm getBPins] 0] getBBox]
                lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
        if {[llength $points] == 0} continue
        set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
        lappend targets $inst $x $y
    }
    foreach {inst x y} $targets {
        set master [$inst getMaster]
        $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
        dict set located $inst 1
    }
}
foreach inst $new_cells {
    if {![dict exists $located $inst]} {
        error "[$inst getName] connects to no placed cell"
    }
    $inst setPlacementStatus PLACED
}

set held {}
foreach inst [$block getInsts] {
    if {$inst in $new_cells} continue
    lappend held $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach {inst status} $held {
    $inst setPlacementStatus $status
}
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    puts $log [format "placed %-40s %-24s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# CLOCK
# A new register takes its clock from the nearest leaf buffer of the pclk
# tree, found by walking the tree's buffers from the port.
set pclk_leaves {}
set pending [list [[$block findBTerm pclk] getNet]]
while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match CLKBUF* $master]} {
            lappend pending [[$inst findITerm Y] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* $master]} {
            set driver [[$net getFirstOutput] getInst]
            dict set pclk_leaves $driver $net
        }
    }
}
if {[dict size $pclk_leaves] == 0} {
    error "no buffer of the pclk tree drives registers"
}
foreach flop $new_flops {
    set best ""
    dict for {buffer net} $pclk_leaves {
        set gap [distance [center $buffer] [center $flop]]
        if {$best eq "" || $gap < $best_gap} {
            set best $buffer
            set best_gap $gap
        }
    }
    set net [dict get $pclk_leaves $best]
    attach [$flop findITerm CLK] $net
    puts $log [format "clock of %s from %s (%s), %.1f um away" [$flop getName] [$best getName] [$net getName] \
        [expr {$best_gap / double($dbu)}]]
}

# SCAN
# Each new register takes the scan enable net of the nearest scan flop and
# goes into the pclk chain where it adds the least wire: it takes the scan
# input net of a chain flop, whose scan input then moves to its output.
set chain_flops {}
foreach inst [$block getInsts] {
    if {$inst in $new_flops || ![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock ne "NULL" && [lsearch -exact [dict values $pclk_leaves] $clock] >= 0} {
        lappend chain_flops $inst
    }
}
foreach flop $new_flops {
    set nearest ""
    foreach inst $chain_flops {
        set gap [distance [center $inst] [center $flop]]
        if {$nearest eq "" || $gap < $nearest_gap} {
            set nearest $inst
            set nearest_gap $gap
        }
    }
    set enable [[$nearest findITerm SE] getNet]
    attach [$flop findITerm SE] $enable

    set best ""
    foreach inst $chain_flops {
        set si_net [[$inst findITerm SI] getNet]
        set driver [$si_net getFirstOutput]
        if {$driver eq "NULL"} continue
        set from [center [$driver getInst]]
        set cost [expr {[distance $from [center $flop]] + [distance [center $flop] [center $inst]] \
            - [distance $from [center $inst]]}]
        if {$best eq "" || $cost < $best_cost} {
            set best $inst
            set best_cost $cost
            set best_from [[$driver getInst] getName]
        }
    }
    set si [$best findITerm SI]
    attach [$flop findITerm SI] [detach $si]
    attach $si [[$flop findITerm QN] getNet]
    lappend chain_flops $flop
    puts $log [format "chain: %s now scans from %s, and %s from it (%.1f um more wire)" [$flop getName] \
        $best_from [$best getName] [expr {$best_cost / double($dbu)}]]
    puts $log "scan enable of [$flop getName] from [$enable getName], as [$nearest getName]"
}

# CHECKS
# Every net of the change has one driver and some load, and no released
# cell has moved or changed its master.
dict for {name -} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set drivers [llength [lsearch -all -inline [lmap iterm [$net getITerms] {$iterm isOutputSignal}] 1]]
    set loads [llength [lsearch -all -inline [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {incr drivers} else {incr loads}
    }
    if {$drivers == 0 && $loads == 0} {
        odb::dbNet_destroy $net
        dict unset touched $name
        continue
    }
    if {$drivers != 1 || $loads == 0} {
        error "net $name has $drivers drivers and $loads loads after the edit"
    }
}
set moved 0
set resized 0
dict for {name record} $released {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    lassign $record master x y orient
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
    }
    if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
        incr moved
        puts $log "moved $name"
    }
}
puts $log "new cells [llength $new_cells], removed [llength $removed], released cells moved $moved, resized $resized"
if {$moved > 0 || $resized > 0} {
    error "$moved released cells moved and $resized resized"
}

# SCAN CHAIN REPORT
# The chains are traced from their scan inputs through buffers and the scan
# inputs of the flops to their scan outputs, in the format of the top's own
# report.
set report [open $build/reports/scan_chains.txt w]
foreach index {8 9 10 11} {
    set positions {}
    set net [[$block findBTerm scan_in\[$index\]] getNet]
    set length 0
    set clock ""
    set visited {}
    while {1} {
        set stops {}
        set pending [list $net]
        while {[llength $pending] > 0} {
            set pending [lassign $pending each]
            foreach bterm [$each getBTerms] {
                if {[$bterm getName] eq "scan_out\[$index\]"} {
                    lappend stops port
                }
            }
            foreach iterm [$each getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                    lappend stops $inst
                } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                    lappend pending [[$inst findITerm Y] getNet]
                }
            }
        }
        if {[llength $stops] != 1} {
            error "chain $index: [llength $stops] scan inputs or outputs follow [expr {$length ? "flop $length" : "the scan input"}]"
        }
        set stop [lindex $stops 0]
        if {$stop eq "port"} break
        if {[dict exists $visited $stop]} {
            error "chain $index comes back to [$stop getName]"
        }
        dict set visited $stop 1
        incr length
        if {$stop in $new_flops} {
            lappend positions [$stop getName] $length
        }
        if {$clock eq ""} {
            set clock [expr {[lsearch -exact [dict values $pclk_leaves] [[$stop findITerm CLK] getNet]] >= 0 ? "pclk" : "clk"}]
        }
        set net [[$stop findITerm QN] getNet]
    }
    puts $report "scan_in\[$index\] $clock $length"
    foreach {name position} $positions {
        puts $log "chain position: $name is flop $position of $length from scan_in\[$index\]"
    }
}
close $report

# ROUTING
# Nets whose pins changed lose their wires and are routed again, globally
# and then in detail. All other wiring stays.
set rerouted 0
dict for {name -} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts $log "rerouted $name"
    incr rerouted
}
puts $log "nets rerouted $rerouted"
close $log
global_route -end_incremental -congestion_report_file $build/reports/patch_congestion.rpt
detailed_route -output_drc $build/reports/patch_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_end_iter 64 -verbose 1
write_db $build/route.odb

# REPORTS
# Written after the database, since extraction drops the router's patches.
source flow/common/summary.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
read_spef $build/route.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
stage_summary $build/reports/route_summary.txt {ss ff}
foreach corner {ss ff} {
    report_checks -path_delay max -corner $corner -group_path_count 5 -digits 1 > $build/reports/route_setup_$corner.txt
    report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1 > $build/reports/route_hold_$corner.txt
}
drt::check_drc -output_file $build/reports/route_drc.rpt
set category [$block findMarkerCategory DRC]
if {$category eq "NULL"} {
    error "the router's check left no DRC markers"
}
set router_markers [$category getMarkerCount]
source tools/layout_hooks.tcl
set wiring_faults [eco_wiring_faults]
set summary [open $build/reports/route_summary.txt a]
puts $summary "router DRC markers $router_markers"
puts $summary "wiring faults $wiring_faults"
close $summary
if {$router_markers > 0 || $wiring_faults > 0} {
    error "$router_markers router DRC markers and $wiring_faults wiring faults after the patch"
}
