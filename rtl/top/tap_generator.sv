// =============================================================================
// tap_generator.sv : twelve tap records and window check per cell
// =============================================================================

module tap_generator
    import bgs_pkg::*;
(
    input  logic                          clock,
    input  logic                          reset_n,
    input  logic                          tile_reset,
    input  logic                          test_enable,

    // Cell from the walker
    input  logic                          in_valid,
    output logic                          in_ready,
    input  logic [15:0]                   in_position_x,
    input  logic [15:0]                   in_position_y,
    input  logic [2:0][7:0]               in_offset_x,
    input  logic [2:0][7:0]               in_offset_y,
    input  logic [2:0][3:0]               in_level_weight,
    input  logic                          in_advance,
    input  logic                          in_frame_start,

    // Tap records to the scheduler
    output logic                          out_valid,
    input  logic                          out_ready,
    output logic [2:0][BANKS-1:0]         out_request,
    output logic [2:0][3:0][7:0]          out_address,
    output logic [2:0][3:0][7:0]          out_weight,
    output logic [15:0]                   out_groups,
    output logic                          out_advance,
    output logic                          out_frame_start,
    output logic                          out_error
);

    // -------------------------------------------------------------------------
    // Stage 1: sampling point of each level
    // -------------------------------------------------------------------------

    logic                      point_valid;
    logic                      point_ready;
    logic [2:0][11:0]          point_x;
    logic [2:0][11:0]          point_y;
    logic [2:0][3:0][8:0]      point_bilinear;
    logic [2:0][3:0]           point_level_weight;
    logic [2:0][3:0]           point_nonzero;
    logic                      point_advance;
    logic                      point_frame_start;

    logic [2:0][15:0]          sample_x;
    logic [2:0][15:0]          sample_y;
    logic [2:0][3:0][8:0]      bilinear;
    logic [2:0][3:0]           nonzero;

    // Fractions from their own 4-bit sums, then the bilinear weights. The tap
    // weight (bilinear * lw) >> 4 is nonzero exactly when the bilinear weight
    // reaches 16 / lw rounded up, which is known here, a stage ahead of the
    // product.
    always_comb begin
        for (int l = 0; l < 3; l++) begin
            logic [3:0] fraction_x;
            logic [3:0] fraction_y;
            logic [4:0] threshold;
            case (in_level_weight[l])
                4'd0:    threshold = 5'd31;
                4'd1:    threshold = 5'd16;
                4'd2:    threshold = 5'd8;
                4'd3:    threshold = 5'd6;
                4'd4:    threshold = 5'd4;
                4'd5:    threshold = 5'd4;
                4'd6:    threshold = 5'd3;
                4'd7:    threshold = 5'd3;
                default: threshold = 5'd2;
            endcase
            sample_x[l] = 16'($signed(in_position_x) >>> l) + {{8{in_offset_x[l][7]}}, in_offset_x[l]};
            sample_y[l] = 16'($signed(in_position_y) >>> l) + {{8{in_offset_y[l][7]}}, in_offset_y[l]};
            fraction_x  = in_position_x[l +: 4] + in_offset_x[l][3:0];
            fraction_y  = in_position_y[l +: 4] + in_offset_y[l][3:0];
            for (int k = 0; k < 4; k++) begin
                logic [4:0] column_factor;
                logic [4:0] row_factor;
                column_factor  = (k % 2 == 1) ? 5'(fraction_x) : 5'd16 - 5'(fraction_x);
                row_factor     = (k / 2 == 1) ? 5'(fraction_y) : 5'd16 - 5'(fraction_y);
                bilinear[l][k] = 9'(column_factor) * 9'(row_factor);
                nonzero[l][k]  = (in_level_weight[l] != 4'd0) & (bilinear[l][k] >= 9'(threshold));
            end
        end
    end

    assign in_ready    = ~point_valid | point_ready;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            point_valid <= 1'b0;
        end else if (in_ready) begin
            point_valid <= in_valid;
        end
    end

    logic                      point_enable;
    logic                      point_clock;

    assign point_enable = in_ready & in_valid;

    bgs_clock_gate u_point_clock_gate (
        .clock       (clock),
        .enable      (point_enable),
        .test_enable (test_enable),
        .gated_clock (point_clock)
    );

    always_ff @(posedge point_clock) begin
        for (int l = 0; l < 3; l++) begin
            point_x[l]            <= sample_x[l][15:4];
            point_y[l]            <= sample_y[l][15:4];
            point_bilinear[l]     <= bilinear[l];
            point_level_weight[l] <= in_level_weight[l];
            point_nonzero[l]      <= nonzero[l];
        end
        point_advance     <= in_advance;
        point_frame_start <= in_frame_start;
    end

    // -------------------------------------------------------------------------
    // Window base
    // -------------------------------------------------------------------------

    logic [8:0]                base;
    logic [3:0]                base_slot;
    logic                      point_take;

    logic                      base_enable;
    logic                      base_clock;

    assign point_take  = point_valid & point_ready;
    assign base_enable = (point_take & point_advance) | ~reset_n | tile_reset;

    bgs_clock_gate u_base_clock_gate (
        .clock       (clock),
        .enable      (base_enable),
        .test_enable (test_enable),
        .gated_clock (base_clock)
    );

    always_ff @(posedge base_clock) begin
        if (!reset_n || tile_reset) begin
            base      <= '0;
            base_slot <= '0;
        end else begin
            base      <= base + 1'b1;
            base_slot <= (32'(base_slot) == GROUP_SLOTS - 1) ? 4'd0 : base_slot + 1'b1;
        end
    end

    // -------------------------------------------------------------------------
    // Stage 2: tap records
    // -------------------------------------------------------------------------

    logic [2:0][3:0]           tap_issued;
    logic [2:0][3:0]           tap_row_invalid;
    logic [2:0][3:0][2:0]      tap_bank;
    logic [2:0][3:0][7:0]      tap_address;
    logic [2:0][3:0][7:0]      tap_weight;
    logic [2:0][3:0][3:0]      tap_group;

    always_comb begin
        for (int l = 0; l < 3; l++) begin
            for (int k = 0; k < 4; k++) begin
                logic [12:0] x;
                logic [12:0] y;
                logic [7:0]  group;
                logic [9:0]  group_offset;
                logic [4:0]  slot_sum;
                logic [3:0]  slot;
                logic        row_inside;
                logic        column_inside;
                logic [12:0] product;

                x = {point_x[l][11], point_x[l]} + 13'(k % 2);
                y = {point_y[l][11], point_y[l]} + 13'(k / 2);

                // Rows and columns inside the level
                row_inside    = ~y[12] & ((y >> (10 - l)) == 13'd0);
                column_inside = ~x[12] & ((x >> (5 - l)) == 13'd0);

                // Row group against the window [base, base + 7]
                group        = 8'(y[9:0] >> (2 - l));
                group_offset = {2'b00, group} - {1'b0, base};
                row_inside   = row_inside & (group_offset[9:3] == 7'd0);

                // Group slot, then the bank map
                slot_sum = {1'b0, base_slot} + {2'b00, group_offset[2:0]};
                slot     = (32'(slot_sum) >= GROUP_SLOTS) ? 4'(slot_sum - 5'(GROUP_SLOTS)) : slot_sum[3:0];

                tap_bank[l][k] = {x[1] ^ y[1], y[0], x[0]};
                case (l)
                    0:       tap_address[l][k] = {slot, y[1], x[4:2]};
                    1:       tap_address[l][k] = {2'b11, slot, x[3:2]};
                    default: tap_address[l][k] = {4'b1111, slot[3:1], x[2]};
                endcase

                // Bilinear weight times level weight, in 1/256
                product          = 13'(point_bilinear[l][k]) * 13'(point_level_weight[l]);
                tap_weight[l][k] = 8'(product >> 4);

                tap_row_invalid[l][k] = ~row_inside;
                tap_issued[l][k]      = row_inside & column_inside;
                tap_group[l][k]       = group[3:0];
            end
        end
    end

    // Requests by bank and records by the bank's low bits. A tap with weight 0
    // adds nothing, so it requests no bank, but its group is still waited for.
    // Needed groups are marked by their number mod 16, which no two groups of
    // the scoreboard's twelve share.
    logic [2:0][BANKS-1:0]     record_request;
    logic [2:0][3:0][7:0]      record_address;
    logic [2:0][3:0][7:0]      record_weight;
    logic [15:0]               record_groups;

    always_comb begin
        record_request = '0;
        record_address = '0;
        record_weight  = '0;
        record_groups  = '0;
        for (int l = 0; l < 3; l++) begin
            for (int k = 0; k < 4; k++) begin
                if (tap_issued[l][k]) begin
                    record_request[l][tap_bank[l][k]] = point_nonzero[l][k];
                    record_groups[tap_group[l][k]]    = 1'b1;
                end
                record_address[l][tap_bank[l][k][1:0]] = tap_address[l][k];
                record_weight[l][tap_bank[l][k][1:0]]  = tap_weight[l][k];
            end
        end
    end

    // Level 1 and 2 words lie at 192 and 240 and up, so their top bits are
    // constant and are not registered
    logic [3:0][7:0]           out_word0;
    logic [3:0][5:0]           out_word1;
    logic [3:0][3:0]           out_word2;

    always_comb begin
        for (int q = 0; q < 4; q++) begin
            out_address[0][q] = out_word0[q];
            out_address[1][q] = {2'b11, out_word1[q]};
            out_address[2][q] = {4'b1111, out_word2[q]};
        end
    end

    assign point_ready = ~out_valid | out_ready;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            out_valid <= 1'b0;
        end else if (point_ready) begin
            out_valid <= point_valid;
        end
    end

    logic                      record_clock;

    bgs_clock_gate u_record_clock_gate (
        .clock       (clock),
        .enable      (point_take),
        .test_enable (test_enable),
        .gated_clock (record_clock)
    );

    always_ff @(posedge record_clock) begin
        out_request     <= record_request;
        for (int q = 0; q < 4; q++) begin
            out_word0[q] <= record_address[0][q];
            out_word1[q] <= record_address[1][q][5:0];
            out_word2[q] <= record_address[2][q][3:0];
        end
        out_weight      <= record_weight;
        out_groups      <= record_groups;
        out_advance     <= point_advance;
        out_frame_start <= point_frame_start;
        out_error       <= |tap_row_invalid;
    end

endmodule
