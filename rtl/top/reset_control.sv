// =============================================================================
// reset_control.sv : reset synchronizer and port enable sequencing
// =============================================================================

module reset_control (
    input  logic clock,
    input  logic reset_n_async,
    input  logic test_mode,
    output logic early_reset_n,
    output logic port_enable,
    output logic logic_reset_n
);

    logic synchronized;
    logic reset_released;

    bgs_sync u_sync (
        .clock    (clock),
        .data_in  (reset_n_async),
        .data_out (synchronized)
    );

    // The tester drives the reset directly in test mode
    assign reset_released = test_mode ? reset_n_async : synchronized;

    // The early reset comes from the synchronizer alone, so the raw reset
    // reaches nothing but flip-flops in any mode
    assign early_reset_n = synchronized;

    // On entry the port enable falls one cycle ahead of the logic reset, on
    // release the logic leaves reset one cycle ahead of the port enable
    always_ff @(posedge clock) begin
        port_enable   <= reset_released & logic_reset_n;
        logic_reset_n <= reset_released | port_enable;
    end

endmodule
