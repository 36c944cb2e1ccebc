// Register and clock-crossing unit testbench
`timescale 1ps/1ps
module tb_apb_cdc;

    localparam int CLK_HIGH     = 333;
    localparam int CLK_LOW      = 334;
    localparam int PCLK_HALF    = 2500;
    localparam int RESET_LENGTH = 20000;

    localparam logic [11:0] ADDRESS_ID          = 12'h000;
    localparam logic [11:0] ADDRESS_CONFIG      = 12'h004;
    localparam logic [11:0] ADDRESS_STATUS      = 12'h008;
    localparam logic [11:0] ADDRESS_DROP_COUNT  = 12'h00C;
    localparam logic [11:0] ADDRESS_BLOCK_COUNT = 12'h010;

    localparam logic [31:0] ID_VALUE     = 32'h5643_5401;
    localparam logic [31:0] CONFIG_RESET = 32'h0437_00FF;
    localparam logic [31:0] CONFIG_MASK  = 32'h07FF_00FF;

    localparam int RESET_CORE = 0;
    localparam int RESET_APB  = 1;
    localparam int RESET_BOTH = 2;

    // Core access from an idle channel, queued behind one CONFIG load, and behind two at most
    localparam int CORE_WAIT_STATES        = 5;
    localparam int CORE_WAIT_STATES_QUEUED = 10;
    localparam int CORE_WAIT_STATES_MOST   = 15;

    // Window in which pclk can still see a core reset that has ended
    localparam int CORE_RESET_LAG = 15000;

    // Addresses outside the register map
    logic [11:0] unlisted_addresses [0:8] = '{12'h001, 12'h002, 12'h003, 12'h007, 12'h014,
                                              12'h018, 12'h100, 12'h80C, 12'hFFC};

    // Bench state
    integer errors = 0;
    integer seed = 1;
    integer sweep_step = 250;
    integer crossing_slack = 0;
    reg     checks_on = 1'b0;
    reg [31:0] main_random_state;
    reg [31:0] event_random_state;

    // Ports of the harness
    reg         clk = 1'b0;
    reg         pclk = 1'b0;
    reg         rst_n = 1'b0;
    reg         presetn = 1'b0;
    reg         test_mode = 1'b0;
    reg         scan_en = 1'b0;
    reg         psel = 1'b0;
    reg         penable = 1'b0;
    reg         pwrite = 1'b0;
    reg  [11:0] paddr = 12'd0;
    reg  [31:0] pwdata = 32'd0;
    wire [31:0] apb_prdata;
    wire        apb_pready;
    wire        apb_pslverr;
    reg         sync_error_event = 1'b0;
    reg         drop_event = 1'b0;
    reg         vector_sent_event = 1'b0;
    reg         frozen_event = 1'b0;

    wire        core_reset;
    wire        apb_reset;
    wire        request_toggle;
    wire [1:0]  request_kind;
    wire [31:0] request_data;
    wire        acknowledge_toggle;
    wire [31:0] acknowledge_data;
    wire        pending_config_valid;
    wire [7:0]  pending_width_minus_one;
    wire [10:0] pending_height_minus_one;
    wire        config_loaded;

    vct_reset_synchronizer u_core_reset_synchronizer (
        .clk        (clk),
        .reset_n_in (rst_n),
        .test_mode  (test_mode),
        .reset_out  (core_reset)
    );

    vct_reset_synchronizer u_apb_reset_synchronizer (
        .clk        (pclk),
        .reset_n_in (presetn),
        .test_mode  (test_mode),
        .reset_out  (apb_reset)
    );

    vct_apb_registers u_apb_registers (
        .pclk               (pclk),
        .apb_reset          (apb_reset),
        .scan_en            (scan_en),
        .core_reset_async   (core_reset),
        .apb_psel           (psel),
        .apb_penable        (penable),
        .apb_pwrite         (pwrite),
        .apb_paddr          (paddr),
        .apb_pwdata         (pwdata),
        .apb_prdata         (apb_prdata),
        .apb_pready         (apb_pready),
        .apb_pslverr        (apb_pslverr),
        .request_toggle     (request_toggle),
        .request_kind       (request_kind),
        .request_data       (request_data),
        .acknowledge_toggle (acknowledge_toggle),
        .acknowledge_data   (acknowledge_data)
    );

    vct_status_registers u_status_registers (
        .clk                      (clk),
        .core_reset               (core_reset),
        .apb_reset_async          (apb_reset),
        .request_toggle           (request_toggle),
        .request_kind             (request_kind),
        .request_data             (request_data),
        .acknowledge_toggle       (acknowledge_toggle),
        .acknowledge_data         (acknowledge_data),
        .sync_error_event         (sync_error_event),
        .drop_event               (drop_event),
        .vector_sent_event        (vector_sent_event),
        .frozen_event             (frozen_event),
        .pending_config_valid     (pending_config_valid),
        .pending_width_minus_one  (pending_width_minus_one),
        .pending_height_minus_one (pending_height_minus_one),
        .config_loaded            (config_loaded)
    );

    // Report a failed check
    task automatic fail(input string message);
        errors = errors + 1;
        $display("ERROR at %0t ps: %s", $time, message);
    endtask

    // Draw from xorshift generators, so both simulators see one stimulus
    function automatic logic [31:0] next_main();
        main_random_state = main_random_state ^ (main_random_state << 13);
        main_random_state = main_random_state ^ (main_random_state >> 17);
        main_random_state = main_random_state ^ (main_random_state << 5);
        return main_random_state;
    endfunction

    function automatic int below(input int limit);
        return int'(next_main() % limit);
    endfunction

    function automatic logic [31:0] next_event();
        event_random_state = event_random_state ^ (event_random_state << 13);
        event_random_state = event_random_state ^ (event_random_state >> 17);
        event_random_state = event_random_state ^ (event_random_state << 5);
        return event_random_state;
    endfunction

    function automatic logic core_address(input logic [11:0] address);
        return address == ADDRESS_STATUS || address == ADDRESS_DROP_COUNT || address == ADDRESS_BLOCK_COUNT;
    endfunction

    // Clocks with a random phase between them
    integer clk_offset;
    integer pclk_offset;

    task automatic run_clocks();
        fork
            begin
                #(clk_offset);
                forever begin
                    clk = 1'b1;
                    #(CLK_HIGH);
                    clk = 1'b0;
                    #(CLK_LOW);
                end
            end
            begin
                #(pclk_offset);
                forever begin
                    pclk = 1'b1;
                    #(PCLK_HALF);
                    pclk = 1'b0;
                    #(PCLK_HALF);
                end
            end
        join_none
    endtask

    // Core events
    reg        events_enable = 1'b0;
    reg        race_enable = 1'b0;
    reg [1:0]  race_bits = 2'd0;
    reg        inject_drop = 1'b0;
    reg        inject_sync_error = 1'b0;
    integer    inject_vectors = 0;
    integer    inject_drops = 0;
    integer    race_hits = 0;

    always @(negedge clk) begin
        logic [31:0] draw;
        logic        race_now;
        draw = next_event();
        race_now = race_enable && u_status_registers.status_write_strobe === 1'b1;
        if (race_now)
            race_hits = race_hits + 1;
        drop_event = (events_enable && draw[2:0] == 3'd0) || inject_drop || inject_drops > 0
                     || (race_now && race_bits[1]);
        sync_error_event = (events_enable && draw[9:4] == 6'd0) || inject_sync_error
                           || (race_now && race_bits[0]);
        vector_sent_event = (events_enable && draw[12]) || inject_vectors > 0;
        frozen_event = events_enable && draw[20:18] == 3'd0;
        inject_drop = 1'b0;
        inject_sync_error = 1'b0;
        if (inject_vectors > 0)
            inject_vectors = inject_vectors - 1;
        if (inject_drops > 0)
            inject_drops = inject_drops - 1;
    end

    // Reference model of the core registers
    reg [1:0]  model_status;
    reg [15:0] model_drop_count;
    reg [31:0] model_block_count;
    reg [31:0] snapshot;
    integer    snapshot_count = 0;
    integer    strobe_count = 0;
    reg        read_outstanding = 1'b0;
    reg        clear_outstanding = 1'b0;
    reg [11:0] outstanding_address = 12'd0;
    reg [1:0]  clear_mask = 2'd0;
    time       outstanding_until = 0;
    time       last_core_reset_time = 0;

    always @(posedge clk) begin
        logic [1:0] clear;
        clear = 2'd0;
        if (core_reset === 1'b1)
            last_core_reset_time = $time;
        if (checks_on && u_status_registers.read_request === 1'b1) begin
            snapshot_count = snapshot_count + 1;
            if (!(read_outstanding || $time <= outstanding_until))
                fail("core read without an outstanding APB access");
            else if (u_status_registers.request_address !== outstanding_address)
                fail($sformatf("core read of 0x%03h, APB access to 0x%03h",
                               u_status_registers.request_address, outstanding_address));
            case (outstanding_address)
                ADDRESS_STATUS:      snapshot = {30'd0, model_status};
                ADDRESS_DROP_COUNT:  snapshot = {16'd0, model_drop_count};
                ADDRESS_BLOCK_COUNT: snapshot = model_block_count;
                default:             snapshot = 32'hDEAD_BEEF;
            endcase
        end
        if (checks_on && u_status_registers.status_write_strobe === 1'b1) begin
            strobe_count = strobe_count + 1;
            if (!(clear_outstanding || $time <= outstanding_until))
                fail("STATUS clear without an outstanding APB write");
            else if (u_status_registers.request_data_held[1:0] !== clear_mask)
                fail("STATUS clear with the wrong mask");
            clear = clear_mask;
        end
        if (core_reset === 1'b1) begin
            model_status = 2'd0;
            model_drop_count = 16'd0;
            model_block_count = 32'd0;
        end else begin
            model_status = (model_status & ~clear) | {drop_event, sync_error_event};
            if (drop_event && model_drop_count != 16'hFFFF)
                model_drop_count = model_drop_count + 16'd1;
            if (vector_sent_event)
                model_block_count = model_block_count + 32'd1;
        end
    end

    // CONFIG loads seen by the core
    integer    config_load_count = 0;
    reg [31:0] last_config_load = 32'd0;
    reg [31:0] expected_config = CONFIG_RESET;

    always @(posedge clk) begin
        if (pending_config_valid === 1'b1) begin
            config_load_count = config_load_count + 1;
            last_config_load = {5'd0, pending_height_minus_one, 8'd0, pending_width_minus_one};
        end
    end

    always @(posedge pclk) begin
        if (apb_reset === 1'b1)
            expected_config = CONFIG_RESET;
    end

    // config_loaded falls only with the core reset
    reg config_loaded_previous = 1'b0;
    reg core_reset_previous = 1'b0;

    always @(posedge clk) begin
        if (checks_on && config_loaded_previous === 1'b1 && config_loaded !== 1'b1
            && core_reset_previous !== 1'b1)
            fail("config_loaded fell without a core reset");
        config_loaded_previous = config_loaded;
        core_reset_previous = core_reset;
    end

    // Reset synchronizers: three edges each way, bypass in test mode
    reg [3:0] core_reset_expected = 4'd0;
    reg [3:0] apb_reset_expected = 4'd0;
    integer   clk_edges = 0;
    integer   pclk_edges = 0;

    always @(posedge clk) begin
        core_reset_expected = {core_reset_expected[2:0], ~rst_n};
        clk_edges = clk_edges + 1;
    end

    reg apb_reset_previous = 1'b0;

    reg core_reset_seen_previous = 1'b0;

    always @(posedge pclk) begin
        apb_reset_previous = apb_reset;
        core_reset_seen_previous = u_apb_registers.core_reset_seen;
        apb_reset_expected = {apb_reset_expected[2:0], ~presetn};
        pclk_edges = pclk_edges + 1;
    end

    always @(negedge clk) begin
        if (clk_edges > 4 && !test_mode && core_reset !== core_reset_expected[2]
            && !(crossing_slack > 0 && core_reset === core_reset_expected[3]))
            fail("core reset synchronizer output differs from rst_n three edges earlier");
        if (test_mode && core_reset !== ~rst_n)
            fail("core reset synchronizer not bypassed in test mode");
    end

    // Held data of the handshake: request data settles a pclk cycle ahead of its toggle and stays
    // until the acknowledge, acknowledge data moves with its toggle and stays until the next request
    reg        request_toggle_sampled = 1'b0;
    reg [33:0] request_held_sampled = 34'd0;
    reg [1:0]  channel_state_sampled = 2'd0;
    reg        acknowledge_toggle_sampled = 1'b0;
    reg [31:0] acknowledge_data_sampled = 32'd0;
    reg        acknowledge_frozen = 1'b0;
    reg        request_toggle_at_clk = 1'b0;

    always @(posedge pclk) begin
        if (checks_on && {request_kind, request_data} !== request_held_sampled) begin
            if (request_toggle !== request_toggle_sampled)
                fail("request data changed with its toggle");
            if (channel_state_sampled == 2'd1 || channel_state_sampled == 2'd2)
                fail("request data changed before the acknowledge");
        end
        request_toggle_sampled = request_toggle;
        request_held_sampled = {request_kind, request_data};
        channel_state_sampled = u_apb_registers.channel_state;
    end

    always @(posedge clk) begin
        if (checks_on && acknowledge_frozen && acknowledge_toggle === acknowledge_toggle_sampled
            && acknowledge_data !== acknowledge_data_sampled)
            fail("acknowledge data changed after its toggle");
        if (acknowledge_toggle !== acknowledge_toggle_sampled && core_reset !== 1'b1)
            acknowledge_frozen = 1'b1;
        if (request_toggle !== request_toggle_at_clk || core_reset === 1'b1)
            acknowledge_frozen = 1'b0;
        acknowledge_toggle_sampled = acknowledge_toggle;
        acknowledge_data_sampled = acknowledge_data;
        request_toggle_at_clk = request_toggle;
    end

    // Count the races that the handshake must survive
    integer race_false_acknowledge = 0;
    integer race_stale_request = 0;

    always @(posedge pclk) begin
        if (u_apb_registers.channel_state == 2'd3 && u_apb_registers.access_in_flight === 1'b1
            && (read_outstanding || clear_outstanding) && snapshot_count == 0 && strobe_count == 0)
            race_false_acknowledge = race_false_acknowledge + 1;
    end

    always @(negedge u_status_registers.handshake_reset) begin
        if (request_toggle === 1'b1 && u_apb_registers.handshake_reset === 1'b1)
            race_stale_request = race_stale_request + 1;
    end

    // APB protocol at the slave
    integer presetn_quiet = 0;

    always @(negedge pclk) begin
        if (!presetn)
            presetn_quiet = 0;
        else
            presetn_quiet = presetn_quiet + 1;
        if (pclk_edges > 4 && !test_mode && apb_reset !== apb_reset_expected[2]
            && !(crossing_slack > 0 && apb_reset === apb_reset_expected[3]))
            fail("APB reset synchronizer output differs from presetn three edges earlier");
        if (checks_on) begin
            if (apb_reset_previous === 1'b1 && apb_pready !== 1'b0)
                fail("apb_pready not 0 after an edge in the APB reset");
            if (apb_pslverr === 1'b1 && apb_pready !== 1'b1)
                fail("apb_pslverr without apb_pready");
            if (presetn_quiet > 4 && apb_pready === 1'b1 && !(psel && penable))
                fail("apb_pready outside an access phase");
        end
    end

    // APB master
    reg [31:0] last_read_data;
    reg        last_error;
    reg        last_aborted;
    integer    last_wait_states;
    reg        last_start_in_reset;
    reg        last_start_refused;
    time       transfer_start_time;

    task automatic apb_transfer(input logic [11:0] address, input logic write,
                                input logic [31:0] data, input int lead_cycles);
        repeat (lead_cycles + 1) @(negedge pclk);
        while (presetn !== 1'b1)
            @(negedge pclk);
        snapshot_count = 0;
        strobe_count = 0;
        clear_outstanding = core_address(address) && write && address == ADDRESS_STATUS;
        read_outstanding = core_address(address) && !clear_outstanding;
        outstanding_address = address;
        clear_mask = data[1:0];
        transfer_start_time = $time;
        last_start_in_reset = apb_reset;
        last_aborted = 1'b0;
        last_error = 1'b0;
        last_wait_states = 0;
        last_read_data = 32'd0;
        psel = 1'b1;
        penable = 1'b0;
        pwrite = write;
        paddr = address;
        pwdata = data;
        @(negedge pclk);
        // The slave saw the start at the edge just passed if it was out of reset
        last_start_refused = apb_reset_previous !== 1'b1 && core_reset_seen_previous === 1'b1;
        penable = 1'b1;
        while (1) begin
            if (presetn !== 1'b1) begin
                last_aborted = 1'b1;
                break;
            end
            if (apb_pready === 1'b1) begin
                last_read_data = apb_prdata;
                last_error = apb_pslverr;
                break;
            end
            last_wait_states = last_wait_states + 1;
            if (last_wait_states > 200) begin
                fail($sformatf("APB access to 0x%03h never completed", address));
                last_aborted = 1'b1;
                break;
            end
            @(negedge pclk);
        end
        if (last_aborted) begin
            psel = 1'b0;
            penable = 1'b0;
            outstanding_until = $time + 10000;
        end else begin
            // Leave the access phase just after the completing edge
            @(posedge pclk);
            #1;
            psel = 1'b0;
            penable = 1'b0;
            outstanding_until = $time;
            if (write && address == ADDRESS_CONFIG && !last_error)
                expected_config = data & CONFIG_MASK;
        end
        read_outstanding = 1'b0;
        clear_outstanding = 1'b0;
    endtask

    task automatic apb_idle();
        @(negedge pclk);
        psel = 1'b0;
        penable = 1'b0;
    endtask

    // Judge the last transfer against the specification
    integer count_ok = 0;
    integer count_error = 0;
    integer count_aborted = 0;

    task automatic check_transfer(input logic [11:0] address, input logic write,
                                  input logic [31:0] data, input logic abort_allowed,
                                  input int expected_wait_states);
        string name;
        logic  core;
        name = $sformatf("%s 0x%03h", write ? "write" : "read", address);
        core = core_address(address);
        if (last_aborted)
            count_aborted = count_aborted + 1;
        else if (last_error)
            count_error = count_error + 1;
        else
            count_ok = count_ok + 1;
        if (last_aborted) begin
            if (!abort_allowed)
                fail({name, " ended without presetn"});
        end else if (last_error) begin
            if (!core)
                fail({name, " got apb_pslverr at an APB-domain address"});
            else if (last_core_reset_time + time'(CORE_RESET_LAG) < transfer_start_time)
                fail({name, " got apb_pslverr with no core reset near it"});
            if (last_read_data !== 32'd0)
                fail({name, " returned data with apb_pslverr"});
            if (last_start_refused && last_wait_states != 0)
                fail($sformatf("%s started with the core in reset and took %0d wait states", name,
                               last_wait_states));
            if (!last_start_refused && last_wait_states == 0)
                fail({name, " got apb_pslverr before the core reset was seen"});
            if (snapshot_count > 1 || strobe_count > 1)
                fail({name, " reached the core more than once"});
        end else begin
            if (last_start_refused && core)
                fail({name, " started with the core in reset and got no apb_pslverr"});
            if (!core && !last_start_in_reset && last_wait_states != 0)
                fail($sformatf("%s took %0d wait states", name, last_wait_states));
            if (core && expected_wait_states >= 0 && (last_wait_states < expected_wait_states
                || last_wait_states > expected_wait_states + crossing_slack))
                fail($sformatf("%s took %0d wait states, expected %0d", name, last_wait_states,
                               expected_wait_states));
            if (core && !last_start_in_reset && last_wait_states > CORE_WAIT_STATES_MOST + crossing_slack)
                fail($sformatf("%s took %0d wait states from %0t ps", name, last_wait_states,
                               transfer_start_time));
            if (!write) begin
                case (address)
                    ADDRESS_ID: begin
                        if (last_read_data !== ID_VALUE)
                            fail($sformatf("ID read 0x%08h", last_read_data));
                    end
                    ADDRESS_CONFIG: begin
                        if (last_read_data !== expected_config)
                            fail($sformatf("CONFIG read 0x%08h, expected 0x%08h", last_read_data,
                                           expected_config));
                    end
                    ADDRESS_STATUS, ADDRESS_DROP_COUNT, ADDRESS_BLOCK_COUNT: begin
                        if (snapshot_count != 1)
                            fail($sformatf("%s reached the core %0d times", name, snapshot_count));
                        else if (last_read_data !== snapshot)
                            fail($sformatf("%s returned 0x%08h, the core held 0x%08h", name,
                                           last_read_data, snapshot));
                    end
                    default: begin
                        if (last_read_data !== 32'd0)
                            fail($sformatf("%s returned 0x%08h", name, last_read_data));
                    end
                endcase
            end else if (address == ADDRESS_STATUS) begin
                if (strobe_count != 1)
                    fail($sformatf("%s cleared %0d times", name, strobe_count));
            end else if (core) begin
                if (snapshot_count != 1 || strobe_count != 0)
                    fail({name, " to a read-only core register was not sent as a read"});
            end
        end
    endtask

    task automatic access(input logic [11:0] address, input logic write, input logic [31:0] data,
                          input int expected_wait_states);
        apb_transfer(address, write, data, 0);
        check_transfer(address, write, data, 1'b0, expected_wait_states);
    endtask

    task automatic read_expect(input logic [11:0] address, input logic [31:0] value);
        apb_transfer(address, 1'b0, 32'd0, 0);
        check_transfer(address, 1'b0, 32'd0, 1'b0, -1);
        if (!last_aborted && !last_error && last_read_data !== value)
            fail($sformatf("read 0x%03h gave 0x%08h, expected 0x%08h", address, last_read_data, value));
        if (last_error)
            fail($sformatf("read 0x%03h got apb_pslverr", address));
    endtask

    // Wait until the handshake and the channel are idle
    task automatic wait_idle();
        integer cycles;
        cycles = 0;
        while (!(u_apb_registers.channel_state == 2'd0 && u_apb_registers.config_pending == 1'b0
                 && u_apb_registers.access_pending == 1'b0 && request_toggle == acknowledge_toggle
                 && u_status_registers.request_seen == request_toggle && core_reset == 1'b0
                 && apb_reset == 1'b0)) begin
            @(posedge pclk);
            cycles = cycles + 1;
            if (cycles > 400) begin
                fail("handshake never returned to idle");
                break;
            end
        end
        repeat (2) @(posedge pclk);
    endtask

    // Drive a reset of the given kind at the minimum length
    task automatic pulse_reset(input int kind, input int length);
        if (kind != RESET_APB)
            rst_n = 1'b0;
        if (kind != RESET_CORE)
            presetn = 1'b0;
        #(length);
        rst_n = 1'b1;
        presetn = 1'b1;
    endtask

    function automatic string reset_name(input int kind);
        return kind == RESET_CORE ? "rst_n" : (kind == RESET_APB ? "presetn" : "both");
    endfunction

    // Check the state after a reset: one CONFIG load, idle handshake, registers
    task automatic check_after_reset(input int kind, input string label, input logic status_set,
                                     input logic config_reset, input int most_loads);
        wait_idle();
        repeat (40) @(posedge clk);
        if (config_load_count < 1 || config_load_count > most_loads)
            fail($sformatf("%s: %0d CONFIG loads after the reset, expected 1 to %0d", label,
                           config_load_count, most_loads));
        if (last_config_load !== expected_config)
            fail($sformatf("%s: core holds CONFIG 0x%08h, APB side 0x%08h", label, last_config_load,
                           expected_config));
        if (config_loaded !== 1'b1)
            fail($sformatf("%s: config_loaded is not set", label));
        if (config_reset && expected_config !== CONFIG_RESET)
            fail($sformatf("%s: CONFIG not returned to its reset value", label));
        read_expect(ADDRESS_CONFIG, expected_config);
        read_expect(ADDRESS_STATUS, {30'd0, model_status});
        if (status_set && model_status !== 2'b11)
            fail($sformatf("%s: STATUS bits set after the core reset were lost", label));
        read_expect(ADDRESS_DROP_COUNT, {16'd0, model_drop_count});
        read_expect(ADDRESS_BLOCK_COUNT, model_block_count);
        apb_idle();
    endtask

    // Set both STATUS bits and some counts
    task automatic prepare_core();
        @(negedge clk);
        inject_drop = 1'b1;
        inject_sync_error = 1'b1;
        inject_vectors = 1 + below(5);
        repeat (12) @(posedge clk);
    endtask

    // Leave the toggles at either value before the next transfer
    task automatic random_toggle_phase();
        if (below(2) == 1) begin
            read_expect(ADDRESS_BLOCK_COUNT, model_block_count);
            apb_idle();
        end
    endtask

    // One reset started at an offset from a transfer's setup phase
    integer scenario_count = 0;
    reg     released = 1'b0;

    task automatic reset_scenario(input int kind, input int access_kind, input int offset);
        logic [11:0] address;
        logic        write;
        logic [31:0] data;
        string       label;
        int          first_kind;
        time         main_start_time;
        time         reset_start_time;
        logic        main_completed;
        logic        late;
        case (access_kind)
            0: begin address = ADDRESS_STATUS;      write = 1'b0; data = 32'd0; end
            1: begin address = ADDRESS_STATUS;      write = 1'b1; data = 32'd3; end
            2: begin address = ADDRESS_BLOCK_COUNT; write = 1'b0; data = 32'd0; end
            default: begin address = ADDRESS_CONFIG; write = 1'b1; data = next_main(); end
        endcase
        label = $sformatf("%s at %0d ps into %s 0x%03h", reset_name(kind), offset,
                          write ? "write" : "read", address);
        scenario_count = scenario_count + 1;
        prepare_core();
        wait_idle();
        random_toggle_phase();
        wait_idle();
        @(posedge pclk);
        released = 1'b0;
        fork
            begin
                apb_transfer(address, write, data, 1);
                check_transfer(address, write, data, kind != RESET_CORE, -1);
                main_start_time = transfer_start_time;
                main_completed = !last_aborted && !last_error;
                // Access in the first cycle after the reset ends
                wait (released);
                first_kind = below(3);
                if (first_kind == 0)
                    address = ADDRESS_CONFIG;
                else if (first_kind == 1)
                    address = ADDRESS_STATUS;
                else
                    address = ADDRESS_DROP_COUNT;
                apb_transfer(address, 1'b0, 32'd0, 0);
                check_transfer(address, 1'b0, 32'd0, 1'b0, -1);
                apb_idle();
            end
            begin
                #(7500 + offset);
                reset_start_time = $time;
                pulse_reset(kind, RESET_LENGTH);
                config_load_count = 0;
                released = 1'b1;
                if (kind != RESET_APB) begin
                    wait (core_reset === 1'b0);
                    @(negedge clk);
                    inject_drop = 1'b1;
                    inject_sync_error = 1'b1;
                end
            end
        join
        // A transfer that the master started after presetn rose is a normal access after the reset
        late = main_start_time >= reset_start_time && main_completed;
        check_after_reset(kind, label,
                          kind != RESET_APB && !(late && access_kind == 1),
                          kind != RESET_CORE && !(late && access_kind == 3),
                          late && access_kind == 3 ? 2 : 1);
    endtask

    // Directed accesses of every register
    task automatic test_registers();
        logic [31:0] value;
        $display("[registers] ID, CONFIG, unlisted addresses");
        read_expect(ADDRESS_ID, ID_VALUE);
        access(ADDRESS_ID, 1'b1, 32'hFFFF_FFFF, -1);
        read_expect(ADDRESS_ID, ID_VALUE);
        read_expect(ADDRESS_CONFIG, CONFIG_RESET);
        repeat (8) begin
            value = next_main();
            config_load_count = 0;
            access(ADDRESS_CONFIG, 1'b1, value, -1);
            read_expect(ADDRESS_CONFIG, value & CONFIG_MASK);
            apb_idle();
            wait_idle();
            if (config_load_count != 1 || last_config_load !== (value & CONFIG_MASK))
                fail($sformatf("CONFIG write 0x%08h: %0d loads, core holds 0x%08h", value,
                               config_load_count, last_config_load));
        end
        access(ADDRESS_CONFIG, 1'b1, 32'hFFFF_FFFF, -1);
        read_expect(ADDRESS_CONFIG, CONFIG_MASK);
        foreach (unlisted_addresses[i]) begin
            read_expect(unlisted_addresses[i], 32'd0);
            access(unlisted_addresses[i], 1'b1, 32'hFFFF_FFFF, -1);
        end
        read_expect(ADDRESS_CONFIG, CONFIG_MASK);
        apb_idle();
        wait_idle();

        $display("[registers] core registers with traffic, wait states");
        events_enable = 1'b1;
        repeat (20) begin
            access(ADDRESS_STATUS, 1'b0, 32'd0, CORE_WAIT_STATES);
            access(ADDRESS_DROP_COUNT, 1'b0, 32'd0, CORE_WAIT_STATES);
            access(ADDRESS_BLOCK_COUNT, 1'b0, 32'd0, CORE_WAIT_STATES);
            access(ADDRESS_DROP_COUNT, 1'b1, next_main(), CORE_WAIT_STATES);
            access(ADDRESS_BLOCK_COUNT, 1'b1, next_main(), CORE_WAIT_STATES);
        end
        $display("[registers] core access queued behind a CONFIG load");
        repeat (4) begin
            apb_idle();
            wait_idle();
            access(ADDRESS_CONFIG, 1'b1, next_main(), -1);
            access(ADDRESS_BLOCK_COUNT, 1'b0, 32'd0, CORE_WAIT_STATES_QUEUED);
        end
        events_enable = 1'b0;
        apb_idle();
        wait_idle();
        repeat (8) @(posedge clk);
        read_expect(ADDRESS_DROP_COUNT, {16'd0, model_drop_count});
        read_expect(ADDRESS_BLOCK_COUNT, model_block_count);

        $display("[registers] STATUS clear");
        prepare_core();
        read_expect(ADDRESS_STATUS, 32'd3);
        access(ADDRESS_STATUS, 1'b1, 32'hFFFF_FFFE, CORE_WAIT_STATES);
        read_expect(ADDRESS_STATUS, 32'd1);
        access(ADDRESS_STATUS, 1'b1, 32'd2, CORE_WAIT_STATES);
        read_expect(ADDRESS_STATUS, 32'd1);
        access(ADDRESS_STATUS, 1'b1, 32'd1, CORE_WAIT_STATES);
        read_expect(ADDRESS_STATUS, 32'd0);
        prepare_core();
        access(ADDRESS_STATUS, 1'b1, 32'd0, CORE_WAIT_STATES);
        read_expect(ADDRESS_STATUS, 32'd3);
        access(ADDRESS_STATUS, 1'b1, 32'hFFFF_FFFF, CORE_WAIT_STATES);
        read_expect(ADDRESS_STATUS, 32'd0);
        repeat (20) begin
            @(negedge clk);
            frozen_event = 1'b1;
        end
        read_expect(ADDRESS_STATUS, 32'd0);

        $display("[registers] STATUS clear racing a set");
        for (int bits = 1; bits < 4; bits++) begin
            prepare_core();
            race_bits = bits[1:0];
            race_enable = 1'b1;
            race_hits = 0;
            access(ADDRESS_STATUS, 1'b1, 32'd3, CORE_WAIT_STATES);
            race_enable = 1'b0;
            if (race_hits != 1)
                fail($sformatf("race case saw %0d clear strobes", race_hits));
            read_expect(ADDRESS_STATUS, {30'd0, bits[1:0]});
            access(ADDRESS_STATUS, 1'b1, 32'd3, CORE_WAIT_STATES);
            read_expect(ADDRESS_STATUS, 32'd0);
        end

        $display("[registers] DROP_COUNT saturation");
        apb_idle();
        @(negedge clk);
        inject_drops = 65536 - int'(model_drop_count) + 40;
        wait (inject_drops == 0);
        repeat (4) @(posedge clk);
        if (model_drop_count !== 16'hFFFF)
            fail("model did not saturate");
        read_expect(ADDRESS_DROP_COUNT, 32'h0000_FFFF);
        inject_drops = 10;
        wait (inject_drops == 0);
        repeat (4) @(posedge clk);
        read_expect(ADDRESS_DROP_COUNT, 32'h0000_FFFF);

        $display("[registers] BLOCK_COUNT carry and wrap");
        @(negedge clk);
        u_status_registers.block_count = 32'h7FFF_FFF0;
        model_block_count = 32'h7FFF_FFF0;
        inject_vectors = 37;
        wait (inject_vectors == 0);
        repeat (4) @(posedge clk);
        read_expect(ADDRESS_BLOCK_COUNT, 32'h8000_0015);
        @(negedge clk);
        u_status_registers.block_count = 32'hFFFF_FFF0;
        model_block_count = 32'hFFFF_FFF0;
        inject_vectors = 37;
        wait (inject_vectors == 0);
        repeat (4) @(posedge clk);
        read_expect(ADDRESS_BLOCK_COUNT, 32'd21);
        apb_idle();
    endtask

    // Sweep each reset over a whole handshake
    task automatic test_sweep();
        for (int kind = 0; kind < 3; kind++) begin
            for (int access_kind = 0; access_kind < 4; access_kind++) begin
                $display("[sweep] %s across access %0d, %0d ps steps", reset_name(kind), access_kind,
                         sweep_step);
                for (int offset = -5000; offset <= 45000; offset += sweep_step)
                    reset_scenario(kind, access_kind, offset);
            end
        end
    endtask

    // Random traffic with resets of random kind, length and overlap
    task automatic test_traffic();
        int          transfers;
        logic [11:0] address;
        logic        write;
        logic [31:0] data;
        int          pick;
        $display("[traffic] random accesses and resets");
        events_enable = 1'b1;
        for (int round = 0; round < 24; round++) begin
            fork
                begin
                    transfers = 10 + below(20);
                    for (int t = 0; t < transfers; t++) begin
                        pick = below(7);
                        write = below(3) == 0;
                        data = next_main();
                        case (pick)
                            0: address = ADDRESS_ID;
                            1: address = ADDRESS_CONFIG;
                            2: address = ADDRESS_STATUS;
                            3: address = ADDRESS_DROP_COUNT;
                            4: address = ADDRESS_BLOCK_COUNT;
                            5: address = ADDRESS_STATUS;
                            default: address = unlisted_addresses[below(9)];
                        endcase
                        if (address == ADDRESS_STATUS && write)
                            data = {30'd0, data[1:0]};
                        apb_transfer(address, write, data, below(3));
                        check_transfer(address, write, data, 1'b1, -1);
                    end
                    apb_idle();
                end
                begin
                    int kind;
                    #(1000 * (20 + below(300)));
                    kind = below(3);
                    if (kind == RESET_BOTH && below(2) == 0) begin
                        // Overlap the two resets with a random skew
                        fork
                            begin
                                rst_n = 1'b0;
                                #(RESET_LENGTH + below(20000));
                                rst_n = 1'b1;
                            end
                            begin
                                #(below(30000));
                                presetn = 1'b0;
                                #(RESET_LENGTH + below(20000));
                                presetn = 1'b1;
                            end
                        join
                    end else begin
                        pulse_reset(kind, RESET_LENGTH + below(20000));
                    end
                end
            join
            events_enable = 1'b0;
            config_load_count = 0;
            wait_idle();
            repeat (40) @(posedge clk);
            if (last_config_load !== expected_config)
                fail($sformatf("traffic round %0d: core holds CONFIG 0x%08h, APB side 0x%08h", round,
                               last_config_load, expected_config));
            if (config_loaded !== 1'b1)
                fail($sformatf("traffic round %0d: config_loaded is not set", round));
            read_expect(ADDRESS_CONFIG, expected_config);
            read_expect(ADDRESS_STATUS, {30'd0, model_status});
            read_expect(ADDRESS_DROP_COUNT, {16'd0, model_drop_count});
            read_expect(ADDRESS_BLOCK_COUNT, model_block_count);
            apb_idle();
            events_enable = 1'b1;
        end
        events_enable = 1'b0;
    endtask

`ifdef METASTABLE
    // Minimum core reset that asserts late and releases early, seen late on pclk, while the
    // request toggle is 1: the pclk end clears the toggle only just before 20 ns have passed
    task automatic test_late_core_reset();
        time edge_time;
        time core_reset_rise;
        time pclk_after;
        $display("[late reset] shortest core reset with a late view on pclk");
        for (int round = 0; round < 12; round++) begin
            wait_idle();
            if (request_toggle !== 1'b1) begin
                read_expect(ADDRESS_BLOCK_COUNT, model_block_count);
                apb_idle();
                wait_idle();
            end
            // Pick a clk edge after which the core reset rises late in a pclk cycle
            while (1) begin
                @(posedge clk);
                edge_time = $time;
                core_reset_rise = edge_time + 4 * (CLK_HIGH + CLK_LOW);
                pclk_after = pclk_offset + 5000 * ((core_reset_rise + 1 - pclk_offset + 4999) / 5000);
                if (pclk_after - core_reset_rise >= 4500 && pclk_after - core_reset_rise <= 4950)
                    break;
            end
            #5;
            u_core_reset_synchronizer.late_mode = 1;
            u_apb_registers.u_core_reset_sync.late_mode = 1;
            u_status_registers.u_request_sync.late_mode = 2;
            rst_n = 1'b0;
            #(3000);
            u_core_reset_synchronizer.late_mode = 2;
            #(RESET_LENGTH - 3000);
            rst_n = 1'b1;
            config_load_count = 0;
            wait (core_reset === 1'b0);
            @(negedge clk);
            inject_drop = 1'b1;
            inject_sync_error = 1'b1;
            check_after_reset(RESET_CORE, $sformatf("late core reset %0d", round), 1'b1, 1'b0, 1);
            u_core_reset_synchronizer.late_mode = 0;
            u_apb_registers.u_core_reset_sync.late_mode = 0;
            u_status_registers.u_request_sync.late_mode = 0;
        end
    endtask
`endif

    // Test-mode bypass of both reset synchronizers
    task automatic test_bypass();
        $display("[bypass] reset synchronizers in test mode");
        wait_idle();
        @(posedge clk);
        #1;
        test_mode = 1'b1;
        #1;
        if (core_reset !== 1'b0 || apb_reset !== 1'b0)
            fail("bypassed resets not released");
        rst_n = 1'b0;
        presetn = 1'b0;
        #1;
        if (core_reset !== 1'b1 || apb_reset !== 1'b1)
            fail("bypassed resets do not follow the pins");
        #(RESET_LENGTH);
        rst_n = 1'b1;
        presetn = 1'b1;
        #1;
        if (core_reset !== 1'b0 || apb_reset !== 1'b0)
            fail("bypassed resets do not release with the pins");
        @(posedge clk);
        #1;
        test_mode = 1'b0;
        repeat (4) @(posedge pclk);
    endtask

    string test_name = "all";

    initial begin
        int power_up_length;
        if ($value$plusargs("seed=%d", seed))
            ;
        if ($value$plusargs("sweep_step=%d", sweep_step))
            ;
        if ($value$plusargs("test=%s", test_name))
            ;
        // Late resolution in the synchronizers adds up to one edge a crossing
        if ($test$plusargs("metastable"))
            crossing_slack = 3;
        main_random_state = 32'h9E37_79B9 ^ seed;
        event_random_state = 32'h85EB_CA6B ^ (seed * 7919);
        void'(next_main());
        void'(next_event());
        clk_offset = below(667);
        pclk_offset = below(5000);
        $display("[start] seed %0d, clk offset %0d ps, pclk offset %0d ps", seed, clk_offset, pclk_offset);
        run_clocks();

        // Power up with both resets held at the minimum length from time 0
        power_up_length = RESET_LENGTH + below(5000);
        #(power_up_length);
        checks_on = 1'b1;
        config_load_count = 0;
        rst_n = 1'b1;
        presetn = 1'b1;
        check_after_reset(RESET_BOTH, "power-up", 1'b0, 1'b1, 1);
        $display("[power-up] done, %0d errors", errors);

        if (test_name == "all" || test_name == "registers")
            test_registers();
        if (test_name == "all" || test_name == "sweep")
            test_sweep();
        if (test_name == "all" || test_name == "traffic")
            test_traffic();
`ifdef METASTABLE
        if (test_name == "all" || test_name == "late")
            test_late_core_reset();
`endif
        if (test_name == "all" || test_name == "bypass")
            test_bypass();

        $display("[end] %0d transfers completed, %0d with apb_pslverr, %0d ended by presetn",
                 count_ok, count_error, count_aborted);
        $display("[end] %0d false acknowledges from a core reset, %0d core-end releases on a stale request toggle",
                 race_false_acknowledge, race_stale_request);
        $display("[end] %0d reset scenarios, %0d errors", scenario_count, errors);
        if (errors == 0) begin
            $display("RESULT: PASS");
        end else begin
            $display("RESULT: FAIL");
            $error("%0d errors", errors);
        end
        $finish;
    end

endmodule
