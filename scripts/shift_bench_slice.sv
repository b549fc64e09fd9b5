// =============================================================================
// shift_bench_slice.sv : scan shift of random bits through bgs_slice
// =============================================================================

module shift_bench_slice;
    timeunit 1ns;
    timeprecision 1ps;

    localparam int  CHAINS    = bgs_pkg::SLICE_CHAINS;
    localparam real PERIOD_NS = 5.0;

    // =========================================================================
    // Design
    // =========================================================================
    // Functional inputs are held at zero. The slice has one shift clock, so
    // the samples give every chain phase 0.

    logic              scan_clk = 0;
    logic [CHAINS-1:0] scan_in = '0;
    logic [CHAINS-1:0] scan_out;

    bgs_slice dut (
        .clk                (1'b0),
        .rst_n              (1'b1),
        .ring_clk           (1'b0),
        .ring_rst_n         (1'b1),
        .scan_clk           (scan_clk),
        .scan_en            (1'b1),
        .test_mode          (1'b1),
        .scan_in            (scan_in),
        .scan_out           (scan_out),
        .fill_valid         (1'b0),
        .fill_address       ('0),
        .fill_bank          ('0),
        .fill_data          ('0),
        .grant_bank_address ('0),
        .grant_bank_enable  ('0),
        .grant_lane_bank    ('0),
        .grant_lane_slot    ('0),
        .grant_lane_valid   ('0),
        .grant_lane_weight  ('0),
        .retire_commit      (1'b0),
        .retire_valid       (1'b0),
        .retire_prior       ('0),
        .retire_slot        ('0),
        .ring_in_valid      (1'b0),
        .ring_in_data       ('0)
    );

    // =========================================================================
    // Shift
    // =========================================================================
    // Outputs are sampled and the next bit presented half a nanosecond before
    // each rising edge, as in the bench of the top.

    int     cycles;
    int     seed;
    string  samples_file;
    int     samples;

    initial begin
        #(PERIOD_NS);
        forever begin
            scan_clk = 1;
            #(PERIOD_NS / 2);
            scan_clk = 0;
            #(PERIOD_NS / 2);
        end
    end

    initial begin : main
        logic [CHAINS-1:0] sampled;

        if (!$value$plusargs("cycles=%d", cycles)) cycles = 1200;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("samples=%s", samples_file)) samples_file = "shift_samples.txt";
        void'($urandom(seed));

        samples = $fopen(samples_file, "w");
        if (samples == 0) $fatal(1, "shift_bench_slice: cannot write %s", samples_file);
        $fwrite(samples, "# cycle phase scan_in scan_out (highest chain first)\n");

        #(PERIOD_NS - 0.5);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            sampled = scan_out;
            scan_in = CHAINS'({$urandom, $urandom});
            $fwrite(samples, "%0d 0 %h %h\n", cycle, scan_in, sampled);
            #(PERIOD_NS);
        end

        $fclose(samples);
        $finish;
    end

endmodule
