// =============================================================================
// output_assembler.sv : slice results to the fused stream
// =============================================================================

module output_assembler
    import bgs_pkg::*;
(
    input  logic                          clock,
    input  logic                          reset_n,
    input  logic                          port_enable,
    input  logic                          test_enable,

    // Retire error as the scheduler registers it, frame start as the
    // slices see it on the grant bus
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

    // The frame start is taken from the broadcast register, which already
    // holds it for the slices, so it needs SLICE_LATENCY stages of its own
    logic [FLAG_DELAY-1:0]                error_delay;
    logic [SLICE_LATENCY-1:0]             frame_start_delay;

    always_ff @(posedge clock) begin
        error_delay       <= {error_delay[FLAG_DELAY-2:0], retire_error};
        frame_start_delay <= {frame_start_delay[SLICE_LATENCY-2:0], retire_frame_start};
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
    assign result_beat   = {frame_start_delay[SLICE_LATENCY-1], error_delay[FLAG_DELAY-1], result_data};
    assign cell_done     = result_loaded;

    // -------------------------------------------------------------------------
    // Output buffer
    // -------------------------------------------------------------------------

    // The two output registers and the store together hold OUT_DEPTH beats,
    // and the scheduler's credits keep the cells in flight within that.
    /* verilator lint_off MULTIDRIVEN */
    logic [STORE_DEPTH-1:0][129:0]        store;
    /* verilator lint_on MULTIDRIVEN */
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

    for (genvar e = 0; e < STORE_DEPTH; e++) begin : g_store
        logic store_enable;
        logic store_clock;

        assign store_enable = result_loaded & (store_write == STORE_BITS'(e));

        bgs_clock_gate u_store_clock_gate (
            .clock       (clock),
            .enable      (store_enable),
            .test_enable (test_enable),
            .gated_clock (store_clock)
        );

        always_ff @(posedge store_clock) begin
            store[e] <= result_beat;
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
    /* verilator lint_off MULTIDRIVEN */
    logic [1:0][127:0]                    out_data;
    /* verilator lint_on MULTIDRIVEN */
    logic [1:0][1:0]                      out_flags;
    logic                                 out_head;
    logic                                 out_fill;
    logic                                 fire;

    assign fire      = fused_tvalid & fused_tready;
    assign store_pop = next_valid & ~out_valid[out_fill];

    // Store pointers
    logic                                 store_write_enable;
    logic                                 store_write_clock;
    logic                                 store_read_enable;
    logic                                 store_read_clock;

    assign store_write_enable = result_loaded | ~reset_n;
    assign store_read_enable  = store_pop | ~reset_n;

    bgs_clock_gate u_store_write_clock_gate (
        .clock       (clock),
        .enable      (store_write_enable),
        .test_enable (test_enable),
        .gated_clock (store_write_clock)
    );

    always_ff @(posedge store_write_clock) begin
        if (!reset_n) begin
            store_write <= '0;
        end else begin
            store_write <= (32'(store_write) == STORE_DEPTH - 1) ? '0 : store_write + 1'b1;
        end
    end

    bgs_clock_gate u_store_read_clock_gate (
        .clock       (clock),
        .enable      (store_read_enable),
        .test_enable (test_enable),
        .gated_clock (store_read_clock)
    );

    always_ff @(posedge store_read_clock) begin
        if (!reset_n) begin
            store_read <= '0;
        end else begin
            store_read <= (32'(store_read) == STORE_DEPTH - 1) ? '0 : store_read + 1'b1;
        end
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            store_count   <= '0;
            out_valid     <= '0;
            out_head      <= 1'b0;
            out_fill      <= 1'b0;
            credit_return <= 1'b0;
        end else begin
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
    for (genvar o = 0; o < 2; o++) begin : g_out
        logic out_enable;
        logic out_clock;

        assign out_enable = store_pop & (out_fill == 1'(o));

        bgs_clock_gate u_out_clock_gate (
            .clock       (clock),
            .enable      (out_enable),
            .test_enable (test_enable),
            .gated_clock (out_clock)
        );

        always_ff @(posedge out_clock) begin
            out_data[o] <= next_beat[127:0];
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
