# =============================================================================
# report_timing.tcl : timing, area and clock summaries of a layout step
# =============================================================================

# Scenes of the session, or none where it has one corner and one mode.
proc timing_scenes {} {
    if {[info commands sta::scenes] eq ""} { return {} }
    set names [lmap scene [sta::scenes] { $scene name }]
    return [expr {[llength $names] > 1 ? $names : {}}]
}

# Extraction into the stage's SPEF, then its timing and clock summaries
proc report_extracted {results reports stage} {
    extract_parasitics -ext_model_file $::env(KIT_RCX_RULES)
    write_spef $results/$stage.spef
    read_spef $results/$stage.spef
    report_timing_summary $reports/$stage
    report_clock_trees $reports/$stage
}

proc report_timing_summary {stem} {
    set summary [open $stem.summary.txt w]
    set setup_wns [worst_slack -max]
    set setup_tns [total_negative_slack -max]
    set hold_wns  [worst_slack -min]
    puts $summary [format "setup_wns_ps %.1f" $setup_wns]
    puts $summary [format "setup_tns_ps %.1f" $setup_tns]
    puts $summary [format "hold_wns_ps  %.1f" $hold_wns]
    foreach scene [timing_scenes] {
        puts $summary [format "%-22s setup %7.1f  tns %9.1f  hold %7.1f" $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene]]
    }

    # Standard cells by threshold flavour; taps, fillers and macros are left
    # out. Hold buffers are those that hold repair named.
    set block [ord::get_db_block]
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    set area 0.0
    set hold_area 0.0
    set hold_cells 0
    set flavours [dict create R 0 L 0 SL 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        set cell_area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
        set area [expr {$area + $cell_area}]
        if {[regexp {^hold} [$inst getName]]} {
            set hold_area [expr {$hold_area + $cell_area}]
            incr hold_cells
        }
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
            dict incr flavours $flavour
        }
    }
    set cells [tcl::mathop::+ {*}[dict values $flavours]]
    puts $summary [format "cell_area_um2 %.1f" $area]
    puts $summary [format "cells        %d" $cells]
    dict for {flavour count} $flavours {
        puts $summary [format "cells_%-7s %d (%.1f%%)" ${flavour}VT $count [expr {100.0 * $count / max($cells, 1)}]]
    }
    puts $summary [format "hold_buffers %d, %.1f um2 (%.1f%% of cell area)" $hold_cells $hold_area \
        [expr {100.0 * $hold_area / max($area, 1e-9)}]]
    close $summary

    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $stem.setup.txt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $stem.hold.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $stem.electrical.txt
    check_setup -verbose > $stem.check_setup.txt
    report_design_area > $stem.area.txt
    puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
        [file tail $stem] $setup_wns $setup_tns $hold_wns]
}

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------
# Latency of each register's rising clock edge, midway between early and
# late, as {clock {pin latency}} for one scene. Macros and clock gates are no
# registers here; their pins are reported apart.
proc clock_latencies {scene pins} {
    set found {}
    foreach pin $pins {
        with_output_to_variable text { report_arrival -scene $scene $pin }
        foreach line [split $text \n] {
            if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
                dict set found $clock [get_full_name $pin] [expr {($early + $late) / 2.0}]
            }
        }
    }
    return $found
}

proc report_clock_trees {stem} {
    set out [open $stem.clocks.txt w]
    puts $out [format "%-12s %-10s %6s %8s %8s %8s %8s" scene clock sinks min max mean skew]
    set scenes [timing_scenes]
    if {![llength $scenes]} { set scenes [list [[lindex [sta::scenes] 0] name]] }
    set blocks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { dict set blocks [string map {\\ {}} [$inst getName]] 1 }
    }
    foreach scene $scenes {
        if {[regexp {^(.+)_(slow|typical|fast)$} $scene -> mode]} { set_mode $mode }
        set registers {}
        set macros {}
        foreach pin [all_registers -edge_triggered -clock_pins] {
            if {[dict exists $blocks [get_full_name [$pin instance]]]} {
                lappend macros $pin
            } else {
                lappend registers $pin
            }
        }
        dict for {clock pins} [clock_latencies $scene $registers] {
            set times [dict values $pins]
            set low  [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            puts $out [format "%-12s %-10s %6d %8.1f %8.1f %8.1f %8.1f" $scene $clock [llength $times] \
                $low $high $mean [expr {$high - $low}]]
        }
        dict for {clock pins} [clock_latencies $scene $macros] {
            dict for {pin time} $pins {
                puts $out [format "%-12s %-10s   macro %8.1f  %s" $scene $clock $time $pin]
            }
        }
    }
    if {[info exists ::env(FLOW_MODES)] && $::env(FLOW_MODES) ne ""} {
        set_mode [lindex $::env(FLOW_MODES) 0]
    }
    close $out
}
