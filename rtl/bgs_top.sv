// =============================================================================
// bgs_top.sv : Ratsnake-BGS top level
// =============================================================================

module bgs_top
    import bgs_pkg::*;
(
    input  logic                          clk,
    input  logic                          rst_n,

    // Offsets
    input  logic                          offs_tvalid,
    output logic                          offs_tready,
    input  logic [63:0]                   offs_tdata,

    // Feature fill
    input  logic                          feat_tvalid,
    output logic                          feat_tready,
    input  logic [127:0]                  feat_tdata,
    input  logic                          feat_tuser,

    // Fused output
    output logic                          fused_tvalid,
    input  logic                          fused_tready,
    output logic [127:0]                  fused_tdata,
    output logic [1:0]                    fused_tuser,

    // Map prior fill
    input  logic                          map_tvalid,
    output logic                          map_tready,
    input  logic [31:0]                   map_tdata,

    // Register ring
    input  logic                          ring_clk,
    input  logic                          ring_rst_n,
    input  logic                          ring_in_valid,
    input  logic [31:0]                   ring_in_data,
    output logic                          ring_out_valid,
    output logic [31:0]                   ring_out_data,

    // Test
    input  logic                          scan_clk0,
    input  logic                          scan_clk1,
    input  logic                          scan_clk2,
    input  logic                          scan_clk3,
    input  logic                          scan_clk4,
    input  logic                          scan_en,
    input  logic                          test_mode,
    // The top's own chains, scan_in[TOP_CHAINS-1:0], are stitched after placement
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [SCAN_CHAINS-1:0]        scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [SCAN_CHAINS-1:0]        scan_out
);

    // =========================================================================
    // Clocks and resets
    // =========================================================================

    logic core_clock;
    logic ring_clock;
    logic core_port_enable;
    logic core_reset_n;
    logic ring_early_reset_n;
    logic ring_port_enable;
    logic ring_reset_n;
    logic slice_reset_n;
    logic slice_ring_reset_n;

    bgs_clock_mux u_core_clock_mux (
        .functional_clock (clk),
        .shift_clock      (scan_clk0),
        .select_shift     (scan_en),
        .clock_out        (core_clock)
    );

    bgs_clock_mux u_ring_clock_mux (
        .functional_clock (ring_clk),
        .shift_clock      (scan_clk0),
        .select_shift     (scan_en),
        .clock_out        (ring_clock)
    );

    reset_control u_core_reset (
        .clock         (core_clock),
        .reset_n_async (rst_n),
        .test_mode     (test_mode),
        .early_reset_n (),
        .port_enable   (core_port_enable),
        .logic_reset_n (core_reset_n)
    );

    reset_control u_ring_reset (
        .clock         (ring_clock),
        .reset_n_async (ring_rst_n),
        .test_mode     (test_mode),
        .early_reset_n (ring_early_reset_n),
        .port_enable   (ring_port_enable),
        .logic_reset_n (ring_reset_n)
    );

    always_ff @(posedge core_clock) begin
        slice_reset_n <= core_reset_n;
    end

    // The slices take the synchronized ring reset itself, so that each clears
    // its commit request two ring cycles ahead of its shadows, as the top's
    // node does
    always_ff @(posedge ring_clock) begin
        slice_ring_reset_n <= ring_early_reset_n;
    end

    // =========================================================================
    // Configuration
    // =========================================================================

    logic        node_ring_valid;
    logic [31:0] node_ring_data;
    logic        register_write;
    logic [7:0]  register_address;
    logic [15:0] register_write_data;
    logic [15:0] register_read_data;
    logic        commit_pending;
    logic        commit;
    logic [23:0] origin_x;
    logic [23:0] origin_y;
    logic [15:0] column_step_x;
    logic [15:0] column_step_y;
    logic [15:0] row_step_x;
    logic [15:0] row_step_y;
    logic [9:0]  line_length;
    logic [7:0]  prior_step;

    ring_node u_ring_node (
        .ring_clock          (ring_clock),
        .ring_reset_n        (ring_reset_n),
        .request_reset_n     (ring_early_reset_n),
        .clock               (core_clock),
        .reset_n             (core_reset_n),
        .ring_in_valid       (ring_in_valid),
        .ring_in_data        (ring_in_data),
        .ring_out_valid      (node_ring_valid),
        .ring_out_data       (node_ring_data),
        .register_write      (register_write),
        .register_address    (register_address),
        .register_write_data (register_write_data),
        .register_read_data  (register_read_data),
        .commit_pending      (commit_pending),
        .request_recent      (),
        .commit              (commit)
    );

    top_config u_top_config (
        .ring_clock          (ring_clock),
        .ring_reset_n        (ring_reset_n),
        .clock               (core_clock),
        .reset_n             (core_reset_n),
        .test_enable         (scan_en),
        .register_write      (register_write),
        .register_address    (register_address),
        .register_write_data (register_write_data),
        .register_read_data  (register_read_data),
        .commit              (commit),
        .origin_x            (origin_x),
        .origin_y            (origin_y),
        .column_step_x       (column_step_x),
        .column_step_y       (column_step_y),
        .row_step_x          (row_step_x),
        .row_step_y          (row_step_y),
        .line_length         (line_length),
        .prior_step          (prior_step)
    );

    // =========================================================================
    // Offsets and walk
    // =========================================================================

    logic                     head_valid;
    logic [61:0]              head_data;
    logic                     head_take;
    logic [3:0]               slice_commit_pending;
    logic                     cell_done;
    logic                     tile_reset;
    logic                     raster_loading;
    logic                     raster_fresh;
    logic                     raster_used;
    logic                     start_load;
    logic                     cell_issue;
    logic [9:0]               cell_prior_x;
    logic [9:0]               cell_prior_y;
    logic                     walk_valid;
    logic                     walk_ready;
    logic [15:0]              walk_position_x;
    logic [15:0]              walk_position_y;
    logic [2:0][7:0]          walk_offset_x;
    logic [2:0][7:0]          walk_offset_y;
    logic [2:0][3:0]          walk_level_weight;
    logic                     walk_advance;
    logic                     walk_frame_start;

    offset_queue u_offset_queue (
        .clock       (core_clock),
        .reset_n     (core_reset_n),
        .port_enable (core_port_enable),
        .test_enable (scan_en),
        .offs_tvalid (offs_tvalid),
        .offs_tready (offs_tready),
        .offs_tdata  (offs_tdata),
        .head_valid  (head_valid),
        .head_data   (head_data),
        .head_take   (head_take)
    );

    raster_walker u_raster_walker (
        .clock                (core_clock),
        .reset_n              (core_reset_n),
        .test_enable          (scan_en),
        .head_valid           (head_valid),
        .head_data            (head_data),
        .head_take            (head_take),
        .origin_x             (origin_x),
        .origin_y             (origin_y),
        .column_step_x        (column_step_x),
        .column_step_y        (column_step_y),
        .row_step_x           (row_step_x),
        .row_step_y           (row_step_y),
        .line_length          (line_length),
        .prior_step           (prior_step),
        .commit_pending       (commit_pending),
        .slice_commit_pending (slice_commit_pending),
        .cell_done            (cell_done),
        .commit               (commit),
        .tile_reset           (tile_reset),
        .raster_loading       (raster_loading),
        .raster_fresh         (raster_fresh),
        .raster_used          (raster_used),
        .start_load           (start_load),
        .cell_issue           (cell_issue),
        .cell_prior_x         (cell_prior_x),
        .cell_prior_y         (cell_prior_y),
        .out_valid            (walk_valid),
        .out_ready            (walk_ready),
        .out_position_x       (walk_position_x),
        .out_position_y       (walk_position_y),
        .out_offset_x         (walk_offset_x),
        .out_offset_y         (walk_offset_y),
        .out_level_weight     (walk_level_weight),
        .out_advance          (walk_advance),
        .out_frame_start      (walk_frame_start)
    );

    // =========================================================================
    // Taps, tile scoreboard and fills
    // =========================================================================

    logic                         cell_valid;
    logic                         cell_ready;
    logic [2:0][BANKS-1:0]        cell_request;
    logic [2:0][3:0][7:0]         cell_address;
    logic [2:0][3:0][7:0]         cell_weight;
    logic [15:0]                  cell_groups;
    logic                         cell_advance;
    logic                         cell_frame_start;
    logic                         cell_error;
    logic [GROUP_SLOTS-1:0]       slot_free;
    logic                         allocate;
    logic [3:0]                   allocate_slot;
    logic [8:0]                   allocate_group;
    logic                         complete;
    logic [3:0]                   complete_slot;
    logic                         release_group;
    logic [15:0]                  resident_groups;
    logic [FILL_AHEAD-1:0]        fill_offer;
    logic [FILL_AHEAD-1:0][2:0]   fill_offer_bank;
    logic [FILL_AHEAD-1:0][7:0]   fill_offer_address;
    logic [FILL_AHEAD-1:0][FILL_AHEAD-1:0] fill_offer_older;
    logic [BANKS-1:0]             fill_escalate;
    logic [BANKS-1:0][SLOTS-1:0]  bank_need;
    logic                         fill_accept;
    logic [FILL_AHEAD-1:0]        fill_accept_word;
    logic [127:0]                 fill_data;

    tap_generator u_tap_generator (
        .clock           (core_clock),
        .reset_n         (core_reset_n),
        .tile_reset      (tile_reset),
        .test_enable     (scan_en),
        .in_valid        (walk_valid),
        .in_ready        (walk_ready),
        .in_position_x   (walk_position_x),
        .in_position_y   (walk_position_y),
        .in_offset_x     (walk_offset_x),
        .in_offset_y     (walk_offset_y),
        .in_level_weight (walk_level_weight),
        .in_advance      (walk_advance),
        .in_frame_start  (walk_frame_start),
        .out_valid       (cell_valid),
        .out_ready       (cell_ready),
        .out_request     (cell_request),
        .out_address     (cell_address),
        .out_weight      (cell_weight),
        .out_groups      (cell_groups),
        .out_advance     (cell_advance),
        .out_frame_start (cell_frame_start),
        .out_error       (cell_error)
    );

    group_scoreboard u_group_scoreboard (
        .clock           (core_clock),
        .reset_n         (core_reset_n),
        .tile_reset      (tile_reset),
        .test_enable     (scan_en),
        .allocate        (allocate),
        .allocate_slot   (allocate_slot),
        .allocate_group  (allocate_group),
        .complete        (complete),
        .complete_slot   (complete_slot),
        .slot_free       (slot_free),
        .release_group   (release_group),
        .resident_groups (resident_groups)
    );

    fill_router u_fill_router (
        .clock                (core_clock),
        .reset_n              (core_reset_n),
        .port_enable          (core_port_enable),
        .tile_reset           (tile_reset),
        .test_enable          (scan_en),
        .feat_tvalid          (feat_tvalid),
        .feat_tready          (feat_tready),
        .feat_tdata           (feat_tdata),
        .feat_tuser           (feat_tuser),
        .slot_free            (slot_free),
        .allocate             (allocate),
        .allocate_slot        (allocate_slot),
        .allocate_group       (allocate_group),
        .complete             (complete),
        .complete_slot        (complete_slot),
        .fill_offer           (fill_offer),
        .fill_offer_bank      (fill_offer_bank),
        .fill_offer_address   (fill_offer_address),
        .fill_offer_older     (fill_offer_older),
        .fill_escalate        (fill_escalate),
        .bank_need            (bank_need),
        .fill_accept          (fill_accept),
        .fill_accept_word     (fill_accept_word),
        .fill_data            (fill_data)
    );

    // =========================================================================
    // Prior
    // =========================================================================

    logic        prior_available;
    logic [31:0] prior_sample;
    logic        prior_take;

    prior_sampler u_prior_sampler (
        .clock            (core_clock),
        .reset_n          (core_reset_n),
        .port_enable      (core_port_enable),
        .test_enable      (scan_en),
        .map_tvalid       (map_tvalid),
        .map_tready       (map_tready),
        .map_tdata        (map_tdata),
        .start_load       (start_load),
        .cell_issue       (cell_issue),
        .prior_x          (cell_prior_x),
        .prior_y          (cell_prior_y),
        .raster_loading   (raster_loading),
        .raster_fresh     (raster_fresh),
        .raster_used      (raster_used),
        .sample_available (prior_available),
        .sample           (prior_sample),
        .sample_take      (prior_take)
    );

    // =========================================================================
    // Scheduler and grant bus
    // =========================================================================

    typedef struct packed {
        logic [BANKS-1:0]              bank_enable;
        logic [LANE_GROUPS-1:0]        lane_valid;
        logic                          fill_valid;
        logic                          retire_valid;
    } bus_control_t;

    typedef struct packed {
        logic [BANKS-1:0][7:0]         bank_address;
        logic [LANE_GROUPS-1:0][2:0]   lane_bank;
        logic [LANE_GROUPS-1:0][1:0]   lane_slot;
        logic [LANE_GROUPS-1:0][7:0]   lane_weight;
        logic [2:0]                    fill_bank;
        logic [7:0]                    fill_address;
        logic [127:0]                  fill_data;
        logic [1:0]                    retire_slot;
        logic [31:0]                   retire_prior;
        logic                          retire_frame_start;
    } bus_payload_t;

    bus_control_t                      bus_control [BROADCAST_STAGES + 1];
    bus_payload_t                      bus_payload [BROADCAST_STAGES + 1];
    logic                              credit_return;
    logic                              retire_error;

    bank_scheduler u_bank_scheduler (
        .clock                (core_clock),
        .reset_n              (core_reset_n),
        .test_enable          (scan_en),
        .cell_valid           (cell_valid),
        .cell_ready           (cell_ready),
        .cell_request         (cell_request),
        .cell_address         (cell_address),
        .cell_weight          (cell_weight),
        .cell_groups          (cell_groups),
        .cell_advance         (cell_advance),
        .cell_frame_start     (cell_frame_start),
        .cell_error           (cell_error),
        .resident_groups      (resident_groups),
        .release_group        (release_group),
        .fill_offer           (fill_offer),
        .fill_offer_bank      (fill_offer_bank),
        .fill_offer_address   (fill_offer_address),
        .fill_offer_older     (fill_offer_older),
        .fill_escalate        (fill_escalate),
        .bank_need            (bank_need),
        .fill_accept          (fill_accept),
        .fill_accept_word     (fill_accept_word),
        .prior_available      (prior_available),
        .prior_sample         (prior_sample),
        .prior_take           (prior_take),
        .credit_return        (credit_return),
        .grant_bank_enable    (bus_control[0].bank_enable),
        .grant_bank_address   (bus_payload[0].bank_address),
        .grant_lane_valid     (bus_control[0].lane_valid),
        .grant_lane_bank      (bus_payload[0].lane_bank),
        .grant_lane_slot      (bus_payload[0].lane_slot),
        .grant_lane_weight    (bus_payload[0].lane_weight),
        .fill_valid           (bus_control[0].fill_valid),
        .fill_bank            (bus_payload[0].fill_bank),
        .fill_address         (bus_payload[0].fill_address),
        .retire_valid         (bus_control[0].retire_valid),
        .retire_slot          (bus_payload[0].retire_slot),
        .retire_prior         (bus_payload[0].retire_prior),
        .retire_frame_start   (bus_payload[0].retire_frame_start),
        .retire_error         (retire_error)
    );

    assign bus_payload[0].fill_data = fill_data;

    // Broadcast register stages toward the slices
    for (genvar s = 0; s < BROADCAST_STAGES; s++) begin : g_broadcast
        always_ff @(posedge core_clock) begin
            if (!core_reset_n) begin
                bus_control[s + 1] <= '0;
            end else begin
                bus_control[s + 1] <= bus_control[s];
            end
        end

        always_ff @(posedge core_clock) begin
            bus_payload[s + 1] <= bus_payload[s];
        end
    end

    // The slices commit with the top, so that a ring reset after this cycle
    // cannot leave the frame on two configurations
    logic [BROADCAST_STAGES:0] commit_broadcast;

    assign commit_broadcast[0] = commit;

    always_ff @(posedge core_clock) begin
        if (!core_reset_n) begin
            commit_broadcast[BROADCAST_STAGES:1] <= '0;
        end else begin
            commit_broadcast[BROADCAST_STAGES:1] <= commit_broadcast[BROADCAST_STAGES-1:0];
        end
    end

    bus_control_t bus_control_slice;
    bus_payload_t bus_payload_slice;

    assign bus_control_slice = bus_control[BROADCAST_STAGES];
    assign bus_payload_slice = bus_payload[BROADCAST_STAGES];

    // =========================================================================
    // Slices
    // =========================================================================

    logic [4:0]       slice_ring_valid;
    logic [4:0][31:0] slice_ring_data;
    logic [3:0]       result_valid;
    logic [3:0][31:0] result_data;
    logic [3:0]       result_config_pending;

    assign slice_ring_valid[0] = node_ring_valid;
    assign slice_ring_data[0]  = node_ring_data;

    bgs_slice u_slice0 (
        .clk                   (clk),
        .rst_n                 (slice_reset_n),
        .ring_clk              (ring_clk),
        .ring_rst_n            (slice_ring_reset_n),
        .scan_clk              (scan_clk1),
        .scan_en               (scan_en),
        .test_mode             (test_mode),
        .scan_in               (scan_in[TOP_CHAINS+0*SLICE_CHAINS +: SLICE_CHAINS]),
        .scan_out              (scan_out[TOP_CHAINS+0*SLICE_CHAINS +: SLICE_CHAINS]),
        .grant_bank_enable     (bus_control_slice.bank_enable),
        .grant_bank_address    (bus_payload_slice.bank_address),
        .grant_lane_valid      (bus_control_slice.lane_valid),
        .grant_lane_bank       (bus_payload_slice.lane_bank),
        .grant_lane_slot       (bus_payload_slice.lane_slot),
        .grant_lane_weight     (bus_payload_slice.lane_weight),
        .fill_valid            (bus_control_slice.fill_valid),
        .fill_bank             (bus_payload_slice.fill_bank),
        .fill_address          (bus_payload_slice.fill_address),
        .fill_data             (bus_payload_slice.fill_data[31:0]),
        .retire_valid          (bus_control_slice.retire_valid),
        .retire_slot           (bus_payload_slice.retire_slot),
        .retire_prior          (bus_payload_slice.retire_prior),
        .retire_commit         (commit_broadcast[BROADCAST_STAGES]),
        .result_valid          (result_valid[0]),
        .result_data           (result_data[0]),
        .result_config_pending (result_config_pending[0]),
        .ring_in_valid         (slice_ring_valid[0]),
        .ring_in_data          (slice_ring_data[0]),
        .ring_out_valid        (slice_ring_valid[1]),
        .ring_out_data         (slice_ring_data[1])
    );

    bgs_slice u_slice1 (
        .clk                   (clk),
        .rst_n                 (slice_reset_n),
        .ring_clk              (ring_clk),
        .ring_rst_n            (slice_ring_reset_n),
        .scan_clk              (scan_clk2),
        .scan_en               (scan_en),
        .test_mode             (test_mode),
        .scan_in               (scan_in[TOP_CHAINS+1*SLICE_CHAINS +: SLICE_CHAINS]),
        .scan_out              (scan_out[TOP_CHAINS+1*SLICE_CHAINS +: SLICE_CHAINS]),
        .grant_bank_enable     (bus_control_slice.bank_enable),
        .grant_bank_address    (bus_payload_slice.bank_address),
        .grant_lane_valid      (bus_control_slice.lane_valid),
        .grant_lane_bank       (bus_payload_slice.lane_bank),
        .grant_lane_slot       (bus_payload_slice.lane_slot),
        .grant_lane_weight     (bus_payload_slice.lane_weight),
        .fill_valid            (bus_control_slice.fill_valid),
        .fill_bank             (bus_payload_slice.fill_bank),
        .fill_address          (bus_payload_slice.fill_address),
        .fill_data             (bus_payload_slice.fill_data[63:32]),
        .retire_valid          (bus_control_slice.retire_valid),
        .retire_slot           (bus_payload_slice.retire_slot),
        .retire_prior          (bus_payload_slice.retire_prior),
        .retire_commit         (commit_broadcast[BROADCAST_STAGES]),
        .result_valid          (result_valid[1]),
        .result_data           (result_data[1]),
        .result_config_pending (result_config_pending[1]),
        .ring_in_valid         (slice_ring_valid[1]),
        .ring_in_data          (slice_ring_data[1]),
        .ring_out_valid        (slice_ring_valid[2]),
        .ring_out_data         (slice_ring_data[2])
    );

    bgs_slice u_slice2 (
        .clk                   (clk),
        .rst_n                 (slice_reset_n),
        .ring_clk              (ring_clk),
        .ring_rst_n            (slice_ring_reset_n),
        .scan_clk              (scan_clk3),
        .scan_en               (scan_en),
        .test_mode             (test_mode),
        .scan_in               (scan_in[TOP_CHAINS+2*SLICE_CHAINS +: SLICE_CHAINS]),
        .scan_out              (scan_out[TOP_CHAINS+2*SLICE_CHAINS +: SLICE_CHAINS]),
        .grant_bank_enable     (bus_control_slice.bank_enable),
        .grant_bank_address    (bus_payload_slice.bank_address),
        .grant_lane_valid      (bus_control_slice.lane_valid),
        .grant_lane_bank       (bus_payload_slice.lane_bank),
        .grant_lane_slot       (bus_payload_slice.lane_slot),
        .grant_lane_weight     (bus_payload_slice.lane_weight),
        .fill_valid            (bus_control_slice.fill_valid),
        .fill_bank             (bus_payload_slice.fill_bank),
        .fill_address          (bus_payload_slice.fill_address),
        .fill_data             (bus_payload_slice.fill_data[95:64]),
        .retire_valid          (bus_control_slice.retire_valid),
        .retire_slot           (bus_payload_slice.retire_slot),
        .retire_prior          (bus_payload_slice.retire_prior),
        .retire_commit         (commit_broadcast[BROADCAST_STAGES]),
        .result_valid          (result_valid[2]),
        .result_data           (result_data[2]),
        .result_config_pending (result_config_pending[2]),
        .ring_in_valid         (slice_ring_valid[2]),
        .ring_in_data          (slice_ring_data[2]),
        .ring_out_valid        (slice_ring_valid[3]),
        .ring_out_data         (slice_ring_data[3])
    );

    bgs_slice u_slice3 (
        .clk                   (clk),
        .rst_n                 (slice_reset_n),
        .ring_clk              (ring_clk),
        .ring_rst_n            (slice_ring_reset_n),
        .scan_clk              (scan_clk4),
        .scan_en               (scan_en),
        .test_mode             (test_mode),
        .scan_in               (scan_in[TOP_CHAINS+3*SLICE_CHAINS +: SLICE_CHAINS]),
        .scan_out              (scan_out[TOP_CHAINS+3*SLICE_CHAINS +: SLICE_CHAINS]),
        .grant_bank_enable     (bus_control_slice.bank_enable),
        .grant_bank_address    (bus_payload_slice.bank_address),
        .grant_lane_valid      (bus_control_slice.lane_valid),
        .grant_lane_bank       (bus_payload_slice.lane_bank),
        .grant_lane_slot       (bus_payload_slice.lane_slot),
        .grant_lane_weight     (bus_payload_slice.lane_weight),
        .fill_valid            (bus_control_slice.fill_valid),
        .fill_bank             (bus_payload_slice.fill_bank),
        .fill_address          (bus_payload_slice.fill_address),
        .fill_data             (bus_payload_slice.fill_data[127:96]),
        .retire_valid          (bus_control_slice.retire_valid),
        .retire_slot           (bus_payload_slice.retire_slot),
        .retire_prior          (bus_payload_slice.retire_prior),
        .retire_commit         (commit_broadcast[BROADCAST_STAGES]),
        .result_valid          (result_valid[3]),
        .result_data           (result_data[3]),
        .result_config_pending (result_config_pending[3]),
        .ring_in_valid         (slice_ring_valid[3]),
        .ring_in_data          (slice_ring_data[3]),
        .ring_out_valid        (slice_ring_valid[4]),
        .ring_out_data         (slice_ring_data[4])
    );

    assign ring_out_valid = slice_ring_valid[4] & ring_port_enable;
    assign ring_out_data  = slice_ring_data[4];

    // =========================================================================
    // Fused output
    // =========================================================================

    output_assembler u_output_assembler (
        .clock                 (core_clock),
        .reset_n               (core_reset_n),
        .port_enable           (core_port_enable),
        .test_enable           (scan_en),
        .retire_error          (retire_error),
        .retire_frame_start    (bus_payload_slice.retire_frame_start),
        .result_valid          (result_valid),
        .result_data           (result_data),
        .result_config_pending (result_config_pending),
        .slice_commit_pending  (slice_commit_pending),
        .fused_tvalid          (fused_tvalid),
        .fused_tready          (fused_tready),
        .fused_tdata           (fused_tdata),
        .fused_tuser           (fused_tuser),
        .credit_return         (credit_return),
        .cell_done             (cell_done)
    );

    // =========================================================================
    // Scan
    // =========================================================================

    assign scan_out[TOP_CHAINS-1:0] = '0;

endmodule
