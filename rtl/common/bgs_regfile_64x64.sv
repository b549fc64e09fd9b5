// =============================================================================
// bgs_regfile_64x64.sv : two-port 64x64 register file wrapper
// =============================================================================

module bgs_regfile_64x64 (
    input  logic        clock,
    input  logic        scan_en,
    input  logic        write_enable,
    input  logic [5:0]  write_address,
    input  logic [63:0] write_data,
    input  logic        read_enable,
    input  logic [5:0]  read_address,
    output logic [63:0] read_data
);

    logic write_clock;
    logic read_clock;
    logic macro_write_enable;
    logic macro_read_enable;

    // Port clocks gated by access
    bgs_clock_gate u_write_clock_gate (
        .clock       (clock),
        .enable      (write_enable),
        .test_enable (scan_en),
        .gated_clock (write_clock)
    );

    bgs_clock_gate u_read_clock_gate (
        .clock       (clock),
        .enable      (read_enable),
        .test_enable (scan_en),
        .gated_clock (read_clock)
    );

    // No access during shift
    assign macro_write_enable = write_enable & ~scan_en;
    assign macro_read_enable  = read_enable & ~scan_en;

    fakeregfile_64x64 u_macro (
        .wclk      (write_clock),
        .rclk      (read_clock),
        .wen_in    (macro_write_enable),
        .ren_in    (macro_read_enable),
        .waddr_in  (write_address),
        .raddr_in  (read_address),
        .wdata_in  (write_data),
        .wmask_in  ({64{1'b1}}),
        .rdata_out (read_data)
    );

endmodule
