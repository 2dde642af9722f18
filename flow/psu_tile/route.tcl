set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

source flow/psu_tile/corners.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M5 -clock M4-M5

# GLOBAL ROUTE
# M2 keeps the largest reserve, because it carries the rails and the access to
# nearly every M1 pin. M3 and M4 are blocked under the M5 straps by the rail
# via stacks, which the router already counts, and M4's long runs to the edge
# pins need little room for access. M5 holds the straps and the trunks of the
# tree. With the platform's flat 0.25, M4 ran at 64% against 26% on M5, and a
# vertical edge on the clock trunk beside a strap stayed over capacity until
# M3 and M5 kept less.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.05
global_route -congestion_iterations 100 -congestion_report_file $build/reports/route_congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/route_congestion_repair.rpt
check_placement

source flow/common/summary.tcl
estimate_parasitics -global_routing
stage_summary $build/reports/route_global_summary.txt {ss ff}

# DETAILED ROUTE
detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M5 \
    -droute_end_iter 64 -verbose 1

# ANTENNAS
check_antennas -report_file $build/reports/route_antenna.txt

# Written ahead of extraction, which drops the router's patches.
write_db $build/route.odb

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
read_spef $build/route.spef
stage_summary $build/reports/route_summary.txt {ss ff}
foreach corner {ss ff} {
    report_checks -path_delay max -corner $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 \
        > $build/reports/route_setup_$corner.txt
    report_checks -path_delay min -corner $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 \
        > $build/reports/route_hold_$corner.txt
}
