// =============================================================================
// mac_lane.sv : INT8 feature times tap weight
// =============================================================================

module mac_lane (
    input  logic        clock,
    input  logic        enable,
    input  logic [7:0]  feature,
    input  logic [7:0]  weight,
    output logic [15:0] product
);

    // Signed INT8 times unsigned weight, -32640 to 32385
    always_ff @(posedge clock) begin
        if (enable) begin
            product <= 16'(signed'(feature) * signed'({1'b0, weight}));
        end
    end

endmodule
