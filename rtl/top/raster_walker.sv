// =============================================================================
// raster_walker.sv : pose-rotated raster walk and frame start
// =============================================================================

module raster_walker
    import bgs_pkg::*;
(
    input  logic                          clock,
    input  logic                          reset_n,
    input  logic                          test_enable,

    // Offset beat at the head of the queue
    input  logic                          head_valid,
    input  logic [61:0]                   head_data,
    output logic                          head_take,

    // Active configuration
    input  logic [23:0]                   origin_x,
    input  logic [23:0]                   origin_y,
    input  logic [15:0]                   column_step_x,
    input  logic [15:0]                   column_step_y,
    input  logic [15:0]                   row_step_x,
    input  logic [15:0]                   row_step_y,
    input  logic [9:0]                    line_length,
    input  logic [7:0]                    prior_step,

    // Frame start
    input  logic                          commit_pending,
    input  logic [3:0]                    slice_commit_pending,
    input  logic                          cell_done,
    output logic                          commit,
    output logic                          tile_reset,

    // Prior sampler
    input  logic                          raster_loading,
    input  logic                          raster_fresh,
    input  logic                          raster_used,
    output logic                          start_load,
    output logic                          cell_issue,
    output logic [9:0]                    cell_prior_x,
    output logic [9:0]                    cell_prior_y,

    // Cell to the tap generator
    output logic                          out_valid,
    input  logic                          out_ready,
    output logic [15:0]                   out_position_x,
    output logic [15:0]                   out_position_y,
    output logic [2:0][7:0]               out_offset_x,
    output logic [2:0][7:0]               out_offset_y,
    output logic [2:0][3:0]               out_level_weight,
    output logic                          out_advance,
    output logic                          out_frame_start
);

    localparam int FLIGHT_BITS = $clog2(OUT_DEPTH + 4);

    logic [23:0]                          position_x;
    logic [23:0]                          position_y;
    logic [23:0]                          line_x;
    logic [23:0]                          line_y;
    logic [9:0]                           column;
    logic [11:0]                          prior_x;
    logic [11:0]                          prior_y;
    logic                                 restart;
    logic                                 tile_used;
    logic [FLIGHT_BITS-1:0]               in_flight;

    // -------------------------------------------------------------------------
    // Frame start wait
    // -------------------------------------------------------------------------

    logic                                 head_frame_start;
    logic                                 frame_wait;
    logic                                 leave;

    assign head_frame_start = head_data[61];
    assign frame_wait       = head_valid & head_frame_start & ~restart;

    assign start_load = frame_wait & raster_used;
    assign commit     = frame_wait & (in_flight == '0) & commit_pending & (&slice_commit_pending) & raster_fresh;

    assign leave     = head_valid & ~frame_wait & ~raster_loading & (~out_valid | out_ready);
    assign head_take = leave;

    // A tile that no cell has read since the last tile reset is kept, so
    // the first frame after the block's reset uses the rows already streamed
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            restart    <= 1'b0;
            tile_used  <= 1'b0;
            tile_reset <= 1'b0;
            in_flight  <= '0;
        end else begin
            if (commit) begin
                restart <= 1'b1;
            end else if (leave) begin
                restart <= 1'b0;
            end
            if (commit) begin
                tile_used <= 1'b0;
            end else if (leave) begin
                tile_used <= 1'b1;
            end
            tile_reset <= commit & tile_used;
            in_flight  <= in_flight + FLIGHT_BITS'(leave) - FLIGHT_BITS'(cell_done);
        end
    end

    // -------------------------------------------------------------------------
    // Walk
    // -------------------------------------------------------------------------

    // A restarted walk takes the configuration that the commit just made active
    logic [23:0]                          current_x;
    logic [23:0]                          current_y;
    logic [23:0]                          current_line_x;
    logic [23:0]                          current_line_y;
    logic [9:0]                           current_column;
    logic [11:0]                          current_prior_x;
    logic [11:0]                          current_prior_y;
    logic [9:0]                           next_column;
    logic                                 line_end;

    always_comb begin
        if (restart) begin
            current_x       = origin_x;
            current_y       = origin_y;
            current_line_x  = origin_x;
            current_line_y  = origin_y;
            current_column  = '0;
            current_prior_x = '0;
            current_prior_y = '0;
        end else begin
            current_x       = position_x;
            current_y       = position_y;
            current_line_x  = line_x;
            current_line_y  = line_y;
            current_column  = column;
            current_prior_x = prior_x;
            current_prior_y = prior_y;
        end
    end

    // A line length of 0 stands for 1,024 cells, which the 10-bit count meets on wrapping
    assign next_column = current_column + 1'b1;
    assign line_end    = (next_column == line_length);

    logic                                 walk_enable;
    logic                                 walk_clock;

    assign walk_enable = leave | ~reset_n;

    bgs_clock_gate u_walk_clock_gate (
        .clock       (clock),
        .enable      (walk_enable),
        .test_enable (test_enable),
        .gated_clock (walk_clock)
    );

    always_ff @(posedge walk_clock) begin
        if (!reset_n) begin
            position_x <= '0;
            position_y <= '0;
            line_x     <= '0;
            line_y     <= '0;
            column     <= '0;
            prior_x    <= '0;
            prior_y    <= '0;
        end else if (line_end) begin
            position_x <= current_line_x + {{8{row_step_x[15]}}, row_step_x};
            position_y <= current_line_y + {{8{row_step_y[15]}}, row_step_y};
            line_x     <= current_line_x + {{8{row_step_x[15]}}, row_step_x};
            line_y     <= current_line_y + {{8{row_step_y[15]}}, row_step_y};
            column     <= '0;
            prior_x    <= '0;
            prior_y    <= current_prior_y + 12'(prior_step);
        end else begin
            position_x <= current_x + {{8{column_step_x[15]}}, column_step_x};
            position_y <= current_y + {{8{column_step_y[15]}}, column_step_y};
            line_x     <= current_line_x;
            line_y     <= current_line_y;
            column     <= next_column;
            prior_x    <= current_prior_x + 12'(prior_step);
            prior_y    <= current_prior_y;
        end
    end

    // -------------------------------------------------------------------------
    // Cell output
    // -------------------------------------------------------------------------

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            out_valid  <= 1'b0;
            cell_issue <= 1'b0;
        end else begin
            if (leave) begin
                out_valid <= 1'b1;
            end else if (out_ready) begin
                out_valid <= 1'b0;
            end
            cell_issue <= leave;
        end
    end

    logic                                 cell_clock;

    bgs_clock_gate u_cell_clock_gate (
        .clock       (clock),
        .enable      (leave),
        .test_enable (test_enable),
        .gated_clock (cell_clock)
    );

    always_ff @(posedge cell_clock) begin
        out_position_x   <= current_x[23:8];
        out_position_y   <= current_y[23:8];
        out_offset_x     <= {head_data[39:32], head_data[23:16], head_data[7:0]};
        out_offset_y     <= {head_data[47:40], head_data[31:24], head_data[15:8]};
        out_level_weight <= head_data[59:48];
        out_advance      <= head_data[60];
        out_frame_start  <= head_frame_start;
        cell_prior_x     <= current_prior_x[11:2];
        cell_prior_y     <= current_prior_y[11:2];
    end

endmodule
