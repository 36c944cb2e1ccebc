// Tracker top-level testbench
`timescale 1ns / 1ps

module vct_tb;

  // Case limits
  localparam int MAX_WORDS = 16384;
  localparam int MAX_STRIPES = 8;
  localparam int META_WORDS = 64;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_DROP_COUNT = 12'h00C;
  localparam logic [11:0] ADDR_BLOCK_COUNT = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h5643_5401;
  localparam logic [31:0] CONFIG_RESET = 32'h0437_00FF;
  localparam logic [31:0] CONFIG_MASK = 32'h07FF_00FF;

  // Timing
  localparam longint RESET_PS = 20000;
  localparam longint PCLK_HALF_PS = 2500;
  localparam int APB_TIMEOUT_PCLK = 400;
  localparam int CONFIG_SETTLE_PCLK = 12;
  localparam int STALL_LIMIT_CYCLES = 20000;

  // Stream identifiers for the traffic shapers
  localparam int CANDIDATE_STREAM = 0;
  localparam int READ_STREAM = 1;
  localparam int VECTOR_STREAM = 2;
  localparam int WRITE_STREAM = 3;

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
  logic track_write_ready = 1'b0;
  wire [63:0] track_write_data;
  wire vector_valid;
  logic vector_ready = 1'b0;
  wire [31:0] vector_data;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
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

  // Run options
  string test_name = "workload";
  string case_name = "";
  string case_dir = "";
  int seed = 1;
  real period_ns = 0.667;
  bit configured = 1'b0;
  bit failed = 1'b0;
  bit stall_mode = 1'b0;
  bit background_reads = 1'b0;
  int candidate_throttle_pct = 100;

  // Clock timing in picoseconds
  longint clk_period_ps = 667;
  longint clk_high_ps = 333;
  longint clk_low_ps = 334;
  longint pclk_phase_ps = 1000;

  // Case contents
  logic [31:0] meta [0:META_WORDS-1];
  logic [289:0] candidates [0:MAX_WORDS-1];
  logic [63:0] track_reads [0:MAX_WORDS-1];
  logic [31:0] vectors [0:MAX_WORDS-1];
  logic [63:0] track_writes [0:MAX_WORDS-1];
  int stripes = 0;
  int stripe_width [0:MAX_STRIPES-1];
  int stripe_height [0:MAX_STRIPES-1];
  int stripe_start [0:MAX_STRIPES];
  logic [31:0] stripe_config [0:MAX_STRIPES-1];
  int total_blocks = 0;
  int case_drops = 0;
  logic [1:0] case_status = 2'b00;
  int case_block_count = 0;

  // Random number states, one per process so that runs repeat on every simulator
  logic [31:0] rng_stream [0:3];
  logic [31:0] rng_sequence = 32'h1;
  int shaper_pct [0:3];
  int shaper_left [0:3];

  // Stream state, in positions since the last core reset
  bit streams_on = 1'b0;
  int stream_passes = 0;
  int candidate_position = 0;
  int read_position = 0;
  int vector_position = 0;
  int write_position = 0;
  bit candidate_taken = 1'b0;
  bit read_taken = 1'b0;
  bit vector_held = 1'b0;
  bit write_held = 1'b0;
  logic [31:0] vector_last = '0;
  logic [63:0] write_last = '0;
  int vector_stripe = -1;
  int restarts = 0;
  int progress_step = 1024;
  longint core_cycle = 0;
  longint first_candidate_cycle = -1;
  longint last_vector_cycle = -1;
  longint last_activity_cycle = 0;
  longint watchdog_cycles = 0;

  // Flag flips applied to the candidates of the next passes
  int flip_frame_index = -1;
  int flip_row_index = -1;
  int flip_range_first = 0;
  int flip_range_last = 0;

  // Core reset bookkeeping in clk edges
  int core_low_edges = 0;
  int core_high_edges = 0;
  int core_low_length = 0;
  bit core_quiet = 1'b0;
  bit core_reset_acted = 1'b0;

  // APB reset bookkeeping in pclk edges
  int apb_low_edges = 0;
  int apb_high_edges = 0;
  int apb_low_length = 0;
  bit apb_quiet = 1'b0;
  bit apb_reset_acted = 1'b0;

  // Register expectations
  logic [31:0] config_value = CONFIG_RESET;
  int config_quiet_pclk = 0;
  bit config_writing = 1'b0;
  logic [1:0] status_expected = 2'b00;
  bit flip_sync_pending = 1'b0;
  int passes_since_reset = 0;
  int apb_accesses = 0;
  longint apb_last_activity_ps = 0;
  longint apb_last_end_ps = -1;
  longint core_fall_ps = -1;
  longint core_rise_ps = -1;
  bit first_pass_armed = 1'b0;
  bit hold_stripe_end = 1'b0;

  // ---------------------------------------------------------------------------
  // Helpers

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] x;
    x = (state == 32'h0) ? 32'h9E37_79B9 : state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic int sequence_random(input int range);
    rng_sequence = next_random(rng_sequence);
    return (range <= 1) ? 0 : int'(rng_sequence % range);
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  task automatic wait_ps(input longint delay);
    if (delay > 0) #(delay / 1000.0);
  endtask

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL: %s (test %s, case %s, seed %0d, %0.3f ns)", message, test_name, case_name, seed, $realtime);
      $finish;
    end
  endtask

  function automatic int stripe_of(input int index);
    for (int s = 0; s < stripes; s++) begin
      if (index < stripe_start[s + 1]) return s;
    end
    return stripes - 1;
  endfunction

  function automatic string block_name(input int position);
    int index;
    int s;
    int local_index;
    index = position % total_blocks;
    s = stripe_of(index);
    local_index = index - stripe_start[s];
    return $sformatf("pass %0d stripe %0d row %0d column %0d", position / total_blocks, s,
                     local_index / stripe_width[s], local_index % stripe_width[s]);
  endfunction

  function automatic string vector_text(input logic [31:0] v);
    return $sformatf("%08h (x %0d, y %0d, frozen %0d, confidence %0d)", v, $signed(v[11:0]), $signed(v[22:12]),
                     v[23], v[31:24]);
  endfunction

  function automatic string record_text(input logic [63:0] r);
    return $sformatf("%016h (valid %0d, tracked %0d,%0d, previous %0d,%0d, confidence %0d, hysteresis %0d, flips %0d)",
                     r, r[63], $signed(r[51:40]), $signed(r[62:52]), $signed(r[28:17]), $signed(r[39:29]),
                     r[16:7], r[6:4], r[3:0]);
  endfunction

  // A clock edge at the same instant as a reset edge would make the outcome depend on event order
  function automatic bit near_clock_edge(input longint t);
    longint core_phase;
    longint apb_phase;
    core_phase = t % clk_period_ps;
    apb_phase = (t - pclk_phase_ps) % PCLK_HALF_PS;
    if (apb_phase < 0) apb_phase += PCLK_HALF_PS;
    return core_phase < 5 || core_phase > clk_period_ps - 5 || (core_phase > clk_low_ps - 5 && core_phase < clk_low_ps + 5)
           || apb_phase < 5 || apb_phase > PCLK_HALF_PS - 5;
  endfunction

  task automatic align_async();
    longint target;
    target = now_ps() + 1 + sequence_random(int'(clk_period_ps));
    while (near_clock_edge(target)) target += 7;
    wait_ps(target - now_ps());
  endtask

  function automatic longint reset_length(input longint start);
    longint length;
    length = RESET_PS;
    while (near_clock_edge(start + length)) length += 7;
    return length;
  endfunction

  // ---------------------------------------------------------------------------
  // Case loading

  task automatic load_file_check(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) fail({"cannot open ", path});
    $fclose(descriptor);
  endtask

  task automatic load_case();
    logic [289:0] mark_candidate;
    logic [63:0] mark_record;
    logic [31:0] mark_vector;
    int index;
    mark_candidate = {10{29'h15A3_C96E}};
    mark_record = 64'hDEAD_5A17_0BAD_F00D;
    mark_vector = 32'hDEAD_F00D;
    for (int i = 0; i < META_WORDS; i++) meta[i] = 32'hFFFF_FFFF;
    for (int i = 0; i < MAX_WORDS; i++) begin
      candidates[i] = mark_candidate;
      track_reads[i] = mark_record;
      vectors[i] = mark_vector;
      track_writes[i] = mark_record;
    end
    load_file_check({case_dir, "/meta.hex"});
    load_file_check({case_dir, "/candidates.hex"});
    load_file_check({case_dir, "/track_read.hex"});
    load_file_check({case_dir, "/vectors.hex"});
    load_file_check({case_dir, "/track_write.hex"});
    if (failed) return;
    $readmemh({case_dir, "/meta.hex"}, meta);
    $readmemh({case_dir, "/candidates.hex"}, candidates);
    $readmemh({case_dir, "/track_read.hex"}, track_reads);
    $readmemh({case_dir, "/vectors.hex"}, vectors);
    $readmemh({case_dir, "/track_write.hex"}, track_writes);

    // Check the stripe list against the totals
    stripes = int'(meta[0]);
    if (stripes < 1 || stripes > MAX_STRIPES) begin
      fail($sformatf("meta.hex gives %0d stripes", stripes));
      return;
    end
    stripe_start[0] = 0;
    for (int s = 0; s < stripes; s++) begin
      if (meta[1 + 2 * s] > 255 || meta[2 + 2 * s] > 2047) fail($sformatf("meta.hex stripe %0d has no legal size", s));
      stripe_width[s] = int'(meta[1 + 2 * s]) + 1;
      stripe_height[s] = int'(meta[2 + 2 * s]) + 1;
      stripe_config[s] = {5'b0, meta[2 + 2 * s][10:0], 8'b0, meta[1 + 2 * s][7:0]};
      stripe_start[s + 1] = stripe_start[s] + stripe_width[s] * stripe_height[s];
    end
    total_blocks = stripe_start[stripes];
    index = 2 * stripes + 1;
    if (total_blocks > MAX_WORDS || total_blocks < 1) begin
      fail($sformatf("case has %0d blocks, outside 1 to %0d", total_blocks, MAX_WORDS));
      return;
    end
    for (int k = 0; k < 4; k++) begin
      if (int'(meta[index + k]) != total_blocks)
        fail($sformatf("meta.hex word %0d gives %0d, the stripes give %0d", index + k, meta[index + k], total_blocks));
    end
    case_drops = int'(meta[index + 4]);
    case_status = meta[index + 5][1:0];
    case_block_count = int'(meta[index + 6]);
    if (meta[index + 6] == 32'hFFFF_FFFF) fail("meta.hex is short");

    // Check the file lengths against the totals
    if (candidates[total_blocks - 1] === mark_candidate || (total_blocks < MAX_WORDS && candidates[total_blocks] !== mark_candidate))
      fail("candidates.hex length differs from meta.hex");
    if (track_reads[total_blocks - 1] === mark_record || (total_blocks < MAX_WORDS && track_reads[total_blocks] !== mark_record))
      fail("track_read.hex length differs from meta.hex");
    if (vectors[total_blocks - 1] === mark_vector || (total_blocks < MAX_WORDS && vectors[total_blocks] !== mark_vector))
      fail("vectors.hex length differs from meta.hex");
    if (track_writes[total_blocks - 1] === mark_record || (total_blocks < MAX_WORDS && track_writes[total_blocks] !== mark_record))
      fail("track_write.hex length differs from meta.hex");

    progress_step = (total_blocks >= 4096) ? 2048 : (total_blocks >= 1024 ? 512 : 128);
    $display("case %s: %0d stripes, %0d blocks, %0d drops, STATUS %0d, BLOCK_COUNT %0d", case_name, stripes, total_blocks,
             case_drops, case_status, case_block_count);
    for (int s = 0; s < stripes; s++) $display("  stripe %0d: W %0d, H %0d", s, stripe_width[s], stripe_height[s]);
  endtask

  // Drop storm: a generated case in which every block's track lands 64 rows down and is dropped
  bit storm = 1'b0;
  localparam logic [31:0] STORM_VECTOR = {8'd16, 1'b0, 11'd1023, 12'd0};
  localparam logic [31:0] STORM_CONFIG = {5'b0, 11'd255, 8'b0, 8'd255};

  function automatic logic [31:0] storm_hash(input int index);
    return next_random(32'h51A7_0000 ^ index) ^ next_random(index + 1);
  endfunction

  function automatic logic [289:0] storm_candidate(input int index);
    int s;
    int local_index;
    logic [31:0] hash;
    logic [289:0] word;
    s = stripe_of(index);
    local_index = index - stripe_start[s];
    hash = storm_hash(index);
    for (int i = 0; i < 8; i++) begin
      word[33 * i +: 12] = 12'd0;
      word[33 * i + 12 +: 11] = 11'd1023;
      word[33 * i + 23 +: 10] = {hash[i * 4 +: 4], 6'd0} ^ 10'(i * 37);
    end
    word[264 +: 12] = hash[11:0];
    word[276 +: 11] = hash[22:12];
    word[287] = local_index == 0;
    word[288] = local_index % stripe_width[s] == 0;
    word[289] = 1'b1;
    return word;
  endfunction

  function automatic logic [63:0] case_track_read(input int index);
    return storm ? {storm_hash(index), storm_hash(index + 7)} : track_reads[index];
  endfunction

  function automatic logic [31:0] case_vector(input int index);
    return storm ? STORM_VECTOR : vectors[index];
  endfunction

  function automatic logic [63:0] case_track_write(input int index);
    return storm ? 64'h0 : track_writes[index];
  endfunction

  function automatic logic [289:0] candidate_word(input int position);
    int index;
    int s;
    logic [289:0] word;
    index = position % total_blocks;
    word = storm ? storm_candidate(index) : candidates[index];
    if (index == flip_frame_index) word[287] = ~word[287];
    if (index == flip_row_index) word[288] = ~word[288];
    if (index >= flip_range_first && index < flip_range_last) begin
      s = stripe_of(index);
      if ((index - stripe_start[s]) % stripe_width[s] != 0) word[288] = 1'b1;
    end
    return word;
  endfunction

  function automatic logic [289:0] junk_candidate(input int stream);
    logic [289:0] word;
    for (int k = 0; k < 10; k++) begin
      rng_stream[stream] = next_random(rng_stream[stream]);
      word[k * 29 +: 29] = rng_stream[stream][28:0];
    end
    return word;
  endfunction

  // ---------------------------------------------------------------------------
  // Traffic shaping: random phases of 0 % to 100 % duty on each stream

  function automatic bit shaper_go(input int stream);
    int choice;
    if (!stall_mode) begin
      if (stream == CANDIDATE_STREAM && candidate_throttle_pct < 100) begin
        rng_stream[stream] = next_random(rng_stream[stream]);
        return int'(rng_stream[stream] % 100) < candidate_throttle_pct;
      end
      return 1'b1;
    end
    if (shaper_left[stream] <= 0) begin
      rng_stream[stream] = next_random(rng_stream[stream]);
      choice = int'(rng_stream[stream] % 8);
      case (choice)
        0: shaper_pct[stream] = 0;
        1: shaper_pct[stream] = 10;
        2: shaper_pct[stream] = 30;
        3: shaper_pct[stream] = 50;
        4: shaper_pct[stream] = 70;
        5: shaper_pct[stream] = 90;
        default: shaper_pct[stream] = 100;
      endcase
      rng_stream[stream] = next_random(rng_stream[stream]);
      shaper_left[stream] = 4 + int'(rng_stream[stream] % 200);
    end
    shaper_left[stream]--;
    rng_stream[stream] = next_random(rng_stream[stream]);
    return int'(rng_stream[stream] % 100) < shaper_pct[stream];
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks

  initial begin : core_clock
    wait (configured);
    forever begin
      wait_ps(clk_low_ps);
      clk = 1'b1;
      wait_ps(clk_high_ps);
      clk = 1'b0;
    end
  end

  initial begin : apb_clock
    wait (configured);
    wait_ps(pclk_phase_ps);
    forever begin
      pclk = 1'b1;
      wait_ps(PCLK_HALF_PS);
      pclk = 1'b0;
      wait_ps(PCLK_HALF_PS);
    end
  end

  // ---------------------------------------------------------------------------
  // Reset edge counters. The design's synchronizers take three edges to assert or release its
  // reset and its flops act on the edge after, so outputs may change at the fourth edge of each.

  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
    if (rst_n !== 1'b1) begin
      if (core_low_edges < 1000000) core_low_edges <= core_low_edges + 1;
      core_high_edges <= 0;
    end else begin
      if (core_high_edges == 0) core_low_length <= core_low_edges;
      core_low_edges <= 0;
      if (core_high_edges < 1000000) core_high_edges <= core_high_edges + 1;
    end
  end

  always @(posedge pclk) begin
    if (presetn !== 1'b1) begin
      if (apb_low_edges < 1000000) apb_low_edges <= apb_low_edges + 1;
      apb_high_edges <= 0;
    end else begin
      if (apb_high_edges == 0) apb_low_length <= apb_low_edges;
      apb_low_edges <= 0;
      if (apb_high_edges < 1000000) apb_high_edges <= apb_high_edges + 1;
    end
  end

  // Quiet window for the edge ahead: from the fifth edge after assertion to the fourth after release.
  // In test_mode the synchronizers are bypassed: from the second edge to the first.
  function automatic int quiet_first_edge();
    return (test_mode === 1'b1) ? 2 : 5;
  endfunction

  function automatic bit quiet_ahead(input logic reset_n, input int low_edges, input int high_edges, input int low_length);
    int length;
    if (reset_n !== 1'b1) return low_edges + 1 >= quiet_first_edge();
    length = (high_edges == 0) ? low_edges : low_length;
    return length >= quiet_first_edge() - 1 && high_edges + 1 <= quiet_first_edge() - 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Stream engine. It runs on the falling edge of clk: the design's outputs are stable then, and
  // what the bench drives is sampled at the next rising edge together with them.

  task automatic restart_streams();
    // A pass in progress starts again from block (0,0); idle streams stay idle
    if (vector_position >= stream_passes * total_blocks && write_position >= stream_passes * total_blocks)
      stream_passes = 0;
    else
      stream_passes = 1;
    restarts++;
    candidate_position = 0;
    read_position = 0;
    vector_position = 0;
    write_position = 0;
    candidate_taken = 1'b0;
    read_taken = 1'b0;
    vector_held = 1'b0;
    write_held = 1'b0;
    candidate_valid = 1'b0;
    track_read_valid = 1'b0;
    vector_stripe = -1;
    passes_since_reset = 0;
    status_expected = 2'b00;
    flip_sync_pending = 1'b0;
    first_candidate_cycle = -1;
    drop_count_read = 0;
  endtask

  task automatic check_quiet_ports();
    if (candidate_ready !== 1'b0) fail("candidate_ready is not 0 during core reset");
    if (track_read_ready !== 1'b0) fail("track_read_ready is not 0 during core reset");
    if (vector_valid !== 1'b0) fail("vector_valid is not 0 during core reset");
    if (track_write_valid !== 1'b0) fail("track_write_valid is not 0 during core reset");
  endtask

  task automatic present_sources_in_reset();
    // Offer block (0,0) and its first record throughout, so that the first cycle after reset has an access
    candidate_taken = 1'b0;
    read_taken = 1'b0;
    if (streams_on && stream_passes > 0) begin
      candidate_valid = 1'b1;
      candidate_data = candidate_word(0);
      track_read_valid = 1'b1;
      track_read_data = case_track_read(0);
    end else begin
      candidate_valid = 1'b0;
      track_read_valid = 1'b0;
    end
    vector_ready = 1'b1;
    track_write_ready = 1'b1;
    vector_held = 1'b0;
    write_held = 1'b0;
  endtask

  function automatic bit write_guard(input int position);
    int index;
    int s;
    int next_stripe;
    index = position % total_blocks;
    s = stripe_of(index);
    if (index != stripe_start[s + 1] - 1) return 1'b0;
    // Hold the last drained record of a stripe until the next stripe's CONFIG has reached the core
    next_stripe = (s + 1) % stripes;
    return hold_stripe_end || !(presetn === 1'b1 && !config_writing && config_value == stripe_config[next_stripe]
             && config_quiet_pclk >= CONFIG_SETTLE_PCLK);
  endfunction

  task automatic step_candidates();
    if (candidate_taken) begin
      candidate_valid = 1'b0;
      candidate_taken = 1'b0;
    end
    if (!candidate_valid) begin
      if (streams_on && candidate_position < stream_passes * total_blocks && shaper_go(CANDIDATE_STREAM)) begin
        candidate_valid = 1'b1;
        candidate_data = candidate_word(candidate_position);
      end else if (stall_mode) begin
        candidate_data = junk_candidate(CANDIDATE_STREAM);
      end
    end
    if ($isunknown(candidate_ready)) fail("candidate_ready is unknown");
    if (candidate_valid && candidate_ready === 1'b1) begin
      candidate_taken = 1'b1;
      if (first_candidate_cycle < 0) first_candidate_cycle = core_cycle + 1;
      candidate_position++;
      last_activity_cycle = core_cycle;
    end
  endtask

  task automatic step_track_reads();
    if (read_taken) begin
      track_read_valid = 1'b0;
      read_taken = 1'b0;
    end
    if (!track_read_valid) begin
      if (streams_on && read_position < stream_passes * total_blocks && shaper_go(READ_STREAM)) begin
        track_read_valid = 1'b1;
        track_read_data = case_track_read(read_position % total_blocks);
      end else if (stall_mode) begin
        rng_stream[READ_STREAM] = next_random(rng_stream[READ_STREAM]);
        track_read_data = {rng_stream[READ_STREAM], ~rng_stream[READ_STREAM]};
      end
    end
    if ($isunknown(track_read_ready)) fail("track_read_ready is unknown");
    if (track_read_valid && track_read_ready === 1'b1) begin
      read_taken = 1'b1;
      read_position++;
      last_activity_cycle = core_cycle;
    end
  endtask

  task automatic step_vectors();
    int index;
    int s;
    if ($isunknown(vector_valid)) fail("vector_valid is unknown");
    if (vector_held && (vector_valid !== 1'b1 || vector_data !== vector_last))
      fail("vector_valid fell or vector_data changed before the transfer");
    vector_ready = shaper_go(VECTOR_STREAM);
    vector_held = 1'b0;
    if (vector_valid === 1'b1) begin
      if (!vector_ready) begin
        vector_held = 1'b1;
        vector_last = vector_data;
      end else begin
        if (vector_position >= stream_passes * total_blocks)
          fail($sformatf("vector %s after the last expected one", vector_text(vector_data)));
        index = vector_position % total_blocks;
        if (vector_data !== case_vector(index))
          fail($sformatf("vector %0d (%s): got %s, expected %s", vector_position, block_name(vector_position),
                         vector_text(vector_data), vector_text(case_vector(index))));
        s = stripe_of(index);
        if (index == stripe_start[s]) vector_stripe = (vector_position / total_blocks) * stripes + s;
        vector_position++;
        last_vector_cycle = core_cycle + 1;
        last_activity_cycle = core_cycle;
        if (vector_position % progress_step == 0)
          $display("progress: %0d of %0d vectors, %0d drained records, %0.1f ns", vector_position,
                   stream_passes * total_blocks, write_position, $realtime);
      end
    end
  endtask

  task automatic step_track_writes();
    int index;
    if ($isunknown(track_write_valid)) fail("track_write_valid is unknown");
    if (write_held && (track_write_valid !== 1'b1 || track_write_data !== write_last))
      fail("track_write_valid fell or track_write_data changed before the transfer");
    track_write_ready = shaper_go(WRITE_STREAM) && !write_guard(write_position);
    write_held = 1'b0;
    if (track_write_valid === 1'b1) begin
      if (!track_write_ready) begin
        write_held = 1'b1;
        write_last = track_write_data;
      end else begin
        if (write_position >= stream_passes * total_blocks)
          fail($sformatf("drained record %s after the last expected one", record_text(track_write_data)));
        index = write_position % total_blocks;
        if (track_write_data !== case_track_write(index))
          fail($sformatf("drained record %0d (%s): got %s, expected %s", write_position, block_name(write_position),
                         record_text(track_write_data), record_text(case_track_write(index))));
        write_position++;
        last_activity_cycle = core_cycle;
        if (index == stripe_start[stripe_of(index) + 1] - 1)
          $display("progress: stripe %0d of pass %0d drained, CONFIG %08h, %0.1f ns", stripe_of(index),
                   (write_position - 1) / total_blocks + 1, config_value, $realtime);
      end
    end
  endtask

  always @(negedge clk) begin
    if (configured && !failed) begin
      core_quiet = quiet_ahead(rst_n, core_low_edges, core_high_edges, core_low_length);
      if (core_quiet) begin
        if (!core_reset_acted || rst_n !== 1'b1 && core_low_edges + 1 == quiet_first_edge()) restart_streams();
        core_reset_acted = 1'b1;
        check_quiet_ports();
        present_sources_in_reset();
        last_activity_cycle = core_cycle;
      end else if (core_reset_acted) begin
        step_candidates();
        step_track_reads();
        step_vectors();
        step_track_writes();
      end
      if (streams_on && core_reset_acted && core_cycle - last_activity_cycle > STALL_LIMIT_CYCLES
          && (vector_position < stream_passes * total_blocks || write_position < stream_passes * total_blocks))
        fail($sformatf("no stream transfer for %0d cycles: %0d of %0d candidates, %0d track_read records, %0d vectors, %0d drained records",
                       STALL_LIMIT_CYCLES, candidate_position, stream_passes * total_blocks, read_position,
                       vector_position, write_position));
      if (core_cycle > watchdog_cycles) fail($sformatf("watchdog: the run passed %0d core cycles", watchdog_cycles));
    end
  end

  // APB reset window and control outputs
  always @(negedge pclk) begin
    if (configured && !failed) begin
      apb_quiet = quiet_ahead(presetn, apb_low_edges, apb_high_edges, apb_low_length);
      if (apb_quiet) apb_reset_acted = 1'b1;
      if (apb_reset_acted && $isunknown({apb_pready, apb_pslverr})) fail("apb_pready or apb_pslverr is unknown");
      if (apb_quiet && apb_psel && apb_penable && apb_pready !== 1'b0) fail("apb_pready is not 0 during APB reset");
      if (presetn !== 1'b1 || config_writing) config_quiet_pclk = 0;
      else if (config_quiet_pclk < 1000000) config_quiet_pclk++;
    end
  end

  // ---------------------------------------------------------------------------
  // APB master. It drives on the falling edge of pclk, like the stream engine.

  // Leave junk on the bus between accesses: the slave must look only at a selected access
  task automatic apb_drop();
    logic [11:0] junk_address [0:4];
    junk_address[0] = ADDR_ID;
    junk_address[1] = ADDR_CONFIG;
    junk_address[2] = ADDR_STATUS;
    junk_address[3] = ADDR_DROP_COUNT;
    junk_address[4] = ADDR_BLOCK_COUNT;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    rng_sequence = next_random(rng_sequence);
    apb_pwrite = rng_sequence[0];
    apb_paddr = junk_address[rng_sequence[10:8] % 5];
    rng_sequence = next_random(rng_sequence);
    apb_pwdata = rng_sequence;
    apb_last_end_ps = now_ps();
  endtask

  // immediate: start the setup phase now instead of at the next falling edge
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data, input bit immediate,
                            output logic [31:0] read_data, output bit error, output bit aborted);
    int waited;
    read_data = '0;
    error = 1'b0;
    aborted = 1'b0;
    // Right after another access, start back to back or after an idle cycle
    if (!immediate) begin
      if (apb_last_end_ps == now_ps()) begin
        if (sequence_random(2) == 0) @(negedge pclk);
      end else begin
        @(negedge pclk);
      end
    end
    if (presetn !== 1'b1) begin
      aborted = 1'b1;
      return;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    rng_sequence = next_random(rng_sequence);
    apb_pwdata = write ? write_data : rng_sequence;
    @(negedge pclk);
    if (presetn !== 1'b1) begin
      apb_drop();
      aborted = 1'b1;
      return;
    end
    apb_penable = 1'b1;
    waited = 0;
    while (apb_pready !== 1'b1) begin
      @(negedge pclk);
      if (presetn !== 1'b1) begin
        apb_drop();
        aborted = 1'b1;
        return;
      end
      waited++;
      if (waited > APB_TIMEOUT_PCLK)
        fail($sformatf("APB access (write %0d) of address %03h got no apb_pready in %0d cycles", write, address, waited));
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    if ($isunknown(apb_pslverr)) fail("apb_pslverr is unknown at the end of an access");
    if (!write && !error && $isunknown(apb_prdata)) fail($sformatf("apb_prdata of address %03h is unknown", address));
    @(negedge pclk);
    apb_drop();
    apb_accesses++;
    apb_last_activity_ps = now_ps();
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    bit aborted;
    apb_access(1'b0, address, '0, 1'b0, data, error, aborted);
    if (aborted) fail($sformatf("APB read of %03h aborted by presetn", address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] ignored;
    bit aborted;
    apb_access(1'b1, address, data, 1'b0, ignored, error, aborted);
    if (aborted) fail($sformatf("APB write of %03h aborted by presetn", address));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    bit error;
    apb_read(address, data, error);
    if (error) fail($sformatf("%s: read of %03h gave apb_pslverr", what, address));
    if (data !== expected) fail($sformatf("%s: read of %03h gave %08h, expected %08h", what, address, data, expected));
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input string what);
    bit error;
    apb_write(address, data, error);
    if (error) fail($sformatf("%s: write of %08h to %03h gave apb_pslverr", what, data, address));
  endtask

  task automatic write_config(input logic [31:0] value);
    bit error;
    config_writing = 1'b1;
    apb_write(ADDR_CONFIG, value, error);
    if (error) fail("CONFIG write gave apb_pslverr");
    config_value = value & CONFIG_MASK;
    config_writing = 1'b0;
  endtask

  // Read a core register once the APB side sees the core out of reset
  task automatic read_core(input logic [11:0] address, output logic [31:0] data);
    bit error;
    int tries;
    tries = 0;
    do begin
      apb_read(address, data, error);
      tries++;
      if (error && tries > 60) fail($sformatf("core register %03h still gives apb_pslverr after %0d reads", address, tries));
    end while (error);
  endtask

  function automatic logic [31:0] config_target();
    return stripe_config[(vector_stripe + 1) % stripes];
  endfunction

  // Before a stripe starts, CONFIG must hold its configuration and have crossed to the core
  task automatic wait_config_settled();
    while (!(presetn === 1'b1 && config_value == config_target() && config_quiet_pclk >= CONFIG_SETTLE_PCLK)) begin
      if (presetn === 1'b1 && config_value != config_target()) write_config(config_target());
      else @(negedge pclk);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Background work while the streams run: the next stripe's CONFIG and counter reads

  int background_turn = 0;
  int drop_count_read = 0;

  task automatic counter_read_check();
    logic [31:0] data;
    bit error;
    int low;
    int high;
    low = vector_position;
    apb_read(ADDR_BLOCK_COUNT, data, error);
    high = vector_position;
    if (!error) begin
      if (rst_n === 1'b1 && core_fall_ps < 0 && (int'(data) < low - 8 || int'(data) > high))
        fail($sformatf("BLOCK_COUNT read %0d while %0d to %0d vectors were sent", data, low, high));
    end
    low = drop_count_read;
    apb_read(ADDR_DROP_COUNT, data, error);
    if (!error) begin
      if (data[31:16] != 16'h0) fail($sformatf("DROP_COUNT read %08h", data));
      if (rst_n === 1'b1 && core_fall_ps < 0) begin
        if (int'(data) < low) fail($sformatf("DROP_COUNT read %0d after %0d", data, low));
        if (storm && int'(data) > candidate_position) fail($sformatf("DROP_COUNT read %0d with %0d blocks taken", data, candidate_position));
        drop_count_read = int'(data);
      end
    end
  endtask

  bit config_decoy = 1'b0;

  task automatic background_step();
    if (presetn === 1'b1 && config_value != config_target()) begin
      // A pending CONFIG is replaced by a later write: send a wrong one first
      if (config_decoy) begin
        rng_sequence = next_random(rng_sequence);
        write_config(rng_sequence);
      end
      write_config(config_target());
      $display("config: CONFIG %08h for stripe %0d, %0.1f ns", config_target(), vector_stripe + 1, $realtime);
    end else if (background_reads && presetn === 1'b1 && background_turn % 16 == 15) begin
      counter_read_check();
      background_turn++;
    end else begin
      background_turn++;
      @(negedge pclk);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Passes and end checks

  task automatic wait_pass_done();
    while (vector_position < stream_passes * total_blocks || write_position < stream_passes * total_blocks)
      background_step();
    if (candidate_position != stream_passes * total_blocks || read_position != stream_passes * total_blocks)
      fail($sformatf("after the last output, %0d of %0d candidates and %0d of %0d track_read records were taken",
                     candidate_position, stream_passes * total_blocks, read_position, stream_passes * total_blocks));
  endtask

  task automatic start_pass();
    if (flip_frame_index >= 0 || flip_row_index >= 0 || flip_range_last > flip_range_first) flip_sync_pending = 1'b1;
    stream_passes++;
  endtask

  task automatic complete_pass();
    passes_since_reset++;
    status_expected = status_expected | case_status | {1'b0, flip_sync_pending};
    flip_sync_pending = 1'b0;
  endtask

  task automatic run_pass(input string label);
    if (first_pass_armed) begin
      first_pass_armed = 1'b0;
    end else begin
      wait_config_settled();
      start_pass();
    end
    $display("%s: pass %0d of case %s starts, %0.1f ns", test_name, stream_passes, case_name, $realtime);
    wait_pass_done();
    complete_pass();
    $display("%s: pass %0d done (%s), %0.1f ns", test_name, stream_passes, label, $realtime);
  endtask

  function automatic logic [31:0] expected_drops();
    longint drops;
    drops = longint'(case_drops) * passes_since_reset;
    return (drops > 65535) ? 32'd65535 : 32'(drops);
  endfunction

  task automatic check_end_registers(input string what);
    logic [31:0] data;
    // Let the last records and counter events settle
    repeat (4) @(negedge pclk);
    read_core(ADDR_STATUS, data);
    if (data !== {30'b0, status_expected})
      fail($sformatf("%s: STATUS read %08h, expected %08h", what, data, {30'b0, status_expected}));
    read_core(ADDR_DROP_COUNT, data);
    if (data !== expected_drops())
      fail($sformatf("%s: DROP_COUNT read %0d, expected %0d", what, data, expected_drops()));
    read_core(ADDR_BLOCK_COUNT, data);
    if (data !== 32'(case_block_count * passes_since_reset))
      fail($sformatf("%s: BLOCK_COUNT read %0d, expected %0d", what, data, case_block_count * passes_since_reset));
    $display("%s: STATUS %0d, DROP_COUNT %0d, BLOCK_COUNT %0d as expected", what, status_expected, expected_drops(),
             case_block_count * passes_since_reset);
  endtask

  task automatic clear_status(input logic [31:0] mask);
    expect_write(ADDR_STATUS, mask, "STATUS clear");
    status_expected = status_expected & ~mask[1:0];
  endtask

  // ---------------------------------------------------------------------------
  // Power-on: presetn first, CONFIG while the core is still in reset, then rst_n

  // arm: offer the first pass from the start, so that the first cycle after rst_n has an access
  task automatic power_on(input bit arm);
    logic [31:0] data;
    bit error;
    bit aborted;
    rst_n = 1'b0;
    presetn = 1'b0;
    streams_on = 1'b1;
    wait_ps(30000 + sequence_random(20000));
    align_async();
    presetn = 1'b1;
    // Access in the first cycle after presetn ends
    apb_access(1'b0, ADDR_ID, '0, 1'b1, data, error, aborted);
    if (aborted || error || data !== ID_VALUE) fail($sformatf("ID read after presetn gave %08h, error %0d", data, error));
    expect_read(ADDR_CONFIG, CONFIG_RESET, "CONFIG after reset");
    config_value = CONFIG_RESET;
    write_config(stripe_config[0]);
    // A core register is not reachable while the core is in reset
    apb_read(ADDR_BLOCK_COUNT, data, error);
    if (!error) fail("BLOCK_COUNT read during core reset completed without apb_pslverr");
    if (arm) begin
      wait_config_settled();
      start_pass();
      first_pass_armed = 1'b1;
    end
    align_async();
    rst_n = 1'b1;
    $display("%s: resets released, %0.1f ns", test_name, $realtime);
  endtask

  // ---------------------------------------------------------------------------
  // Test: sustained workload

  task automatic test_workload();
    real cycles_per_block;
    power_on(1'b1);
    run_pass("workload");
    check_end_registers("workload");
    cycles_per_block = real'(last_vector_cycle - first_candidate_cycle) / real'(total_blocks);
    $display("workload: first candidate at cycle %0d, last vector at cycle %0d, %0d blocks", first_candidate_cycle,
             last_vector_cycle, total_blocks);
    $display("FIGURE cycles_per_block %0.2f", cycles_per_block);
  endtask

  // Test: a case at full rate or under random traffic, with counter reads along the way
  task automatic test_case_run(input string what);
    power_on(1'b1);
    run_pass(what);
    check_end_registers(what);
  endtask

  // ---------------------------------------------------------------------------
  // Test: resets

  // Pulse rst_n, presetn or both at the minimum length from a position off both clocks' edges
  task automatic pulse_reset(input bit core, input bit apb);
    longint length;
    length = reset_length(now_ps());
    if (core) begin
      rst_n = 1'b0;
      core_fall_ps = now_ps();
    end
    if (apb) begin
      presetn = 1'b0;
      config_value = CONFIG_RESET;
    end
    wait_ps(length);
    if (core) begin
      rst_n = 1'b1;
      core_rise_ps = now_ps();
    end
    if (apb) presetn = 1'b1;
  endtask

  // Hold an APB access through presetn: the port must not complete it while in reset
  task automatic hold_access_in_reset();
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = ADDR_ID;
    @(negedge pclk);
    apb_penable = 1'b1;
    while (presetn !== 1'b1) @(negedge pclk);
  endtask

  // The pass may have ended in the cycles before the reset acted: then run a whole pass after it
  task automatic restart_pass();
    if (stream_passes == 0) begin
      $display("resets: the pass ended before the reset acted, a new pass follows");
      start_pass();
    end
  endtask

  // Wait for the streams to reach a point in the current pass
  task automatic wait_position(input bit by_drain, input int target);
    int base;
    base = (stream_passes - 1) * total_blocks;
    if (by_drain) while (write_position < base + target) background_step();
    else while (vector_position < base + target) background_step();
  endtask

  task automatic after_core_reset_read(input bit immediate);
    logic [31:0] data;
    bit error;
    bit aborted;
    apb_access(1'b0, ADDR_BLOCK_COUNT, '0, immediate, data, error, aborted);
    if (aborted) fail("BLOCK_COUNT read after rst_n was aborted");
    if (!error && data !== 32'h0) fail($sformatf("BLOCK_COUNT read %0d right after rst_n", data));
  endtask

  task automatic mid_traffic_reset(input int kind, input bit by_drain);
    logic [31:0] data;
    bit error;
    bit aborted;
    int target;
    string name;
    string point;
    name = "rst_n and presetn";
    if (kind == 0) name = "rst_n";
    if (kind == 1) name = "presetn";
    if (kind == 3) name = "rst_n over a CONFIG write";
    point = by_drain ? "drained record" : "vector";
    target = 1 + sequence_random(total_blocks - 2);
    wait_config_settled();
    start_pass();
    // Keep the stripe from ending during the event, so that the next stripe's CONFIG is known
    hold_stripe_end = 1'b1;
    wait_position(by_drain, target);
    if (kind == 3) begin
      // Make another stripe size the last load that reaches the core before the reset
      write_config(stripe_config[0] ^ 32'h0001_0001);
      repeat (CONFIG_SETTLE_PCLK) @(negedge pclk);
    end
    align_async();
    $display("resets: %s at %s %0d of pass %0d, %0.1f ns", name, point, target, stream_passes, $realtime);
    case (kind)
      0: begin
        fork
          pulse_reset(1'b1, 1'b0);
          begin
            // A core register access that starts during the reset
            wait_ps(8000);
            apb_access(1'b0, ADDR_STATUS, '0, 1'b0, data, error, aborted);
            if (!aborted && !error && data[31:2] !== 30'h0) fail($sformatf("STATUS read %08h during rst_n", data));
          end
        join
        after_core_reset_read(1'b1);
        core_fall_ps = -1;
        hold_stripe_end = 1'b0;
        restart_pass();
        wait_pass_done();
        complete_pass();
        check_end_registers("after rst_n");
      end
      1: begin
        fork
          pulse_reset(1'b0, 1'b1);
          hold_access_in_reset();
        join
        // Access in the first cycle after presetn ends, then CONFIG again
        apb_access(1'b0, ADDR_CONFIG, '0, 1'b1, data, error, aborted);
        if (aborted || error || data !== CONFIG_RESET)
          fail($sformatf("CONFIG read %08h after presetn, expected %08h", data, CONFIG_RESET));
        config_value = CONFIG_RESET;
        hold_stripe_end = 1'b0;
        wait_pass_done();
        complete_pass();
        check_end_registers("after presetn");
      end
      3: begin
        // Write the case's CONFIG back once the APB end sees the core in reset. The restarted pass
        // is offered from the first cycle, so its stripe must wait for the reload to be sized.
        rst_n = 1'b0;
        core_fall_ps = now_ps();
        wait_ps(12000);
        write_config(stripe_config[0]);
        while (now_ps() - core_fall_ps < RESET_PS) @(negedge pclk);
        align_async();
        rst_n = 1'b1;
        core_rise_ps = now_ps();
        $display("resets: rst_n held %0d ps, CONFIG %08h written during it", core_rise_ps - core_fall_ps, config_value);
        after_core_reset_read(1'b1);
        core_fall_ps = -1;
        hold_stripe_end = 1'b0;
        restart_pass();
        wait_pass_done();
        complete_pass();
        check_end_registers("after rst_n over a CONFIG write");
      end
      default: begin
        streams_on = 1'b0;
        pulse_reset(1'b1, 1'b1);
        apb_access(1'b0, ADDR_CONFIG, '0, 1'b1, data, error, aborted);
        if (aborted || error || data !== CONFIG_RESET)
          fail($sformatf("CONFIG read %08h after both resets, expected %08h", data, CONFIG_RESET));
        config_value = CONFIG_RESET;
        after_core_reset_read(1'b0);
        read_core(ADDR_STATUS, data);
        if (data !== 32'h0) fail($sformatf("STATUS read %08h after both resets", data));
        read_core(ADDR_BLOCK_COUNT, data);
        if (data !== 32'h0) fail($sformatf("BLOCK_COUNT read %0d after both resets", data));
        // The core took the reset value of CONFIG as its configuration, so a core reset reloads the case's
        write_config(stripe_config[0]);
        wait_config_settled();
        streams_on = 1'b1;
        align_async();
        pulse_reset(1'b1, 1'b0);
        after_core_reset_read(1'b1);
        core_fall_ps = -1;
        hold_stripe_end = 1'b0;
        restart_pass();
        wait_pass_done();
        complete_pass();
        check_end_registers("after both resets");
      end
    endcase
  endtask

  // Reset at every core cycle of a handshake between the domains, with the core idle
  task automatic handshake_sweep(input int kind, input int steps, input longint handshake_ps);
    logic [31:0] data;
    logic [31:0] blocks_before;
    bit error;
    bit aborted;
    int access_kind;
    longint start;
    longint offset;
    longint access_start;
    longint access_end;
    for (int step = 0; step < steps; step++) begin
      access_kind = (step + kind) % 3;
      blocks_before = 32'(case_block_count * passes_since_reset);
      @(negedge pclk);
      start = now_ps();
      offset = longint'(step) * clk_period_ps + sequence_random(int'(clk_period_ps));
      while (near_clock_edge(start + offset)) offset += 7;
      fork
        begin
          access_start = now_ps();
          case (access_kind)
            0: apb_access(1'b0, ADDR_BLOCK_COUNT, '0, 1'b1, data, error, aborted);
            1: apb_access(1'b1, ADDR_STATUS, 32'h0000_0001, 1'b1, data, error, aborted);
            default: begin
              config_writing = 1'b1;
              apb_access(1'b1, ADDR_CONFIG, stripe_config[0], 1'b1, data, error, aborted);
              config_writing = 1'b0;
            end
          endcase
          access_end = now_ps();
        end
        begin
          wait_ps(offset);
          pulse_reset(kind != 1, kind != 0);
        end
      join
      if (!aborted) begin
        if (access_kind == 2 && error) fail($sformatf("CONFIG write in sweep step %0d gave apb_pslverr", step));
        if (access_kind == 0 && !error && data !== blocks_before && (kind == 1 || data !== 32'h0))
          fail($sformatf("BLOCK_COUNT read %0d across a reset in sweep step %0d, expected %0d", data, step, blocks_before));
      end
      if (kind == 0) begin
        // Access in the first free cycle after the reset
        after_core_reset_read(1'b1);
        passes_since_reset = 0;
        status_expected = 2'b00;
      end else begin
        if (step % 2 == 1) begin
          // A core register first: its answer must not be mixed up with the reload of CONFIG
          apb_access(1'b0, ADDR_BLOCK_COUNT, '0, 1'b1, data, error, aborted);
          if (aborted) fail("BLOCK_COUNT read after presetn was aborted");
          if (kind == 1 && (error || data !== blocks_before))
            fail($sformatf("BLOCK_COUNT read %0d (error %0d) right after presetn, expected %0d", data, error, blocks_before));
          if (kind == 2 && !error && data !== 32'h0)
            fail($sformatf("BLOCK_COUNT read %0d right after both resets", data));
        end
        apb_access(1'b0, ADDR_CONFIG, '0, step % 2 == 0, data, error, aborted);
        if (aborted || error || data !== CONFIG_RESET)
          fail($sformatf("CONFIG read %08h after presetn in sweep step %0d, expected %08h", data, step, CONFIG_RESET));
        config_value = CONFIG_RESET;
        write_config(stripe_config[0]);
        if (kind == 2) begin
          passes_since_reset = 0;
          status_expected = 2'b00;
          wait_config_settled();
          align_async();
          pulse_reset(1'b1, 1'b0);
        end
      end
      core_fall_ps = -1;
      // The crossing must work again
      read_core(ADDR_BLOCK_COUNT, data);
      if (data !== 32'(case_block_count * passes_since_reset))
        fail($sformatf("BLOCK_COUNT read %0d after sweep step %0d, expected %0d", data, step,
                       case_block_count * passes_since_reset));
      read_core(ADDR_STATUS, data);
      if (data !== {30'b0, status_expected})
        fail($sformatf("STATUS read %08h after sweep step %0d, expected %08h", data, step, {30'b0, status_expected}));
      expect_read(ADDR_ID, ID_VALUE, "ID after a sweep step");
    end
    wait_config_settled();
  endtask

  task automatic test_resets();
    logic [31:0] data;
    longint start;
    longint handshake_ps;
    int steps;
    stall_mode = 1'b1;
    background_reads = 1'b0;
    power_on(1'b1);
    run_pass("first pass");
    check_end_registers("first pass");

    // Each reset alone and both together in mid-traffic
    for (int round = 0; round < 4; round++) begin
      stall_mode = round < 2;
      mid_traffic_reset(0, round % 2 == 1);
      mid_traffic_reset(1, round % 2 == 1);
      mid_traffic_reset(2, round % 2 == 1);
      mid_traffic_reset(3, round % 2 == 1);
    end

    // Length of a core register read, in core cycles
    stall_mode = 1'b0;
    @(negedge pclk);
    start = now_ps();
    read_core(ADDR_BLOCK_COUNT, data);
    handshake_ps = now_ps() - start;
    steps = int'((handshake_ps + 2 * PCLK_HALF_PS) / clk_period_ps) + 2;
    $display("resets: a core register read takes %0d ps, sweeping %0d start cycles for each reset", handshake_ps, steps);
    for (int kind = 0; kind < 3; kind++) begin
      handshake_sweep(kind, steps, handshake_ps);
      $display("resets: sweep %0d of 3 done (0 rst_n, 1 presetn, 2 both), %0.1f ns", kind, $realtime);
    end

    // Synchronizer bypass in test_mode: each reset acts at the next edge
    test_mode = 1'b1;
    $display("resets: test_mode set, %0.1f ns", $realtime);
    repeat (4) @(negedge pclk);
    mid_traffic_reset(0, 1'b0);
    mid_traffic_reset(1, 1'b1);
    test_mode = 1'b0;
    repeat (4) @(negedge pclk);

    // The case once more from the state the sweeps left
    stall_mode = 1'b1;
    run_pass("after the sweeps");
    check_end_registers("after the sweeps");
    $display("resets: %0d stream restarts", restarts);
  endtask

  // ---------------------------------------------------------------------------
  // Test: registers over APB

  task automatic check_status_bits(input logic [31:0] data, input string what);
    if (data[31:2] !== 30'h0) fail($sformatf("%s: STATUS read %08h has bits above DROPPED", what, data));
  endtask

  // Replace the case by the drop storm: 65,600 blocks, every landing dropped, so DROP_COUNT saturates
  task automatic setup_storm();
    storm = 1'b1;
    stripes = 2;
    stripe_width[0] = 256;
    stripe_height[0] = 256;
    stripe_width[1] = 16;
    stripe_height[1] = 4;
    stripe_start[0] = 0;
    for (int s = 0; s < stripes; s++) begin
      stripe_config[s] = {5'b0, 11'(stripe_height[s] - 1), 8'b0, 8'(stripe_width[s] - 1)};
      stripe_start[s + 1] = stripe_start[s] + stripe_width[s] * stripe_height[s];
    end
    total_blocks = stripe_start[stripes];
    case_drops = total_blocks;
    case_status = 2'b10;
    case_block_count = total_blocks;
    progress_step = 16384;
    flip_frame_index = -1;
    flip_row_index = -1;
    flip_range_first = 0;
    flip_range_last = 0;
  endtask

  task automatic test_apb();
    logic [31:0] data;
    logic [31:0] value;
    logic [11:0] address;
    bit error;
    int row_index;
    int width;
    int clears;
    logic [11:0] listed [0:4];
    listed[0] = ADDR_ID;
    listed[1] = ADDR_CONFIG;
    listed[2] = ADDR_STATUS;
    listed[3] = ADDR_DROP_COUNT;
    listed[4] = ADDR_BLOCK_COUNT;
    background_reads = 1'b1;
    power_on(1'b0);

    // Reset values
    expect_read(ADDR_ID, ID_VALUE, "ID");
    read_core(ADDR_STATUS, data);
    if (data !== 32'h0) fail($sformatf("STATUS reset value %08h", data));
    expect_read(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT reset value");
    expect_read(ADDR_BLOCK_COUNT, 32'h0, "BLOCK_COUNT reset value");

    // Read-only registers ignore writes
    rng_sequence = next_random(rng_sequence);
    expect_write(ADDR_ID, rng_sequence, "ID write");
    expect_read(ADDR_ID, ID_VALUE, "ID after a write");
    expect_write(ADDR_DROP_COUNT, 32'hFFFF_FFFF, "DROP_COUNT write");
    expect_read(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT after a write");
    expect_write(ADDR_BLOCK_COUNT, 32'hFFFF_FFFF, "BLOCK_COUNT write");
    expect_read(ADDR_BLOCK_COUNT, 32'h0, "BLOCK_COUNT after a write");
    expect_write(ADDR_STATUS, 32'hFFFF_FFFF, "STATUS write of ones");
    expect_read(ADDR_STATUS, 32'h0, "STATUS after a write of ones");

    // CONFIG keeps its two fields and reads back at once
    for (int k = 0; k < 12; k++) begin
      case (k)
        0: value = 32'hFFFF_FFFF;
        1: value = 32'h0000_0000;
        2: value = 32'hAAAA_AAAA;
        3: value = 32'h5555_5555;
        default: begin
          rng_sequence = next_random(rng_sequence);
          value = rng_sequence;
        end
      endcase
      write_config(value);
      expect_read(ADDR_CONFIG, value & CONFIG_MASK, "CONFIG read back");
    end
    write_config(stripe_config[0]);
    expect_read(ADDR_CONFIG, stripe_config[0], "CONFIG of the case");

    // Unlisted addresses read 0, ignore writes and give no error
    for (int k = 0; k < 40; k++) begin
      if (k < 35) address = listed[k % 5] | (12'h020 << (k / 5));
      else address = 12'h014 + 12'(4 * (k - 35));
      expect_write(address, 32'hFFFF_FFFF, "unlisted address write");
      expect_read(address, 32'h0, "unlisted address");
    end
    expect_read(ADDR_ID, ID_VALUE, "ID after unlisted writes");
    expect_read(ADDR_CONFIG, stripe_config[0], "CONFIG after unlisted writes");
    expect_read(ADDR_STATUS, 32'h0, "STATUS after unlisted writes");
    expect_read(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT after unlisted writes");
    expect_read(ADDR_BLOCK_COUNT, 32'h0, "BLOCK_COUNT after unlisted writes");

    // A clean pass, then the sticky bits one at a time
    run_pass("clean pass");
    check_end_registers("clean pass");
    if (status_expected[1]) begin
      clear_status(32'h0000_0002);
      check_end_registers("DROPPED cleared");
    end

    // Frame-start flag set on a later block
    flip_frame_index = 1 + sequence_random(total_blocks - 1);
    run_pass($sformatf("frame start set on block %0d", flip_frame_index));
    flip_frame_index = -1;
    check_end_registers("frame-start flag set");
    clear_status(32'h0000_0001);
    check_end_registers("SYNC_ERROR cleared");

    // Frame-start flag missing on block (0,0)
    flip_frame_index = 0;
    run_pass("frame start missing");
    flip_frame_index = -1;
    check_end_registers("frame-start flag missing");
    clear_status(32'h0000_0003);
    check_end_registers("STATUS cleared");

    // Row-start flag on a block past column 0, and missing on a row's first block
    width = stripe_width[0];
    do row_index = 1 + sequence_random(stripe_start[1] - 1);
    while (row_index % width == 0 && width > 1);
    flip_row_index = row_index;
    run_pass($sformatf("row start set on block %0d", row_index));
    flip_row_index = -1;
    check_end_registers("row-start flag set");
    clear_status(32'h0000_0001);
    check_end_registers("SYNC_ERROR cleared");
    flip_row_index = width * sequence_random(stripe_height[0]);
    run_pass($sformatf("row start missing on block %0d", flip_row_index));
    flip_row_index = -1;
    check_end_registers("row-start flag missing");
    clear_status(32'h0000_0003);

    // STATUS clears racing sets: flags wrong on most blocks while clears arrive
    flip_range_first = stripe_start[0] + width;
    flip_range_last = stripe_start[1];
    candidate_throttle_pct = 5;
    wait_config_settled();
    start_pass();
    clears = 0;
    while (candidate_position < (stream_passes - 1) * total_blocks + flip_range_last - 2 * width) begin
      if (candidate_position > (stream_passes - 1) * total_blocks + flip_range_first) begin
        expect_write(ADDR_STATUS, 32'h0000_0001, "STATUS clear racing sets");
        clears++;
        apb_read(ADDR_STATUS, data, error);
        if (!error) check_status_bits(data, "racing clear");
      end else begin
        background_step();
      end
    end
    $display("apb: %0d STATUS clears while SYNC_ERROR was being set, %0.1f ns", clears, $realtime);
    if (clears == 0) fail("no STATUS clear met the flipped flags");
    wait_pass_done();
    complete_pass();
    flip_range_first = 0;
    flip_range_last = 0;
    candidate_throttle_pct = 100;
    check_end_registers("after the racing clears");
    clear_status(32'h0000_0001);
    check_end_registers("SYNC_ERROR cleared after the race");

    // Core registers during a long core reset give apb_pslverr and change nothing
    align_async();
    rst_n = 1'b0;
    core_fall_ps = now_ps();
    wait_ps(30000);
    for (int k = 0; k < 5; k++) begin
      apb_read(listed[k], data, error);
      if (k >= 2 && !error) fail($sformatf("read of core register %03h during rst_n gave no apb_pslverr", listed[k]));
      if (k < 2 && error) fail($sformatf("read of APB register %03h during rst_n gave apb_pslverr", listed[k]));
      if (k == 0 && data !== ID_VALUE) fail("ID read during rst_n");
      if (k == 1 && data !== stripe_config[0]) fail("CONFIG read during rst_n");
      apb_write(listed[k], (k == 1) ? stripe_config[0] : 32'hFFFF_FFFF, error);
      if (k >= 2 && !error) fail($sformatf("write of core register %03h during rst_n gave no apb_pslverr", listed[k]));
      if (k < 2 && error) fail($sformatf("write of APB register %03h during rst_n gave apb_pslverr", listed[k]));
    end
    align_async();
    rst_n = 1'b1;
    core_rise_ps = now_ps();
    after_core_reset_read(1'b1);
    core_fall_ps = -1;
    read_core(ADDR_STATUS, data);
    if (data !== 32'h0) fail($sformatf("STATUS read %08h after rst_n", data));
    expect_read(ADDR_BLOCK_COUNT, 32'h0, "BLOCK_COUNT after rst_n");
    expect_read(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT after rst_n");
    expect_read(ADDR_CONFIG, stripe_config[0], "CONFIG after rst_n");
    run_pass("after a long rst_n");
    check_end_registers("after a long rst_n");

    // Sets after a STATUS clear, with no other access between the clear and the read
    wait_config_settled();
    background_reads = 1'b0;
    clear_status(32'h0000_0003);
    flip_frame_index = 1;
    start_pass();
    $display("apb: STATUS cleared, pass %0d sets SYNC_ERROR at block 1, %0.1f ns", stream_passes, $realtime);
    wait_pass_done();
    complete_pass();
    flip_frame_index = -1;
    background_reads = 1'b1;
    check_end_registers("sets after a clear");

    // DROP_COUNT through every bit to saturation, BLOCK_COUNT past 16 bits. The core has already
    // started its next stripe on the old CONFIG, so the new one reaches it through a core reset.
    write_config(STORM_CONFIG);
    repeat (CONFIG_SETTLE_PCLK) @(negedge pclk);
    align_async();
    pulse_reset(1'b1, 1'b0);
    after_core_reset_read(1'b1);
    core_fall_ps = -1;
    setup_storm();
    $display("apb: drop storm of %0d blocks in 2 stripes, every track reset and every landing dropped", total_blocks);
    run_pass("drop storm");
    check_end_registers("drop storm");
  endtask

  // ---------------------------------------------------------------------------
  // Main

  initial begin : main
    longint budget;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.667;
    if (!$value$plusargs("case=%s", case_name)) begin
      if (test_name == "apb") case_name = "resets";
      else case_name = test_name;
    end
    if (!$value$plusargs("case_dir=%s", case_dir)) case_dir = {"tests/cases/", case_name};

    // Clocks, with a seed-dependent phase of pclk
    clk_period_ps = longint'(period_ns * 1000.0);
    if (clk_period_ps < 20) fail($sformatf("period_ns %f is too short", period_ns));
    clk_high_ps = clk_period_ps / 2;
    clk_low_ps = clk_period_ps - clk_high_ps;
    rng_sequence = next_random(32'h5EED_0000 ^ seed);
    for (int k = 0; k < 4; k++) begin
      rng_stream[k] = next_random(32'h0BAD_0000 ^ (seed * 4 + k + 1));
      shaper_pct[k] = 100;
      shaper_left[k] = 0;
    end
    pclk_phase_ps = 100 + sequence_random(4800);

    $display("vct_tb: test %s, case %s, seed %0d, clk %0d ps, pclk 5000 ps at phase %0d ps", test_name, case_name, seed,
             clk_period_ps, pclk_phase_ps);
    load_case();
    if (failed) begin
      #1;
      $finish;
    end
    budget = 400000 + 60 * longint'(total_blocks);
    if (test_name == "resets") budget = budget * 12 + 400000;
    if (test_name == "apb") budget = budget * 10;
    if (test_name == "stalls") budget = budget * 6;
    watchdog_cycles = budget;
    configured = 1'b1;

    case (test_name)
      "workload": test_workload();
      "stalls": begin
        stall_mode = 1'b1;
        background_reads = 1'b1;
        test_case_run("stalls");
      end
      "collisions", "stripes", "directions", "periodic": begin
        background_reads = 1'b1;
        config_decoy = test_name == "stripes";
        test_case_run(test_name);
      end
      "resets": test_resets();
      "apb": test_apb();
      default: fail({"unknown test ", test_name});
    endcase

    // Nothing more may come out
    stall_mode = 1'b0;
    repeat (200) @(negedge clk);
    if (!failed) begin
      $display("%s: %0d core cycles, %0d APB accesses, %0d stream restarts", test_name, core_cycle, apb_accesses, restarts);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
