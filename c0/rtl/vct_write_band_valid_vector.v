// Write band valid vector
module vct_write_band_valid_vector (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire        set,
    input  wire        clear,
    input  wire [7:0]  set_column,
    input  wire [3:0]  read_group_select,
    output wire [15:0] read_group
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

    // Predecode the stored column into group and bit lines
    wire [15:0] set_group = 16'd1 << set_column[7:4];
    wire [15:0] set_bit   = 16'd1 << set_column[3:0];

    // Set one bit from its group and bit lines
    // The gate opens only on this bank's set, clear or reset, so the lines need no qualifier.
    reg [255:0] valid_next;
    integer     group;
    integer     position;
    always @(*) begin
        for (group = 0; group < 16; group = group + 1)
            for (position = 0; position < 16; position = position + 1)
                valid_next[16*group + position] = valid[16*group + position] | (set_group[group] & set_bit[position]);
    end

    always @(posedge gated_clk) begin
        if (reset | clear)
            valid <= 256'd0;
        else
            valid <= valid_next;
    end

    // Read the 16 bits of one column group
    assign read_group = valid[16*read_group_select +: 16];

endmodule
