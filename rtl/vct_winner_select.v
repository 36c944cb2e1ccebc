// Winner select
module vct_winner_select #(
    parameter LANES = 8
) (
    input  wire                clk,
    input  wire [LANES*16-1:0] totals,
    input  wire [LANES*23-1:0] vectors,
    output reg  [22:0]         winner_vector
);

    localparam PAIRS = LANES / 2;

    // S1 keep the lower total of each lane pair, the even lane on a tie
    wire [PAIRS*16-1:0] s1_totals;
    wire [PAIRS*23-1:0] s1_vectors;

    genvar p;
    generate
        for (p = 0; p < PAIRS; p = p + 1) begin : pair
            wire [15:0] even_total = totals[(2*p)*16 +: 16];
            wire [15:0] odd_total  = totals[(2*p+1)*16 +: 16];
            wire        odd_wins   = odd_total < even_total;

            reg  [15:0] total;
            reg  [22:0] vector;

            always @(posedge clk) begin
                total  <= odd_wins ? odd_total : even_total;
                vector <= odd_wins ? vectors[(2*p+1)*23 +: 23] : vectors[(2*p)*23 +: 23];
            end

            assign s1_totals[p*16 +: 16]  = total;
            assign s1_vectors[p*23 +: 23] = vector;
        end
    endgenerate

    // S2 order the four entries by candidate index
    wire [4*16-1:0] entry_totals;
    wire [4*23-1:0] entry_vectors;

    generate
        if (LANES == 8) begin : single_pass
            assign entry_totals  = s1_totals;
            assign entry_vectors = s1_vectors;
        end else begin : two_passes
            // Hold the first pass one cycle so it meets the second
            reg [2*16-1:0] first_totals;
            reg [2*23-1:0] first_vectors;

            always @(posedge clk) begin
                first_totals  <= s1_totals;
                first_vectors <= s1_vectors;
            end

            assign entry_totals  = {s1_totals, first_totals};
            assign entry_vectors = {s1_vectors, first_vectors};
        end
    endgenerate

    wire [15:0] entry_total0  = entry_totals[0*16 +: 16];
    wire [15:0] entry_total1  = entry_totals[1*16 +: 16];
    wire [15:0] entry_total2  = entry_totals[2*16 +: 16];
    wire [15:0] entry_total3  = entry_totals[3*16 +: 16];
    wire [22:0] entry_vector0 = entry_vectors[0*23 +: 23];
    wire [22:0] entry_vector1 = entry_vectors[1*23 +: 23];
    wire [22:0] entry_vector2 = entry_vectors[2*23 +: 23];
    wire [22:0] entry_vector3 = entry_vectors[3*23 +: 23];

    // S2 compare every pair of entries at once, the lower index on a tie
    wire beats_01 = entry_total1 < entry_total0;
    wire beats_02 = entry_total2 < entry_total0;
    wire beats_03 = entry_total3 < entry_total0;
    wire beats_12 = entry_total2 < entry_total1;
    wire beats_13 = entry_total3 < entry_total1;
    wire beats_23 = entry_total3 < entry_total2;

    wire [3:0] wins;
    assign wins[0] = ~beats_01 & ~beats_02 & ~beats_03;
    assign wins[1] =  beats_01 & ~beats_12 & ~beats_13;
    assign wins[2] =  beats_02 &  beats_12 & ~beats_23;
    assign wins[3] =  beats_03 &  beats_13 &  beats_23;

    always @(posedge clk) begin
        winner_vector <= ({23{wins[0]}} & entry_vector0)
                       | ({23{wins[1]}} & entry_vector1)
                       | ({23{wins[2]}} & entry_vector2)
                       | ({23{wins[3]}} & entry_vector3);
    end

endmodule
