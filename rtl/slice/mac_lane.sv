// =============================================================================
// mac_lane.sv : INT8 feature times tap weight
// =============================================================================

module mac_lane (
    input  logic        clock,
    input  logic        test_enable,
    input  logic        enable,
    input  logic [7:0]  feature,
    input  logic [7:0]  weight,
    output logic [15:0] product
);

    logic product_clock;

    bgs_clock_gate u_product_clock_gate (
        .clock       (clock),
        .enable      (enable),
        .test_enable (test_enable),
        .gated_clock (product_clock)
    );

    // Signed INT8 times unsigned weight, -32640 to 32385
    always_ff @(posedge product_clock) begin
        product <= 16'(signed'(feature) * signed'({1'b0, weight}));
    end

endmodule
