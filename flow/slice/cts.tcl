# =============================================================================
# cts.tcl : slice clock trees, then repair against them
# =============================================================================

set flow     $::env(FLOW_DIR)
set results  $::env(FLOW_RESULTS)
set reports  $::env(FLOW_REPORTS)
source $flow/slice/settings.tcl
source $flow/common/views.tcl

read_db $results/3_place.odb
read_modes $::env(FLOW_SDC)
source $flow/common/layout_setup.tcl

# -----------------------------------------------------------------------------
# Banks off the trees
# -----------------------------------------------------------------------------
# A bank's clock pin is taken off its gate while the trees are built, so that
# the builder places no macro tree and balances the gate like a register.
# The gate is sized up to drive the pin on its own.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $bank_clock_gate]
set bank_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm clk]
    set clock_net [$clock_pin getNet]
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} {
            [$iterm getInst] swapMaster $gate_master
        }
    }
    lappend bank_clocks $clock_pin $clock_net
    $clock_pin disconnect
}

# -----------------------------------------------------------------------------
# Clock port buffers
# -----------------------------------------------------------------------------
# Port buffering leaves clock inputs out, so each clock port gets its buffer
# here, ahead of the tree that grows from it.
set clock_ports {}
foreach mode $::env(FLOW_MODES) {
    set_mode $mode
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            dict set clock_ports [get_full_name $source] 1
        }
    }
}
set_mode [lindex $::env(FLOW_MODES) 0]
foreach port [dict keys $clock_ports] {
    set buffer [insert_buffer -net [get_nets -of_objects [get_ports $port]] -buffer_cell $clock_port_buffer \
        -buffer_name ${port}_port_buffer -net_name ${port}_port]
    set_dont_touch $buffer
}

# -----------------------------------------------------------------------------
# Trees for clk, ring_clk and scan_clk
# -----------------------------------------------------------------------------
# Both modes are loaded, so scan_clk reaches the core and ring muxes and the
# two trees below them are balanced against each other for shift.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -max_skew $clock_max_skew

foreach {clock_pin clock_net} $bank_clocks {
    $clock_pin connect $clock_net
}

# -----------------------------------------------------------------------------
# Constraints against the built trees
# -----------------------------------------------------------------------------
# Port budgets count from the mean arrival at the registers, which exists
# only now.
set ::clock_tree_built 1
read_modes $::env(FLOW_SDC)
foreach mode $::env(FLOW_MODES) {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode [lindex $::env(FLOW_MODES) 0]
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Repair: limits, setup at SS, hold at SS and FF
# -----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $tree_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Reports and results
# -----------------------------------------------------------------------------
source $flow/common/report_timing.tcl
report_timing_summary $reports/4_cts
report_clock_trees $reports/4_cts

write_db  $results/4_cts.odb
write_def $results/4_cts.def
write_verilog $results/4_cts.v
