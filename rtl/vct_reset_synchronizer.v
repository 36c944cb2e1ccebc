// Reset synchronizer
module vct_reset_synchronizer (
    input  wire clk,
    input  wire reset_n_in,
    input  wire test_mode,
    output wire reset_out
);

    // Assertion and release both pass the three flops, so the reset
    // carries no asynchronous path into the domain.
    reg [2:0] stage;

    always @(posedge clk)
        stage <= {stage[1:0], ~reset_n_in};

    // Bypass the chain in test mode
    assign reset_out = test_mode ? ~reset_n_in : stage[2];

endmodule
