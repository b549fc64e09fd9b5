# =============================================================================
# handoff_load.tcl : read one level's LEF and Liberty with their netlist
# =============================================================================
# The views must carry the ports of HANDOFF_CELL_NETLIST, the level's own
# netlist. An empty HANDOFF_NETLIST asks for a wrapper that instances the cell.

set cell       $::env(HANDOFF_CELL)
set corner     $::env(HANDOFF_CORNER)
set report     [open $::env(HANDOFF_REPORT) w]
set problems   0

proc note {text} {
    puts $::report $text
    puts $text
}

proc problem {text} {
    incr ::problems
    note "FAIL $text"
}

proc verdict {} {
    if {$::problems} {
        note "handoff-load: FAIL $::cell at $::corner, $::problems problems"
        close $::report
        exit 1
    }
    note "handoff-load: PASS $::cell at $::corner"
    close $::report
    exit 0
}

# -----------------------------------------------------------------------------
# Ports of the level's own netlist
# -----------------------------------------------------------------------------
# Declarations {name direction msb lsb} ahead of the first wire or instance
proc netlist_ports {path module} {
    set source [open $path]
    set inside 0
    set ports {}
    while {[gets $source line] >= 0} {
        if {!$inside} {
            set inside [regexp "^\\s*module\\s+$module\\s*\\(" $line]
            continue
        }
        if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;} $line -> direction msb lsb name]} {
            lappend ports [list $name $direction $msb $lsb]
        } elseif {[regexp {^\s*(wire|endmodule)\b} $line] || [regexp {^\s*\S+\s+\S+\s*\(} $line]} {
            break
        }
    }
    close $source
    return $ports
}

set ports [netlist_ports $::env(HANDOFF_CELL_NETLIST) $cell]
if {![llength $ports]} {
    problem "no ports of $cell in $::env(HANDOFF_CELL_NETLIST)"
    verdict
}
set port_direction [dict create]
foreach port $ports {
    lassign $port name direction msb lsb
    if {$msb eq ""} {
        dict set port_direction $name $direction
        continue
    }
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        dict set port_direction "$name\[$bit\]" $direction
    }
}
note "netlist: $cell has [llength $ports] ports of [dict size $port_direction] bits"

# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------
foreach lef [concat $::env(KIT_TECH_LEF) $::env(KIT_CELL_LEFS) $::env(HANDOFF_MACRO_LEFS) $::env(HANDOFF_LEF)] {
    if {[catch {read_lef $lef} message]} {
        problem "LEF $lef does not read: $message"
    }
}
set master [[ord::get_db] findMaster $cell]
if {$master eq "NULL" || $master eq ""} {
    problem "no LEF macro $cell in $::env(HANDOFF_LEF)"
    verdict
}
if {[$master getType] ne "BLOCK" || [$master getWidth] <= 0 || [$master getHeight] <= 0} {
    problem "LEF macro $cell is [$master getType], [$master getWidth] by [$master getHeight]"
}

# Signal pins against the netlist, supply pins on their layers
set lef_direction {INPUT input OUTPUT output INOUT inout}
set lef_pins [dict create]
set supply_layers [dict create]
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                dict set supply_layers $name [[$box getTechLayer] getName] 1
            }
        }
        continue
    }
    dict set lef_pins $name [dict get $lef_direction [$mterm getIoType]]
}
foreach supply {VDD VSS} {
    foreach layer $::env(HANDOFF_SUPPLY_LAYERS) {
        if {![dict exists $supply_layers $supply $layer]} {
            problem "LEF pin $supply has no shape on $layer"
        }
    }
}
dict for {name direction} $port_direction {
    if {![dict exists $lef_pins $name]} {
        problem "LEF has no pin $name"
    } elseif {[dict get $lef_pins $name] ne $direction} {
        problem "LEF pin $name is [dict get $lef_pins $name], the netlist's $direction"
    }
}
dict for {name direction} $lef_pins {
    if {![dict exists $port_direction $name]} {
        problem "LEF pin $name is no port of the netlist"
    }
}
set vdd_layers [expr {[dict exists $supply_layers VDD] ? [lsort [dict keys [dict get $supply_layers VDD]]] : "none"}]
note "LEF: $cell [expr {[$master getWidth] / 1000.0}] by [expr {[$master getHeight] / 1000.0}] um,\
    [dict size $lef_pins] signal pins, VDD on $vdd_layers"

# The free box, where another block sits, must hold no obstruction.
if {$::env(HANDOFF_FREE_BOX) ne ""} {
    lassign [lmap value $::env(HANDOFF_FREE_BOX) { expr {round($value * 1000)} }] free_x0 free_y0 free_x1 free_y1
    set inside 0
    foreach box [$master getObstructions] {
        if {[$box xMin] < $free_x1 && [$box xMax] > $free_x0 && [$box yMin] < $free_y1 && [$box yMax] > $free_y0} {
            incr inside
        }
    }
    if {$inside} {
        problem "$inside obstructions lie in the box $::env(HANDOFF_FREE_BOX), which must stay free"
    } else {
        note "LEF: no obstruction in $::env(HANDOFF_FREE_BOX)"
    }
}

# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------
set kit_libs [expr {$corner eq "fast" ? $::env(KIT_LIBS_FAST) : $::env(KIT_LIBS_SLOW)}]
foreach lib [concat $kit_libs $::env(HANDOFF_MACRO_LIBS) $::env(HANDOFF_LIB)] {
    if {[catch {read_liberty $lib} message]} {
        problem "Liberty $lib does not read: $message"
    }
}
set lib_cells [get_lib_cells -quiet */$cell]
if {[llength $lib_cells] != 1} {
    problem "[llength $lib_cells] Liberty cells $cell, one expected"
    verdict
}
set lib_cell [lindex $lib_cells 0]
set arc_sets [llength [$lib_cell timing_arc_sets]]
if {$arc_sets == 0} {
    problem "Liberty cell $cell has no timing arcs"
}
set lib_pins [dict create]
foreach pin [get_lib_pins -quiet */$cell/*] {
    dict set lib_pins [get_name $pin] [get_property $pin direction]
}
dict for {name direction} $port_direction {
    if {![dict exists $lib_pins $name]} {
        problem "Liberty has no pin $name"
    } elseif {[dict get $lib_pins $name] ne $direction} {
        problem "Liberty pin $name is [dict get $lib_pins $name], the netlist's $direction"
    }
}
dict for {name direction} $lib_pins {
    if {![dict exists $port_direction $name]} {
        problem "Liberty pin $name is no port of the netlist"
    }
}
note "Liberty: [get_full_name $lib_cell], [dict size $lib_pins] pins, $arc_sets timing arc sets"

# -----------------------------------------------------------------------------
# Netlist that uses the views
# -----------------------------------------------------------------------------
set netlist $::env(HANDOFF_NETLIST)
set design  $::env(HANDOFF_DESIGN)
if {$netlist eq ""} {
    set netlist $::env(HANDOFF_WRAPPER)
    set wrapper [open $netlist w]
    puts $wrapper "module $design ([join [lmap port $ports { lindex $port 0 }] {, }]);"
    foreach port $ports {
        lassign $port name direction msb lsb
        puts $wrapper [expr {$msb eq "" ? "  $direction $name;" : "  $direction \[$msb:$lsb\] $name;"}]
    }
    set connections [lmap port $ports { format ".%s(%s)" [lindex $port 0] [lindex $port 0] }]
    puts $wrapper "  $cell u_$cell ([join $connections {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
}
if {[catch {read_verilog $netlist} message] || [catch {link_design $design} message]} {
    problem "$design in $netlist does not link: $message"
    verdict
}

# Every leaf instance needs its LEF macro, which linking demands, and its
# Liberty cell, which it does not. Fill, tap and end cells have no signal
# pin and no Liberty cell.
set block [ord::get_db_block]
set physical [dict create]
foreach library [[ord::get_db] getLibs] {
    foreach lef_master [$library getMasters] {
        set signals [lsearch -all -inline -not -regexp [lmap mterm [$lef_master getMTerms] { $mterm getSigType }] {POWER|GROUND}]
        if {![llength $signals]} {
            dict set physical [$lef_master getName] 1
        }
    }
}
set unlinked 0
set views 0
foreach instance [get_cells -hierarchical *] {
    set reference [get_property $instance ref_name]
    if {![dict exists $physical $reference] && [$instance liberty_cell] eq "NULL"} {
        incr unlinked
        if {$unlinked <= 10} {
            problem "instance [get_full_name $instance] of $reference has no Liberty cell"
        }
    }
    if {$reference eq $cell} {
        incr views
    }
}
if {$unlinked > 10} {
    problem "[expr {$unlinked - 10}] more instances without a Liberty cell"
}
set instances [llength [get_cells -hierarchical *]]
if {[llength [$block getInsts]] != $instances} {
    problem "[llength [$block getInsts]] placed instances for $instances in the netlist"
}
if {$views == 0} {
    problem "$design has no instance of $cell"
}
note "netlist: $design linked, $instances instances, $views of $cell"

verdict
