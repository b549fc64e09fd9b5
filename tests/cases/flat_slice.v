// =============================================================================
// flat_slice.v : stand-in slice netlist for the flat timing check's bad input
// =============================================================================

module bgs_slice (input clk, output done);
    BUFx2_ASAP7_75t_R u_buffer (.A(clk), .Y(done));
endmodule
