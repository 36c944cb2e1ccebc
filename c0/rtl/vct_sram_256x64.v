// Track SRAM wrapper, clock-gated
module vct_sram_256x64 (
    input  wire        clk,
    input  wire        test_mode,
    input  wire        chip_enable,
    input  wire        write_enable,
    input  wire [7:0]  address,
    input  wire [63:0] write_data,
    output wire [63:0] read_data
);

    wire macro_clock;

    // Clock the macro only in the cycles that access it
    // The macro holds its read data between accesses, so a stopped clock changes no output. Test mode
    // runs the clock freely, as the sign-off's shift mode and the scan tests expect.
    vct_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (chip_enable),
        .scan_en   (test_mode),
        .gated_clk (macro_clock)
    );

    fakeram_256x64 u_macro (
        .clk     (macro_clock),
        .ce_in   (chip_enable),
        .we_in   (write_enable),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
