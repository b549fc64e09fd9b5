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

    // Scheduler
    output logic                          fill_request,
    output logic [2:0]                    fill_request_bank,
    output logic [7:0]                    fill_request_address,
    input  logic                          fill_accept,

    // Fill data bus, a quarter per slice
    output logic [127:0]                  fill_data
);

    localparam int BUFFER_DEPTH = 2;

    // -------------------------------------------------------------------------
    // Fill buffer
    // -------------------------------------------------------------------------

    logic [BUFFER_DEPTH-1:0][127:0]       buffer_data;
    logic [BUFFER_DEPTH-1:0]              buffer_first;
    logic                                 write_pointer;
    logic                                 read_pointer;
    logic [1:0]                           buffer_count;
    logic [1:0]                           buffer_count_next;
    logic                                 ready;
    logic                                 push;
    logic                                 pop;
    logic                                 head_valid;
    logic                                 head_first;

    assign feat_tready = ready & port_enable;
    assign push        = feat_tvalid & feat_tready;
    assign head_valid  = (buffer_count != 2'd0);
    assign head_first  = buffer_first[read_pointer];

    // A free entry takes the port's word every cycle, so the port's valid
    // only moves the pointers and never enables the wide registers
    always_ff @(posedge clock) begin
        if (32'(buffer_count) < BUFFER_DEPTH) begin
            buffer_data[write_pointer]  <= feat_tdata;
            buffer_first[write_pointer] <= feat_tuser;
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

    // The fill data register takes the head word every cycle, so it holds the
    // accepted word in the cycle that the scheduler registers the write.
    always_ff @(posedge clock) begin
        fill_data <= buffer_data[read_pointer];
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

    // A first word waits at the head while a group is filling
    assign discard      = ~filling & head_valid & ~head_first;
    assign fill_request = filling & allocated & head_valid & (~head_first | first_pending);
    assign pop          = discard | fill_accept;

    logic                                 group_slot_free;

    always_comb begin
        group_slot_free = 1'b0;
        for (int s = 0; s < GROUP_SLOTS; s++) begin
            if (32'(group_slot) == s) begin
                group_slot_free = slot_free[s];
            end
        end
    end

    assign allocate       = filling & ~allocated & group_slot_free;
    assign allocate_slot  = group_slot;
    assign allocate_group = group;

    assign row_end   = (column == (5'd31 >> level));
    assign level_end = row_end & (row == (2'd3 >> level));
    assign group_end = level_end & (level == 2'd2);

    assign complete      = fill_accept & group_end;
    assign complete_slot = group_slot;

    always_ff @(posedge clock) begin
        if (!reset_n || tile_reset) begin
            filling       <= 1'b0;
            first_pending <= 1'b0;
            allocated     <= 1'b0;
            group         <= '0;
            group_slot    <= '0;
            level         <= '0;
            row           <= '0;
            column        <= '0;
        end else begin
            if (!filling && head_valid && head_first) begin
                filling       <= 1'b1;
                first_pending <= 1'b1;
            end
            if (allocate) begin
                allocated <= 1'b1;
            end
            if (fill_accept) begin
                first_pending <= 1'b0;
                column        <= row_end ? 5'd0 : column + 1'b1;
                if (row_end) begin
                    row <= level_end ? 2'd0 : row + 1'b1;
                end
                if (level_end) begin
                    level <= group_end ? 2'd0 : level + 1'b1;
                end
                if (group_end) begin
                    allocated  <= 1'b0;
                    group      <= group + 1'b1;
                    group_slot <= (32'(group_slot) == GROUP_SLOTS - 1) ? 4'd0 : group_slot + 1'b1;
                end
            end
        end
    end

    // -------------------------------------------------------------------------
    // Bank and word of the head word
    // -------------------------------------------------------------------------

    logic                                 pixel_y0;
    logic                                 pixel_y1;

    always_comb begin
        case (level)
            2'd0: begin
                pixel_y0             = row[0];
                pixel_y1             = row[1];
                fill_request_address = {group_slot, row[1], column[4:2]};
            end
            2'd1: begin
                pixel_y0             = row[0];
                pixel_y1             = group[0];
                fill_request_address = {2'b11, group_slot, column[3:2]};
            end
            default: begin
                pixel_y0             = group[0];
                pixel_y1             = group[1];
                fill_request_address = {4'b1111, group_slot[3:1], column[2]};
            end
        endcase
        fill_request_bank = {column[1] ^ pixel_y1, pixel_y0, column[0]};
    end

endmodule
