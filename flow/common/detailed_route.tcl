# =============================================================================
# detailed_route.tcl : guides, detailed routes and their reports
# =============================================================================
# Sourced by each level's route stage once its settings and modes are read.

# -----------------------------------------------------------------------------
# Decoupling cells and fill
# -----------------------------------------------------------------------------
# Decoupling cells take every gap wide enough, in the neighbours' threshold
# flavour, and fillers the odd sites left. Both go in ahead of the detailed
# routes, so that the router sees the decoupling cells' M1 shapes.
filler_placement [concat $decap_masters $filler_masters]
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Guides
# -----------------------------------------------------------------------------
# Without -allow_congestion the routes stop here on any overflow.
set_global_routing_layer_adjustment $signal_layer_bottom-$signal_layer_top $route_adjustment
global_route

# -----------------------------------------------------------------------------
# Detailed routes
# -----------------------------------------------------------------------------
detailed_route -output_drc $reports/5_route_drc.rpt -droute_end_iter $route_iterations \
    -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top -verbose 1
check_antennas -report_file $reports/5_route_antenna.rpt

# -----------------------------------------------------------------------------
# Reports and results
# -----------------------------------------------------------------------------
write_db  $results/5_route.odb
write_def $results/5_route.def

source $flow/common/report_timing.tcl
report_extracted $results $reports 5_route
