// Clock gate held open for the lane proof
module vct_clock_gate (
    input  wire clk,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire enable,
    input  wire scan_en,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire gated_clk
);

    assign gated_clk = clk;

endmodule
