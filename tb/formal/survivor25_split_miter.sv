// =============================================================================
// survivor25_split_miter.sv : lane group 6 and accumulator, two copies
// =============================================================================

module survivor25_split_miter #(
    parameter int         GROUPS       = bgs_pkg::LANE_GROUPS,
    parameter logic [7:0] EXTRA_WEIGHT = 8'd0
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                ring_clk,
    input  logic                ring_rst_n,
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
    input  logic                ring_in_valid,
    input  logic [31:0]         ring_in_data,
    input  logic                extra_grant
);

    localparam int SHARED = GROUPS - 1;

    // -------------------------------------------------------------------------
    // Grant bus of the mutated scheduler
    // -------------------------------------------------------------------------

    // The mutant grants the free shared-tap group, whose bank, slot and
    // weight the scheduler drives as zero
    logic                lane_free;
    logic                extra_taken;
    logic [GROUPS-1:0]   mutated_lane_valid;
    logic [8*GROUPS-1:0] mutated_lane_weight;

    assign lane_free   = ~grant_lane_valid[SHARED]
                       & (grant_lane_bank[3*SHARED +: 3] == '0)
                       & (grant_lane_slot[2*SHARED +: 2] == '0)
                       & (grant_lane_weight[8*SHARED +: 8] == '0);
    assign extra_taken = extra_grant & lane_free;

    always_comb begin
        mutated_lane_valid                 = grant_lane_valid;
        mutated_lane_valid[SHARED]         = grant_lane_valid[SHARED] | extra_taken;
        mutated_lane_weight                = grant_lane_weight;
        mutated_lane_weight[8*SHARED +: 8] = grant_lane_weight[8*SHARED +: 8] | (extra_taken ? EXTRA_WEIGHT : 8'd0);
    end

    // -------------------------------------------------------------------------
    // Slice copies
    // -------------------------------------------------------------------------

    typedef struct packed {
        logic [3*GROUPS-1:0]  lane_valid;
        logic [12:0]          grant_1;
        logic [12:0]          grant_2;
        logic [12:0]          grant_3;
        logic [GROUPS-1:0]    tap_valid;
        logic [31:0]          tap_word;
        logic [1:0]           tap_slot;
        logic [7:0]           tap_weight;
        logic [4*GROUPS-1:0]  product_mask;
        logic [3:0][15:0]     product;
        logic [303:0]         slot_sum;
        logic [319:0]         accumulator;
        logic                 total_valid;
        logic [79:0]          total;
    } lane_state_t;

    typedef struct packed {
        logic                             result_valid;
        logic [31:0]                      result_data;
        logic                             result_config_pending;
        logic                             ring_out_valid;
        logic [31:0]                      ring_out_data;
        logic [bgs_pkg::SLICE_CHAINS-1:0] scan_out;
    } slice_out_t;

    lane_state_t original_state;
    lane_state_t mutated_state;
    slice_out_t  original_out;
    slice_out_t  mutated_out;

    bgs_slice original (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .ring_clk              (ring_clk),
        .ring_rst_n            (ring_rst_n),
        .scan_clk              (1'b0),
        .scan_en               (1'b0),
        .test_mode             (1'b0),
        .scan_in               ('0),
        .scan_out              (original_out.scan_out),
        .grant_bank_enable     (grant_bank_enable),
        .grant_bank_address    (grant_bank_address),
        .grant_lane_valid      (grant_lane_valid),
        .grant_lane_bank       (grant_lane_bank),
        .grant_lane_slot       (grant_lane_slot),
        .grant_lane_weight     (grant_lane_weight),
        .fill_valid            (fill_valid),
        .fill_bank             (fill_bank),
        .fill_address          (fill_address),
        .fill_data             (fill_data),
        .retire_valid          (retire_valid),
        .retire_slot           (retire_slot),
        .retire_prior          (retire_prior),
        .retire_commit         (retire_commit),
        .result_valid          (original_out.result_valid),
        .result_data           (original_out.result_data),
        .result_config_pending (original_out.result_config_pending),
        .ring_in_valid         (ring_in_valid),
        .ring_in_data          (ring_in_data),
        .ring_out_valid        (original_out.ring_out_valid),
        .ring_out_data         (original_out.ring_out_data),
        .\lane_valid                               (original_state.lane_valid),
        .\g_lane_stage[6].grant_1                  (original_state.grant_1),
        .\g_lane_stage[6].grant_2                  (original_state.grant_2),
        .\g_lane_stage[6].grant_3                  (original_state.grant_3),
        .\u_tap_crossbar.tap_valid                 (original_state.tap_valid),
        .\u_tap_crossbar.g_group[6].word           (original_state.tap_word),
        .\u_tap_crossbar.g_group[6].slot           (original_state.tap_slot),
        .\u_tap_crossbar.g_group[6].weight         (original_state.tap_weight),
        .\product_mask                             (original_state.product_mask),
        .\g_group[6].g_lane[0].u_mac_lane.product  (original_state.product[0]),
        .\g_group[6].g_lane[1].u_mac_lane.product  (original_state.product[1]),
        .\g_group[6].g_lane[2].u_mac_lane.product  (original_state.product[2]),
        .\g_group[6].g_lane[3].u_mac_lane.product  (original_state.product[3]),
        .\u_slot_accumulator.slot_sum              (original_state.slot_sum),
        .\u_slot_accumulator.accumulator           (original_state.accumulator),
        .\total_valid                              (original_state.total_valid),
        .\total                                    (original_state.total)
    );

    bgs_slice mutated (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .ring_clk              (ring_clk),
        .ring_rst_n            (ring_rst_n),
        .scan_clk              (1'b0),
        .scan_en               (1'b0),
        .test_mode             (1'b0),
        .scan_in               ('0),
        .scan_out              (mutated_out.scan_out),
        .grant_bank_enable     (grant_bank_enable),
        .grant_bank_address    (grant_bank_address),
        .grant_lane_valid      (mutated_lane_valid),
        .grant_lane_bank       (grant_lane_bank),
        .grant_lane_slot       (grant_lane_slot),
        .grant_lane_weight     (mutated_lane_weight),
        .fill_valid            (fill_valid),
        .fill_bank             (fill_bank),
        .fill_address          (fill_address),
        .fill_data             (fill_data),
        .retire_valid          (retire_valid),
        .retire_slot           (retire_slot),
        .retire_prior          (retire_prior),
        .retire_commit         (retire_commit),
        .result_valid          (mutated_out.result_valid),
        .result_data           (mutated_out.result_data),
        .result_config_pending (mutated_out.result_config_pending),
        .ring_in_valid         (ring_in_valid),
        .ring_in_data          (ring_in_data),
        .ring_out_valid        (mutated_out.ring_out_valid),
        .ring_out_data         (mutated_out.ring_out_data),
        .\lane_valid                               (mutated_state.lane_valid),
        .\g_lane_stage[6].grant_1                  (mutated_state.grant_1),
        .\g_lane_stage[6].grant_2                  (mutated_state.grant_2),
        .\g_lane_stage[6].grant_3                  (mutated_state.grant_3),
        .\u_tap_crossbar.tap_valid                 (mutated_state.tap_valid),
        .\u_tap_crossbar.g_group[6].word           (mutated_state.tap_word),
        .\u_tap_crossbar.g_group[6].slot           (mutated_state.tap_slot),
        .\u_tap_crossbar.g_group[6].weight         (mutated_state.tap_weight),
        .\product_mask                             (mutated_state.product_mask),
        .\g_group[6].g_lane[0].u_mac_lane.product  (mutated_state.product[0]),
        .\g_group[6].g_lane[1].u_mac_lane.product  (mutated_state.product[1]),
        .\g_group[6].g_lane[2].u_mac_lane.product  (mutated_state.product[2]),
        .\g_group[6].g_lane[3].u_mac_lane.product  (mutated_state.product[3]),
        .\u_slot_accumulator.slot_sum              (mutated_state.slot_sum),
        .\u_slot_accumulator.accumulator           (mutated_state.accumulator),
        .\total_valid                              (mutated_state.total_valid),
        .\total                                    (mutated_state.total)
    );

    // -------------------------------------------------------------------------
    // Signals that cross the cut, and the outputs
    // -------------------------------------------------------------------------

    // The gate is cut away, so result_valid and result_data are shared free
    // outputs here. Equal gate inputs stand for them.
    always_comb begin
        assert (mutated_state.total_valid == original_state.total_valid);
        assert (mutated_state.total == original_state.total);
        assert (mutated_out == original_out);
    end

    // -------------------------------------------------------------------------
    // Helper invariants
    // -------------------------------------------------------------------------

    // Stage k of the lane valid holds group g at bit GROUPS*(3-k)+g. A stage
    // either matches in both copies or carries the extra grant in the mutated
    // copy alone with zeros. Held data of an invalid stage is never used.
    logic [2:0]       original_valid;
    logic [2:0]       mutated_valid;
    logic [2:0][12:0] original_grant;
    logic [2:0][12:0] mutated_grant;
    logic [2:0]       stage_match;
    logic [2:0]       stage_extra;

    always_comb begin
        original_grant = {original_state.grant_3, original_state.grant_2, original_state.grant_1};
        mutated_grant  = {mutated_state.grant_3, mutated_state.grant_2, mutated_state.grant_1};
        for (int k = 0; k < 3; k++) begin
            original_valid[k] = original_state.lane_valid[GROUPS*(2-k) + SHARED];
            mutated_valid[k]  = mutated_state.lane_valid[GROUPS*(2-k) + SHARED];
            stage_match[k]    = (original_valid[k] == mutated_valid[k])
                              && (!original_valid[k] || original_grant[k] == mutated_grant[k]);
            stage_extra[k]    = !original_valid[k] && mutated_valid[k] && mutated_grant[k] == '0;
        end
    end

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            assert (stage_match[k] || stage_extra[k]);
        end
    end

    // Crossbar registers of group 6
    logic tap_original_valid;
    logic tap_mutated_valid;
    logic tap_match;
    logic tap_extra;

    always_comb begin
        tap_original_valid = original_state.tap_valid[SHARED];
        tap_mutated_valid  = mutated_state.tap_valid[SHARED];
        tap_match = (tap_original_valid == tap_mutated_valid)
                 && (!tap_original_valid
                     || (original_state.tap_word == mutated_state.tap_word
                         && original_state.tap_slot == mutated_state.tap_slot
                         && original_state.tap_weight == mutated_state.tap_weight));
        tap_extra = !tap_original_valid && tap_mutated_valid
                 && mutated_state.tap_slot == '0 && mutated_state.tap_weight == '0;
        assert (tap_match || tap_extra);
    end

    // Products of group 6 count only where the mask is set
    logic [3:0] original_mask;
    logic [3:0] mutated_mask;
    logic       product_match;
    logic       product_extra;

    always_comb begin
        original_mask = original_state.product_mask[4*SHARED +: 4];
        mutated_mask  = mutated_state.product_mask[4*SHARED +: 4];
        product_match = (original_mask == mutated_mask)
                     && (original_mask == '0 || original_state.product == mutated_state.product);
        product_extra = original_mask == '0 && mutated_state.product == '0;
        assert (product_match || product_extra);
    end

    // Slot sums and accumulators
    always_comb begin
        assert (mutated_state.slot_sum == original_state.slot_sum);
        assert (mutated_state.accumulator == original_state.accumulator);
    end

endmodule
