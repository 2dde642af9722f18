proc scan_remove_dead_logic {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        $inst setDoNotTouch 0
        lappend drivers $inst
    }
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        set loaded 0
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || [$iterm isSpecial]} continue
            if {[$iterm isOutputSignal]} {
                set loaded 1
            } elseif {[$iterm isInputSignal]} {
                lappend inputs $other
            }
        }
        if {$loaded} continue
        odb::dbInst_destroy $inst
        foreach other [lsort -unique $inputs] {
            scan_remove_dead_logic $other
        }
    }
}

proc scan_nearest {insts bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set best ""
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

# Chains are balanced bands of flops by height, the lowest band going to the
# lowest scan input, each walked from west to east. Old drivers of the scan
# outputs and SI pins are removed once they drive nothing. The scan outputs
# get their buffers with the other ports.
proc scan_stitch {in_ports out_ports flops} {
    set block [ord::get_db_block]
    set chains [llength $in_ports]
    if {$chains != [llength $out_ports]} {
        error "scan_stitch: [llength $in_ports] scan inputs against [llength $out_ports] outputs"
    }

    # PORTS BY HEIGHT
    set ranked {}
    foreach in $in_ports out $out_ports {
        set in_bterm [$block findBTerm $in]
        set out_bterm [$block findBTerm $out]
        set box [[lindex [$in_bterm getBPins] 0] getBBox]
        lappend ranked [list [$box yMin] $in_bterm $out_bterm]
    }
    set ranked [lsort -integer -index 0 $ranked]

    # BANDS
    set by_height [lsort -integer -index 2 [lmap inst $flops {list $inst {*}[$inst getLocation]}]]
    set count [llength $by_height]
    set chain_flops {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $count / $chains}]
        set last [expr {($chain + 1) * $count / $chains - 1}]
        set band [lsort -integer -index 1 [lrange $by_height $first $last]]

        # Columns of the square root of the band's count, alternating direction
        set column_size [expr {max(4, int(sqrt([llength $band])))}]
        set order {}
        set up 1
        for {set start 0} {$start < [llength $band]} {incr start $column_size} {
            set column [lsort -integer -index 2 [lrange $band $start [expr {$start + $column_size - 1}]]]
            if {!$up} {
                set column [lreverse $column]
            }
            lappend order {*}[lmap entry $column {lindex $entry 0}]
            set up [expr {!$up}]
        }
        lappend chain_flops $order
    }

    # The first and last flops of each chain are those of its end columns
    # nearest to its ports.
    set ends {}
    foreach entry $ranked order $chain_flops {
        lassign $entry - in_bterm out_bterm
        set size [expr {min($column_size, [llength $order])}]
        set head [scan_nearest [lrange $order 0 $size-1] $in_bterm]
        set order [linsert [lsearch -all -inline -not -exact $order $head] 0 $head]
        set tail [scan_nearest [lrange $order end-[expr {$size - 1}] end] $out_bterm]
        set order [concat [lsearch -all -inline -not -exact $order $tail] [list $tail]]
        lappend ends $order
    }
    set chain_flops $ends

    # STITCH
    set old_nets {}
    set lengths {}
    foreach entry $ranked order $chain_flops {
        lassign $entry - in_bterm out_bterm
        set previous [$in_bterm getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$in_bterm getName]_chain]
            $in_bterm connect $previous
        }
        foreach inst $order {
            set si [$inst findITerm SI]
            set old [$si getNet]
            if {$old ne "NULL"} {
                lappend old_nets $old
                $old setDoNotTouch 0
                $si disconnect
            }
            $si connect $previous
            set qn [$inst findITerm QN]
            set previous [$qn getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block [$inst getName]_scan_out]
                $qn connect $previous
            }
        }

        # The port moves onto the last flop's output net, and its old driver
        # is left to the clean up.
        set out_net [$out_bterm getNet]
        $out_bterm disconnect
        $out_bterm connect $previous
        lappend old_nets $out_net
        lappend lengths [llength $order]
    }

    # CLEAN UP
    foreach net [lsort -unique $old_nets] {
        scan_remove_dead_logic $net
    }
    return $lengths
}
