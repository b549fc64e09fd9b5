# =============================================================================
# settings.tcl : slice floorplan, grid, pin and placement settings
# =============================================================================
# Lengths in um. scripts/check_floorplan.py reads the plain 'set' lines.

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# 2630 sites by 342 rows; the core keeps two rows and ten sites clear of the
# die edge for the pins and the rails' ends.
set die_width             142.020
set die_height            92.340
set core_margin_x         0.540
set core_margin_y         0.540
set site                  asap7sc7p5t
set utilization_target    54.0
set utilization_tolerance 6.0

# -----------------------------------------------------------------------------
# Banks
# -----------------------------------------------------------------------------
# A row of four back-to-back pairs against the north edge of the core, pins
# outward, with equal pin-access gaps. Gaps of 14.8 um keep every row segment
# beside a bank long enough for its own taps.
set bank_master           fakeram7_256x32
set bank_halo             2.160
set bank_pairs            4

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------
set tap_master            TAPCELL_ASAP7_75t_R
set tap_distance          25
set tap_reach             30

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------
set signal_layer_bottom   M2
set signal_layer_top      M6
set clock_layer_bottom    M4
set clock_layer_top       M6
set supply_pin_layer      M6

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# All signal pins lie on the south edge, on M5 tracks (0.048 um pitch).
set pin_edge              south
set pin_layer             M5
set pin_pitch             0.192
set pin_width             0.024
set pin_depth             0.480

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
set scan_chains           8
set scan_balance          0.10
set scan_column           7.0

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
set place_density         0.62
set setup_margin          0

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
# Clusters on a 25 um grid over the logic, so that no logic cell is more than
# 30 um from a cluster (design plan, section 6.4).
set spare_pitch           25.0
set spare_reach           30.0
set spare_clusters        23
set spare_share_min       1.0
set spare_share_max       2.0

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------
# Clock wires are estimated on M5, where the trees' trunks run. A bank's
# clock gate drives the bank's 25 fF clock pin alone, which an x1 gate does
# with a 200 ps edge at SS.
set clock_wire_layer      M5
set clock_port_buffer     BUFx4_ASAP7_75t_R
set clock_max_skew        30
set bank_clock_gate       ICGx4_ASAP7_75t_R

# -----------------------------------------------------------------------------
# Repair after the trees
# -----------------------------------------------------------------------------
# Hold is repaired this far past the constraints' 8 ps, which flat timing of
# the top takes back. Detailed routes of the bank clocks took up to 8 ps more
# from the gated write-data registers than the global routes showed.
set tree_setup_margin     10
set hold_margin           12

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
# A quarter of every layer's tracks is kept back in global routing for the
# detailed router's access to pins and vias.
set route_adjustment      0.25

# Setup is repaired on global routes up to 30 ps, so that the grid's M3
# straps do not take the slice below the setup margin it is signed off with.
# The flow's timer reads about 6 ps below sign-off's on these paths.
set route_setup_margin    30
set test_slew_margin      25
set route_iterations      64

# -----------------------------------------------------------------------------
# Decoupling cells
# -----------------------------------------------------------------------------
set decap_masters         {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*}

# -----------------------------------------------------------------------------
# Finish
# -----------------------------------------------------------------------------
# Each threshold flavour has fillers of its own, so that implants stay whole
# beside its cells.
set filler_masters        {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
