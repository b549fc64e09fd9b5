# =============================================================================
# cts.tcl : top clock trees, then repair at SS and FF
# =============================================================================

set flow     $::env(FLOW_DIR)
set results  $::env(FLOW_RESULTS)
set reports  $::env(FLOW_REPORTS)
source $flow/top/settings.tcl
source $flow/common/views.tcl

read_db $results/3_place.odb
read_modes $::env(FLOW_SDC)
source $flow/common/layout_setup.tcl
source $flow/common/report_timing.tcl

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------
# Every mode is loaded, so the shift phase scan_clk0 reaches the core and
# ring clock muxes and the trees below them are balanced for shift too. The
# slices' clock pins are balanced by the insertion delay of their views.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
clock_tree_synthesis -max_skew $clock_max_skew
report_cts -out_file $reports/4_cts.tree.txt

# Port budgets count from the mean arrival at the registers, so the
# constraints are read again over the built trees.
set ::clock_tree_built 1
read_modes $::env(FLOW_SDC)
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# SRAM clock gates on the register tree
# -----------------------------------------------------------------------------
# The tree builder balances the clock gates of the SRAMs with the registers,
# so an SRAM's clock pin came about 100 ps late, by the gate's own delay. Each
# such gate is moved up its branch to the buffer whose arrival plus that delay
# comes nearest the mean arrival at the registers.
set block [ord::get_db_block]

proc rise_arrival {pin_name} {
    return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc register_mean_arrival {clock} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[get_property [get_property $pin instance] is_macro]} continue
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$total / $count}]
}

# The SRAM clock pin behind a gate, through any buffers that the tree put there
proc sram_clock_pin {net} {
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set master [[$load getInst] getMaster]
        if {[$master isBlock]} {
            return $load
        }
        if {[regexp {^(BUF|HB)} [$master getName]]} {
            set found [sram_clock_pin [[[$load getInst] findITerm Y] getNet]]
            if {$found ne ""} { return $found }
        }
    }
    return ""
}

set mean_arrival [register_mean_arrival clk]
set gates [open $reports/4_cts.sram_gates.txt w]
puts $gates [format "%-60s %8s %8s %8s %8s" gate gate_ps sram_ps moved_ps levels]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set sram_pin [sram_clock_pin [[$inst findITerm GCLK] getNet]]
    if {$sram_pin eq ""} continue

    set gate_name [$inst getName]
    set sram_name [[$sram_pin getInst] getName]/[[$sram_pin getMTerm] getName]
    set gate_delay [expr {[rise_arrival $sram_name] - [rise_arrival $gate_name/CLK]}]
    set wanted [expr {$mean_arrival - $gate_delay}]

    # Walk up through buffers, keeping only nets of the same polarity.
    set clock_pin [$inst findITerm CLK]
    set best_net [$clock_pin getNet]
    set best_error [expr {abs([rise_arrival $gate_name/CLK] - $wanted)}]
    set net $best_net
    set inverted 0
    set levels 0
    for {set depth 0} {$depth < 12} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} break
        set driver_inst [$driver getInst]
        set master [[$driver_inst getMaster] getName]
        if {[regexp {^(INV|CKINV)} $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {^(BUF|CKBUF|HB)} $master]} {
            break
        }
        set net [[$driver_inst findITerm A] getNet]
        if {$inverted} continue
        set input_name [$driver_inst getName]/A
        set error [expr {abs([rise_arrival $input_name] - $wanted)}]
        if {$error < $best_error} {
            set best_net $net
            set best_error $error
            set levels [expr {$depth + 1}]
        }
    }
    set before [rise_arrival $sram_name]
    if {$best_net ne [$clock_pin getNet]} {
        $clock_pin disconnect
        $clock_pin connect $best_net
    }
    lappend moved [list $gate_name $sram_name $before $levels]
}
estimate_parasitics -placement
foreach entry $moved {
    lassign $entry gate_name sram_name before levels
    puts $gates [format "%-60s %8.1f %8.1f %8.1f %8d" $gate_name [rise_arrival $gate_name/CLK] \
        [rise_arrival $sram_name] [expr {[rise_arrival $sram_name] - $before}] $levels]
}
puts $gates [format "register mean arrival of clk %.1f ps" [register_mean_arrival clk]]
close $gates

# -----------------------------------------------------------------------------
# Slices' clock pins
# -----------------------------------------------------------------------------
# The tree builder balances a slice's clk pin by the longest clock path of
# its view, which ends at the slice's SRAMs, about 80 ps after its registers.
# Flat, the slices' registers then came up to 113 ps ahead of the top's. Each
# slice's clk pin is delayed to the latest slice pin plus slice_clock_delay.
set slice_pins {}
foreach slice [get_cells -filter "ref_name == $slice_master"] {
    lappend slice_pins [get_full_name $slice]/clk
}
set latest_pin 0.0
foreach pin $slice_pins {
    set latest_pin [expr {max($latest_pin, [rise_arrival $pin])}]
}
set pin_target [expr {$latest_pin + $slice_clock_delay}]
set delays [open $reports/4_cts.slice_clocks.txt w]
puts $delays [format "%-16s %9s %9s %8s" pin before_ps after_ps buffers]
foreach pin $slice_pins {
    set before [rise_arrival $pin]
    set buffers 0
    while {[rise_arrival $pin] < $pin_target - $slice_clock_step / 2.0 && $buffers < 8} {
        insert_buffer -load_pins [list $pin] -buffer_cell $slice_clock_buffer \
            -buffer_name slice_clock_delay -net_name slice_clock_delay
        estimate_parasitics -placement
        incr buffers
    }
    puts $delays [format "%-16s %9.1f %9.1f %8d" $pin $before [rise_arrival $pin] $buffers]
}
puts $delays [format "target %.1f ps, register mean arrival of clk %.1f ps" $pin_target [register_mean_arrival clk]]
close $delays
report_timing_summary $reports/4_1_tree

# -----------------------------------------------------------------------------
# Repair: limits, setup at SS, hold at SS and FF
# -----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $tree_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Reports and results
# -----------------------------------------------------------------------------
report_timing_summary $reports/4_cts
report_clock_trees $reports/4_cts

write_db  $results/4_cts.odb
write_def $results/4_cts.def
write_verilog $results/4_cts.v
