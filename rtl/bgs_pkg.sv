// =============================================================================
// bgs_pkg.sv : design parameters of Ratsnake-BGS
// =============================================================================

package bgs_pkg;

    // Sizes
    localparam int LANES       = 28;
    localparam int LANE_GROUPS = LANES / 4;
    localparam int BANKS       = 8;
    localparam int SLOTS       = 4;
    localparam int GROUP_SLOTS = 12;
    localparam int OUT_DEPTH   = 16;
    localparam int QUEUE_DEPTH = 64;

    // Scan chains: the top's own, then each slice's, about 510 flops each
    // (7,632 flops in the top, 4,125 in a slice)
    localparam int TOP_CHAINS   = 15;
    localparam int SLICE_CHAINS = 8;
    localparam int SCAN_CHAINS  = TOP_CHAINS + 4 * SLICE_CHAINS;

    // Fill words offered to the scheduler at once
    localparam int FILL_AHEAD  = 12;

    // Register stages on the grant bus between the scheduler and the slices
    localparam int BROADCAST_STAGES = 1;

endpackage
