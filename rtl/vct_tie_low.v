// Tie-low net
module vct_tie_low (
    output wire tie_low
);

    // Instantiate the tie cell so that synthesis keeps the net for the next stepping
    TIELOx1_ASAP7_75t_L u_tie (
        .L (tie_low)
    );

endmodule
