// =============================================================================
// reset_bench.sv : control outputs and gate enables known after reset
// =============================================================================

module reset_bench;
    timeunit 1ns;
    timeprecision 1ps;

    localparam real CORE_PERIOD_NS = 0.943;
    localparam real RING_PERIOD_NS = 10.0;
    localparam int  CORE_RESET     = 16;
    localparam int  RING_RESET     = 6;
    localparam int  CORE_CHECKED   = 200;

    // =========================================================================
    // Design, with every state element unknown at the start
    // =========================================================================

    logic          clk = 0;
    logic          rst_n = 0;
    logic          ring_clk = 0;
    logic          ring_rst_n = 0;

    logic          offs_tready;
    logic          feat_tready;
    logic          fused_tvalid;
    logic [127:0]  fused_tdata;
    logic [1:0]    fused_tuser;
    logic          map_tready;
    logic          ring_out_valid;
    logic [31:0]   ring_out_data;
    logic [bgs_pkg::SCAN_CHAINS-1:0] scan_out;

    bgs_top dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .offs_tvalid    (1'b0),
        .offs_tready    (offs_tready),
        .offs_tdata     (64'd0),
        .feat_tvalid    (1'b0),
        .feat_tready    (feat_tready),
        .feat_tdata     (128'd0),
        .feat_tuser     (1'b0),
        .fused_tvalid   (fused_tvalid),
        .fused_tready   (1'b1),
        .fused_tdata    (fused_tdata),
        .fused_tuser    (fused_tuser),
        .map_tvalid     (1'b0),
        .map_tready     (map_tready),
        .map_tdata      (32'd0),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (1'b0),
        .ring_in_data   (32'd0),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_clk0      (1'b0),
        .scan_clk1      (1'b0),
        .scan_clk2      (1'b0),
        .scan_clk3      (1'b0),
        .scan_clk4      (1'b0),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        ('0),
        .scan_out       (scan_out)
    );

    // =========================================================================
    // Clocks
    // =========================================================================

    always #(CORE_PERIOD_NS / 2) clk = ~clk;

    initial begin
        #(RING_PERIOD_NS / 3);
        forever #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;
    end

    // =========================================================================
    // Checks
    // =========================================================================
    // Outputs are judged at each falling edge of their clock, from the last
    // cycle of each reset on: by then the reset has driven every handshake
    // output from its register.

    int  errors = 0;
    int  gates_judged = 0;
    bit  core_checked = 0;
    bit  ring_checked = 0;

    task automatic judge(string name, logic [1:0] value, int width);
        for (int bit_index = 0; bit_index < width; bit_index++) begin
            if ($isunknown(value[bit_index])) begin
                errors++;
                $error("four-state: %s bit %0d is unknown at %0.3f ns", name, bit_index, $realtime);
                return;
            end
        end
    endtask

    always @(negedge clk) begin
        if (core_checked) begin
            judge("offs_tready", {1'b0, offs_tready}, 1);
            judge("feat_tready", {1'b0, feat_tready}, 1);
            judge("map_tready", {1'b0, map_tready}, 1);
            judge("fused_tvalid", {1'b0, fused_tvalid}, 1);
            judge("fused_tuser", fused_tuser, 2);
        end
    end

    always @(negedge ring_clk) begin
        if (ring_checked) judge("ring_out_valid", {1'b0, ring_out_valid}, 1);
    end

    // =========================================================================
    // Both resets at their minimum lengths, then idle ports
    // =========================================================================

    initial begin : main
        fork
            begin
                repeat (RING_RESET - 1) @(posedge ring_clk);
                @(negedge ring_clk);
                ring_checked = 1;
                @(posedge ring_clk);
                #(RING_PERIOD_NS / 4);
                ring_rst_n = 1;
            end
            begin
                repeat (CORE_RESET - 1) @(posedge clk);
                @(negedge clk);
                core_checked = 1;
                @(posedge clk);
                #(CORE_PERIOD_NS / 4);
                rst_n = 1;
            end
        join

        repeat (CORE_CHECKED) @(posedge clk);
        repeat (4) @(posedge ring_clk);
        if (gates_judged == 0) begin
            $error("four-state: no clock gate was judged");
            $display("four-state: FAIL no clock gate was judged");
        end else if (errors == 0) begin
            $display("four-state: PASS every control output and %0d clock-gate enables known from the end of reset for %0d cycles",
                     gates_judged, CORE_CHECKED);
        end else begin
            $display("four-state: FAIL %0d unknown control outputs or clock-gate enables", errors);
        end
        $finish;
    end

endmodule

// =============================================================================
// Clock-gate enable check
// =============================================================================
// The run binds this to every clock-gate cell that its files instantiate. The
// enable is judged while the latch is open, at each falling edge of the
// cell's clock, once both resets have reached their last cycle. A gate does
// not tell its clock domain, and the synchronized ring reset reaches the
// slices only a few ring cycles after the core reset has ended.

module clock_gate_check (
    input wire CLK,
    input wire ENA
);

    bit judged = 0;

    always @(negedge CLK) begin
        if (reset_bench.core_checked && reset_bench.ring_checked) begin
            if (!judged) begin
                judged = 1;
                reset_bench.gates_judged++;
            end
            if ($isunknown(ENA)) begin
                reset_bench.errors++;
                $error("four-state: clock gate enable in %m is unknown at %0.3f ns", $realtime);
            end
        end
    end

endmodule
