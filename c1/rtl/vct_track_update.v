// Track update
module vct_track_update #(
    // Cycles from E0 to the winner at S2
    parameter SIDE_STAGES = 6
) (
    input  wire        clk,
    input  wire        reset,
    input  wire [7:0]  width_minus_one,
    input  wire [10:0] height_minus_one,
    input  wire        freeze_off,

    // The previous vector of the own track is not used
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [63:0] own_track,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [22:0] period,
    input  wire [10:0] row,
    input  wire [7:0]  column,
    input  wire        row_last,
    input  wire        stripe_last,

    input  wire        winner_valid,
    input  wire [22:0] winner_vector,

    output reg         update_valid,
    output reg         vector_out_valid,
    output wire [31:0] vector_out_data,
    output wire        landing_valid,
    output reg         landing_drop,
    output reg  [10:0] landing_row,
    output reg  [7:0]  landing_column,
    output wire [63:0] landing_record,
    output reg  [10:0] landing_source_row,
    output reg         landing_row_last,
    output reg         landing_stripe_last,
    output wire        frozen_event,
    output reg         drop_event
);

    localparam SIDE_WIDTH = 85;

    // Test |a| + |b| <= radius on exact differences
    function l1_within;
        input [13:0] a;
        input [13:0] b;
        input [2:0]  radius;
        reg          a_small;
        reg          b_small;
        reg   [3:0]  a_magnitude;
        reg   [3:0]  b_magnitude;
        reg   [4:0]  magnitude_sum;
        begin
            a_small       = (a[13:3] == 11'h000) | (a[13:3] == 11'h7ff);
            b_small       = (b[13:3] == 11'h000) | (b[13:3] == 11'h7ff);
            a_magnitude   = a[13] ? (~a[3:0] + 4'd1) : a[3:0];
            b_magnitude   = b[13] ? (~b[3:0] + 4'd1) : b[3:0];
            magnitude_sum = {1'b0, a_magnitude} + {1'b0, b_magnitude};
            l1_within     = a_small & b_small & (magnitude_sum <= {2'b00, radius});
        end
    endfunction

    // Landing position and drop from bits 10:3 of y and 11:3 of x
    function [19:0] landing_of;
        input [7:0]  y_top;
        input [8:0]  x_top;
        input [10:0] source_row;
        input [7:0]  source_column;
        input [3:0]  up_room;
        input [3:0]  down_room;
        input [7:0]  right_room;
        reg   [7:0]  offset_y;
        reg   [8:0]  offset_x;
        reg          drop;
        begin
            // Round half up: (v + 8) >> 4 equals (v >> 4) + v[3]
            offset_y = {y_top[7], y_top[7:1]} + {7'd0, y_top[0]};
            offset_x = {x_top[8], x_top[8:1]} + {8'd0, x_top[0]};
            drop     = ($signed({offset_y[7], offset_y}) + $signed({5'd0, up_room}) < 9'sd0)
                     | ($signed(offset_y) > $signed({4'd0, down_room}))
                     | ($signed({offset_x[8], offset_x}) + $signed({2'd0, source_column}) < 10'sd0)
                     | ($signed(offset_x) > $signed({1'b0, right_room}));
            landing_of = {drop,
                          source_column + offset_x[7:0],
                          source_row + {{3{offset_y[7]}}, offset_y}};
        end
    endfunction

    // Delay the block's own fields to meet the winner
    wire [SIDE_WIDTH-1:0] side_input = {own_track[63], own_track[62:40], own_track[16:0],
                                        period, row, column, row_last, stripe_last};

    reg [SIDE_WIDTH*(SIDE_STAGES-1)-1:0] side_delay;

    always @(posedge clk) begin
        side_delay <= {side_delay[SIDE_WIDTH*(SIDE_STAGES-2)-1:0], side_input};
    end

    wire [SIDE_WIDTH-1:0] s1_side = side_delay[SIDE_WIDTH*(SIDE_STAGES-1)-1 -: SIDE_WIDTH];

    wire        s1_own_valid   = s1_side[84];
    wire [10:0] s1_tracked_y   = s1_side[83:73];
    wire [11:0] s1_tracked_x   = s1_side[72:61];
    wire [16:0] s1_state       = s1_side[60:44];
    wire [10:0] s1_period_y    = s1_side[43:33];
    wire [11:0] s1_period_x    = s1_side[32:21];
    wire [10:0] s1_row         = s1_side[20:10];
    wire [7:0]  s1_column      = s1_side[9:2];
    wire        s1_row_last    = s1_side[1];
    wire        s1_stripe_last = s1_side[0];

    wire [10:0] rows_below = height_minus_one - s1_row;

    // S2 add the period to the own track and find the room around the block
    reg        s2_own_valid;
    reg [22:0] s2_tracked;
    reg [16:0] s2_state;
    reg [12:0] s2_plus_x;
    reg [12:0] s2_minus_x;
    reg [11:0] s2_plus_y;
    reg [11:0] s2_minus_y;
    reg        s2_periodic;
    reg [10:0] s2_row;
    reg [7:0]  s2_column;
    reg [3:0]  s2_up_room;
    reg [3:0]  s2_down_room;
    reg [7:0]  s2_right_room;
    reg        s2_row_last;
    reg        s2_stripe_last;

    always @(posedge clk) begin
        s2_own_valid   <= s1_own_valid;
        s2_tracked     <= {s1_tracked_y, s1_tracked_x};
        s2_state       <= s1_state;
        s2_plus_x      <= {s1_tracked_x[11], s1_tracked_x} + {s1_period_x[11], s1_period_x};
        s2_minus_x     <= {s1_tracked_x[11], s1_tracked_x} - {s1_period_x[11], s1_period_x};
        s2_plus_y      <= {s1_tracked_y[10], s1_tracked_y} + {s1_period_y[10], s1_period_y};
        s2_minus_y     <= {s1_tracked_y[10], s1_tracked_y} - {s1_period_y[10], s1_period_y};
        s2_periodic    <= ({s1_period_y, s1_period_x} != 23'd0) & ~freeze_off;
        s2_row         <= s1_row;
        s2_column      <= s1_column;
        s2_up_room     <= (s1_row >= 11'd8) ? 4'd8 : s1_row[3:0];
        s2_down_room   <= (rows_below >= 11'd8) ? 4'd8 : rows_below[3:0];
        s2_right_room  <= width_minus_one - s1_column;
        s2_row_last    <= s1_row_last;
        s2_stripe_last <= s1_stripe_last;
    end

    // U1 compare the winner with the own track and place both possible landings
    wire [11:0] winner_x  = winner_vector[11:0];
    wire [10:0] winner_y  = winner_vector[22:12];
    wire [11:0] tracked_x = s2_tracked[11:0];
    wire [10:0] tracked_y = s2_tracked[22:12];

    wire [13:0] winner_wide_x = {{2{winner_x[11]}}, winner_x};
    wire [13:0] winner_wide_y = {{3{winner_y[10]}}, winner_y};

    wire [13:0] difference_x  = winner_wide_x - {{2{tracked_x[11]}}, tracked_x};
    wire [13:0] difference_y  = winner_wide_y - {{3{tracked_y[10]}}, tracked_y};
    wire [13:0] alias_plus_x  = winner_wide_x - {s2_plus_x[12], s2_plus_x};
    wire [13:0] alias_plus_y  = winner_wide_y - {{2{s2_plus_y[11]}}, s2_plus_y};
    wire [13:0] alias_minus_x = winner_wide_x - {s2_minus_x[12], s2_minus_x};
    wire [13:0] alias_minus_y = winner_wide_y - {{2{s2_minus_y[11]}}, s2_minus_y};

    wire [9:0] confidence = s2_state[16:7];
    wire [2:0] hysteresis = s2_state[6:4];
    wire [9:0] reduced    = confidence - {2'b00, confidence[9:2]};

    wire [19:0] winner_landing  = landing_of(winner_vector[22:15], winner_vector[11:3],
                                             s2_row, s2_column,
                                             s2_up_room, s2_down_room, s2_right_room);
    wire [19:0] tracked_landing = landing_of(s2_tracked[22:15], s2_tracked[11:3],
                                             s2_row, s2_column,
                                             s2_up_room, s2_down_room, s2_right_room);

    reg        u1_own_valid;
    reg [22:0] u1_winner;
    reg [22:0] u1_tracked;
    reg [16:0] u1_state;
    reg        u1_near;
    reg        u1_agree;
    reg        u1_alias_hit;
    reg        u1_hold_fails;
    reg [9:0]  u1_reduced;
    reg [19:0] u1_winner_landing;
    reg [19:0] u1_tracked_landing;
    reg [10:0] u1_row;
    reg        u1_row_last;
    reg        u1_stripe_last;

    always @(posedge clk) begin
        if (reset)
            update_valid <= 1'b0;
        else
            update_valid <= winner_valid;
    end

    always @(posedge clk) begin
        u1_own_valid       <= s2_own_valid;
        u1_winner          <= winner_vector;
        u1_tracked         <= s2_tracked;
        u1_state           <= s2_state;
        u1_near            <= l1_within(difference_x, difference_y, 3'd2);
        u1_agree           <= l1_within(difference_x, difference_y, 3'd4);
        u1_alias_hit       <= s2_periodic & (l1_within(alias_plus_x, alias_plus_y, 3'd2)
                                             | l1_within(alias_minus_x, alias_minus_y, 3'd2));
        u1_hold_fails      <= (hysteresis != 3'd0) | (reduced < 10'd128);
        u1_reduced         <= reduced;
        u1_winner_landing  <= winner_landing;
        u1_tracked_landing <= tracked_landing;
        u1_row             <= s2_row;
        u1_row_last        <= s2_row_last;
        u1_stripe_last     <= s2_stripe_last;
    end

    // U2 choose the rule
    wire [9:0] u1_confidence = u1_state[16:7];
    wire [2:0] u1_hysteresis = u1_state[6:4];
    wire [3:0] u1_flips      = u1_state[3:0];

    wire rule_new    = ~u1_own_valid;
    wire rule_freeze = u1_own_valid & u1_alias_hit & ~u1_near;
    wire rule_agree  = u1_own_valid & ~rule_freeze & u1_agree;
    wire disagree    = u1_own_valid & ~rule_freeze & ~u1_agree;
    wire rule_switch = disagree & u1_hold_fails;
    wire rule_hold   = disagree & ~u1_hold_fails;
    wire take_winner = rule_new | rule_agree | rule_switch;

    // U2 form the new confidence, hysteresis and flip count.
    // A hold is reached only from hysteresis 0, because any higher count switches, so a hold
    // always leaves the count at 1.
    wire [10:0] raised   = {1'b0, u1_confidence} + 11'd48;
    wire [9:0]  agreed   = raised[10] ? 10'd1023 : raised[9:0];
    wire [3:0]  flips_up = (u1_flips == 4'd15) ? 4'd15 : u1_flips + 4'd1;

    wire [9:0] next_confidence = (rule_new | rule_switch) ? 10'd64
                               : rule_freeze              ? u1_confidence
                               : rule_agree               ? agreed
                               :                            u1_reduced;
    wire [2:0] next_hysteresis = rule_hold   ? 3'd1
                               : rule_freeze ? u1_hysteresis
                               :               3'd0;
    wire [3:0] next_flips      = rule_new                    ? 4'd0
                               : (rule_freeze | rule_switch) ? flips_up
                               :                               u1_flips;

    wire [19:0] next_landing = take_winner ? u1_winner_landing : u1_tracked_landing;

    // U2 register the new record, the vector and the landing
    reg [22:0] out_tracked;
    reg [22:0] out_previous;
    reg [9:0]  out_confidence;
    reg [2:0]  out_hysteresis;
    reg [3:0]  out_flips;
    reg        out_frozen;

    always @(posedge clk) begin
        if (reset) begin
            vector_out_valid <= 1'b0;
            drop_event       <= 1'b0;
        end else begin
            vector_out_valid <= update_valid;
            drop_event       <= update_valid & next_landing[19];
        end
    end

    always @(posedge clk) begin
        out_tracked         <= take_winner ? u1_winner : u1_tracked;
        out_previous        <= rule_new ? u1_winner : u1_tracked;
        out_confidence      <= next_confidence;
        out_hysteresis      <= next_hysteresis;
        out_flips           <= next_flips;
        out_frozen          <= rule_freeze;
        landing_drop        <= next_landing[19];
        landing_column      <= next_landing[18:11];
        landing_row         <= next_landing[10:0];
        landing_source_row  <= u1_row;
        landing_row_last    <= u1_row_last;
        landing_stripe_last <= u1_stripe_last;
    end

    // Form the freeze event from the vector registers, which hold it already
    assign frozen_event = vector_out_valid & out_frozen;

    assign landing_valid   = vector_out_valid;
    assign vector_out_data = {out_confidence[9:2], out_frozen, out_tracked};
    assign landing_record  = {1'b1, out_tracked, out_previous, out_confidence, out_hysteresis, out_flips};

endmodule
