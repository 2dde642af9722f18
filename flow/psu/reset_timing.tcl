set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set corner [string tolower $::env(CORNER)]
set_thread_count $::env(THREADS)

# LIBRARIES
# One corner a session, as in the flat timing.
set name [string toupper $corner]
foreach vt {RVT LVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${name}_nldm_$release.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${name}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $::env(TILE_VIEWS)/psu_tile_$corner.lib

# DESIGN AND PARASITICS
read_db $build/final.odb
read_spef $build/final.spef

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/psu.func.sdc

# The timer stops at preset and clear pins by default, so a path from a
# reset pin through its synchronizer's clear to a port is not timed at all.
set sta_preset_clear_arcs_enabled 1

# The pins' hold exception stays out of this session, or the shortest paths
# from them would not be searched.
unset_path_exceptions -hold -from [get_ports {rst_n presetn}]

# PIN TO PORT
# Each path starts at the fall of the reset pin and ends at the fall of the
# port, through the clear pin of a DFFASRHQN flop in both cones. The delay is
# taken from the pin, so the driving cell of the constraints is left out.
proc pin_to_port {from to delay} {
    set driven {}
    foreach cell [get_fanout -from [get_ports $from] -flat -only_cells] {
        dict set driven [get_full_name $cell] 1
    }
    set clears {}
    foreach cell [get_fanin -to [get_ports $to] -flat -only_cells] {
        if {[string match DFFASRHQN* [get_property $cell ref_name]] && [dict exists $driven [get_full_name $cell]]} {
            lappend clears [get_pins -of_objects $cell -filter "name == RESETN"]
        }
    }
    if {$clears eq ""} {
        return [list none "no clear pin of a DFFASRHQN flop"]
    }
    set search [list -fall_from [get_ports $from] -through $clears -fall_to [get_ports $to] \
        -path_delay $delay -unconstrained]
    set path [lindex [find_timing_paths {*}$search -group_path_count 1] 0]
    if {$path eq ""} {
        return [list none "no path through [join [lmap pin $clears {get_full_name $pin}] {, }]"]
    }
    report_checks {*}$search -fields {slew cap fanout} -digits 1 >> $::paths
    set points [get_property $path points]
    set start [get_property [lindex $points 0] arrival]
    set end [get_property [lindex $points end] arrival]
    set clear [lsearch -inline -glob [lmap point $points {get_full_name [get_property $point pin]}] */RESETN]
    return [list [format %.1f [expr {$end - $start}]] "through $clear"]
}

# REPORTS
# The path report's slack holds each path to the pin's max delay less the
# port's output budget, a bound meant for the pin's wire alone, so only the
# delays in the table are checked.
set paths $build/reports/reset_timing_${corner}_paths.txt
file mkdir $build/reports
close [open $paths w]
set table [open $build/reports/reset_timing_$corner.txt w]
puts $table "# reset pin to port delays at $name, ps"
foreach {from to} {rst_n tex_ready rst_n seed_valid presetn apb_pready} {
    lassign [pin_to_port $from $to max] longest route
    lassign [pin_to_port $from $to min] shortest
    puts $table "# $from $to $route"
    puts $table "$from $to $corner $longest $shortest"
}
close $table
