// Write band output buffer
module vct_write_band_output_buffer (
    input  wire        clk,
    input  wire        reset,
    input  wire        push,
    input  wire [63:0] push_data,
    output wire        track_write_valid,
    input  wire        track_write_ready,
    output wire [63:0] track_write_data
);

    localparam ENTRIES = 4;

    reg [ENTRIES-1:0] full;
    reg [63:0]        entry [0:ENTRIES-1];

    // Shift toward the port on a pop, write behind the last held entry
    // Both outcomes are formed from registers, and track_write_ready only picks one, so the port
    // input reaches every entry through a select alone.
    genvar i;
    generate
        for (i = 0; i < ENTRIES; i = i + 1) begin : slot
            wire        above_full;
            wire [63:0] above_entry;
            wire        below_full_if_hold;
            wire        below_full_if_pop;

            if (i == ENTRIES - 1) begin : top
                assign above_full  = 1'b0;
                assign above_entry = entry[i];
            end else begin : inner
                assign above_full  = full[i+1];
                assign above_entry = entry[i+1];
            end

            if (i == 0) begin : port
                assign below_full_if_hold = 1'b1;
                assign below_full_if_pop  = 1'b1;
            end else begin : behind
                assign below_full_if_hold = full[i-1];
                assign below_full_if_pop  = full[i];
            end

            wire write_if_hold = push & ~full[i] & below_full_if_hold;
            wire write_if_pop  = push & ~above_full & below_full_if_pop;

            wire        full_if_hold  = full[i] | write_if_hold;
            wire        full_if_pop   = full[0] ? (above_full | write_if_pop) : full_if_hold;
            wire [63:0] entry_if_hold = write_if_hold ? push_data : entry[i];
            wire [63:0] entry_if_pop  = ~full[0]     ? entry_if_hold
                                      : write_if_pop ? push_data
                                      :                above_entry;

            always @(posedge clk) begin
                if (reset)
                    full[i] <= 1'b0;
                else
                    full[i] <= track_write_ready ? full_if_pop : full_if_hold;
            end

            always @(posedge clk) begin
                entry[i] <= track_write_ready ? entry_if_pop : entry_if_hold;
            end
        end
    endgenerate

    assign track_write_valid = full[0];
    assign track_write_data  = entry[0];

endmodule
