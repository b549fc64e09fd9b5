# =============================================================================
# floorplan.tcl : top outline, macros, taps, grid, scan flops and pins
# =============================================================================

set flow     $::env(FLOW_DIR)
set results  $::env(FLOW_RESULTS)
set reports  $::env(FLOW_REPORTS)
source $flow/top/settings.tcl
source $flow/common/views.tcl
source $results/2_floorplan.plan.tcl

read_verilog $::env(FLOW_NETLIST)
link_design bgs_top
read_sdc $::env(FLOW_SDC)

# -----------------------------------------------------------------------------
# Outline and rows
# -----------------------------------------------------------------------------
initialize_floorplan -site $site -die_area $die_outline -core_area $core_outline
source $::env(KIT_TRACKS)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Every routing layer is obstructed over the notch, so that no wire or strap
# of the top lies over the CPU cluster.
lassign [lmap value $notch { expr {round($value * $micron)} }] notch_x0 notch_y0 notch_x1 notch_y1
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer $notch_x0 $notch_y0 $notch_x1 $notch_y1
    }
}

# -----------------------------------------------------------------------------
# Slices
# -----------------------------------------------------------------------------
set slices 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} continue
    set name [$inst getName]
    if {![regexp {u_slice[0-3]$} $name site_name] || ![dict exists $slice_sites $site_name]} {
        error "floorplan.tcl: slice instance $name has no site"
    }
    lassign [dict get $slice_sites $site_name] x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    incr slices
}
if {$slices != [dict size $slice_sites]} {
    error "floorplan.tcl: found $slices slices, expected [dict size $slice_sites]"
}

# -----------------------------------------------------------------------------
# SRAMs
# -----------------------------------------------------------------------------
set queues {}
set banks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $queue_master} {
        lappend queues [$inst getName]
    } elseif {$master eq $bank_master} {
        lappend banks [$inst getName]
    }
}
if {[llength $queues] != 1 || [llength $banks] != [llength $bank_sites]} {
    error "floorplan.tcl: expected one offset queue and [llength $bank_sites] prior banks"
}

# offset queue
lassign $queue_site x y orientation
place_macro -macro_name [lindex $queues 0] -location [list $x $y] -orientation $orientation
[$block findInst [lindex $queues 0]] setPlacementStatus FIRM

# prior banks, in name order along the row
foreach name [lsort -dictionary $banks] site $bank_sites {
    lassign $site x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    [$block findInst $name] setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------
tapcell -tapcell_master $tap_master -endcap_master $tap_master \
    -distance $tap_distance -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
source $flow/top/pdn.tcl

# Each bump feeds its net through every M9 strap of that net under its pad,
# at points 4 um apart along the strap. A single point in the middle of the
# strap would crowd the current into one spot of the thin M9.
set feeds [open $results/2_floorplan.bumps.txt w]
set half_pad [expr {round($bump_pad / 2 * $micron)}]
set step [expr {round(4.0 * $micron)}]
foreach bump $bumps {
    lassign $bump net_name x y
    set bump_x [expr {round($x * $micron)}]
    set bump_y [expr {round($y * $micron)}]
    set straps {}
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            if {$bump_y - $half_pad < [$box yMin] || $bump_y + $half_pad > [$box yMax]} continue
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
            if {abs($centre - $bump_x) <= $half_pad} {
                lappend straps $centre
            }
        }
    }
    if {![llength $straps]} {
        error "floorplan.tcl: no $net_name strap on M9 under the bump at ($x, $y)"
    }
    foreach centre [lsort -integer -unique $straps] {
        for {set offset -$half_pad} {$offset <= $half_pad} {incr offset $step} {
            puts $feeds [format "%s M9 %.3f %.3f" $net_name [expr {double($centre) / $micron}] \
                [expr {double($bump_y + $offset) / $micron}]]
        }
    }
}
close $feeds

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------
source $flow/common/scan_swap.tcl
global_connect

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
source $flow/top/pins.tcl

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
