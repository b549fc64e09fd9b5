# =============================================================================
# finish.tcl : fill, results, extraction and final timing
# =============================================================================
# Sourced by each level's final stage on its routed database.

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
# Decoupling cells and fillers went in ahead of the detailed routes.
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
