# =============================================================================
# pdn.tcl : power grid of the top, rails to the M9 bump mesh
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Hub grid
# -----------------------------------------------------------------------------

define_pdn_grid -name hub -voltage_domains CORE

# rails
add_pdn_stripe -grid hub -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid hub -layer M2 -width 0.018 -followpins

# signal layers, sparse; M7 a little denser, since each slice draws its
# whole current through the M7 to M6 vias over it
add_pdn_stripe -grid hub -layer M5 -width 0.12  -spacing 0.072 -pitch 4.32 -offset 1.5
add_pdn_stripe -grid hub -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 1.5
add_pdn_stripe -grid hub -layer M7 -width 0.544 -spacing 1.0   -pitch 7.2  -offset 2.0

# Power-only layers: a VDD and VSS pair every 5 um, centred on multiples of
# 5 um, so that pairs run under every bump site of the 50 um checkerboard.
# The slices' current crosses these straps to reach the M6 pins under them:
# with one pair of 1.6 um straps every 10 um the drop there read 2.8%.
add_pdn_stripe -grid hub -layer M8 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 3.75
add_pdn_stripe -grid hub -layer M9 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 3.75

# Vias above M6 use wider cut pitches to keep V6 and V8 cut spacing legal.
add_pdn_connect -grid hub -layers {M1 M2}
add_pdn_connect -grid hub -layers {M2 M5}
add_pdn_connect -grid hub -layers {M5 M6}
add_pdn_connect -grid hub -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid hub -layers {M7 M8}
add_pdn_connect -grid hub -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Slices: supplies on M6, joined from M7
# -----------------------------------------------------------------------------

define_pdn_grid -macro -cells $slice_master -name slices -grid_over_boundary -voltage_domains CORE \
    -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid slices -layers [list $slice_supply_layer M7] -cut_pitch {0.34 0.08}

# -----------------------------------------------------------------------------
# SRAMs: supplies on M4, joined by M5 straps
# -----------------------------------------------------------------------------

define_pdn_grid -macro -cells [list $bank_master $queue_master] -name srams \
    -grid_over_boundary -voltage_domains CORE -halo {1 1 1 1}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid srams -layers [list $bank_supply_layer M5]
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

# The platform gives M8 and M9 no resistance, which stops grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
