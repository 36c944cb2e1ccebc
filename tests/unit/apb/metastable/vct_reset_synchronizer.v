// Reset synchronizer with random late resolution
module vct_reset_synchronizer (
    input  wire clk,
    input  wire reset_n_in,
    input  wire test_mode,
    output wire reset_out
);

    reg [2:0] stage;
    reg       held_back = 1'b0;

    // Resolution set by the testbench: 0 at random, 1 always late, 2 never late
    integer   late_mode = 0;

    // Take a change of the pin at the first edge or, at random, one edge later
    always @(posedge clk) begin
        if (~reset_n_in !== stage[0] && !held_back
                     && (late_mode == 1 || (late_mode == 0 && $urandom_range(1, 0) == 1))) begin
            stage <= {stage[1:0], stage[0]};
            held_back = 1'b1;
        end else begin
            stage <= {stage[1:0], ~reset_n_in};
            held_back = 1'b0;
        end
    end

    assign reset_out = test_mode ? ~reset_n_in : stage[2];

endmodule
