// =============================================================================
// fill_router.sv : feature stream to tile fill writes
// =============================================================================

module fill_router
    import bgs_pkg::*;
(
    input  logic                          clock,
    input  logic                          reset_n,
    input  logic                          port_enable,
    input  logic                          tile_reset,
    input  logic                          test_enable,

    // Feature stream
    input  logic                          feat_tvalid,
    output logic                          feat_tready,
    input  logic [127:0]                  feat_tdata,
    input  logic                          feat_tuser,

    // Scoreboard
    input  logic [GROUP_SLOTS-1:0]        slot_free,
    output logic                          allocate,
    output logic [3:0]                    allocate_slot,
    output logic [8:0]                    allocate_group,
    output logic                          complete,
    output logic [3:0]                    complete_slot,

    // Fill words offered to the scheduler
    output logic [FILL_AHEAD-1:0]         fill_offer,
    /* verilator lint_off MULTIDRIVEN */
    output logic [FILL_AHEAD-1:0][2:0]    fill_offer_bank,
    output logic [FILL_AHEAD-1:0][7:0]    fill_offer_address,
    /* verilator lint_on MULTIDRIVEN */
    output logic [FILL_AHEAD-1:0][FILL_AHEAD-1:0] fill_offer_older,
    output logic [BANKS-1:0]              fill_escalate,
    input  logic [BANKS-1:0][SLOTS-1:0]   bank_need,
    input  logic                          fill_accept,
    input  logic [FILL_AHEAD-1:0]         fill_accept_word,

    // Fill data bus, a quarter per slice
    output logic [127:0]                  fill_data
);

    localparam int BUFFER_DEPTH  = 2;
    localparam int FILL_PATIENCE = 8;

    // -------------------------------------------------------------------------
    // Input buffer
    // -------------------------------------------------------------------------

    // Each entry loads on its own gated clock
    /* verilator lint_off MULTIDRIVEN */
    logic [BUFFER_DEPTH-1:0][127:0]       buffer_data;
    logic [BUFFER_DEPTH-1:0]              buffer_first;
    /* verilator lint_on MULTIDRIVEN */
    logic                                 write_pointer;
    logic                                 read_pointer;
    logic [1:0]                           buffer_count;
    logic [1:0]                           buffer_count_next;
    logic                                 ready;
    logic                                 push;
    logic                                 pop;
    logic                                 head_valid;
    logic                                 head_first;
    logic [127:0]                         head_data;

    assign feat_tready = ready & port_enable;
    assign push        = feat_tvalid & feat_tready;
    assign head_valid  = (buffer_count != 2'd0);
    assign head_first  = buffer_first[read_pointer];
    assign head_data   = buffer_data[read_pointer];

    // A free entry takes the port's word every cycle, so the port's valid
    // only moves the pointers and never enables the wide registers
    for (genvar e = 0; e < BUFFER_DEPTH; e++) begin : g_buffer
        logic buffer_enable;
        logic buffer_clock;

        assign buffer_enable = (32'(buffer_count) < BUFFER_DEPTH) & (write_pointer == 1'(e));

        bgs_clock_gate u_buffer_clock_gate (
            .clock       (clock),
            .enable      (buffer_enable),
            .test_enable (test_enable),
            .gated_clock (buffer_clock)
        );

        always_ff @(posedge buffer_clock) begin
            buffer_data[e]  <= feat_tdata;
            buffer_first[e] <= feat_tuser;
        end
    end

    assign buffer_count_next = buffer_count + 2'(push) - 2'(pop);

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            write_pointer <= 1'b0;
            read_pointer  <= 1'b0;
            buffer_count  <= '0;
            ready         <= 1'b0;
        end else begin
            write_pointer <= write_pointer ^ push;
            read_pointer  <= read_pointer ^ pop;
            buffer_count  <= buffer_count_next;
            ready         <= (32'(buffer_count_next) < BUFFER_DEPTH);
        end
    end

    // -------------------------------------------------------------------------
    // Group sequencing
    // -------------------------------------------------------------------------

    logic                                 filling;
    logic                                 first_pending;
    logic                                 allocated;
    logic [8:0]                           group;
    logic [3:0]                           group_slot;
    logic [1:0]                           level;
    logic [1:0]                           row;
    logic [4:0]                           column;
    logic                                 discard;
    logic                                 row_end;
    logic                                 level_end;
    logic                                 group_end;
    logic                                 group_slot_free;
    logic                                 word_ready;
    logic                                 take;

    always_comb begin
        group_slot_free = 1'b0;
        for (int s = 0; s < GROUP_SLOTS; s++) begin
            if (32'(group_slot) == s) begin
                group_slot_free = slot_free[s];
            end
        end
    end

    // Every tile reset takes the next tile stream in order. A frame that ends
    // before its stream begins leaves that stream owed, and it is discarded
    // whole when it comes. A first word waits at the head while a group is
    // filling.
    logic [3:0]                           owed;
    logic                                 owed_none;
    logic                                 start;

    assign owed_none  = (owed == 4'd0);
    assign start      = ~filling & head_valid & head_first & owed_none;
    assign discard    = ~filling & head_valid & (~head_first | ~owed_none);
    assign word_ready = filling & allocated & head_valid & (~head_first | first_pending);
    assign pop        = discard | take;

    assign allocate       = filling & ~allocated & group_slot_free;
    assign allocate_slot  = group_slot;
    assign allocate_group = group;

    assign row_end   = (column == (5'd31 >> level));
    assign level_end = row_end & (row == (2'd3 >> level));
    assign group_end = level_end & (level == 2'd2);

    always_ff @(posedge clock) begin
        if (!reset_n || tile_reset) begin
            filling       <= 1'b0;
            first_pending <= 1'b0;
            allocated     <= 1'b0;
            level         <= '0;
            row           <= '0;
        end else begin
            if (start) begin
                filling       <= 1'b1;
                first_pending <= 1'b1;
            end
            if (allocate) begin
                allocated <= 1'b1;
            end
            if (take) begin
                first_pending <= 1'b0;
                if (row_end) begin
                    row <= level_end ? 2'd0 : row + 1'b1;
                end
                if (level_end) begin
                    level <= group_end ? 2'd0 : level + 1'b1;
                end
                if (group_end) begin
                    allocated <= 1'b0;
                end
            end
        end
    end

    // Column of the next word
    logic                                 column_enable;
    logic                                 column_clock;

    assign column_enable = take | ~reset_n | tile_reset;

    bgs_clock_gate u_column_clock_gate (
        .clock       (clock),
        .enable      (column_enable),
        .test_enable (test_enable),
        .gated_clock (column_clock)
    );

    always_ff @(posedge column_clock) begin
        if (!reset_n || tile_reset) begin
            column <= '0;
        end else begin
            column <= row_end ? 5'd0 : column + 1'b1;
        end
    end

    // Group number and slot
    logic                                 group_enable;
    logic                                 group_clock;

    assign group_enable = (take & group_end) | ~reset_n | tile_reset;

    bgs_clock_gate u_group_clock_gate (
        .clock       (clock),
        .enable      (group_enable),
        .test_enable (test_enable),
        .gated_clock (group_clock)
    );

    always_ff @(posedge group_clock) begin
        if (!reset_n || tile_reset) begin
            group      <= '0;
            group_slot <= '0;
        end else begin
            group      <= group + 1'b1;
            group_slot <= (32'(group_slot) == GROUP_SLOTS - 1) ? 4'd0 : group_slot + 1'b1;
        end
    end

    // The stream of a reset tile is owed while its first word has not been
    // taken in, also when that word still waits at the head
    logic                                 owe;
    logic                                 repay;
    logic                                 owed_up;
    logic                                 owed_down;
    logic                                 owed_enable;
    logic                                 owed_clock;

    assign owe         = tile_reset & (~filling | first_pending);
    assign repay       = discard & head_first;
    assign owed_up     = owe & ~repay & (owed != 4'd15);
    assign owed_down   = repay & ~owe;
    assign owed_enable = owed_up | owed_down | ~reset_n;

    bgs_clock_gate u_owed_clock_gate (
        .clock       (clock),
        .enable      (owed_enable),
        .test_enable (test_enable),
        .gated_clock (owed_clock)
    );

    always_ff @(posedge owed_clock) begin
        if (!reset_n) begin
            owed <= '0;
        end else if (owed_up) begin
            owed <= owed + 1'b1;
        end else begin
            owed <= owed - 1'b1;
        end
    end

    // Bank and word of the next word
    logic                                 pixel_y0;
    logic                                 pixel_y1;
    logic [2:0]                           word_bank;
    logic [7:0]                           word_address;

    always_comb begin
        case (level)
            2'd0: begin
                pixel_y0     = row[0];
                pixel_y1     = row[1];
                word_address = {group_slot, row[1], column[4:2]};
            end
            2'd1: begin
                pixel_y0     = row[0];
                pixel_y1     = group[0];
                word_address = {2'b11, group_slot, column[3:2]};
            end
            default: begin
                pixel_y0     = group[0];
                pixel_y1     = group[1];
                word_address = {4'b1111, group_slot[3:1], column[2]};
            end
        endcase
        word_bank = {column[1] ^ pixel_y1, pixel_y0, column[0]};
    end

    // -------------------------------------------------------------------------
    // Words offered to the scheduler
    // -------------------------------------------------------------------------

    // Four consecutive words of a row lie in four banks, so offering the next
    // FILL_AHEAD words lets a write find a bank that no tap takes. A written
    // place takes a new word a cycle later, so FILL_AHEAD - 1 words are
    // offered most of the time. Words of a group may be written out of order;
    // the group turns resident when its last word has been taken in and none
    // of its words is left.
    /* verilator lint_off MULTIDRIVEN */
    logic [FILL_AHEAD-1:0][127:0]         word_data;
    logic [FILL_AHEAD-1:0]                word_group;
    logic [FILL_AHEAD-1:0][3:0]           word_wait;
    logic [FILL_AHEAD-1:0][BANKS-1:0]     word_bank_select;
    /* verilator lint_on MULTIDRIVEN */
    logic [FILL_AHEAD-1:0]                free_word;
    logic [FILL_AHEAD-1:0]                chosen;
    logic                                 closing;
    logic                                 closing_group;
    logic [3:0]                           closing_slot;
    logic [FILL_AHEAD-1:0]                accepted_word;

    // Lowest free place for the next word. A new word is younger than every
    // word offered now; the order of a place that empties is rewritten when
    // it takes its next word.
    always_comb begin
        logic found;
        found = 1'b0;
        for (int w = 0; w < FILL_AHEAD; w++) begin
            free_word[w] = ~fill_offer[w];
            chosen[w]    = free_word[w] & ~found;
            found        = found | free_word[w];
        end
    end

    // The closing group's words must leave before the next group's last one
    // comes in, which the buffer's size keeps from happening
    assign take = word_ready & ~(&fill_offer) & ~(closing & group_end);

    always_ff @(posedge clock) begin
        if (!reset_n || tile_reset) begin
            fill_offer       <= '0;
            fill_offer_older <= '0;
            closing          <= 1'b0;
            accepted_word    <= '0;
        end else begin
            for (int w = 0; w < FILL_AHEAD; w++) begin
                if (fill_accept && fill_accept_word[w]) begin
                    fill_offer[w] <= 1'b0;
                end
                if (take && chosen[w]) begin
                    fill_offer[w] <= 1'b1;
                    for (int v = 0; v < FILL_AHEAD; v++) begin
                        fill_offer_older[v][w] <= fill_offer[v];
                        fill_offer_older[w][v] <= 1'b0;
                    end
                end
            end
            if (take && group_end) begin
                closing <= 1'b1;
            end else if (complete) begin
                closing <= 1'b0;
            end
            accepted_word <= fill_accept_word & {FILL_AHEAD{fill_accept}};
        end
    end

    for (genvar w = 0; w < FILL_AHEAD; w++) begin : g_word
        logic word_enable;
        logic word_clock;

        assign word_enable = take & chosen[w];

        bgs_clock_gate u_word_clock_gate (
            .clock       (clock),
            .enable      (word_enable),
            .test_enable (test_enable),
            .gated_clock (word_clock)
        );

        always_ff @(posedge word_clock) begin
            word_data[w]          <= head_data;
            word_group[w]         <= group[0];
            fill_offer_bank[w]    <= word_bank;
            fill_offer_address[w] <= word_address;
            word_bank_select[w]   <= BANKS'(1) << word_bank;
        end
    end

    // Closing group
    logic                                 closing_enable;
    logic                                 closing_clock;

    assign closing_enable = take & group_end;

    bgs_clock_gate u_closing_clock_gate (
        .clock       (clock),
        .enable      (closing_enable),
        .test_enable (test_enable),
        .gated_clock (closing_clock)
    );

    always_ff @(posedge closing_clock) begin
        closing_group <= group[0];
        closing_slot  <= group_slot;
    end

    // A group is complete once its last word is in and no word of it is left
    logic [FILL_AHEAD-1:0]                closing_words;

    always_comb begin
        for (int w = 0; w < FILL_AHEAD; w++) begin
            closing_words[w] = fill_offer[w] & (word_group[w] == closing_group);
        end
    end

    assign complete      = closing & ~(|closing_words);
    assign complete_slot = closing_slot;

    // -------------------------------------------------------------------------
    // Waiting words
    // -------------------------------------------------------------------------

    // A word that has waited FILL_PATIENCE - 1 cycles is due. The bank kept
    // free of taps is that of the due word whose bank is needed first by the
    // youngest cell, or by no cell, so a bank of the head is kept free only
    // when every due word lies on one. The oldest word wins among equals.
    // The mask is set from registered state alone, so a word written in the
    // cycle it is chosen still masks its bank for one cycle.
    logic [FILL_AHEAD-1:0]                due;
    logic [FILL_AHEAD-1:0][SLOTS-1:0]     word_need;
    logic [FILL_AHEAD-1:0]                reserve;
    logic [BANKS-1:0]                     escalate_next;

    // Each word's bank is also kept one-hot, so the need lookup and the mask
    // below start from a register rather than from a decode of high fanout
    always_comb begin
        for (int w = 0; w < FILL_AHEAD; w++) begin
            due[w]       = fill_offer[w] & (32'(word_wait[w]) >= FILL_PATIENCE - 1);
            word_need[w] = '0;
            for (int b = 0; b < BANKS; b++) begin
                word_need[w] = word_need[w] | (bank_need[b] & {SLOTS{word_bank_select[w][b]}});
            end
        end
    end

    // Needs are thermometers by age, so a bank needed later has a need that
    // is a strict subset of the other's
    always_comb begin
        escalate_next = '0;
        for (int w = 0; w < FILL_AHEAD; w++) begin
            logic ahead;
            ahead = 1'b0;
            for (int v = 0; v < FILL_AHEAD; v++) begin
                if (v != w) begin
                    logic later;
                    logic same;
                    later = |(word_need[w] & ~word_need[v]);
                    same  = (word_need[v] == word_need[w]);
                    ahead = ahead | (due[v] & (later | (same & fill_offer_older[v][w])));
                end
            end
            reserve[w] = due[w] & ~ahead;
            escalate_next = escalate_next | (word_bank_select[w] & {BANKS{reserve[w]}});
        end
    end

    always_ff @(posedge clock) begin
        if (!reset_n || tile_reset) begin
            fill_escalate <= '0;
        end else begin
            fill_escalate <= escalate_next;
        end
    end

    for (genvar w = 0; w < FILL_AHEAD; w++) begin : g_wait
        logic wait_enable;
        logic wait_clock;

        assign wait_enable = (take & chosen[w]) | (fill_offer[w] & (32'(word_wait[w]) < FILL_PATIENCE));

        bgs_clock_gate u_wait_clock_gate (
            .clock       (clock),
            .enable      (wait_enable),
            .test_enable (test_enable),
            .gated_clock (wait_clock)
        );

        always_ff @(posedge wait_clock) begin
            if (take && chosen[w]) begin
                word_wait[w] <= '0;
            end else begin
                word_wait[w] <= word_wait[w] + 1'b1;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Fill data
    // -------------------------------------------------------------------------

    // The word written in the last cycle is selected by a registered choice
    // and stays in place for that cycle, since a freed place takes a new
    // word only a cycle after it is freed.
    always_comb begin
        fill_data = '0;
        for (int w = 0; w < FILL_AHEAD; w++) begin
            if (accepted_word[w]) begin
                fill_data = fill_data | word_data[w];
            end
        end
    end

endmodule
