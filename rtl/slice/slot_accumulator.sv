// =============================================================================
// slot_accumulator.sv : per-slot tap sums and retire
// =============================================================================

module slot_accumulator #(
    parameter int GROUPS = 6
) (
    input  logic                 clock,
    input  logic                 reset_n,
    input  logic                 test_enable,
    input  logic [4*GROUPS-1:0]  product_mask,   // group g adds to slot s at bit 4g+s
    input  logic [64*GROUPS-1:0] product,        // group g, channel c at 16(4g+c)
    input  logic                 retire_valid,
    input  logic [1:0]           retire_slot,
    output logic                 total_valid,
    output logic [79:0]          total           // channel c at 20c
);

    // =========================================================================
    // Masked sum per slot and channel
    // =========================================================================

    logic [18:0] slot_sum_next [4][4];
    logic [18:0] slot_sum      [4][4];

    always_comb begin
        for (int s = 0; s < 4; s++) begin
            for (int c = 0; c < 4; c++) begin
                slot_sum_next[s][c] = '0;
                for (int g = 0; g < GROUPS; g++) begin
                    if (product_mask[4*g+s]) begin
                        slot_sum_next[s][c] = slot_sum_next[s][c] + 19'(signed'(product[16*(4*g+c) +: 16]));
                    end
                end
            end
        end
    end

    // No reset needed, since the masks are cleared in reset and every reset
    // lasts longer than one cycle
    always_ff @(posedge clock) begin
        slot_sum <= slot_sum_next;
    end

    // =========================================================================
    // Slot accumulators
    // =========================================================================

    logic [19:0] accumulator [4][4];

    // A retire takes this cycle's sum with the slot, and the slot restarts
    // empty for the next cell.
    always_ff @(posedge clock) begin
        for (int s = 0; s < 4; s++) begin
            for (int c = 0; c < 4; c++) begin
                if (!reset_n || (retire_valid && (retire_slot == 2'(s)))) begin
                    accumulator[s][c] <= '0;
                end else begin
                    accumulator[s][c] <= accumulator[s][c] + 20'(signed'(slot_sum[s][c]));
                end
            end
        end
    end

    // =========================================================================
    // Retired total
    // =========================================================================

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            total_valid <= 1'b0;
        end else begin
            total_valid <= retire_valid;
        end
    end

    logic total_clock;

    bgs_clock_gate u_total_clock_gate (
        .clock       (clock),
        .enable      (retire_valid),
        .test_enable (test_enable),
        .gated_clock (total_clock)
    );

    always_ff @(posedge total_clock) begin
        for (int c = 0; c < 4; c++) begin
            total[20*c +: 20] <= accumulator[retire_slot][c] + 20'(signed'(slot_sum[retire_slot][c]));
        end
    end

endmodule
