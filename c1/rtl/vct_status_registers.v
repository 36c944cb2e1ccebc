// Core status registers
module vct_status_registers (
    input  wire        clk,
    input  wire        core_reset,
    input  wire        apb_reset_async,
    input  wire        request_toggle,
    input  wire [1:0]  request_kind,
    input  wire [31:0] request_data,
    output reg         acknowledge_toggle,
    output reg  [31:0] acknowledge_data,
    input  wire        sync_error_event,
    input  wire        drop_event,
    input  wire        vector_sent_event,
    input  wire        frozen_event,
    output wire        pending_config_valid,
    output wire [7:0]  pending_width_minus_one,
    output wire [10:0] pending_height_minus_one,
    output wire        pending_freeze_off,
    output reg         config_loaded
);

    localparam [11:0] ADDRESS_STATUS      = 12'h008;
    localparam [11:0] ADDRESS_DROP_COUNT  = 12'h00C;
    localparam [11:0] ADDRESS_BLOCK_COUNT = 12'h010;

    localparam [1:0] KIND_CONFIG = 2'd0;
    localparam [1:0] KIND_READ   = 2'd1;
    localparam [1:0] KIND_CLEAR  = 2'd2;

    localparam [2:0] HOLD_CYCLES = 3'd7;

    // APB reset as seen on clk
    wire apb_reset_seen;

    vct_synchronizer u_apb_reset_sync (
        .clk   (clk),
        .reset (1'b0),
        .d     (apb_reset_async),
        .q     (apb_reset_seen)
    );

    // Hold the handshake end in reset 7 cycles past the core reset. The pclk
    // end clears its request toggle up to four pclk periods after the core
    // reset rises, which can be later than the end of a 20 ns reset, and a
    // stale toggle must not be taken for a request.
    reg [2:0] reset_hold_count;

    always @(posedge clk) begin
        if (core_reset)
            reset_hold_count <= HOLD_CYCLES;
        else if (reset_hold_count != 3'd0)
            reset_hold_count <= reset_hold_count - 3'd1;
    end

    wire handshake_reset = core_reset | apb_reset_seen | (reset_hold_count != 3'd0);

    wire request_synced;

    vct_synchronizer u_request_sync (
        .clk   (clk),
        .reset (handshake_reset),
        .d     (request_toggle),
        .q     (request_synced)
    );

    // Take the held request once the toggle has changed
    reg        request_seen;
    reg        request_active;
    reg [1:0]  request_kind_held;
    reg [31:0] request_data_held;

    wire request_arrived = (request_synced != request_seen) & ~handshake_reset;

    always @(posedge clk) begin
        if (handshake_reset) begin
            request_seen   <= 1'b0;
            request_active <= 1'b0;
        end else begin
            request_active <= request_arrived;
            if (request_arrived)
                request_seen <= request_synced;
        end
    end

    always @(posedge clk) begin
        if (request_arrived) begin
            request_kind_held <= request_kind;
            request_data_held <= request_data;
        end
    end

    // Decode the request
    wire [11:0] request_address = request_data_held[11:0];
    wire        read_request    = request_active & (request_kind_held == KIND_READ);

    wire status_read_select      = read_request & (request_address == ADDRESS_STATUS);
    wire drop_count_read_select  = read_request & (request_address == ADDRESS_DROP_COUNT);
    wire block_count_read_select = read_request & (request_address == ADDRESS_BLOCK_COUNT);
    wire status_write_strobe     = request_active & (request_kind_held == KIND_CLEAR);

    wire [2:0] status_clear_strobe = {3{status_write_strobe}} & request_data_held[2:0];

    assign pending_config_valid     = request_active & (request_kind_held == KIND_CONFIG);
    assign pending_width_minus_one  = request_data_held[7:0];
    assign pending_height_minus_one = request_data_held[26:16];
    assign pending_freeze_off       = request_data_held[8];

    always @(posedge clk) begin
        if (core_reset)
            config_loaded <= 1'b0;
        else if (pending_config_valid)
            config_loaded <= 1'b1;
    end

    // Sticky status, a set beats a clear in the same cycle
    reg [2:0] status;

    wire [2:0] status_set = {frozen_event, drop_event, sync_error_event};

    always @(posedge clk) begin
        if (core_reset)
            status <= 3'd0;
        else
            status <= (status & ~status_clear_strobe) | status_set;
    end

    // Counters
    reg [15:0] drop_count;
    reg [31:0] block_count;

    always @(posedge clk) begin
        if (core_reset)
            drop_count <= 16'd0;
        else if (drop_event & (drop_count != 16'hFFFF))
            drop_count <= drop_count + 16'd1;
    end

    always @(posedge clk) begin
        if (core_reset)
            block_count <= 32'd0;
        else if (vector_sent_event)
            block_count <= block_count + 32'd1;
    end

    // Answer the request
    wire [31:0] status_value = {29'd0, status};

    always @(posedge clk) begin
        if (read_request) begin
            acknowledge_data <= ({32{status_read_select}} & status_value)
                              | ({32{drop_count_read_select}} & {16'd0, drop_count})
                              | ({32{block_count_read_select}} & block_count);
        end
    end

    always @(posedge clk) begin
        if (handshake_reset)
            acknowledge_toggle <= 1'b0;
        else if (request_active)
            acknowledge_toggle <= request_seen;
    end

endmodule
