# =============================================================================
# abstract.tcl : slice LEF and Liberty view of one corner
# =============================================================================
# One corner a session: with both loaded, the fast view would get the slow
# clock to output. The constraints are read without port drivers, which the
# model would otherwise count into every arc.

set flow     $::env(FLOW_DIR)
set results  $::env(FLOW_RESULTS)
set corner   $::env(FLOW_CORNER)
set views    $results/abstract
source $flow/slice/settings.tcl
source $flow/common/views.tcl

read_db $results/6_final.odb
set ::port_drivers 0
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# -----------------------------------------------------------------------------
# Shift clock beside the core and ring clocks
# -----------------------------------------------------------------------------
# The top times its shift mode through this same view, so scan_clk is made
# live too, with the period that the constraints give it, and every port
# gets arcs to each clock that reaches its registers.
unset_case_analysis [get_ports {scan_en scan_clk}]
create_clock -name scan_clk -period $::shift_period [get_ports scan_clk]
set_propagated_clock [all_clocks]

read_spef $results/6_final.spef

# The model must not carry the source latency of the clocks.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name bgs_slice_$corner $views/bgs_slice_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/bgs_slice.lef
}
