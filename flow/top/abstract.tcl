# =============================================================================
# abstract.tcl : top LEF and Liberty view of one corner
# =============================================================================
# One corner a session, as for the slice. FLOW_VIEWS names the folder that
# takes the views, so that a frozen layout is read and never written.

set flow     $::env(FLOW_DIR)
set results  $::env(FLOW_RESULTS)
set corner   $::env(FLOW_CORNER)
set views    $::env(FLOW_VIEWS)
source $flow/top/settings.tcl
source $flow/common/views.tcl
source $results/2_floorplan.plan.tcl

read_db $results/6_final.odb
read_spef $results/6_final.spef

# -----------------------------------------------------------------------------
# Constraints without port drivers
# -----------------------------------------------------------------------------
# The top's constraints always give every input a driving cell, which the
# model would count into every arc, the clock ports' too. A copy without
# those lines is read. Without SIGNOFF_MODE every clock is live, so each
# port gets arcs to the core, ring and shift clocks that reach it.
file mkdir $views
set source [open $::env(FLOW_SDC)]
set kept [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell\s}]
close $source
set stripped $views/bgs_top_$corner.no_drivers.sdc
set copy [open $stripped w]
puts $copy [join $kept \n]
close $copy

set ::clock_tree_built 1
read_sdc $stripped
set_propagated_clock [all_clocks]

# The model must not carry the source latency of the clocks.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name bgs_top_$corner $views/bgs_top_$corner.lib

# -----------------------------------------------------------------------------
# LEF, in the slow session: signal pins, supplies on M8 and M9, the L
# -----------------------------------------------------------------------------
proc lef_rect {x0 y0 x1 y1} {
    return [format "        RECT  %.3f %.3f %.3f %.3f ;" $x0 $y0 $x1 $y1]
}

if {$corner eq "slow"} {
    # The abstract's own supply pins are the grid's stubs at the die edge, and
    # its obstructions fill the bounding box, the notch and the bump layer too.
    # Both are replaced below.
    write_abstract_lef -bloat_occupied_layers $views/bgs_top.raw.lef

    set block  [ord::get_db_block]
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    lassign $notch notch_x notch_y width height

    # M8 and M9 straps of each supply, in um
    set straps [dict create]
    foreach net_name {VDD VSS} {
        foreach wire [[$block findNet $net_name] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia]} continue
                set layer [[$box getTechLayer] getName]
                if {$layer ni {M8 M9}} continue
                dict lappend straps $net_name [list $layer [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
                    [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
            }
        }
        if {![dict exists $straps $net_name]} {
            error "abstract.tcl: $net_name has no strap on M8 or M9"
        }
    }

    # Supply pins: one port with every strap, then one port a bump with the M9
    # straps of its net under the pad, where the bump lands.
    set supply_pins {}
    set half_pad [expr {$bump_pad / 2.0}]
    foreach {net_name use} {VDD POWER VSS GROUND} {
        lappend supply_pins "  PIN $net_name" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT"
        foreach layer {M8 M9} {
            lappend supply_pins "      LAYER $layer ;"
            foreach strap [dict get $straps $net_name] {
                if {[lindex $strap 0] eq $layer} {
                    lappend supply_pins [lef_rect {*}[lrange $strap 1 4]]
                }
            }
        }
        lappend supply_pins "    END"
        foreach bump $bumps {
            lassign $bump bump_net x y
            if {$bump_net ne $net_name} continue
            set pad [list [expr {$x - $half_pad}] [expr {$y - $half_pad}] [expr {$x + $half_pad}] [expr {$y + $half_pad}]]
            set pieces {}
            foreach strap [dict get $straps $net_name] {
                lassign $strap layer x0 y0 x1 y1
                if {$layer ne "M9"} continue
                set x0 [expr {max($x0, [lindex $pad 0])}]
                set y0 [expr {max($y0, [lindex $pad 1])}]
                set x1 [expr {min($x1, [lindex $pad 2])}]
                set y1 [expr {min($y1, [lindex $pad 3])}]
                if {$x0 < $x1 && $y0 < $y1} {
                    lappend pieces [lef_rect $x0 $y0 $x1 $y1]
                }
            }
            if {![llength $pieces]} {
                error "abstract.tcl: no $net_name strap under the bump at ($x, $y)"
            }
            lappend supply_pins "    PORT" "      CLASS BUMP ;" "      LAYER M9 ;" {*}$pieces "    END"
        }
        lappend supply_pins "  END $net_name"
    }

    # Obstructions: the L on every layer that the abstract found occupied, but
    # none on the bump layer above M9, which the top leaves to the bumps.
    set outline [list [lef_rect 0 0 $width $notch_y] [lef_rect 0 $notch_y $notch_x $height]]

    # The abstract with its supply pins and obstructions replaced
    set raw [open $views/bgs_top.raw.lef]
    set lines [split [string trimright [read $raw]] \n]
    close $raw

    set out {}
    set obstructed {}
    set section ""
    foreach line $lines {
        if {$section eq "supply"} {
            if {[regexp {^  END (VDD|VSS)\s*$} $line]} { set section "" }
            continue
        }
        if {$section eq "obstruction"} {
            if {[regexp {^    LAYER (\S+) ;} $line -> layer] && $layer ne "Pad"} { lappend obstructed $layer }
            if {[regexp {^  END\s*$} $line]} { set section "" }
            continue
        }
        if {[regexp {^  PIN (VDD|VSS)\s*$} $line]} {
            set section supply
            continue
        }
        if {[regexp {^  OBS\s*$} $line]} {
            set section obstruction
            continue
        }
        if {[regexp {^END bgs_top\s*$} $line]} {
            lappend out {*}$supply_pins "  OBS"
            foreach layer $obstructed {
                lappend out "    LAYER $layer ;" {*}$outline
            }
            lappend out "  END"
        }
        lappend out $line
    }
    if {![llength $obstructed]} {
        error "abstract.tcl: the abstract of the top has no obstructions"
    }

    set lef [open $views/bgs_top.lef w]
    puts $lef [join $out \n]
    close $lef
    file delete $views/bgs_top.raw.lef
}
