// =============================================================================
// reserve_probe.sv : kept-free fill bank against its rule
// =============================================================================

// Kept out of the sign-off bench, which must see the design through its
// ports only. The expected bank is formed from the window and the offered
// words as the interface specification states the rule, one cycle ahead of
// fill_escalate, and compared in every cycle after the core reset.
module reserve_probe;
  localparam int FILL_AHEAD = bgs_pkg::FILL_AHEAD;
  localparam int BANKS      = bgs_pkg::BANKS;
  localparam int SLOTS      = bgs_pkg::SLOTS;
  localparam int NO_NEED    = SLOTS;

  logic [BANKS-1:0]      expected;
  logic [FILL_AHEAD-1:0] left_out_word;
  bit                    armed;
  bit                    after_tile_reset;
  longint                checked;
  longint                left_out_cycles;
  longint                mismatches;
  longint                passed_over;

  // Age of the oldest cell with a requested, ungranted tap on the bank
  function automatic int need_of(int bank);
    int head;
    head = int'(bgs_tb.dut.u_bank_scheduler.head);
    for (int age = 0; age < SLOTS; age++) begin
      int slot;
      slot = (head + age) % SLOTS;
      if (bgs_tb.dut.u_bank_scheduler.slot_valid[slot] &&
          (bgs_tb.dut.u_bank_scheduler.slot_pending[slot][0][bank] ||
           bgs_tb.dut.u_bank_scheduler.slot_pending[slot][1][bank] ||
           bgs_tb.dut.u_bank_scheduler.slot_pending[slot][2][bank])) return age;
    end
    return NO_NEED;
  endfunction

  // Offered words older than word w
  function automatic int older_words(int w);
    int count;
    count = 0;
    for (int v = 0; v < FILL_AHEAD; v++) begin
      if (bgs_tb.dut.u_fill_router.fill_offer[v] && bgs_tb.dut.u_fill_router.fill_offer_older[v][w]) count++;
    end
    return count;
  endfunction

  // Due word with the highest need, the oldest among equals
  function automatic int chosen_word();
    int best;
    int best_need;
    int best_age;
    best      = -1;
    best_need = -1;
    best_age  = FILL_AHEAD;
    for (int w = 0; w < FILL_AHEAD; w++) begin
      if (bgs_tb.dut.u_fill_router.fill_offer[w] && bgs_tb.dut.u_fill_router.word_wait[w] >= 7) begin
        int need;
        int age;
        need = need_of(int'(bgs_tb.dut.u_fill_router.fill_offer_bank[w]));
        age  = older_words(w);
        if (need > best_need || (need == best_need && age < best_age)) begin
          best      = w;
          best_need = need;
          best_age  = age;
        end
      end
    end
    return best;
  endfunction

  // Sampled on the falling edge, where the registered state is settled
  always @(negedge bgs_tb.clk) begin
    if (!bgs_tb.dut.u_fill_router.reset_n) begin
      armed = 0;
    end else begin
      logic [FILL_AHEAD-1:0] written;
      int                    word;
      written = bgs_tb.dut.u_bank_scheduler.fill_accept ? bgs_tb.dut.u_bank_scheduler.fill_accept_word : '0;

      // Bank left out against the rule
      if (armed && !after_tile_reset) begin
        checked++;
        if (bgs_tb.dut.u_bank_scheduler.fill_escalate != expected) begin
          mismatches++;
          $error("reserve probe: cycle %0d leaves out banks %b, the rule gives %b",
                 bgs_tb.cycle, bgs_tb.dut.u_bank_scheduler.fill_escalate, expected);
        end
      end

      // Left-out word passed over only for an older word
      if (armed && !after_tile_reset && (|left_out_word)) begin
        left_out_cycles++;
        for (int w = 0; w < FILL_AHEAD; w++) begin
          if (left_out_word[w] && bgs_tb.dut.u_fill_router.fill_offer[w] && !written[w]) begin
            bit older_written;
            older_written = 0;
            for (int v = 0; v < FILL_AHEAD; v++) begin
              older_written = older_written | (written[v] && bgs_tb.dut.u_fill_router.fill_offer_older[v][w]);
            end
            if (older_written) passed_over++;
            else begin
              mismatches++;
              $error("reserve probe: cycle %0d leaves the left-out word at place %0d unwritten with no older word written",
                     bgs_tb.cycle, w);
            end
          end
        end
      end

      // Next cycle's expectation from this cycle's state
      word          = chosen_word();
      expected      = (word < 0) ? '0 : (BANKS'(1) << bgs_tb.dut.u_fill_router.fill_offer_bank[word]);
      left_out_word = (word < 0) ? '0 : (FILL_AHEAD'(1) << word);
      after_tile_reset = bgs_tb.dut.tile_reset;
      armed         = 1;
    end
  end

  final begin
    $display("reserve probe: %0d cycles checked, %0d with a word's bank left out, %0d left-out words passed over for an older one, %0d mismatches",
             checked, left_out_cycles, passed_over, mismatches);
    if (checked == 0 || left_out_cycles == 0) $error("reserve probe: the rule was never exercised");
  end
endmodule

bind bgs_tb reserve_probe u_reserve_probe ();
