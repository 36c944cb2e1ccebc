// Write band valid vector
module vct_write_band_valid_vector (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         set,
    input  wire         clear,
    input  wire [255:0] set_decode,
    input  wire [7:0]   read_column,
    output wire         read_bit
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

    assign read_bit = valid[read_column];

endmodule
