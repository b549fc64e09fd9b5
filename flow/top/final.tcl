# =============================================================================
# final.tcl : top hold on extracted wires, fill and final timing
# =============================================================================

set flow     $::env(FLOW_DIR)
set results  $::env(FLOW_RESULTS)
set reports  $::env(FLOW_REPORTS)
source $flow/top/settings.tcl
source $flow/common/views.tcl

read_db $results/5_route.odb
set ::clock_tree_built 1
read_modes $::env(FLOW_SDC)
source $flow/common/layout_setup.tcl

# -----------------------------------------------------------------------------
# Timing on extracted wires
# -----------------------------------------------------------------------------
# The repairs on global routes keep little in hand, so an end can miss setup
# or fall below the hold margin by a few picoseconds once the wires are
# extracted. Such ends are mended on the routed wires, and only the nets that
# change are routed again.
# A full repair of limits here rerouted too much to close over the queue.
read_spef $results/5_route.spef
set setup_missed [expr {[worst_slack -max] < 0}]
set hold_missed  [expr {[worst_slack -min] < $eco_hold_margin}]
if {$setup_missed || $hold_missed} {
    # The decoupling cells and fillers make way for the repair and fill the
    # gaps again before the changed nets are routed.
    remove_fillers
    global_route -start_incremental

    # Sizing alone for setup, so that the routes change only at resized cells.
    if {$setup_missed} {
        repair_timing -setup -setup_margin $eco_setup_margin -sequence size
    }
    repair_timing -hold -hold_margin $eco_hold_margin
    detailed_placement
    filler_placement [concat $decap_masters $filler_masters]
    global_connect
    global_route -end_incremental
    detailed_route -output_drc $reports/6_eco_drc.rpt -droute_end_iter $route_iterations \
        -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top -verbose 1
}

source $flow/common/finish.tcl
