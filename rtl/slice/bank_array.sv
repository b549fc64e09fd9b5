// =============================================================================
// bank_array.sv : eight tile banks with input and read registers
// =============================================================================

module bank_array (
    input  logic         clock,
    input  logic         reset_n,
    input  logic         test_enable,
    input  logic [7:0]   grant_bank_enable,
    input  logic [63:0]  grant_bank_address,
    input  logic         fill_valid,
    input  logic [2:0]   fill_bank,
    input  logic [7:0]   fill_address,
    input  logic [31:0]  fill_data,
    output logic [255:0] read_word      // bank b at 32b
);

    // =========================================================================
    // Input registers
    // =========================================================================

    logic [7:0]  read_enable;
    logic [63:0] read_address;
    logic        write_valid;
    logic [2:0]  write_bank;
    logic [7:0]  write_address;
    logic [31:0] write_data;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            read_enable <= '0;
            write_valid <= 1'b0;
        end else begin
            read_enable <= grant_bank_enable;
            write_valid <= fill_valid;
        end
    end

    always_ff @(posedge clock) begin
        read_address  <= grant_bank_address;
        write_bank    <= fill_bank;
        write_address <= fill_address;
    end

    logic write_data_clock;

    bgs_clock_gate u_write_data_clock_gate (
        .clock       (clock),
        .enable      (fill_valid),
        .test_enable (test_enable),
        .gated_clock (write_data_clock)
    );

    always_ff @(posedge write_data_clock) begin
        write_data <= fill_data;
    end

    // =========================================================================
    // Banks
    // =========================================================================

    logic [7:0] read_done;

    for (genvar b = 0; b < 8; b++) begin : g_bank
        logic        bank_write;
        logic        bank_enable;
        logic [7:0]  bank_address;
        logic [31:0] bank_data;

        assign bank_write   = write_valid & (write_bank == 3'(b));
        assign bank_enable  = read_enable[b] | bank_write;
        assign bank_address = bank_write ? write_address : read_address[8*b +: 8];

        bgs_sram_256x32 u_sram (
            .clock      (clock),
            .scan_en    (test_enable),
            .enable     (bank_enable),
            .write      (bank_write),
            .address    (bank_address),
            .write_data (write_data),
            .read_data  (bank_data)
        );

        // Read data registered before any logic
        logic        read_data_clock;
        logic [31:0] read_data;

        bgs_clock_gate u_read_data_clock_gate (
            .clock       (clock),
            .enable      (read_done[b]),
            .test_enable (test_enable),
            .gated_clock (read_data_clock)
        );

        always_ff @(posedge read_data_clock) begin
            read_data <= bank_data;
        end

        assign read_word[32*b +: 32] = read_data;
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            read_done <= '0;
        end else begin
            read_done <= read_enable;
        end
    end

endmodule
