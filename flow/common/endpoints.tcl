set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set output $::env(ENDPOINTS)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

# DESIGN
# Corners, database and parasitics as in the flow's own last report, with a
# sign-off mode's constraints in the flow's order. The SDC then picks its
# port budget reference from unextracted clock arrivals at both corners.
source flow/$level/corners.tcl
read_db $build/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
foreach clock [all_clocks] {
    if {![$clock is_virtual] && ![$clock is_propagated]} {
        set_propagated_clock $clock
    }
}
read_spef $build/$stage.spef

# REFERENCE PINS
# The constraints as applied, kept beside the table for their reference pins.
set applied [file rootname $output].sdc
write_sdc $applied
set table [open $output w]
puts $table "# endpoint\tcorner\tcheck\tslack_ps\tstartpoint"
set name {(?:\{([^\}]+)\}|([^\s\]]+))}
set references {}
set stream [open $applied]
foreach line [split [read $stream] \n] {
    if {[regexp -- "-clock \\\[get_clocks $name\\\].*-reference_pin \\\[get_pins $name\\\]" $line -> \
             clock plain_clock pin plain_pin]} {
        dict set references $clock$plain_clock $pin$plain_pin
    }
}
close $stream
dict for {clock pin} $references {
    puts $table "# reference\t$clock\t$pin"
}

# ENDPOINTS
# The worst path to each endpoint, at each corner. An endpoint in more than
# one path group keeps its worst slack.
foreach corner {ss ff} {
    foreach {delay check} {max setup min hold} {
        set worst [dict create]
        foreach path_end [find_timing_paths -path_delay $delay -scenes $corner \
                              -group_path_count 1000000 -endpoint_path_count 1] {
            set endpoint [get_full_name [$path_end pin]]
            set slack [expr {[$path_end slack] * 1e12}]
            if {![dict exists $worst $endpoint] || $slack < [lindex [dict get $worst $endpoint] 0]} {
                dict set worst $endpoint [list $slack [get_full_name [[[$path_end path] start_path] pin]]]
            }
        }
        dict for {endpoint found} $worst {
            lassign $found slack startpoint
            puts $table [format "%s\t%s\t%s\t%.2f\t%s" $endpoint $corner $check $slack $startpoint]
        }
        set timed($corner,$check) $worst
    }
}
close $table

# ENDPOINT COUNT
# Every endpoint of the timer must be in the table, or have no timed path.
# Unloaded outputs, such as a full adder's spare carry, are of the latter.
foreach key [array names timed] {
    lassign [split $key ,] corner check
    set unconstrained 0
    foreach pin [sta::endpoints] {
        if {[dict exists $timed($key) [get_full_name $pin]]} continue
        set delay [expr {$check eq "setup" ? "max" : "min"}]
        if {[llength [find_timing_paths -to $pin -path_delay $delay -scenes $corner]]} {
            error "endpoint [get_full_name $pin] has a $check path at $corner but is not in the table"
        }
        incr unconstrained
    }
    puts [format "%s %s: %d endpoints, %d without a timed path, %d in the timer" $corner $check \
        [dict size $timed($key)] $unconstrained [sta::endpoint_count]]
    if {[dict size $timed($key)] + $unconstrained != [sta::endpoint_count]} {
        error "endpoint count at $corner $check does not add up"
    }
}
