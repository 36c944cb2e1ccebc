// Track window
module vct_window #(
    parameter LANES = 8
) (
    input  wire                    clk,
    input  wire                    scan_en,

    input  wire                    shift,
    input  wire                    column_first,
    input  wire                    column_last,
    input  wire                    row_first,
    input  wire                    row_last,
    input  wire                    track_reset,
    input  wire [27:0]             window_top,
    input  wire [63:0]             window_middle,
    input  wire [27:0]             window_bottom,

    output wire [LANES/2*9*28-1:0] e0_tracks,
    output reg  [63:0]             e0_own_track
);

    localparam PAIRS = LANES / 2;

    // Lane fields of each row: valid, confidence[9:6], y, x
    wire [27:0] incoming [0:2];
    assign incoming[0] = window_top;
    assign incoming[1] = {window_middle[63], window_middle[16:13], window_middle[62:40]};
    assign incoming[2] = window_bottom;

    // Valid bits as read, before edge marking
    reg  [2:0]  raw_center;
    reg  [2:0]  raw_right;
    reg  [62:0] middle_right;

    // Neighbours outside the stripe or under track reset are empty
    wire [2:0] row_keep    = {~row_last, 1'b1, ~row_first} & {3{~track_reset}};
    wire [2:0] left_keep   = row_keep & {3{~column_first}};
    wire [2:0] center_keep = row_keep;
    wire [2:0] right_keep  = row_keep & {3{~column_last}};

    wire own_clock;

    vct_clock_gate u_own_clock_gate (
        .clk       (clk),
        .enable    (shift),
        .scan_en   (scan_en),
        .gated_clk (own_clock)
    );

    // Own track and raw valid bits
    always @(posedge own_clock) begin
        raw_center   <= raw_right;
        raw_right    <= {window_bottom[27], window_middle[63], window_top[27]};
        middle_right <= window_middle[62:0];
        e0_own_track <= {raw_right[1] & ~track_reset, middle_right[62:0]};
    end

    // Lane-pair copies of the 3x3 window
    genvar p, i;
    generate
        for (p = 0; p < PAIRS; p = p + 1) begin : copy
            wire       copy_clock;
            reg [27:0] left   [0:2];
            reg [26:0] center [0:2];
            reg [26:0] right  [0:2];
            reg [2:0]  center_valid;

            vct_clock_gate u_clock_gate (
                .clk       (clk),
                .enable    (shift),
                .scan_en   (scan_en),
                .gated_clk (copy_clock)
            );

            for (i = 0; i < 3; i = i + 1) begin : row
                reg right_valid;

                always @(posedge copy_clock) begin
                    left[i]         <= {raw_center[i] & left_keep[i], center[i]};
                    center[i]       <= right[i];
                    center_valid[i] <= raw_right[i] & center_keep[i];
                    right[i]        <= incoming[i][26:0];
                    right_valid     <= incoming[i][27] & right_keep[i];
                end

                assign e0_tracks[(p*9+i*3+0)*28 +: 28] = left[i];
                assign e0_tracks[(p*9+i*3+1)*28 +: 28] = {center_valid[i], center[i]};
                assign e0_tracks[(p*9+i*3+2)*28 +: 28] = {right_valid, right[i]};
            end
        end
    endgenerate

endmodule
