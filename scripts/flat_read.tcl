# =============================================================================
# flat_read.tcl : both levels linked flat, with their parasitics
# =============================================================================
# Sourced by the flat timing and clock skew scripts, which set check_name.
# Reads CHECKS_CORNER and the file lists from the environment.

proc fail {message} {
    puts "$::check_name: FAIL $message"
    exit 1
}

proc input_file {variable} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail "$variable is not set"
    }
    return $::env($variable)
}

set corner [input_file CHECKS_CORNER]
set top_netlist   [input_file CHECKS_TOP_NETLIST]
set slice_netlist [input_file CHECKS_SLICE_NETLIST]
set top_spef      [input_file CHECKS_TOP_SPEF]
set slice_spef    [input_file CHECKS_SLICE_SPEF]
set libraries     [input_file CHECKS_LIBS]

foreach path [concat $libraries [list $top_netlist $slice_netlist]] {
    if {![file exists $path]} { fail "missing input $path" }
}

# Parasitics come from the routed layouts. Without them this is no sign-off
# figure, so the session stops here.
foreach path [list $top_spef $slice_spef] {
    if {![file exists $path]} { fail "no SPEF $path" }
}

# -----------------------------------------------------------------------------
# Libraries and netlists
# -----------------------------------------------------------------------------
foreach library $libraries {
    read_liberty $library
}
read_verilog $slice_netlist
read_verilog $top_netlist
link_design bgs_top

set partitions [get_cells * -filter "ref_name == bgs_slice"]
if {[llength $partitions] == 0} { fail "no bgs_slice instance in $top_netlist" }

# -----------------------------------------------------------------------------
# Parasitics: the top's, and the slice's once for each instance
# -----------------------------------------------------------------------------
read_spef $top_spef
foreach partition $partitions {
    read_spef -path [get_full_name $partition] $slice_spef
}
puts "$::check_name: [llength $partitions] slices linked flat at the $corner corner"

# Every driver with a load must carry parasitics from one of the files, or
# the SPEF is not of these netlists. Outputs that drive no load are left out.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated {}
set counted 0
foreach line [split $text "\n"] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count]} {
        incr counted
        continue
    }
    set name [string trim $line]
    if {$name eq ""} continue
    if {[get_pins -quiet $name] ne ""} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        fail "unparsed parasitic annotation report line '$name'"
    }
    if {$net eq ""} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] + [llength $outputs] == 0} continue
    lappend unannotated $name
}
if {$counted != 2} { fail "unparsed parasitic annotation report" }
if {[llength $unannotated]} {
    fail "[llength $unannotated] drivers without parasitics, first [lrange $unannotated 0 2]"
}

# -----------------------------------------------------------------------------
# Clock gates in shift
# -----------------------------------------------------------------------------
# The timer passes no clock edge through an ICG whose SE is held at 1, which
# leaves every register behind it untimed in shift. The gate passes the clock
# either way while SE is high, so SE is held at 0 with ENA left free: the
# clock then propagates, and the gating check is kept.
proc open_clock_gates {} {
    set gates [get_cells -hierarchical * -filter "ref_name =~ ICG*"]
    if {[llength $gates]} {
        set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
    }
    puts "$::check_name: SE held at 0 on [llength $gates] clock gates"
}
