// =============================================================================
// prior_sampler.sv : map prior raster and bilinear prior sample
// =============================================================================

module prior_sampler
    import bgs_pkg::*;
(
    input  logic                          clock,
    input  logic                          reset_n,
    input  logic                          port_enable,
    input  logic                          test_enable,

    // Map stream
    input  logic                          map_tvalid,
    output logic                          map_tready,
    input  logic [31:0]                   map_tdata,

    // Walker
    input  logic                          start_load,
    input  logic                          cell_issue,
    input  logic [9:0]                    prior_x,
    input  logic [9:0]                    prior_y,
    output logic                          raster_loading,
    output logic                          raster_fresh,
    output logic                          raster_used,

    // Samples in cell order
    output logic                          sample_available,
    output logic [31:0]                   sample,
    input  logic                          sample_take
);

    localparam int RASTER_WORDS = 1024;
    localparam int SAMPLE_DEPTH = 8;
    localparam int SAMPLE_BITS  = $clog2(SAMPLE_DEPTH);

    typedef enum logic [1:0] {
        LOADING = 2'd0,
        FRESH   = 2'd1,
        USED    = 2'd2
    } raster_state_t;

    raster_state_t                        state;
    raster_state_t                        state_next;

    // -------------------------------------------------------------------------
    // Map stream input
    // -------------------------------------------------------------------------

    logic                                 ready;
    logic                                 push;
    logic                                 word_valid;
    logic [31:0]                          word_data;
    logic [10:0]                          loaded;
    logic [10:0]                          loaded_next;
    logic                                 last_write;

    assign map_tready = ready & port_enable;
    assign push       = map_tvalid & map_tready;
    assign last_write = word_valid & (loaded == 11'(RASTER_WORDS - 1));

    always_comb begin
        state_next  = state;
        loaded_next = loaded + 11'(word_valid);
        if (start_load && state == USED) begin
            state_next  = LOADING;
            loaded_next = '0;
        end else if (last_write) begin
            state_next = FRESH;
        end else if (cell_issue && state == FRESH) begin
            state_next = USED;
        end
    end

    // Ready counts a word as taken whenever ready was high, so the port's
    // valid reaches nothing but the input register
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            state      <= LOADING;
            ready      <= 1'b0;
            word_valid <= 1'b0;
            loaded     <= '0;
        end else begin
            state      <= state_next;
            ready      <= (state_next == LOADING) & (32'(loaded_next) + 32'(ready) < RASTER_WORDS);
            word_valid <= push;
            loaded     <= loaded_next;
        end
    end

    always_ff @(posedge clock) begin
        word_data <= map_tdata;
    end

    assign raster_loading = (state == LOADING);
    assign raster_fresh   = (state == FRESH);
    assign raster_used    = (state == USED);

    // -------------------------------------------------------------------------
    // Prior banks
    // -------------------------------------------------------------------------

    // Prior position in 1/16 pixel. Pixel (x, y) lies in bank
    // (x & 1) + 2 (y & 1) at word (y >> 1) * 16 + (x >> 1).
    logic [4:0]                           left;
    logic [4:0]                           right;
    logic [4:0]                           top;
    logic [4:0]                           bottom;
    logic [3:0]                           fraction_x;
    logic [3:0]                           fraction_y;
    logic [3:0]                           bank_enable;
    logic [3:0][7:0]                      bank_address;
    logic [3:0][31:0]                     bank_read_data;

    always_comb begin
        if (prior_x[9:4] >= 6'd31) begin
            left       = 5'd31;
            right      = 5'd31;
            fraction_x = 4'd0;
        end else begin
            left       = prior_x[8:4];
            right      = prior_x[8:4] + 1'b1;
            fraction_x = prior_x[3:0];
        end
        if (prior_y[9:4] >= 6'd31) begin
            top        = 5'd31;
            bottom     = 5'd31;
            fraction_y = 4'd0;
        end else begin
            top        = prior_y[8:4];
            bottom     = prior_y[8:4] + 1'b1;
            fraction_y = prior_y[3:0];
        end

        for (int b = 0; b < 4; b++) begin
            logic [3:0] word_x;
            logic [3:0] word_y;
            word_x          = (left[0] == b[0]) ? left[4:1] : right[4:1];
            word_y          = (top[0] == b[1]) ? top[4:1] : bottom[4:1];
            bank_enable[b]  = word_valid ? (loaded[0] == b[0]) & (loaded[5] == b[1]) : cell_issue;
            bank_address[b] = word_valid ? {loaded[9:6], loaded[4:1]} : {word_y, word_x};
        end
    end

    for (genvar b = 0; b < 4; b++) begin : g_bank
        bgs_sram_256x32 u_bank (
            .clock      (clock),
            .scan_en    (test_enable),
            .enable     (bank_enable[b]),
            .write      (word_valid),
            .address    (bank_address[b]),
            .write_data (word_data),
            .read_data  (bank_read_data[b])
        );
    end

    // -------------------------------------------------------------------------
    // Bilinear sample
    // -------------------------------------------------------------------------

    logic                                 read_valid;
    logic [1:0]                           read_left;
    logic [1:0]                           read_top;
    logic [3:0]                           read_fraction_x;
    logic [3:0]                           read_fraction_y;
    logic [1:0][4:0]                      column_factor;
    logic [1:0][4:0]                      row_factor;
    logic                                 data_valid;
    logic [3:0][31:0]                     data;
    logic [1:0][4:0]                      data_column_factor;
    logic [1:0][4:0]                      data_row_factor;
    logic                                 row_valid;
    logic [3:0][1:0][11:0]                row_sum;
    logic [1:0][4:0]                      row_sum_factor;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            read_valid <= 1'b0;
            data_valid <= 1'b0;
            row_valid  <= 1'b0;
        end else begin
            read_valid <= cell_issue;
            data_valid <= read_valid;
            row_valid  <= data_valid;
        end
    end

    // Factors go to the banks by parity rather than data to the neighbours,
    // so no mux follows the read register. A clamped edge gives both
    // neighbours to one parity and factor 0 to the other.
    always_comb begin
        for (int p = 0; p < 2; p++) begin
            column_factor[p] = ((read_left[0] == p[0]) ? 5'd16 - 5'(read_fraction_x) : 5'd0) + ((read_left[1] == p[0]) ? 5'(read_fraction_x) : 5'd0);
            row_factor[p]    = ((read_top[0] == p[0]) ? 5'd16 - 5'(read_fraction_y) : 5'd0) + ((read_top[1] == p[0]) ? 5'(read_fraction_y) : 5'd0);
        end
    end

    always_ff @(posedge clock) begin
        read_left          <= {right[0], left[0]};
        read_top           <= {bottom[0], top[0]};
        read_fraction_x    <= fraction_x;
        read_fraction_y    <= fraction_y;
        data               <= bank_read_data;
        data_column_factor <= column_factor;
        data_row_factor    <= row_factor;
        row_sum_factor     <= data_row_factor;
    end

    // Bilinear sample as two passes of 5-bit factors: along each row, then
    // down the column. The column factors of a row add up to 16, so a row sum
    // fits 12 bits and the sample 16 bits before the shift.
    always_ff @(posedge clock) begin
        for (int k = 0; k < 4; k++) begin
            for (int r = 0; r < 2; r++) begin
                row_sum[k][r] <= 12'(data_column_factor[0]) * 12'(data[2 * r][8 * k +: 8]) + 12'(data_column_factor[1]) * 12'(data[2 * r + 1][8 * k +: 8]);
            end
        end
    end

    logic [3:0][7:0]                      channel_sample;

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            logic [15:0] sum;
            sum               = 16'(row_sum_factor[0]) * 16'(row_sum[k][0]) + 16'(row_sum_factor[1]) * 16'(row_sum[k][1]);
            channel_sample[k] = 8'(sum >> 8);
        end
    end

    // -------------------------------------------------------------------------
    // Sample queue
    // -------------------------------------------------------------------------

    // Holds a sample from the cell's walk to its retire, at most one cell in
    // the walker output, two in the tap generator and four in the window
    /* verilator lint_off MULTIDRIVEN */
    logic [SAMPLE_DEPTH-1:0][31:0]        queue;
    /* verilator lint_on MULTIDRIVEN */
    logic [SAMPLE_BITS-1:0]               queue_write;
    logic [SAMPLE_BITS-1:0]               queue_read;
    logic [SAMPLE_BITS:0]                 queue_count;

    for (genvar e = 0; e < SAMPLE_DEPTH; e++) begin : g_queue
        logic queue_enable;
        logic queue_clock;

        assign queue_enable = row_valid & (queue_write == SAMPLE_BITS'(e));

        bgs_clock_gate u_queue_clock_gate (
            .clock       (clock),
            .enable      (queue_enable),
            .test_enable (test_enable),
            .gated_clock (queue_clock)
        );

        always_ff @(posedge queue_clock) begin
            queue[e] <= channel_sample;
        end
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            queue_write <= '0;
            queue_read  <= '0;
            queue_count <= '0;
        end else begin
            queue_write <= queue_write + SAMPLE_BITS'(row_valid);
            queue_read  <= queue_read + SAMPLE_BITS'(sample_take);
            queue_count <= queue_count + (SAMPLE_BITS + 1)'(row_valid) - (SAMPLE_BITS + 1)'(sample_take);
        end
    end

    assign sample_available = (queue_count != '0);
    assign sample           = queue[queue_read];

endmodule
