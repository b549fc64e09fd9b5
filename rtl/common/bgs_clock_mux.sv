// =============================================================================
// bgs_clock_mux.sv : functional and shift clock select
// =============================================================================

module bgs_clock_mux (
    input  logic functional_clock,
    input  logic shift_clock,
    input  logic select_shift,
    output logic clock_out
);

    // select_shift only changes while both clocks are stopped
    assign clock_out = select_shift ? shift_clock : functional_clock;

endmodule
