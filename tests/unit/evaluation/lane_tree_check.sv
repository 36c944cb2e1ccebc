// Lane adder tree, one level at a time
module lane_tree_check #(
    parameter int STEP = 1
) (
    input  logic         clk,
    input  logic [11:0]  candidate_x,
    input  logic [10:0]  candidate_y,
    input  logic [9:0]   candidate_cost,
    input  logic [9:0]   period_x,
    input  logic [9:0]   period_y,
    input  logic         alias_enable,
    input  logic [251:0] tracks
);

    wire [15:0] total;
    wire [22:0] vector;

    vct_lane dut (
        .clk            (clk),
        .scan_en        (1'b0),
        .enable         (1'b1),
        .candidate_x    (candidate_x),
        .candidate_y    (candidate_y),
        .candidate_cost (candidate_cost),
        .period_x       (period_x),
        .period_y       (period_y),
        .alias_enable   (alias_enable),
        .tracks         (tracks),
        .total          (total),
        .vector         (vector)
    );

    // Bits of the six E3 rows that the lane registers
    localparam logic [15:0] KEPT [0:5] = '{16'h0fff, 16'h1ffc, 16'h1ffc, 16'h3ff0, 16'h1ff0, 16'h1fe0};

    wire [15:0] next_row [0:5];

    assign next_row[0] = dut.next_row0;
    assign next_row[1] = dut.next_row1;
    assign next_row[2] = dut.next_row2;
    assign next_row[3] = dut.next_row3;
    assign next_row[4] = dut.next_row4;
    assign next_row[5] = dut.next_row5;

    // Each step takes its inputs free (the script cuts them) and shows that the sum modulo 2^16
    // is kept. Both sides add in the order of the 3:2 compressors, which lets the solver match
    // partial sums.
    logic [15:0] sum_in;
    logic [15:0] sum_out;

    if (STEP == 1) begin : terms_to_groups
        always_comb begin
            sum_in  = 16'd0;
            sum_out = 16'd0;
            for (int g = 0; g < 3; g++) begin
                for (int j = 3 * g; j < 3 * g + 3; j++)
                    sum_in = sum_in + dut.product_sum[j*16 +: 16];
                for (int j = 3 * g; j < 3 * g + 3; j++)
                    sum_in = sum_in + dut.product_carry[j*16 +: 16];
                sum_out = sum_out + dut.sum_a[g] + dut.carry_a[g] + dut.sum_b[g] + dut.carry_b[g];
            end
            assert (sum_out == sum_in);
        end
    end

    if (STEP == 2) begin : groups_to_rows
        always_comb begin
            sum_in  = dut.sum_a[0] + dut.sum_a[1] + dut.sum_a[2]
                    + dut.carry_a[0] + dut.carry_a[1] + dut.carry_a[2]
                    + dut.sum_b[0] + dut.sum_b[1] + dut.sum_b[2]
                    + dut.carry_b[0] + dut.carry_b[1] + dut.carry_b[2];
            sum_out = dut.row_p + dut.row_q + dut.row_r + dut.row_s
                    + dut.row_t + dut.row_u + dut.row_v + dut.row_w;
            assert (sum_out == sum_in);
        end
    end

    if (STEP == 3) begin : rows_and_cost_to_next
        always_comb begin
            sum_in  = dut.row_p + dut.row_q + dut.row_r
                    + dut.row_s + dut.row_t + {3'd0, dut.e2_cost, 3'd0}
                    + dut.row_u + dut.row_v + dut.row_w;
            sum_out = next_row[0] + next_row[1] + next_row[2] + next_row[3] + next_row[4] + next_row[5];
            assert (sum_out == sum_in);
        end
    end

    // Show that the E3 registers drop only zero bits, given the term rows' bits
    if (STEP == 4) begin : dropped_bits
        always_comb begin
            for (int j = 0; j < 9; j++) begin
                assume (dut.product_sum[j*16+11 +: 5] == 5'd0);
                assume (dut.product_carry[j*16+11 +: 5] == 5'd0);
                assume (dut.product_carry[j*16 +: 3] == 3'd0);
            end
            for (int i = 0; i < 6; i++)
                assert ((next_row[i] & ~KEPT[i]) == 16'd0);
        end
    end

    // Show that E3 and E4 deliver the sum of the six rows two cycles later
    if (STEP == 5) begin : registers_to_total
        logic [15:0] sum_e3;
        logic [15:0] sum_e4;
        logic [1:0]  filled = 2'd0;

        always_comb begin
            for (int i = 0; i < 6; i++)
                assume ((next_row[i] & ~KEPT[i]) == 16'd0);
            sum_in = next_row[0] + next_row[1] + next_row[2] + next_row[3] + next_row[4] + next_row[5];
        end

        always_ff @(posedge clk) begin
            sum_e3 <= sum_in;
            sum_e4 <= sum_e3;
            if (filled != 2'd2)
                filled <= filled + 2'd1;
            if (filled == 2'd2)
                assert (total == sum_e4);
        end
    end

endmodule
