// Evaluation lane
module vct_lane (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         enable,

    input  wire [11:0]  candidate_x,
    input  wire [10:0]  candidate_y,
    input  wire [9:0]   candidate_cost,

    // Low bits of the period, and the guard that the evaluation unit forms from all of it
    input  wire [9:0]   period_x,
    input  wire [9:0]   period_y,
    input  wire         alias_enable,
    input  wire [251:0] tracks,

    output reg  [15:0]  total,
    output reg  [22:0]  vector
);

    wire lane_clock;

    vct_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (enable),
        .scan_en   (scan_en),
        .gated_clk (lane_clock)
    );

    // Test |a| + |b| <= 2 on differences taken modulo 1024
    function within_two;
        input [9:0] a;
        input [9:0] b;
        reg         a_small;
        reg         b_small;
        reg [2:0]   a_magnitude;
        reg [2:0]   b_magnitude;
        reg [3:0]   magnitude_sum;
        begin
            a_small       = (a[9:2] == 8'h00) | (a[9:2] == 8'hff);
            b_small       = (b[9:2] == 8'h00) | (b[9:2] == 8'hff);
            a_magnitude   = a[9] ? (~a[2:0] + 3'd1) : a[2:0];
            b_magnitude   = b[9] ? (~b[2:0] + 3'd1) : b[2:0];
            magnitude_sum = {1'b0, a_magnitude} + {1'b0, b_magnitude};
            within_two    = a_small & b_small & (magnitude_sum <= 4'd2);
        end
    endfunction

    // Shifted carries of three rows
    function [15:0] carry_row;
        input [15:0] a;
        input [15:0] b;
        input [15:0] c;
        reg   [15:0] majority;
        begin
            majority  = (a & b) | (a & c) | (b & c);
            carry_row = majority << 1;
        end
    endfunction

    // E1 register the cost, the period and the vector.
    // Every lane keeps its own copy of the period, so that the 36 period adders of E2 load a
    // local register rather than one net across the lane array.
    reg [9:0]  e1_cost;
    reg [9:0]  e1_period_x;
    reg [9:0]  e1_period_y;
    reg        e1_alias_enable;
    reg [22:0] e1_vector;

    always @(posedge lane_clock) begin
        e1_cost         <= candidate_cost;
        e1_period_x     <= period_x;
        e1_period_y     <= period_y;
        e1_alias_enable <= alias_enable;
        e1_vector       <= {candidate_y, candidate_x};
    end

    // E2 carry the cost and the vector
    reg [9:0]  e2_cost;
    reg [22:0] e2_vector;

    always @(posedge lane_clock) begin
        e2_cost   <= e1_cost;
        e2_vector <= e1_vector;
    end

    // Score each track, E3 leaving its weighted distance as two rows
    wire [9*16-1:0] product_sum;
    wire [9*16-1:0] product_carry;

    genvar j;
    generate
        for (j = 0; j < 9; j = j + 1) begin : track
            wire [11:0] track_x      = tracks[j*28 +: 12];
            wire [10:0] track_y      = tracks[j*28+12 +: 11];
            wire [3:0]  track_weight = tracks[j*28+23 +: 4];
            wire        track_valid  = tracks[j*28+27];

            // E1 subtract the track from the candidate
            reg [12:0] e1_dx;
            reg [11:0] e1_dy;
            reg [3:0]  e1_weight;
            reg        e1_valid;

            always @(posedge lane_clock) begin
                e1_dx     <= {candidate_x[11], candidate_x} - {track_x[11], track_x};
                e1_dy     <= {candidate_y[10], candidate_y} - {track_y[10], track_y};
                e1_weight <= track_weight;
                e1_valid  <= track_valid;
            end

            // E2 clamp the L1 distance, taking |d| as (d xor sign) + sign
            wire        sign_x     = e1_dx[12];
            wire        sign_y     = e1_dy[11];
            wire [12:0] folded_x   = e1_dx ^ {13{sign_x}};
            wire [11:0] folded_y   = e1_dy ^ {12{sign_y}};
            wire [9:0]  low_sum    = {2'b00, folded_x[7:0]} + {2'b00, folded_y[7:0]}
                                   + {9'd0, sign_x} + {9'd0, sign_y};
            wire        saturated  = (folded_x[12:8] != 5'd0) | (folded_y[11:8] != 4'd0)
                                   | (low_sum[9:8] != 2'd0);
            wire        beyond_two = saturated | (low_sum[7:2] != 6'd0) | (low_sum[1:0] == 2'd3);

            // E2 test for an alias of plus or minus the period.
            // The differences are taken modulo 1024 to save adder width. They are exact while the
            // distance is below 255 and both period components lie within 256, which alias_enable
            // requires, and elsewhere the clamp gives 255 anyway.
            wire [9:0]  alias_plus_x  = e1_dx[9:0] - e1_period_x;
            wire [9:0]  alias_plus_y  = e1_dy[9:0] - e1_period_y;
            wire [9:0]  alias_minus_x = e1_dx[9:0] + e1_period_x;
            wire [9:0]  alias_minus_y = e1_dy[9:0] + e1_period_y;
            wire        alias_hit     = within_two(alias_plus_x, alias_plus_y)
                                      | within_two(alias_minus_x, alias_minus_y);
            wire        force_maximum = saturated | (e1_alias_enable & beyond_two & alias_hit);

            reg [7:0] e2_distance;
            reg       e2_double;
            reg       e2_single;
            reg [3:1] e2_weight;

            always @(posedge lane_clock) begin
                e2_distance <= low_sum[7:0] | {8{force_maximum}};
                e2_double   <= e1_valid & e1_weight[0];
                e2_single   <= e1_valid & ~e1_weight[0];
                e2_weight   <= {3{e1_valid}} & e1_weight[3:1];
            end

            // E3 form distance times (weight + 1) as four partial products
            wire [15:0] row0 = ({7'd0, e2_distance, 1'b0} & {16{e2_double}})
                             | ({8'd0, e2_distance} & {16{e2_single}});
            wire [15:0] row1 = {7'd0, e2_distance, 1'b0} & {16{e2_weight[1]}};
            wire [15:0] row2 = {6'd0, e2_distance, 2'b00} & {16{e2_weight[2]}};
            wire [15:0] row3 = {5'd0, e2_distance, 3'b000} & {16{e2_weight[3]}};

            // E3 reduce the four rows to two
            wire [15:0] first_sum    = row0 ^ row1 ^ row2;
            wire [15:0] first_carry  = carry_row(row0, row1, row2);
            wire [15:0] second_carry = carry_row(first_sum, first_carry, row3);

            assign product_sum[j*16 +: 16]   = first_sum ^ first_carry ^ row3;
            assign product_carry[j*16 +: 16] = second_carry;
        end
    endgenerate

    // E3 compress the 18 product rows and the cost into six
    wire [15:0] cost_row = {3'd0, e2_cost, 3'd0};

    wire [15:0] sum_a [0:2];
    wire [15:0] sum_b [0:2];
    wire [15:0] carry_a [0:2];
    wire [15:0] carry_b [0:2];

    genvar g;
    generate
        for (g = 0; g < 3; g = g + 1) begin : group
            wire [15:0] s0 = product_sum[(3*g+0)*16 +: 16];
            wire [15:0] s1 = product_sum[(3*g+1)*16 +: 16];
            wire [15:0] s2 = product_sum[(3*g+2)*16 +: 16];
            wire [15:0] c0 = product_carry[(3*g+0)*16 +: 16];
            wire [15:0] c1 = product_carry[(3*g+1)*16 +: 16];
            wire [15:0] c2 = product_carry[(3*g+2)*16 +: 16];

            assign sum_a[g]   = s0 ^ s1 ^ s2;
            assign carry_a[g] = carry_row(s0, s1, s2);
            assign sum_b[g]   = c0 ^ c1 ^ c2;
            assign carry_b[g] = carry_row(c0, c1, c2);
        end
    endgenerate

    wire [15:0] row_p = sum_a[0] ^ sum_a[1] ^ sum_a[2];
    wire [15:0] row_q = carry_row(sum_a[0], sum_a[1], sum_a[2]);
    wire [15:0] row_r = carry_a[0] ^ carry_a[1] ^ carry_a[2];
    wire [15:0] row_s = carry_row(carry_a[0], carry_a[1], carry_a[2]);
    wire [15:0] row_t = sum_b[0] ^ sum_b[1] ^ sum_b[2];
    wire [15:0] row_u = carry_row(sum_b[0], sum_b[1], sum_b[2]);
    wire [15:0] row_v = carry_b[0] ^ carry_b[1] ^ carry_b[2];
    wire [15:0] row_w = carry_row(carry_b[0], carry_b[1], carry_b[2]);

    // Bits outside the registered ranges are always zero
    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0] next_row0 = row_p ^ row_q ^ row_r;
    wire [15:0] next_row1 = carry_row(row_p, row_q, row_r);
    wire [15:0] next_row2 = row_s ^ row_t ^ cost_row;
    wire [15:0] next_row3 = carry_row(row_s, row_t, cost_row);
    wire [15:0] next_row4 = row_u ^ row_v ^ row_w;
    wire [15:0] next_row5 = carry_row(row_u, row_v, row_w);
    /* verilator lint_on UNUSEDSIGNAL */

    // Register only the bit ranges that can be nonzero
    reg [11:0] e3_row0;
    reg [12:2] e3_row1;
    reg [12:2] e3_row2;
    reg [13:4] e3_row3;
    reg [12:4] e3_row4;
    reg [12:5] e3_row5;
    reg [22:0] e3_vector;

    always @(posedge lane_clock) begin
        e3_row0   <= next_row0[11:0];
        e3_row1   <= next_row1[12:2];
        e3_row2   <= next_row2[12:2];
        e3_row3   <= next_row3[13:4];
        e3_row4   <= next_row4[12:4];
        e3_row5   <= next_row5[12:5];
        e3_vector <= e2_vector;
    end

    // E4 compress the six rows to two and add
    wire [15:0] x0 = {4'd0, e3_row0};
    wire [15:0] x1 = {3'd0, e3_row1, 2'd0};
    wire [15:0] x2 = {3'd0, e3_row2, 2'd0};
    wire [15:0] x3 = {2'd0, e3_row3, 4'd0};
    wire [15:0] x4 = {3'd0, e3_row4, 4'd0};
    wire [15:0] x5 = {3'd0, e3_row5, 5'd0};

    wire [15:0] y0 = x0 ^ x1 ^ x2;
    wire [15:0] y1 = carry_row(x0, x1, x2);
    wire [15:0] y2 = x3 ^ x4 ^ x5;
    wire [15:0] y3 = carry_row(x3, x4, x5);

    wire [15:0] z0 = y0 ^ y1 ^ y2;
    wire [15:0] z1 = carry_row(y0, y1, y2);

    wire [15:0] final_sum   = z0 ^ z1 ^ y3;
    wire [15:0] final_carry = carry_row(z0, z1, y3);

    always @(posedge lane_clock) begin
        total  <= final_sum + final_carry;
        vector <= e3_vector;
    end

endmodule
