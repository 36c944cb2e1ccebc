// Write band valid vector
module vct_write_band_valid_vector (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         set,
    input  wire         clear,
    input  wire [255:0] set_decode,
    input  wire [3:0]   read_group_select,
    output wire [15:0]  read_group
);

    wire gate_enable = reset | set | clear;
    wire gated_clk;

    reg [255:0] valid;

    vct_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (gate_enable),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // The gate opens only on this bank's set, clear or reset, so the decode of the stored column
    // needs no qualifier per bit.
    always @(posedge gated_clk) begin
        if (reset | clear)
            valid <= 256'd0;
        else
            valid <= valid | set_decode;
    end

    // Read the 16 bits of one column group
    assign read_group = valid[16*read_group_select +: 16];

endmodule
