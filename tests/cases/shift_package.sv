// =============================================================================
// shift_package.sv : chain split of the shift check's bad input
// =============================================================================

package bgs_pkg;
    localparam int TOP_CHAINS   = 8;
    localparam int SLICE_CHAINS = 10;
    localparam int SCAN_CHAINS  = TOP_CHAINS + 4 * SLICE_CHAINS;
endpackage
