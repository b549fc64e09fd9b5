# =============================================================================
# spares.tcl : spare-cell clusters over the placed logic
# =============================================================================
# Sourced by each level's placement stage once global placement has ended,
# so that detailed placement legalizes the spares with the rest. The level's
# settings give spare_pitch.

set spare_mix  {DFFHQNx1_ASAP7_75t_R 2 AO22x1_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 INVx1_ASAP7_75t_R 2 XOR2x1_ASAP7_75t_R 1 OAI21x1_ASAP7_75t_R 1 BUFx4_ASAP7_75t_R 1}
set spare_ties {TIELOx1_ASAP7_75t_R 2 TIEHIx1_ASAP7_75t_R 1}

# Inputs of these masters are tied high, all others low.
set spare_tied_high {NAND2x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R}

set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set pitch  [expr {round($spare_pitch * $micron)}]

# -----------------------------------------------------------------------------
# Rows
# -----------------------------------------------------------------------------
# Global placement can leave cells over a block or the notch, where no row
# lies, so only logic over a row counts.
set first_row  [lindex [$block getRows] 0]
set row_height [[$first_row getSite] getHeight]
set row_offset [expr {[[$first_row getBBox] yMin] % $row_height}]
set row_spans  [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set key [expr {([$box yMin] - $row_offset) / $row_height}]
    dict lappend row_spans $key [list [$box xMin] [$box xMax]]
}

proc on_row {x y} {
    global row_spans row_height row_offset
    set key [expr {($y - $row_offset) / $row_height}]
    if {![dict exists $row_spans $key]} { return 0 }
    foreach span [dict get $row_spans $key] {
        if {$x >= [lindex $span 0] && $x < [lindex $span 1]} { return 1 }
    }
    return 0
}

# -----------------------------------------------------------------------------
# Logic by bin
# -----------------------------------------------------------------------------
# A bin of the pitch that holds any logic cell gets one cluster, at the place
# whose largest distance along the routes to that logic is least: the middle
# of the logic's extent in x + y and in x - y.
set bins [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {![on_row $x $y]} continue
    set key [list [expr {$x / $pitch}] [expr {$y / $pitch}]]
    set sum [expr {$x + $y}]
    set difference [expr {$x - $y}]
    if {[dict exists $bins $key]} {
        lassign [dict get $bins $key] count sum_low sum_high difference_low difference_high
        set sum_low  [expr {min($sum_low, $sum)}]
        set sum_high [expr {max($sum_high, $sum)}]
        set difference_low  [expr {min($difference_low, $difference)}]
        set difference_high [expr {max($difference_high, $difference)}]
    } else {
        lassign [list 0 $sum $sum $difference $difference] count sum_low sum_high difference_low difference_high
    }
    dict set bins $key [list [incr count] $sum_low $sum_high $difference_low $difference_high]
}

set places {}
foreach key [lsort -dictionary [dict keys $bins]] {
    lassign [dict get $bins $key] count sum_low sum_high difference_low difference_high
    set sum [expr {($sum_low + $sum_high) / 2}]
    set difference [expr {($difference_low + $difference_high) / 2}]
    lappend places [list [expr {($sum + $difference) / 2}] [expr {($sum - $difference) / 2}] $count]
}

# -----------------------------------------------------------------------------
# Rows out of reach
# -----------------------------------------------------------------------------
# Repairs after this stage place buffers on any row, also where no logic
# stood. A bin whose rows' middle lies beyond the reach of every cluster so
# far gets a cluster there too.
set extents [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set y0 [$box yMin]
    set y1 [$box yMax]
    for {set column [expr {[$box xMin] / $pitch}]} {$column * $pitch < [$box xMax]} {incr column} {
        set x0 [expr {max([$box xMin], $column * $pitch)}]
        set x1 [expr {min([$box xMax], ($column + 1) * $pitch)}]
        set key [list $column [expr {$y0 / $pitch}]]
        if {[dict exists $extents $key]} {
            lassign [dict get $extents $key] low_x low_y high_x high_y
            dict set extents $key [list [expr {min($low_x, $x0)}] [expr {min($low_y, $y0)}] \
                [expr {max($high_x, $x1)}] [expr {max($high_y, $y1)}]]
        } else {
            dict set extents $key [list $x0 $y0 $x1 $y1]
        }
    }
}
set reach [expr {$spare_reach * $micron}]
foreach key [lsort -dictionary [dict keys $extents]] {
    lassign [dict get $extents $key] low_x low_y high_x high_y
    set middle_x [expr {($low_x + $high_x) / 2}]
    set middle_y [expr {($low_y + $high_y) / 2}]
    set nearest inf
    foreach place $places {
        lassign $place x y
        set nearest [expr {min($nearest, abs($x - $middle_x) + abs($y - $middle_y))}]
    }
    if {$nearest > $reach} { lappend places [list $middle_x $middle_y 0] }
}

# -----------------------------------------------------------------------------
# Clusters
# -----------------------------------------------------------------------------
# The cells of a cluster start side by side on one row, centred on the
# cluster's place; detailed placement moves them onto free sites.
set cluster 0
set spare_report [open $reports/3_spares.txt w]
puts $spare_report [format "%-8s %10s %10s %8s" cluster x_um y_um logic]
foreach place $places {
    lassign $place centre_x centre_y count
    puts $spare_report [format "%-8d %10.2f %10.2f %8d" $cluster \
        [expr {$centre_x / $micron}] [expr {$centre_y / $micron}] $count]

    set members {}
    foreach {name number} [concat $spare_ties $spare_mix] {
        for {set copy 0} {$copy < $number} {incr copy} { lappend members $name }
    }
    set width 0
    foreach name $members {
        incr width [[[ord::get_db] findMaster $name] getWidth]
    }
    set x [expr {$centre_x - $width / 2}]

    set index 0
    set lows {}
    set high ""
    foreach name $members {
        set master [[ord::get_db] findMaster $name]
        set inst [odb::dbInst_create $block $master spare_${cluster}_${index}]
        $inst setLocation $x $centre_y
        $inst setPlacementStatus PLACED
        incr x [$master getWidth]
        incr index

        # Tie cells drive a net each; every other spare has its inputs on them.
        if {[regexp {^TIE(LO|HI)} $name -> level]} {
            set net [odb::dbNet_create $block [$inst getName]_tie]
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} { $iterm connect $net }
            }
            if {$level eq "LO"} { lappend lows $net } else { set high $net }
            $inst setDoNotTouch 1
            continue
        }

        # Flops stay free of dont_touch, with their clock pin tied low, so
        # that the clock tree builder never meets them.
        set input 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            if {$name in $spare_tied_high} {
                $iterm connect $high
            } else {
                $iterm connect [lindex $lows [expr {$input % [llength $lows]}]]
                incr input
            }
        }
        if {![regexp {^DFF} $name]} { $inst setDoNotTouch 1 }
    }
    foreach net [concat $lows $high] { $net setDoNotTouch 1 }
    incr cluster
}
close $spare_report
global_connect
puts "spares: $cluster clusters of [llength $members] cells, pitch $spare_pitch um"
