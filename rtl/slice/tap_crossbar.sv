// =============================================================================
// tap_crossbar.sv : bank words to lane groups
// =============================================================================

module tap_crossbar #(
    parameter int GROUPS = 6
) (
    input  logic                 clock,
    input  logic                 reset_n,
    input  logic                 test_enable,
    input  logic [255:0]         read_word,      // bank b at 32b
    input  logic [GROUPS-1:0]    lane_valid,
    input  logic [3*GROUPS-1:0]  lane_bank,
    input  logic [2*GROUPS-1:0]  lane_slot,
    input  logic [8*GROUPS-1:0]  lane_weight,
    output logic [GROUPS-1:0]    tap_valid,
    output logic [2*GROUPS-1:0]  tap_slot,
    output logic [8*GROUPS-1:0]  tap_weight,
    output logic [32*GROUPS-1:0] tap_word
);

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            tap_valid <= '0;
        end else begin
            tap_valid <= lane_valid;
        end
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
        logic [2:0] bank;

        assign bank = lane_bank[3*g +: 3];

        logic        tap_clock;
        logic [31:0] word;
        logic [1:0]  slot;
        logic [7:0]  weight;

        bgs_clock_gate u_tap_clock_gate (
            .clock       (clock),
            .enable      (lane_valid[g]),
            .test_enable (test_enable),
            .gated_clock (tap_clock)
        );

        always_ff @(posedge tap_clock) begin
            word   <= read_word[32*bank +: 32];
            slot   <= lane_slot[2*g +: 2];
            weight <= lane_weight[8*g +: 8];
        end

        assign tap_word[32*g +: 32] = word;
        assign tap_slot[2*g +: 2]   = slot;
        assign tap_weight[8*g +: 8] = weight;
    end

endmodule
