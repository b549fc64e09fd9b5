# =============================================================================
# ci_checks.tcl : constraints, macros and supplies after global placement
# =============================================================================
# Fails on a constraint that matches nothing, an unconstrained endpoint, an
# illegal macro or an unconnected supply, in the mode that SIGNOFF_MODE names.

set flow     $::env(FLOW_DIR)
set results  $::env(FLOW_RESULTS)
set stage    $::env(FLOW_STAGE)
source $flow/slice/settings.tcl
source $flow/common/views.tcl

read_db $results/$stage.odb
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set failures {}

# -----------------------------------------------------------------------------
# Constraints that match nothing
# -----------------------------------------------------------------------------
# The queries are wrapped for the reading of the constraints only, so that an
# empty match stops the check instead of passing with a warning.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename $query ::ci_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [::ci_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            error "QUERY $args matches nothing"
        }
        return $found
    }]
}
if {[catch {read_sdc $::env(FLOW_SDC)} message]} {
    lappend failures "constraints: $message"
}
foreach query $queries {
    rename $query {}
    rename ::ci_$query $query
}

# -----------------------------------------------------------------------------
# Unconstrained endpoints and other gaps in the constraints
# -----------------------------------------------------------------------------
source $::env(KIT_RC)
estimate_parasitics -placement
with_output_to_variable gaps { check_setup -verbose }
set gaps [string trim $gaps]
if {$gaps ne ""} {
    lappend failures "constraints are incomplete:\n$gaps"
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        lappend failures "macro $name stands in [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macros $name and [$other getName] overlap"
        }
    }
    lappend macros $inst
}
if {![llength $macros]} {
    lappend failures "no macro found"
}

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set wanted [expr {$kind eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            incr open_supplies
            if {$open_supplies <= 10} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
            }
        }
    }
}
if {$open_supplies > 10} {
    lappend failures "[expr {$open_supplies - 10}] more supply pins are open"
}
# Global placement leaves cells off the rows, so the grid is traced on a
# legalized copy in this session; nothing is written back.
detailed_placement
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "grid of $net: $message"
    }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
if {[llength $failures]} {
    foreach failure $failures {
        puts "CI CHECK FAIL: $failure"
    }
    error "[llength $failures] CI checks failed in mode $::env(SIGNOFF_MODE)"
}
puts "CI CHECK PASS: mode $::env(SIGNOFF_MODE), constraints, endpoints, [llength $macros] macros and supplies"
