// =============================================================================
// slice_port_probe.sv : grant bus against the slice port rules
// =============================================================================

// Kept out of the sign-off benches, which see the design through the top's
// ports only. Bound into every bgs_slice, it checks in each cycle after the
// slice's reset the two cases that the slice port timing table of the
// interface specification (section 2.3) says are never presented: a lane
// group on a bank that is not read, and a read and a fill write on one bank.
module slice_port_probe #(
    parameter int GROUPS = bgs_pkg::LANE_GROUPS
) (
    input logic                clk,
    input logic                rst_n,
    input logic [7:0]          grant_bank_enable,
    input logic [GROUPS-1:0]   grant_lane_valid,
    input logic [3*GROUPS-1:0] grant_lane_bank,
    input logic                fill_valid,
    input logic [2:0]          fill_bank
);

    longint checked;
    longint lane_taps;
    longint fill_writes;

    initial begin
        checked     = 0;
        lane_taps   = 0;
        fill_writes = 0;
    end

    always @(posedge clk) begin
        if (rst_n) begin
            checked++;
            for (int g = 0; g < GROUPS; g++) begin
                if (grant_lane_valid[g]) begin
                    lane_taps++;
                    if (!grant_bank_enable[grant_lane_bank[3*g +: 3]])
                        $error("slice port probe: %m: lane group %0d takes bank %0d, which is not read", g, grant_lane_bank[3*g +: 3]);
                end
            end
            if (fill_valid) begin
                fill_writes++;
                if (grant_bank_enable[fill_bank])
                    $error("slice port probe: %m: bank %0d is read and written in one cycle", fill_bank);
            end
        end
    end

    final begin
        $display("slice port probe: %m: %0d cycles, %0d lane taps, %0d fill writes checked", checked, lane_taps, fill_writes);
        if (lane_taps == 0 || fill_writes == 0) $error("slice port probe: %m: the grant bus carried no tap or no fill write");
    end

endmodule

bind bgs_slice slice_port_probe #(.GROUPS (GROUPS)) u_slice_port_probe (.*);
