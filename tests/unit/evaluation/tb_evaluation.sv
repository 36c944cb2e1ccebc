// Evaluation unit testbench
module tb_evaluation;

    parameter int LANES = 8;

    localparam int PAIRS   = LANES / 2;
    localparam int PASSES  = 8 / LANES;
    localparam int LATENCY = 8;

    // Stimulus and expected result of one block
    typedef struct {
        int cx[8];
        int cy[8];
        int cost[8];
        int px;
        int py;
        bit flags[3];
        bit tv[9];
        int tx[9];
        int ty[9];
        int tconf[9];
        int previous_x;
        int previous_y;
        int hysteresis;
        int flips;
        int row;
        int column;
        bit row_last;
        bit stripe_last;
    } block_t;

    typedef struct {
        int due;
        int index;
        int pass;
        int totals[8];
    } lane_check_t;

    typedef struct {
        int          due;
        int          index;
        logic [31:0] vector;
        bit          drop;
        int          row;
        int          column;
        logic [63:0] record;
        int          source_row;
        bit          row_last;
        bit          stripe_last;
        bit          frozen;
        int          totals[8];
    } expected_t;

    // Scenario kinds
    typedef enum int {
        K_RANDOM, K_NEAR, K_ALIAS, K_PERIOD_EDGE, K_UPDATE, K_TIES, K_SATURATE,
        K_EDGES, K_EXTREME, K_NO_PERIOD, K_PERIOD_WRAP, K_COUNT
    } kind_t;

    // Coverage counters
    typedef enum int {
        C_NEW, C_FREEZE, C_AGREE, C_SWITCH, C_HOLD,
        C_FREEZE_FAR, C_FREEZE_MINUS, C_NEAR_NOT_ALIAS,
        C_TERM_ALIAS_PLUS, C_TERM_ALIAS_MINUS, C_TERM_ALIAS_EDGE, C_TERM_NEAR_NOT_ALIAS,
        C_TERM_WRAP, C_TERM_CLAMP, C_TERM_EXACT_255, C_TOTAL_MAX,
        C_TIE, C_TIE_ACROSS_PASSES, C_TIE_ODD_EVEN, C_WINNER_HIGH,
        C_CONF_CAP, C_FLIP_CAP, C_SWITCH_BY_CONF, C_SWITCH_BY_HYST,
        C_DROP_ABOVE, C_DROP_BELOW, C_DROP_FAR_UP, C_DROP_FAR_DOWN, C_DROP_LEFT, C_DROP_RIGHT,
        C_DROP_RIGHT_NARROW, C_KEEP_RIGHT_NARROW,
        C_KEEP_8_UP, C_KEEP_8_DOWN, C_KEEP_EDGE_COLUMN, C_TRACK_RESET, C_PERIOD_ZERO,
        C_COUNT
    } cover_t;

    int coverage [C_COUNT];

    string cover_names [C_COUNT] = '{
        "new", "freeze", "agree", "switch", "hold",
        "freeze_beyond_255", "freeze_minus", "near_not_alias",
        "term_alias_plus", "term_alias_minus", "term_alias_period_256", "term_near_not_alias",
        "term_period_wraps_1024", "term_clamp", "term_exact_255", "total_44904",
        "tie", "tie_across_passes", "tie_in_lane_pair", "winner_index_7",
        "confidence_cap", "flip_cap", "switch_by_confidence", "switch_by_hysteresis",
        "drop_above_row_0", "drop_at_or_below_h", "drop_more_than_8_up", "drop_more_than_8_down",
        "drop_left", "drop_right", "drop_right_of_narrow_stripe", "keep_right_edge_of_narrow_stripe",
        "keep_8_up", "keep_8_down", "keep_edge_column", "track_reset", "period_zero"
    };

    // Clock, reset and ports
    logic clk = 1'b0;
    logic reset = 1'b1;

    always #5 clk = ~clk;

    logic [7:0]             width_minus_one = 8'd255;
    logic [10:0]            height_minus_one = 11'd1079;
    logic                   e0_valid = 1'b0;
    logic                   e0_pass = 1'b0;
    logic [289:0]           e0_candidates = '0;
    logic [LANES*126-1:0]   e0_tracks = '0;
    logic [63:0]            e0_own_track = '0;
    logic [10:0]            e0_row = '0;
    logic [7:0]             e0_column = '0;
    logic                   e0_row_last = 1'b0;
    logic                   e0_stripe_last = 1'b0;

    wire                    vector_out_valid;
    wire [31:0]             vector_out_data;
    wire                    landing_valid;
    wire                    landing_drop;
    wire [10:0]             landing_row;
    wire [7:0]              landing_column;
    wire [63:0]             landing_record;
    wire [10:0]             landing_source_row;
    wire                    landing_row_last;
    wire                    landing_stripe_last;
    wire                    frozen_event;
    wire                    drop_event;
    wire                    busy;

    vct_evaluation #(
        .LANES (LANES)
    ) dut (
        .clk                 (clk),
        .reset               (reset),
        .scan_en             (1'b0),
        .width_minus_one     (width_minus_one),
        .height_minus_one    (height_minus_one),
        .e0_valid            (e0_valid),
        .e0_pass             (e0_pass),
        .e0_candidates       (e0_candidates),
        .e0_tracks           (e0_tracks),
        .e0_own_track        (e0_own_track),
        .e0_row              (e0_row),
        .e0_column           (e0_column),
        .e0_row_last         (e0_row_last),
        .e0_stripe_last      (e0_stripe_last),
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
        .drop_event          (drop_event),
        .busy                (busy)
    );

    // Lane totals at E4, checked for every candidate and not only the winner
    logic [15:0] lane_total [LANES];

    for (genvar l = 0; l < LANES; l++) begin : probe
        assign lane_total[l] = dut.lane[l].u_lane.total;
    end

    // Random helpers
    function automatic int pick(int low, int high);
        return low + int'($urandom_range(high - low));
    endfunction

    function automatic bit chance(int percent);
        return $urandom_range(99) < percent;
    endfunction

    function automatic int abs_of(int value);
        return value < 0 ? -value : value;
    endfunction

    function automatic int min_of(int a, int b);
        return a < b ? a : b;
    endfunction

    function automatic int wrap_signed(int value, int bits);
        int span = 1 << bits;
        int folded = value & (span - 1);
        return folded >= span / 2 ? folded - span : folded;
    endfunction

    function automatic int clip_x(int value);
        return value < -2048 ? -2048 : (value > 2047 ? 2047 : value);
    endfunction

    function automatic int clip_y(int value);
        return value < -1024 ? -1024 : (value > 1023 ? 1023 : value);
    endfunction

    // Reference scoring, written from the specification
    function automatic int reference_term(block_t b, int i, int j, output bit aliased, output bit alias_plus,
                                          output bit alias_minus, output int raw);
        int  dx = b.cx[i] - b.tx[j];
        int  dy = b.cy[i] - b.ty[j];
        int  clamped;
        bit  periodic = (b.px != 0) || (b.py != 0);
        int  distance;
        raw         = abs_of(dx) + abs_of(dy);
        clamped        = min_of(raw, 255);
        alias_plus  = abs_of(dx - b.px) + abs_of(dy - b.py) <= 2;
        alias_minus = abs_of(dx + b.px) + abs_of(dy + b.py) <= 2;
        aliased     = periodic && clamped > 2 && (alias_plus || alias_minus);
        distance    = aliased ? 255 : clamped;
        return b.tv[j] ? distance * (((b.tconf[j] >> 6) & 15) + 1) : 0;
    endfunction

    function automatic int reference_total(block_t b, int i);
        int total = 8 * b.cost[i];
        for (int j = 0; j < 9; j++) begin
            bit aliased, alias_plus, alias_minus;
            int raw;
            total += reference_term(b, i, j, aliased, alias_plus, alias_minus, raw);
            if (b.tv[j]) begin
                if (aliased && raw < 255 && alias_plus)
                    coverage[C_TERM_ALIAS_PLUS]++;
                if (aliased && raw < 255 && alias_minus)
                    coverage[C_TERM_ALIAS_MINUS]++;
                if (aliased && raw < 255 && (abs_of(b.px) == 256 || abs_of(b.py) == 256))
                    coverage[C_TERM_ALIAS_EDGE]++;
                if (!aliased && (b.px != 0 || b.py != 0) && (alias_plus || alias_minus))
                    coverage[C_TERM_NEAR_NOT_ALIAS]++;
                if (!aliased && raw < 255 && (b.px != 0 || b.py != 0)
                    && (abs_of(wrap_signed(b.cx[i] - b.tx[j] - b.px, 10))
                        + abs_of(wrap_signed(b.cy[i] - b.ty[j] - b.py, 10)) <= 2
                     || abs_of(wrap_signed(b.cx[i] - b.tx[j] + b.px, 10))
                        + abs_of(wrap_signed(b.cy[i] - b.ty[j] + b.py, 10)) <= 2))
                    coverage[C_TERM_WRAP]++;
                if (raw > 255)
                    coverage[C_TERM_CLAMP]++;
                if (raw == 255)
                    coverage[C_TERM_EXACT_255]++;
            end
        end
        return total;
    endfunction

    function automatic logic [63:0] pack_record(int tx, int ty, int prx, int pry, int conf, int hyst, int flip);
        logic [63:0] record;
        record[63]    = 1'b1;
        record[62:52] = 11'(ty);
        record[51:40] = 12'(tx);
        record[39:29] = 11'(pry);
        record[28:17] = 12'(prx);
        record[16:7]  = 10'(conf);
        record[6:4]   = 3'(hyst);
        record[3:0]   = 4'(flip);
        return record;
    endfunction

    function automatic expected_t reference(block_t b, int width, int height);
        expected_t e;
        int  totals[8];
        int  best = 0;
        int  wx, wy, tx, ty, q, h, f;
        int  nx, ny, nprx, npry, nq, nh, nf;
        bit  frozen = 1'b0;
        bit  periodic = (b.px != 0) || (b.py != 0);
        int  offset_row, offset_column, landing_row, landing_column;
        bit  drop;
        logic [9:0] conf_bits;

        // Winner, the lower index on equal totals
        for (int i = 0; i < 8; i++)
            totals[i] = reference_total(b, i);
        for (int i = 1; i < 8; i++)
            if (totals[i] < totals[best])
                best = i;
        for (int i = best + 1; i < 8; i++)
            if (totals[i] == totals[best]) begin
                coverage[C_TIE]++;
                if (best < 4 && i >= 4)
                    coverage[C_TIE_ACROSS_PASSES]++;
                if ((best ^ i) == 1)
                    coverage[C_TIE_ODD_EVEN]++;
            end
        for (int i = 0; i < 8; i++)
            if (totals[i] == 44904)
                coverage[C_TOTAL_MAX]++;
        if (best == 7)
            coverage[C_WINNER_HIGH]++;

        wx = b.cx[best];
        wy = b.cy[best];
        tx = b.tx[4];
        ty = b.ty[4];
        q  = b.tconf[4];
        h  = b.hysteresis;
        f  = b.flips;

        // Track update
        if (!b.tv[4]) begin
            nx = wx; ny = wy; nprx = wx; npry = wy; nq = 64; nh = 0; nf = 0;
            coverage[C_NEW]++;
        end else begin
            int raw = abs_of(wx - tx) + abs_of(wy - ty);
            int d = min_of(raw, 255);
            bit plus  = abs_of(wx - tx - b.px) + abs_of(wy - ty - b.py) <= 2;
            bit minus = abs_of(wx - tx + b.px) + abs_of(wy - ty + b.py) <= 2;
            bit alias_t = periodic && d > 2 && (plus || minus);
            nprx = tx;
            npry = ty;
            if (periodic && d <= 2 && (plus || minus))
                coverage[C_NEAR_NOT_ALIAS]++;
            if (alias_t) begin
                nx = tx; ny = ty; nq = q; nh = h; nf = min_of(f + 1, 15);
                frozen = 1'b1;
                coverage[C_FREEZE]++;
                if (raw >= 255)
                    coverage[C_FREEZE_FAR]++;
                if (minus && !plus)
                    coverage[C_FREEZE_MINUS]++;
                if (f == 15)
                    coverage[C_FLIP_CAP]++;
            end else if (d <= 4) begin
                nx = wx; ny = wy; nq = min_of(q + 48, 1023); nh = 0; nf = f;
                coverage[C_AGREE]++;
                if (q + 48 > 1023)
                    coverage[C_CONF_CAP]++;
            end else begin
                int h1 = min_of(h + 1, 7);
                int q1 = q - q / 4;
                if (h1 >= 2 || q1 < 128) begin
                    nx = wx; ny = wy; nq = 64; nh = 0; nf = min_of(f + 1, 15);
                    coverage[C_SWITCH]++;
                    if (h1 < 2)
                        coverage[C_SWITCH_BY_CONF]++;
                    else
                        coverage[C_SWITCH_BY_HYST]++;
                    if (f == 15)
                        coverage[C_FLIP_CAP]++;
                end else begin
                    nx = tx; ny = ty; nq = q1; nh = h1; nf = f;
                    coverage[C_HOLD]++;
                end
            end
        end

        conf_bits = 10'(nq);

        // Projection and drop
        offset_row     = (ny + 8) >>> 4;
        offset_column  = (nx + 8) >>> 4;
        landing_row    = b.row + offset_row;
        landing_column = b.column + offset_column;
        drop = landing_row < 0 || landing_row >= height || abs_of(offset_row) > 8
            || landing_column < 0 || landing_column >= width;

        if (landing_row < 0)
            coverage[C_DROP_ABOVE]++;
        if (landing_row >= height)
            coverage[C_DROP_BELOW]++;
        if (offset_row < -8 && landing_row >= 0)
            coverage[C_DROP_FAR_UP]++;
        if (offset_row > 8 && landing_row < height)
            coverage[C_DROP_FAR_DOWN]++;
        if (landing_column < 0)
            coverage[C_DROP_LEFT]++;
        if (landing_column >= width)
            coverage[C_DROP_RIGHT]++;
        if (landing_column >= width && landing_column < 256)
            coverage[C_DROP_RIGHT_NARROW]++;
        if (!drop && width < 256 && landing_column == width - 1 && offset_column > 0)
            coverage[C_KEEP_RIGHT_NARROW]++;
        if (!drop && offset_row == -8)
            coverage[C_KEEP_8_UP]++;
        if (!drop && offset_row == 8)
            coverage[C_KEEP_8_DOWN]++;
        if (!drop && offset_column != 0 && (landing_column == 0 || landing_column == width - 1))
            coverage[C_KEEP_EDGE_COLUMN]++;
        if (!periodic)
            coverage[C_PERIOD_ZERO]++;

        e.vector      = {conf_bits[9:2], frozen, 11'(ny), 12'(nx)};
        e.drop        = drop;
        e.row         = landing_row;
        e.column      = landing_column;
        e.record      = pack_record(nx, ny, nprx, npry, nq, nh, nf);
        e.source_row  = b.row;
        e.row_last    = b.row_last;
        e.stripe_last = b.stripe_last;
        e.frozen      = frozen;
        for (int i = 0; i < 8; i++)
            e.totals[i] = totals[i];
        return e;
    endfunction

    // Stimulus generation
    int width = 256;
    int height = 1080;

    function automatic int edge_biased(int size);
        case ($urandom_range(9))
            0: return 0;
            1: return size - 1;
            2: return min_of(size - 1, pick(0, 9));
            3: return size - 1 - min_of(size - 1, pick(0, 9));
            default: return pick(0, size - 1);
        endcase
    endfunction

    function automatic void random_vector(output int x, output int y, input int spread);
        x = clip_x(pick(-spread, spread));
        y = clip_y(pick(-spread, spread));
    endfunction

    function automatic void random_period(inout block_t b);
        case ($urandom_range(5))
            0: begin b.px = 0; b.py = 0; end
            1: begin b.px = pick(-8, 8); b.py = pick(-8, 8); end
            2: begin b.px = pick(-64, 64); b.py = pick(-64, 64); end
            3: begin b.px = pick(-300, 300); b.py = pick(-300, 300); end
            4: begin b.px = pick(-2048, 2047); b.py = pick(-1024, 1023); end
            default: begin b.px = pick(-40, 40); b.py = 0; end
        endcase
    endfunction

    function automatic block_t new_block(kind_t kind);
        block_t b;
        int spread = chance(50) ? 200 : 2048;

        // Uniform fields first, then each scenario narrows them
        for (int i = 0; i < 8; i++) begin
            b.cx[i] = pick(-2048, 2047);
            b.cy[i] = pick(-1024, 1023);
            b.cost[i] = pick(0, 1023);
        end
        for (int j = 0; j < 9; j++) begin
            b.tv[j] = chance(80);
            b.tx[j] = pick(-2048, 2047);
            b.ty[j] = pick(-1024, 1023);
            b.tconf[j] = pick(0, 1023);
        end
        for (int k = 0; k < 3; k++)
            b.flags[k] = chance(50);
        b.px = pick(-2048, 2047);
        b.py = pick(-1024, 1023);
        b.previous_x = pick(-2048, 2047);
        b.previous_y = pick(-1024, 1023);
        b.hysteresis = pick(0, 7);
        b.flips = pick(0, 15);
        b.row = edge_biased(height);
        b.column = edge_biased(width);
        b.row_last = chance(50);
        b.stripe_last = chance(50);

        case (kind)
            K_NEAR: begin
                random_period(b);
                for (int j = 0; j < 9; j++)
                    random_vector(b.tx[j], b.ty[j], spread == 200 ? 40 : 300);
                for (int i = 0; i < 8; i++) begin
                    int j = pick(0, 8);
                    b.cx[i] = clip_x(b.tx[j] + pick(-6, 6));
                    b.cy[i] = clip_y(b.ty[j] + pick(-6, 6));
                end
            end
            K_ALIAS, K_PERIOD_EDGE: begin
                bit along_x = 1'b1;
                if (kind == K_ALIAS) begin
                    random_period(b);
                    if (b.px == 0 && b.py == 0)
                        b.px = pick(1, 30);
                end else begin
                    int edges[6] = '{256, 255, 257, 254, 253, 258};
                    int value = edges[$urandom_range(5)] * (chance(50) ? 1 : -1);
                    int side = chance(50) ? 0 : pick(-2, 2);
                    along_x = chance(50);
                    b.px = along_x ? value : side;
                    b.py = along_x ? side : value;
                end
                for (int j = 0; j < 9; j++)
                    random_vector(b.tx[j], b.ty[j], 600);
                for (int i = 0; i < 8; i++) begin
                    int j = pick(0, 8);
                    int sign = chance(50) ? 1 : -1;
                    int ox = pick(-2, 2);
                    int oy = pick(-(2 - abs_of(ox)), 2 - abs_of(ox));
                    if (chance(20)) begin
                        ox = pick(-3, 3);
                        oy = pick(-3, 3);
                    end
                    // Pull the difference two steps back toward zero, where it is closest to 254
                    if (kind == K_PERIOD_EDGE && chance(50)) begin
                        int toward = (sign * (along_x ? b.px : b.py)) > 0 ? -2 : 2;
                        ox = along_x ? toward : 0;
                        oy = along_x ? 0 : toward;
                    end
                    b.cx[i] = clip_x(b.tx[j] + sign * b.px + ox);
                    b.cy[i] = clip_y(b.ty[j] + sign * b.py + oy);
                end
            end
            K_UPDATE: begin
                int sub = $urandom_range(4);
                random_period(b);
                b.tv[4] = sub != 0;
                random_vector(b.tx[4], b.ty[4], spread);
                if (chance(30))
                    b.tconf[4] = pick(960, 1023);
                else if (chance(30))
                    b.tconf[4] = pick(150, 190);
                if (chance(30))
                    b.flips = chance(50) ? 15 : 14;
                if (chance(50))
                    b.hysteresis = 0;
                for (int i = 0; i < 8; i++) begin
                    int ox, oy;
                    case (sub)
                        1: begin
                            // Around plus or minus the period
                            int sign = chance(50) ? 1 : -1;
                            if (b.px == 0 && b.py == 0)
                                b.px = pick(3, 2047);
                            ox = sign * b.px + pick(-2, 2);
                            oy = sign * b.py + pick(-1, 1);
                        end
                        2: begin
                            ox = pick(-4, 4);
                            oy = pick(-(4 - abs_of(ox)), 4 - abs_of(ox));
                        end
                        3: begin
                            ox = pick(-7, 7);
                            oy = pick(-7, 7);
                        end
                        default: begin
                            ox = pick(-300, 300);
                            oy = pick(-300, 300);
                        end
                    endcase
                    b.cx[i] = clip_x(b.tx[4] + ox);
                    b.cy[i] = clip_y(b.ty[4] + oy);
                end
            end
            K_TIES: begin
                int level_a = pick(0, 1023);
                int level_b = chance(50) ? level_a : pick(0, 1023);
                bit reset_tracks = chance(60);
                for (int i = 0; i < 8; i++)
                    b.cost[i] = chance(50) ? level_a : level_b;
                if (reset_tracks) begin
                    for (int j = 0; j < 9; j++)
                        b.tv[j] = 1'b0;
                end else begin
                    int x = b.cx[0];
                    int y = b.cy[0];
                    for (int i = 0; i < 8; i++) begin
                        if (chance(70)) begin
                            b.cx[i] = x;
                            b.cy[i] = y;
                        end
                    end
                end
            end
            K_SATURATE: begin
                for (int j = 0; j < 9; j++) begin
                    b.tv[j] = 1'b1;
                    b.tconf[j] = pick(960, 1023);
                    b.tx[j] = chance(50) ? -2048 : 2047;
                    b.ty[j] = chance(50) ? -1024 : 1023;
                end
                for (int i = 0; i < 8; i++) begin
                    b.cx[i] = -b.tx[0] - 1;
                    b.cy[i] = -b.ty[0] - 1;
                    b.cost[i] = chance(70) ? 1023 : pick(1000, 1023);
                end
                for (int j = 0; j < 9; j++) begin
                    b.tx[j] = b.tx[0];
                    b.ty[j] = b.ty[0];
                end
                b.px = 0;
                b.py = 0;
                b.flips = 15;
                b.hysteresis = 7;
            end
            K_EDGES: begin
                b.tv[4] = chance(30);
                b.row = edge_biased(height);
                b.column = edge_biased(width);
                for (int i = 0; i < 8; i++) begin
                    int row_step = pick(-10, 10);
                    int column_step = pick(-10, 10);
                    int fractions[6] = '{-9, -8, -1, 0, 7, 8};
                    b.cy[i] = clip_y(16 * row_step + fractions[$urandom_range(5)]);
                    b.cx[i] = clip_x(16 * column_step + fractions[$urandom_range(5)]);
                    if (chance(20))
                        b.cx[i] = clip_x(16 * pick(-128, 128) + fractions[$urandom_range(5)]);
                end
                b.tx[4] = b.cx[0];
                b.ty[4] = b.cy[0];
            end
            K_EXTREME: begin
                int xs[6] = '{-2048, -2047, -1, 0, 2046, 2047};
                int ys[6] = '{-1024, -1023, -1, 0, 1022, 1023};
                for (int i = 0; i < 8; i++) begin
                    b.cx[i] = xs[$urandom_range(5)];
                    b.cy[i] = ys[$urandom_range(5)];
                    b.cost[i] = chance(50) ? 0 : 1023;
                end
                for (int j = 0; j < 9; j++) begin
                    b.tx[j] = xs[$urandom_range(5)];
                    b.ty[j] = ys[$urandom_range(5)];
                end
                b.px = xs[$urandom_range(5)];
                b.py = ys[$urandom_range(5)];
            end
            K_PERIOD_WRAP: begin
                // A period 1024 away from a candidate-track difference, to catch a narrow alias test
                int ox = pick(-250, 250);
                int oy = pick(-(250 - abs_of(ox)), 250 - abs_of(ox));
                for (int j = 0; j < 9; j++)
                    random_vector(b.tx[j], b.ty[j], 600);
                for (int i = 0; i < 8; i++) begin
                    int j = pick(0, 8);
                    b.cx[i] = clip_x(b.tx[j] + ox + (i == 0 ? 0 : pick(-3, 3)));
                    b.cy[i] = clip_y(b.ty[j] + oy + (i == 0 ? 0 : pick(-3, 3)));
                end
                b.px = ox + (ox >= 0 ? -1024 : 1024) + pick(-2, 2);
                b.py = oy + pick(-1, 1);
                if (chance(30))
                    b.py = oy + (oy >= 0 ? -1024 : 1024);
                if (chance(30))
                    b.px = ox + pick(-1, 1);
                if (chance(50)) begin
                    b.px = -b.px;
                    b.py = -b.py;
                end
                b.px = clip_x(b.px);
                b.py = clip_y(b.py);
            end
            K_NO_PERIOD: begin
                b.px = 0;
                b.py = 0;
                for (int j = 0; j < 9; j++)
                    random_vector(b.tx[j], b.ty[j], 20);
                for (int i = 0; i < 8; i++) begin
                    b.cx[i] = clip_x(b.tx[pick(0, 8)] + pick(-3, 3));
                    b.cy[i] = clip_y(b.ty[pick(0, 8)] + pick(-3, 3));
                end
            end
            default: begin
                if (chance(20))
                    random_period(b);
            end
        endcase

        // Track reset empties every track
        if (kind != K_TIES && chance(3)) begin
            for (int j = 0; j < 9; j++)
                b.tv[j] = 1'b0;
            coverage[C_TRACK_RESET]++;
        end
        return b;
    endfunction

    // Drive one pass of a block into E0
    task automatic drive_block(block_t b, int pass);
        logic [289:0] word = '0;
        logic [251:0] copy = '0;
        for (int i = 0; i < 8; i++) begin
            word[33*i +: 12]    = 12'(b.cx[i]);
            word[33*i+12 +: 11] = 11'(b.cy[i]);
            word[33*i+23 +: 10] = 10'(b.cost[i]);
        end
        word[275:264] = 12'(b.px);
        word[286:276] = 11'(b.py);
        word[287] = b.flags[0];
        word[288] = b.flags[1];
        word[289] = b.flags[2];
        for (int j = 0; j < 9; j++)
            copy[j*28 +: 28] = {b.tv[j], 4'(b.tconf[j] >> 6), 11'(b.ty[j]), 12'(b.tx[j])};
        e0_valid       = 1'b1;
        e0_pass        = pass[0];
        e0_candidates  = word;
        e0_tracks      = {PAIRS{copy}};
        e0_own_track   = pack_record(b.tx[4], b.ty[4], b.previous_x, b.previous_y,
                                     b.tconf[4], b.hysteresis, b.flips);
        e0_own_track[63] = b.tv[4];
        e0_row         = 11'(b.row);
        e0_column      = 8'(b.column);
        e0_row_last    = b.row_last;
        e0_stripe_last = b.stripe_last;
    endtask

    // Scramble the inputs while no block is presented
    task automatic drive_idle();
        e0_valid       = 1'b0;
        e0_pass        = 1'(chance(50));
        for (int k = 0; k < 290; k += 32)
            e0_candidates[k +: 32] = $urandom;
        for (int k = 0; k < LANES * 126; k += 32)
            e0_tracks[k +: 32] = $urandom;
        e0_own_track   = {$urandom, $urandom};
        e0_row         = 11'($urandom);
        e0_column      = 8'($urandom);
        e0_row_last    = 1'(chance(50));
        e0_stripe_last = 1'(chance(50));
    endtask

    // Checker state
    expected_t   pending[$];
    lane_check_t lane_pending[$];
    int          lane_checked = 0;
    int        cycle = 0;
    int        last_valid_cycle[$];
    int        errors = 0;
    int        checked = 0;
    int        blocks_sent = 0;
    int        discarded = 0;

    task automatic fail(string text);
        errors++;
        if (errors <= 20)
            $display("ERROR cycle %0d: %s", cycle, text);
    endtask

    // Compare the outputs of the current cycle
    task automatic check_outputs();
        bit expect_busy = 1'b0;
        foreach (last_valid_cycle[k])
            if (last_valid_cycle[k] >= cycle - LATENCY && last_valid_cycle[k] <= cycle - 1)
                expect_busy = 1'b1;
        if (busy !== expect_busy)
            fail($sformatf("busy %b, expected %b", busy, expect_busy));
        while (last_valid_cycle.size() > 0 && last_valid_cycle[0] < cycle - LATENCY)
            void'(last_valid_cycle.pop_front());

        if (lane_pending.size() > 0 && lane_pending[0].due == cycle) begin
            lane_check_t c = lane_pending.pop_front();
            for (int l = 0; l < LANES; l++) begin
                int i = c.pass * LANES + l;
                lane_checked++;
                if (lane_total[l] !== 16'(c.totals[i]))
                    fail($sformatf("block %0d candidate %0d total %0d, expected %0d",
                                   c.index, i, lane_total[l], c.totals[i]));
            end
        end

        if (landing_valid !== vector_out_valid)
            fail("landing_valid differs from vector_out_valid");

        if (pending.size() > 0 && pending[0].due == cycle) begin
            expected_t e = pending.pop_front();
            checked++;
            if (vector_out_valid !== 1'b1) begin
                fail($sformatf("block %0d missing", e.index));
            end else begin
                if (vector_out_data !== e.vector)
                    fail($sformatf("block %0d vector %h, expected %h", e.index, vector_out_data, e.vector));
                if (landing_record !== e.record)
                    fail($sformatf("block %0d record %h, expected %h", e.index, landing_record, e.record));
                if (landing_drop !== e.drop)
                    fail($sformatf("block %0d drop %b, expected %b (row %0d column %0d)",
                                   e.index, landing_drop, e.drop, e.row, e.column));
                if (!e.drop && (landing_row !== 11'(e.row) || landing_column !== 8'(e.column)))
                    fail($sformatf("block %0d landing (%0d, %0d), expected (%0d, %0d)",
                                   e.index, landing_row, landing_column, e.row, e.column));
                if (landing_source_row !== 11'(e.source_row))
                    fail($sformatf("block %0d source row %0d, expected %0d",
                                   e.index, landing_source_row, e.source_row));
                if (landing_row_last !== e.row_last || landing_stripe_last !== e.stripe_last)
                    fail($sformatf("block %0d last flags", e.index));
                if (frozen_event !== e.frozen)
                    fail($sformatf("block %0d frozen_event %b, expected %b", e.index, frozen_event, e.frozen));
                if (drop_event !== e.drop)
                    fail($sformatf("block %0d drop_event %b, expected %b", e.index, drop_event, e.drop));
            end
        end else begin
            if (vector_out_valid !== 1'b0)
                fail("unexpected vector");
            if (frozen_event !== 1'b0 || drop_event !== 1'b0)
                fail("event without a block");
        end
    endtask

    // One cycle: check, then drive the next inputs at the falling edge
    task automatic next_cycle();
        @(negedge clk);
        cycle++;
        check_outputs();
    endtask

    task automatic send(block_t b);
        expected_t   e = reference(b, width, height);
        lane_check_t c;
        c.index = blocks_sent;
        for (int i = 0; i < 8; i++)
            c.totals[i] = e.totals[i];
        for (int pass = 0; pass < PASSES; pass++) begin
            next_cycle();
            drive_block(b, pass);
            last_valid_cycle.push_back(cycle);
            c.pass = pass;
            c.due = cycle + 4;
            lane_pending.push_back(c);
        end
        e.due = cycle + LATENCY;
        e.index = blocks_sent++;
        pending.push_back(e);
    endtask

    task automatic idle(int cycles);
        for (int k = 0; k < cycles; k++) begin
            next_cycle();
            drive_idle();
        end
    endtask

    task automatic drain();
        while (pending.size() > 0 || busy)
            idle(1);
        idle(1);
    endtask

    // Change the configuration between stripes only
    task automatic new_configuration(int round);
        int widths[6] = '{256, 128, 1, 2, 17, 255};
        int heights[8] = '{1080, 1, 2, 9, 17, 2048, 100, 8};
        drain();
        width  = chance(50) ? widths[$urandom_range(5)] : pick(1, 256);
        height = chance(60) ? heights[$urandom_range(7)] : pick(1, 2048);
        // The first change is to the last stripe of an 8K field
        if (round == 0) begin
            width  = 128;
            height = 1080;
        end
        width_minus_one  = 8'(width - 1);
        height_minus_one = 11'(height - 1);
        idle(2);
    endtask

    task automatic run_kind(kind_t kind, int count, int gap_percent);
        for (int n = 0; n < count; n++) begin
            send(new_block(kind));
            if (chance(gap_percent))
                idle(pick(1, 3));
        end
    endtask

    // A reset in mid-traffic discards every block in flight
    task automatic reset_in_flight();
        for (int n = 0; n < 5; n++)
            send(new_block(K_RANDOM));
        next_cycle();
        drive_idle();
        reset = 1'b1;
        // Outputs due in this cycle were checked; later ones never appear
        discarded += pending.size();
        pending.delete();
        lane_pending.delete();
        last_valid_cycle.delete();
        for (int k = 0; k < 3; k++) begin
            next_cycle();
            drive_idle();
        end
        reset = 1'b0;
        idle(LATENCY + 2);
    endtask

    int blocks = 20000;
    int seed = 1;

    initial begin
        void'($value$plusargs("blocks=%d", blocks));
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        $display("evaluation bench: LANES = %0d, seed %0d, %0d random blocks", LANES, seed, blocks);

        // Hold reset for three cycles with the inputs moving
        idle(3);
        reset = 1'b0;
        idle(2);

        // Directed scenarios first, each at the default and a random configuration
        for (int round = 0; round < 3; round++) begin
            for (int k = K_NEAR; k < K_COUNT; k++) begin
                $display("scenario %0d of %0d, W = %0d, H = %0d", k, K_COUNT - 1, width, height);
                run_kind(kind_t'(k), 400, 20);
            end
            new_configuration(round);
        end

        $display("reset in flight");
        reset_in_flight();

        // Random mix, back to back and with gaps
        for (int n = 0; n < blocks; n++) begin
            if (n % 2000 == 1999) begin
                new_configuration(-1);
                $display("random blocks: %0d sent, W = %0d, H = %0d", n + 1, width, height);
            end
            send(new_block(kind_t'($urandom_range(K_COUNT - 1))));
            if (chance(10))
                idle(pick(1, 10));
        end
        drain();

        $display("checked %0d blocks and %0d lane totals, %0d errors", checked, lane_checked, errors);
        foreach (coverage[k]) begin
            $display("coverage %-24s %0d", cover_names[k], coverage[k]);
            if (coverage[k] == 0) begin
                $display("ERROR coverage hole: %s", cover_names[k]);
                errors++;
            end
        end
        if (checked + discarded != blocks_sent || discarded == 0)
            fail($sformatf("%0d blocks checked of %0d sent", checked, blocks_sent));
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL");
        $finish;
    end

endmodule
