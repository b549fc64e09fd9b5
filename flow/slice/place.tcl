# =============================================================================
# place.tcl : slice repair at SS and detailed placement
# =============================================================================

set flow     $::env(FLOW_DIR)
set results  $::env(FLOW_RESULTS)
set reports  $::env(FLOW_REPORTS)
source $flow/slice/settings.tcl
source $flow/common/views.tcl

read_db $results/3_1_global.odb
read_sdc $::env(FLOW_SDC)
source $flow/common/layout_setup.tcl

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
source $flow/common/spares.tcl

# -----------------------------------------------------------------------------
# Repair at SS
# -----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
write_db $results/3_2_repair.odb

# -----------------------------------------------------------------------------
# Detailed placement
# -----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

source $flow/common/report_timing.tcl
report_timing_summary $reports/3_place

write_db  $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v

# -----------------------------------------------------------------------------
# Routability and routed timing, estimated; nothing is saved
# -----------------------------------------------------------------------------
global_route -allow_congestion -verbose -congestion_report_file $reports/3_place_congestion.rpt
estimate_parasitics -global_routing
report_timing_summary $reports/3_place_routed
