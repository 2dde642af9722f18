set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

read_db $build/pdn.odb
source flow/psu_tile/libraries.tcl
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M5 -clock M2-M5

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density uniform

# SCAN CHAINS
# Stitched by location once the flops have places, and before repair, so that
# the chains and the scan enable are buffered with the rest.
source flow/common/scan_stitch.tcl
set block [ord::get_db_block]
set scan_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
        lappend scan_flops $inst
    }
}
set scan_inputs [lsort -dictionary [lmap port [get_ports scan_in*] {get_name $port}]]
set scan_outputs [lmap port $scan_inputs {string map {scan_in scan_out} $port}]
set lengths [scan_stitch $scan_inputs $scan_outputs $scan_flops]
set report [open $build/reports/scan_chains.txt w]
foreach port $scan_inputs length $lengths {
    puts $report "$port $length"
}
close $report

write_db $build/global_place.odb
