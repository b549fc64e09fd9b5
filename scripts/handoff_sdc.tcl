# =============================================================================
# handoff_sdc.tcl : constraints of one mode, written out resolved
# =============================================================================
# SIGNOFF_MODE picks the mode, as in sign-off. The port budgets are taken
# from the mean clock arrival of the routed level with its parasitics.

set flow $::env(FLOW_DIR)
source $flow/common/views.tcl

read_db $::env(FLOW_RESULTS)/6_final.odb
read_spef $::env(FLOW_RESULTS)/6_final.spef

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

set clocks [llength [all_clocks]]
if {$clocks == 0} {
    error "handoff_sdc.tcl: mode $::env(SIGNOFF_MODE) defines no clock"
}
write_sdc $::env(HANDOFF_SDC)
puts "handoff_sdc: mode $::env(SIGNOFF_MODE), $clocks clocks, written to $::env(HANDOFF_SDC)"
