// =============================================================================
// slice_config.sv : slice weight, bias and table registers
// =============================================================================

module slice_config (
    input  logic         ring_clock,
    input  logic         ring_reset_n,
    input  logic         clock,
    input  logic         reset_n,
    input  logic         test_enable,
    input  logic         register_write,
    input  logic [7:0]   register_address,
    input  logic [15:0]  register_write_data,
    output logic [15:0]  register_read_data,
    input  logic         commit,
    output logic [127:0] weight,          // W[c][k] at byte 4c+k
    output logic [63:0]  bias,            // BIAS[c] at half-word c
    output logic [511:0] sigmoid_table    // TABLE[i] at byte i
);

    // =========================================================================
    // Address map
    // =========================================================================

    localparam logic [4:0] WEIGHT_PAGE = 5'b00010;
    localparam logic [5:0] BIAS_PAGE   = 6'b000110;
    localparam logic [2:0] TABLE_PAGE  = 3'b001;

    logic weight_selected;
    logic bias_selected;
    logic table_selected;

    assign weight_selected = (register_address[7:3] == WEIGHT_PAGE);
    assign bias_selected   = (register_address[7:2] == BIAS_PAGE);
    assign table_selected  = (register_address[7:5] == TABLE_PAGE);

    // =========================================================================
    // Shadow registers, ring domain
    // =========================================================================

    // Each half-word loads on its own gated clock
    /* verilator lint_off MULTIDRIVEN */
    logic [127:0] weight_shadow;
    logic [63:0]  bias_shadow;
    logic [511:0] table_shadow;
    /* verilator lint_on MULTIDRIVEN */

    // Every half-word has its own decode, gate and a constant select. A
    // write at a variable offset flattens to a select starting below bit
    // zero, which the simulator reads as zero instead of taking its in-range
    // bits. The reset term keeps each gate open, so the clear takes effect.
    for (genvar w = 0; w < 8; w++) begin : g_weight_shadow
        logic weight_shadow_enable;
        logic weight_shadow_clock;

        assign weight_shadow_enable = (register_write & weight_selected & (register_address[2:0] == 3'(w)))
                                    | ~ring_reset_n;

        bgs_clock_gate u_weight_shadow_clock_gate (
            .clock       (ring_clock),
            .enable      (weight_shadow_enable),
            .test_enable (test_enable),
            .gated_clock (weight_shadow_clock)
        );

        always_ff @(posedge weight_shadow_clock) begin
            if (!ring_reset_n) begin
                weight_shadow[16*w +: 16] <= '0;
            end else begin
                weight_shadow[16*w +: 16] <= register_write_data;
            end
        end
    end

    for (genvar w = 0; w < 4; w++) begin : g_bias_shadow
        logic bias_shadow_enable;
        logic bias_shadow_clock;

        assign bias_shadow_enable = (register_write & bias_selected & (register_address[1:0] == 2'(w)))
                                  | ~ring_reset_n;

        bgs_clock_gate u_bias_shadow_clock_gate (
            .clock       (ring_clock),
            .enable      (bias_shadow_enable),
            .test_enable (test_enable),
            .gated_clock (bias_shadow_clock)
        );

        always_ff @(posedge bias_shadow_clock) begin
            if (!ring_reset_n) begin
                bias_shadow[16*w +: 16] <= '0;
            end else begin
                bias_shadow[16*w +: 16] <= register_write_data;
            end
        end
    end

    for (genvar w = 0; w < 32; w++) begin : g_table_shadow
        logic table_shadow_enable;
        logic table_shadow_clock;

        assign table_shadow_enable = (register_write & table_selected & (register_address[4:0] == 5'(w)))
                                   | ~ring_reset_n;

        bgs_clock_gate u_table_shadow_clock_gate (
            .clock       (ring_clock),
            .enable      (table_shadow_enable),
            .test_enable (test_enable),
            .gated_clock (table_shadow_clock)
        );

        always_ff @(posedge table_shadow_clock) begin
            if (!ring_reset_n) begin
                table_shadow[16*w +: 16] <= '0;
            end else begin
                table_shadow[16*w +: 16] <= register_write_data;
            end
        end
    end

    always_comb begin
        register_read_data = 16'd0;
        if (weight_selected) begin
            register_read_data = weight_shadow[16*register_address[2:0] +: 16];
        end
        if (bias_selected) begin
            register_read_data = bias_shadow[16*register_address[1:0] +: 16];
        end
        if (table_selected) begin
            register_read_data = table_shadow[16*register_address[4:0] +: 16];
        end
    end

    // =========================================================================
    // Active registers, core domain
    // =========================================================================

    logic active_enable;
    logic active_clock;

    // Clock also runs in reset, so the synchronous clear takes effect
    assign active_enable = commit | ~reset_n;

    bgs_clock_gate u_active_clock_gate (
        .clock       (clock),
        .enable      (active_enable),
        .test_enable (test_enable),
        .gated_clock (active_clock)
    );

    // The shadows are settled data here. The node refuses writes while it is
    // busy, and a ring reset clears them two ring cycles after the request,
    // once no commit can follow.
    always_ff @(posedge active_clock) begin
        if (!reset_n) begin
            weight        <= '0;
            bias          <= '0;
            sigmoid_table <= '0;
        end else begin
            weight        <= weight_shadow;
            bias          <= bias_shadow;
            sigmoid_table <= table_shadow;
        end
    end

endmodule
