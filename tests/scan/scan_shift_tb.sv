// Scan shift testbench
`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS = 16;
    localparam int PATTERN = 256;
    localparam int LONGEST = 4096;
    localparam int CYCLES_MAX = LONGEST + PATTERN;
    localparam int WINDOW_MIN = 64;

    // Shift mode: both clocks at 100 MHz, scan_en and test_mode high, resets released
    logic clk = 1'b0;
    logic pclk = 1'b0;
    logic rst_n = 1'b1;
    logic presetn = 1'b1;
    logic scan_en = 1'b1;
    logic test_mode = 1'b1;
    logic [15:0] scan_in = '0;
    logic [15:0] scan_out;

    always #5 clk = ~clk;
    always #5 pclk = ~pclk;

    // Functional inputs held at 0
    logic candidate_valid = 1'b0;
    logic [289:0] candidate_data = '0;
    logic candidate_ready;
    logic track_read_valid = 1'b0;
    logic [63:0] track_read_data = '0;
    logic track_read_ready;
    logic track_write_valid;
    logic [63:0] track_write_data;
    logic track_write_ready = 1'b0;
    logic vector_valid;
    logic [31:0] vector_data;
    logic vector_ready = 1'b0;
    logic apb_psel = 1'b0;
    logic apb_penable = 1'b0;
    logic apb_pwrite = 1'b0;
    logic [11:0] apb_paddr = '0;
    logic [31:0] apb_pwdata = '0;
    logic [31:0] apb_prdata;
    logic apb_pready;
    logic apb_pslverr;

    vct u_vct (.*);

    int length [CHAINS];
    int inversions [CHAINS];
    bit stimulus [CHAINS][CYCLES_MAX];
    bit response [CHAINS][CYCLES_MAX];

    // Read the chain table that the layout database gave
    task automatic read_table();
        string path;
        string line;
        string first;
        string last;
        int file;
        int chain;
        int flops;
        int inverters;
        int items;
        int rows;
        bit found [CHAINS];
        rows = 0;
        found = '{default: 1'b0};
        if (!$value$plusargs("chains=%s", path))
            $fatal(1, "scan shift: no chain table (+chains=FILE)");
        file = $fopen(path, "r");
        if (file == 0)
            $fatal(1, "scan shift: cannot open %s", path);
        while ($fgets(line, file)) begin
            items = $sscanf(line, "%d %d %d %s %s", chain, flops, inverters, first, last);
            if (items != 5)
                $fatal(1, "scan shift: unreadable line in %s: %s", path, line);
            if (chain < 0 || chain >= CHAINS || found[chain] || flops < 1 || flops > LONGEST)
                $fatal(1, "scan shift: bad row in %s: %s", path, line);
            found[chain] = 1'b1;
            length[chain] = flops;
            inversions[chain] = inverters;
            rows++;
        end
        $fclose(file);
        if (rows != CHAINS)
            $fatal(1, "scan shift: %0d chains in %s, not %0d", rows, path, CHAINS);
    endtask

    // Find the delay and polarity at which a chain's output repeats its input
    function automatic int measured_delay(int chain, int cycles, output bit inverted);
        for (int delay = 0; delay <= cycles - WINDOW_MIN; delay++) begin
            for (int polarity = 0; polarity < 2; polarity++) begin
                bit same;
                same = 1'b1;
                for (int t = delay; t < cycles && same; t++)
                    same = response[chain][t] == (stimulus[chain][t - delay] ^ polarity[0]);
                if (same) begin
                    inverted = polarity[0];
                    return delay;
                end
            end
        end
        inverted = 1'b0;
        return -1;
    endfunction

    initial begin
        int cycles;
        int failures;
        failures = 0;
        read_table();
        cycles = 0;
        for (int chain = 0; chain < CHAINS; chain++)
            cycles = length[chain] > cycles ? length[chain] : cycles;
        cycles += PATTERN;
        $display("scan shift: %0d cycles of shift on %0d chains", cycles, CHAINS);

        // Shift random bits in on the falling edge, sampling each output before driving
        for (int t = 0; t < cycles; t++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                response[chain][t] = scan_out[chain];
                stimulus[chain][t] = 1'($urandom);
                scan_in[chain] = stimulus[chain][t];
            end
            if (t % 500 == 0)
                $display("scan shift: cycle %0d", t);
        end

        // Judge each chain: the output is the input delayed by its length, inverted by its parity
        for (int chain = 0; chain < CHAINS; chain++) begin
            bit inverted;
            bit expected;
            bit pass;
            int delay;
            string seen;
            string wanted;
            expected = inversions[chain][0];
            delay = measured_delay(chain, cycles, inverted);
            pass = delay == length[chain] && inverted == expected;
            seen = inverted ? "inverted" : "true";
            wanted = expected ? "inverted" : "true";
            if (!pass)
                failures++;
            if (delay < 0)
                $display("scan shift: FAIL  chain %2d: %0d flip-flops expected, the output never follows the input",
                         chain, length[chain]);
            else
                $display("scan shift: %s  chain %2d: output follows input %0d cycles later, %s (expected %0d, %s)",
                         pass ? "pass" : "FAIL", chain, delay, seen, length[chain], wanted);
        end
        if (failures != 0)
            $fatal(1, "scan shift: %0d of %0d chains failed", failures, CHAINS);
        $display("scan shift: all %0d chains passed", CHAINS);
        $finish;
    end

endmodule
