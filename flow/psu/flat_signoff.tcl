set platform $::env(FLOW_HOME)/platforms/asap7
set design $::env(DESIGN)
set mode $::env(MODE)
set corner $::env(CORNER)
foreach name {NETLIST TILE_NETLIST SPEF TILE_SPEF SDC SIGNOFF_TABLE} {
    if {![file isfile $::env($name)]} {
        error "$::env($name) is missing"
    }
}

# LIBRARIES
foreach vt {RVT LVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# NETLISTS AND PARASITICS
# Both levels carry sign-off's own extraction. Every tile instance reads the
# tile's file under its own path.
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(NETLIST)
link_design $design
read_spef $::env(SPEF)
set tiles [get_cells -filter "ref_name == psu_tile" *]
if {[llength $tiles] == 0} {
    error "$design has no psu_tile instance"
}
foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}

# A driver without parasitics would be timed as if it had no wire. Only
# drivers whose net reaches no input are allowed, such as the unused carry
# outputs of adders and the APB write data bits that no register takes.
set dangling 0
set kind ""
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found 0 *" $name]} {
        continue
    }
    if {[string match "Found *" $name]} {
        set kind $name
        continue
    }
    if {![string match "Found * unannotated drivers." $kind] || [string match "*partially*" $kind]} {
        error "parasitics: $name under '$kind'"
    }
    if {[get_pins -quiet $name] ne ""} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        error "parasitics: cannot find the unannotated driver $name"
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        error "parasitics: no extraction for the net of $name"
    }
    incr dangling
}

# CONSTRAINTS
# The port budgets count from the reference pin that sign-off chose for each
# clock in this mode and corner, so that a port's slack here differs from
# sign-off's only by what the tiles contribute. Read flat, the helper would
# average the tiles' registers as well, and many of the top's own registers
# lie within a fraction of a ps of the mean, so its pick is not sign-off's.
set references {}
set table [open $::env(SIGNOFF_TABLE)]
while {[gets $table line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "reference"} {
        dict set references [lindex $fields 1] [lindex $fields 2]
    }
}
close $table
foreach clock {clk pclk} {
    if {![dict exists $references $clock]} {
        error "$::env(SIGNOFF_TABLE) names no reference pin for $clock"
    }
    if {[get_pins -quiet [dict get $references $clock]] eq ""} {
        error "no pin [dict get $references $clock] for the reference of $clock"
    }
}

proc signoff_reference {command code result operation} {
    if {[file tail [lindex $command end]] ne "sdc.tcl"} {
        return
    }
    set chooser [uplevel 1 {namespace which at_mean_arrival}]
    if {$chooser eq ""} {
        error "the constraints sourced [lindex $command end] but no at_mean_arrival came with it"
    }
    proc $chooser {clock} {
        list -clock $clock -reference_pin [get_pins [dict get $::references $clock]]
    }
}

trace add execution source leave signoff_reference
read_sdc $::env(SDC)
trace remove execution source leave signoff_reference

# ANALYSIS
# As in sign-off: propagated clocks, on-chip variation with the derates of
# the constraints, and the recovery, removal and clock gating checks.
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# HOLD REPORT
# One line for every hold endpoint with its worst path, and one for every
# input pin of every tile with the worst hold slack of the paths through the
# cells behind it, the flat counterpart of the check that the tile's view
# puts on that pin. On scan_en_in, which runs through the tile, that also
# counts the paths that leave the tile again. The table is written last and
# under a temporary name, so that a session that stops leaves none behind.
set report $::env(REPORT)
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > [file rootname $report].rpt

set out [open $report.partial w]
puts $out [format "# flat hold of %s in %s at %s, %d tiles read flat" $design $mode $corner [llength $tiles]]
puts $out "parasitics\t$::env(SPEF)\t$::env(TILE_SPEF)"
puts $out "unannotated\t$dangling"
dict for {clock pin} $references {
    set clock_pin [get_pins $pin]
    puts $out [format "reference\t%s\t%s\t%.3f\t%.3f" $clock $pin [get_property $clock_pin arrival_min_rise] \
        [get_property $clock_pin arrival_max_rise]]
}

set endpoints 0
foreach path [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1] {
    puts $out [format "slack\t%.3f\t%s\t%s" [get_property $path slack] \
        [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
    incr endpoints
}

set tile_pins 0
foreach tile $tiles {
    set prefix [get_full_name $tile]
    foreach pin [get_pins -of_objects $tile -filter "direction == input"] {
        set inner [get_nets -quiet $prefix/[get_property $pin name]]
        set worst ""
        if {$inner ne ""} {
            foreach load [get_pins -quiet -of_objects $inner -filter "direction == input"] {
                set slack [get_property $load slack_min]
                if {[string is double -strict $slack] && $slack < 1e9 && ($worst eq "" || $slack < $worst)} {
                    set worst $slack
                    set worst_load [get_full_name $load]
                }
            }
        }
        if {$worst eq ""} {
            puts $out "pin\tnone\t[get_full_name $pin]\t"
        } else {
            puts $out [format "pin\t%.3f\t%s\t%s" $worst [get_full_name $pin] $worst_load]
        }
        incr tile_pins
    }
}
puts $out [format "worst\t%.3f" [worst_slack -min]]
puts $out "end\t$endpoints\t$tile_pins"
close $out
file rename -force $report.partial $report
