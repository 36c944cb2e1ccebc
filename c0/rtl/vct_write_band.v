// Write band
module vct_write_band (
    input  wire        clk,
    input  wire        test_mode,
    input  wire        reset,
    input  wire        scan_en,
    input  wire [7:0]  width_minus_one,
    input  wire [10:0] height_minus_one,

    input  wire        head_valid,
    input  wire        head_drop,
    input  wire [10:0] head_row,
    input  wire [7:0]  head_column,
    input  wire [63:0] head_record,
    input  wire [10:0] head_source_row,
    input  wire        head_row_last,
    input  wire        head_stripe_last,
    output wire        head_take,

    output wire        track_write_valid,
    input  wire        track_write_ready,
    output wire [63:0] track_write_data,

    output reg         idle
);

    localparam BANKS = 18;
    localparam [11:0] BANK_STEP = 12'd18;
    localparam [11:0] REACH_ROWS = 12'd7;
    localparam [BANKS-1:0] FIRST_BANK = 1;
    localparam CHANNELS = 3;
    localparam CHANNEL_BANKS = BANKS / CHANNELS;

    // Bank state seen by the pipeline
    wire [BANKS-1:0]    bank_match_head;
    wire [BANKS-1:0]    bank_match_held;
    wire [BANKS-1:0]    bank_match_second;
    wire [16*BANKS-1:0] bank_read_group;
    wire [64*BANKS-1:0] bank_read_data;
    wire [BANKS-1:0]    bank_clear;

    // Stripe state
    reg stripe_active;
    reg stripe_closed;

    // Landing pipeline P0 to P4
    reg             p0_valid;
    reg             p0_drop;
    reg [BANKS-1:0] p0_bank;
    reg             p0_clean;
    reg             p0_busy;
    reg [10:0]      p0_row;
    reg [7:0]       p0_column;
    reg [63:0]      p0_record;
    reg [10:0]      p0_source_row;
    reg             p0_row_last;
    reg             p0_stripe_last;

    reg             p0_hold_flag;
    reg             p0_second_valid;
    reg             p0_second_drop;
    reg [10:0]      p0_second_row;
    reg [7:0]       p0_second_column;
    reg [63:0]      p0_second_record;
    reg [10:0]      p0_second_source_row;
    reg             p0_second_row_last;
    reg             p0_second_stripe_last;

    reg             p1_valid;
    reg             p1_drop;
    reg [BANKS-1:0] p1_bank;
    reg [10:0]      p1_row;
    reg [7:0]       p1_column;
    reg [63:0]      p1_record;
    reg [10:0]      p1_source_row;
    reg             p1_row_last;
    reg             p1_stripe_last;
    reg [16*CHANNELS-1:0] p1_channel_group;

    reg             p2_valid;
    reg             p2_drop;
    reg [BANKS-1:0] p2_bank;
    reg [10:0]      p2_row;
    reg [7:0]       p2_column;
    reg [63:0]      p2_record;
    reg [10:0]      p2_source_row;
    reg             p2_row_last;
    reg             p2_stripe_last;
    reg [63:0]      read_register;
    reg             p2_read_bit;
    reg             p2_match_write;
    reg             p2_match_hold;

    reg             p3_valid;
    reg             p3_drop;
    reg [BANKS-1:0] p3_bank;
    reg [10:0]      p3_row;
    reg [7:0]       p3_column;
    reg [63:0]      p3_landing;
    reg [63:0]      p3_resident;
    reg             p3_replace;
    reg             p3_release_rows;
    reg [11:0]      p3_released_rows;
    reg             p3_stripe_last;

    reg             p4_valid;
    reg [63:0]      hold_word;

    // Drain
    reg [10:0]      drain_row;
    reg [7:0]       drain_column;
    reg [BANKS-1:0] drain_bank;
    reg [BANKS-1:0] drain_here;
    reg [11:0]      drain_limit;
    reg             drain_open;
    reg             drain_open_here;
    reg             drain_open_step;
    reg             drain_last_column;
    reg             drain_last_row;
    reg [2:0]       drain_reserved;
    reg             drain_pending;
    reg [BANKS-1:0] drain_select;
    reg [16*CHANNELS-1:0] drain_channel_group;
    reg [3:0]       drain_group_column;
    reg [63:0]      drain_register;
    reg             drain_register_valid;
    reg             drain_position_filled;

    // P0 hold
    // Landings leave P0 in order, and one that meets the port rule waits. Where the landing behind
    // would meet the rule in the next cycle, into another bank, and the one behind that goes into the
    // first landing's bank, the first landing waits a cycle instead. The wait then falls where it
    // moves no landing to 3 cycles behind another into its bank, so it is not passed down the queue.
    // The flags are registered a cycle ahead, and only the head's row compare is formed in the cycle.
    wire p0_hold = p0_hold_flag & head_valid & ~head_drop & (head_row == p0_row);

    // P0 advance
    wire p0_advance = p0_valid & ~stripe_closed & (p0_drop | (p0_clean & ~p0_busy & ~p0_hold));

    wire [BANKS-1:0] bank_read = p0_bank & {BANKS{p0_advance}};

    // Slot moves
    // The first slot refills from the second when it leaves, else from the queue head once empty.
    // The second slot takes the head whenever it is free after the move.
    wire p0_shift       = p0_advance & p0_second_valid;
    wire p0_load        = ~p0_valid | (p0_advance & ~p0_second_valid);
    wire p0_second_load = p0_valid & (p0_second_valid ? p0_advance : ~p0_advance);
    wire p0_take        = head_valid & p0_load;
    wire p0_second_take = head_valid & p0_second_load;

    assign head_take = head_valid & (~p0_second_valid | p0_advance);

    // Clean-bank and port checks for both slots next cycle
    // At most one bank row register equals a row, so the match word is the bank select. The checks
    // see this cycle's row registers, so a bank that comes clean at this edge is seen a cycle late.
    // A stale match cannot occur: a row drains only after every landing into it is stored, and the
    // landings that wait in P0 over a stripe end are the next stripe's first two, which target rows
    // 0 to 9, whose registers then hold either their start value or a drained row.
    wire [BANKS-1:0] bank_if_load   = bank_match_head   & {BANKS{~head_drop}};
    wire [BANKS-1:0] bank_if_second = bank_match_second & {BANKS{~p0_second_drop}};
    wire [BANKS-1:0] bank_if_hold   = bank_match_held   & {BANKS{~p0_drop}};
    wire             clean_if_load   = |bank_match_head;
    wire             clean_if_second = |bank_match_second;
    wire             clean_if_hold   = |bank_match_held;

    // The landing in P2 now is the one in P3 next cycle
    wire busy_if_load   = |(bank_match_head & p2_bank);
    wire busy_if_second = |(bank_match_second & p2_bank);
    wire busy_if_hold   = |(bank_match_held & p2_bank);

    wire [BANKS-1:0] p0_bank_next  = p0_load  ? bank_if_load
                                   : p0_shift ? bank_if_second
                                   :            bank_if_hold;
    wire             p0_clean_next = p0_load  ? clean_if_load
                                   : p0_shift ? clean_if_second
                                   :            clean_if_hold;
    wire             p0_busy_next  = p0_load  ? busy_if_load
                                   : p0_shift ? busy_if_second
                                   :            busy_if_hold;
    wire             p0_row_last_next = p0_load  ? head_row_last
                                      : p0_shift ? p0_second_row_last
                                      :            p0_row_last;

    wire             p0_second_valid_next = p0_second_load ? head_valid    : p0_second_valid;
    wire [BANKS-1:0] p0_second_bank_next  = p0_second_load ? bank_if_load  : bank_if_second;

    // Hold flag
    // The landing in P1 now is the one in P3 when the second slot's landing could follow the first.
    // A drop and a row-last landing are never held, and the landing after a row's last one has the
    // row slot of the front end before it.
    wire p0_hold_flag_next = p0_second_valid_next & |(p0_second_bank_next & p1_bank)
                           & ~|(p0_second_bank_next & p0_bank_next) & ~p0_row_last_next;

    always @(posedge clk) begin
        if (reset) begin
            p0_valid        <= 1'b0;
            p0_bank         <= {BANKS{1'b0}};
            p0_clean        <= 1'b0;
            p0_busy         <= 1'b0;
            p0_second_valid <= 1'b0;
            p0_hold_flag    <= 1'b0;
        end else begin
            if (p0_load)
                p0_valid <= head_valid;
            if (p0_second_load)
                p0_second_valid <= head_valid;
            p0_bank         <= p0_bank_next;
            p0_clean        <= p0_clean_next;
            p0_busy         <= p0_busy_next;
            p0_hold_flag    <= p0_hold_flag_next;
        end
    end

    // Queue head or second slot into the first slot
    always @(posedge clk) begin
        if (p0_shift) begin
            p0_drop        <= p0_second_drop;
            p0_row         <= p0_second_row;
            p0_column      <= p0_second_column;
            p0_record      <= p0_second_record;
            p0_source_row  <= p0_second_source_row;
            p0_row_last    <= p0_second_row_last;
            p0_stripe_last <= p0_second_stripe_last;
        end else if (p0_take) begin
            p0_drop        <= head_drop;
            p0_row         <= head_row;
            p0_column      <= head_column;
            p0_record      <= head_record;
            p0_source_row  <= head_source_row;
            p0_row_last    <= head_row_last;
            p0_stripe_last <= head_stripe_last;
        end
    end

    // Queue head into the second slot
    always @(posedge clk) begin
        if (p0_second_take) begin
            p0_second_drop        <= head_drop;
            p0_second_row         <= head_row;
            p0_second_column      <= head_column;
            p0_second_record      <= head_record;
            p0_second_source_row  <= head_source_row;
            p0_second_row_last    <= head_row_last;
            p0_second_stripe_last <= head_stripe_last;
        end
    end

    wire [3:0] p0_group_next = p0_load  ? head_column[7:4]
                             : p0_shift ? p0_second_column[7:4]
                             :            p0_column[7:4];

    // P0 valid-vector read, first step
    // The 16-bit group of the target bank is read in P0 and the bit in P1, so the read misses the
    // stores sampled at the edges that close P0, P1 and P2. The port rule keeps the first, from P3,
    // out of this bank, and P2 takes the other two from P4 and P3 by the bypass, valid bit included.
    // The group is merged over the six banks of a macro channel in P0 and over the channels in P1,
    // so the P0 read stays inside the channel.
    reg [16*CHANNELS-1:0] p0_channel_group;
    integer               group_index;
    integer               group_channel;
    always @(*) begin
        p0_channel_group = {16*CHANNELS{1'b0}};
        for (group_index = 0; group_index < BANKS; group_index = group_index + 1) begin
            group_channel = group_index / CHANNEL_BANKS;
            p0_channel_group[16*group_channel +: 16] = p0_channel_group[16*group_channel +: 16]
                                                     | (bank_read_group[16*group_index +: 16] & {16{p0_bank[group_index]}});
        end
    end

    // P0 to P1
    always @(posedge clk) begin
        if (reset) begin
            p1_valid <= 1'b0;
            p1_bank  <= {BANKS{1'b0}};
        end else begin
            p1_valid <= p0_advance;
            p1_bank  <= bank_read;
        end
    end

    always @(posedge clk) begin
        p1_drop          <= p0_drop;
        p1_row           <= p0_row;
        p1_column        <= p0_column;
        p1_record        <= p0_record;
        p1_source_row    <= p0_source_row;
        p1_row_last      <= p0_row_last;
        p1_stripe_last   <= p0_stripe_last;
        p1_channel_group <= p0_channel_group;
    end

    // P1 bank mux into the read register
    // Only the AND-OR mux stands between the SRAM outputs and the read register.
    reg [63:0] read_word;
    integer    read_index;
    always @(*) begin
        read_word = 64'd0;
        for (read_index = 0; read_index < BANKS; read_index = read_index + 1)
            read_word = read_word | (bank_read_data[64*read_index +: 64] & {64{p1_bank[read_index]}});
    end

    // P1 valid-vector read, second step
    reg [15:0] p1_valid_group;
    integer    channel_index;
    always @(*) begin
        p1_valid_group = 16'd0;
        for (channel_index = 0; channel_index < CHANNELS; channel_index = channel_index + 1)
            p1_valid_group = p1_valid_group | p1_channel_group[16*channel_index +: 16];
    end

    wire p1_store = p1_valid & ~p1_drop;
    wire p2_store = p2_valid & ~p2_drop;
    wire p3_store = p3_valid & ~p3_drop;

    // P1 word-match flags against the landings that will be in P3 and P4
    wire p1_match_write = p1_store & p2_store & (p1_row == p2_row) & (p1_column == p2_column);
    wire p1_match_hold  = p1_store & p3_store & (p1_row == p3_row) & (p1_column == p3_column);

    // P1 to P2
    always @(posedge clk) begin
        if (reset) begin
            p2_valid       <= 1'b0;
            p2_bank        <= {BANKS{1'b0}};
            p2_match_write <= 1'b0;
            p2_match_hold  <= 1'b0;
        end else begin
            p2_valid       <= p1_valid;
            p2_bank        <= p1_bank;
            p2_match_write <= p1_match_write;
            p2_match_hold  <= p1_match_hold;
        end
    end

    always @(posedge clk) begin
        p2_drop        <= p1_drop;
        p2_row         <= p1_row;
        p2_column      <= p1_column;
        p2_record      <= p1_record;
        p2_source_row  <= p1_source_row;
        p2_row_last    <= p1_row_last;
        p2_stripe_last <= p1_stripe_last;
        read_register  <= read_word;
        p2_read_bit    <= p1_valid_group[p1_column[3:0]];
    end

    // P2 bypass of the resident record, valid bit included
    wire [63:0] store_word;
    wire [63:0] resident_record = p2_match_write ? store_word
                                : p2_match_hold  ? hold_word
                                :                  read_register;

    // P2 confidence compare against every bypass source at once
    // Each compare starts at a register, and the match flags only pick a result, so the select
    // keeps the setup slack that the later flip-count hook needs.
    wire [9:0] landing_confidence = p2_record[16:7];

    wire greater_stored_landing  = landing_confidence >  p3_landing[16:7];
    wire equal_stored_landing    = landing_confidence == p3_landing[16:7];
    wire greater_stored_resident = landing_confidence >  p3_resident[16:7];
    wire equal_stored_resident   = landing_confidence == p3_resident[16:7];
    wire greater_held            = landing_confidence >  hold_word[16:7];
    wire equal_held              = landing_confidence == hold_word[16:7];
    wire greater_read            = landing_confidence >  read_register[16:7];
    wire equal_read              = landing_confidence == read_register[16:7];

    wire greater_stored = p3_replace ? greater_stored_landing : greater_stored_resident;
    wire equal_stored   = p3_replace ? equal_stored_landing   : equal_stored_resident;

    // An empty resident always loses
    (* keep *) wire confidence_greater;
    (* keep *) wire confidence_equal;

    assign confidence_greater = p2_match_write ? greater_stored
                              : p2_match_hold  ? greater_held
                              :                  ~p2_read_bit | greater_read;
    assign confidence_equal   = p2_match_write ? equal_stored
                              : p2_match_hold  ? equal_held
                              :                  p2_read_bit & equal_read;

    // P2 replace decision
    // On equal confidence a landing with the lower flip count replaces the resident. The compare
    // takes the resident's flip count after the bypass, so a forwarded resident counts like a read one.
    (* keep *) wire select_hook;
    (* keep *) wire p2_replace;

    wire [3:0] landing_flips  = p2_record[3:0];
    wire [3:0] resident_flips = resident_record[3:0];

    assign select_hook = landing_flips < resident_flips;
    assign p2_replace  = confidence_greater | (confidence_equal & select_hook);

    // P2 to P3
    always @(posedge clk) begin
        if (reset) begin
            p3_valid <= 1'b0;
            p3_bank  <= {BANKS{1'b0}};
        end else begin
            p3_valid <= p2_valid;
            p3_bank  <= p2_bank;
        end
    end

    always @(posedge clk) begin
        p3_drop        <= p2_drop;
        p3_row         <= p2_row;
        p3_column      <= p2_column;
        p3_landing     <= p2_record;
        p3_resident    <= resident_record;
        p3_replace     <= p2_replace;
        p3_release_rows  <= p2_row_last & (p2_source_row > 11'd7);
        p3_released_rows <= {1'b0, p2_source_row} - REACH_ROWS;
        p3_stripe_last   <= p2_stripe_last;
    end

    // P3 write word
    assign store_word = p3_replace ? p3_landing : p3_resident;

    // P3 to P4
    always @(posedge clk) begin
        if (reset)
            p4_valid <= 1'b0;
        else
            p4_valid <= p3_valid;
    end

    always @(posedge clk) begin
        hold_word <= store_word;
    end

    // Drain release by the stored markers
    // Rows up to source row - 8 can take no more landings once the source row's last landing is
    // stored, and the stripe's last landing releases every row.
    wire release_rows   = p3_valid & p3_release_rows;
    wire release_stripe = p3_valid & p3_stripe_last;

    // Register the stripe height, so the adder stays off the release path
    // The configuration changes only while the core is idle, long before a stripe's last landing.
    reg [11:0] stripe_rows;

    always @(posedge clk) begin
        stripe_rows <= {1'b0, height_minus_one} + 12'd1;
    end

    // Drain issue
    wire drain_room  = ~drain_reserved[2];
    wire drain_issue = drain_open & drain_room;
    wire row_done    = drain_issue & drain_last_column;
    wire stripe_done = row_done & drain_last_row;

    assign bank_clear = drain_bank & {BANKS{row_done}};

    wire [10:0]      drain_row_next    = stripe_done ? 11'd0
                                       : row_done    ? drain_row + 11'd1
                                       :               drain_row;
    wire [7:0]       drain_column_next = ~drain_issue      ? drain_column
                                       : drain_last_column ? 8'd0
                                       :                     drain_column + 8'd1;
    wire [BANKS-1:0] drain_bank_next   = stripe_done ? FIRST_BANK
                                       : row_done    ? {drain_bank[BANKS-2:0], drain_bank[BANKS-1]}
                                       :               drain_bank;
    wire [11:0]      drain_limit_next  = stripe_done    ? 12'd0
                                       : release_stripe ? stripe_rows
                                       : release_rows   ? p3_released_rows
                                       :                  drain_limit;

    // Open the next row from compares registered a cycle ahead
    // The open flag fans out to every bank, so it only selects between the registered compares of
    // this row and the next one with this cycle's limit. A release therefore opens the drain a cycle
    // after it reaches the limit. The limit never exceeds the stripe height, so the last row closes
    // the drain without a term of its own.
    wire drain_open_next = row_done ? drain_open_step : drain_open_here;

    wire [11:0] drain_row_wide = {1'b0, drain_row_next};

    // The last-column and last-row flags are compared a cycle ahead, from the next position and the
    // configuration, which changes only while the band is idle, and so are the open compares.
    always @(posedge clk) begin
        if (reset) begin
            drain_row         <= 11'd0;
            drain_column      <= 8'd0;
            drain_bank        <= FIRST_BANK;
            drain_here        <= {BANKS{1'b0}};
            drain_limit       <= 12'd0;
            drain_open        <= 1'b0;
            drain_open_here   <= 1'b0;
            drain_open_step   <= 1'b0;
            drain_last_column <= 1'b0;
            drain_last_row    <= 1'b0;
        end else begin
            drain_row         <= drain_row_next;
            drain_column      <= drain_column_next;
            drain_bank        <= drain_bank_next;
            drain_here        <= drain_bank_next & {BANKS{drain_open_next}};
            drain_limit       <= drain_limit_next;
            drain_open        <= drain_open_next;
            drain_open_here   <= drain_row_wide < drain_limit_next;
            drain_open_step   <= drain_row_wide + 12'd1 < drain_limit_next;
            drain_last_column <= drain_column_next == width_minus_one;
            drain_last_row    <= drain_row_next == height_minus_one;
        end
    end

    // Words issued and not yet sent, so back-pressure never loses a word
    // The count is formed for both outcomes of track_write_ready, which picks one at the end.
    wire [2:0] reserved_if_hold = drain_reserved + {2'd0, drain_issue};
    wire [2:0] reserved_if_pop  = reserved_if_hold - {2'd0, track_write_valid};

    always @(posedge clk) begin
        if (reset)
            drain_reserved <= 3'd0;
        else
            drain_reserved <= track_write_ready ? reserved_if_pop : reserved_if_hold;
    end

    // Drain read, valid bit in two steps like the landing's
    reg [16*CHANNELS-1:0] drain_channel_group_next;
    integer               drain_group_index;
    integer               drain_group_channel;
    always @(*) begin
        drain_channel_group_next = {16*CHANNELS{1'b0}};
        for (drain_group_index = 0; drain_group_index < BANKS; drain_group_index = drain_group_index + 1) begin
            drain_group_channel = drain_group_index / CHANNEL_BANKS;
            drain_channel_group_next[16*drain_group_channel +: 16] = drain_channel_group_next[16*drain_group_channel +: 16]
                | (bank_read_group[16*drain_group_index +: 16] & {16{drain_bank[drain_group_index]}});
        end
    end

    always @(posedge clk) begin
        drain_select        <= drain_bank & {BANKS{drain_issue}};
        drain_channel_group <= drain_channel_group_next;
        drain_group_column  <= drain_column[3:0];
    end

    reg [15:0] drain_group;
    integer    drain_channel_index;
    always @(*) begin
        drain_group = 16'd0;
        for (drain_channel_index = 0; drain_channel_index < CHANNELS; drain_channel_index = drain_channel_index + 1)
            drain_group = drain_group | drain_channel_group[16*drain_channel_index +: 16];
    end

    reg [63:0] drain_word;
    integer    drain_index;
    always @(*) begin
        drain_word = 64'd0;
        for (drain_index = 0; drain_index < BANKS; drain_index = drain_index + 1)
            drain_word = drain_word | (bank_read_data[64*drain_index +: 64] & {64{drain_select[drain_index]}});
    end

    always @(posedge clk) begin
        if (reset) begin
            drain_pending        <= 1'b0;
            drain_register_valid <= 1'b0;
        end else begin
            drain_pending        <= drain_issue;
            drain_register_valid <= drain_pending;
        end
    end

    always @(posedge clk) begin
        drain_register        <= drain_word;
        drain_position_filled <= drain_group[drain_group_column];
    end

    // Send an empty position as zeros
    wire [63:0] drain_record = drain_register & {64{drain_position_filled}};

    vct_write_band_output_buffer u_output_buffer (
        .clk               (clk),
        .reset             (reset),
        .push              (drain_register_valid),
        .push_data         (drain_record),
        .track_write_valid (track_write_valid),
        .track_write_ready (track_write_ready),
        .track_write_data  (track_write_data)
    );

    // Banks
    genvar b;
    generate
        for (b = 0; b < BANKS; b = b + 1) begin : bank
            localparam [11:0] START_ROW = b;

            reg [11:0] row_register;

            // Bank row register
            always @(posedge clk) begin
                if (reset | stripe_done)
                    row_register <= START_ROW;
                else if (bank_clear[b])
                    row_register <= row_register + BANK_STEP;
            end

            assign bank_match_head[b] = row_register == {1'b0, head_row};
            assign bank_match_held[b]   = row_register == {1'b0, p0_row};
            assign bank_match_second[b] = row_register == {1'b0, p0_second_row};

            // Port select
            wire       sram_write   = p3_bank[b];
            wire       sram_enable  = sram_write | (drain_here[b] & drain_room) | bank_read[b];
            wire [7:0] sram_address = sram_write    ? p3_column
                                    : drain_here[b] ? drain_column
                                    :                 p0_column;

            vct_sram_256x64 u_sram (
                .clk          (clk),
                .test_mode    (test_mode),
                .chip_enable  (sram_enable),
                .write_enable (sram_write),
                .address      (sram_address),
                .write_data   (store_word),
                .read_data    (bank_read_data[64*b +: 64])
            );

            // Valid vector, read by the drain or by the landing in P0
            // The group select is registered per bank from the next drain and P0 state, so the read
            // starts at a local register.
            reg [3:0] read_group_select;
            reg [7:0] set_column;

            always @(posedge clk) begin
                if (drain_bank_next[b] & drain_open_next)
                    read_group_select <= drain_column_next[7:4];
                else
                    read_group_select <= p0_group_next;
            end

            // Hold the column of a landing into this bank for its store
            // Each bank decodes its own copy of the column, so no decode net leaves the bank's vector
            // and the other banks' copies do not toggle. The copies differ in their clock gates, so
            // synthesis cannot merge them into one shared decode, and a copy is clocked only when a
            // landing into its bank moves to P3.
            wire column_clk;

            vct_clock_gate u_column_gate (
                .clk       (clk),
                .enable    (p2_bank[b]),
                .scan_en   (scan_en),
                .gated_clk (column_clk)
            );

            always @(posedge column_clk) begin
                set_column <= p2_column;
            end

            vct_write_band_valid_vector u_valid_vector (
                .clk               (clk),
                .reset             (reset),
                .scan_en           (scan_en),
                .set               (p3_bank[b]),
                .clear             (bank_clear[b]),
                .set_column        (set_column),
                .read_group_select (read_group_select),
                .read_group        (bank_read_group[16*b +: 16])
            );
        end
    endgenerate

    // Stripe state and idle
    always @(posedge clk) begin
        if (reset | stripe_done) begin
            stripe_active <= 1'b0;
            stripe_closed <= 1'b0;
        end else if (p0_advance) begin
            stripe_active <= 1'b1;
            stripe_closed <= stripe_closed | p0_stripe_last;
        end
    end

    always @(posedge clk) begin
        if (reset)
            idle <= 1'b1;
        else
            idle <= ~head_valid & ~p0_valid & ~p1_valid & ~p2_valid & ~p3_valid & ~p4_valid & ~stripe_active
                  & (drain_reserved == 3'd0);
    end

endmodule
