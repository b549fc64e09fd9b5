# =============================================================================
# settings.tcl : slice floorplan, grid, pin and placement settings
# =============================================================================
# Lengths in um. scripts/check_floorplan.py reads the plain 'set' lines.

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# 2630 sites by 326 rows; the core keeps two rows and ten sites clear of the
# die edge for the pins and the rails' ends.
set die_width             142.020
set die_height            88.020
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
set scan_chains           10
set scan_balance          0.10
set scan_column           7.0

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
set place_density         0.62
set setup_margin          0
