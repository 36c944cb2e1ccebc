// SRAM access counter and check
`timescale 1ns / 1ps

module vct_access_count;

    localparam int READ_BANKS  = 4;
    localparam int WRITE_BANKS = 18;
    localparam int SHOWN_ERRORS = 10;

    string counts_file = "";

    longint cycles = 0;
    longint read_band_reads  [READ_BANKS];
    longint read_band_writes [READ_BANKS];
    longint write_band_reads [WRITE_BANKS];
    longint write_band_writes[WRITE_BANKS];

    // Accesses by reason
    longint fills          = 0;
    longint window_reads   = 0;
    longint landing_reads  = 0;
    longint drain_reads    = 0;
    longint stores         = 0;
    longint errors         = 0;
    longint skipped_cycles = 0;

    vct_tb bench ();

    initial begin
        void'($value$plusargs("counts=%s", counts_file));
        for (int k = 0; k < READ_BANKS; k++) begin
            read_band_reads[k]  = 0;
            read_band_writes[k] = 0;
        end
        for (int k = 0; k < WRITE_BANKS; k++) begin
            write_band_reads[k]  = 0;
            write_band_writes[k] = 0;
        end
    end

    // Count every core clock edge
    always @(posedge bench.dut.clk)
        cycles <= cycles + 1;

    // Count the cycles with chip enable, writes apart
    genvar b;
    generate
        for (b = 0; b < READ_BANKS; b = b + 1) begin : read_bank
            always @(posedge bench.dut.clk) begin
                if (bench.dut.u_read_band.bank[b].u_sram.chip_enable === 1'b1) begin
                    if (bench.dut.u_read_band.bank[b].u_sram.write_enable === 1'b1)
                        read_band_writes[b] <= read_band_writes[b] + 1;
                    else
                        read_band_reads[b] <= read_band_reads[b] + 1;
                end
            end
        end

        for (b = 0; b < WRITE_BANKS; b = b + 1) begin : write_bank
            always @(posedge bench.dut.clk) begin
                if (bench.dut.u_write_band.bank[b].u_sram.chip_enable === 1'b1) begin
                    if (bench.dut.u_write_band.bank[b].u_sram.write_enable === 1'b1)
                        write_band_writes[b] <= write_band_writes[b] + 1;
                    else
                        write_band_reads[b] <= write_band_reads[b] + 1;
                end
            end
        end
    endgenerate

    // Bank pins and the reason for each access, a bit a bank
    // A landing's bank is taken from the row registers, the bank that holds its row, and not from the
    // pipeline's bank select, so a wrong select shows as well as a wide enable.
    wire [READ_BANKS-1:0]  read_chip_enable;
    wire [READ_BANKS-1:0]  read_write_enable;
    wire [READ_BANKS-1:0]  window_read_due;
    wire [WRITE_BANKS-1:0] write_chip_enable;
    wire [WRITE_BANKS-1:0] write_write_enable;
    wire [WRITE_BANKS-1:0] landing_read_due;
    wire [WRITE_BANKS-1:0] drain_read_due;
    wire [WRITE_BANKS-1:0] store_due;

    wire       read_enable   = bench.dut.u_read_band.read_enable;
    wire [1:0] middle_row    = bench.dut.u_read_band.read_row_low;
    wire [1:0] top_row       = middle_row - 2'd1;
    wire [1:0] bottom_row    = middle_row + 2'd1;
    wire       top_enable    = bench.dut.u_read_band.read_top_enable;
    wire       bottom_enable = bench.dut.u_read_band.read_bottom_enable;

    wire        landing_advance = bench.dut.u_write_band.p0_advance === 1'b1
                                & bench.dut.u_write_band.p0_drop === 1'b0;
    wire        landing_stored  = bench.dut.u_write_band.p3_valid === 1'b1
                                & bench.dut.u_write_band.p3_drop === 1'b0;
    wire        drain_issued    = bench.dut.u_write_band.drain_issue === 1'b1;
    wire [11:0] landing_row     = {1'b0, bench.dut.u_write_band.p0_row};
    wire [11:0] stored_row      = {1'b0, bench.dut.u_write_band.p3_row};
    wire [11:0] drain_row       = {1'b0, bench.dut.u_write_band.drain_row};

    generate
        for (b = 0; b < READ_BANKS; b = b + 1) begin : read_reason
            assign read_chip_enable[b]  = bench.dut.u_read_band.bank[b].u_sram.chip_enable;
            assign read_write_enable[b] = bench.dut.u_read_band.bank[b].u_sram.write_enable;
            assign window_read_due[b]   = read_enable === 1'b1
                                        & (middle_row === b
                                         | (top_enable === 1'b1 & top_row === b)
                                         | (bottom_enable === 1'b1 & bottom_row === b));
        end

        for (b = 0; b < WRITE_BANKS; b = b + 1) begin : write_reason
            wire [11:0] held_row = bench.dut.u_write_band.bank[b].row_register;

            assign write_chip_enable[b]  = bench.dut.u_write_band.bank[b].u_sram.chip_enable;
            assign write_write_enable[b] = bench.dut.u_write_band.bank[b].u_sram.write_enable;
            assign landing_read_due[b]   = landing_advance & (held_row === landing_row);
            assign drain_read_due[b]     = drain_issued & (held_row === drain_row);
            assign store_due[b]          = landing_stored & (held_row === stored_row);
        end
    endgenerate

    function automatic void access_fault(string text);
        errors++;
        if (errors <= SHOWN_ERRORS)
            $error("access check error: cycle %0d, %s", cycles, text);
    endfunction

    // Hold every chip-enable cycle to its reason
    // A fill is due one edge after the read band accepts a record, in the bank of the record's row.
    // Checks start one edge after the first core reset, since the banks are unknown before it.
    logic [READ_BANKS-1:0] fill_due = '0;
    bit                    checking = 1'b0;

    always @(posedge bench.dut.clk) begin
        if (!checking) begin
            skipped_cycles++;
        end else begin
            for (int k = 0; k < READ_BANKS; k++) begin
                if (read_chip_enable[k] !== 1'b0 && read_chip_enable[k] !== 1'b1) begin
                    access_fault($sformatf("read band bank %0d: chip enable unknown", k));
                end else if (read_chip_enable[k] === 1'b0) begin
                    if (fill_due[k] | window_read_due[k])
                        access_fault($sformatf("read band bank %0d: %s due, bank not enabled", k,
                                               fill_due[k] ? "fill" : "window read"));
                end else if (read_write_enable[k] === 1'b1) begin
                    if (!fill_due[k])
                        access_fault($sformatf("read band bank %0d: write with no accepted record", k));
                    else if (window_read_due[k])
                        access_fault($sformatf("read band bank %0d: fill in a window read of the bank", k));
                    else
                        fills++;
                end else if (read_write_enable[k] === 1'b0) begin
                    if (!window_read_due[k])
                        access_fault($sformatf("read band bank %0d: read outside the window rows", k));
                    else if (fill_due[k])
                        access_fault($sformatf("read band bank %0d: read in place of a due fill", k));
                    else
                        window_reads++;
                end else begin
                    access_fault($sformatf("read band bank %0d: write enable unknown", k));
                end
            end

            for (int k = 0; k < WRITE_BANKS; k++) begin
                if (write_chip_enable[k] !== 1'b0 && write_chip_enable[k] !== 1'b1) begin
                    access_fault($sformatf("write band bank %0d: chip enable unknown", k));
                end else if (write_chip_enable[k] === 1'b0) begin
                    if (store_due[k] | landing_read_due[k] | drain_read_due[k])
                        access_fault($sformatf("write band bank %0d: %s due, bank not enabled", k,
                                               store_due[k] ? "store" : landing_read_due[k] ? "landing read" : "drain read"));
                end else if (write_write_enable[k] === 1'b1) begin
                    if (!store_due[k])
                        access_fault($sformatf("write band bank %0d: write with no stored landing", k));
                    else if (landing_read_due[k] | drain_read_due[k])
                        access_fault($sformatf("write band bank %0d: store in a cycle with a read due", k));
                    else
                        stores++;
                end else if (write_write_enable[k] === 1'b0) begin
                    if (store_due[k])
                        access_fault($sformatf("write band bank %0d: read in place of a due store", k));
                    else if (landing_read_due[k] & drain_read_due[k])
                        access_fault($sformatf("write band bank %0d: landing and drain read due together", k));
                    else if (landing_read_due[k])
                        landing_reads++;
                    else if (drain_read_due[k])
                        drain_reads++;
                    else
                        access_fault($sformatf("write band bank %0d: read with no advancing landing or issued drain word", k));
                end else begin
                    access_fault($sformatf("write band bank %0d: write enable unknown", k));
                end
            end
        end

        // Note the records accepted at this edge, then arm after the first reset
        for (int k = 0; k < READ_BANKS; k++)
            fill_due[k] = bench.dut.u_read_band.reset === 1'b0
                        & bench.dut.u_read_band.track_read_valid === 1'b1
                        & bench.dut.u_read_band.track_read_ready === 1'b1
                        & bench.dut.u_read_band.accept_row[1:0] === k;
        if (bench.dut.reset === 1'b1)
            checking = 1'b1;
    end

    // Write the counts and the verdict when the bench ends
    final begin
        longint accesses;
        int     file;

        if (counts_file != "") begin
            file = $fopen(counts_file, "w");
            $fdisplay(file, "# generated\tc0/access_count.sv on the bench (make c0-access-counts)");
            $fdisplay(file, "# run\t%s", bench.test_name);
            $fdisplay(file, "# simulated_ns\t%0.3f", $realtime);
            $fdisplay(file, "# clock_cycles\t%0d", cycles);
            $fdisplay(file, "# blocks\t%0d", bench.total_blocks);
            $fdisplay(file, "# first_candidate_cycle\t%0d", bench.first_candidate_cycle);
            $fdisplay(file, "# last_vector_cycle\t%0d", bench.last_vector_cycle);
            $fdisplay(file, "instance\treads\twrites");
            for (int k = 0; k < READ_BANKS; k++)
                $fdisplay(file, "u_read_band/bank[%0d].u_sram/u_macro\t%0d\t%0d", k, read_band_reads[k], read_band_writes[k]);
            for (int k = 0; k < WRITE_BANKS; k++)
                $fdisplay(file, "u_write_band/bank[%0d].u_sram/u_macro\t%0d\t%0d", k, write_band_reads[k], write_band_writes[k]);
            $fclose(file);
            $display("access count: wrote %s after %0d clock cycles", counts_file, cycles);
        end

        accesses = fills + window_reads + landing_reads + drain_reads + stores;
        $display("access check: read band %0d fills, %0d window reads", fills, window_reads);
        $display("access check: write band %0d landing reads, %0d drain reads, %0d stores",
                 landing_reads, drain_reads, stores);
        $display("access check: %0d cycles before the first core reset left out", skipped_cycles);
        if (errors != 0)
            $error("access check: FAIL, %0d chip-enable cycles without their reason or reasons without one", errors);
        else if (accesses == 0)
            $error("access check: FAIL, no access was checked");
        else
            $display("access check: PASS, %0d accesses, each with its reason", accesses);
    end

endmodule
