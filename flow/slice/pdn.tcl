# =============================================================================
# pdn.tcl : slice power grid, M1 to M6
# =============================================================================
# Rails on M1 and M2 under the rows, straps on M5 and M6 at a 5.4 um pitch,
# and ties of both nets on M3 between the M5 straps.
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

# The signal pins on M5 along the south edge reach 0.48 um into the die, and
# an M5 strap keeps 0.072 um from them, so every strap above a pin group ends
# at the lowest M6 strap and misses the VSS rail of the first row at 0.54 um.
# That rail met 11 of the 27 VSS straps and ran 32 um between two of them.
# VDD's lowest rail, at 0.81 um, meets every strap. M3 straps of VSS halfway
# between the M5 straps join each VSS rail to the next, so that the edge rail
# is fed every 5.4 um through the rail above it.
# In the channel between the second and third bank pairs (rails from 65.77
# to 76.25 um) the VSS straps at 65.64 and 76.44 um fall in the banks' halos
# and the VDD strap at 65.83 um meets the rails only at their ends, where most
# get no via: each rail there had one strap, 5 um from its far end, where the
# banks' clock root buffer and hold buffers sit. The VSS ties above join those
# rails at 68.04 and 73.44 um; M3 straps of VDD at 1.16 um past each M5 pitch
# (66.50 and 71.90 um there) do the same for VDD, 0.7 um from the rails' west
# end.
add_pdn_stripe -grid core -layer M3 -width 0.090 -pitch 5.400 -offset 2.700 -nets VSS
add_pdn_stripe -grid core -layer M3 -width 0.090 -pitch 5.400 -offset 1.160 -nets VDD
add_pdn_connect -grid core -layers {M2 M3}

# -----------------------------------------------------------------------------
# Banks
# -----------------------------------------------------------------------------
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $bank_master \
    -orient {R0 MY MX R180} -halo [list $bank_halo $bank_halo $bank_halo $bank_halo]
add_pdn_connect -grid banks -layers {M4 M5}

pdngen
