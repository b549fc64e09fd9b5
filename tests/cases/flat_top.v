// =============================================================================
// flat_top.v : stand-in top netlist for the flat timing check's bad input
// =============================================================================

module bgs_top (input clk, output done);
    bgs_slice u_slice0 (.clk(clk), .done(done));
endmodule
