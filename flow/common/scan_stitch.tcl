# =============================================================================
# scan_stitch.tcl : stitch the scan flops into chains by location
# =============================================================================
# Needs placed scan flops and ports scan_in[k], scan_out[k]. The flops are
# grouped by the clock root that reaches them (a clock mux or a port), and
# each group is walked in a snake over columns from west to east. Every chain
# takes an equal share of each group's walk, the smaller groups first, so
# that every chain ends in the largest group: outside shift, scan_out is then
# timed against the same clock as the ports beside it. Within a group the
# flops behind one clock gate follow each other, in the order in which the
# snake first meets each gate, so that a chain crosses between gated
# branches, whose shift clocks are skewed, as seldom as possible. SDFH has
# only QN, so every flop inverts the shifted bit; the chain list says how
# many times.

proc clock_root {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} {
            return [expr {[llength [$net getBTerms]] ? "port [[lindex [$net getBTerms] 0] getName]" : ""}]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(ICG|BUF|INV|CKINV|CKBUF|HB)} $master]} {
            return [$inst getName]
        }
        set iterm [expr {[regexp {^ICG} $master] ? [$inst findITerm CLK] : [$inst findITerm A]}]
    }
    return ""
}

# The clock gate nearest to a clock pin, through repeaters, or none
proc clock_gate {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^ICG} $master]} { return [$inst getName] }
        if {![regexp {^(BUF|INV|CKINV|CKBUF|HB)} $master]} { return "" }
        set iterm [$inst findITerm A]
    }
    return ""
}

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set column_width [expr {round($scan_column * $micron)}]

# -----------------------------------------------------------------------------
# Scan flops by clock root, each walked in a snake over columns
# -----------------------------------------------------------------------------
set groups [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
        error "scan_stitch: no clock root found for [$inst getName]"
    }
    lassign [$inst getLocation] x y
    set column [expr {$x / $column_width}]
    set height [expr {$column % 2 ? -$y : $y}]
    set gate [clock_gate [$inst findITerm CLK]]
    dict lappend groups $root [list $column $height [$inst getName] $inst $gate]
}

set by_size {}
dict for {root members} $groups {
    lappend by_size [list [llength $members] $root]
}
set walks {}
foreach entry [lsort -integer -index 0 $by_size] {
    set root [lindex $entry 1]
    set members [lsort -integer -index 1 [dict get $groups $root]]
    set members [lsort -integer -index 0 $members]
    set by_gate [dict create]
    foreach member $members {
        dict lappend by_gate [lindex $member 4] [lindex $member 3]
    }
    puts "scan_stitch: [llength $members] flops behind $root, [dict size $by_gate] gated branches"
    lappend walks [concat {*}[dict values $by_gate]]
}

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------
set order {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length 0
    foreach walk $walks {
        set first [expr {$chain * [llength $walk] / $scan_chains}]
        set last  [expr {($chain + 1) * [llength $walk] / $scan_chains - 1}]
        lappend order {*}[lrange $walk $first $last]
        incr length [expr {$last - $first + 1}]
    }
    lappend lengths $length
}

# A chain must not end on a synchronizer's first stage, which would then
# drive a scan port straight from a possibly metastable flop. Such a last
# flop trades places with the nearest flop before it in its chain.
set first 0
foreach length $lengths {
    set last [expr {$first + $length - 1}]
    set index $last
    while {$index > $first && [string match *first_stage* [[lindex $order $index] getName]]} {
        incr index -1
    }
    if {$index != $last} {
        set swapped [lindex $order $last]
        lset order $last [lindex $order $index]
        lset order $index $swapped
    }
    set first [expr {$last + 1}]
}

set flops [llength $order]
set ties {}
set chain_list [open $results/scan_chains.txt w]
puts $chain_list "# chain flops inversions: then the flops from scan_in to scan_out"
set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set last  [expr {$first + [lindex $lengths $chain] - 1}]
    set input  [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$input eq "NULL" || $output eq "NULL"} {
        error "scan_stitch: no port scan_in\[$chain\] or scan_out\[$chain\]"
    }

    # The chain starts at its input port's net.
    set previous [$input getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input connect $previous
    }
    set names {}
    for {set index $first} {$index <= $last} {incr index} {
        set flop [lindex $order $index]
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$flop findITerm QN] getNet]
        lappend names [string map {\\ {}} [$flop getName]]
    }

    # The output port's buffer, or the port itself, leaves the tie cell for
    # the last flop's output.
    set port_net [$output getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    set driver_inst [expr {$driver eq "" ? "" : [$driver getInst]}]
    if {$driver_inst ne "" && [regexp {^BUF} [[$driver_inst getMaster] getName]]} {
        set buffer_input [$driver_inst findITerm A]
        lappend ties [$buffer_input getNet]
        $buffer_input disconnect
        $buffer_input connect $previous
    } else {
        if {$driver ne ""} {
            lappend ties $port_net
            $driver disconnect
        }
        $output disconnect
        $output connect $previous
    }
    puts $chain_list "$chain [llength $names] [llength $names] [join $names { }]"
    set first [expr {$last + 1}]
}
close $chain_list

# Tie cells left without a load go, with their nets.
foreach net [lsort -unique $ties] {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads || [llength [$net getBTerms]]} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^TIE} [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    odb::dbNet_destroy $net
}
puts "scan_stitch: $flops flops in $scan_chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
