// Read band
module vct_read_band (
    input  wire        clk,
    input  wire        test_mode,
    input  wire        reset,
    input  wire [7:0]  width_minus_one,
    input  wire [10:0] height_minus_one,

    input  wire        fill_enable,
    input  wire        stripe_end,
    input  wire        track_read_valid,
    output wire        track_read_ready,
    input  wire [63:0] track_read_data,
    output wire        record_offered,
    output wire        row_filled,
    output reg         fill_complete,
    output wire        empty,

    input  wire        read_enable,
    input  wire [7:0]  read_column,
    input  wire [1:0]  read_row_low,
    input  wire        read_top_enable,
    input  wire        read_bottom_enable,
    input  wire        read_row_done,

    output wire [27:0] window_top,
    output wire [63:0] window_middle,
    output wire [27:0] window_bottom
);

    reg        ready;
    reg        offered;
    reg [10:0] accept_row;
    reg [7:0]  accept_column;
    reg        accept_done;
    reg [2:0]  headroom;
    reg        fill_valid;
    reg [63:0] fill_data;
    reg [1:0]  fill_bank;
    reg [7:0]  fill_column;
    reg        fill_row_end;
    reg        fill_last_row;
    reg [3:0]  top_select;
    reg [3:0]  middle_select;
    reg [3:0]  bottom_select;

    wire [63:0] bank_data [0:3];

    wire fill_accept = track_read_valid & ready;

    // Row k may fill once block row k-3 has made its last window read, so
    // headroom counts the rows that may start: rows read plus three, less
    // the rows accepted. It never exceeds three.
    wire accept_row_end  = (accept_column == width_minus_one);
    wire accept_row_last = (accept_row == height_minus_one);
    wire row_advance     = fill_accept & accept_row_end;
    wire headroom_open   = (headroom != 3'd0);
    wire headroom_two    = (headroom[2:1] != 2'd0);

    // Next record's permission, with and without a transfer this cycle
    wire permit_current  = ~accept_done & headroom_open;
    wire permit_advanced = accept_row_end ? (~accept_row_last & headroom_two) : headroom_open;

    // Fill position and headroom
    always @(posedge clk) begin
        if (reset | stripe_end) begin
            ready         <= 1'b0;
            accept_row    <= 11'd0;
            accept_column <= 8'd0;
            accept_done   <= 1'b0;
            headroom      <= 3'd3;
        end else begin
            ready <= fill_enable & (fill_accept ? permit_advanced : permit_current);
            if (row_advance) begin
                accept_column <= 8'd0;
                accept_row    <= accept_row + 11'd1;
                accept_done   <= accept_row_last;
            end else if (fill_accept) begin
                accept_column <= accept_column + 8'd1;
            end
            if (read_row_done & ~row_advance)
                headroom <= headroom + 3'd1;
            else if (~read_row_done & row_advance)
                headroom <= headroom - 3'd1;
        end
    end

    // Note a record on offer while the fill is closed
    always @(posedge clk) begin
        if (reset)
            offered <= 1'b0;
        else
            offered <= track_read_valid;
    end

    // Land every record in a flop before it is written
    always @(posedge clk) begin
        if (reset)
            fill_valid <= 1'b0;
        else
            fill_valid <= fill_accept;
    end

    always @(posedge clk) begin
        fill_bank     <= accept_row[1:0];
        fill_column   <= accept_column;
        fill_data     <= track_read_data;
        fill_row_end  <= accept_row_end;
        fill_last_row <= accept_row_last;
    end

    // Completed rows
    assign row_filled = fill_valid & fill_row_end;

    always @(posedge clk) begin
        if (reset | stripe_end)
            fill_complete <= 1'b0;
        else if (row_filled & fill_last_row)
            fill_complete <= 1'b1;
    end

    // Bank of each window row, for the data cycle
    wire [1:0] top_bank    = read_row_low - 2'd1;
    wire [1:0] bottom_bank = read_row_low + 2'd1;

    always @(posedge clk) begin
        top_select    <= 4'b0001 << top_bank;
        middle_select <= 4'b0001 << read_row_low;
        bottom_select <= 4'b0001 << bottom_bank;
    end

    // Banks. The fill writes the row that no window row uses, so a bank
    // never sees a read and a write in one cycle.
    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : bank
            wire write = fill_valid & (fill_bank == k);
            wire read  = read_enable & ((read_row_low == k)
                                      | (read_top_enable & (top_bank == k))
                                      | (read_bottom_enable & (bottom_bank == k)));

            vct_sram_256x64 u_sram (
                .clk          (clk),
                .test_mode    (test_mode),
                .chip_enable  (write | read),
                .write_enable (write),
                .address      (write ? fill_column : read_column),
                .write_data   (fill_data),
                .read_data    (bank_data[k])
            );
        end
    endgenerate

    // Window rows from the banks, the outer rows as lane fields only
    wire [27:0] bank_fields [0:3];

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : fields
            assign bank_fields[b] = {bank_data[b][63], bank_data[b][16:13], bank_data[b][62:40]};
        end

        for (b = 0; b < 64; b = b + 1) begin : middle_mux
            wire [3:0] bit_of_bank = {bank_data[3][b], bank_data[2][b], bank_data[1][b], bank_data[0][b]};

            assign window_middle[b] = |(middle_select & bit_of_bank);
        end

        for (b = 0; b < 28; b = b + 1) begin : outer_mux
            wire [3:0] bit_of_bank = {bank_fields[3][b], bank_fields[2][b], bank_fields[1][b], bank_fields[0][b]};

            assign window_top[b]    = |(top_select & bit_of_bank);
            assign window_bottom[b] = |(bottom_select & bit_of_bank);
        end
    endgenerate

    assign track_read_ready = ready;
    assign record_offered   = offered;
    assign empty            = fill_complete & ~fill_valid;

endmodule
