// Bit synchronizer
module vct_synchronizer #(
    parameter STAGES = 2
) (
    input  wire clk,
    input  wire reset,
    input  wire d,
    output wire q
);

    reg [STAGES-1:0] stage;

    // Shift the asynchronous input through the chain
    always @(posedge clk) begin
        if (reset)
            stage <= {STAGES{1'b0}};
        else
            stage <= {stage[STAGES-2:0], d};
    end

    assign q = stage[STAGES-1];

endmodule
