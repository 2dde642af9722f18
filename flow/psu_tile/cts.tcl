set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

source flow/psu_tile/corners.tcl
read_db $build/place.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M5 -clock M4-M5

# Clock wires are estimated at M5's 19 ohm/um rather than the platform's
# 51 ohm/um, since the trunks are kept on M4 and M5.
set_wire_rc -clock -layer M5

# PORT BUFFERS
# Placement left SLVT buffers on every port. RVT twins add delay on the chain
# inputs, where hold is short, and setup repair can still speed up any port
# path that needs it.
set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^(input|output)\d+$} [$inst getName]]} continue
    set master [$inst getMaster]
    if {![regsub {_ASAP7_75t_SL$} [$master getName] {_ASAP7_75t_R} twin]} continue
    $inst swapMaster [$db findMaster $twin]
    incr swapped
}
puts "port buffers moved to RVT: $swapped"

# CLOCK TREE
# SLVT buffers take a level out of the tree and about 70 ps out of its
# latency at SS, which shrinks the OCV on the clock path that hold at the
# chain inputs has to cover.
set tree_buffers [lmap size {4 6f 8 12f 16f} {string cat BUFx $size _ASAP7_75t_SL}]
clock_tree_synthesis -max_skew 15 -buf_list $tree_buffers -root_buf BUFx16f_ASAP7_75t_SL
set_propagated_clock [all_clocks]

# SPARE FLOPS
# Held from sizing and removal once they are sinks of the tree.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_g* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
        $inst setDoNotTouch 1
    }
}

# PORT BUDGETS
# Read again with the tree in place, so that the port delays count from the
# mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# REPAIR
# Both corners are loaded, so hold is repaired at SS and FF together. The
# 10 ps of hold margin covers sign-off's own extraction and the few ps that
# flat timing of the array adds.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_clock_skew -digits 1 > $build/reports/cts_skew.txt
report_clock_latency -digits 1 >> $build/reports/cts_skew.txt
foreach corner {ss ff} {
    report_checks -path_delay max -corner $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 \
        > $build/reports/cts_setup_$corner.txt
    report_checks -path_delay min -corner $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 \
        > $build/reports/cts_hold_$corner.txt
}

source flow/common/summary.tcl
stage_summary $build/reports/cts_summary.txt {ss ff}

write_db $build/cts.odb
