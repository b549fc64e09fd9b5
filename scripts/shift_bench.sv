// =============================================================================
// shift_bench.sv : scan shift of random bits through bgs_top
// =============================================================================

module shift_bench;
    timeunit 1ns;
    timeprecision 1ps;

    localparam int  CHAINS       = bgs_pkg::SCAN_CHAINS;
    localparam int  TOP_CHAINS   = bgs_pkg::TOP_CHAINS;
    localparam int  SLICE_CHAINS = bgs_pkg::SLICE_CHAINS;
    localparam real PERIOD_NS   = 5.0;
    localparam real PHASE_NS    = 1.0;

    // =========================================================================
    // Design
    // =========================================================================

    logic          clk = 0;
    logic          rst_n = 1;
    logic          ring_clk = 0;
    logic          ring_rst_n = 1;
    logic [4:0]    scan_clk = '0;
    logic          scan_en = 1;
    logic          test_mode = 1;
    logic [CHAINS-1:0] scan_in = '0;
    logic [CHAINS-1:0] scan_out;

    logic          offs_tready;
    logic          feat_tready;
    logic          fused_tvalid;
    logic [127:0]  fused_tdata;
    logic [1:0]    fused_tuser;
    logic          map_tready;
    logic          ring_out_valid;
    logic [31:0]   ring_out_data;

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
        .fused_tready   (1'b0),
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
        .scan_clk0      (scan_clk[0]),
        .scan_clk1      (scan_clk[1]),
        .scan_clk2      (scan_clk[2]),
        .scan_clk3      (scan_clk[3]),
        .scan_clk4      (scan_clk[4]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // =========================================================================
    // Run settings
    // =========================================================================

    int     cycles;
    int     activity_cycles;
    int     seed;
    string  samples_file;
    string  activity_file;
    int     samples;

    function automatic int chain_phase(int chain);
        return chain < TOP_CHAINS ? 0 : 1 + (chain - TOP_CHAINS) / SLICE_CHAINS;
    endfunction

    // =========================================================================
    // Shift phases
    // =========================================================================
    // Half a nanosecond before each rising edge of a phase, the bench samples
    // that phase's chain outputs, which still hold the previous shift, and
    // presents the bit that this edge takes in. No other phase's edge falls
    // in between. The clocks start one period late so that the first edge
    // has a bit ready.

    logic [CHAINS-1:0] sampled [5];
    logic [CHAINS-1:0] applied [5];

    for (genvar phase = 0; phase < 5; phase++) begin : g_phase
        initial begin
            #(PERIOD_NS + phase * PHASE_NS);
            forever begin
                scan_clk[phase] = 1;
                #(PERIOD_NS / 2);
                scan_clk[phase] = 0;
                #(PERIOD_NS / 2);
            end
        end
    end

    initial begin : main
        if (!$value$plusargs("cycles=%d", cycles)) cycles = 1200;
        if (!$value$plusargs("activity_cycles=%d", activity_cycles)) activity_cycles = 0;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("samples=%s", samples_file)) samples_file = "shift_samples.txt";
        if (!$value$plusargs("activity=%s", activity_file)) activity_file = "shift_activity.vcd";
        void'($urandom(seed));

        samples = $fopen(samples_file, "w");
        if (samples == 0) $fatal(1, "shift_bench: cannot write %s", samples_file);
        $fwrite(samples, "# cycle phase scan_in scan_out (highest chain first)\n");

        #(PERIOD_NS - 0.5);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            if (activity_cycles > 0 && cycle == cycles - activity_cycles) begin
                $dumpfile(activity_file);
                $dumpvars(0, dut);
            end
            for (int phase = 0; phase < 5; phase++) begin
                sampled[phase] = scan_out;
                applied[phase] = CHAINS'({$urandom, $urandom});
                for (int chain = 0; chain < CHAINS; chain++) begin
                    if (chain_phase(chain) == phase) scan_in[chain] = applied[phase][chain];
                end
                $fwrite(samples, "%0d %0d %012h %012h\n", cycle, phase, applied[phase], sampled[phase]);
                #(PHASE_NS);
            end
        end

        $fclose(samples);
        $finish;
    end

endmodule
