// Vector output
module vct_vector_output (
    input  wire        clk,
    input  wire        reset,

    input  wire        vector_in_valid,
    input  wire [31:0] vector_in_data,

    output reg         vector_valid,
    input  wire        vector_ready,
    output reg  [31:0] vector_data,

    output reg         credit_return,
    output reg         vector_sent_event
);

    reg [31:0] entry [0:15];
    reg [4:0]  write_pointer;
    reg [4:0]  read_pointer;

    wire fifo_empty = (write_pointer == read_pointer);
    wire load       = ~fifo_empty & (~vector_valid | vector_ready);

    // Store every vector, admission holds one credit per entry
    always @(posedge clk) begin
        if (vector_in_valid)
            entry[write_pointer[3:0]] <= vector_in_data;
    end

    // FIFO pointers and the east register
    always @(posedge clk) begin
        if (reset) begin
            write_pointer     <= 5'd0;
            read_pointer      <= 5'd0;
            vector_valid      <= 1'b0;
            credit_return     <= 1'b0;
            vector_sent_event <= 1'b0;
        end else begin
            if (vector_in_valid)
                write_pointer <= write_pointer + 5'd1;
            if (load)
                read_pointer <= read_pointer + 5'd1;
            if (load)
                vector_valid <= 1'b1;
            else if (vector_ready)
                vector_valid <= 1'b0;
            credit_return     <= load;
            vector_sent_event <= vector_valid & vector_ready;
        end
    end

    always @(posedge clk) begin
        if (load)
            vector_data <= entry[read_pointer[3:0]];
    end

endmodule
