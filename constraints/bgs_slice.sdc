# =============================================================================
# bgs_slice.sdc : slice constraints for func, capture and shift
# =============================================================================
# Times in ps, capacitances in fF.

set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func capture shift}} {
    error "bgs_slice.sdc: unknown mode $mode"
}

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
set core_period  943
set ring_period  10000
set shift_period 5000

# The slice sees its own shift phase only, so scan_clk starts at 0 here.
# The top gives each slice's phase its offset.
if {$mode eq "shift"} {
    create_clock -name scan_clk -period $shift_period [get_ports scan_clk]
} else {
    create_clock -name clk      -period $core_period [get_ports clk]
    create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
switch $mode {
    func    { set scan_enable 0; set test_enable 0 }
    capture { set scan_enable 0; set test_enable 1 }
    shift   { set scan_enable 1; set test_enable 1 }
}
# scan_en selects every clock mux and holds the SRAM chip enables low in shift.
set_case_analysis $scan_enable [get_ports scan_en]
# test_mode bypasses the reset synchronizers of the top; it is static in every mode.
set_case_analysis $test_enable [get_ports test_mode]

# The clocks that the muxes do not select are held low, so no register sees them.
if {$mode eq "shift"} {
    # clk and ring_clk stand still while the chains shift.
    set_case_analysis 0 [get_ports {clk ring_clk}]
} else {
    # The shift phase is held low outside shift.
    set_case_analysis 0 [get_ports scan_clk]
}

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The bank views are typical only, so they get twice the derate of the kit.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

# -----------------------------------------------------------------------------
# Port drivers and loads
# -----------------------------------------------------------------------------
# The timing views of the slice are written with port_drivers set to 0, since
# a driving cell on the clock port would be counted into every arc.
if {![info exists ::port_drivers] || $::port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# -----------------------------------------------------------------------------
# Interfaces
# -----------------------------------------------------------------------------
set core_inputs  [get_ports {rst_n grant_* fill_* retire_*}]
set core_outputs [get_ports {result_*}]
set ring_inputs  [get_ports {ring_rst_n ring_in_*}]
set ring_outputs [get_ports {ring_out_*}]
set scan_inputs  [get_ports {scan_in*}]
set scan_outputs [get_ports {scan_out*}]

proc port_budget {clock max min inputs outputs} {
    set outside [at_mean_arrival $clock]
    set_input_delay  {*}$outside -max $max $inputs
    set_input_delay  {*}$outside -min $min $inputs
    set_output_delay {*}$outside -max $max $outputs
    set_output_delay {*}$outside -min $min $outputs
}

# -----------------------------------------------------------------------------
# clk: grant, fill, retire and result
# -----------------------------------------------------------------------------
# Every port is a register to register path with the top. In the worst case
# (u_slice0) the top's register sits about 190 um from the port edge.
# Outside the slice: clock to output 90, buffered wire about 170, derate and
# the bend of the L about 30, which leaves 180 ps of margin in half a period.
# Inside: 943 - 470 - 30 = 443 ps from the pin to the boundary register, and
# the same from the result register to the pin. The hold side assumes the
# fast corner's clock to output of the top's register and no wire.
set core_outside     470
set core_outside_min 40

# Outside shift the chains' ends are plain core paths: with scan_en low they
# carry nothing, and the core budget keeps them timed.
if {$mode ne "shift"} {
    port_budget clk $core_outside $core_outside_min \
        [concat $core_inputs $scan_inputs] [concat $core_outputs $scan_outputs]
}

# -----------------------------------------------------------------------------
# ring_clk: register ring
# -----------------------------------------------------------------------------
# The neighbouring node is another partition or the top, up to about 300 um
# away. Forty percent of the ring period each way, as at the top's pins.
set ring_outside     4000
set ring_outside_min 40

if {$mode ne "shift"} {
    port_budget ring_clk $ring_outside $ring_outside_min $ring_inputs $ring_outputs
}

# -----------------------------------------------------------------------------
# scan_clk: scan chains
# -----------------------------------------------------------------------------
# The chains run straight from the top's scan pins, where 2 ns is given.
# While shifting every register runs on scan_clk, so the functional ports get
# the same budget; their data is not used then.
set scan_outside     2000
set scan_outside_min 40

if {$mode eq "shift"} {
    port_budget scan_clk $scan_outside $scan_outside_min \
        [concat $scan_inputs $core_inputs $ring_inputs] \
        [concat $scan_outputs $core_outputs $ring_outputs]
}

# -----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# -----------------------------------------------------------------------------
# The commit request and its acknowledge cross through two-flop
# synchronizers. The shadow registers stand still while the node is busy,
# and a ring reset clears them two ring cycles after the request, once no
# commit can take them, so only the wire of each crossing needs a bound.
# One core period keeps it well inside a synchronizer stage.
if {$mode ne "shift"} {
    # Ring to core: request and shadow values, bounded by one core period.
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
    # Ring to core: hold has no meaning between unrelated clocks.
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
    # Core to ring: the acknowledge, bounded by one core period.
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
    # Core to ring: hold has no meaning between unrelated clocks.
    set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
    # A chain that starts on a ring register carries no data across: scan
    # flops load SI only while scan_en is high, in shift mode, where the chain
    # is timed on scan_clk. Its bound is two core periods, since one period
    # from the port kept hold repair off the shift path into that register.
    set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -from $scan_inputs -to [get_clocks ring_clk]
}
