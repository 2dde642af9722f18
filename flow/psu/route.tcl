set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

source flow/psu/corners.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source flow/psu/clear_paths.tcl
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7
set block [ord::get_db_block]

# GLOBAL ROUTE
global_route -congestion_iterations 100 -congestion_report_file $build/reports/route_congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
# As after the clock tree: hold with SLVT buffers and a 5 ps margin, for the
# window on the texel inputs. A setup margin of 10 ps here moved a sixth of
# the cells to SLVT (30% in all, against the 32% allowed), and 5 ps left
# them at 21% with the same slack.
estimate_parasitics -global_routing
global_route -start_incremental
source tools/layout_hooks.tcl
close_reachable_ends
repair_design
repair_timing -setup -setup_margin 5
set_dont_use {*_ASAP7_75t_R *_ASAP7_75t_L}
repair_timing -hold -hold_margin 5
unset_dont_use {*_ASAP7_75t_R *_ASAP7_75t_L}
set_dont_use $cell_bar
repair_setup_few_cells

source flow/psu/fences.tcl
fence_hold_buffers
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/route_congestion_repair.rpt
check_placement -verbose

source flow/common/summary.tcl
estimate_parasitics -global_routing
stage_summary $build/reports/route_global_summary.txt {ss ff}
report_checks -path_delay max -corner ss -slack_max 0 -group_path_count 1000 -format end -digits 1 \
    > $build/reports/route_global_failing.txt

# DETAILED ROUTE
detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_end_iter 64 -verbose 1

# Written ahead of extraction, which drops the router's patches.
write_db $build/route.odb

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
read_spef $build/route.spef
stage_summary $build/reports/route_summary.txt {ss ff}
report_checks -path_delay max -corner ss -slack_max 0 -group_path_count 1000 -format end -digits 1 \
    > $build/reports/route_failing.txt
foreach corner {ss ff} {
    report_checks -path_delay max -corner $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 \
        > $build/reports/route_setup_$corner.txt
    report_checks -path_delay min -corner $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 \
        > $build/reports/route_hold_$corner.txt
}
