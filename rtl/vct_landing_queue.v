// Landing queue
module vct_landing_queue #(
    parameter DEPTH = 16
) (
    input  wire        clk,
    input  wire        reset,

    input  wire        landing_valid,
    input  wire        landing_drop,
    input  wire [10:0] landing_row,
    input  wire [7:0]  landing_column,
    input  wire [63:0] landing_record,
    input  wire [10:0] landing_source_row,
    input  wire        landing_row_last,
    input  wire        landing_stripe_last,

    output reg         head_valid,
    output wire        head_drop,
    output wire [10:0] head_row,
    output wire [7:0]  head_column,
    output wire [63:0] head_record,
    output wire [10:0] head_source_row,
    output wire        head_row_last,
    output wire        head_stripe_last,
    input  wire        head_take,

    output reg         credit_return,
    output wire        empty
);

    // The head is a register of its own, so the store behind it holds one entry less
    localparam ENTRY_WIDTH   = 97;
    localparam STORE_DEPTH   = DEPTH - 1;
    localparam POINTER_WIDTH = $clog2(STORE_DEPTH);
    localparam COUNT_WIDTH   = $clog2(STORE_DEPTH + 1);
    localparam integer             LAST_INDEX   = STORE_DEPTH - 1;
    localparam [POINTER_WIDTH-1:0] LAST_POINTER = LAST_INDEX[POINTER_WIDTH-1:0];
    localparam [COUNT_WIDTH-1:0]   COUNT_ONE    = 1;

    reg [ENTRY_WIDTH-1:0]   store [0:STORE_DEPTH-1];
    reg [POINTER_WIDTH-1:0] write_pointer;
    reg [POINTER_WIDTH-1:0] read_pointer;
    reg [COUNT_WIDTH-1:0]   store_count;
    reg [ENTRY_WIDTH-1:0]   head_entry;

    wire [ENTRY_WIDTH-1:0] landing_entry = {landing_drop, landing_row, landing_column, landing_record,
                                            landing_source_row, landing_row_last, landing_stripe_last};

    // Refill the head from the store, or straight from the landing while the store is empty
    // A landing that arrives with a take goes to the head, so the queue adds no cycle to a landing
    // that finds it empty. Such a landing is also written to the free store entry, which stays
    // unused, so the late take from the write band reaches only the pointers and the head.
    wire take              = head_valid & head_take;
    wire store_filled      = store_count != {COUNT_WIDTH{1'b0}};
    wire head_from_store   = (~head_valid | take) & store_filled;
    wire head_from_landing = (~head_valid | take) & ~store_filled & landing_valid;
    wire store_push        = landing_valid & ~head_from_landing;

    wire [POINTER_WIDTH-1:0] write_pointer_next = (write_pointer == LAST_POINTER) ? {POINTER_WIDTH{1'b0}}
                                                                                    : write_pointer + 1'b1;
    wire [POINTER_WIDTH-1:0] read_pointer_next  = (read_pointer == LAST_POINTER) ? {POINTER_WIDTH{1'b0}}
                                                                                   : read_pointer + 1'b1;

    // Store
    always @(posedge clk) begin
        if (landing_valid)
            store[write_pointer] <= landing_entry;
    end

    always @(posedge clk) begin
        if (reset) begin
            write_pointer <= {POINTER_WIDTH{1'b0}};
            read_pointer  <= {POINTER_WIDTH{1'b0}};
            store_count   <= {COUNT_WIDTH{1'b0}};
        end else begin
            if (store_push)
                write_pointer <= write_pointer_next;
            if (head_from_store)
                read_pointer <= read_pointer_next;
            if (store_push & ~head_from_store)
                store_count <= store_count + COUNT_ONE;
            else if (~store_push & head_from_store)
                store_count <= store_count - COUNT_ONE;
        end
    end

    // Head register
    always @(posedge clk) begin
        if (head_from_store)
            head_entry <= store[read_pointer];
        else if (head_from_landing)
            head_entry <= landing_entry;
    end

    always @(posedge clk) begin
        if (reset)
            head_valid <= 1'b0;
        else
            head_valid <= head_from_store | head_from_landing | (head_valid & ~take);
    end

    assign head_drop        = head_entry[96];
    assign head_row         = head_entry[95:85];
    assign head_column      = head_entry[84:77];
    assign head_record      = head_entry[76:13];
    assign head_source_row  = head_entry[12:2];
    assign head_row_last    = head_entry[1];
    assign head_stripe_last = head_entry[0];

    // Credit back to admission
    always @(posedge clk) begin
        if (reset)
            credit_return <= 1'b0;
        else
            credit_return <= take;
    end

    assign empty = ~head_valid;

endmodule
