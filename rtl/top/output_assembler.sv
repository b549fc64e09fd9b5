// =============================================================================
// output_assembler.sv : slice results to the fused stream
// =============================================================================

module output_assembler
    import bgs_pkg::*;
(
    input  logic                          clock,
    input  logic                          reset_n,
    input  logic                          port_enable,

    // Retire record as the scheduler registers it
    input  logic                          retire_valid,
    input  logic                          retire_error,
    input  logic                          retire_frame_start,

    // Slice results
    input  logic [3:0]                    result_valid,
    input  logic [3:0][31:0]              result_data,
    input  logic [3:0]                    result_config_pending,
    output logic [3:0]                    slice_commit_pending,

    // Fused stream
    output logic                          fused_tvalid,
    input  logic                          fused_tready,
    output logic [127:0]                  fused_tdata,
    output logic [1:0]                    fused_tuser,

    // Credits and cell count
    output logic                          credit_return,
    output logic                          cell_done
);

    // A result leaves the slices 9 cycles after its retire reaches them
    localparam int SLICE_LATENCY = 9;
    localparam int FLAG_DELAY    = BROADCAST_STAGES + SLICE_LATENCY;
    localparam int STORE_DEPTH   = OUT_DEPTH - 1;
    localparam int STORE_BITS    = $clog2(STORE_DEPTH);

    // -------------------------------------------------------------------------
    // Flags of each cell, in step with its result
    // -------------------------------------------------------------------------

    logic [FLAG_DELAY-1:0]                flag_valid;
    logic [FLAG_DELAY-1:0][1:0]           flag;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            flag_valid <= '0;
        end else begin
            flag_valid <= {flag_valid[FLAG_DELAY-2:0], retire_valid};
        end
    end

    always_ff @(posedge clock) begin
        flag <= {flag[FLAG_DELAY-2:0], {retire_frame_start, retire_error}};
    end

    // -------------------------------------------------------------------------
    // Slice results
    // -------------------------------------------------------------------------

    // Results are taken straight into the output register or the store, which
    // are the top's only registers on this path.
    logic                                 result_loaded;
    logic [129:0]                         result_beat;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            slice_commit_pending <= '0;
        end else begin
            slice_commit_pending <= result_config_pending;
        end
    end

    assign result_loaded = result_valid[0];
    assign result_beat   = {flag[FLAG_DELAY-1], result_data};
    assign cell_done     = result_loaded;

    // The four slices see one retire stream, so their results come together
    // and line up with the delayed retire
    always_ff @(posedge clock) begin
        if (reset_n) begin
            assert (result_valid == '0 || result_valid == '1);
            assert (result_loaded == flag_valid[FLAG_DELAY-1]);
        end
    end

    // -------------------------------------------------------------------------
    // Output buffer
    // -------------------------------------------------------------------------

    // The output register and the store together hold OUT_DEPTH beats, and the
    // scheduler's credits keep the cells in flight within that.
    logic [STORE_DEPTH-1:0][129:0]        store;
    logic [STORE_BITS-1:0]                store_write;
    logic [STORE_BITS-1:0]                store_read;
    logic [STORE_BITS:0]                  store_count;
    logic                                 out_valid;
    logic [129:0]                         out_beat;
    logic                                 fire;
    logic                                 out_load;
    logic                                 bypass;
    logic                                 store_push;
    logic                                 store_pop;

    // fused_tready is used as it arrives: the output register must move on at
    // the very edge that completes a transfer.
    assign fire       = fused_tvalid & fused_tready;
    assign out_load   = ~out_valid | fire;
    assign bypass     = result_loaded & out_load & (store_count == '0);
    assign store_pop  = out_load & (store_count != '0);
    assign store_push = result_loaded & ~bypass;

    always_ff @(posedge clock) begin
        if (store_push) begin
            store[store_write] <= result_beat;
        end
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            store_write <= '0;
            store_read  <= '0;
            store_count <= '0;
            out_valid   <= 1'b0;
        end else begin
            if (store_push) begin
                store_write <= (32'(store_write) == STORE_DEPTH - 1) ? '0 : store_write + 1'b1;
            end
            if (store_pop) begin
                store_read <= (32'(store_read) == STORE_DEPTH - 1) ? '0 : store_read + 1'b1;
            end
            store_count <= store_count + (STORE_BITS + 1)'(store_push) - (STORE_BITS + 1)'(store_pop);
            if (out_load) begin
                out_valid <= bypass | store_pop;
            end
        end
    end

    always_ff @(posedge clock) begin
        if (store_pop) begin
            out_beat <= store[store_read];
        end else if (bypass) begin
            out_beat <= result_beat;
        end
    end

    assign fused_tvalid  = out_valid & port_enable;
    assign fused_tdata   = out_beat[127:0];
    assign fused_tuser   = out_beat[129:128];
    assign credit_return = fire;

endmodule
