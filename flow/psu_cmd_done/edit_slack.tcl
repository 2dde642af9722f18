set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

# The worst setup and hold slack through each net the edit changed, at SS and
# FF, in the layout given by DB and SPEF. Run on the released top and on the
# ECO top, it gives the slack change on every tapped net.
source flow/psu/corners.tcl
read_db $::env(DB)
source $platform/setRC.tcl
foreach corner {ss ff} {
    read_spef -corner $corner $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

set output [open $::env(OUTPUT) w]
puts $output "net\tsetup_ss\thold_ss\tsetup_ff\thold_ff"
set channel [open $::env(NETS)]
foreach name [split [string trim [read $channel]] \n] {
    set net [get_nets -quiet $name]
    set row [list $name]
    foreach corner {ss ff} {
        foreach delay {max min} {
            if {$net eq ""} {
                lappend row -
                continue
            }
            set ends [find_timing_paths -through $net -path_delay $delay -corner $corner -group_path_count 1]
            if {[llength $ends] == 0} {
                lappend row untimed
            } else {
                lappend row [format %.1f [expr {[get_property [lindex $ends 0] slack] * 1.0}]]
            }
        }
    }
    puts $output [join $row \t]
}
close $channel
close $output
