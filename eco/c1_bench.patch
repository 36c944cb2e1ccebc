--- a/tb/vct_tb.sv
+++ b/tb/vct_tb.sv
@@ -16,7 +16,8 @@
   localparam logic [11:0] ADDR_BLOCK_COUNT = 12'h010;
   localparam logic [31:0] ID_VALUE = 32'h5643_5401;
   localparam logic [31:0] CONFIG_RESET = 32'h0437_00FF;
-  localparam logic [31:0] CONFIG_MASK = 32'h07FF_00FF;
+  localparam logic [31:0] CONFIG_MASK = 32'h07FF_01FF;
+  localparam logic [31:0] FREEZE_OFF = 32'h0000_0100;
 
   // Timing
   localparam longint RESET_PS = 20000;
@@ -129,6 +130,29 @@
   int first_frozen_index = -1;
   int last_frozen_index = -1;
 
+  // Expected outputs of the same inputs with FREEZE_OFF at 1, and the bit that each stripe uses.
+  // A stripe is counted from the last core reset, as the stream positions are.
+  localparam int PLAN_MAX = 64;
+  localparam int EITHER = 2;
+  string freeze_case_dir = "";
+  string changes_dir = "";
+  string rate_dir = "";
+  bit freeze_case = 1'b0;
+  bit freeze_phase = 1'b0;
+  logic [31:0] vectors_off [0:MAX_WORDS-1];
+  logic [63:0] track_writes_off [0:MAX_WORDS-1];
+  int case_drops_off = 0;
+  logic [2:0] case_status_off = 3'b000;
+  int first_frozen_off = -1;
+  int case_drops_on = 0;
+  logic [2:0] case_status_on = 3'b000;
+  int first_frozen_on = -1;
+  int plan_count = 0;
+  int plan_bit [0:PLAN_MAX-1];
+  bit plan_target [0:PLAN_MAX-1];
+  int plan_decided [0:PLAN_MAX-1];
+  longint drops_since_reset = 0;
+
   // Random number states, one per process so that runs repeat on every simulator
   logic [31:0] rng_stream [0:3];
   logic [31:0] rng_sequence = 32'h1;
@@ -155,6 +179,7 @@
   longint first_candidate_cycle = -1;
   longint last_vector_cycle = -1;
   longint last_activity_cycle = 0;
+  longint intake_cycle [0:MAX_WORDS-1];
   longint watchdog_cycles = 0;
 
   // Flag flips applied to the candidates of the next passes
@@ -191,6 +216,7 @@
   longint core_rise_ps = -1;
   bit first_pass_armed = 1'b0;
   bit hold_stripe_end = 1'b0;
+  bit race_open = 1'b0;
 
   // ---------------------------------------------------------------------------
   // Helpers
@@ -324,10 +350,10 @@
     end
     stripe_start[0] = 0;
     for (int s = 0; s < stripes; s++) begin
-      if (meta[1 + 2 * s] > 255 || meta[2 + 2 * s] > 2047) fail($sformatf("meta.hex stripe %0d has no legal size", s));
-      stripe_width[s] = int'(meta[1 + 2 * s]) + 1;
+      if (meta[1 + 2 * s] > 511 || meta[2 + 2 * s] > 2047) fail($sformatf("meta.hex stripe %0d has no legal size", s));
+      stripe_width[s] = int'(meta[1 + 2 * s][7:0]) + 1;
       stripe_height[s] = int'(meta[2 + 2 * s]) + 1;
-      stripe_config[s] = {5'b0, meta[2 + 2 * s][10:0], 8'b0, meta[1 + 2 * s][7:0]};
+      stripe_config[s] = {5'b0, meta[2 + 2 * s][10:0], 7'b0, meta[1 + 2 * s][8:0]};
       stripe_start[s + 1] = stripe_start[s] + stripe_width[s] * stripe_height[s];
     end
     total_blocks = stripe_start[stripes];
@@ -366,7 +392,61 @@
     progress_step = (total_blocks >= 4096) ? 2048 : (total_blocks >= 1024 ? 512 : 128);
     $display("case %s: %0d stripes, %0d blocks, %0d drops, STATUS %0d, BLOCK_COUNT %0d", case_name, stripes, total_blocks,
              case_drops, case_status, case_block_count);
-    for (int s = 0; s < stripes; s++) $display("  stripe %0d: W %0d, H %0d", s, stripe_width[s], stripe_height[s]);
+    for (int s = 0; s < stripes; s++)
+      $display("  stripe %0d: W %0d, H %0d, FREEZE_OFF %0d", s, stripe_width[s], stripe_height[s], stripe_config[s][8]);
+    case_drops_off = case_drops;
+    case_status_off = case_status;
+    first_frozen_off = first_frozen_index;
+  endtask
+
+  // Load the outputs that the case's inputs give with FREEZE_OFF at 1 in every stripe
+  task automatic load_freeze_case();
+    logic [31:0] meta_on [0:META_WORDS-1];
+    logic [289:0] candidates_on [0:MAX_WORDS-1];
+    logic [63:0] track_reads_on [0:MAX_WORDS-1];
+    int index;
+    for (int i = 0; i < META_WORDS; i++) meta_on[i] = 32'hFFFF_FFFF;
+    for (int i = 0; i < MAX_WORDS; i++) begin
+      candidates_on[i] = '1;
+      track_reads_on[i] = '1;
+      vectors_off[i] = '1;
+      track_writes_off[i] = '1;
+    end
+    load_file_check({freeze_case_dir, "/meta.hex"});
+    load_file_check({freeze_case_dir, "/candidates.hex"});
+    load_file_check({freeze_case_dir, "/track_read.hex"});
+    load_file_check({freeze_case_dir, "/vectors.hex"});
+    load_file_check({freeze_case_dir, "/track_write.hex"});
+    if (failed) return;
+    $readmemh({freeze_case_dir, "/meta.hex"}, meta_on);
+    $readmemh({freeze_case_dir, "/candidates.hex"}, candidates_on);
+    $readmemh({freeze_case_dir, "/track_read.hex"}, track_reads_on);
+    $readmemh({freeze_case_dir, "/vectors.hex"}, vectors_off);
+    $readmemh({freeze_case_dir, "/track_write.hex"}, track_writes_off);
+
+    // Same stripes and inputs, every stripe with the bit at 1 where the case has it at 0
+    if (meta_on[0] !== meta[0]) fail($sformatf("%s has %0d stripes, the case %0d", freeze_case_dir, meta_on[0], meta[0]));
+    for (int s = 0; s < stripes; s++) begin
+      if (meta_on[1 + 2 * s] !== (meta[1 + 2 * s] | FREEZE_OFF) || meta[1 + 2 * s][8] !== 1'b0
+          || meta_on[2 + 2 * s] !== meta[2 + 2 * s])
+        fail($sformatf("%s stripe %0d is not the case's stripe with FREEZE_OFF at 1", freeze_case_dir, s));
+    end
+    index = 2 * stripes + 1;
+    for (int k = 0; k < 4; k++)
+      if (meta_on[index + k] !== meta[index + k]) fail($sformatf("%s meta.hex word %0d differs from the case", freeze_case_dir, index + k));
+    if (meta_on[index + 6] !== meta[index + 6]) fail($sformatf("%s gives another BLOCK_COUNT", freeze_case_dir));
+    case_drops_on = int'(meta_on[index + 4]);
+    case_status_on = meta_on[index + 5][2:0];
+    for (int i = 0; i < total_blocks; i++) begin
+      if (candidates_on[i] !== candidates[i] || track_reads_on[i] !== track_reads[i])
+        fail($sformatf("%s block %0d has other inputs than the case", freeze_case_dir, i));
+      if (vectors_off[i][23]) fail($sformatf("%s vector %0d is frozen", freeze_case_dir, i));
+    end
+    if (failed) return;
+    first_frozen_on = -1;
+    freeze_case = 1'b1;
+    $display("case %s: FREEZE_OFF 1 outputs from %s, %0d drops, STATUS %0d", case_name, freeze_case_dir, case_drops_on,
+             case_status_on);
   endtask
 
   // Drop storm: a generated case in which every block's track lands 64 rows down and is dropped
@@ -399,6 +479,73 @@
     return word;
   endfunction
 
+  // Apply FREEZE_OFF to every stripe not planned one by one
+  task automatic set_freeze_phase(input bit value);
+    if (!freeze_case) fail("the case has no outputs for FREEZE_OFF 1");
+    freeze_phase = value;
+    for (int s = 0; s < stripes; s++) stripe_config[s][8] = value;
+    case_drops = value ? case_drops_on : case_drops_off;
+    case_status = value ? case_status_on : case_status_off;
+    first_frozen_index = value ? first_frozen_on : first_frozen_off;
+    $display("%s: FREEZE_OFF %0d from the next CONFIG write, %0.1f ns", test_name, value, $realtime);
+  endtask
+
+  // Plan the bit of one stripe: 0, 1 or EITHER, whose CONFIG changes to target late
+  task automatic plan_stripe(input int number, input int value, input bit target);
+    if (number >= PLAN_MAX) fail($sformatf("stripe %0d is past the plan", number));
+    while (plan_count <= number) begin
+      plan_bit[plan_count] = freeze_phase;
+      plan_target[plan_count] = freeze_phase;
+      plan_decided[plan_count] = -1;
+      plan_count++;
+    end
+    plan_bit[number] = value;
+    plan_target[number] = target;
+    plan_decided[number] = -1;
+  endtask
+
+  function automatic int stripe_number(input int position);
+    return (position / total_blocks) * stripes + stripe_of(position % total_blocks);
+  endfunction
+
+  // Set of expected outputs of a stripe: 0, 1, or -1 while an EITHER stripe is undecided
+  function automatic int stripe_set(input int number);
+    if (storm || !freeze_case) return 0;
+    if (number < plan_count) return (plan_bit[number] == EITHER) ? plan_decided[number] : plan_bit[number];
+    return freeze_phase;
+  endfunction
+
+  function automatic logic [31:0] stripe_target(input int number);
+    logic [31:0] value;
+    value = stripe_config[number % stripes];
+    if (freeze_case && !storm && number < plan_count) value[8] = plan_target[number];
+    return value;
+  endfunction
+
+  // Compare an output word with the stripe's set; an undecided EITHER stripe takes the set that matches
+  task automatic check_output(input string kind, input int position, input logic [63:0] data, input logic [63:0] zero,
+                              input logic [63:0] one);
+    int number;
+    int set;
+    number = stripe_number(position);
+    set = stripe_set(number);
+    if (set < 0) begin
+      if (data === zero && data !== one) set = 0;
+      if (data === one && data !== zero) set = 1;
+      if (set >= 0) begin
+        plan_decided[number] = set;
+        $display("%s: stripe %0d took FREEZE_OFF %0d, decided by %s %0d, %0.1f ns", test_name, number, set, kind,
+                 position, $realtime);
+      end else if (data !== zero) begin
+        fail($sformatf("%s %0d (%s): got %016h, expected %016h (FREEZE_OFF 0) or %016h (FREEZE_OFF 1)", kind, position,
+                       block_name(position), data, zero, one));
+      end
+    end else if (data !== (set == 1 ? one : zero)) begin
+      fail($sformatf("%s %0d (%s) of a stripe with FREEZE_OFF %0d: got %016h, expected %016h", kind, position,
+                     block_name(position), set, data, set == 1 ? one : zero));
+    end
+  endtask
+
   function automatic logic [63:0] case_track_read(input int index);
     return storm ? {storm_hash(index), storm_hash(index + 7)} : track_reads[index];
   endfunction
@@ -554,6 +701,8 @@
     track_read_valid = 1'b0;
     vector_stripe = -1;
     passes_since_reset = 0;
+    drops_since_reset = 0;
+    plan_count = 0;
     status_expected = 3'b000;
     flip_sync_pending = 1'b0;
     first_candidate_cycle = -1;
@@ -595,7 +744,8 @@
     if (index != stripe_start[s + 1] - 1) return 1'b0;
     // Hold the last drained record of a stripe until the next stripe's CONFIG has reached the core
     next_stripe = (s + 1) % stripes;
-    return hold_stripe_end || !(presetn === 1'b1 && !config_writing && config_value == stripe_config[next_stripe]
+    if (race_open) return 1'b0;
+    return hold_stripe_end || !(presetn === 1'b1 && !config_writing && config_value == stripe_target(stripe_number(position) + 1)
              && config_quiet_pclk >= CONFIG_SETTLE_PCLK);
   endfunction
 
@@ -617,6 +767,7 @@
     if (candidate_valid && candidate_ready === 1'b1) begin
       candidate_taken = 1'b1;
       if (first_candidate_cycle < 0) first_candidate_cycle = core_cycle + 1;
+      if (candidate_position < total_blocks) intake_cycle[candidate_position] = core_cycle + 1;
       candidate_position++;
       last_activity_cycle = core_cycle;
     end
@@ -660,9 +811,10 @@
         if (vector_position >= stream_passes * total_blocks)
           fail($sformatf("vector %s after the last expected one", vector_text(vector_data)));
         index = vector_position % total_blocks;
-        if (vector_data !== case_vector(index))
+        if (stripe_set(stripe_number(vector_position)) == 0 && vector_data !== case_vector(index))
           fail($sformatf("vector %0d (%s): got %s, expected %s", vector_position, block_name(vector_position),
                          vector_text(vector_data), vector_text(case_vector(index))));
+        check_output("vector", vector_position, 64'(vector_data), 64'(case_vector(index)), 64'(vectors_off[index]));
         s = stripe_of(index);
         if (index == stripe_start[s]) vector_stripe = (vector_position / total_blocks) * stripes + s;
         vector_position++;
@@ -690,9 +842,10 @@
         if (write_position >= stream_passes * total_blocks)
           fail($sformatf("drained record %s after the last expected one", record_text(track_write_data)));
         index = write_position % total_blocks;
-        if (track_write_data !== case_track_write(index))
+        if (stripe_set(stripe_number(write_position)) == 0 && track_write_data !== case_track_write(index))
           fail($sformatf("drained record %0d (%s): got %s, expected %s", write_position, block_name(write_position),
                          record_text(track_write_data), record_text(case_track_write(index))));
+        check_output("drained record", write_position, track_write_data, case_track_write(index), track_writes_off[index]);
         write_position++;
         last_activity_cycle = core_cycle;
         if (index == stripe_start[stripe_of(index) + 1] - 1)
@@ -862,7 +1015,7 @@
   endtask
 
   function automatic logic [31:0] config_target();
-    return stripe_config[(vector_stripe + 1) % stripes];
+    return stripe_target(vector_stripe + 1);
   endfunction
 
   // Before a stripe starts, CONFIG must hold its configuration and have crossed to the core
@@ -939,12 +1092,27 @@
     stream_passes++;
   endtask
 
-  task automatic complete_pass();
+  task automatic complete_pass_at(input int pass);
+    int set;
+    logic [2:0] status;
+    status = 3'b000;
+    for (int s = 0; s < stripes; s++) begin
+      set = stripe_set(pass * stripes + s);
+      if (set < 0) fail($sformatf("stripe %0d ended with no output that tells FREEZE_OFF", pass * stripes + s));
+      if (freeze_case && !storm) status = status | ((set == 1) ? case_status_on : case_status_off);
+      else status = status | case_status;
+    end
+    if (freeze_case && !storm) drops_since_reset += (stripe_set(pass * stripes) == 1) ? case_drops_on : case_drops_off;
+    else drops_since_reset += case_drops;
     passes_since_reset++;
-    status_expected = status_expected | case_status | {2'b0, flip_sync_pending};
+    status_expected = status_expected | status | {2'b0, flip_sync_pending};
     flip_sync_pending = 1'b0;
   endtask
 
+  task automatic complete_pass();
+    complete_pass_at(stream_passes - 1);
+  endtask
+
   task automatic run_pass(input string label);
     if (first_pass_armed) begin
       first_pass_armed = 1'b0;
@@ -960,7 +1128,7 @@
 
   function automatic logic [31:0] expected_drops();
     longint drops;
-    drops = longint'(case_drops) * passes_since_reset;
+    drops = drops_since_reset;
     return (drops > 65535) ? 32'd65535 : 32'(drops);
   endfunction
 
@@ -1033,6 +1201,130 @@
     $display("FIGURE cycles_per_block %0.2f", cycles_per_block);
   endtask
 
+  // ---------------------------------------------------------------------------
+  // Test: landing rate
+
+  // Every stream is served in every cycle, so at L = 8 a row may take the front end's W + 1 cycles of
+  // candidate intake, plus one for each landing that follows one into its bank by exactly 3 cycles at
+  // that rate (Tracker specification, Throughput). Rows 4 to 11 lie clear of the fill at the stripe
+  // start and of the drops below the last row.
+  localparam int RATE_FIRST_ROW = 4;
+  localparam int RATE_END_ROW = 12;
+  localparam int BANKS = 18;
+  localparam int ROW_REACH = 8;
+
+  // Return the row that a block's track lands on, from its expected vector, or -1 for a drop
+  function automatic int landing_row(input int s, input int row, input int column);
+    logic [31:0] vector;
+    int dx;
+    int dy;
+    int target_row;
+    int target_column;
+    vector = case_vector(stripe_start[s] + row * stripe_width[s] + column);
+    dx = int'($signed(vector[11:0]));
+    dy = int'($signed(vector[22:12]));
+    target_row = row + ((dy + 8) >>> 4);
+    target_column = column + ((dx + 8) >>> 4);
+    if (target_row < 0 || target_row >= stripe_height[s] || target_row - row > ROW_REACH || row - target_row > ROW_REACH
+        || target_column < 0 || target_column >= stripe_width[s])
+      return -1;
+    return target_row;
+  endfunction
+
+  // Count the landings of a row that follow one into their bank by exactly 3 cycles, at one block a
+  // cycle with the row-start slot before column 0
+  function automatic int port_waits(input int s, input int row);
+    int width;
+    int earlier;
+    int first;
+    int second;
+    int waits;
+    width = stripe_width[s];
+    waits = 0;
+    for (int column = 0; column < width; column++) begin
+      earlier = row * (width + 1) + column + 1 - 3;
+      if (earlier < 0 || earlier % (width + 1) == 0) continue;
+      first = landing_row(s, earlier / (width + 1), earlier % (width + 1) - 1);
+      second = landing_row(s, row, column);
+      if (first >= 0 && second >= 0 && first % BANKS == second % BANKS) waits++;
+    end
+    return waits;
+  endfunction
+
+  task automatic test_rate();
+    logic [31:0] data;
+    longint cycles;
+    longint longest;
+    int base;
+    int width;
+    int waits;
+    int limit_total;
+    int slow_rows;
+    string rows;
+    string limits;
+    power_on(1'b0);
+    read_core(ADDR_STATUS, data);
+    if (data !== 32'h0) fail($sformatf("STATUS read %08h before the first stripe", data));
+    $display("rate: CONFIG %08h and a STATUS read before the first candidate, %0.1f ns", config_value, $realtime);
+    run_pass("rate");
+    check_end_registers("rate");
+
+    // Time each row from the intake of its first block to that of the next row's
+    slow_rows = 0;
+    for (int s = 0; s < stripes; s++) begin
+      width = stripe_width[s];
+      base = stripe_start[s];
+      if (stripe_height[s] <= RATE_END_ROW) fail($sformatf("stripe %0d has no row %0d", s, RATE_END_ROW));
+      longest = 0;
+      limit_total = 0;
+      rows = "";
+      limits = "";
+      for (int r = RATE_FIRST_ROW; r < RATE_END_ROW; r++) begin
+        cycles = intake_cycle[base + (r + 1) * width] - intake_cycle[base + r * width];
+        waits = port_waits(s, r);
+        limit_total += width + 1 + waits;
+        rows = {rows, $sformatf(" %0d", cycles)};
+        limits = {limits, $sformatf(" %0d", width + 1 + waits)};
+        if (cycles > longest) longest = cycles;
+        if (cycles > width + 1 + waits) slow_rows++;
+      end
+      $display("rate: stripe %0d, W %0d, cycles of rows %0d to %0d:%s (limits:%s)", s, width, RATE_FIRST_ROW,
+               RATE_END_ROW - 1, rows, limits);
+      $display("FIGURE cycles_per_row_stripe%0d_w%0d %0.2f", s, width,
+               real'(intake_cycle[base + RATE_END_ROW * width] - intake_cycle[base + RATE_FIRST_ROW * width])
+               / real'(RATE_END_ROW - RATE_FIRST_ROW));
+      $display("FIGURE row_limit_stripe%0d_w%0d %0.2f", s, width, real'(limit_total) / real'(RATE_END_ROW - RATE_FIRST_ROW));
+      $display("FIGURE longest_row_stripe%0d_w%0d %0d", s, width, longest);
+    end
+    if (slow_rows > 0) fail($sformatf("landing rate: %0d rows took more cycles of candidate intake than their limit", slow_rows));
+  endtask
+
+  // The rate stripes after another case, from a new power-on. Both resets are held until the streams
+  // have restarted idle, because a restart judges the pass by the block count of the case then loaded.
+  task automatic rate_after_case();
+    stall_mode = 1'b0;
+    repeat (200) @(negedge clk);
+    if (failed) return;
+    $display("%s: case %s done, the rate stripes follow from power-on, %0.1f ns", test_name, case_name, $realtime);
+    background_reads = 1'b0;
+    config_decoy = 1'b0;
+    rst_n = 1'b0;
+    presetn = 1'b0;
+    config_value = CONFIG_RESET;
+    wait_ps(reset_length(now_ps()));
+    if (stream_passes != 0 || candidate_position != 0) fail("the streams did not restart idle in the reset before the rate stripes");
+
+    // Load the rate case and give it its own watchdog
+    first_frozen_index = -1;
+    last_frozen_index = -1;
+    case_name = "rate";
+    case_dir = rate_dir;
+    load_case();
+    if (failed) return;
+    watchdog_cycles = core_cycle + 400000 + 60 * longint'(total_blocks);
+    test_rate();
+  endtask
+
   // Test: a case at full rate or under random traffic, with counter reads along the way
   task automatic test_case_run(input string what);
     power_on(1'b1);
@@ -1119,7 +1411,7 @@
     wait_position(by_drain, target);
     if (kind == 3) begin
       // Make another stripe size the last load that reaches the core before the reset
-      write_config(stripe_config[0] ^ 32'h0001_0001);
+      write_config(stripe_config[0] ^ (freeze_phase ? 32'h0001_0101 : 32'h0001_0001));
       repeat (CONFIG_SETTLE_PCLK) @(negedge pclk);
     end
     align_async();
@@ -1296,14 +1588,44 @@
     wait_config_settled();
   endtask
 
-  task automatic test_resets();
+  // An ID read whose setup edge follows the fall of presetn completes, because the APB end enters
+  // reset only at the third pclk edge after the fall
+  task automatic access_before_apb_reset();
+    logic [31:0] data;
+    wait_config_settled();
+    @(negedge pclk);
+    apb_psel = 1'b1;
+    apb_penable = 1'b0;
+    apb_pwrite = 1'b0;
+    apb_paddr = ADDR_ID;
+    wait_ps(PCLK_HALF_PS / 2 + sequence_random(int'(PCLK_HALF_PS / 4)));
+    presetn = 1'b0;
+    config_value = CONFIG_RESET;
+    $display("resets: presetn falls in the setup phase of an ID read, %0.1f ns", $realtime);
+    @(negedge pclk);
+    apb_penable = 1'b1;
+    data = apb_prdata;
+    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0 || data !== ID_VALUE)
+      fail($sformatf("ID read in the first pclk edges of presetn: apb_pready %b, apb_pslverr %b, data %08h",
+                     apb_pready, apb_pslverr, data));
+    @(negedge pclk);
+    apb_drop();
+    wait_ps(reset_length(now_ps()));
+    presetn = 1'b1;
+    expect_read(ADDR_CONFIG, CONFIG_RESET, "CONFIG after presetn in an ID read");
+    write_config(stripe_config[0]);
+    wait_config_settled();
+  endtask
+
+  task automatic reset_tests(input bit freeze_off);
     logic [31:0] data;
     longint start;
     longint handshake_ps;
     int steps;
     stall_mode = 1'b1;
     background_reads = 1'b0;
-    power_on(1'b1);
+    if (freeze_off) set_freeze_phase(1'b1);
+    else power_on(1'b1);
     run_pass("first pass");
     check_end_registers("first pass");
 
@@ -1329,6 +1651,8 @@
       $display("resets: sweep %0d of 3 done (0 rst_n, 1 presetn, 2 both), %0.1f ns", kind, $realtime);
     end
 
+    access_before_apb_reset();
+
     // Synchronizer bypass in test_mode: each reset acts at the next edge
     test_mode = 1'b1;
     $display("resets: test_mode set, %0.1f ns", $realtime);
@@ -1345,6 +1669,12 @@
     $display("resets: %0d stream restarts", restarts);
   endtask
 
+  task automatic test_resets();
+    reset_tests(1'b0);
+    $display("resets: the same resets with FREEZE_OFF at 1, %0.1f ns", $realtime);
+    reset_tests(1'b1);
+  endtask
+
   // ---------------------------------------------------------------------------
   // Test: registers over APB
 
@@ -1460,6 +1790,7 @@
     run_pass($sformatf("frame start set on block %0d", flip_frame_index));
     flip_frame_index = -1;
     check_end_registers("frame-start flag set");
+    config_write_keeps_status();
     clear_status(32'h0000_0001);
     check_end_registers("SYNC_ERROR cleared");
 
@@ -1599,6 +1930,170 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Test: FREEZE_OFF
+
+  // CONFIG writes with bit 8, and with every bit, must read back and leave every STATUS bit as it is
+  task automatic config_write_keeps_status();
+    logic [31:0] data;
+    logic [31:0] status_before;
+    read_core(ADDR_STATUS, status_before);
+    if (status_before[0] !== 1'b1) fail($sformatf("STATUS %08h has no SYNC_ERROR for the CONFIG write to keep", status_before));
+    write_config(32'hFFFF_FFFF);
+    expect_read(ADDR_CONFIG, CONFIG_MASK, "CONFIG after a write of ones");
+    read_core(ADDR_STATUS, data);
+    if (data !== status_before) fail($sformatf("STATUS read %08h after a CONFIG write of ones, %08h before", data, status_before));
+    write_config(stripe_config[0] | FREEZE_OFF);
+    expect_read(ADDR_CONFIG, stripe_config[0] | FREEZE_OFF, "CONFIG with FREEZE_OFF");
+    read_core(ADDR_STATUS, data);
+    if (data !== status_before) fail($sformatf("STATUS read %08h after a CONFIG write with FREEZE_OFF, %08h before", data, status_before));
+    $display("%s: STATUS %08h kept through CONFIG writes of ones and of FREEZE_OFF, %0.1f ns", test_name, data, $realtime);
+    write_config(stripe_target(vector_stripe + 1));
+  endtask
+
+  // Change FREEZE_OFF just before a stripe starts, with no read between: the stripe takes either
+  // value, wholly. The last record of the stripe before is held and released delay_ps after the write
+  // starts, so that the load meets the stripe start on both sides.
+  task automatic freeze_race(input longint delay_ps, output bit taken_new);
+    bit old_value;
+    int first;
+    logic [31:0] value;
+    wait_config_settled();
+    first = stream_passes * stripes;
+    old_value = config_value[8];
+    plan_stripe(first, old_value, old_value);
+    plan_stripe(first + 1, EITHER, old_value);
+    plan_stripe(first + 2, !old_value, !old_value);
+    start_pass();
+    start_pass();
+    hold_stripe_end = 1'b1;
+    while (write_position < (first + 1) * total_blocks - 1 || track_write_valid !== 1'b1) background_step();
+    align_async();
+    plan_target[first + 1] = !old_value;
+    value = stripe_target(first + 1);
+    fork
+      write_config(value);
+      begin
+        wait_ps(delay_ps);
+        race_open = 1'b1;
+        hold_stripe_end = 1'b0;
+      end
+    join
+    while (write_position < (first + 1) * total_blocks) @(negedge clk);
+    race_open = 1'b0;
+    wait_pass_done();
+    complete_pass_at(first);
+    complete_pass_at(first + 1);
+    taken_new = plan_decided[first + 1] == int'(!old_value);
+    $display("%s: FREEZE_OFF %0d written %0d ps before the last record of stripe %0d, stripe %0d took %0d", test_name,
+             !old_value, delay_ps, first, first + 1, plan_decided[first + 1]);
+  endtask
+
+  task automatic test_freeze_off();
+    logic [31:0] data;
+    bit error;
+    bit aborted;
+    bit taken_new;
+    int taken [0:1];
+    int target;
+    if (!freeze_case || stripes != 1) fail("the FREEZE_OFF test needs a one-stripe case with outputs for FREEZE_OFF 1");
+
+    // STATUS with every bit set, kept by CONFIG writes
+    flip_frame_index = 1 + sequence_random(total_blocks - 1);
+    run_pass("frame start set, for STATUS");
+    flip_frame_index = -1;
+    check_end_registers("before FREEZE_OFF");
+    if (status_expected !== 3'b111) fail($sformatf("STATUS expected %0d, the test needs every bit set", status_expected));
+    config_write_keeps_status();
+    clear_status(32'h0000_0007);
+    check_end_registers("STATUS cleared");
+
+    // The core takes the bit with the configuration: no frozen vector, FROZEN stays clear
+    set_freeze_phase(1'b1);
+    run_pass("FREEZE_OFF 1");
+    check_end_registers("FREEZE_OFF 1");
+    if (status_expected[2]) fail("FROZEN expected after a stripe with FREEZE_OFF 1");
+
+    // Writes during a stripe apply from the next one: 1, then 0, 1 and 0
+    for (int k = 0; k < 4; k++) plan_stripe(stream_passes * stripes + k, (k % 2 == 0) ? 1 : 0, k % 2 == 0);
+    for (int k = 0; k < 4; k++) run_pass($sformatf("FREEZE_OFF %0d", (k % 2 == 0) ? 1 : 0));
+    check_end_registers("FREEZE_OFF changed during stripes");
+    clear_status(32'h0000_0007);
+
+    // Writes that meet the stripe start: either value for the whole stripe
+    taken[0] = 0;
+    taken[1] = 0;
+    for (int k = 0; k < 8; k++) begin
+      freeze_race(longint'(k) * 6000 + sequence_random(6000), taken_new);
+      taken[taken_new]++;
+    end
+    $display("%s: %0d of 8 stripes took the FREEZE_OFF written as they started, %0d the value before", test_name, taken[1],
+             taken[0]);
+    if (taken[0] == 0 || taken[1] == 0) fail("the FREEZE_OFF writes did not meet the stripe start on both sides");
+    check_end_registers("FREEZE_OFF racing stripe starts");
+    clear_status(32'h0000_0007);
+    plan_count = 0;
+
+    // rst_n alone while the bit is 1, in mid-stripe: the reload restores it before the ports open
+    set_freeze_phase(1'b1);
+    run_pass("FREEZE_OFF 1 before rst_n");
+    target = 1 + sequence_random(total_blocks - 2);
+    wait_config_settled();
+    start_pass();
+    wait_position(1'b0, target);
+    align_async();
+    $display("%s: rst_n with FREEZE_OFF 1 at vector %0d, %0.1f ns", test_name, target, $realtime);
+    pulse_reset(1'b1, 1'b0);
+    after_core_reset_read(1'b1);
+    core_fall_ps = -1;
+    expect_read(ADDR_CONFIG, stripe_config[0], "CONFIG after rst_n with FREEZE_OFF 1");
+    restart_pass();
+    wait_pass_done();
+    complete_pass();
+    check_end_registers("after rst_n with FREEZE_OFF 1");
+    if (status_expected[2]) fail("FROZEN expected after rst_n with FREEZE_OFF 1");
+
+    // presetn alone in mid-stripe: the stripe keeps 1, the bit reads 0 at once, the next stripe uses 0
+    target = 1 + sequence_random(total_blocks - 2);
+    wait_config_settled();
+    start_pass();
+    plan_stripe(stream_passes * stripes - 1, 1, 1'b1);
+    plan_stripe(stream_passes * stripes, 0, 1'b1);
+    hold_stripe_end = 1'b1;
+    wait_position(1'b1, target);
+    align_async();
+    $display("%s: presetn with FREEZE_OFF 1 at drained record %0d, %0.1f ns", test_name, target, $realtime);
+    pulse_reset(1'b0, 1'b1);
+    apb_access(1'b0, ADDR_CONFIG, '0, 1'b1, data, error, aborted);
+    if (aborted || error || data !== CONFIG_RESET)
+      fail($sformatf("CONFIG read %08h in the first cycle after presetn, expected %08h", data, CONFIG_RESET));
+    config_value = CONFIG_RESET;
+    plan_target[stream_passes * stripes] = 1'b0;
+    hold_stripe_end = 1'b0;
+    wait_pass_done();
+    complete_pass();
+    set_freeze_phase(1'b0);
+    plan_count = 0;
+    run_pass("FREEZE_OFF 0 after presetn");
+    check_end_registers("after presetn with FREEZE_OFF 1");
+
+    // Fields of one direction with the bit changing between stripes, after a core reset
+    pulse_reset(1'b1, 1'b0);
+    after_core_reset_read(1'b1);
+    core_fall_ps = -1;
+    repeat (4) @(negedge pclk);
+    freeze_case = 1'b0;
+    freeze_phase = 1'b0;
+    first_frozen_index = -1;
+    last_frozen_index = -1;
+    case_name = "changes";
+    case_dir = changes_dir;
+    load_case();
+    if (stripes < 2) fail("the changes case has one stripe");
+    run_pass("FREEZE_OFF changing between stripes");
+    check_end_registers("FREEZE_OFF changing between stripes");
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Main
 
   initial begin : main
@@ -1610,7 +2105,10 @@
       if (test_name == "apb") case_name = "resets";
       else case_name = test_name;
     end
-    if (!$value$plusargs("case_dir=%s", case_dir)) case_dir = {"tests/cases/b0/", case_name};
+    if (!$value$plusargs("rate_dir=%s", rate_dir)) rate_dir = "tests/cases/landing_rate/rate";
+    if (!$value$plusargs("case_dir=%s", case_dir)) case_dir = (test_name == "rate") ? rate_dir : {"tests/cases/b0/", case_name};
+    if (!$value$plusargs("freeze_case_dir=%s", freeze_case_dir)) freeze_case_dir = {"tests/cases/c1/", case_name};
+    if (!$value$plusargs("changes_dir=%s", changes_dir)) changes_dir = "tests/cases/c1/changes";
 
     // Clocks, with a seed-dependent phase of pclk
     clk_period_ps = longint'(period_ns * 1000.0);
@@ -1628,6 +2126,7 @@
     $display("vct_tb: test %s, case %s, seed %0d, clk %0d ps, pclk 5000 ps at phase %0d ps", test_name, case_name, seed,
              clk_period_ps, pclk_phase_ps);
     load_case();
+    if (test_name == "periodic" || test_name == "resets" || test_name == "apb") load_freeze_case();
     if (failed) begin
       #1;
       $finish;
@@ -1650,8 +2149,11 @@
         background_reads = 1'b1;
         config_decoy = test_name == "stripes";
         test_case_run(test_name);
+        if (test_name == "periodic") test_freeze_off();
+        if (test_name == "stripes") rate_after_case();
       end
       "resets": test_resets();
+      "rate": test_rate();
       "apb": test_apb();
       default: fail({"unknown test ", test_name});
     endcase
