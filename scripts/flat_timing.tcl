# =============================================================================
# flat_timing.tcl : setup and hold of both levels flat
# =============================================================================
# One mode and one corner a session: CHECKS_MODE, CHECKS_CORNER, CHECKS_REPORT.

set check_name flat-timing
source [file join [file dirname [info script]] flat_read.tcl]

set mode   [input_file CHECKS_MODE]
set report [input_file CHECKS_REPORT]

# -----------------------------------------------------------------------------
# Constraints of the mode, with the clock trees built
# -----------------------------------------------------------------------------
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc [input_file CHECKS_SDC]
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Register to register paths only
# -----------------------------------------------------------------------------
# The port budgets count from the mean clock arrival at the top's registers,
# which sign-off judges at each level. Linked flat, that mean falls among the
# slices' registers, so a port path here would be timed against the wrong
# reference.
set_false_path -from [all_inputs -no_clocks]
set_false_path -to [all_outputs]

# -----------------------------------------------------------------------------
# Shift: scan flops load SI alone
# -----------------------------------------------------------------------------
# While scan_en is high a scan flop loads SI and never D, as the libraries'
# next_state functions show (scan_mux_proof.py, run before this session),
# but their setup and hold arcs at D carry no condition on SE. Functional
# paths into D, such as the ring from the top into u_slice0 across two shift
# phases, are therefore not timed in shift mode.
if {$mode eq "shift"} {
    open_clock_gates
    set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
    if {[llength $scan_flops] == 0} { fail "shift: no scan flop found" }
    set_false_path -to [get_pins -of_objects $scan_flops -filter "lib_pin_name == D"]
    puts "$check_name: shift: D of [llength $scan_flops] scan flops not timed"
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 1 > $report.setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 1 > $report.hold.txt

# Slack in the libraries' unit (ps), written in ns
set setup [worst_slack -max]
set hold  [worst_slack -min]
set setup_total [total_negative_slack -max]
set hold_total  [total_negative_slack -min]
foreach value [list $setup $hold] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
        fail "$mode $corner: no constrained path"
    }
}

set summary [open $report.summary.txt w]
foreach {name value} [list setup_slack $setup hold_slack $hold setup_tns $setup_total hold_tns $hold_total] {
    set line [format "FIGURE flat_%s_%s_%s_ns %.4f" $name $mode $corner [expr {$value / 1000.0}]]
    puts $line
    puts $summary $line
}
close $summary

if {$setup < 0 || $hold < 0} {
    fail [format "%s %s: setup slack %.1f ps, hold slack %.1f ps" $mode $corner $setup $hold]
}
puts [format "flat-timing: PASS %s %s: setup slack %.1f ps, hold slack %.1f ps" $mode $corner $setup $hold]
