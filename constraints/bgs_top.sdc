# =============================================================================
# bgs_top.sdc : top-level timing constraints for every mode
# =============================================================================

# Times are in ps and capacitances in fF, the units of the kit's Liberty.
# SIGNOFF_MODE picks func, capture or shift. Without it the layout flow times
# all clocks together, with scan_en and test_mode left free.

set mode flow
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func capture shift}} {
    error "bgs_top.sdc: unknown mode '$mode'"
}
set functional [expr {$mode ne "shift"}]
set shifting   [expr {$mode in {flow shift}}]

# =============================================================================
# Clocks
# =============================================================================

# core clock, 1.06 GHz
if {$functional} {
    create_clock -name clk -period 943 [get_ports clk]
}

# register ring clock, 100 MHz
if {$functional} {
    create_clock -name ring_clk -period 10000 [get_ports ring_clk]
}

# shift phases, 200 MHz, rising 1 ns apart
if {$shifting} {
    foreach phase {0 1 2 3 4} {
        set rise [expr {1000 * $phase}]
        create_clock -name scan_clk$phase -period 5000 \
            -waveform [list $rise [expr {$rise + 2500}]] [get_ports scan_clk$phase]
    }
}

# uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Every clock mux selects the shift phase while scan_en is high, so the phases
# never clock a register together with clk or ring_clk. The five phases stay
# one group because chains may cross into a lagging phase through a lockup latch.
if {$mode eq "flow"} {
    set_clock_groups -asynchronous \
        -group [get_clocks {clk ring_clk}] \
        -group [get_clocks {scan_clk0 scan_clk1 scan_clk2 scan_clk3 scan_clk4}]
}

# =============================================================================
# Derates
# =============================================================================

# cells and wires
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# SRAMs with a typical view only
set typical_only [get_lib_cells {*/fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only

# =============================================================================
# Modes
# =============================================================================

# Functional mode: shift disabled and the reset synchronizers in use. The
# test clock controller holds the shift phases low outside shift.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports {scan_clk0 scan_clk1 scan_clk2 scan_clk3 scan_clk4}]
}

# Capture at speed: test_mode bypasses the reset synchronizers for the tester,
# and the shift phases are held low.
if {$mode eq "capture"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 0 [get_ports {scan_clk0 scan_clk1 scan_clk2 scan_clk3 scan_clk4}]
}

# Shift: every register domain runs on its scan phase, and the tester holds
# clk and ring_clk low.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 0 [get_ports {clk ring_clk}]
}

# =============================================================================
# Drivers and loads
# =============================================================================

set stream_inputs  [get_ports {offs_tvalid offs_tdata[*] feat_tvalid feat_tdata[*] feat_tuser fused_tready
                               map_tvalid map_tdata[*] ring_in_valid ring_in_data[*]}]
set stream_outputs [get_ports {offs_tready feat_tready fused_tvalid fused_tdata[*] fused_tuser[*]
                               map_tready ring_out_valid ring_out_data[*]}]
set scan_inputs    [get_ports {scan_in[*]}]
set scan_outputs   [get_ports {scan_out[*]}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# =============================================================================
# Port budgets
# =============================================================================

source /opt/signoff/sdc.tcl

# NPU streams, 380 ps
if {$functional} {
    set core [at_mean_arrival clk]
    set npu_inputs  [get_ports {offs_tvalid offs_tdata[*] feat_tvalid feat_tdata[*] feat_tuser fused_tready}]
    set npu_outputs [get_ports {offs_tready feat_tready fused_tvalid fused_tdata[*] fused_tuser[*]}]
    set_input_delay  {*}$core -max 380 $npu_inputs
    set_input_delay  {*}$core -min 0   $npu_inputs
    set_output_delay {*}$core -max 380 $npu_outputs
    set_output_delay {*}$core -min 0   $npu_outputs
}

# map prior fill, 470 ps
if {$functional} {
    set map_inputs  [get_ports {map_tvalid map_tdata[*]}]
    set map_outputs [get_ports map_tready]
    set_input_delay  {*}$core -max 470 $map_inputs
    set_input_delay  {*}$core -min 0   $map_inputs
    set_output_delay {*}$core -max 470 $map_outputs
    set_output_delay {*}$core -min 0   $map_outputs
}

# register ring, 4 ns
if {$functional} {
    set ring [at_mean_arrival ring_clk]
    set ring_inputs  [get_ports {ring_in_valid ring_in_data[*]}]
    set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
    set_input_delay  {*}$ring -max 4000 $ring_inputs
    set_input_delay  {*}$ring -min 0    $ring_inputs
    set_output_delay {*}$ring -max 4000 $ring_outputs
    set_output_delay {*}$ring -min 0    $ring_outputs
}

# scan chains, 2 ns against their own phase: the top's fifteen on
# scan_clk0, then eight for each slice on the slice's phase
set top_chains   15
set slice_chains 8
if {$shifting} {
    foreach phase {0 1 2 3 4} {
        if {$phase == 0} {
            set bits [list 0 [expr {$top_chains - 1}]]
        } else {
            set first [expr {$top_chains + $slice_chains * ($phase - 1)}]
            set bits [list $first [expr {$first + $slice_chains - 1}]]
        }
        set chain_inputs  {}
        set chain_outputs {}
        for {set bit [lindex $bits 0]} {$bit <= [lindex $bits 1]} {incr bit} {
            lappend chain_inputs  [get_ports "scan_in\[$bit\]"]
            lappend chain_outputs [get_ports "scan_out\[$bit\]"]
        }
        set phase_clock [at_mean_arrival scan_clk$phase]
        set_input_delay  {*}$phase_clock -max 2000 $chain_inputs
        set_input_delay  {*}$phase_clock -min 0    $chain_inputs
        set_output_delay {*}$phase_clock -max 2000 $chain_outputs
        set_output_delay {*}$phase_clock -min 0    $chain_outputs
    }
}

# stream and ring ports in shift, 2 ns against the phase of the registers
# behind them: ring_out_data leaves from u_slice3's ring node on scan_clk4,
# and every other port meets the top's own registers on scan_clk0
if {$mode eq "shift"} {
    set ring_data    [get_ports {ring_out_data[*]}]
    set top_outputs  [get_ports {offs_tready feat_tready fused_tvalid fused_tdata[*] fused_tuser[*]
                                 map_tready ring_out_valid}]
    set top_phase    [at_mean_arrival scan_clk0]
    set slice_phase  [at_mean_arrival scan_clk4]
    set_input_delay  {*}$top_phase   -max 2000 $stream_inputs
    set_input_delay  {*}$top_phase   -min 0    $stream_inputs
    set_output_delay {*}$top_phase   -max 2000 $top_outputs
    set_output_delay {*}$top_phase   -min 0    $top_outputs
    set_output_delay {*}$slice_phase -max 2000 $ring_data
    set_output_delay {*}$slice_phase -min 0    $ring_data
}

# scan ports in func and capture, given the NPU streams' 380 ps and then cut
# below. Every chain, the top's and the slices', starts on ring_clk registers
# and ends on clk registers, so the inputs are given ring_clk and the outputs
# clk, and the cut crosses no clock domain.
if {$mode in {func capture}} {
    set_input_delay  {*}$ring -max 380 $scan_inputs
    set_input_delay  {*}$ring -min 0   $scan_inputs
    set_output_delay {*}$core -max 380 $scan_outputs
    set_output_delay {*}$core -min 0   $scan_outputs
}

# =============================================================================
# Exceptions
# =============================================================================

# The chains are not shifted in func or capture: the tester drives no scan_in
# and strobes no scan_out there, so the scan ports carry no path to time.
if {$mode in {func capture}} {
    set_false_path -from $scan_inputs
    set_false_path -to   $scan_outputs
}

# rst_n and ring_rst_n are asserted asynchronously and reach the two-stage
# synchronizers (or, in test_mode, the logic). Their delay is bounded by one
# period of the receiving clock, and hold is not checked.
if {$functional} {
    set_input_delay 0 -clock clk [get_ports rst_n]
    set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
    set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]
    set_false_path -hold -from [get_ports rst_n]
    set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
    set_false_path -hold -from [get_ports ring_rst_n]
}

# In shift every flop takes its scan input, so the ring's hop into each slice
# and the slices' resets carry nothing that is captured. Each such hop runs
# from one phase group into the next, 1 ns later, so it is bounded by one
# shift period instead, without hold. ring_out_valid is also gated by the
# top's port enable on scan_clk0, and the valid leaving u_slice3 on
# scan_clk4 is bounded on its way out in the same way.
if {$shifting} {
    set ring_hops [get_pins {u_slice*/ring_in_valid u_slice*/ring_in_data[*] u_slice*/rst_n u_slice*/ring_rst_n}]
    set_max_delay 5000 -ignore_clock_latency -through $ring_hops
    set_false_path -hold -through $ring_hops
    set_max_delay 5000 -ignore_clock_latency -through [get_pins u_slice3/ring_out_valid] -to [get_ports ring_out_valid]
    set_false_path -hold -through [get_pins u_slice3/ring_out_valid] -to [get_ports ring_out_valid]
}

# In shift the resets are held by the tester, so one shift period bounds them.
if {$mode eq "shift"} {
    set_input_delay 0 -clock scan_clk0 [get_ports {rst_n ring_rst_n}]
    set_max_delay 5000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
    set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
}

# Only the ring configuration crosses between clk and ring_clk: the commit
# request and acknowledge through two-flop synchronizers, and shadow registers
# that stand still while the node is busy and until two ring cycles into a
# ring reset, after the last commit that can take them. One core period
# bounds every crossing in both directions, and hold is not checked across
# them.
if {$functional} {
    set_max_delay 943 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
    set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
}
