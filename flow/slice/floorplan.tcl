# =============================================================================
# floorplan.tcl : slice outline, banks, taps, grid, pins and scan flops
# =============================================================================

set flow     $::env(FLOW_DIR)
set results  $::env(FLOW_RESULTS)
set reports  $::env(FLOW_REPORTS)
source $flow/slice/settings.tcl
source $flow/common/views.tcl

read_verilog $::env(FLOW_NETLIST)
link_design bgs_slice
read_sdc $::env(FLOW_SDC)

# -----------------------------------------------------------------------------
# Outline and rows
# -----------------------------------------------------------------------------
initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
                     [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $::env(KIT_TRACKS)

# -----------------------------------------------------------------------------
# Banks and pins, planned from the design's own objects
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set facts_file $results/2_floorplan.facts
set facts [open $facts_file w]
set die  [$block getDieArea]
set core [$block getCoreArea]
set micron [expr {double([$block getDbUnitsPerMicron])}]
foreach {kind box} [list die $die core $core] {
    puts $facts [format "%s %.4f %.4f %.4f %.4f" $kind \
        [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
        [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        puts $facts [format "macro %s %.4f %.4f" [$inst getName] \
            [expr {[$master getWidth] / $micron}] [expr {[$master getHeight] / $micron}]]
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    puts $facts "port [$bterm getName] [$bterm getIoType]"
}
foreach name {bank_pairs bank_halo pin_layer pin_pitch pin_width pin_depth} {
    puts $facts "setting $name [set $name]"
}
close $facts

exec python3 $flow/slice/plan_floorplan.py $facts_file $results/2_floorplan.plan.tcl
source $results/2_floorplan.plan.tcl

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------
tapcell -tapcell_master $tap_master -endcap_master $tap_master \
    -distance $tap_distance -halo_width_x $bank_halo -halo_width_y $bank_halo

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
source $flow/slice/pdn.tcl

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------
source $flow/common/scan_swap.tcl
global_connect

# -----------------------------------------------------------------------------
# Checks and results
# -----------------------------------------------------------------------------
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
check_power_grid -net VDD
check_power_grid -net VSS
report_design_area > $reports/2_floorplan_area.txt

write_db  $results/2_floorplan.odb
write_def $results/2_floorplan.def
write_verilog $results/2_floorplan.v
