# =============================================================================
# pins.tcl : pin edges of the top, placed by connectivity
# =============================================================================

proc edge_region {edge} {
    lassign $edge side low high
    return "$side:$low-$high"
}

# NPU streams, core clock and reset on the west edge of the hub
set_io_pin_constraint -region [edge_region [dict get $pin_edges west]] \
    -pin_names [get_ports {clk rst_n offs_* feat_* fused_*}]

# map fill and ring around the gap between u_slice2 and u_slice3
set_io_pin_constraint -region [edge_region [dict get $pin_edges south]] \
    -pin_names [get_ports {map_* ring_*}]

# scan and test on the east edge below the notch
set_io_pin_constraint -region [edge_region [dict get $pin_edges east]] \
    -pin_names [get_ports {scan_* test_mode}]

place_pins -hor_layers $pin_layers_across -ver_layers $pin_layers_along \
    -min_distance $pin_spacing_tracks -min_distance_in_tracks
