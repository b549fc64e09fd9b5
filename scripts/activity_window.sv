// =============================================================================
// activity_window.sv : workload activity of bgs_top over one window
// =============================================================================

module activity_window;
    timeunit 1ns;
    timeprecision 1ps;

    real    start_ns;
    real    length_ns;
    string  activity_file;
    longint cycles;
    longint beats;
    longint window_cycles;
    longint window_beats;
    bit     dumping;

    // Fused beats are counted at every clock edge, so that the window can be
    // shown to hold sustained sampling.
    always @(posedge bgs_tb.clk) begin
        cycles++;
        if (bgs_tb.fused_tvalid === 1'b1 && bgs_tb.fused_tready === 1'b1) beats++;
        if (dumping) begin
            window_cycles++;
            if (bgs_tb.fused_tvalid === 1'b1 && bgs_tb.fused_tready === 1'b1) window_beats++;
        end
    end

    // The simulator keeps tracing once started, so the run ends with the
    // window.
    initial begin
        if (!$value$plusargs("activity_start_ns=%f", start_ns)) start_ns = 6000.0;
        if (!$value$plusargs("activity_ns=%f", length_ns)) length_ns = 1000.0;
        if (!$value$plusargs("activity=%s", activity_file)) activity_file = "workload_activity.vcd";
        #(start_ns);
        $display("activity window: from %0.1f ns, %0d cycles and %0d fused beats before it",
                 $realtime, cycles, beats);
        $dumpfile(activity_file);
        $dumpvars(0, bgs_tb.dut);
        dumping = 1;
        #(length_ns);
        $display("activity window: to %0.1f ns, %0d cycles, %0d fused beats", $realtime, window_cycles,
                 window_beats);
        $finish;
    end

endmodule

bind bgs_tb activity_window u_activity_window ();
