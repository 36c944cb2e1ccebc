// Candidate input
module vct_candidate_input (
    input  wire         clk,
    input  wire         reset,
    input  wire         ports_open,

    input  wire         candidate_valid,
    output wire         candidate_ready,
    input  wire [289:0] candidate_data,

    output wire         head_valid,
    output wire         head_frame_start,
    output wire         head_row_start,
    input  wire         take,

    output wire         stage1_track_reset,
    output reg  [289:0] e0_candidates
);

    reg [289:0] entry0;
    reg [289:0] entry1;
    reg [1:0]   entry_valid;
    reg         write_pointer;
    reg         read_pointer;
    reg         ready;
    reg         port_ready;
    reg [289:0] stage1;
    reg         stage1_loaded;

    wire        push = candidate_valid & ready;
    wire [289:0] head = read_pointer ? entry1 : entry0;

    // Occupancy and ready after this cycle, for both values of the valid pin
    // The pin arrives late in the cycle, so it only selects between results that synthesis keeps.
    wire [1:0]  take_mask = {take & read_pointer, take & ~read_pointer};
    (* keep *) wire [1:0] kept_next;
    (* keep *) wire [1:0] pushed_next;
    (* keep *) wire       ready_if_idle;
    (* keep *) wire       ready_if_push;
    assign kept_next     = entry_valid & ~take_mask;
    assign pushed_next   = kept_next | {ready & write_pointer, ready & ~write_pointer};
    assign ready_if_idle = ports_open & ~(kept_next[0] & kept_next[1]);
    assign ready_if_push = ports_open & ~(pushed_next[0] & pushed_next[1]);

    wire [1:0]  valid_next = candidate_valid ? pushed_next : kept_next;
    wire        ready_next = candidate_valid ? ready_if_push : ready_if_idle;

    // Skid buffer control. The pin has a ready flop of its own, because the
    // internal copy loads every data enable of both entries.
    always @(posedge clk) begin
        if (reset) begin
            entry_valid   <= 2'b00;
            write_pointer <= 1'b0;
            read_pointer  <= 1'b0;
            ready         <= 1'b0;
            port_ready    <= 1'b0;
        end else begin
            entry_valid <= valid_next;
            if (push)
                write_pointer <= ~write_pointer;
            if (take)
                read_pointer <= ~read_pointer;
            ready      <= ready_next;
            port_ready <= ready_next;
        end
    end

    // Capture the pins into the free entry on every ready cycle. The entry
    // at the write pointer is always free while ready is high, so the data
    // flops need no enable from candidate_valid, which keeps the valid pin
    // off the 290-bit load.
    always @(posedge clk) begin
        if (ready & ~write_pointer)
            entry0 <= candidate_data;
        if (ready & write_pointer)
            entry1 <= candidate_data;
    end

    // Register stages to the lanes
    always @(posedge clk) begin
        if (reset)
            stage1_loaded <= 1'b0;
        else
            stage1_loaded <= take;
    end

    always @(posedge clk) begin
        if (take)
            stage1 <= head;
        if (stage1_loaded)
            e0_candidates <= stage1;
    end

    assign candidate_ready    = port_ready;
    assign head_valid         = entry_valid[read_pointer];
    assign head_frame_start   = head[287];
    assign head_row_start     = head[288];
    assign stage1_track_reset = stage1[289];

endmodule
