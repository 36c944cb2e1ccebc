// Write band unit testbench
module tb_write_band;

    localparam int BANKS = 18;
    localparam int DEPTH = 16;
    localparam longint TIMEOUT_CYCLES = 20000;

    // P0 hold situations, each counted where the first slot's landing could otherwise leave
    localparam int HOLD        = 0;
    localparam int HELD_LEFT   = 1;
    localparam int SECOND_DROP = 2;
    localparam int SAME_BANK   = 3;
    localparam int ROW_LAST    = 4;
    localparam int HEAD_ROW    = 5;
    localparam int HEAD_DROP   = 6;
    localparam int NO_HEAD     = 7;
    localparam int NOT_DUE     = 8;
    localparam int AFTER_LOAD  = 9;
    localparam int SITUATIONS  = 10;

    typedef struct {
        bit          drop;
        int          row;
        int          column;
        logic [63:0] record;
        int          source_row;
        bit          row_last;
        bit          stripe_last;
        int          gap;
    } landing_t;

    typedef struct {
        string name;
        int    width;
        int    height;
        int    ready_percent;
        bit    after_idle;
        int    first;
        int    count;
    } stripe_t;

    // Clock and reset
    logic clk = 1'b0;
    always #0.5 clk = ~clk;

    logic        reset;
    logic [7:0]  width_minus_one;
    logic [10:0] height_minus_one;

    logic        landing_valid;
    logic        landing_drop;
    logic [10:0] landing_row;
    logic [7:0]  landing_column;
    logic [63:0] landing_record;
    logic [10:0] landing_source_row;
    logic        landing_row_last;
    logic        landing_stripe_last;

    logic        head_valid;
    logic        head_drop;
    logic [10:0] head_row;
    logic [7:0]  head_column;
    logic [63:0] head_record;
    logic [10:0] head_source_row;
    logic        head_row_last;
    logic        head_stripe_last;
    logic        head_take;
    logic        credit_return;
    logic        queue_empty;

    logic        track_write_valid;
    logic        track_write_ready;
    logic [63:0] track_write_data;
    logic        idle;

    vct_landing_queue #(
        .DEPTH (DEPTH)
    ) u_landing_queue (
        .clk                 (clk),
        .reset               (reset),
        .landing_valid       (landing_valid),
        .landing_drop        (landing_drop),
        .landing_row         (landing_row),
        .landing_column      (landing_column),
        .landing_record      (landing_record),
        .landing_source_row  (landing_source_row),
        .landing_row_last    (landing_row_last),
        .landing_stripe_last (landing_stripe_last),
        .head_valid          (head_valid),
        .head_drop           (head_drop),
        .head_row            (head_row),
        .head_column         (head_column),
        .head_record         (head_record),
        .head_source_row     (head_source_row),
        .head_row_last       (head_row_last),
        .head_stripe_last    (head_stripe_last),
        .head_take           (head_take),
        .credit_return       (credit_return),
        .empty               (queue_empty)
    );

    vct_write_band u_write_band (
        .clk               (clk),
        .reset             (reset),
        .scan_en           (1'b0),
        .width_minus_one   (width_minus_one),
        .height_minus_one  (height_minus_one),
        .head_valid        (head_valid),
        .head_drop         (head_drop),
        .head_row          (head_row),
        .head_column       (head_column),
        .head_record       (head_record),
        .head_source_row   (head_source_row),
        .head_row_last     (head_row_last),
        .head_stripe_last  (head_stripe_last),
        .head_take         (head_take),
        .track_write_valid (track_write_valid),
        .track_write_ready (track_write_ready),
        .track_write_data  (track_write_data),
        .idle              (idle)
    );

    // Landing queue alone, with random takes, also while its head is empty
    logic        alone_valid;
    logic [63:0] alone_record;
    logic        alone_take;
    logic        alone_head_valid;
    logic [63:0] alone_head_record;
    logic        alone_credit_return;
    logic        alone_empty;
    logic [10:0] alone_head_row;
    logic [7:0]  alone_head_column;
    logic [10:0] alone_head_source_row;
    logic        alone_head_drop;
    logic        alone_head_row_last;
    logic        alone_head_stripe_last;

    vct_landing_queue #(
        .DEPTH (DEPTH)
    ) u_queue_alone (
        .clk                 (clk),
        .reset               (reset),
        .landing_valid       (alone_valid),
        .landing_drop        (alone_record[0]),
        .landing_row         (alone_record[11:1]),
        .landing_column      (alone_record[19:12]),
        .landing_record      (alone_record),
        .landing_source_row  (alone_record[30:20]),
        .landing_row_last    (alone_record[31]),
        .landing_stripe_last (alone_record[32]),
        .head_valid          (alone_head_valid),
        .head_drop           (alone_head_drop),
        .head_row            (alone_head_row),
        .head_column         (alone_head_column),
        .head_record         (alone_head_record),
        .head_source_row     (alone_head_source_row),
        .head_row_last       (alone_head_row_last),
        .head_stripe_last    (alone_head_stripe_last),
        .head_take           (alone_take),
        .credit_return       (alone_credit_return),
        .empty               (alone_empty)
    );

    // Test state
    landing_t    plan[$];
    stripe_t     stripes[$];
    logic [63:0] expected[$];
    int          errors = 0;
    int          credits = DEPTH;
    int          ready_percent = 100;
    longint      cycle = 0;
    longint      last_progress = 0;
    int          words_checked = 0;
    int          landings_sent = 0;
    int          credits_returned = 0;

    // Coverage of the hazards the bench is written for
    int valid_reads_checked = 0;
    int held_clean = 0;
    int port_waits = 0;
    int clean_waits = 0;
    int stripe_waits = 0;
    int drain_ahead = 0;
    int bypass_write = 0;
    int bypass_hold = 0;
    int bypass_both = 0;
    int stale_resident = 0;
    int stale_drain = 0;
    int equal_keeps = 0;
    int back_pressure = 0;
    int buffer_full = 0;
    int queue_full = 0;
    int dropped_markers = 0;
    int distance_count[1:5];

    function automatic logic [9:0] confidence_of(logic [63:0] record);
        return record[16:7];
    endfunction

    function automatic logic [63:0] make_record(int confidence);
        logic [63:0] record;
        record = {$urandom(), $urandom()};
        record[63] = 1'b1;
        record[16:7] = confidence[9:0];
        return record;
    endfunction

    function automatic int pick_gap(int gap_percent, int gap_max);
        if (gap_max > 0 && int'($urandom_range(99)) < gap_percent)
            return int'($urandom_range(gap_max, 1));
        return 0;
    endfunction

    // Add one block's landing, dropping it where it leaves the stripe or the reach
    function automatic void add_landing(int width, int height, int source_row, int source_column,
                                        bit drop, int row, int column, int confidence, int gap);
        landing_t landing;
        landing.source_row  = source_row;
        landing.row_last    = source_column == width - 1;
        landing.stripe_last = source_row == height - 1 && source_column == width - 1;
        landing.gap         = gap;
        landing.drop        = drop || row < 0 || row >= height || column < 0 || column >= width
                              || row - source_row > 8 || source_row - row > 8;
        if (landing.drop) begin
            landing.row    = int'($urandom_range(2047));
            landing.column = int'($urandom_range(255));
            landing.record = {$urandom(), $urandom()};
        end else begin
            landing.row    = row;
            landing.column = column;
            landing.record = make_record(confidence);
        end
        plan.push_back(landing);
    endfunction

    function automatic void begin_stripe(string name, int width, int height, int ready, bit after_idle);
        stripe_t stripe;
        stripe.name          = name;
        stripe.width         = width;
        stripe.height        = height;
        stripe.ready_percent = ready;
        stripe.after_idle    = after_idle;
        stripe.first         = plan.size();
        stripe.count         = 0;
        stripes.push_back(stripe);
    endfunction

    function automatic void end_stripe();
        stripes[stripes.size() - 1].count = plan.size() - stripes[stripes.size() - 1].first;
    endfunction

    // Reference model: fold the landings in block order, then drain rows in order
    function automatic void expect_stripe(stripe_t stripe);
        logic [63:0] field[int];
        for (int i = stripe.first; i < stripe.first + stripe.count; i++) begin
            landing_t landing;
            int key;
            landing = plan[i];
            key = landing.row * 256 + landing.column;
            if (landing.drop)
                continue;
            if (!field.exists(key) || confidence_of(landing.record) > confidence_of(field[key]))
                field[key] = landing.record;
        end
        for (int row = 0; row < stripe.height; row++)
            for (int column = 0; column < stripe.width; column++)
                expected.push_back(field.exists(row * 256 + column) ? field[row * 256 + column] : 64'd0);
    endfunction

    // Stripe builders
    function automatic void build_random(string name, int width, int height, int ready, bit after_idle,
                                         int drop_percent, int reach_rows, int reach_columns,
                                         int confidence_max, int gap_percent, int gap_max);
        begin_stripe(name, width, height, ready, after_idle);
        for (int row = 0; row < height; row++)
            for (int column = 0; column < width; column++) begin
                int dy;
                int dx;
                dy = int'($urandom_range(2 * reach_rows)) - reach_rows;
                dx = int'($urandom_range(2 * reach_columns)) - reach_columns;
                add_landing(width, height, row, column, int'($urandom_range(99)) < drop_percent,
                            row + dy, column + dx, int'($urandom_range(confidence_max)),
                            pick_gap(gap_percent, gap_max));
            end
        end_stripe();
    endfunction

    // Every block of a row moves by the same vector, so a row's landings run into one bank.
    // Shape 0 moves row r by (r mod 17) - 8 rows, shape 1 keeps every row, shape 2 sends odd
    // columns one row down and shape 3 even ones, so consecutive landings alternate between two banks.
    // With row_slot set, every row after the first starts a cycle late, as the front end's row-start
    // slot before column 0 leaves it.
    function automatic void build_coherent(string name, int width, int height, int ready, bit after_idle,
                                           int gap_percent, int gap_max, int shape, bit row_slot);
        begin_stripe(name, width, height, ready, after_idle);
        for (int row = 0; row < height; row++)
            for (int column = 0; column < width; column++) begin
                int shift;
                int gap;
                shift = shape == 0 ? (row % 17) - 8 : shape == 1 ? 0 : shape == 2 ? column % 2 : 1 - column % 2;
                gap = row_slot && row > 0 && column == 0 ? 1 : pick_gap(gap_percent, gap_max);
                add_landing(width, height, row, column, 1'b0, row + shift, column,
                            int'($urandom_range(1023)), gap);
            end
        end_stripe();
    endfunction

    // Landings to one word 1, 2 and 4 cycles apart at P0, each group to a word of its own, so no
    // later landing hides a wrong fold. Four landings into bank 0 ahead of a group build a backlog
    // in the queue, so P0 takes the group back to back, and dropped landings, which use no port,
    // set the spacing: none for 1 cycle, one for 2, two for 3, which the port rule turns into 4.
    // In the first group the two older landings sit in P3 and P4 together, and the middle
    // confidence of the third tells which one the bypass took.
    function automatic void build_same_word(string name);
        int steps[$];
        int group;
        int width;
        int height;
        int next;
        // 0 stands for a landing into bank 0, -1 for a dropped landing, others for a confidence
        steps = '{-2, 300, 500, 400,
                  -2, 600, -1, 600, -1, -1, 100,
                  -2, 100, 950, -1, 960,
                  -2, 10, -1, -1, 970, 970,
                  -2, 980, 20, -1, 975,
                  -2, 990, 990, -1, 985,
                  -2, 500, 400, 450,
                  -2, 200, -1, -1, 800, -1, 500,
                  -2, 300, -1, -1, 300,
                  -2, 700, -1, 650,
                  -2, 400, -1, 400};
        width = 16;
        height = 8;
        group = -1;
        next = 0;
        begin_stripe(name, width, height, 100, 1'b1);
        for (int row = 0; row < height; row++)
            for (int column = 0; column < width; column++) begin
                if (row == height - 1 && column == width - 1)
                    add_landing(width, height, row, column, 1'b1, 0, 0, 0, 0);
                else if (next >= steps.size())
                    add_landing(width, height, row, column, 1'b0, row, column, int'($urandom_range(1023)), 0);
                else if (steps[next] == -2) begin
                    group++;
                    for (int filler = 0; filler < 4; filler++)
                        steps.insert(next + 1, 0);
                    next++;
                    add_landing(width, height, row, column, 1'b0, 0, column, int'($urandom_range(1023)), 6);
                end else if (steps[next] == 0) begin
                    next++;
                    add_landing(width, height, row, column, 1'b0, 0, column, int'($urandom_range(1023)), 0);
                end else if (steps[next] == -1) begin
                    next++;
                    add_landing(width, height, row, column, 1'b1, 0, 0, 0, 0);
                end else begin
                    add_landing(width, height, row, column, 1'b0, 1, group, steps[next], 0);
                    next++;
                end
            end
        end_stripe();
    endfunction

    // The second stripe of a pair opens with nine rows of dropped landings, which reach P0 while
    // the first stripe still drains and must wait there for its end.
    function automatic void build_dropped_start(string name, int width, int height);
        begin_stripe(name, width, height, 10, 1'b0);
        for (int row = 0; row < height; row++)
            for (int column = 0; column < width; column++)
                add_landing(width, height, row, column, row < 9, row, column, int'($urandom_range(1023)), 0);
        end_stripe();
    endfunction

    // Bank reuse: rows 0 to 17 are dense with high confidence, rows 18 and below are sparse, so
    // the reused banks hold old words with the valid bit set at every empty position.
    function automatic void build_reuse(string name, int ready);
        int width;
        int height;
        width = 6;
        height = 40;
        begin_stripe(name, width, height, ready, 1'b1);
        for (int row = 0; row < height; row++)
            for (int column = 0; column < width; column++) begin
                if (row == 9 || row == 27)
                    add_landing(width, height, row, column, 1'b1, 0, 0, 0, 0);
                else if (row < 18)
                    add_landing(width, height, row, column, 1'b0, row, column, 1000 + column, 0);
                else
                    case (column)
                        0: add_landing(width, height, row, column, 1'b0, row, 1, 500, 0);
                        1: add_landing(width, height, row, column, 1'b0, row, 1, 400, 0);
                        2: add_landing(width, height, row, column, 1'b0, row, 1, 300, 1);
                        3: add_landing(width, height, row, column, 1'b0, row - 1, 4, 200, 0);
                        4: add_landing(width, height, row, column, 1'b1, 0, 0, 0, 0);
                        default: add_landing(width, height, row, column, 1'b0, row, 1, 450, 2);
                    endcase
            end
        end_stripe();
    endfunction

    // The drain runs at full rate while each source row trickles in, so it finishes a row before the
    // next one is released. The last block of every source row lands in column 0 of the highest row
    // that it can reach, just before that row is released, so a drain that opens the row early sends
    // the position without it.
    function automatic void build_drain_ahead(string name, int width, int height);
        begin_stripe(name, width, height, 100, 1'b1);
        for (int row = 0; row < height; row++)
            for (int column = 0; column < width; column++) begin
                if (column == width - 1 && row >= 8)
                    add_landing(width, height, row, column, 1'b0, row - 8, 0, 1000, 2);
                else
                    add_landing(width, height, row, column, 1'b0, row, column, int'($urandom_range(999)), 2);
            end
        end_stripe();
    endfunction

    // A stream that repeats along each row: column c moves by shifts[c mod n] rows, where a shift
    // above 8 drops the block. Every row after the first starts a cycle late, as at the front end.
    function automatic void build_stream(string name, int width, int height, int shifts[$]);
        begin_stripe(name, width, height, 100, 1'b1);
        for (int row = 0; row < height; row++)
            for (int column = 0; column < width; column++) begin
                int shift;
                shift = shifts[column % shifts.size()];
                add_landing(width, height, row, column, shift > 8, row + shift, column,
                            int'($urandom_range(1023)), row > 0 && column == 0 ? 1 : 0);
            end
        end_stripe();
    endfunction

    // Count the landings of a stripe that follow one into their bank by exactly 3 cycles when
    // the blocks arrive at the front-end rate, one a cycle with a row-start slot before column 0
    function automatic int front_end_port_waits(stripe_t stripe);
        int bank_at[longint];
        int waits;
        waits = 0;
        for (int i = stripe.first; i < stripe.first + stripe.count; i++) begin
            int block;
            longint arrival;
            block = i - stripe.first;
            arrival = longint'(block / stripe.width) * (stripe.width + 1) + block % stripe.width;
            if (plan[i].drop)
                continue;
            if (bank_at.exists(arrival - 3) && bank_at[arrival - 3] == plan[i].row % BANKS)
                waits++;
            bank_at[arrival] = plan[i].row % BANKS;
        end
        return waits;
    endfunction

    // Hold cases. Eight landings into row 0 fill the queue, so that P0 takes the listed landings
    // behind them back to back. The list gives each landing's row, or -1 for a drop. A listed row
    // marked in carried is sent as a drop that carries that row. The listed landing at gap_at waits
    // gap cycles first. Every landing goes to a column of its own. The stripe must form the situation
    // given, or the case fails.
    int situation_of[int];
    function automatic void build_hold(string name, int situation, int rows[$], int carried[$], int gap_at, int gap);
        int width;
        int height;
        int next;
        width = 16;
        height = 8;
        next = 0;
        situation_of[stripes.size()] = situation;
        begin_stripe(name, width, height, 100, 1'b1);
        for (int row = 0; row < height; row++)
            for (int column = 0; column < width; column++) begin
                if (row == 0 && column < 8)
                    add_landing(width, height, row, column, 1'b0, 0, column, int'($urandom_range(1023)), 0);
                else if (next < rows.size()) begin
                    bit drop;
                    drop = rows[next] < 0 || carried[next] != 0;
                    add_landing(width, height, row, column, drop, rows[next], column,
                                int'($urandom_range(1023)), next == gap_at ? gap : 0);
                    if (rows[next] >= 0 && carried[next] != 0)
                        plan[plan.size() - 1].row = rows[next];
                    next++;
                end else
                    add_landing(width, height, row, column, 1'b1, 0, 0, 0, 0);
            end
        end_stripe();
    endfunction

    // Drive one landing per cycle when the gap has passed and a credit is held
    bit abort_drive = 1'b0;
    landing_t sent[$];
    task automatic drive_stripe(stripe_t stripe);
        for (int i = stripe.first; i < stripe.first + stripe.count; i++) begin
            landing_t landing;
            if (abort_drive)
                return;
            landing = plan[i];
            repeat (landing.gap) @(negedge clk);
            while (credits == 0 && !abort_drive)
                @(negedge clk);
            if (abort_drive)
                return;
            sent.push_back(landing);
            landing_valid       = 1'b1;
            landing_drop        = landing.drop;
            landing_row         = landing.row[10:0];
            landing_column      = landing.column[7:0];
            landing_record      = landing.record;
            landing_source_row  = landing.source_row[10:0];
            landing_row_last    = landing.row_last;
            landing_stripe_last = landing.stripe_last;
            @(negedge clk);
            landing_valid = 1'b0;
            landings_sent++;
        end
    endtask

    task automatic wait_idle(string name);
        longint start;
        start = cycle;
        repeat (3) @(posedge clk);
        while (!idle) begin
            @(posedge clk);
            if (cycle - start > TIMEOUT_CYCLES) begin
                fail($sformatf("%s: idle never returned (%0d words still expected)", name, expected.size()));
                return;
            end
        end
        if (expected.size() != 0) begin
            fail($sformatf("%s: idle with %0d words still expected", name, expected.size()));
        end
        for (int b = 0; b < BANKS; b++)
            if (bank_row(b) != b) begin
                fail($sformatf("%s: bank %0d row register %0d at idle", name, b, bank_row(b)));
            end
    endtask

    function automatic bit valid_bit(int b, int column);
        case (b)
            0:  return u_write_band.bank[0].u_valid_vector.valid[column];
            1:  return u_write_band.bank[1].u_valid_vector.valid[column];
            2:  return u_write_band.bank[2].u_valid_vector.valid[column];
            3:  return u_write_band.bank[3].u_valid_vector.valid[column];
            4:  return u_write_band.bank[4].u_valid_vector.valid[column];
            5:  return u_write_band.bank[5].u_valid_vector.valid[column];
            6:  return u_write_band.bank[6].u_valid_vector.valid[column];
            7:  return u_write_band.bank[7].u_valid_vector.valid[column];
            8:  return u_write_band.bank[8].u_valid_vector.valid[column];
            9:  return u_write_band.bank[9].u_valid_vector.valid[column];
            10: return u_write_band.bank[10].u_valid_vector.valid[column];
            11: return u_write_band.bank[11].u_valid_vector.valid[column];
            12: return u_write_band.bank[12].u_valid_vector.valid[column];
            13: return u_write_band.bank[13].u_valid_vector.valid[column];
            14: return u_write_band.bank[14].u_valid_vector.valid[column];
            15: return u_write_band.bank[15].u_valid_vector.valid[column];
            16: return u_write_band.bank[16].u_valid_vector.valid[column];
            default: return u_write_band.bank[17].u_valid_vector.valid[column];
        endcase
    endfunction

    function automatic int bank_row(int b);
        case (b)
            0:  return int'(u_write_band.bank[0].row_register);
            1:  return int'(u_write_band.bank[1].row_register);
            2:  return int'(u_write_band.bank[2].row_register);
            3:  return int'(u_write_band.bank[3].row_register);
            4:  return int'(u_write_band.bank[4].row_register);
            5:  return int'(u_write_band.bank[5].row_register);
            6:  return int'(u_write_band.bank[6].row_register);
            7:  return int'(u_write_band.bank[7].row_register);
            8:  return int'(u_write_band.bank[8].row_register);
            9:  return int'(u_write_band.bank[9].row_register);
            10: return int'(u_write_band.bank[10].row_register);
            11: return int'(u_write_band.bank[11].row_register);
            12: return int'(u_write_band.bank[12].row_register);
            13: return int'(u_write_band.bank[13].row_register);
            14: return int'(u_write_band.bank[14].row_register);
            15: return int'(u_write_band.bank[15].row_register);
            16: return int'(u_write_band.bank[16].row_register);
            default: return int'(u_write_band.bank[17].row_register);
        endcase
    endfunction

    // Credits as admission holds them
    always @(posedge clk) begin
        if (reset) begin
            credits <= DEPTH;
            credits_returned <= landings_sent;
        end else
            credits <= credits - int'(landing_valid) + int'(credit_return);
        if (!reset && credit_return)
            credits_returned <= credits_returned + 1;
        if (!reset && credits == 0)
            queue_full <= queue_full + 1;
    end

    // Back-pressure on track_write
    always @(negedge clk)
        track_write_ready <= int'($urandom_range(99)) < ready_percent;

    // Check every drained word against the model
    logic reset_q = 1'b1;
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!reset && track_write_valid && track_write_ready) begin
            last_progress <= cycle;
            if (expected.size() == 0) begin
                fail($sformatf("unexpected word %016h on track_write", track_write_data));
            end else begin
                logic [63:0] want;
                want = expected.pop_front();
                if (track_write_data !== want) begin
                    fail($sformatf("word %0d: track_write %016h, expected %016h", words_checked, track_write_data, want));
                end
                words_checked <= words_checked + 1;
            end
        end
        if (head_take)
            last_progress <= cycle;
        if (!reset && $isunknown({head_take, p0_advance, idle, track_write_valid, credit_return, queue_empty, head_valid}))
            fail("unknown control output after reset");
        // The flops clear at the first edge that samples the synchronous reset
        reset_q <= reset;
        if (reset && reset_q && track_write_valid) begin
            fail($sformatf("track_write_valid during reset"));
        end
    end

    // The landing in P0, a register of the write band loaded from the queue head
    logic        p0_advance;
    logic        p0_drop;
    logic [10:0] p0_row;
    logic [7:0]  p0_column;
    logic [10:0] p0_source_row;
    logic        p0_row_last;
    logic        p0_stripe_last;
    assign p0_advance     = u_write_band.p0_advance;
    assign p0_drop        = u_write_band.p0_drop;
    assign p0_row         = u_write_band.p0_row;
    assign p0_column      = u_write_band.p0_column;
    assign p0_source_row  = u_write_band.p0_source_row;
    assign p0_row_last    = u_write_band.p0_row_last;
    assign p0_stripe_last = u_write_band.p0_stripe_last;

    // Port use, bank row and buffer assertions
    logic [BANKS-1:0] port_write;
    logic [BANKS-1:0] port_drain;
    logic [BANKS-1:0] port_read;
    assign port_write = u_write_band.p3_bank;
    assign port_drain = u_write_band.drain_here & {BANKS{u_write_band.drain_room}};
    assign port_read  = u_write_band.bank_read;

    always @(posedge clk) begin
        if (!reset) begin
            for (int b = 0; b < BANKS; b++) begin
                if (int'(port_write[b]) + int'(port_drain[b]) + int'(port_read[b]) > 1) begin
                    fail($sformatf("bank %0d: two accesses in one cycle (write %0d drain %0d read %0d)",
                           b, port_write[b], port_drain[b], port_read[b]));
                end
                if (port_write[b] && bank_row(b) != int'(u_write_band.p3_row)) begin
                    fail($sformatf("bank %0d: store of row %0d into a bank holding row %0d", b, u_write_band.p3_row, bank_row(b)));
                end
            end
            if ($countones(u_write_band.p1_bank) > 1) begin
                fail($sformatf("two banks selected in P1"));
            end
            // A stored landing leaves P0 only into the one bank that holds its row
            if (p0_advance && !p0_drop) begin
                if ($countones(u_write_band.p0_bank) != 1)
                    fail($sformatf("P0 advance of row %0d with bank select %05h", p0_row, u_write_band.p0_bank));
                for (int b = 0; b < BANKS; b++)
                    if (u_write_band.p0_bank[b] && bank_row(b) != int'(p0_row))
                        fail($sformatf("P0 advance of row %0d into bank %0d holding row %0d", p0_row, b, bank_row(b)));
            end
            // Without a forward, the valid bit read in P0 and P1 must equal the vector now
            if (u_write_band.p2_store && !u_write_band.p2_match_write && !u_write_band.p2_match_hold) begin
                for (int b = 0; b < BANKS; b++)
                    if (u_write_band.p2_bank[b] && u_write_band.p2_read_bit != valid_bit(b, int'(u_write_band.p2_column)))
                        fail($sformatf("P2 valid bit %0d for bank %0d column %0d, the vector holds %0d",
                                       u_write_band.p2_read_bit, b, u_write_band.p2_column,
                                       valid_bit(b, int'(u_write_band.p2_column))));
                valid_reads_checked <= valid_reads_checked + 1;
            end
            if (u_write_band.drain_register_valid && u_write_band.u_output_buffer.full == 4'b1111
                && !(track_write_valid && track_write_ready)) begin
                fail($sformatf("output buffer overflow"));
            end
        end
    end

    // Drain release: a stored row-last marker of source row s releases rows up to s - 8, the
    // stripe's last landing releases every row. P1 to P3 never stall, so the store of a landing
    // taken at P0 in cycle t is sampled at the edge that ends cycle t + 3.
    longint release_due[$];
    int     release_rows[$];
    int     releases_checked = 0;
    always @(posedge clk) begin
        if (reset) begin
            release_due.delete();
            release_rows.delete();
        end else begin
            if (release_due.size() != 0 && release_due[0] == cycle) begin
                if (int'(u_write_band.drain_limit) != release_rows[0])
                    fail($sformatf("drain release: %0d rows released, expected %0d", u_write_band.drain_limit,
                                   release_rows[0]));
                void'(release_due.pop_front());
                void'(release_rows.pop_front());
                releases_checked <= releases_checked + 1;
            end
            if (p0_advance && p0_stripe_last) begin
                release_due.push_back(cycle + 4);
                release_rows.push_back(int'(height_minus_one) + 1);
            end else if (p0_advance && p0_row_last && p0_source_row >= 8) begin
                release_due.push_back(cycle + 4);
                release_rows.push_back(int'(p0_source_row) - 7);
            end
        end
    end

    // No landing of a stripe leaves P0 before the stripe ahead has issued its last word
    int stripe_of_take = 0;
    int takes_in_stripe = 0;
    int words_before_stripe[$];
    int resync_stripe = 0;
    always @(posedge clk) begin
        if (reset) begin
            stripe_of_take  <= resync_stripe;
            takes_in_stripe <= 0;
        end else if (p0_advance) begin
            if (takes_in_stripe == 0 && stripe_of_take > 0
                && words_checked < words_before_stripe[stripe_of_take] - 4)
                fail($sformatf("first landing of stripe %0d taken with %0d words of earlier stripes unsent",
                               stripe_of_take, words_before_stripe[stripe_of_take] - words_checked));
            if (takes_in_stripe + 1 == stripes[stripe_of_take].count) begin
                takes_in_stripe <= 0;
                stripe_of_take  <= stripe_of_take + 1;
            end else
                takes_in_stripe <= takes_in_stripe + 1;
        end
    end

    // Coverage counters
    longint      last_take[int];
    bit          p0_waited_clean = 1'b0;
    always @(posedge clk) begin
        if (reset || p0_advance || !u_write_band.p0_valid)
            p0_waited_clean <= 1'b0;
        else if (!p0_drop && !u_write_band.stripe_closed && !u_write_band.p0_clean)
            p0_waited_clean <= 1'b1;
        if (!reset) begin
            if (u_write_band.p0_valid && !u_write_band.stripe_closed && !p0_drop && !u_write_band.p0_clean)
                clean_waits <= clean_waits + 1;
            if (u_write_band.p0_valid && !u_write_band.stripe_closed && !p0_drop && u_write_band.p0_clean
                && u_write_band.p0_busy)
                port_waits <= port_waits + 1;
            if (u_write_band.p0_valid && u_write_band.stripe_closed)
                stripe_waits <= stripe_waits + 1;
            if (p0_advance && !p0_drop && p0_waited_clean)
                held_clean <= held_clean + 1;
            if (u_write_band.p2_store && u_write_band.p2_match_write)
                bypass_write <= bypass_write + 1;
            if (u_write_band.p2_store && u_write_band.p2_match_write && u_write_band.p2_match_hold)
                bypass_both <= bypass_both + 1;
            if (u_write_band.p2_store && !u_write_band.p2_match_write && u_write_band.p2_match_hold)
                bypass_hold <= bypass_hold + 1;
            if (u_write_band.p2_store && !u_write_band.p2_match_write && !u_write_band.p2_match_hold
                && !u_write_band.p2_read_bit && u_write_band.read_register[63])
                stale_resident <= stale_resident + 1;
            if (u_write_band.p2_store && u_write_band.confidence_equal)
                equal_keeps <= equal_keeps + 1;
            if (track_write_valid && !track_write_ready)
                back_pressure <= back_pressure + 1;
            if (u_write_band.u_output_buffer.full == 4'b1111)
                buffer_full <= buffer_full + 1;
            if (u_write_band.row_done && !u_write_band.drain_last_row
                && int'(u_write_band.drain_row) + 1 >= int'(u_write_band.drain_limit))
                drain_ahead <= drain_ahead + 1;
            if (p0_advance && p0_drop && p0_row_last)
                dropped_markers <= dropped_markers + 1;
            if (p0_advance && !p0_drop) begin
                int key;
                key = int'(p0_row) * 256 + int'(p0_column);
                if (last_take.exists(key) && cycle - last_take[key] <= 5)
                    distance_count[int'(cycle - last_take[key])]++;
                last_take[key] = cycle;
            end
            if (u_write_band.drain_register_valid && !u_write_band.drain_position_filled
                && u_write_band.drain_register[63])
                stale_drain <= stale_drain + 1;
        end
    end

    // The valid bit sent with a drained word is the vector's bit at the cycle of its read
    bit drain_bit_due[$];
    int drain_bits_checked = 0;
    always @(posedge clk) begin
        if (reset)
            drain_bit_due.delete();
        else begin
            if (u_write_band.drain_register_valid) begin
                if (drain_bit_due.size() == 0)
                    fail("drained word without a drain read");
                else if (u_write_band.drain_position_filled != drain_bit_due.pop_front())
                    fail($sformatf("drained valid bit %0d, the vector held %0d at the read",
                                   u_write_band.drain_position_filled, !u_write_band.drain_position_filled));
                drain_bits_checked <= drain_bits_checked + 1;
            end
            if (u_write_band.drain_issue)
                for (int b = 0; b < BANKS; b++)
                    if (u_write_band.drain_bank[b])
                        drain_bit_due.push_back(valid_bit(b, int'(u_write_band.drain_column)));
        end
    end

    // P0 order and hold rule
    // The bench keeps every landing sent that has not left P0, oldest first, and the banks of the
    // landings that left P0 in the last three cycles. The first slot's landing leaves under the port rule,
    // except that it is held where the second slot's landing is due to meet the port rule in the next
    // cycle (a landing into its bank is in P2), goes into another bank, and the first is not row-last,
    // while the queue head is a landing into the first's row (Tracker specification, Throughput).
    // The bank match of the second slot is formed a cycle ahead, so its bank must have held its row
    // in the cycle before.
    int     in_p0 = 0;
    int     bank_left[1:3];
    int     row_held[BANKS];
    bit     held_before = 1'b0;
    bit     loaded_behind_wait = 1'b0;
    int     landings_in_order = 0;
    int     situations[SITUATIONS];

    function automatic bit due_in_p2(int row);
        return row_held[row % BANKS] == row && bank_left[2] == row % BANKS;
    endfunction

    always @(posedge clk) begin
        if (reset) begin
            sent.delete();
            bank_left = '{-1, -1, -1};
            in_p0 = 0;
            held_before = 1'b0;
            loaded_behind_wait = 1'b0;
            for (int b = 0; b < BANKS; b++)
                row_held[b] = -1;
        end else begin
            landing_t first;
            landing_t second;
            string    stripe_name;
            bit       first_ready;
            bit       port_wait;
            bit       second_due;
            bit       other_bank;
            bit       head_into_row;
            bit       hold;
            bit       expect_advance;
            stripe_name = stripe_of_take < stripes.size() ? stripes[stripe_of_take].name : "after the last";
            hold = 1'b0;
            first_ready = 1'b0;
            if (u_write_band.p0_valid != (in_p0 > 0))
                fail($sformatf("%s: P0 valid %0d with %0d landings taken and not left", stripe_name,
                               u_write_band.p0_valid, in_p0));

            // Form the rule for the first slot
            if (in_p0 > 0) begin
                first = sent[0];
                port_wait = bank_left[3] == first.row % BANKS;
                first_ready = !u_write_band.stripe_closed && !first.drop && u_write_band.p0_clean && !port_wait;
                if (in_p0 > 1) begin
                    second = sent[1];
                    second_due = !second.drop && due_in_p2(second.row);
                    other_bank = second.row % BANKS != first.row % BANKS;
                    head_into_row = head_valid && !head_drop && int'(head_row) == first.row;
                    hold = second_due && other_bank && !first.row_last && head_into_row;

                    // Count each case, and each one that misses a single condition
                    if (first_ready) begin
                        if (hold)
                            situations[HOLD] <= situations[HOLD] + 1;
                        if (hold && loaded_behind_wait)
                            situations[AFTER_LOAD] <= situations[AFTER_LOAD] + 1;
                        if (second.drop && due_in_p2(second.row) && other_bank && !first.row_last && head_into_row)
                            situations[SECOND_DROP] <= situations[SECOND_DROP] + 1;
                        if (second_due && !other_bank && !first.row_last && head_into_row)
                            situations[SAME_BANK] <= situations[SAME_BANK] + 1;
                        if (second_due && other_bank && first.row_last && head_into_row)
                            situations[ROW_LAST] <= situations[ROW_LAST] + 1;
                        if (second_due && other_bank && !first.row_last && head_valid && !head_drop
                            && int'(head_row) != first.row)
                            situations[HEAD_ROW] <= situations[HEAD_ROW] + 1;
                        if (second_due && other_bank && !first.row_last && head_valid && head_drop
                            && int'(head_row) == first.row)
                            situations[HEAD_DROP] <= situations[HEAD_DROP] + 1;
                        if (second_due && other_bank && !first.row_last && !head_valid)
                            situations[NO_HEAD] <= situations[NO_HEAD] + 1;
                        if (!second.drop && !due_in_p2(second.row) && other_bank && !first.row_last && head_into_row)
                            situations[NOT_DUE] <= situations[NOT_DUE] + 1;
                    end
                end
                expect_advance = !u_write_band.stripe_closed && (first.drop || (first_ready && !hold));
                if (p0_advance && !expect_advance)
                    fail($sformatf("%s: landing to row %0d column %0d leaves P0, the rule holds it (%s)", stripe_name,
                                   first.row, first.column, hold ? "hold" : "port or bank"));
                if (!p0_advance && expect_advance)
                    fail($sformatf("%s: landing to row %0d column %0d held in P0, the rule lets it leave",
                                   stripe_name, first.row, first.column));
            end else if (p0_advance)
                fail($sformatf("%s: P0 advance with no landing taken", stripe_name));

            // A held landing leaves in the next cycle unless the rule holds it again
            if (held_before && !hold) begin
                if (p0_advance)
                    situations[HELD_LEFT] <= situations[HELD_LEFT] + 1;
                else
                    fail($sformatf("%s: held landing to row %0d column %0d does not leave in the next cycle",
                                   stripe_name, first.row, first.column));
            end
            held_before = first_ready && hold;

            // Retire the landing that leaves, which must be the oldest sent
            bank_left[3] = bank_left[2];
            bank_left[2] = bank_left[1];
            bank_left[1] = -1;
            if (p0_advance && in_p0 > 0) begin
                if (p0_drop != first.drop || p0_row_last != first.row_last || p0_stripe_last != first.stripe_last
                    || int'(p0_row) != first.row % 2048 || int'(p0_column) != first.column % 256
                    || int'(p0_source_row) != first.source_row || u_write_band.p0_record != first.record)
                    fail($sformatf("%s: P0 sends row %0d column %0d drop %0d, the oldest landing is row %0d column %0d drop %0d",
                                   stripe_name, p0_row, p0_column, p0_drop, first.row, first.column, first.drop));
                else
                    landings_in_order <= landings_in_order + 1;
                if (!first.drop)
                    bank_left[1] = first.row % BANKS;
                void'(sent.pop_front());
                in_p0--;
            end

            // Note a take into the empty second slot while the first waits
            // The second slot's hold flag is then formed from the queue head, not from the slot.
            loaded_behind_wait = head_take && head_valid && !p0_advance && in_p0 == 1;

            // Count the landing that P0 takes from the queue head
            if (head_take && head_valid) begin
                if (in_p0 >= sent.size())
                    fail($sformatf("%s: P0 takes a landing that was never sent", stripe_name));
                in_p0++;
            end
            for (int b = 0; b < BANKS; b++)
                row_held[b] = bank_row(b);
        end
    end

    function automatic void fail(string message);
        $display("ERROR at cycle %0d: %s", cycle, message);
        errors++;
    endfunction

    // Queue model: entries leave in order, one credit a cycle after each take of a valid head
    logic [63:0] alone_model[$];
    int          alone_credits = DEPTH;
    int          alone_taken = 0;
    bit          alone_credit_due = 1'b0;
    bit          alone_running = 1'b0;
    always @(negedge clk) begin
        alone_valid  <= alone_running && alone_credits > int'(alone_valid) && $urandom_range(99) < 60;
        alone_record <= {$urandom(), $urandom()};
        alone_take   <= $urandom_range(99) < 45;
    end
    always @(posedge clk) begin
        if (reset) begin
            alone_credits    <= DEPTH;
            alone_credit_due <= 1'b0;
            alone_model.delete();
        end else begin
            if (alone_credit_return != alone_credit_due)
                fail($sformatf("queue alone: credit_return %0d, expected %0d", alone_credit_return, alone_credit_due));
            if (alone_empty == alone_head_valid)
                fail("queue alone: empty disagrees with head_valid");
            if (alone_head_valid) begin
                if (alone_model.size() == 0)
                    fail("queue alone: head valid with nothing sent");
                else if ({alone_head_stripe_last, alone_head_row_last, alone_head_source_row, alone_head_column,
                          alone_head_row, alone_head_drop} != alone_model[0][32:0] || alone_head_record != alone_model[0])
                    fail($sformatf("queue alone: head %016h, expected %016h", alone_head_record, alone_model[0]));
            end
            alone_credit_due <= alone_head_valid && alone_take;
            if (alone_head_valid && alone_take) begin
                void'(alone_model.pop_front());
                alone_taken <= alone_taken + 1;
            end
            if (alone_valid)
                alone_model.push_back(alone_record);
            alone_credits <= alone_credits - int'(alone_valid) + int'(alone_credit_return);
            if (alone_credits - int'(alone_valid) + int'(alone_credit_return) < 0)
                fail("queue alone: more than DEPTH entries sent");
        end
    end

    function automatic void require(string what, int count);
        $display("COVER %-40s %0d", what, count);
        if (count == 0) begin
            fail($sformatf("coverage hole: %s never happened", what));
        end
    endfunction

    // Throughput of a stripe's landings, from its first take at P0 to its last
    longint window_first;
    longint window_last;
    int     window_takes;
    bit     window_open = 1'b0;
    always @(posedge clk) begin
        if (window_open && p0_advance) begin
            if (window_takes == 0)
                window_first <= cycle;
            window_last  <= cycle;
            window_takes <= window_takes + 1;
        end
    end

    task automatic run_stripe(stripe_t stripe);
        int waiting;
        waiting = expected.size();
        width_minus_one  = 8'(stripe.width - 1);
        height_minus_one = 11'(stripe.height - 1);
        ready_percent    = stripe.ready_percent;
        words_before_stripe.push_back(words_checked + expected.size());
        expect_stripe(stripe);
        $display("stripe %-22s W %3d H %4d landings %5d ready %3d%% %s", stripe.name, stripe.width,
                 stripe.height, stripe.count, stripe.ready_percent, stripe.after_idle ? "" : "(back to back)");
        drive_stripe(stripe);
        if (waiting == 0 && stripe.count > 0 && !abort_drive) begin
            repeat (2) @(posedge clk);
            if (idle) begin
                fail($sformatf("%s: idle still 1 after the first landing", stripe.name));
            end
        end
    endtask

    // Run a stripe alone and count the cycles from its first landing out of P0 to its last
    task automatic run_rate(stripe_t stripe, output longint cycles, output int takes);
        window_takes = 0;
        window_open  = 1'b1;
        run_stripe(stripe);
        wait_idle(stripe.name);
        window_open = 1'b0;
        cycles = window_last - window_first + 1;
        takes  = window_takes;
    endtask

    // Watchdog
    always @(posedge clk) begin
        if (!reset && cycle - last_progress > TIMEOUT_CYCLES) begin
            $fatal(1, "no progress for %0d cycles (%0d words expected, head valid %0d)",
                   TIMEOUT_CYCLES, expected.size(), head_valid);
        end
    end

    initial begin
        int seed;
        stripe_t stripe;
        real    one_bank;
        real    two_banks;
        real    two_banks_even;
        longint cycles;
        int     takes;
        int     waits;

        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        $display("write band bench, seed %0d", seed);
        for (int d = 1; d <= 5; d++)
            distance_count[d] = 0;

        landing_valid       = 1'b0;
        landing_drop        = 1'b0;
        landing_row         = 11'd0;
        landing_column      = 8'd0;
        landing_record      = 64'd0;
        landing_source_row  = 11'd0;
        landing_row_last    = 1'b0;
        landing_stripe_last = 1'b0;
        width_minus_one     = 8'd255;
        height_minus_one    = 11'd1079;
        track_write_ready   = 1'b0;

        // Reset for the minimum three cycles
        reset = 1'b1;
        repeat (3) @(posedge clk);
        @(negedge clk);
        reset = 1'b0;
        @(posedge clk);
        if (!idle) begin
            fail($sformatf("idle is 0 after reset"));
        end

        // Run the queue alone beside the band
        alone_running = 1'b1;

        // Plan the stripes
        build_same_word("same word");
        build_reuse("bank reuse slow drain", 15);
        build_reuse("bank reuse", 100);
        build_random("single block", 1, 1, 100, 1'b1, 0, 0, 0, 1023, 0, 0);
        build_random("single block dropped", 1, 1, 100, 1'b1, 100, 0, 0, 1023, 0, 0);
        build_random("one row", 256, 1, 70, 1'b1, 10, 0, 3, 1023, 10, 3);
        build_random("one column", 1, 30, 50, 1'b1, 10, 8, 0, 31, 20, 3);
        build_random("short", 20, 7, 60, 1'b1, 30, 8, 2, 15, 20, 3);
        build_random("random ties", 32, 45, 40, 1'b1, 15, 8, 2, 7, 30, 3);
        build_random("back to back first", 24, 25, 80, 1'b1, 20, 8, 1, 63, 10, 2);
        build_random("back to back second", 24, 25, 80, 1'b0, 20, 8, 1, 63, 10, 2);
        build_random("all dropped", 16, 20, 100, 1'b1, 100, 8, 1, 63, 0, 0);
        build_random("before dropped start", 8, 12, 10, 1'b1, 0, 8, 1, 1023, 0, 0);
        build_dropped_start("dropped start", 8, 12);
        build_coherent("coherent slow drain", 40, 60, 25, 1'b1, 5, 3, 0, 1'b0);
        build_drain_ahead("drain ahead", 8, 24);
        build_random("wide", 200, 12, 90, 1'b1, 10, 8, 4, 1023, 5, 3);
        build_random("back to back third", 200, 12, 90, 1'b0, 10, 8, 4, 1023, 5, 3);
        build_hold("hold", HOLD, '{2, -1, 3, 2, 3}, '{0, 0, 0, 0, 0}, -1, 0);
        build_hold("no hold, second a drop", SECOND_DROP, '{2, -1, 3, 2, 3}, '{0, 0, 0, 1, 0}, -1, 0);
        build_hold("no hold, second into first's bank", SAME_BANK, '{2, -1, 2, 2, 2}, '{0, 0, 0, 0, 0}, -1, 0);
        build_hold("no hold, first row-last", ROW_LAST, '{-1, -1, -1, -1, -1, 2, -1, 3, 2, 3},
                   '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0}, -1, 0);
        build_hold("no hold, head into another row", HEAD_ROW, '{2, -1, 3, 2, 4}, '{0, 0, 0, 0, 0}, -1, 0);
        build_hold("no hold, head a drop", HEAD_DROP, '{2, -1, 3, 2, 3}, '{0, 0, 0, 0, 1}, -1, 0);
        build_hold("no hold, no head", NO_HEAD, '{2, -1, 3, 2, 3}, '{0, 0, 0, 0, 0}, 4, 40);
        // Send the fifth landing six cycles late, so the queue is empty while the fourth moves up and
        // waits for the port. The fifth then enters the empty second slot in the cycle before the hold.
        build_hold("hold, second slot loaded behind a wait", AFTER_LOAD, '{2, -1, 3, 2, 3, 2},
                   '{0, 0, 0, 0, 0, 0}, 4, 6);

        foreach (stripes[i]) begin
            int formed;
            formed = situation_of.exists(i) ? situations[situation_of[i]] : 0;
            run_stripe(stripes[i]);
            if (i + 1 == stripes.size() || stripes[i + 1].after_idle)
                wait_idle(stripes[i].name);
            if (situation_of.exists(i) && situations[situation_of[i]] == formed)
                fail($sformatf("%s: the case never formed in P0", stripes[i].name));
        end

        // Throughput of runs alternating between two banks
        // Both phases are free of bank conflicts at the front-end rate, so each row must take W + 1
        // cycles, the first W alone since the window opens at its first landing.
        build_coherent("two banks alternating", 256, 20, 100, 1'b1, 0, 0, 2, 1'b1);
        stripe = stripes[stripes.size() - 1];
        run_rate(stripe, cycles, takes);
        two_banks = real'(cycles) / real'(takes);
        $display("FIGURE cycles_per_landing_two_banks %.4f", two_banks);
        if (cycles > longint'(stripe.height * (stripe.width + 1) - 1)) begin
            fail($sformatf("alternating run, odd columns down: %0d cycles for %0d rows of %0d, the front end takes %0d",
                           cycles, stripe.height, stripe.width, stripe.height * (stripe.width + 1) - 1));
        end

        build_coherent("two banks alternating even", 256, 20, 100, 1'b1, 0, 0, 3, 1'b1);
        stripe = stripes[stripes.size() - 1];
        run_rate(stripe, cycles, takes);
        two_banks_even = real'(cycles) / real'(takes);
        $display("FIGURE cycles_per_landing_two_banks_even %.4f", two_banks_even);
        if (cycles > longint'(stripe.height * (stripe.width + 1) - 1)) begin
            fail($sformatf("alternating run, even columns down: %0d cycles for %0d rows of %0d, the front end takes %0d",
                           cycles, stripe.height, stripe.width, stripe.height * (stripe.width + 1) - 1));
        end

        // A seven-column stream with port waits at the front-end rate, which a row may exceed by
        // one cycle for each of them (drop, 2 rows down, 1 down, 2 down, drop, 2 down, drop)
        build_stream("seven-column stream", 60, 20, '{9, 2, 1, 2, 9, 2, 9});
        stripe = stripes[stripes.size() - 1];
        waits = front_end_port_waits(stripe);
        run_rate(stripe, cycles, takes);
        $display("FIGURE cycles_per_row_seven_column_stream %.2f (front end %0d, %0d port waits)",
                 real'(cycles + 1) / real'(stripe.height), stripe.width + 1, waits);
        if (cycles > longint'(stripe.height * (stripe.width + 1) - 1 + waits)) begin
            fail($sformatf("seven-column stream: %0d cycles for %0d rows of %0d, the front end takes %0d with %0d port waits",
                           cycles, stripe.height, stripe.width, stripe.height * (stripe.width + 1) - 1, waits));
        end

        // Throughput of one-bank runs
        build_coherent("one bank per row", 256, 20, 100, 1'b1, 0, 0, 1, 1'b0);
        run_rate(stripes[stripes.size() - 1], cycles, takes);
        one_bank = real'(cycles) / real'(takes);
        $display("FIGURE cycles_per_landing_one_bank %.3f", one_bank);
        if (one_bank > 2.05) begin
            fail($sformatf("one-bank run takes %.3f cycles a landing, more than 2", one_bank));
        end

        // Reset in mid-stripe, then a fresh stripe must drain from the stripe-start state
        build_random("cut by reset", 32, 30, 60, 1'b1, 10, 8, 2, 1023, 10, 2);
        build_random("after reset", 32, 30, 60, 1'b1, 10, 8, 2, 1023, 10, 2);
        fork
            begin
                repeat (700) @(posedge clk);
                @(negedge clk);
                abort_drive = 1'b1;
                resync_stripe = stripes.size() - 1;
                landing_valid = 1'b0;
                reset = 1'b1;
                $display("reset for 3 cycles in mid-stripe, %0d words pending", expected.size());
                repeat (3) @(negedge clk);
                reset = 1'b0;
            end
        join_none
        run_stripe(stripes[stripes.size() - 2]);
        wait (reset == 1'b1);
        wait (reset == 1'b0);
        expected.delete();
        last_take.delete();
        abort_drive = 1'b0;
        @(posedge clk);
        if (!idle)
            fail("idle is 0 after the reset in mid-stripe");
        for (int b = 0; b < BANKS; b++)
            if (bank_row(b) != b)
                fail($sformatf("bank %0d row register %0d after reset", b, bank_row(b)));
        run_stripe(stripes[stripes.size() - 1]);
        wait_idle(stripes[stripes.size() - 1].name);

        // Coverage
        alone_running = 1'b0;
        repeat (200) @(posedge clk);
        if (alone_model.size() != 0)
            fail($sformatf("queue alone: %0d entries never left", alone_model.size()));
        require("queue alone: entries taken", alone_taken);
        require("drain releases checked", releases_checked);
        require("port-rule waits at P0", port_waits);
        require("clean-bank waits at P0", clean_waits);
        require("P0 landing that waited for a clean bank advances", held_clean);
        require("P2 valid bits checked against the vector", valid_reads_checked);
        require("drained valid bits checked against the vector", drain_bits_checked);
        require("stripe-end waits at P0", stripe_waits);
        require("row drained before the next row is released", drain_ahead);
        require("resident from the write register (P3)", bypass_write);
        require("resident from the P4 register", bypass_hold);
        require("word in P3 and P4 both, P3 taken", bypass_both);
        require("stale word read where the vector is 0", stale_resident);
        require("stale word drained as zero", stale_drain);
        require("equal confidence, resident kept", equal_keeps);
        require("track_write back-pressure cycles", back_pressure);
        require("output buffer full cycles", buffer_full);
        require("landing queue full cycles", queue_full);
        require("dropped landings carrying row-last", dropped_markers);
        require("landings out of P0 in the order sent", landings_in_order);
        require("P0 hold", situations[HOLD]);
        require("held landing leaves in the next cycle", situations[HELD_LEFT]);
        require("no hold: second slot a drop", situations[SECOND_DROP]);
        require("no hold: second slot into the first's bank", situations[SAME_BANK]);
        require("no hold: first slot row-last", situations[ROW_LAST]);
        require("no hold: head into another row", situations[HEAD_ROW]);
        require("no hold: head a drop into the first's row", situations[HEAD_DROP]);
        require("no hold: no head", situations[NO_HEAD]);
        require("no hold: second slot not due for the port", situations[NOT_DUE]);
        require("P0 hold, second slot loaded in the cycle before", situations[AFTER_LOAD]);
        require("same word 1 cycle apart at P0", distance_count[1]);
        require("same word 2 cycles apart at P0", distance_count[2]);
        require("same word 4 cycles apart at P0", distance_count[4]);
        if (distance_count[3] != 0) begin
            fail($sformatf("same word 3 cycles apart at P0 (%0d times), the port rule allows none", distance_count[3]));
        end
        if (credits_returned != landings_sent) begin
            fail($sformatf("%0d credits returned for %0d landings", credits_returned, landings_sent));
        end

        $display("checked %0d words of %0d stripes, %0d landings, %0d cycles", words_checked,
                 stripes.size(), landings_sent, cycle);
        if (errors != 0)
            $fatal(1, "FAIL: %0d errors", errors);
        $display("PASS");
        $finish;
    end

endmodule
