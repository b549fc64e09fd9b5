// =============================================================================
// ring_node.sv : register ring node with commit handshake
// =============================================================================

module ring_node (
    input  logic        ring_clock,
    input  logic        ring_reset_n,
    input  logic        request_reset_n,
    input  logic        clock,
    input  logic        reset_n,
    input  logic        ring_in_valid,
    input  logic [31:0] ring_in_data,
    output logic        ring_out_valid,
    output logic [31:0] ring_out_data,
    output logic        register_write,
    output logic [7:0]  register_address,
    output logic [15:0] register_write_data,
    input  logic [15:0] register_read_data,
    output logic        commit_pending,
    output logic        request_recent,
    input  logic        commit
);

    // =========================================================================
    // Frame decode
    // =========================================================================

    localparam logic [1:0] OP_WRITE    = 2'd1;
    localparam logic [1:0] OP_READ     = 2'd2;
    localparam logic [1:0] OP_RESPONSE = 2'd3;
    localparam logic [2:0] HOP_ALL     = 3'd7;
    localparam logic [7:0] CONTROL     = 8'h00;

    logic [1:0]  frame_op;
    logic [2:0]  frame_hop;
    logic [7:0]  frame_address;
    logic [15:0] frame_data;

    assign frame_op      = ring_in_data[31:30];
    assign frame_hop     = ring_in_data[29:27];
    assign frame_address = ring_in_data[23:16];
    assign frame_data    = ring_in_data[15:0];

    logic is_access;
    logic is_broadcast;
    logic is_targeted;
    logic act_write;
    logic act_read;

    assign is_access    = ring_in_valid & ((frame_op == OP_WRITE) | (frame_op == OP_READ));
    assign is_broadcast = ring_in_valid & (frame_op == OP_WRITE) & (frame_hop == HOP_ALL);
    assign is_targeted  = is_access & (frame_hop == 3'd0);
    assign act_write    = (is_targeted & (frame_op == OP_WRITE)) | is_broadcast;
    assign act_read     = is_targeted & (frame_op == OP_READ);

    // =========================================================================
    // Register access
    // =========================================================================

    logic request;
    logic acknowledge_ring;
    logic busy;
    logic control_write;

    assign busy          = request | acknowledge_ring;
    assign control_write = act_write & (frame_address == CONTROL);

    // Shadows hold still while a commit request crosses
    assign register_write      = act_write & (frame_address != CONTROL) & ~busy & request_reset_n;
    assign register_address    = frame_address;
    assign register_write_data = frame_data;

    logic [15:0] read_value;

    assign read_value = (frame_address == CONTROL) ? {15'd0, busy} : register_read_data;

    // =========================================================================
    // Outgoing frame
    // =========================================================================

    logic [31:0] next_data;

    always_comb begin
        next_data = ring_in_data;
        if (is_targeted) begin
            next_data[31:30] = OP_RESPONSE;
            if (act_read) begin
                next_data[15:0] = read_value;
            end
        end else if (is_access & ~is_broadcast) begin
            next_data[29:27] = frame_hop - 3'd1;
        end
    end

    always_ff @(posedge ring_clock) begin
        if (!ring_reset_n) begin
            ring_out_valid <= 1'b0;
        end else begin
            ring_out_valid <= ring_in_valid;
        end
    end

    always_ff @(posedge ring_clock) begin
        ring_out_data <= next_data;
    end

    // =========================================================================
    // Commit handshake
    // =========================================================================

    // Request, ring domain
    // A ring reset clears the request two ring cycles ahead of the shadows.
    // The core can still commit on it for up to seven clk cycles (two
    // synchronizer stages, the slice's report to the top and the commit back),
    // which is within that lead while ring_clk runs at a quarter of clk or
    // slower, so no commit takes shadows that are being cleared.
    always_ff @(posedge ring_clock) begin
        if (!request_reset_n) begin
            request <= 1'b0;
        end else if (acknowledge_ring) begin
            request <= 1'b0;
        end else if (control_write & frame_data[0] & ~busy & ring_reset_n) begin
            request <= 1'b1;
        end
    end

    logic request_core;
    logic acknowledge;

    bgs_sync u_request_sync (
        .clock    (clock),
        .data_in  (request),
        .data_out (request_core)
    );

    // Acknowledge, core domain
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            acknowledge <= 1'b0;
        end else if (!request_core) begin
            acknowledge <= 1'b0;
        end else if (commit) begin
            acknowledge <= 1'b1;
        end
    end

    assign commit_pending = request_core & ~acknowledge;

    // A slice's report reaches the top and the top's commit comes back within
    // four clk cycles, so a commit that follows the request by no more than
    // that was made on it
    logic [3:0] request_history;

    always_ff @(posedge clock) begin
        request_history <= {request_history[2:0], request_core};
    end

    assign request_recent = request_core | (|request_history);

    bgs_sync u_acknowledge_sync (
        .clock    (ring_clock),
        .data_in  (acknowledge),
        .data_out (acknowledge_ring)
    );

endmodule
