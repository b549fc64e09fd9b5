// =============================================================================
// router_probe.sv : fill router state at each tile reset
// =============================================================================

// Kept out of the sign-off bench, which must see the design through its
// ports only. Compiled with the bench, it tells the tile_reset run whether a
// tile reset found offered fill words of two row groups.
module router_probe;
  import bgs_tb_pkg::*;

  initial bgs_tb.probe_attached = 1;

  // Sampled on the falling edge, where the router's signals are settled
  always @(negedge bgs_tb.clk) begin
    if (bgs_tb.dut.tile_reset) begin
      int offered[2];
      offered = '{0, 0};
      for (int word = 0; word < bgs_pkg::FILL_AHEAD; word++) begin
        if (bgs_tb.dut.u_fill_router.fill_offer[word]) offered[bgs_tb.dut.u_fill_router.word_group[word]]++;
      end
      bgs_tb.tile_resets++;
      if (offered[0] > 0 && offered[1] > 0) bgs_tb.spanning_resets++;
      if (bgs_tb.dut.u_fill_router.closing) bgs_tb.closing_resets++;
      bgs_tb.note($sformatf("tile reset at feature word %0d: offered %0d of even and %0d of odd groups, closing %0d",
                            bgs_tb.tile_words, offered[0], offered[1], bgs_tb.dut.u_fill_router.closing));
    end
  end
endmodule

bind bgs_tb router_probe u_router_probe ();
