// Top-level smoke test
module tb_top;

    timeunit 1ps;
    timeprecision 1ps;

    parameter int LANES = 8;
    localparam int PAIRS = LANES / 2;
    localparam int TIMEOUT_CYCLES = 40000;
    localparam int STRIPES = 2;

    // Stripe sizes: the first from the CONFIG write after the reset reload,
    // the second written while the first runs, so it stays pending
    localparam int WIDTH  [STRIPES] = '{16, 8};
    localparam int HEIGHT [STRIPES] = '{4, 3};

    // Clocks
    logic clk = 1'b0;
    logic pclk = 1'b0;
    always begin
        #333 clk = 1'b1;
        #334 clk = 1'b0;
    end
    always #2500 pclk = ~pclk;

    // Ports
    logic         rst_n;
    logic         presetn;
    logic         candidate_valid;
    logic         candidate_ready;
    logic [289:0] candidate_data;
    logic         track_read_valid;
    logic         track_read_ready;
    logic [63:0]  track_read_data;
    logic         track_write_valid;
    logic         track_write_ready;
    logic [63:0]  track_write_data;
    logic         vector_valid;
    logic         vector_ready;
    logic [31:0]  vector_data;
    logic         apb_psel;
    logic         apb_penable;
    logic         apb_pwrite;
    logic [11:0]  apb_paddr;
    logic [31:0]  apb_pwdata;
    logic [31:0]  apb_prdata;
    logic         apb_pready;
    logic         apb_pslverr;
    logic         scan_en;
    logic         test_mode;
    logic [15:0]  scan_in;
    logic [15:0]  scan_out;

    vct #(.LANES(LANES)) dut (.*);

    // Stimulus
    logic [289:0] candidates [STRIPES][$];
    logic [63:0]  records    [STRIPES][$];
    int           errors = 0;
    int           seed = 1;
    int           withhold = 0;
    int           gap_percent = 20;
    longint       cycle = 0;

    function automatic logic [289:0] make_candidate(int row, int column);
        logic [289:0] word;
        for (int i = 0; i < 8; i++) begin
            word[33*i +: 12]      = 12'($urandom_range(0, 40)) - 12'd20;
            word[33*i + 12 +: 11] = 11'($urandom_range(0, 40)) - 11'd20;
            word[33*i + 23 +: 10] = 10'($urandom_range(0, 1023));
        end
        word[275:264] = ($urandom_range(0, 3) == 0) ? 12'd32 : 12'd0;
        word[286:276] = 11'd0;
        word[287]     = (row == 0) && (column == 0);
        word[288]     = (column == 0);
        word[289]     = ($urandom_range(0, 15) == 0);
        return word;
    endfunction

    function automatic logic [63:0] make_record();
        logic [63:0] record;
        record        = {$urandom, $urandom};
        record[63]    = ($urandom_range(0, 3) != 0);
        record[51:40] = 12'($urandom_range(0, 64)) - 12'd32;
        record[62:52] = 11'($urandom_range(0, 64)) - 11'd32;
        return record;
    endfunction

    // Count cycles and check the stream ports while the core is closed. The
    // checks start once the synchronized reset has reached the core, since
    // the flops hold their start state until then.
    bit reset_reached = 0;
    bit reset_last_cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        reset_last_cycle <= dut.reset;
        if (dut.reset)
            reset_reached <= 1'b1;
        if (reset_reached && !dut.u_status_registers.config_loaded && (candidate_ready || track_read_ready)) begin
            $display("ERROR cycle %0d: stream port ready before the configuration reload", cycle);
            errors++;
        end
        if (reset_last_cycle && $isunknown({candidate_ready, track_read_ready, track_write_valid, vector_valid})) begin
            $display("ERROR cycle %0d: stream control output unknown after reset", cycle);
            errors++;
        end
        if (reset_last_cycle && (track_write_valid || vector_valid)) begin
            $display("ERROR cycle %0d: stream port offers data during reset", cycle);
            errors++;
        end
    end

    // A read-band bank is never read and written in one cycle
    always @(posedge clk) begin
        if (reset_reached && !dut.reset) begin
            if ((dut.u_read_band.bank[0].read && dut.u_read_band.bank[0].write)
                || (dut.u_read_band.bank[1].read && dut.u_read_band.bank[1].write)
                || (dut.u_read_band.bank[2].read && dut.u_read_band.bank[2].write)
                || (dut.u_read_band.bank[3].read && dut.u_read_band.bank[3].write)) begin
                $display("ERROR cycle %0d: read band bank read and written together", cycle);
                errors++;
            end
        end
    end

    // Stage counters, to name the unit that loses blocks
    int issued = 0;
    int evaluated = 0;
    int landed = 0;
    int taken = 0;
    int vectors = 0;
    int drained = 0;
    int window_checked = 0;
    int stripe_of_block = 0;
    int row_of_block = 0;
    int column_of_block = 0;
    int pass_expected = 0;

    always @(posedge clk) begin
        if (reset_reached && !reset_last_cycle) begin
            if (dut.vector_out_valid)
                evaluated++;
            if (dut.landing_valid)
                landed++;
            if (dut.head_take && dut.head_landing_valid)
                taken++;
            if (vector_valid && vector_ready)
                vectors++;
            if (track_write_valid && track_write_ready)
                drained++;
        end
    end

    // Check the block, its candidates and its window as presented to the lanes
    always @(negedge clk) begin
        if (reset_reached && !dut.reset && dut.e0_valid) begin
            automatic int s = stripe_of_block;
            automatic int r = row_of_block;
            automatic int c = column_of_block;
            automatic int index = r * WIDTH[s] + c;
            automatic logic track_reset = candidates[s][index][289];

            if (dut.e0_pass != pass_expected[0] || dut.e0_row != r || dut.e0_column != c) begin
                $display("ERROR cycle %0d: block at E0 is (%0d, %0d) pass %0d, expected (%0d, %0d) pass %0d",
                         cycle, dut.e0_row, dut.e0_column, dut.e0_pass, r, c, pass_expected);
                errors++;
            end
            if (dut.e0_candidates !== candidates[s][index]) begin
                $display("ERROR cycle %0d: candidate word of block (%0d, %0d) differs", cycle, r, c);
                errors++;
            end
            if (dut.e0_own_track !== {records[s][index][63] & ~track_reset, records[s][index][62:0]}) begin
                $display("ERROR cycle %0d: own track of block (%0d, %0d) differs", cycle, r, c);
                errors++;
            end
            for (int p = 0; p < PAIRS; p++) begin
                for (int j = 0; j < 9; j++) begin
                    automatic int          track_row    = r + j / 3 - 1;
                    automatic int          track_column = c + j % 3 - 1;
                    automatic bit          in_stripe    = track_row >= 0 && track_row < HEIGHT[s]
                                                          && track_column >= 0 && track_column < WIDTH[s];
                    automatic logic [63:0] record       = in_stripe ? records[s][track_row * WIDTH[s] + track_column] : 64'd0;
                    automatic logic        valid        = in_stripe && !track_reset && record[63];
                    automatic logic [27:0] seen         = dut.e0_tracks[(p * 9 + j) * 28 +: 28];

                    if (seen[27] !== valid || (valid && seen[26:0] !== {record[16:13], record[62:40]})) begin
                        $display("ERROR cycle %0d: block (%0d, %0d) copy %0d track %0d differs", cycle, r, c, p, j);
                        errors++;
                    end
                end
            end
            window_checked++;

            if (LANES == 4 && pass_expected == 0) begin
                pass_expected = 1;
            end else begin
                pass_expected = 0;
                issued++;
                if (c == WIDTH[s] - 1) begin
                    column_of_block = 0;
                    if (r == HEIGHT[s] - 1) begin
                        row_of_block = 0;
                        stripe_of_block = s + 1;
                    end else begin
                        row_of_block = r + 1;
                    end
                end else begin
                    column_of_block = c + 1;
                end
            end
        end
    end

    // APB master
    task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
        @(posedge pclk);
        #100;
        apb_psel    = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite  = write;
        apb_paddr   = address;
        apb_pwdata  = data;
        @(posedge pclk);
        #100;
        apb_penable = 1'b1;
        do
            @(posedge pclk);
        while (!apb_pready);
        read_data = apb_prdata;
        error     = apb_pslverr;
        #100;
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] ignored;
        logic        error;
        apb_access(1'b1, address, data, ignored, error);
        if (error) begin
            $display("ERROR: APB write to 0x%03h ended with pslverr", address);
            errors++;
        end
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
        logic error;
        apb_access(1'b0, address, 32'd0, data, error);
        if (error) begin
            $display("ERROR: APB read of 0x%03h ended with pslverr", address);
            errors++;
        end
    endtask

    function automatic logic [31:0] config_word(int stripe);
        return {5'd0, 11'(HEIGHT[stripe] - 1), 8'd0, 8'(WIDTH[stripe] - 1)};
    endfunction

    // West and north drivers push whole stripes back to back. Ready comes
    // from a flop, so it is looked at in the middle of the cycle.
    task automatic push_candidates();
        @(posedge clk);
        #50;
        for (int s = 0; s < STRIPES; s++) begin
            for (int i = 0; i < candidates[s].size(); i++) begin
                if (s == 0 && i == candidates[s].size() - 1 && withhold != 0)
                    break;
                while ($urandom_range(0, 99) < gap_percent) begin
                    candidate_valid = 1'b0;
                    @(posedge clk);
                    #50;
                end
                candidate_valid = 1'b1;
                candidate_data  = candidates[s][i];
                do
                    @(negedge clk);
                while (!candidate_ready);
                @(posedge clk);
                #50;
            end
        end
        candidate_valid = 1'b0;
    endtask

    task automatic push_records();
        @(posedge clk);
        #50;
        for (int s = 0; s < STRIPES; s++) begin
            for (int i = 0; i < records[s].size(); i++) begin
                while ($urandom_range(0, 99) < gap_percent) begin
                    track_read_valid = 1'b0;
                    @(posedge clk);
                    #50;
                end
                track_read_valid = 1'b1;
                track_read_data  = records[s][i];
                do
                    @(negedge clk);
                while (!track_read_ready);
                @(posedge clk);
                #50;
            end
        end
        track_read_valid = 1'b0;
    endtask

    always @(posedge clk) begin
        #60;
        vector_ready      <= ($urandom_range(0, 99) >= gap_percent);
        track_write_ready <= ($urandom_range(0, 99) >= gap_percent);
    end

    // Report the first stage that came up short
    task automatic report_stages(int expected);
        $display("stages: issued %0d, evaluated %0d, landed %0d, taken by write band %0d, vectors out %0d, drained %0d (expected %0d each)",
                 issued, evaluated, landed, taken, vectors, drained, expected);
        if (!dut.u_status_registers.config_loaded)
            $display("failing unit: vct_apb_registers or vct_status_registers (no configuration load reached the core)");
        else if (issued < expected)
            $display("failing unit: front end (vct_candidate_input, vct_admission, vct_read_band or vct_window)");
        else if (evaluated < expected || landed < expected)
            $display("failing unit: vct_evaluation");
        else if (taken < expected)
            $display("failing unit: vct_landing_queue or vct_write_band (landings not taken)");
        else if (vectors < expected)
            $display("failing unit: vct_vector_output");
        else if (drained < expected)
            $display("failing unit: vct_write_band (rows not drained)");
        else if (issued > expected || vectors > expected || drained > expected)
            $display("failing unit: extra output beyond the stripe");
    endtask

    initial begin
        logic [31:0] value;
        int          total;

        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("withhold=%d", withhold));
        void'($value$plusargs("gap=%d", gap_percent));
        void'($urandom(seed));
        $display("smoke test: LANES %0d, seed %0d, stripes %0dx%0d and %0dx%0d",
                 LANES, seed, WIDTH[0], HEIGHT[0], WIDTH[1], HEIGHT[1]);

        total = 0;
        for (int s = 0; s < STRIPES; s++) begin
            for (int r = 0; r < HEIGHT[s]; r++) begin
                for (int c = 0; c < WIDTH[s]; c++) begin
                    candidates[s].push_back(make_candidate(r, c));
                    records[s].push_back(make_record());
                end
            end
            total += WIDTH[s] * HEIGHT[s];
        end

        rst_n             = 1'b0;
        presetn           = 1'b0;
        candidate_valid   = 1'b0;
        candidate_data    = '0;
        track_read_valid  = 1'b0;
        track_read_data   = '0;
        apb_psel          = 1'b0;
        apb_penable       = 1'b0;
        apb_pwrite        = 1'b0;
        apb_paddr         = '0;
        apb_pwdata        = '0;
        scan_en           = 1'b0;
        test_mode         = 1'b0;
        scan_in           = '0;

        // Both resets for 40 ns, longer than the 20 ns minimum
        #40000;
        rst_n   = 1'b1;
        presetn = 1'b1;
        $display("smoke test: resets released");

        // Wait for the reset reload, then configure the first stripe
        wait (dut.u_status_registers.config_loaded);
        $display("smoke test: reset reload reached the core at cycle %0d", cycle);
        apb_write(12'h004, config_word(0));
        apb_read(12'h004, value);
        if (value !== config_word(0)) begin
            $display("ERROR: CONFIG reads 0x%08h, expected 0x%08h", value, config_word(0));
            errors++;
        end
        repeat (300) @(posedge clk);
        if (dut.width_minus_one != 8'(WIDTH[0] - 1) || dut.height_minus_one != 11'(HEIGHT[0] - 1)) begin
            $display("ERROR: active configuration is %0d x %0d after the idle CONFIG write",
                     dut.width_minus_one + 1, dut.height_minus_one + 1);
            errors++;
        end
        $display("smoke test: pushing %0d blocks", total);

        fork
            push_candidates();
            push_records();
            begin
                // Configure the second stripe once the first has started
                wait (issued > 0);
                apb_write(12'h004, config_word(1));
                $display("smoke test: second stripe configured at cycle %0d", cycle);
            end
        join_none
        begin
            automatic longint start = cycle;
            while ((vectors < total || drained < total) && cycle - start < TIMEOUT_CYCLES)
                @(posedge clk);
            if (cycle - start >= TIMEOUT_CYCLES) begin
                $display("ERROR: time-out after %0d cycles", TIMEOUT_CYCLES);
                errors++;
            end
        end
        disable fork;
        repeat (200) @(posedge clk);

        if (window_checked != total * (LANES == 4 ? 2 : 1) || vectors != total || drained != total) begin
            $display("ERROR: counts differ from %0d blocks", total);
            errors++;
        end
        report_stages(total);

        // Status after the stripes
        apb_read(12'h008, value);
        $display("smoke test: STATUS 0x%08h", value);
        if (value[0]) begin
            $display("ERROR: SYNC_ERROR set on a stream with correct flags");
            errors++;
        end
        apb_read(12'h010, value);
        $display("smoke test: BLOCK_COUNT %0d", value);
        if (value != total) begin
            $display("ERROR: BLOCK_COUNT %0d, expected %0d", value, total);
            errors++;
        end
        apb_read(12'h00C, value);
        $display("smoke test: DROP_COUNT %0d", value);
        $display("FIGURE smoke_cycles %0d", cycle);

        if (errors == 0)
            $display("PASS: %0d blocks, %0d vectors, %0d drained records", total, vectors, drained);
        else
            $display("FAIL: %0d errors", errors);
        $finish;
    end

endmodule
