// =============================================================================
// commit_probe.sv : shadows taken by every configuration commit
// =============================================================================

// Kept out of the sign-off benches, which see the design through the top's
// ports only. Bound into bgs_top and every bgs_slice, it takes the node's
// shadow registers at each rise of its commit request. At every clk edge at
// which the active registers load on a commit, they must load exactly
// those values, and no shadow bit may have changed within the clk period
// before the edge (interface specification, sections 6.4 and 7.2).
module commit_probe #(
    parameter int WIDTH = 1
) (
    input logic             clock,
    input logic             reset_n,
    input logic             commit,
    input logic             request,
    input logic [WIDTH-1:0] shadow,
    input logic [WIDTH-1:0] active
);
    timeunit 1ns;
    timeprecision 1ps;

    logic [WIDTH-1:0] requested;
    bit               raised;
    bit               check_pending;
    realtime          last_change;
    realtime          last_edge;
    realtime          last_commit;
    realtime          period;
    longint           commits;

    initial begin
        raised        = 0;
        check_pending = 0;
        last_change   = -1.0e9;
        last_edge     = -1.0;
        last_commit   = -1.0;
        period        = 0.0;
        commits       = 0;
    end

    always @(posedge request) begin
        requested = shadow;
        raised    = 1;
    end

    // A change in the time step of a commit edge lands after the edge's
    // sampling, so it is caught here
    always @(shadow) begin
        last_change = $realtime;
        if (last_commit == $realtime)
            $error("commit probe: %m: a shadow changed at the commit edge at %0.3f ns", $realtime);
    end

    always @(posedge clock) begin
        if (last_edge >= 0.0) period = $realtime - last_edge;
        last_edge = $realtime;

        // Values loaded at the edge before
        if (check_pending) begin
            check_pending = 0;
            if (active !== requested)
                $error("commit probe: %m: the commit at %0.3f ns loaded %0h, the shadows held %0h when the request was raised",
                       last_commit, active, requested);
        end

        if (reset_n && commit) begin
            commits++;
            last_commit   = $realtime;
            check_pending = 1;
            if (!raised)
                $error("commit probe: %m: commit at %0.3f ns with no request raised since the start", $realtime);
            if ($realtime - last_change < period)
                $error("commit probe: %m: a shadow changed %0.3f ns before the commit edge at %0.3f ns",
                       $realtime - last_change, $realtime);
        end
    end

    final begin
        $display("commit probe: %m: %0d commits checked", commits);
        if (commits == 0) $error("commit probe: %m: no commit was seen");
    end

endmodule

bind bgs_top commit_probe #(.WIDTH (130)) u_commit_probe (
    .clock   (core_clock),
    .reset_n (core_reset_n),
    .commit  (commit),
    .request (u_ring_node.request),
    .shadow  ({u_top_config.shadow_origin_x, u_top_config.shadow_origin_y,
               u_top_config.shadow_column_step_x, u_top_config.shadow_column_step_y,
               u_top_config.shadow_row_step_x, u_top_config.shadow_row_step_y,
               u_top_config.shadow_line_length, u_top_config.shadow_prior_step}),
    .active  ({origin_x, origin_y, column_step_x, column_step_y,
               row_step_x, row_step_y, line_length, prior_step})
);

bind bgs_slice commit_probe #(.WIDTH (704)) u_commit_probe (
    .clock   (core_clock),
    .reset_n (rst_n),
    .commit  (commit),
    .request (u_ring_node.request),
    .shadow  ({u_config.weight_shadow, u_config.bias_shadow, u_config.table_shadow}),
    .active  ({weight, bias, sigmoid_table})
);
