# =============================================================================
# finish.tcl : fill, results, extraction and final timing
# =============================================================================
# Sourced by each level's final stage on its routed database.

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
source $flow/common/report_timing.tcl
report_extracted $results $reports 6_final
