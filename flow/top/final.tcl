# =============================================================================
# final.tcl : top fill, extraction and final timing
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
# Fill
# -----------------------------------------------------------------------------
# Fillers carry no metal but the rails, so they go in after routing.
filler_placement $filler_masters
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------
# Written ahead of extraction, which drops the router's patches.
write_db  $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v

# -----------------------------------------------------------------------------
# Extraction and final timing
# -----------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(KIT_RCX_RULES)
write_spef $results/6_final.spef
read_spef $results/6_final.spef

source $flow/common/report_timing.tcl
report_timing_summary $reports/6_final
report_clock_trees $reports/6_final
