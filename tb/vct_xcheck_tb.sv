// Control outputs after reset, four-state
`timescale 1ns / 1ps

module vct_xcheck_tb;

  // Ports of the design
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic candidate_valid = 1'b0;
  wire candidate_ready;
  logic [289:0] candidate_data = '0;
  logic track_read_valid = 1'b0;
  wire track_read_ready;
  logic [63:0] track_read_data = '0;
  wire track_write_valid;
  logic track_write_ready = 1'b1;
  wire [63:0] track_write_data;
  wire vector_valid;
  logic vector_ready = 1'b1;
  wire [31:0] vector_data;
  logic pclk = 1'b0;
  logic presetn_drive = 1'b0;
  wire presetn;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  bit undriven_presetn = 1'b0;
  bit checking = 1'b0;
  bit failed = 1'b0;
  int checked_samples = 0;

  // The bad input for the check's own test: presetn left floating
  assign presetn = undriven_presetn ? 1'bz : presetn_drive;

  vct dut (
    .clk(clk),
    .rst_n(rst_n),
    .candidate_valid(candidate_valid),
    .candidate_ready(candidate_ready),
    .candidate_data(candidate_data),
    .track_read_valid(track_read_valid),
    .track_read_ready(track_read_ready),
    .track_read_data(track_read_data),
    .track_write_valid(track_write_valid),
    .track_write_ready(track_write_ready),
    .track_write_data(track_write_data),
    .vector_valid(vector_valid),
    .vector_ready(vector_ready),
    .vector_data(vector_data),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL: %s at %0.3f ns", message, $realtime);
      $finish;
    end
  endtask

  // Clocks
  always #0.3335 clk = ~clk;
  initial begin
    #1.7;
    forever #2.5 pclk = ~pclk;
  end

  // Check every control output on both clocks once the resets have acted
  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown({candidate_ready, track_read_ready, track_write_valid, vector_valid}))
        fail($sformatf("stream control output unknown: candidate_ready %b, track_read_ready %b, track_write_valid %b, vector_valid %b",
                       candidate_ready, track_read_ready, track_write_valid, vector_valid));
      checked_samples++;
    end
  end

  always @(negedge pclk) begin
    if (checking && $isunknown({apb_pready, apb_pslverr}))
      fail($sformatf("APB control output unknown: apb_pready %b, apb_pslverr %b", apb_pready, apb_pslverr));
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    while (apb_pready !== 1'b1 && waited < 200) begin
      @(negedge pclk);
      waited++;
    end
    if (apb_pready !== 1'b1) fail($sformatf("APB access to %03h got no apb_pready", address));
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin : main
    undriven_presetn = $test$plusargs("undriven_presetn");
    $display("vct_xcheck_tb: control outputs after reset%s", undriven_presetn ? ", presetn left undriven" : "");

    // Both resets from time 0; check from the fifth edge of the slower clock on
    #30;
    checking = 1'b1;
    #12.1;
    presetn_drive = 1'b1;
    #20.3;
    rst_n = 1'b1;

    // Registers and a short burst of traffic
    apb_access(1'b1, 12'h004, 32'h0005_000F);
    apb_access(1'b0, 12'h000, 32'h0);
    apb_access(1'b0, 12'h008, 32'h0);
    apb_access(1'b0, 12'h010, 32'h0);
    @(negedge clk);
    candidate_valid = 1'b1;
    track_read_valid = 1'b1;
    candidate_data = {1'b0, 1'b1, 1'b1, 287'h0};
    repeat (400) @(negedge clk);
    candidate_valid = 1'b0;
    track_read_valid = 1'b0;
    apb_access(1'b0, 12'h00C, 32'h0);
    repeat (400) @(negedge clk);
    if (!failed) begin
      $display("vct_xcheck_tb: %0d samples of the stream controls and the APB controls known", checked_samples);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
