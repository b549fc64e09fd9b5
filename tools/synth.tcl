# =============================================================================
# synth.tcl : gatesyn script for one level at the slow corner
# =============================================================================
# Run as: gatesyn tools/synth.tcl, with the environment set by tools.mk.

set top      $::env(SYNTH_TOP)
set results  $::env(SYNTH_RESULTS)
set reports  $::env(SYNTH_REPORTS)
file mkdir $results $reports

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# Kit cells first, since the first file sets the units (ps, fF); the macros'
# views are in ns and pF and come last.
foreach lib $::env(SYNTH_KIT_LIBS) {
    read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(THREADS)

# -----------------------------------------------------------------------------
# Rules for sign-off and scan
# -----------------------------------------------------------------------------
# Registers keep their names and polarity, and constant or equal registers
# stay, so that the sign-off comparison with the RTL pairs them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Logic is optimised across module borders and then grouped back into its
# modules, so the flat netlist names every cell after its unit.
set_keep_hierarchy -all -across

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
read_rtl -top $top {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Instantiated clock gates stay, also those that a constant enable would remove.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *]
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "synth.tcl: [llength $gates] clock gates held"


# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------
synthesize -effort $::env(SYNTH_EFFORT) -stages $results/1_synth_stages

report_results                 > $reports/synth_results.txt
report_cell_usage              > $reports/synth_cells.txt
report_estimate -path_count 4  > $reports/synth_estimate.txt
report_checks -path_count 20   > $reports/synth_paths.txt
write_register_record $results/1_synth.registers.tsv
write_netlist -flat -paths $results/1_synth.v
