// =============================================================================
// four_state_gate_top.sv : stand-in top with an unknown gate enable
// =============================================================================

module bgs_top (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          offs_tvalid,
    output logic          offs_tready,
    input  logic [63:0]   offs_tdata,
    input  logic          feat_tvalid,
    output logic          feat_tready,
    input  logic [127:0]  feat_tdata,
    input  logic          feat_tuser,
    output logic          fused_tvalid,
    input  logic          fused_tready,
    output logic [127:0]  fused_tdata,
    output logic [1:0]    fused_tuser,
    input  logic          map_tvalid,
    output logic          map_tready,
    input  logic [31:0]   map_tdata,
    input  logic          ring_clk,
    input  logic          ring_rst_n,
    input  logic          ring_in_valid,
    input  logic [31:0]   ring_in_data,
    output logic          ring_out_valid,
    output logic [31:0]   ring_out_data,
    input  logic          scan_clk0,
    input  logic          scan_clk1,
    input  logic          scan_clk2,
    input  logic          scan_clk3,
    input  logic          scan_clk4,
    input  logic          scan_en,
    input  logic          test_mode,
    input  logic [bgs_pkg::SCAN_CHAINS-1:0] scan_in,
    output logic [bgs_pkg::SCAN_CHAINS-1:0] scan_out
);

    // The fault: a gate enable from a register without reset
    logic hold_enable;
    logic hold_clock;
    logic hold;

    always_ff @(posedge clk) begin
        hold_enable <= hold_enable;
    end

    ICGx1_ASAP7_75t_R u_hold_clock_gate (
        .CLK  (clk),
        .ENA  (hold_enable),
        .SE   (scan_en),
        .GCLK (hold_clock)
    );

    always_ff @(posedge hold_clock) begin
        hold <= rst_n;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            offs_tready  <= 1'b0;
            feat_tready  <= 1'b0;
            fused_tvalid <= 1'b0;
            fused_tuser  <= 2'b00;
            map_tready   <= 1'b0;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            ring_out_valid <= 1'b0;
        end
    end

    assign fused_tdata   = {127'd0, hold};
    assign ring_out_data = '0;
    assign scan_out      = '0;

endmodule
