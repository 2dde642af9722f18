set build $::env(BUILD_DIR)
set tile_build $::env(TILE_BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set mode $::env(MODE)
set corner [string tolower $::env(CORNER)]
set_thread_count $::env(THREADS)

# LIBRARIES
# One corner a session, so that every delay is that corner's own. The tiles
# are read as their routed netlist, not as their timing view.
set name [string toupper $corner]
foreach vt {RVT LVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${name}_nldm_$release.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${name}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# NETLISTS AND PARASITICS
read_verilog $tile_build/final.v
read_verilog $build/final.v
link_design psu
read_spef $build/final.spef
set tiles [get_cells -filter "ref_name == psu_tile" *]
foreach tile $tiles {
    read_spef -path [get_full_name $tile] $tile_build/final.spef
}

# CONSTRAINTS
# Port budgets count from the register nearest the mean clock arrival. Read
# flat, the helper would take that mean over the tiles' registers as well,
# while sign-off reads the tiles as macros and averages the top's own alone.
# A run-time copy of the SDC therefore wraps the helper's sink list, right
# after sourcing it, so that it drops every register inside a tile, and
# records the reference pin chosen for each clock.
proc top_registers_only {} {
    if {[info commands ::clock_arrival::sinks] eq ""} {
        error "the clock arrival helper has no ::clock_arrival::sinks to wrap"
    }
    rename ::clock_arrival::sinks ::clock_arrival::all_sinks
    proc ::clock_arrival::sinks {clock} {
        set tiles {}
        foreach tile [get_cells -filter "ref_name == psu_tile" *] {
            dict set tiles [get_full_name $tile] 1
        }
        set found {}
        dict for {corner pins} [::clock_arrival::all_sinks $clock] {
            set left_out 0
            dict for {pin time} $pins {
                if {[dict exists $tiles [lindex [split [get_full_name $pin] /] 0]]} {
                    incr left_out
                } else {
                    dict set found $corner $pin $time
                }
            }
            if {![dict exists $found $corner]} {
                error "$clock reaches no register outside the tiles"
            }
            set kept [dict get $found $corner]
            set ::flat_sinks([get_name [get_clocks $clock]]) [list [dict size $kept] $left_out \
                [::clock_arrival::mean $kept]]
        }
        return $found
    }
    set chooser [uplevel 1 {namespace which at_mean_arrival}]
    rename $chooser ::clock_arrival::at_mean_arrival_flat
    proc $chooser {clock} {
        set words [::clock_arrival::at_mean_arrival_flat $clock]
        set ::flat_reference($clock) [expr {[dict exists $words -reference_pin] \
            ? [get_full_name [dict get $words -reference_pin]] : "none"}]
        return $words
    }
}

set sdc_in [open constraints/psu.$mode.sdc]
set sdc_lines [split [read $sdc_in] \n]
close $sdc_in
set helper [lsearch -exact $sdc_lines "source /opt/signoff/sdc.tcl"]
if {$helper < 0} {
    error "constraints/psu.$mode.sdc does not source /opt/signoff/sdc.tcl"
}
set sdc_file $build/reports/flat_${mode}_$corner.sdc
set sdc_out [open $sdc_file w]
puts -nonewline $sdc_out [join [linsert $sdc_lines [expr {$helper + 1}] top_registers_only] \n]
close $sdc_out

set ::clock_tree_built 1
read_sdc $sdc_file
foreach clock {clk pclk} {
    if {![info exists ::flat_reference($clock)] || ![info exists ::flat_sinks($clock)]} {
        error "no reference pin was chosen for $clock"
    }
}

# REPORTS
set prefix $build/reports/flat_${mode}_$corner
set summary [open $prefix.txt w]
puts $summary [format "%s at %s, %d tiles read flat" $mode [string toupper $corner] [llength $tiles]]
foreach clock {clk pclk} {
    lassign $::flat_sinks($clock) kept left_out mean
    puts $summary [format "reference %s %s mean %.1f ps over %d top registers, %d tile registers left out" \
        $clock $::flat_reference($clock) $mean $kept $left_out]
}
puts $summary [format "setup WNS %8.1f ps  TNS %9.1f ps" [worst_slack -max] [total_negative_slack -max]]
puts $summary [format "hold  WNS %8.1f ps  TNS %9.1f ps" [worst_slack -min] [total_negative_slack -min]]
foreach {check delay} {setup max hold min} {
    set worst [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    if {$worst eq ""} {
        error "no $check path found"
    }
    puts $summary [format "%s worst %.1f ps at %s from %s" $check [get_property $worst slack] \
        [get_full_name [get_property $worst endpoint]] [get_full_name [get_property $worst startpoint]]]
}
set arrivals [lmap tile $tiles {get_property [get_pins -of_objects $tile -filter "name == clk"] arrival_max_rise}]
puts $summary [format "tile clock pins %.1f to %.1f ps" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
close $summary
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $prefix.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $prefix.txt
report_checks -path_delay max -slack_max 0 -group_path_count 1000 -format end -digits 1 > ${prefix}_failing.txt
report_checks -path_delay min -slack_max 0 -group_path_count 1000 -format end -digits 1 >> ${prefix}_failing.txt

# ARRAY CLOCK
# Late and early rising arrival at every register clock pin of clk, inside
# the tiles and at the top, in the form that the array skew check reads.
if {$mode eq "func"} {
    set report [open $build/reports/[expr {$corner eq "ss" ? "array_clock.txt" : "array_clock_$corner.txt"}] w]
    puts $report "# flat timing of $mode at [string toupper $corner], ps"
    puts $report "clock clk"
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        if {![string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        puts $report [format "pin %s %.1f %.1f" [get_full_name $pin] \
            [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
    close $report
}
