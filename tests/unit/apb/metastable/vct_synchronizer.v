// Bit synchronizer with random late resolution
module vct_synchronizer #(
    parameter STAGES = 2
) (
    input  wire clk,
    input  wire reset,
    input  wire d,
    output wire q
);

    reg [STAGES-1:0] stage;
    reg              held_back = 1'b0;

    // Resolution set by the testbench: 0 at random, 1 always late, 2 never late
    integer          late_mode = 0;

    // Take a change of d at the first edge or, at random, one edge later,
    // as a first stage that went metastable and settled to the old value.
    always @(posedge clk) begin
        if (reset) begin
            stage <= {STAGES{1'b0}};
            held_back = 1'b0;
        end else if (d !== stage[0] && !held_back
                     && (late_mode == 1 || (late_mode == 0 && $urandom_range(1, 0) == 1))) begin
            stage <= {stage[STAGES-2:0], stage[0]};
            held_back = 1'b1;
        end else begin
            stage <= {stage[STAGES-2:0], d};
            held_back = 1'b0;
        end
    end

    assign q = stage[STAGES-1];

endmodule
