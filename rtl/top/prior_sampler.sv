// =============================================================================
// prior_sampler.sv : map prior raster and bilinear prior sample
// =============================================================================

module prior_sampler
    import bgs_pkg::*;
(
    input  logic                          clock,
    input  logic                          reset_n,
    input  logic                          port_enable,
    input  logic                          scan_en,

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
    logic [10:0]                          accepted;
    logic [10:0]                          accepted_next;
    logic [9:0]                           write_index;
    logic                                 last_write;

    assign map_tready = ready & port_enable;
    assign push       = map_tvalid & map_tready;
    assign last_write = word_valid & (write_index == 10'(RASTER_WORDS - 1));

    always_comb begin
        state_next    = state;
        accepted_next = accepted + 11'(push);
        if (start_load && state == USED) begin
            state_next    = LOADING;
            accepted_next = '0;
        end else if (last_write) begin
            state_next = FRESH;
        end else if (cell_issue && state == FRESH) begin
            state_next = USED;
        end
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            state       <= LOADING;
            ready       <= 1'b0;
            word_valid  <= 1'b0;
            accepted    <= '0;
            write_index <= '0;
        end else begin
            state       <= state_next;
            ready       <= (state_next == LOADING) & (32'(accepted_next) < RASTER_WORDS);
            word_valid  <= push;
            accepted    <= accepted_next;
            write_index <= write_index + 10'(word_valid);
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

    // Prior position in 1/16 pixel. Pixel (x, y) lies in bank (x & 1) + 2 (y & 1) at word (y >> 1) * 16 + (x >> 1)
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
            bank_enable[b]  = word_valid ? (write_index[0] == b[0]) & (write_index[5] == b[1]) : cell_issue;
            bank_address[b] = word_valid ? {write_index[9:6], write_index[4:1]} : {word_y, word_x};
        end
    end

    for (genvar b = 0; b < 4; b++) begin : g_bank
        bgs_sram_256x32 u_bank (
            .clock      (clock),
            .scan_en    (scan_en),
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
    logic [1:0]                           read_bank_x;
    logic [1:0]                           read_bank_y;
    logic [3:0]                           read_fraction_x;
    logic [3:0]                           read_fraction_y;
    logic                                 data_valid;
    logic [3:0][31:0]                     data;
    logic [1:0]                           data_bank_x;
    logic [1:0]                           data_bank_y;
    logic [3:0][8:0]                      data_weight;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            read_valid <= 1'b0;
            data_valid <= 1'b0;
        end else begin
            read_valid <= cell_issue;
            data_valid <= read_valid;
        end
    end

    always_ff @(posedge clock) begin
        read_bank_x     <= {right[0], left[0]};
        read_bank_y     <= {bottom[0], top[0]};
        read_fraction_x <= fraction_x;
        read_fraction_y <= fraction_y;

        data        <= bank_read_data;
        data_bank_x <= read_bank_x;
        data_bank_y <= read_bank_y;
        data_weight[0] <= (9'd16 - 9'(read_fraction_x)) * (9'd16 - 9'(read_fraction_y));
        data_weight[1] <= 9'(read_fraction_x) * (9'd16 - 9'(read_fraction_y));
        data_weight[2] <= (9'd16 - 9'(read_fraction_x)) * 9'(read_fraction_y);
        data_weight[3] <= 9'(read_fraction_x) * 9'(read_fraction_y);
    end

    // Neighbour n is (left or right, top or bottom) by bits 0 and 1 of n
    logic [3:0][7:0]                      channel_sample;

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            logic [16:0] sum;
            sum = '0;
            for (int n = 0; n < 4; n++) begin
                logic [31:0] neighbour;
                neighbour = data[{data_bank_y[n / 2], data_bank_x[n % 2]}];
                sum       = sum + 17'(data_weight[n]) * 17'(neighbour[8 * k +: 8]);
            end
            channel_sample[k] = sum[15:8];
        end
    end

    // -------------------------------------------------------------------------
    // Sample queue
    // -------------------------------------------------------------------------

    // Holds a sample from the cell's walk to its retire, at most one cell in
    // the walker output, two in the tap generator and four in the window
    logic [SAMPLE_DEPTH-1:0][31:0]        queue;
    logic [SAMPLE_BITS-1:0]               queue_write;
    logic [SAMPLE_BITS-1:0]               queue_read;
    logic [SAMPLE_BITS:0]                 queue_count;

    always_ff @(posedge clock) begin
        if (data_valid) begin
            queue[queue_write] <= channel_sample;
        end
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            queue_write <= '0;
            queue_read  <= '0;
            queue_count <= '0;
        end else begin
            queue_write <= queue_write + SAMPLE_BITS'(data_valid);
            queue_read  <= queue_read + SAMPLE_BITS'(sample_take);
            queue_count <= queue_count + (SAMPLE_BITS + 1)'(data_valid) - (SAMPLE_BITS + 1)'(sample_take);
        end
    end

    assign sample_available = (queue_count != '0);
    assign sample           = queue[queue_read];

endmodule
