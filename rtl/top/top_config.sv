// =============================================================================
// top_config.sv : shadow and active registers of the top node
// =============================================================================

module top_config (
    input  logic                          ring_clock,
    input  logic                          ring_reset_n,
    input  logic                          clock,
    input  logic                          reset_n,
    input  logic                          test_enable,

    // Ring node register port
    input  logic                          register_write,
    input  logic [7:0]                    register_address,
    input  logic [15:0]                   register_write_data,
    output logic [15:0]                   register_read_data,
    input  logic                          commit,

    // Active configuration
    output logic [23:0]                   origin_x,
    output logic [23:0]                   origin_y,
    output logic [15:0]                   column_step_x,
    output logic [15:0]                   column_step_y,
    output logic [15:0]                   row_step_x,
    output logic [15:0]                   row_step_y,
    output logic [9:0]                    line_length,
    output logic [7:0]                    prior_step
);

    // -------------------------------------------------------------------------
    // Register map
    // -------------------------------------------------------------------------

    localparam logic [7:0] ORIGIN_X_LOW  = 8'h01;
    localparam logic [7:0] ORIGIN_X_HIGH = 8'h02;
    localparam logic [7:0] ORIGIN_Y_LOW  = 8'h03;
    localparam logic [7:0] ORIGIN_Y_HIGH = 8'h04;
    localparam logic [7:0] COLUMN_STEP_X = 8'h05;
    localparam logic [7:0] COLUMN_STEP_Y = 8'h06;
    localparam logic [7:0] ROW_STEP_X    = 8'h07;
    localparam logic [7:0] ROW_STEP_Y    = 8'h08;
    localparam logic [7:0] LINE_LENGTH   = 8'h09;
    localparam logic [7:0] PRIOR_STEP    = 8'h0A;

    // -------------------------------------------------------------------------
    // Shadow registers, ring_clk domain
    // -------------------------------------------------------------------------

    /* verilator lint_off MULTIDRIVEN */
    logic [23:0]                          shadow_origin_x;
    logic [23:0]                          shadow_origin_y;
    /* verilator lint_on MULTIDRIVEN */
    logic [15:0]                          shadow_column_step_x;
    logic [15:0]                          shadow_column_step_y;
    logic [15:0]                          shadow_row_step_x;
    logic [15:0]                          shadow_row_step_y;
    logic [9:0]                           shadow_line_length;
    logic [7:0]                           shadow_prior_step;

    // Write selects, with the reset so that the shadows clear
    logic                                 origin_x_low_enable;
    logic                                 origin_x_low_clock;
    logic                                 origin_x_high_enable;
    logic                                 origin_x_high_clock;
    logic                                 origin_y_low_enable;
    logic                                 origin_y_low_clock;
    logic                                 origin_y_high_enable;
    logic                                 origin_y_high_clock;
    logic                                 column_step_x_enable;
    logic                                 column_step_x_clock;
    logic                                 column_step_y_enable;
    logic                                 column_step_y_clock;
    logic                                 row_step_x_enable;
    logic                                 row_step_x_clock;
    logic                                 row_step_y_enable;
    logic                                 row_step_y_clock;
    logic                                 line_length_enable;
    logic                                 line_length_clock;
    logic                                 prior_step_enable;
    logic                                 prior_step_clock;

    assign origin_x_low_enable  = (register_write & (register_address == ORIGIN_X_LOW)) | ~ring_reset_n;
    assign origin_x_high_enable = (register_write & (register_address == ORIGIN_X_HIGH)) | ~ring_reset_n;
    assign origin_y_low_enable  = (register_write & (register_address == ORIGIN_Y_LOW)) | ~ring_reset_n;
    assign origin_y_high_enable = (register_write & (register_address == ORIGIN_Y_HIGH)) | ~ring_reset_n;
    assign column_step_x_enable = (register_write & (register_address == COLUMN_STEP_X)) | ~ring_reset_n;
    assign column_step_y_enable = (register_write & (register_address == COLUMN_STEP_Y)) | ~ring_reset_n;
    assign row_step_x_enable    = (register_write & (register_address == ROW_STEP_X)) | ~ring_reset_n;
    assign row_step_y_enable    = (register_write & (register_address == ROW_STEP_Y)) | ~ring_reset_n;
    assign line_length_enable   = (register_write & (register_address == LINE_LENGTH)) | ~ring_reset_n;
    assign prior_step_enable    = (register_write & (register_address == PRIOR_STEP)) | ~ring_reset_n;

    bgs_clock_gate u_origin_x_low_clock_gate (
        .clock       (ring_clock),
        .enable      (origin_x_low_enable),
        .test_enable (test_enable),
        .gated_clock (origin_x_low_clock)
    );

    always_ff @(posedge origin_x_low_clock) begin
        if (!ring_reset_n) begin
            shadow_origin_x[15:0] <= '0;
        end else begin
            shadow_origin_x[15:0] <= register_write_data;
        end
    end

    bgs_clock_gate u_origin_x_high_clock_gate (
        .clock       (ring_clock),
        .enable      (origin_x_high_enable),
        .test_enable (test_enable),
        .gated_clock (origin_x_high_clock)
    );

    always_ff @(posedge origin_x_high_clock) begin
        if (!ring_reset_n) begin
            shadow_origin_x[23:16] <= '0;
        end else begin
            shadow_origin_x[23:16] <= register_write_data[7:0];
        end
    end

    bgs_clock_gate u_origin_y_low_clock_gate (
        .clock       (ring_clock),
        .enable      (origin_y_low_enable),
        .test_enable (test_enable),
        .gated_clock (origin_y_low_clock)
    );

    always_ff @(posedge origin_y_low_clock) begin
        if (!ring_reset_n) begin
            shadow_origin_y[15:0] <= '0;
        end else begin
            shadow_origin_y[15:0] <= register_write_data;
        end
    end

    bgs_clock_gate u_origin_y_high_clock_gate (
        .clock       (ring_clock),
        .enable      (origin_y_high_enable),
        .test_enable (test_enable),
        .gated_clock (origin_y_high_clock)
    );

    always_ff @(posedge origin_y_high_clock) begin
        if (!ring_reset_n) begin
            shadow_origin_y[23:16] <= '0;
        end else begin
            shadow_origin_y[23:16] <= register_write_data[7:0];
        end
    end

    bgs_clock_gate u_column_step_x_clock_gate (
        .clock       (ring_clock),
        .enable      (column_step_x_enable),
        .test_enable (test_enable),
        .gated_clock (column_step_x_clock)
    );

    always_ff @(posedge column_step_x_clock) begin
        if (!ring_reset_n) begin
            shadow_column_step_x <= '0;
        end else begin
            shadow_column_step_x <= register_write_data;
        end
    end

    bgs_clock_gate u_column_step_y_clock_gate (
        .clock       (ring_clock),
        .enable      (column_step_y_enable),
        .test_enable (test_enable),
        .gated_clock (column_step_y_clock)
    );

    always_ff @(posedge column_step_y_clock) begin
        if (!ring_reset_n) begin
            shadow_column_step_y <= '0;
        end else begin
            shadow_column_step_y <= register_write_data;
        end
    end

    bgs_clock_gate u_row_step_x_clock_gate (
        .clock       (ring_clock),
        .enable      (row_step_x_enable),
        .test_enable (test_enable),
        .gated_clock (row_step_x_clock)
    );

    always_ff @(posedge row_step_x_clock) begin
        if (!ring_reset_n) begin
            shadow_row_step_x <= '0;
        end else begin
            shadow_row_step_x <= register_write_data;
        end
    end

    bgs_clock_gate u_row_step_y_clock_gate (
        .clock       (ring_clock),
        .enable      (row_step_y_enable),
        .test_enable (test_enable),
        .gated_clock (row_step_y_clock)
    );

    always_ff @(posedge row_step_y_clock) begin
        if (!ring_reset_n) begin
            shadow_row_step_y <= '0;
        end else begin
            shadow_row_step_y <= register_write_data;
        end
    end

    bgs_clock_gate u_line_length_clock_gate (
        .clock       (ring_clock),
        .enable      (line_length_enable),
        .test_enable (test_enable),
        .gated_clock (line_length_clock)
    );

    always_ff @(posedge line_length_clock) begin
        if (!ring_reset_n) begin
            shadow_line_length <= '0;
        end else begin
            shadow_line_length <= register_write_data[9:0];
        end
    end

    bgs_clock_gate u_prior_step_clock_gate (
        .clock       (ring_clock),
        .enable      (prior_step_enable),
        .test_enable (test_enable),
        .gated_clock (prior_step_clock)
    );

    always_ff @(posedge prior_step_clock) begin
        if (!ring_reset_n) begin
            shadow_prior_step <= '0;
        end else begin
            shadow_prior_step <= register_write_data[7:0];
        end
    end

    always_comb begin
        case (register_address)
            ORIGIN_X_LOW:  register_read_data = shadow_origin_x[15:0];
            ORIGIN_X_HIGH: register_read_data = {8'h00, shadow_origin_x[23:16]};
            ORIGIN_Y_LOW:  register_read_data = shadow_origin_y[15:0];
            ORIGIN_Y_HIGH: register_read_data = {8'h00, shadow_origin_y[23:16]};
            COLUMN_STEP_X: register_read_data = shadow_column_step_x;
            COLUMN_STEP_Y: register_read_data = shadow_column_step_y;
            ROW_STEP_X:    register_read_data = shadow_row_step_x;
            ROW_STEP_Y:    register_read_data = shadow_row_step_y;
            LINE_LENGTH:   register_read_data = {6'h00, shadow_line_length};
            PRIOR_STEP:    register_read_data = {8'h00, shadow_prior_step};
            default:       register_read_data = 16'h0000;
        endcase
    end

    // -------------------------------------------------------------------------
    // Active registers, clk domain
    // -------------------------------------------------------------------------

    logic                                 active_enable;
    logic                                 active_clock;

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
            origin_x      <= '0;
            origin_y      <= '0;
            column_step_x <= '0;
            column_step_y <= '0;
            row_step_x    <= '0;
            row_step_y    <= '0;
            line_length   <= '0;
            prior_step    <= '0;
        end else begin
            origin_x      <= shadow_origin_x;
            origin_y      <= shadow_origin_y;
            column_step_x <= shadow_column_step_x;
            column_step_y <= shadow_column_step_y;
            row_step_x    <= shadow_row_step_x;
            row_step_y    <= shadow_row_step_y;
            line_length   <= shadow_line_length;
            prior_step    <= shadow_prior_step;
        end
    end

endmodule
