# =============================================================================
# clock_skew.tcl : clock arrival spread at the registers, flat
# =============================================================================
# One mode and one corner a session: CHECKS_MODE, CHECKS_CORNER, CHECKS_REPORT.

set check_name targets
source [file join [file dirname [info script]] flat_read.tcl]

set mode   [input_file CHECKS_MODE]
set report [input_file CHECKS_REPORT]

set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc [input_file CHECKS_SDC]
if {$mode eq "shift"} { open_clock_gates }
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Arrival at every rising-edge flop of each clock
# -----------------------------------------------------------------------------
# A register's arrival is taken midway between its early and late arrival,
# so that the derates do not count as skew. SRAM clock pins are no sinks of
# the register tree and are left out.
set lines {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set earliest ""
    set latest ""
    set sinks 0
    foreach pin [all_registers -rise_clock $clock -clock_pins -edge_triggered] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [get_property $cell is_memory]} continue
        set late  [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e9} {
            fail "$mode $corner: no arrival of $name at [get_full_name $pin]"
        }
        set arrival [expr {($late + $early) / 2.0}]
        if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival }
        if {$latest eq ""   || $arrival > $latest}   { set latest $arrival }
        incr sinks
    }
    if {$sinks == 0} continue
    lappend lines [format "SKEW %s %s %s %d %.4f %.4f %.4f" $mode $corner $name $sinks \
        [expr {$earliest / 1000.0}] [expr {$latest / 1000.0}] [expr {($latest - $earliest) / 1000.0}]]
}
if {![llength $lines]} { fail "$mode $corner: no clock reaches a register" }

set output [open $report w]
foreach line $lines {
    puts $line
    puts $output $line
}
close $output
