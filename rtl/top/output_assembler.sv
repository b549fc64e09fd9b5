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
    input  logic                          retire_error,
    input  logic                          retire_frame_start,

    // Slice results
    // The slices see one retire stream, so their results come together and
    // slice 0's valid stands for all four
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0]                    result_valid,
    /* verilator lint_on UNUSEDSIGNAL */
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
    localparam int STORE_DEPTH   = OUT_DEPTH - 2;
    localparam int STORE_BITS    = $clog2(STORE_DEPTH);

    // -------------------------------------------------------------------------
    // Flags of each cell, in step with its result
    // -------------------------------------------------------------------------

    logic [FLAG_DELAY-1:0][1:0]           flag;

    always_ff @(posedge clock) begin
        flag <= {flag[FLAG_DELAY-2:0], {retire_frame_start, retire_error}};
    end

    // -------------------------------------------------------------------------
    // Slice results
    // -------------------------------------------------------------------------

    // Results are taken straight into the output registers or the store,
    // which are the top's only registers on this path.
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

    // -------------------------------------------------------------------------
    // Output buffer
    // -------------------------------------------------------------------------

    // The two output registers and the store together hold OUT_DEPTH beats,
    // and the scheduler's credits keep the cells in flight within that.
    logic [STORE_DEPTH-1:0][129:0]        store;
    logic [STORE_BITS-1:0]                store_write;
    logic [STORE_BITS-1:0]                store_read;
    logic [STORE_BITS:0]                  store_count;
    logic                                 store_empty;
    logic                                 next_valid;
    logic [129:0]                         next_beat;
    logic [129:0]                         store_head;
    logic                                 store_pop;

    // Every result is written to the store, and an empty store hands the new
    // result straight on
    assign store_empty = (store_count == '0);
    assign next_valid  = ~store_empty | result_loaded;

    always_comb begin
        store_head = '0;
        for (int e = 0; e < STORE_DEPTH; e++) begin
            if (32'(store_read) == e) begin
                store_head = store[e];
            end
        end
    end

    assign next_beat   = store_empty ? result_beat : store_head;

    always_ff @(posedge clock) begin
        if (result_loaded) begin
            store[store_write] <= result_beat;
        end
    end

    // -------------------------------------------------------------------------
    // Output registers
    // -------------------------------------------------------------------------

    // The port shows one of two registers by a registered select. A transfer
    // only clears that register's valid bit and moves the select, so
    // fused_tready reaches three flops. The emptied register is refilled from
    // registered state in the next cycle, which keeps one beat a cycle going.
    logic [1:0]                           out_valid;
    logic [1:0][127:0]                    out_data;
    logic [1:0][1:0]                      out_flags;
    logic                                 out_head;
    logic                                 out_fill;
    logic                                 fire;

    assign fire      = fused_tvalid & fused_tready;
    assign store_pop = next_valid & ~out_valid[out_fill];

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            store_write   <= '0;
            store_read    <= '0;
            store_count   <= '0;
            out_valid     <= '0;
            out_head      <= 1'b0;
            out_fill      <= 1'b0;
            credit_return <= 1'b0;
        end else begin
            if (result_loaded) begin
                store_write <= (32'(store_write) == STORE_DEPTH - 1) ? '0 : store_write + 1'b1;
            end
            if (store_pop) begin
                store_read <= (32'(store_read) == STORE_DEPTH - 1) ? '0 : store_read + 1'b1;
            end
            store_count <= store_count + (STORE_BITS + 1)'(result_loaded) - (STORE_BITS + 1)'(store_pop);
            if (store_pop) begin
                out_valid[out_fill] <= 1'b1;
                out_fill            <= ~out_fill;
            end
            if (fire) begin
                out_valid[out_head] <= 1'b0;
                out_head            <= ~out_head;
            end
            credit_return <= fire;
        end
    end

    // The flags are reset, so that fused_tuser is known from reset on; the
    // data bits are not, as fused_tdata means nothing without fused_tvalid.
    always_ff @(posedge clock) begin
        if (store_pop) begin
            out_data[out_fill] <= next_beat[127:0];
        end
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            out_flags <= '0;
        end else if (store_pop) begin
            out_flags[out_fill] <= next_beat[129:128];
        end
    end

    assign fused_tvalid = out_valid[out_head] & port_enable;
    assign fused_tdata  = out_data[out_head];
    assign fused_tuser  = out_flags[out_head];

endmodule
