# =============================================================================
# global_route.tcl : top global routes and repair on them
# =============================================================================

set flow     $::env(FLOW_DIR)
set results  $::env(FLOW_RESULTS)
set reports  $::env(FLOW_REPORTS)
source $flow/top/settings.tcl
source $flow/common/views.tcl

read_db $results/4_cts.odb
set ::clock_tree_built 1
read_modes $::env(FLOW_SDC)
source $flow/common/layout_setup.tcl

# -----------------------------------------------------------------------------
# Global routes
# -----------------------------------------------------------------------------
set_global_routing_layer_adjustment $signal_layer_bottom-$signal_layer_top $route_adjustment
global_route -allow_congestion -congestion_report_file $reports/5_1_grt_congestion.rpt

# -----------------------------------------------------------------------------
# Repair on the routes' parasitics
# -----------------------------------------------------------------------------
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $route_slew_margin

# Every mode holds scan_en and test_mode constant, so the repair above leaves
# their trees alone, while sign-off still limits their slew. Their case
# analysis is lifted for one more repair, with room for the routed wires.
foreach mode $::env(FLOW_MODES) {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en test_mode}]
}
repair_design -slew_margin $test_slew_margin
read_modes $::env(FLOW_SDC)
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_1_grt_congestion.rpt
estimate_parasitics -global_routing

# -----------------------------------------------------------------------------
# Reports and results
# -----------------------------------------------------------------------------
source $flow/common/report_timing.tcl
report_timing_summary $reports/5_1_grt
report_clock_trees $reports/5_1_grt

write_db $results/5_1_grt.odb
