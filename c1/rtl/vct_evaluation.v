// Candidate evaluation
module vct_evaluation #(
    parameter LANES = 8
) (
    input  wire                 clk,
    input  wire                 reset,
    input  wire                 scan_en,
    input  wire [7:0]           width_minus_one,
    input  wire [10:0]          height_minus_one,
    input  wire                 freeze_off,

    input  wire                 e0_valid,
    // The pass stays 0 with eight lanes, and the stream flags are the front end's
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire                 e0_pass,
    input  wire [289:0]         e0_candidates,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [LANES*126-1:0] e0_tracks,
    input  wire [63:0]          e0_own_track,
    input  wire [10:0]          e0_row,
    input  wire [7:0]           e0_column,
    input  wire                 e0_row_last,
    input  wire                 e0_stripe_last,

    output wire                 vector_out_valid,
    output wire [31:0]          vector_out_data,
    output wire                 landing_valid,
    output wire                 landing_drop,
    output wire [10:0]          landing_row,
    output wire [7:0]           landing_column,
    output wire [63:0]          landing_record,
    output wire [10:0]          landing_source_row,
    output wire                 landing_row_last,
    output wire                 landing_stripe_last,
    output wire                 frozen_event,
    output wire                 drop_event,
    output reg                  busy
);

    // Cycles from the E0 cycle of a block's last pass to its outputs:
    // E1 to E4 in the lanes, S1 and S2 in the select, U1 and U2 in the update.
    localparam EVALUATION_LATENCY = 8;

    // Advance the stage valid bits.
    // Busy takes the valid bits that the next cycle will hold, so it is 1 exactly in the cycles
    // in which a register from E1 to U2 holds a block.
    reg e1_valid;
    reg e2_valid;
    reg e3_valid;
    reg e4_valid;
    reg s1_valid;
    reg s2_valid;

    wire s1_last_pass;
    wire update_valid;

    always @(posedge clk) begin
        if (reset) begin
            e1_valid <= 1'b0;
            e2_valid <= 1'b0;
            e3_valid <= 1'b0;
            e4_valid <= 1'b0;
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            busy     <= 1'b0;
        end else begin
            e1_valid <= e0_valid;
            e2_valid <= e1_valid;
            e3_valid <= e2_valid;
            e4_valid <= e3_valid;
            s1_valid <= e4_valid;
            s2_valid <= s1_valid & s1_last_pass;
            busy     <= e0_valid | e1_valid | e2_valid | e3_valid | e4_valid | s1_valid
                      | s2_valid | update_valid;
        end
    end

    // Carry the pass number from E1 to S1
    generate
        if (LANES == 8) begin : single_pass
            assign s1_last_pass = 1'b1;
        end else begin : two_passes
            reg [4:0] pass_delay;

            always @(posedge clk) begin
                pass_delay <= {pass_delay[3:0], e0_pass};
            end

            assign s1_last_pass = pass_delay[4];
        end
    endgenerate

    // Guard the alias test once for every lane
    wire [11:0] period_x = e0_candidates[275:264];
    wire [10:0] period_y = e0_candidates[286:276];

    wire period_x_small = ($signed(period_x) >= -12'sd256) & ($signed(period_x) <= 12'sd256);
    wire period_y_small = ($signed(period_y) >= -11'sd256) & ($signed(period_y) <= 11'sd256);
    wire alias_enable   = ({period_y, period_x} != 23'd0) & period_x_small & period_y_small;

    // Clock the lanes while a block is in E0 to E3
    wire lane_enable = e0_valid | e1_valid | e2_valid | e3_valid;

    wire [LANES*16-1:0] lane_totals;
    wire [LANES*23-1:0] lane_vectors;

    genvar l;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : lane
            wire [32:0] candidate;

            if (LANES == 8) begin : direct
                assign candidate = e0_candidates[33*l +: 33];
            end else begin : by_pass
                assign candidate = e0_pass ? e0_candidates[33*(l+4) +: 33] : e0_candidates[33*l +: 33];
            end

            vct_lane u_lane (
                .clk            (clk),
                .scan_en        (scan_en),
                .enable         (lane_enable),
                .candidate_x    (candidate[11:0]),
                .candidate_y    (candidate[22:12]),
                .candidate_cost (candidate[32:23]),
                .period_x       (period_x[9:0]),
                .period_y       (period_y[9:0]),
                .alias_enable   (alias_enable),
                .tracks         (e0_tracks[(l/2)*252 +: 252]),
                .total          (lane_totals[l*16 +: 16]),
                .vector         (lane_vectors[l*23 +: 23])
            );
        end
    endgenerate

    wire [22:0] winner_vector;

    vct_winner_select #(
        .LANES (LANES)
    ) u_winner_select (
        .clk           (clk),
        .totals        (lane_totals),
        .vectors       (lane_vectors),
        .winner_vector (winner_vector)
    );

    vct_track_update #(
        .SIDE_STAGES (EVALUATION_LATENCY - 2)
    ) u_track_update (
        .clk                 (clk),
        .reset               (reset),
        .width_minus_one     (width_minus_one),
        .height_minus_one    (height_minus_one),
        .freeze_off          (freeze_off),
        .own_track           (e0_own_track),
        .period              ({period_y, period_x}),
        .row                 (e0_row),
        .column              (e0_column),
        .row_last            (e0_row_last),
        .stripe_last         (e0_stripe_last),
        .winner_valid        (s2_valid),
        .winner_vector       (winner_vector),
        .update_valid        (update_valid),
        .vector_out_valid    (vector_out_valid),
        .vector_out_data     (vector_out_data),
        .landing_valid       (landing_valid),
        .landing_drop        (landing_drop),
        .landing_row         (landing_row),
        .landing_column      (landing_column),
        .landing_record      (landing_record),
        .landing_source_row  (landing_source_row),
        .landing_row_last    (landing_row_last),
        .landing_stripe_last (landing_stripe_last),
        .frozen_event        (frozen_event),
        .drop_event          (drop_event)
    );

endmodule
