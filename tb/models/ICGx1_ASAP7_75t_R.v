// Integrated clock gate simulation model
module ICGx1_ASAP7_75t_R (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable_latched;

    // Keep the latch open while the clock is low
    /* verilator lint_off LATCH */
    always @(CLK or ENA or SE)
        if (!CLK)
            enable_latched = ENA | SE;
    /* verilator lint_on LATCH */

    assign GCLK = CLK & enable_latched;

endmodule
