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
    // The two terms are kept apart so that case analysis on test_mode cuts
    // rst_n from the flops in functional mode.
    (* keep *) wire bypass_reset;
    (* keep *) wire chain_reset;
    assign bypass_reset = test_mode & ~reset_n_in;
    assign chain_reset = ~test_mode & stage[2];
    assign reset_out = bypass_reset | chain_reset;

endmodule
