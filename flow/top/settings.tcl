# =============================================================================
# settings.tcl : top floorplan, grid, pin and placement settings
# =============================================================================
# Lengths in um. The outline and macro sites come from floorplan.py.

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
set site                  asap7sc7p5t
set slice_master          bgs_slice
set bank_master           fakeram7_256x32
set queue_master          fakeregfile_64x64

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------
# Rows within the halo of a macro are cut, so that no rail ends under a
# macro grid without a via up.
set tap_master            TAPCELL_ASAP7_75t_R
set tap_distance          25
set macro_row_halo        2.0

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------
# Only M7 crosses a slice. M8 and M9 carry power only.
set signal_layer_bottom   M2
set signal_layer_top      M7
set clock_layer_bottom    M4
set clock_layer_top       M7
set slice_supply_layer    M6
set bank_supply_layer     M4

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
set pin_layers_across     {M4 M6}
set pin_layers_along      {M5 M7}
set pin_spacing_tracks    2

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
# The top's own flops, all on the scan_clk0 phase, in chains scan_in[14:0] to
# scan_out[14:0]; the slices' chains keep their own ports.
set scan_chains           15
set scan_column           7.0

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
set place_density         0.65
set setup_margin          0

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
# Clusters on a 25 um grid over the hub, the arms and the channel's logic,
# and on rows out of their reach, so that no cell is more than 30 um from a
# cluster (design plan, section 6.4).
set spare_pitch           25.0
set spare_reach           30.0
set spare_clusters        58
set spare_share_min       1.0
set spare_share_max       2.0

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------
# Clock wires are estimated on M5, where the trunks run.
set clock_wire_layer      M5
set clock_max_skew        40

# Delay at SS added to the latest slice clk pin, and the cell that makes it,
# about 20 ps a stage
set slice_clock_delay     60
set slice_clock_buffer    BUFx4_ASAP7_75t_R
set slice_clock_step      20

# -----------------------------------------------------------------------------
# Repair after the trees
# -----------------------------------------------------------------------------
set tree_setup_margin     10
set hold_margin           5

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
# A quarter of every layer's tracks is kept back in global routing for the
# detailed router's access to pins and vias.
set route_adjustment      0.25

# Setup is repaired on global routes up to 35 ps. At 5 ps the prior
# sampler's adder paths from row_sum_factor into the queue, whose launch
# flops sit about 115 ps later on the tree than the gated queue registers,
# were left at +25 ps and signed off at +28 ps. The flow reads about 5 ps
# below sign-off on them.
set route_setup_margin    35

# Slew kept in hand on global routes: over the hub strip some detailed
# routes ran far longer than their global routes, and 14 pins then broke the
# slew limit on the extracted wires.
set route_slew_margin     20

# A hold margin just under zero keeps the repair on global routes from
# padding ends that already meet hold: at 5 ps it added 3,402 buffers for
# three ends that missed, and cost 50 ps of setup.
set route_hold_margin     -0.5

# Slew kept in hand on the scan_en and test_mode trees, which extraction
# after detailed routing read 20% slower than the global routes.
set test_slew_margin      25
set route_iterations      64

# -----------------------------------------------------------------------------
# Decoupling cells
# -----------------------------------------------------------------------------
set decap_masters         {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*}

# -----------------------------------------------------------------------------
# Finish
# -----------------------------------------------------------------------------
# Ends that miss on extracted wires are repaired: setup with a little in
# hand, hold up to 9 ps. After routing only the paths from the ring and scan
# inputs into the shadow registers fall below that, so the padding stays on
# those ends.
set eco_setup_margin      3
set eco_hold_margin       9
# A gap takes fillers of its neighbours' threshold flavour.
set filler_masters        {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                           FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
