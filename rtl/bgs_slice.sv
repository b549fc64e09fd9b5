// =============================================================================
// bgs_slice.sv : four-channel tile, MAC lanes and gate
// =============================================================================

module bgs_slice #(
    parameter  int LANES  = bgs_pkg::LANES,
    localparam int GROUPS = LANES / 4
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                ring_clk,
    input  logic                ring_rst_n,
    input  logic                scan_clk,
    input  logic                scan_en,
    // Test ports are declared for the scan insertion that follows synthesis
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic                test_mode,
    input  logic [bgs_pkg::SLICE_CHAINS-1:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [bgs_pkg::SLICE_CHAINS-1:0] scan_out,
    input  logic [7:0]          grant_bank_enable,
    input  logic [63:0]         grant_bank_address,
    input  logic [GROUPS-1:0]   grant_lane_valid,
    input  logic [3*GROUPS-1:0] grant_lane_bank,
    input  logic [2*GROUPS-1:0] grant_lane_slot,
    input  logic [8*GROUPS-1:0] grant_lane_weight,
    input  logic                fill_valid,
    input  logic [2:0]          fill_bank,
    input  logic [7:0]          fill_address,
    input  logic [31:0]         fill_data,
    input  logic                retire_valid,
    input  logic [1:0]          retire_slot,
    input  logic [31:0]         retire_prior,
    input  logic                retire_commit,
    output logic                result_valid,
    output logic [31:0]         result_data,
    output logic                result_config_pending,
    input  logic                ring_in_valid,
    input  logic [31:0]         ring_in_data,
    output logic                ring_out_valid,
    output logic [31:0]         ring_out_data
);

    assign scan_out = '0;

    // =========================================================================
    // Clocks
    // =========================================================================

    logic core_clock;
    logic ring_clock;

    bgs_clock_mux u_core_clock_mux (
        .functional_clock (clk),
        .shift_clock      (scan_clk),
        .select_shift     (scan_en),
        .clock_out        (core_clock)
    );

    bgs_clock_mux u_ring_clock_mux (
        .functional_clock (ring_clk),
        .shift_clock      (scan_clk),
        .select_shift     (scan_en),
        .clock_out        (ring_clock)
    );

    // =========================================================================
    // Register ring and configuration
    // =========================================================================

    // The port carries the top's synchronized ring reset. The commit request
    // clears on it at once and the rest of the ring logic two cycles later,
    // after the last commit that the request can still cause.
    logic ring_hold_n;
    logic ring_reset_n;

    always_ff @(posedge ring_clock) begin
        ring_hold_n  <= ring_rst_n & ring_reset_n;
        ring_reset_n <= ring_rst_n | ring_hold_n;
    end

    logic         register_write;
    logic [7:0]   register_address;
    logic [15:0]  register_write_data;
    logic [15:0]  register_read_data;
    logic         commit_pending;
    logic         request_recent;
    logic         commit;
    logic [127:0] weight;
    logic [63:0]  bias;
    logic [511:0] sigmoid_table;

    ring_node u_ring_node (
        .ring_clock          (ring_clock),
        .ring_reset_n        (ring_reset_n),
        .request_reset_n     (ring_rst_n),
        .clock               (core_clock),
        .reset_n             (rst_n),
        .ring_in_valid       (ring_in_valid),
        .ring_in_data        (ring_in_data),
        .ring_out_valid      (ring_out_valid),
        .ring_out_data       (ring_out_data),
        .register_write      (register_write),
        .register_address    (register_address),
        .register_write_data (register_write_data),
        .register_read_data  (register_read_data),
        .commit_pending      (commit_pending),
        .request_recent      (request_recent),
        .commit              (commit)
    );

    slice_config u_config (
        .ring_clock          (ring_clock),
        .ring_reset_n        (ring_reset_n),
        .clock               (core_clock),
        .reset_n             (rst_n),
        .test_enable         (scan_en),
        .register_write      (register_write),
        .register_address    (register_address),
        .register_write_data (register_write_data),
        .register_read_data  (register_read_data),
        .commit              (commit),
        .weight              (weight),
        .bias                (bias),
        .sigmoid_table       (sigmoid_table)
    );

    always_ff @(posedge core_clock) begin
        if (!rst_n) begin
            result_config_pending <= 1'b0;
        end else begin
            result_config_pending <= commit_pending;
        end
    end

    // =========================================================================
    // Retire path
    // =========================================================================

    logic        retire_valid_stage [1:6];
    logic [1:0]  retire_slot_held;
    logic [1:0]  retire_slot_stage  [2:6];
    logic [31:0] prior_held;

    // Boundary register
    always_ff @(posedge core_clock) begin
        if (!rst_n) begin
            retire_valid_stage[1] <= 1'b0;
        end else begin
            retire_valid_stage[1] <= retire_valid;
        end
    end

    logic retire_clock;

    bgs_clock_gate u_retire_clock_gate (
        .clock       (core_clock),
        .enable      (retire_valid),
        .test_enable (scan_en),
        .gated_clock (retire_clock)
    );

    always_ff @(posedge retire_clock) begin
        retire_slot_held     <= retire_slot;
        prior_held           <= retire_prior;
    end

    // The top sends the commit with its own, once every node has a request
    // pending and every older result is out. A ring reset may have withdrawn
    // the request since, but the shadows still hold it then.
    logic commit_held;

    always_ff @(posedge core_clock) begin
        if (!rst_n) begin
            commit_held <= 1'b0;
        end else begin
            commit_held <= retire_commit;
        end
    end

    assign commit = commit_held & request_recent;

    // Align the retire with the last tap reaching its slot
    for (genvar i = 2; i <= 6; i++) begin : g_retire_stage
        always_ff @(posedge core_clock) begin
            if (!rst_n) begin
                retire_valid_stage[i] <= 1'b0;
            end else begin
                retire_valid_stage[i] <= retire_valid_stage[i-1];
            end
        end

        if (i == 2) begin : g_first
            always_ff @(posedge core_clock) begin
                if (retire_valid_stage[i-1]) begin
                    retire_slot_stage[i] <= retire_slot_held;
                end
            end
        end else begin : g_next
            always_ff @(posedge core_clock) begin
                if (retire_valid_stage[i-1]) begin
                    retire_slot_stage[i] <= retire_slot_stage[i-1];
                end
            end
        end
    end

    // =========================================================================
    // Tile banks
    // =========================================================================

    logic [255:0] read_word;

    bank_array u_bank_array (
        .clock              (core_clock),
        .reset_n            (rst_n),
        .test_enable        (scan_en),
        .grant_bank_enable  (grant_bank_enable),
        .grant_bank_address (grant_bank_address),
        .fill_valid         (fill_valid),
        .fill_bank          (fill_bank),
        .fill_address       (fill_address),
        .fill_data          (fill_data),
        .read_word          (read_word)
    );

    // =========================================================================
    // Lane grants, held until the read data is registered
    // =========================================================================

    logic [GROUPS-1:0]   lane_valid [1:3];
    logic [3*GROUPS-1:0] lane_bank;
    logic [2*GROUPS-1:0] lane_slot;
    logic [8*GROUPS-1:0] lane_weight;

    always_ff @(posedge core_clock) begin
        if (!rst_n) begin
            lane_valid[1] <= '0;
            lane_valid[2] <= '0;
            lane_valid[3] <= '0;
        end else begin
            lane_valid[1] <= grant_lane_valid;
            lane_valid[2] <= lane_valid[1];
            lane_valid[3] <= lane_valid[2];
        end
    end

    // Bank, slot and weight of a group, one register and gate a stage
    for (genvar g = 0; g < GROUPS; g++) begin : g_lane_stage
        logic [12:0] grant_1;
        logic [12:0] grant_2;
        logic [12:0] grant_3;
        logic        grant_1_clock;
        logic        grant_2_clock;
        logic        grant_3_clock;

        bgs_clock_gate u_grant_1_clock_gate (
            .clock       (core_clock),
            .enable      (grant_lane_valid[g]),
            .test_enable (scan_en),
            .gated_clock (grant_1_clock)
        );

        bgs_clock_gate u_grant_2_clock_gate (
            .clock       (core_clock),
            .enable      (lane_valid[1][g]),
            .test_enable (scan_en),
            .gated_clock (grant_2_clock)
        );

        bgs_clock_gate u_grant_3_clock_gate (
            .clock       (core_clock),
            .enable      (lane_valid[2][g]),
            .test_enable (scan_en),
            .gated_clock (grant_3_clock)
        );

        always_ff @(posedge grant_1_clock) begin
            grant_1 <= {grant_lane_bank[3*g +: 3], grant_lane_slot[2*g +: 2], grant_lane_weight[8*g +: 8]};
        end

        always_ff @(posedge grant_2_clock) begin
            grant_2 <= grant_1;
        end

        always_ff @(posedge grant_3_clock) begin
            grant_3 <= grant_2;
        end

        assign lane_bank[3*g +: 3]   = grant_3[12:10];
        assign lane_slot[2*g +: 2]   = grant_3[9:8];
        assign lane_weight[8*g +: 8] = grant_3[7:0];
    end

    // =========================================================================
    // Crossbar and MAC lanes
    // =========================================================================

    logic [GROUPS-1:0]    tap_valid;
    logic [2*GROUPS-1:0]  tap_slot;
    logic [8*GROUPS-1:0]  tap_weight;
    logic [32*GROUPS-1:0] tap_word;

    tap_crossbar #(
        .GROUPS (GROUPS)
    ) u_tap_crossbar (
        .clock       (core_clock),
        .reset_n     (rst_n),
        .test_enable (scan_en),
        .read_word   (read_word),
        .lane_valid  (lane_valid[3]),
        .lane_bank   (lane_bank),
        .lane_slot   (lane_slot),
        .lane_weight (lane_weight),
        .tap_valid   (tap_valid),
        .tap_slot    (tap_slot),
        .tap_weight  (tap_weight),
        .tap_word    (tap_word)
    );

    logic [4*GROUPS-1:0]  product_mask;
    logic [64*GROUPS-1:0] product;

    // Slot decoded ahead of the masked sums
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
        always_ff @(posedge core_clock) begin
            for (int s = 0; s < 4; s++) begin
                if (!rst_n) begin
                    product_mask[4*g+s] <= 1'b0;
                end else begin
                    product_mask[4*g+s] <= tap_valid[g] & (tap_slot[2*g +: 2] == 2'(s));
                end
            end
        end

        for (genvar c = 0; c < 4; c++) begin : g_lane
            mac_lane u_mac_lane (
                .clock       (core_clock),
                .test_enable (scan_en),
                .enable      (tap_valid[g]),
                .feature     (tap_word[32*g+8*c +: 8]),
                .weight      (tap_weight[8*g +: 8]),
                .product     (product[16*(4*g+c) +: 16])
            );
        end
    end

    // =========================================================================
    // Accumulation and gate
    // =========================================================================

    logic        total_valid;
    logic [79:0] total;

    slot_accumulator #(
        .GROUPS (GROUPS)
    ) u_slot_accumulator (
        .clock         (core_clock),
        .reset_n       (rst_n),
        .test_enable   (scan_en),
        .product_mask  (product_mask),
        .product       (product),
        .retire_valid  (retire_valid_stage[6]),
        .retire_slot   (retire_slot_stage[6]),
        .total_valid   (total_valid),
        .total         (total)
    );

    prior_gate u_prior_gate (
        .clock         (core_clock),
        .reset_n       (rst_n),
        .test_enable   (scan_en),
        .prior_valid   (retire_valid_stage[1]),
        .prior         (prior_held),
        .weight        (weight),
        .bias          (bias),
        .sigmoid_table (sigmoid_table),
        .total_valid   (total_valid),
        .total         (total),
        .result_valid  (result_valid),
        .result_data   (result_data)
    );

endmodule
