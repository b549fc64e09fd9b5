// =============================================================================
// prior_gate.sv : prior convolution, sigmoid lookup and gate
// =============================================================================

module prior_gate (
    input  logic         clock,
    input  logic         reset_n,
    input  logic         test_enable,
    input  logic         prior_valid,
    input  logic [31:0]  prior,
    input  logic [127:0] weight,           // W[c][k] at byte 4c+k
    input  logic [63:0]  bias,             // BIAS[c] at half-word c
    input  logic [511:0] sigmoid_table,    // TABLE[i] at byte i
    input  logic         total_valid,
    input  logic [79:0]  total,            // channel c at 20c
    output logic         result_valid,
    output logic [31:0]  result_data
);

    // =========================================================================
    // Prior convolution
    // =========================================================================

    // The prior arrives six cycles ahead of its total. It is held one cycle
    // first, so the weights are read after a frame-start commit has landed.

    logic [31:0] prior_held;
    logic        prior_held_clock;

    bgs_clock_gate u_prior_held_clock_gate (
        .clock       (clock),
        .enable      (prior_valid),
        .test_enable (test_enable),
        .gated_clock (prior_held_clock)
    );

    always_ff @(posedge prior_held_clock) begin
        prior_held <= prior;
    end

    logic [15:0] term [4][4];

    always_ff @(posedge clock) begin
        for (int c = 0; c < 4; c++) begin
            for (int k = 0; k < 4; k++) begin
                term[c][k] <= 16'(signed'(weight[8*(4*c+k) +: 8]) * signed'({1'b0, prior_held[8*k +: 8]}));
            end
        end
    end

    logic [18:0] sum_next [4];
    logic [18:0] sum      [4];

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            sum_next[c] = 19'(signed'(bias[16*c +: 16]));
            for (int k = 0; k < 4; k++) begin
                sum_next[c] = sum_next[c] + 19'(signed'(term[c][k]));
            end
        end
    end

    always_ff @(posedge clock) begin
        sum <= sum_next;
    end

    // =========================================================================
    // Table index
    // =========================================================================

    logic [5:0] index_next [4];
    logic [5:0] index      [3][4];

    // (z >>> 8) + 32 clamped to 0..63, in 11-bit two's complement
    always_comb begin
        for (int c = 0; c < 4; c++) begin
            logic [10:0] offset;
            offset = sum[c][18:8] + 11'd32;
            if (offset[10]) begin
                index_next[c] = 6'd0;
            end else if (offset[9:6] != 4'd0) begin
                index_next[c] = 6'd63;
            end else begin
                index_next[c] = offset[5:0];
            end
        end
    end

    // Index waits for the total
    always_ff @(posedge clock) begin
        index[0] <= index_next;
        index[1] <= index[0];
        index[2] <= index[1];
    end

    // =========================================================================
    // Feature saturation and table lookup
    // =========================================================================

    logic       gate_valid;
    logic [7:0] feature [4];
    logic [7:0] gate    [4];

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            gate_valid <= 1'b0;
        end else begin
            gate_valid <= total_valid;
        end
    end

    logic lookup_clock;

    bgs_clock_gate u_lookup_clock_gate (
        .clock       (clock),
        .enable      (total_valid),
        .test_enable (test_enable),
        .gated_clock (lookup_clock)
    );

    always_ff @(posedge lookup_clock) begin
        for (int c = 0; c < 4; c++) begin
            logic [11:0] scaled;
            scaled = total[20*c+8 +: 12];
            if (!scaled[11] && (scaled[10:7] != 4'd0)) begin
                feature[c] <= 8'h7F;
            end else if (scaled[11] && (scaled[10:7] != 4'hF)) begin
                feature[c] <= 8'h80;
            end else begin
                feature[c] <= scaled[7:0];
            end
            gate[c] <= sigmoid_table[8*index[2][c] +: 8];
        end
    end

    // =========================================================================
    // Gate product
    // =========================================================================

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= gate_valid;
        end
    end

    logic result_data_clock;

    bgs_clock_gate u_result_data_clock_gate (
        .clock       (clock),
        .enable      (gate_valid),
        .test_enable (test_enable),
        .gated_clock (result_data_clock)
    );

    always_ff @(posedge result_data_clock) begin
        for (int c = 0; c < 4; c++) begin
            // The shift by 8 drops the low byte of the product
            /* verilator lint_off UNUSEDSIGNAL */
            logic [15:0] gated;
            /* verilator lint_on UNUSEDSIGNAL */
            gated = 16'(signed'(feature[c]) * signed'({1'b0, gate[c]}));
            result_data[8*c +: 8] <= gated[15:8];
        end
    end

endmodule
