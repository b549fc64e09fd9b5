# =============================================================================
# layout_setup.tcl : wires, layers and barred cells for a layout step
# =============================================================================
# Sourced after the constraints. LAYOUT_HOOKS, if set, names the tool's own
# additions, which live beside the tool commands.

source $::env(KIT_RC)
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top \
                   -clock  $clock_layer_bottom-$clock_layer_top
set_dont_use $::env(KIT_DONT_USE)
set_thread_count $::env(THREADS)

if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
}
