# =============================================================================
# scan_swap.tcl : swap every flip-flop for its kit scan twin
# =============================================================================
# DFFHQNxN becomes SDFHxN of the same flavour, under the same instance name so
# that registers still pair with the RTL. SE goes to scan_en. Until the chains
# are stitched, SI reads the flop's own D, which adds no path and no function.

proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
        return SDFHx${drive}_ASAP7_75t_$flavour
    }
    return ""
}

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin_name [scan_twin [$master getName]]
    if {$twin_name eq ""} {
        if {[regexp {^(DFF|DHL|DLL)} [$master getName]]} {
            error "scan_swap: [$inst getName] is a [$master getName], which has no scan twin"
        }
        continue
    }
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin eq "NULL"} {
        error "scan_swap: the kit has no $twin_name"
    }

    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [dict get $nets D]
    incr swapped
}
puts "scan_swap: $swapped flip-flops now scan flops"
