# The level's script sets level, signal_layers, clock_layers, setup_margin,
# hold_margin and classes, then sources this one.
set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

source flow/$level/corners.tcl
read_db $build/route.odb
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set rules $platform/rcx_patterns.rules
set block [ord::get_db_block]
source flow/common/summary.tcl

proc cell_masters {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [[$inst getMaster] getName]
    }
    return $cells
}

# Clock pins of the registers that capture from the given input ports, or of
# the instances of the given masters.
proc class_clock_pins {kind pattern} {
    set cells {}
    if {$kind eq "ports"} {
        foreach pin [get_fanout -from [get_ports $pattern] -endpoints_only] {
            lappend cells {*}[get_cells -quiet -of_objects $pin]
        }
    } else {
        set cells [get_cells -quiet -filter "ref_name == $pattern" *]
    }
    set pins {}
    foreach cell [lsort -unique $cells] {
        lappend pins {*}[get_pins -quiet -of_objects $cell -filter "is_clock"]
    }
    if {[llength $pins] == 0} {
        error "class $kind $pattern has no clock pins"
    }
    return [lsort -unique $pins]
}

# TIMING BEFORE
# The constraints are read after the parasitics, so that the reference pin of
# the port budgets is chosen on the extracted clock tree, as in sign-off.
extract_parasitics -ext_model_file $rules
write_spef $build/eco_before.spef
read_spef $build/eco_before.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
stage_summary $build/reports/eco_before_summary.txt {ss ff}
foreach check {max min} {
    report_checks -path_delay $check -group_path_count 20 -format end -digits 1 \
        > $build/reports/eco_before_$check.txt
}
set before [cell_masters]

# CLASS MARGINS
# A class of paths that sign-off reads worse than the flow's extraction by
# more than the common margin gets the difference as clock uncertainty at its
# capture pins, in this session only.
set sdc_text [read [set channel [open $::env(FLOW_SDC)]]]
close $channel
foreach check {setup hold} {
    if {![regexp "set_clock_uncertainty -$check (\\S+)" $sdc_text -> base_$check]} {
        error "no $check uncertainty in $::env(FLOW_SDC)"
    }
}
set class_pins {}
set class_report [open $build/reports/eco_classes.txt w]
foreach class $classes {
    lassign $class name kind pattern hold_extra setup_extra
    set pins [class_clock_pins $kind $pattern]
    set_clock_uncertainty -hold [expr {$base_hold + $hold_extra}] $pins
    set_clock_uncertainty -setup [expr {$base_setup + $setup_extra}] $pins
    lappend class_pins {*}$pins
    puts $class_report [format "%-8s %5d clock pins, margins on top of the common ones: hold %.1f ps, setup %.1f ps" \
        $name [llength $pins] $hold_extra $setup_extra]
}
puts $class_report [format "common margins: hold %.1f ps, setup %.1f ps" $hold_margin $setup_margin]
close $class_report

# CLEAR PATHS
# A level's paths from reset pins through clear arcs to ports, timed in every
# stage from global placement on, are reported before and after the repair.
set clear_script flow/$level/clear_paths.tcl
if {[file exists $clear_script]} {
    source $clear_script
    report_checks -from [get_ports $clear_from] -to [get_ports $clear_to] -group_path_count 10 \
        -fields {slew cap fanout} -digits 1 > $build/reports/eco_clear_before.txt
}

# REPAIR
# Setup by cell sizes and threshold swaps, hold by hold cells, so the
# function stays and the equivalence check reads the new netlist as before.
# No net moves to other layers and slew repair adds no buffers. The router's
# repair of a routed database is a hook of the tool notes.
source tools/layout_hooks.tcl
eco_repair $setup_margin $hold_margin $rules

# CHANGES
set after [cell_masters]
set changes [open $build/reports/eco_changes.txt w]
set added 0
set resized 0
set removed 0
dict for {name master} $after {
    if {![dict exists $before $name]} {
        puts $changes "added $name $master"
        incr added
    } elseif {[dict get $before $name] ne $master} {
        puts $changes "resized $name [dict get $before $name] $master"
        incr resized
    }
}
dict for {name master} $before {
    if {![dict exists $after $name]} {
        puts $changes "removed $name $master"
        incr removed
    }
}
close $changes
puts "ECO: $added cells added, $resized resized, $removed removed"

write_db $build/eco.odb

# TIMING AFTER
# With the class uncertainties taken off, the summary reads the flow's own
# constraints, as every other stage does.
if {[llength $class_pins] > 0} {
    unset_clock_uncertainty -setup -hold $class_pins
}
extract_parasitics -ext_model_file $rules
write_spef $build/eco.spef
read_spef $build/eco.spef
stage_summary $build/reports/eco_summary.txt {ss ff}
drt::check_drc -output_file $build/reports/eco_drc.rpt
set category [$block findMarkerCategory DRC]
if {$category eq "NULL"} {
    error "the router's check left no DRC markers"
}
set router_markers [$category getMarkerCount]
set wiring_faults [eco_wiring_faults]
set summary [open $build/reports/eco_summary.txt a]
puts $summary "router DRC markers $router_markers"
puts $summary "wiring faults $wiring_faults"
puts $summary "ECO $added cells added, $resized resized, $removed removed"
close $summary
foreach check {max min} {
    report_checks -path_delay $check -group_path_count 20 -format end -digits 1 > $build/reports/eco_$check.txt
}
if {[file exists $clear_script]} {
    report_checks -from [get_ports $clear_from] -to [get_ports $clear_to] -group_path_count 10 \
        -fields {slew cap fanout} -digits 1 > $build/reports/eco_clear.txt
}
if {$router_markers > 0 || $wiring_faults > 0} {
    error "$router_markers router DRC markers and $wiring_faults wiring faults after the ECO"
}
