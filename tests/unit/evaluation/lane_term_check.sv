// Lane term rows against the scoring rule
module lane_term_check #(
    parameter int TRACK = 0
) (
    input  logic         clk,
    input  logic [11:0]  candidate_x,
    input  logic [10:0]  candidate_y,
    input  logic [9:0]   candidate_cost,
    input  logic [11:0]  period_x,
    input  logic [10:0]  period_y,
    input  logic [251:0] tracks
);

    // Form the period guard as the evaluation unit does
    wire alias_enable = ({period_y, period_x} != 23'd0)
                      & ($signed(period_x) >= -12'sd256) & ($signed(period_x) <= 12'sd256)
                      & ($signed(period_y) >= -11'sd256) & ($signed(period_y) <= 11'sd256);

    wire [15:0] total;
    wire [22:0] vector;

    vct_lane dut (
        .clk            (clk),
        .scan_en        (1'b0),
        .enable         (1'b1),
        .candidate_x    (candidate_x),
        .candidate_y    (candidate_y),
        .candidate_cost (candidate_cost),
        .period_x       (period_x[9:0]),
        .period_y       (period_y[9:0]),
        .alias_enable   (alias_enable),
        .tracks         (tracks),
        .total          (total),
        .vector         (vector)
    );

    function automatic [15:0] absolute(input logic signed [15:0] value);
        absolute = value < 0 ? -value : value;
    endfunction

    // Score one track by the rule, in 16 bits, which hold every value exactly
    function automatic [15:0] term(input logic [27:0] track);
        logic signed [15:0] dx, dy, px, py;
        logic [15:0] raw, clamped, plus, minus, distance;
        logic aliased;
        dx = $signed({{4{candidate_x[11]}}, candidate_x}) - $signed({{4{track[11]}}, track[11:0]});
        dy = $signed({{5{candidate_y[10]}}, candidate_y}) - $signed({{5{track[22]}}, track[22:12]});
        px = $signed({{4{period_x[11]}}, period_x});
        py = $signed({{5{period_y[10]}}, period_y});
        raw = absolute(dx) + absolute(dy);
        clamped = raw > 255 ? 16'd255 : raw;
        plus = absolute(dx - px) + absolute(dy - py);
        minus = absolute(dx + px) + absolute(dy + py);
        aliased = (px != 0 || py != 0) && clamped > 2 && (plus <= 2 || minus <= 2);
        distance = aliased ? 16'd255 : clamped;
        term = track[27] ? distance * ({12'd0, track[26:23]} + 16'd1) : 16'd0;
    endfunction

    // Delay the rule's term and the cost to E3, where the term leaves as two rows
    logic [15:0] term_delay [1:2];
    logic [9:0]  cost_delay [1:2];
    logic [1:0]  filled = 2'd0;

    always_ff @(posedge clk) begin
        term_delay[1] <= term(tracks[TRACK*28 +: 28]);
        term_delay[2] <= term_delay[1];
        cost_delay[1] <= candidate_cost;
        cost_delay[2] <= cost_delay[1];
        if (filled != 2'd2)
            filled <= filled + 2'd1;
    end

    // Check the rows' sum and the bits that the adder tree takes as clear
    wire [15:0] term_sum   = dut.product_sum[TRACK*16 +: 16];
    wire [15:0] term_carry = dut.product_carry[TRACK*16 +: 16];

    always_comb begin
        if (filled == 2'd2) begin
            assert (term_sum + term_carry == term_delay[2]);
            assert (term_sum[15:11] == 5'd0);
            assert (term_carry[15:11] == 5'd0);
            assert (term_carry[2:0] == 3'd0);
            assert (dut.e2_cost == cost_delay[2]);
        end
    end

endmodule
