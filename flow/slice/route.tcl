# =============================================================================
# route.tcl : slice detailed routes
# =============================================================================

set flow     $::env(FLOW_DIR)
set results  $::env(FLOW_RESULTS)
set reports  $::env(FLOW_REPORTS)
source $flow/slice/settings.tcl
source $flow/common/views.tcl

read_db $results/5_1_grt.odb
set ::clock_tree_built 1
read_modes $::env(FLOW_SDC)
source $flow/common/layout_setup.tcl

source $flow/common/detailed_route.tcl
