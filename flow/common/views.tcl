# =============================================================================
# views.tcl : read the kit's and the macros' LEF and Liberty
# =============================================================================
# FLOW_CORNER picks the Liberty set: slow (SS) or fast (FF). The macros' views
# are typical only and serve both.

read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

set corner_libs [expr {$::env(FLOW_CORNER) eq "fast" ? $::env(KIT_LIBS_FAST) : $::env(KIT_LIBS_SLOW)}]
foreach lib [concat $corner_libs $::env(MACRO_LIBS)] {
    read_liberty $lib
}
