# =============================================================================
# global_place.tcl : slice global placement and scan chains
# =============================================================================

set flow     $::env(FLOW_DIR)
set results  $::env(FLOW_RESULTS)
set reports  $::env(FLOW_REPORTS)
source $flow/slice/settings.tcl
source $flow/common/views.tcl

read_db $results/2_floorplan.odb
read_sdc $::env(FLOW_SDC)
source $flow/common/layout_setup.tcl

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------
global_placement -timing_driven -density $place_density -random_seed 1

# -----------------------------------------------------------------------------
# Scan chains by location, then port buffers, scan ports included
# -----------------------------------------------------------------------------
source $flow/common/scan_stitch.tcl
buffer_ports -inputs -outputs

# Timing-driven placement rebuffers nets by itself, and once moved a port's
# loads past its buffer (ring_rst_n), so the port nets are held as buffered.
set clock_ports {clk ring_clk scan_clk}
foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_full_name $port] ni $clock_ports} {
        set_dont_touch [get_nets -of_objects $port]
    }
}
global_placement -incremental -timing_driven -density $place_density -random_seed 1
estimate_parasitics -placement

source $flow/common/report_timing.tcl
report_timing_summary $reports/3_1_global

write_db  $results/3_1_global.odb
write_def $results/3_1_global.def
write_verilog $results/3_1_global.v
