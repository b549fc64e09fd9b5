# =============================================================================
# ir_grid.tcl : static drop of one level in one activity window
# =============================================================================
# Power per instance comes from the window's SAIF at the typical corner. SRAMs
# and hardened slices get the powers that the IR script computed for them.

proc fail {message} {
    puts "ir: FAIL $message"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
    return $::env($name)
}

proc power_rows {text} {
    # {name total} of each instance row, or {Total total} of the design
    set rows {}
    foreach line [split $text "\n"] {
        set words [regexp -all -inline {\S+} $line]
        if {[llength $words] >= 5 && [string is double -strict [lindex $words 3]]
            && [string is double -strict [lindex $words 0]]} {
            lappend rows [list [lindex $words end] [lindex $words 3]]
        } elseif {[lindex $words 0] eq "Total" && [string is double -strict [lindex $words 4]]} {
            lappend rows [list Total [lindex $words 4]]
        }
    }
    return $rows
}

proc read_table {path} {
    set table [dict create]
    if {$path eq ""} { return $table }
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
        if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
            fail "$path: unparsed line '$line'"
        }
        dict set table [lindex $line 0] [lindex $line 1]
    }
    close $file
    return $table
}

set level   [setting IR_LEVEL]
set report  [setting IR_REPORT]
set supply  [setting IR_SUPPLY]
set saif    [setting IR_SAIF]
set spef    [setting IR_SPEF]
foreach path [concat [setting IR_LEFS] [setting IR_LIBS] [list [setting IR_DEF] $saif $spef]] {
    if {![file exists $path]} { fail "missing input $path" }
}

# -----------------------------------------------------------------------------
# Layout, libraries and parasitics
# -----------------------------------------------------------------------------
foreach lef [setting IR_LEFS] {
    read_lef $lef
}
foreach library [setting IR_LIBS] {
    read_liberty $library
}
read_def [setting IR_DEF]
read_spef $spef

# Wire resistance of the kit. The kit gives M8 and M9 none, so they take the
# extraction rules' values.
source [setting IR_RC]
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set srams [get_cells -quiet * -filter "ref_name =~ fake*"]
set sram_power [read_table [setting IR_SRAM_POWER]]
set output [open $report w]

# -----------------------------------------------------------------------------
# Power of each scope in this window
# -----------------------------------------------------------------------------
# IR_SCOPES can name several instances of one layout: each is read in turn,
# and the grid is solved for the one that draws the most.
set worst ""
set worst_power 0.0
foreach scope [setting IR_SCOPES] {
    read_saif -scope $scope $saif
    # The report counts pins by the source of their activity, and leaves out
    # a source with no pins.
    with_output_to_variable text { report_activity_annotation }
    set counts [dict create]
    foreach {-> source count} [regexp -all -inline -line {^\s*(\w+)\s+(\d+)\s*$} $text] {
        dict set counts $source $count
    }
    if {![dict size $counts]} { fail "$scope: unparsed activity annotation report" }
    set annotated [expr {[dict exists $counts saif] ? [dict get $counts saif] : 0}]
    set missing [expr {[tcl::mathop::+ {*}[dict values $counts]] - $annotated}]
    set coverage [expr {100.0 * $annotated / max(1, $annotated + $missing)}]
    if {$coverage < 95.0} {
        puts $text
        fail [format "%s: %.1f%% of pins have activity from %s, fewer than 95%%" $scope $coverage $saif]
    }

    with_output_to_variable text { report_power }
    set total [lindex [lsearch -inline -index 0 [power_rows $text] Total] 1]
    if {$total eq ""} { fail "$scope: unparsed power report" }
    set prefix [expr {$level eq "slice" ? "[file tail $scope]/" : ""}]
    set views 0.0
    set requirement 0.0
    if {[llength $srams]} {
        # The instance report reaches only a file.
        report_power -instances $srams -digits 6 > $report.srams.txt
        set file [open $report.srams.txt]
        set text [read $file]
        close $file
        if {[llength [power_rows $text]] != [llength $srams]} { fail "$scope: unparsed SRAM power report" }
        foreach row [power_rows $text] {
            lassign $row name power
            set name [string map {\\ {}} $name]
            set views [expr {$views + $power}]
            if {![dict exists $sram_power $prefix$name]} { fail "no SRAM power for $prefix$name" }
            set requirement [expr {$requirement + [dict get $sram_power $prefix$name]}]
        }
    }
    set scope_power [expr {$total - $views + $requirement}]
    set line [format "POWER %s %.6e %.6e %.6e" $scope $scope_power $views $requirement]
    puts $line
    puts $output $line
    if {$worst eq "" || $scope_power > $worst_power} {
        set worst $scope
        set worst_power $scope_power
    }
}
if {$worst ne [lindex [setting IR_SCOPES] end]} {
    read_saif -scope $worst $saif
}

# -----------------------------------------------------------------------------
# Requirement powers: SRAMs at 1.5 mW an access a cycle, slices as computed
# -----------------------------------------------------------------------------
# The grid finds instances by their database names, which keep the escapes.
# The powers are set again before each rail, since a solve does not keep them.
set prefix [expr {$level eq "slice" ? "[file tail $worst]/" : ""}]
set fixed_power [dict create]
foreach instance [[ord::get_db_block] getInsts] {
    if {![string match fake* [[$instance getMaster] getName]]} continue
    set name [$instance getName]
    dict set fixed_power $name [dict get $sram_power $prefix[string map {\\ {}} $name]]
}
if {[info exists ::env(IR_BLOCK_POWER)] && $::env(IR_BLOCK_POWER) ne ""} {
    dict for {block power} [read_table $::env(IR_BLOCK_POWER)] {
        if {[[ord::get_db_block] findInst $block] eq "NULL"} { fail "no instance $block for its power" }
        dict set fixed_power $block $power
    }
}

# -----------------------------------------------------------------------------
# Static drop of each rail
# -----------------------------------------------------------------------------
foreach {net voltage} [list VDD $supply VSS 0.0] {
    set_pdnsim_net_voltage -net $net -voltage $voltage
    set sources {}
    if {[info exists ::env(IR_SOURCES_$net)] && $::env(IR_SOURCES_$net) ne ""} {
        set sources [list -vsrc $::env(IR_SOURCES_$net)]
    } else {
        set sources [list -source_type FULL]
    }
    dict for {name power} $fixed_power {
        set_pdnsim_inst_power -inst $name -power $power
    }
    analyze_power_grid -net $net {*}$sources -voltage_file $report.$net.csv

    # The worst drop seen at any cell's supply pin, from the voltage file
    set file [open $report.$net.csv]
    gets $file header
    if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
        fail "$net: unparsed voltage file header '$header'"
    }
    set drop ""
    set pins 0
    while {[gets $file line] >= 0} {
        set voltage [lindex [split $line ","] end]
        if {![string is double -strict $voltage]} { fail "$net: unparsed voltage file line '$line'" }
        set here [expr {$net eq "VDD" ? $voltage - $supply : $voltage}]
        set here [expr {abs($here)}]
        if {$drop eq "" || $here > $drop} { set drop $here }
        incr pins
    }
    close $file
    if {$pins == 0} { fail "$net: no pin in the voltage file" }
    set line [format "DROP %s %s %.6e" $worst $net $drop]
    puts $line
    puts $output $line
}
close $output
