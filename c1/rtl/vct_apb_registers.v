// APB register file
module vct_apb_registers (
    input  wire        pclk,
    input  wire        apb_reset,
    input  wire        scan_en,
    input  wire        core_reset_async,
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [11:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    output reg  [31:0] apb_prdata,
    output reg         apb_pready,
    output reg         apb_pslverr,
    output reg         request_toggle,
    output reg  [1:0]  request_kind,
    output reg  [31:0] request_data,
    input  wire        acknowledge_toggle,
    input  wire [31:0] acknowledge_data
);

    localparam [11:0] ADDRESS_ID          = 12'h000;
    localparam [11:0] ADDRESS_CONFIG      = 12'h004;
    localparam [11:0] ADDRESS_STATUS      = 12'h008;
    localparam [11:0] ADDRESS_DROP_COUNT  = 12'h00C;
    localparam [11:0] ADDRESS_BLOCK_COUNT = 12'h010;

    localparam [31:0] ID_VALUE = 32'h5643_5401;

    localparam [7:0]  WIDTH_RESET  = 8'd255;
    localparam [10:0] HEIGHT_RESET = 11'd1079;

    localparam [1:0] KIND_CONFIG = 2'd0;
    localparam [1:0] KIND_READ   = 2'd1;
    localparam [1:0] KIND_CLEAR  = 2'd2;

    localparam [1:0] CHANNEL_IDLE = 2'd0;
    localparam [1:0] CHANNEL_SEND = 2'd1;
    localparam [1:0] CHANNEL_WAIT = 2'd2;
    localparam [1:0] CHANNEL_DONE = 2'd3;

    // Core reset as seen on pclk
    wire core_reset_seen;

    vct_synchronizer u_core_reset_sync (
        .clk   (pclk),
        .reset (1'b0),
        .d     (core_reset_async),
        .q     (core_reset_seen)
    );

    // Reset the handshake end with either domain
    wire handshake_reset = apb_reset | core_reset_seen;

    wire acknowledge_synced;

    vct_synchronizer u_acknowledge_sync (
        .clk   (pclk),
        .reset (handshake_reset),
        .d     (acknowledge_toggle),
        .q     (acknowledge_synced)
    );

    // Decode the address
    wire select_id          = apb_paddr == ADDRESS_ID;
    wire select_config      = apb_paddr == ADDRESS_CONFIG;
    wire select_status      = apb_paddr == ADDRESS_STATUS;
    wire select_drop_count  = apb_paddr == ADDRESS_DROP_COUNT;
    wire select_block_count = apb_paddr == ADDRESS_BLOCK_COUNT;
    wire select_core        = select_status | select_drop_count | select_block_count;

    // Start a transfer on the first selected cycle, so that a transfer whose
    // setup phase fell into the synchronized reset still completes.
    reg access_pending;
    reg access_in_flight;

    wire access_start = apb_psel & ~apb_pready & ~access_pending;
    wire local_start  = access_start & ~select_core;
    wire core_start   = access_start & select_core;
    wire core_refused = core_start & core_reset_seen;
    wire core_accept  = core_start & ~core_reset_seen;

    // CONFIG group, written at the edge that ends the access phase
    reg  [7:0]  config_width_minus_one;
    reg         config_freeze_off;
    reg  [10:0] config_height_minus_one;
    wire        config_write = apb_psel & apb_penable & apb_pready & apb_pwrite & select_config;
    wire        config_clock;

    vct_clock_gate u_config_gate (
        .clk       (pclk),
        .enable    (config_write | apb_reset),
        .scan_en   (scan_en),
        .gated_clk (config_clock)
    );

    always @(posedge config_clock) begin
        if (apb_reset) begin
            config_width_minus_one  <= WIDTH_RESET;
            config_freeze_off       <= 1'b0;
            config_height_minus_one <= HEIGHT_RESET;
        end else begin
            config_width_minus_one  <= apb_pwdata[7:0];
            config_freeze_off       <= apb_pwdata[8];
            config_height_minus_one <= apb_pwdata[26:16];
        end
    end

    wire [31:0] config_value = {5'd0, config_height_minus_one, 7'd0, config_freeze_off, config_width_minus_one};

    // Channel arbitration, CONFIG loads ahead of core accesses
    reg  [1:0] channel_state;
    reg        config_pending;

    wire channel_free   = (channel_state == CHANNEL_IDLE) | (channel_state == CHANNEL_DONE);
    wire access_waiting = (access_pending & ~access_in_flight) | core_accept;
    wire load_config    = channel_free & config_pending & ~handshake_reset;
    wire load_access    = channel_free & ~config_pending & access_waiting & ~handshake_reset;
    wire channel_load   = load_config | load_access;

    wire acknowledge_arrived = (channel_state == CHANNEL_WAIT) & (acknowledge_synced == request_toggle);

    // Request group
    wire clear_request = apb_pwrite & select_status;
    wire request_clock;

    vct_clock_gate u_request_gate (
        .clk       (pclk),
        .enable    (channel_load),
        .scan_en   (scan_en),
        .gated_clk (request_clock)
    );

    always @(posedge request_clock) begin
        if (config_pending) begin
            request_kind <= KIND_CONFIG;
            request_data <= config_value;
        end else if (clear_request) begin
            request_kind <= KIND_CLEAR;
            request_data <= apb_pwdata;
        end else begin
            request_kind <= KIND_READ;
            request_data <= {20'd0, apb_paddr};
        end
    end

    // Send the toggle one cycle after the held data, then wait for the
    // acknowledge and take it one cycle later. That cycle lets a core reset,
    // which can reach pclk one edge after the acknowledge toggle that it
    // clears, end the access before a false acknowledge is used.
    always @(posedge pclk) begin
        if (handshake_reset) begin
            channel_state    <= CHANNEL_IDLE;
            request_toggle   <= 1'b0;
            config_pending   <= 1'b1;
            access_in_flight <= 1'b0;
        end else begin
            case (channel_state)
                CHANNEL_IDLE,
                CHANNEL_DONE: begin
                    if (channel_load)
                        channel_state <= CHANNEL_SEND;
                    else
                        channel_state <= CHANNEL_IDLE;
                end
                CHANNEL_SEND: begin
                    request_toggle <= ~request_toggle;
                    channel_state  <= CHANNEL_WAIT;
                end
                default: begin
                    if (acknowledge_arrived)
                        channel_state <= CHANNEL_DONE;
                end
            endcase

            if (config_write)
                config_pending <= 1'b1;
            else if (load_config)
                config_pending <= 1'b0;

            if (channel_load)
                access_in_flight <= load_access;
            else if (channel_state == CHANNEL_DONE)
                access_in_flight <= 1'b0;
        end
    end

    // Complete the transfer, an error winning over an acknowledge in the same cycle
    wire access_error = access_pending & core_reset_seen;
    wire access_done  = (channel_state == CHANNEL_DONE) & access_in_flight;
    wire transfer_error = core_refused | access_error;

    always @(posedge pclk) begin
        if (apb_reset) begin
            apb_pready     <= 1'b0;
            apb_pslverr    <= 1'b0;
            access_pending <= 1'b0;
        end else begin
            apb_pready  <= local_start | transfer_error | access_done;
            apb_pslverr <= transfer_error;
            if (core_accept)
                access_pending <= 1'b1;
            else if (access_error | access_done)
                access_pending <= 1'b0;
        end
    end

    // Read data group
    wire        capture_acknowledge = acknowledge_arrived & access_in_flight;
    wire        local_read          = local_start & ~apb_pwrite;
    wire [31:0] local_read_value    = select_id ? ID_VALUE : (select_config ? config_value : 32'd0);
    wire        read_clock;

    vct_clock_gate u_read_gate (
        .clk       (pclk),
        .enable    (local_read | transfer_error | capture_acknowledge),
        .scan_en   (scan_en),
        .gated_clk (read_clock)
    );

    always @(posedge read_clock) begin
        if (transfer_error)
            apb_prdata <= 32'd0;
        else if (capture_acknowledge)
            apb_prdata <= acknowledge_data;
        else
            apb_prdata <= local_read_value;
    end

endmodule
