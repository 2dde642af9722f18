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

set ::clock_tree_built 1
read_sdc constraints/psu.$mode.sdc

# REPORTS
set prefix $build/reports/flat_${mode}_$corner
set summary [open $prefix.txt w]
puts $summary [format "%s at %s, %d tiles read flat" $mode [string toupper $corner] [llength $tiles]]
puts $summary [format "setup WNS %8.1f ps  TNS %9.1f ps" [worst_slack -max] [total_negative_slack -max]]
puts $summary [format "hold  WNS %8.1f ps  TNS %9.1f ps" [worst_slack -min] [total_negative_slack -min]]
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
