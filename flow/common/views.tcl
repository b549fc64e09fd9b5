# =============================================================================
# views.tcl : read the kit's and the macros' LEF and Liberty
# =============================================================================
# FLOW_CORNER picks the Liberty set: slow (SS), typical (TT), fast (FF), or
# both, as two corners of one session so that repairs see SS setup and FF
# hold together. With FLOW_MODES set, every mode it names gets a scene at SS
# and one at FF instead, and read_modes reads the constraints of each.
# A macro's view of a corner comes from MACRO_LIBS_SLOW, MACRO_LIBS_TYPICAL or
# MACRO_LIBS_FAST where that is set, else from MACRO_LIBS. The banks' views
# are typical only and serve every corner.

read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

proc corner_libraries {corner} {
    set kit $::env(KIT_LIBS_[string toupper $corner])
    set macros $::env(MACRO_LIBS)
    if {[info exists ::env(MACRO_LIBS_[string toupper $corner])]} {
        set macros $::env(MACRO_LIBS_[string toupper $corner])
    }
    return [concat $kit $macros]
}

# -----------------------------------------------------------------------------
# Scenes: every mode at SS and FF
# -----------------------------------------------------------------------------
if {[info exists ::env(FLOW_MODES)] && $::env(FLOW_MODES) ne ""} {
    set corner_libs [dict create]
    foreach corner {slow fast} {
        dict set corner_libs $corner [corner_libraries $corner]
    }
    foreach lib [lsort -unique [concat {*}[dict values $corner_libs]]] {
        read_liberty $lib
    }
    foreach mode $::env(FLOW_MODES) {
        set_mode $mode
        dict for {corner libs} $corner_libs {
            define_scene ${mode}_$corner -mode $mode -liberty $libs
        }
    }
    set_mode [lindex $::env(FLOW_MODES) 0]

    # The constraints pick their mode from SIGNOFF_MODE, as in sign-off.
    proc read_modes {sdc} {
        foreach mode $::env(FLOW_MODES) {
            set ::SIGNOFF_MODE $mode
            read_sdc -mode $mode $sdc
        }
        unset ::SIGNOFF_MODE
        set_mode [lindex $::env(FLOW_MODES) 0]
    }
    return
}

# -----------------------------------------------------------------------------
# Corners
# -----------------------------------------------------------------------------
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
