# =============================================================================
# place.tcl : top global placement and repair at SS
# =============================================================================

set flow     $::env(FLOW_DIR)
set results  $::env(FLOW_RESULTS)
set reports  $::env(FLOW_REPORTS)
source $flow/top/settings.tcl
source $flow/common/views.tcl
source $results/2_floorplan.plan.tcl

read_db $results/2_floorplan.odb
read_sdc $::env(FLOW_SDC)
source $flow/common/layout_setup.tcl
source $flow/common/report_timing.tcl

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------
# The pins follow a first placement of the logic, and the logic then follows
# the pins.
global_placement -timing_driven -density $place_density -skip_io -random_seed 1
source $flow/top/pins.tcl
global_placement -timing_driven -routability_driven -density $place_density -random_seed 1

# -----------------------------------------------------------------------------
# Scan chains by location
# -----------------------------------------------------------------------------
source $flow/common/scan_stitch.tcl

# A chain that ended on a synchronizer's first stage would carry that stage
# straight to a scan port, where it could go metastable in function.
set chain_list [open $results/scan_chains.txt]
foreach line [split [read $chain_list] "\n"] {
    if {[string match "#*" $line] || $line eq ""} continue
    if {[string match "*first_stage*" [lindex $line end]]} {
        error "place.tcl: chain [lindex $line 0] ends on the synchronizer stage [lindex $line end]"
    }
}
close $chain_list

estimate_parasitics -placement
report_timing_summary $reports/3_1_global

write_db  $results/3_1_global.odb
write_def $results/3_1_global.def

# -----------------------------------------------------------------------------
# Repair at SS
# -----------------------------------------------------------------------------
buffer_ports

# The port buffers stand at the edges, far from other logic, so the spares
# follow them.
source $flow/common/spares.tcl

repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# The long wires that timing repair buffers anew can break the slew limit.
repair_design
write_db $results/3_2_repair.odb

# -----------------------------------------------------------------------------
# Detailed placement
# -----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_timing_summary $reports/3_place

write_db  $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v

# -----------------------------------------------------------------------------
# Routability estimate
# -----------------------------------------------------------------------------
# Global routes on the placed top, kept out of the database: the congestion
# of the channel and the gap, and setup on routed wires.
global_route -allow_congestion -verbose -congestion_report_file $reports/3_place.congestion.txt
estimate_parasitics -global_routing
report_timing_summary $reports/3_place_routed
