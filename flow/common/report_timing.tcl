# =============================================================================
# report_timing.tcl : setup and hold summary of a layout step
# =============================================================================

proc report_timing_summary {stem} {
    set summary [open $stem.summary.txt w]
    set setup_wns [worst_slack -max]
    set setup_tns [total_negative_slack -max]
    set hold_wns  [worst_slack -min]
    puts $summary [format "setup_wns_ps %.1f" $setup_wns]
    puts $summary [format "setup_tns_ps %.1f" $setup_tns]
    puts $summary [format "hold_wns_ps  %.1f" $hold_wns]

    # Standard cells by threshold flavour; taps and macros are left out.
    set block [ord::get_db_block]
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    set area 0.0
    set flavours [dict create R 0 L 0 SL 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        set area [expr {$area + [$master getWidth] * [$master getHeight] / $micron / $micron}]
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
    close $summary

    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $stem.setup.txt
    report_checks -path_delay min -group_path_count 5 -digits 1 > $stem.hold.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $stem.electrical.txt
    check_setup -verbose > $stem.check_setup.txt
    report_design_area > $stem.area.txt
    puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
        [file tail $stem] $setup_wns $setup_tns $hold_wns]
}
