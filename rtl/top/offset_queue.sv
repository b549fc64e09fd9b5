// =============================================================================
// offset_queue.sv : offset stream input and 64-beat queue
// =============================================================================

module offset_queue
    import bgs_pkg::*;
(
    input  logic                          clock,
    input  logic                          reset_n,
    input  logic                          port_enable,
    input  logic                          test_enable,

    // Offset stream
    input  logic                          offs_tvalid,
    output logic                          offs_tready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0]                   offs_tdata,
    /* verilator lint_on UNUSEDSIGNAL */

    // Head beat to the walker
    output logic                          head_valid,
    output logic [61:0]                   head_data,
    input  logic                          head_take
);

    localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
    localparam int HEAD_DEPTH   = 2;

    // -------------------------------------------------------------------------
    // Input register
    // -------------------------------------------------------------------------

    logic                                 ready;
    logic                                 input_valid;
    logic [61:0]                          input_data;

    assign offs_tready = ready & port_enable;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= offs_tvalid & offs_tready;
        end
    end

    always_ff @(posedge clock) begin
        input_data <= offs_tdata[61:0];
    end

    // -------------------------------------------------------------------------
    // Queue
    // -------------------------------------------------------------------------

    logic [POINTER_BITS-1:0]              write_pointer;
    logic [POINTER_BITS-1:0]              read_pointer;
    logic [POINTER_BITS:0]                stored;
    logic [POINTER_BITS:0]                stored_next;
    logic                                 read;
    // Bits 63:62 are reserved and stored as zero
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0]                          read_data;
    /* verilator lint_on UNUSEDSIGNAL */
    logic                                 read_pending;

    bgs_regfile_64x64 u_queue (
        .clock         (clock),
        .scan_en       (test_enable),
        .write_enable  (input_valid),
        .write_address (write_pointer),
        .write_data    ({2'b00, input_data}),
        .read_enable   (read),
        .read_address  (read_pointer),
        .read_data     (read_data)
    );

    // Ready counts a beat as taken whenever ready was high, so the port's
    // valid reaches nothing but the input register
    assign stored_next = stored + (POINTER_BITS + 1)'(input_valid) - (POINTER_BITS + 1)'(read);

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            stored        <= '0;
            ready         <= 1'b0;
        end else begin
            write_pointer <= write_pointer + POINTER_BITS'(input_valid);
            read_pointer  <= read_pointer + POINTER_BITS'(read);
            stored        <= stored_next;
            ready         <= (32'(stored_next) + 32'(ready) < QUEUE_DEPTH);
        end
    end

    // -------------------------------------------------------------------------
    // Head registers
    // -------------------------------------------------------------------------

    // Reads are issued from registered counts only, so the read enable, which
    // gates the macro's clock, never waits on the walker.
    /* verilator lint_off MULTIDRIVEN */
    logic [HEAD_DEPTH-1:0][61:0]          head;
    /* verilator lint_on MULTIDRIVEN */
    logic                                 head_write;
    logic                                 head_read;
    logic [1:0]                           head_count;

    assign read = (stored != '0) & (32'(head_count) + 32'(read_pending) < HEAD_DEPTH);

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            read_pending <= 1'b0;
            head_write   <= 1'b0;
            head_read    <= 1'b0;
            head_count   <= '0;
        end else begin
            read_pending <= read;
            head_write   <= head_write ^ read_pending;
            head_read    <= head_read ^ head_take;
            head_count   <= head_count + 2'(read_pending) - 2'(head_take);
        end
    end

    for (genvar h = 0; h < HEAD_DEPTH; h++) begin : g_head
        logic head_enable;
        logic head_clock;

        assign head_enable = read_pending & (head_write == 1'(h));

        bgs_clock_gate u_head_clock_gate (
            .clock       (clock),
            .enable      (head_enable),
            .test_enable (test_enable),
            .gated_clock (head_clock)
        );

        always_ff @(posedge head_clock) begin
            head[h] <= read_data[61:0];
        end
    end

    assign head_valid = (head_count != '0);
    assign head_data  = head[head_read];

endmodule
