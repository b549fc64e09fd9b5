# =============================================================================
# views.tcl : read the kit's and the macros' LEF and Liberty
# =============================================================================
# FLOW_CORNER picks the Liberty set: slow (SS), fast (FF), or both, as two
# corners of one session so that repairs see SS setup and FF hold together.
# A macro's view of a corner comes from MACRO_LIBS_SLOW or MACRO_LIBS_FAST
# where that is set, else from MACRO_LIBS. The banks' views are typical only
# and serve every corner.

read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

proc corner_libraries {corner} {
    set kit [expr {$corner eq "fast" ? $::env(KIT_LIBS_FAST) : $::env(KIT_LIBS_SLOW)}]
    set macros $::env(MACRO_LIBS)
    if {[info exists ::env(MACRO_LIBS_[string toupper $corner])]} {
        set macros $::env(MACRO_LIBS_[string toupper $corner])
    }
    return [concat $kit $macros]
}

if {$::env(FLOW_CORNER) eq "both"} {
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib [corner_libraries $corner] {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib [corner_libraries $::env(FLOW_CORNER)] {
        read_liberty $lib
    }
}
