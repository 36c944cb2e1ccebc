// Block admission
module vct_admission #(
    parameter LANES           = 8,
    parameter LANDING_CREDITS = 16,
    parameter VECTOR_CREDITS  = 16
) (
    input  wire        clk,
    input  wire        reset,

    input  wire        pending_config_valid,
    input  wire [7:0]  pending_width_minus_one,
    input  wire [10:0] pending_height_minus_one,
    input  wire        pending_freeze_off,
    input  wire        config_loaded,
    output reg  [7:0]  width_minus_one,
    output reg  [10:0] height_minus_one,
    output reg         freeze_off,
    output reg         ports_open,

    input  wire        head_valid,
    input  wire        head_frame_start,
    input  wire        head_row_start,
    output wire        take,

    output wire        fill_enable,
    output wire        stripe_end,
    input  wire        record_offered,
    input  wire        row_filled,
    input  wire        fill_complete,
    input  wire        read_band_empty,
    output wire        read_enable,
    output wire [7:0]  read_column,
    output wire [1:0]  read_row_low,
    output wire        read_top_enable,
    output wire        read_bottom_enable,
    output wire        read_row_done,

    output reg         window_shift,
    output reg         window_column_first,
    output reg         window_column_last,
    output reg         window_row_first,
    output reg         window_row_last,

    input  wire        landing_credit_return,
    input  wire        vector_credit_return,

    input  wire        evaluation_busy,
    input  wire        landing_valid,
    input  wire        landing_queue_empty,
    input  wire        write_band_idle,

    output reg         e0_valid,
    output reg         e0_pass,
    output reg  [10:0] e0_row,
    output reg  [7:0]  e0_column,
    output reg         e0_row_last,
    output reg         e0_stripe_last,
    output reg         sync_error_event
);

    localparam LANDING_BITS = $clog2(LANDING_CREDITS + 1);
    localparam VECTOR_BITS  = $clog2(VECTOR_CREDITS + 1);

    localparam [1:0] STRIPE_IDLE     = 2'd0;
    localparam [1:0] STRIPE_OPEN     = 2'd1;
    localparam [1:0] STRIPE_DRAINING = 2'd2;

    reg [1:0]              stripe_state;
    reg [7:0]              pending_width;
    reg [7:0]              width_minus_two;
    reg [10:0]             pending_height;
    reg                    pending_freeze;
    reg [10:0]             row;
    reg [7:0]              column;
    reg [2:0]              rows_available;
    reg                    slot_done;
    reg                    pass_pending;
    reg [LANDING_BITS-1:0] landing_credits;
    reg [VECTOR_BITS-1:0]  vector_credits;
    reg                    i1_valid;
    reg                    i1_pass;
    reg [10:0]             i1_row;
    reg [7:0]              i1_column;

    // Position flags
    wire row_first    = (row == 11'd0);
    wire row_last     = (row == height_minus_one);
    wire column_first = (column == 8'd0);
    wire column_last  = (column == width_minus_one);

    // Window rows present in the read band. Row r needs rows up to r+1
    // filled, or the whole stripe where r+1 = H, and rows_available counts
    // the filled rows from r on, at most four.
    wire rows_ready = fill_complete | (rows_available[2:1] != 2'b00);

    // Issue slots
    wire stripe_open  = (stripe_state == STRIPE_OPEN);
    wire credits_held = (landing_credits != {LANDING_BITS{1'b0}}) & (vector_credits != {VECTOR_BITS{1'b0}});
    wire slot_issue   = stripe_open & ~slot_done & ~pass_pending & rows_ready;
    wire block_issue  = stripe_open & slot_done & ~pass_pending & head_valid & credits_held;
    wire pass_issue   = pass_pending;

    // Stripe boundary. A stripe opens on a candidate in the skid buffer or
    // a record on offer, and the fill stays closed until then, so that the
    // configuration never changes under an accepted record.
    wire core_idle = ~window_shift & ~i1_valid & ~e0_valid & ~pass_pending & ~evaluation_busy & ~landing_valid
                   & landing_queue_empty & write_band_idle & read_band_empty;
    wire stripe_begin = ports_open & (head_valid | record_offered);
    wire apply_config = ((stripe_state == STRIPE_IDLE) & ~stripe_begin) | stripe_end;

    assign stripe_end  = (stripe_state == STRIPE_DRAINING) & core_idle;
    assign fill_enable = stripe_open;

    // Pending and active configuration
    always @(posedge clk) begin
        if (reset) begin
            pending_width    <= 8'd255;
            pending_height   <= 11'd1079;
            pending_freeze   <= 1'b0;
            width_minus_one  <= 8'd255;
            width_minus_two  <= 8'd254;
            height_minus_one <= 11'd1079;
            freeze_off       <= 1'b0;
            ports_open       <= 1'b0;
        end else begin
            if (pending_config_valid) begin
                pending_width  <= pending_width_minus_one;
                pending_height <= pending_height_minus_one;
                pending_freeze <= pending_freeze_off;
            end
            if (apply_config & pending_config_valid) begin
                width_minus_one  <= pending_width_minus_one;
                width_minus_two  <= pending_width_minus_one - 8'd1;
                height_minus_one <= pending_height_minus_one;
                freeze_off       <= pending_freeze_off;
            end else if (apply_config) begin
                width_minus_one  <= pending_width;
                width_minus_two  <= pending_width - 8'd1;
                height_minus_one <= pending_height;
                freeze_off       <= pending_freeze;
            end
            ports_open <= config_loaded;
        end
    end

    // Stripe state
    always @(posedge clk) begin
        if (reset)
            stripe_state <= STRIPE_IDLE;
        else if (stripe_state == STRIPE_IDLE & stripe_begin)
            stripe_state <= STRIPE_OPEN;
        else if (block_issue & row_last & column_last)
            stripe_state <= STRIPE_DRAINING;
        else if (stripe_end)
            stripe_state <= STRIPE_IDLE;
    end

    // Row and column counters
    always @(posedge clk) begin
        if (reset | stripe_end) begin
            row          <= 11'd0;
            column       <= 8'd0;
            slot_done    <= 1'b0;
            pass_pending <= 1'b0;
        end else begin
            if (slot_issue)
                slot_done <= 1'b1;
            if (block_issue & column_last) begin
                row       <= row + 11'd1;
                column    <= 8'd0;
                slot_done <= 1'b0;
            end else if (block_issue) begin
                column <= column + 8'd1;
            end
            if (block_issue)
                pass_pending <= (LANES == 4);
            else if (pass_issue)
                pass_pending <= 1'b0;
        end
    end

    // Filled rows from the current row on
    always @(posedge clk) begin
        if (reset | stripe_end)
            rows_available <= 3'd0;
        else if (row_filled & ~(block_issue & column_last))
            rows_available <= rows_available + 3'd1;
        else if (~row_filled & block_issue & column_last)
            rows_available <= rows_available - 3'd1;
    end

    // Credits of the landing queue and the vector output
    always @(posedge clk) begin
        if (reset) begin
            landing_credits <= LANDING_CREDITS[LANDING_BITS-1:0];
            vector_credits  <= VECTOR_CREDITS[VECTOR_BITS-1:0];
        end else begin
            if (block_issue & ~landing_credit_return)
                landing_credits <= landing_credits - {{(LANDING_BITS-1){1'b0}}, 1'b1};
            else if (~block_issue & landing_credit_return)
                landing_credits <= landing_credits + {{(LANDING_BITS-1){1'b0}}, 1'b1};
            if (block_issue & ~vector_credit_return)
                vector_credits <= vector_credits - {{(VECTOR_BITS-1){1'b0}}, 1'b1};
            else if (~block_issue & vector_credit_return)
                vector_credits <= vector_credits + {{(VECTOR_BITS-1){1'b0}}, 1'b1};
        end
    end

    // Window read of column c+1, or of column 0 in the row-start slot
    assign take               = block_issue;
    assign read_enable        = slot_issue | (block_issue & ~column_last);
    assign read_column        = slot_done ? column + 8'd1 : 8'd0;
    assign read_row_low       = row[1:0];
    assign read_top_enable    = ~row_first;
    assign read_bottom_enable = ~row_last;
    assign read_row_done      = read_enable & (slot_done ? (column == width_minus_two) : (width_minus_one == 8'd0));

    // I1 stage: window shift and edge flags
    always @(posedge clk) begin
        if (reset) begin
            window_shift <= 1'b0;
            i1_valid     <= 1'b0;
            i1_pass      <= 1'b0;
        end else begin
            window_shift <= slot_issue | block_issue;
            i1_valid     <= block_issue | pass_issue;
            i1_pass      <= pass_issue;
        end
    end

    always @(posedge clk) begin
        if (block_issue) begin
            i1_row              <= row;
            i1_column           <= column;
            window_column_first <= column_first;
            window_column_last  <= column_last;
            window_row_first    <= row_first;
            window_row_last     <= row_last;
        end
    end

    // E0 stage towards the lanes
    always @(posedge clk) begin
        if (reset) begin
            e0_valid <= 1'b0;
            e0_pass  <= 1'b0;
        end else begin
            e0_valid <= i1_valid;
            e0_pass  <= i1_pass;
        end
    end

    always @(posedge clk) begin
        if (i1_valid & ~i1_pass) begin
            e0_row         <= i1_row;
            e0_column      <= i1_column;
            e0_row_last    <= window_column_last;
            e0_stripe_last <= window_column_last & window_row_last;
        end
    end

    // Flags of the stream against the count
    always @(posedge clk) begin
        if (reset)
            sync_error_event <= 1'b0;
        else
            sync_error_event <= block_issue & ((head_frame_start != (row_first & column_first))
                                             | (head_row_start != column_first));
    end

endmodule
