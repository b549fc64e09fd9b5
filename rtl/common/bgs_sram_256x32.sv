// =============================================================================
// bgs_sram_256x32.sv : single-port 256x32 SRAM wrapper
// =============================================================================

module bgs_sram_256x32 (
    input  logic        clock,
    input  logic        scan_en,
    input  logic        enable,
    input  logic        write,
    input  logic [7:0]  address,
    input  logic [31:0] write_data,
    output logic [31:0] read_data
);

    logic macro_clock;
    logic chip_enable;

    // Macro clock gated by access
    bgs_clock_gate u_clock_gate (
        .clock       (clock),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clock (macro_clock)
    );

    // Random shift data must never reach the array
    assign chip_enable = enable & ~scan_en;

    fakeram7_256x32 u_macro (
        .clk     (macro_clock),
        .ce_in   (chip_enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
