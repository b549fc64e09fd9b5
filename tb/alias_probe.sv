// =============================================================================
// alias_probe.sv : group slot of each tap record against its rule
// =============================================================================

// Kept out of the sign-off bench, which must see the design through its
// ports only. The slot is formed from the tap generator's point and base
// registers as the interface specification states it, and compared with the
// word address that the tap generator registers for the tap. A tap with an
// invalid row is never read, so its slot is seen nowhere else.
module alias_probe;
  localparam int SLOTS       = bgs_pkg::SLOTS;
  localparam int BANKS       = bgs_pkg::BANKS;
  localparam int GROUP_SLOTS = bgs_pkg::GROUP_SLOTS;

  // Expected slot field of each record, formed in the cycle of its take
  bit                      expect_valid;
  int                      expect_field[3][4];
  bit                      expect_invalid[3][4];
  int                      expect_bank[3][4];

  // Invalid-row records of the tap generator's output and of each window cell
  bit                      record_invalid[3][4];
  int                      record_bank[3][4];
  bit                      window_invalid[SLOTS][3][4];
  int                      window_bank[SLOTS][3][4];

  string                   test_name;
  longint                  checked;
  longint                  invalid_rows;
  longint                  other_than_mod12;
  longint                  collisions;
  longint                  shareable_collisions;
  longint                  mismatches;

  function automatic int slot_field(int level, int address);
    case (level)
      0:       return (address >> 4) & 15;
      1:       return (address >> 2) & 15;
      default: return (address >> 1) & 7;
    endcase
  endfunction

  function automatic int record_word(int level, int quarter);
    case (level)
      0:       return int'(bgs_tb.dut.u_tap_generator.out_word0[quarter]);
      1:       return 192 | int'(bgs_tb.dut.u_tap_generator.out_word1[quarter]);
      default: return 240 | int'(bgs_tb.dut.u_tap_generator.out_word2[quarter]);
    endcase
  endfunction

  function automatic int window_word(int slot, int level, int quarter);
    case (level)
      0:       return int'(bgs_tb.dut.u_bank_scheduler.slot_word0[slot][quarter]);
      1:       return 192 | int'(bgs_tb.dut.u_bank_scheduler.slot_word1[slot][quarter]);
      default: return 240 | int'(bgs_tb.dut.u_bank_scheduler.slot_word2[slot][quarter]);
    endcase
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
  end

  // Sampled on the falling edge, where the registered state is settled
  always @(negedge bgs_tb.clk) begin
    if (!bgs_tb.dut.u_tap_generator.reset_n) begin
      expect_valid = 0;
    end else begin

      // Record registered at the last edge against its expected slots
      if (expect_valid) begin
        for (int level = 0; level < 3; level++) begin
          for (int quarter = 0; quarter < 4; quarter++) begin
            int field;
            field = slot_field(level, record_word(level, quarter));
            checked++;
            if (field != expect_field[level][quarter]) begin
              mismatches++;
              $error("alias probe: cycle %0d level %0d record %0d holds slot field %0d, the rule gives %0d (row %s)",
                     bgs_tb.cycle, level, quarter, field, expect_field[level][quarter],
                     expect_invalid[level][quarter] ? "invalid" : "valid");
            end
            record_invalid[level][quarter] = expect_invalid[level][quarter];
            record_bank[level][quarter]    = expect_bank[level][quarter];
          end
        end
      end

      // Bank reads of a word that an invalid tap of a window cell aliases
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (bgs_tb.dut.u_bank_scheduler.slot_valid[slot]) begin
          for (int level = 0; level < 3; level++) begin
            for (int quarter = 0; quarter < 4; quarter++) begin
              int bank;
              bank = window_bank[slot][level][quarter];
              if (window_invalid[slot][level][quarter] &&
                  bgs_tb.dut.u_bank_scheduler.bank_grant[bank] &&
                  int'(bgs_tb.dut.u_bank_scheduler.bank_address[bank]) == window_word(slot, level, quarter)) begin
                int head;
                int age;
                int pick_age;
                head     = int'(bgs_tb.dut.u_bank_scheduler.head);
                age      = (slot - head + SLOTS) % SLOTS;
                pick_age = (int'(bgs_tb.dut.u_bank_scheduler.pick_slot_number[bank]) - head + SLOTS) % SLOTS;
                collisions++;
                if (pick_age < age && 32'(bgs_tb.dut.u_bank_scheduler.pick_count) < bgs_pkg::LANE_GROUPS) begin
                  shareable_collisions++;
                end
              end
            end
          end
        end
      end

      // A cell entering the window takes the output record's marks
      if (bgs_tb.dut.u_bank_scheduler.entry) begin
        int tail;
        tail                 = int'(bgs_tb.dut.u_bank_scheduler.tail);
        window_invalid[tail] = record_invalid;
        window_bank[tail]    = record_bank;
      end

      // Slots of the record that the next edge registers
      expect_valid = bgs_tb.dut.u_tap_generator.point_take;
      if (expect_valid) begin
        int base;
        base = int'(bgs_tb.dut.u_tap_generator.base);
        for (int level = 0; level < 3; level++) begin
          for (int k = 0; k < 4; k++) begin
            int y;
            int group;
            int slot;
            int quarter;
            y       = int'($signed(bgs_tb.dut.u_tap_generator.point_y[level])) + k / 2;
            group   = y >>> (2 - level);
            slot    = (base + (((group - base) % 8) + 8) % 8) % GROUP_SLOTS;
            quarter = int'(bgs_tb.dut.u_tap_generator.tap_bank[level][k][1:0]);
            expect_field[level][quarter]   = (level == 2) ? slot >> 1 : slot;
            expect_invalid[level][quarter] = bgs_tb.dut.u_tap_generator.tap_row_invalid[level][k];
            expect_bank[level][quarter]    = int'(bgs_tb.dut.u_tap_generator.tap_bank[level][k]);
            if (expect_invalid[level][quarter]) begin
              invalid_rows++;
              if (slot != ((group % GROUP_SLOTS) + GROUP_SLOTS) % GROUP_SLOTS) other_than_mod12++;
            end
          end
        end
      end
    end
  end

  // The runs that send rows outside the window must reach the rule
  final begin
    $display("alias probe: %0d records checked, %0d taps with an invalid row, %0d of them on a slot other than the row group mod 12, %0d bank reads of a word that an invalid tap in the window aliases (%0d by an older cell with a lane group free), %0d mismatches",
             checked, invalid_rows, other_than_mod12, collisions, shareable_collisions, mismatches);
    if ((test_name == "cases" || test_name == "shared_alias" || test_name == "random") && other_than_mod12 == 0)
      $error("alias probe: the run sent no invalid row whose slot differs from its row group mod 12");
  end
endmodule

bind bgs_tb alias_probe u_alias_probe ();
