# =============================================================================
# pdn.tcl : slice power grid, M1 to M6
# =============================================================================
# Rails on M1 and M2 under the rows, straps on M5 and M6 at a 5.4 um pitch.
# The M6 straps are the block's supply pins, which the top meets from M7.
# The banks' VDD and VSS run along M4 and are tapped by the M5 straps above.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.540 -offset 0     -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.540 -offset 0     -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -pitch 5.400 -offset 0.300 -spacing 0.072
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 5.400 -offset 0.513 -spacing 0.096

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# -----------------------------------------------------------------------------
# Banks
# -----------------------------------------------------------------------------
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $bank_master \
    -orient {R0 MY MX R180} -halo [list $bank_halo $bank_halo $bank_halo $bank_halo]
add_pdn_connect -grid banks -layers {M4 M5}

pdngen
