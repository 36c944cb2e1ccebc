--- a/tb/vct_tb.sv
+++ b/tb/vct_tb.sv
@@ -103,6 +103,7 @@
   bit stall_mode = 1'b0;
   bit background_reads = 1'b0;
   int candidate_throttle_pct = 100;
+  int candidate_limit = MAX_WORDS * 1000;
 
   // Clock timing in picoseconds
   longint clk_period_ps = 667;
@@ -123,8 +124,10 @@
   logic [31:0] stripe_config [0:MAX_STRIPES-1];
   int total_blocks = 0;
   int case_drops = 0;
-  logic [1:0] case_status = 2'b00;
+  logic [2:0] case_status = 3'b000;
   int case_block_count = 0;
+  int first_frozen_index = -1;
+  int last_frozen_index = -1;
 
   // Random number states, one per process so that runs repeat on every simulator
   logic [31:0] rng_stream [0:3];
@@ -178,7 +181,7 @@
   logic [31:0] config_value = CONFIG_RESET;
   int config_quiet_pclk = 0;
   bit config_writing = 1'b0;
-  logic [1:0] status_expected = 2'b00;
+  logic [2:0] status_expected = 3'b000;
   bit flip_sync_pending = 1'b0;
   int passes_since_reset = 0;
   int apb_accesses = 0;
@@ -338,7 +341,7 @@
         fail($sformatf("meta.hex word %0d gives %0d, the stripes give %0d", index + k, meta[index + k], total_blocks));
     end
     case_drops = int'(meta[index + 4]);
-    case_status = meta[index + 5][1:0];
+    case_status = meta[index + 5][2:0];
     case_block_count = int'(meta[index + 6]);
     if (meta[index + 6] == 32'hFFFF_FFFF) fail("meta.hex is short");
 
@@ -352,6 +355,14 @@
     if (track_writes[total_blocks - 1] === mark_record || (total_blocks < MAX_WORDS && track_writes[total_blocks] !== mark_record))
       fail("track_write.hex length differs from meta.hex");
 
+    // Blocks whose expected vector is frozen, the ones that set STATUS.FROZEN
+    for (int i = 0; i < total_blocks; i++) begin
+      if (vectors[i][23]) begin
+        if (first_frozen_index < 0) first_frozen_index = i;
+        last_frozen_index = i;
+      end
+    end
+
     progress_step = (total_blocks >= 4096) ? 2048 : (total_blocks >= 1024 ? 512 : 128);
     $display("case %s: %0d stripes, %0d blocks, %0d drops, STATUS %0d, BLOCK_COUNT %0d", case_name, stripes, total_blocks,
              case_drops, case_status, case_block_count);
@@ -543,7 +554,7 @@
     track_read_valid = 1'b0;
     vector_stripe = -1;
     passes_since_reset = 0;
-    status_expected = 2'b00;
+    status_expected = 3'b000;
     flip_sync_pending = 1'b0;
     first_candidate_cycle = -1;
     drop_count_read = 0;
@@ -594,7 +605,8 @@
       candidate_taken = 1'b0;
     end
     if (!candidate_valid) begin
-      if (streams_on && candidate_position < stream_passes * total_blocks && shaper_go(CANDIDATE_STREAM)) begin
+      if (streams_on && candidate_position < stream_passes * total_blocks && candidate_position < candidate_limit
+          && shaper_go(CANDIDATE_STREAM)) begin
         candidate_valid = 1'b1;
         candidate_data = candidate_word(candidate_position);
       end else if (stall_mode) begin
@@ -929,7 +941,7 @@
 
   task automatic complete_pass();
     passes_since_reset++;
-    status_expected = status_expected | case_status | {1'b0, flip_sync_pending};
+    status_expected = status_expected | case_status | {2'b0, flip_sync_pending};
     flip_sync_pending = 1'b0;
   endtask
 
@@ -957,8 +969,8 @@
     // Let the last records and counter events settle
     repeat (4) @(negedge pclk);
     read_core(ADDR_STATUS, data);
-    if (data !== {30'b0, status_expected})
-      fail($sformatf("%s: STATUS read %08h, expected %08h", what, data, {30'b0, status_expected}));
+    if (data !== {29'b0, status_expected})
+      fail($sformatf("%s: STATUS read %08h, expected %08h", what, data, {29'b0, status_expected}));
     read_core(ADDR_DROP_COUNT, data);
     if (data !== expected_drops())
       fail($sformatf("%s: DROP_COUNT read %0d, expected %0d", what, data, expected_drops()));
@@ -971,7 +983,7 @@
 
   task automatic clear_status(input logic [31:0] mask);
     expect_write(ADDR_STATUS, mask, "STATUS clear");
-    status_expected = status_expected & ~mask[1:0];
+    status_expected = status_expected & ~mask[2:0];
   endtask
 
   // ---------------------------------------------------------------------------
@@ -1114,11 +1126,16 @@
             // A core register access that starts during the reset
             wait_ps(8000);
             apb_access(1'b0, ADDR_STATUS, '0, 1'b0, data, error, aborted);
-            if (!aborted && !error && data[31:2] !== 30'h0) fail($sformatf("STATUS read %08h during rst_n", data));
+            if (!aborted && !error && data[31:3] !== 29'h0) fail($sformatf("STATUS read %08h during rst_n", data));
           end
         join
         after_core_reset_read(1'b1);
         core_fall_ps = -1;
+        // FROZEN is cleared, and set again only once the restarted pass has taken a frozen block
+        read_core(ADDR_STATUS, data);
+        if (data[2] && (first_frozen_index < 0 || candidate_position <= first_frozen_index))
+          fail($sformatf("STATUS read %08h after rst_n with %0d blocks of the new pass taken", data, candidate_position));
+        $display("resets: STATUS %08h after rst_n, %0d blocks of the new pass taken", data, candidate_position);
         hold_stripe_end = 1'b0;
         restart_pass();
         wait_pass_done();
@@ -1215,7 +1232,7 @@
         // Access in the first free cycle after the reset
         after_core_reset_read(1'b1);
         passes_since_reset = 0;
-        status_expected = 2'b00;
+        status_expected = 3'b000;
       end else begin
         if (step % 2 == 1) begin
           // A core register first: its answer must not be mixed up with the reload of CONFIG
@@ -1233,7 +1250,7 @@
         write_config(stripe_config[0]);
         if (kind == 2) begin
           passes_since_reset = 0;
-          status_expected = 2'b00;
+          status_expected = 3'b000;
           wait_config_settled();
           align_async();
           pulse_reset(1'b1, 1'b0);
@@ -1246,8 +1263,8 @@
         fail($sformatf("BLOCK_COUNT read %0d after sweep step %0d, expected %0d", data, step,
                        case_block_count * passes_since_reset));
       read_core(ADDR_STATUS, data);
-      if (data !== {30'b0, status_expected})
-        fail($sformatf("STATUS read %08h after sweep step %0d, expected %08h", data, step, {30'b0, status_expected}));
+      if (data !== {29'b0, status_expected})
+        fail($sformatf("STATUS read %08h after sweep step %0d, expected %08h", data, step, {29'b0, status_expected}));
       expect_read(ADDR_ID, ID_VALUE, "ID after a sweep step");
     end
     wait_config_settled();
@@ -1305,7 +1322,7 @@
   // Test: registers over APB
 
   task automatic check_status_bits(input logic [31:0] data, input string what);
-    if (data[31:2] !== 30'h0) fail($sformatf("%s: STATUS read %08h has bits above DROPPED", what, data));
+    if (data[31:3] !== 29'h0) fail($sformatf("%s: STATUS read %08h has bits above FROZEN", what, data));
   endtask
 
   // Replace the case by the drop storm: 65,600 blocks, every landing dropped, so DROP_COUNT saturates
@@ -1323,8 +1340,10 @@
     end
     total_blocks = stripe_start[stripes];
     case_drops = total_blocks;
-    case_status = 2'b10;
+    case_status = 3'b010;
     case_block_count = total_blocks;
+    first_frozen_index = -1;
+    last_frozen_index = -1;
     progress_step = 16384;
     flip_frame_index = -1;
     flip_row_index = -1;
@@ -1405,6 +1424,9 @@
       clear_status(32'h0000_0002);
       check_end_registers("DROPPED cleared");
     end
+    if (first_frozen_index < 0) fail("the case has no frozen vector to set STATUS.FROZEN");
+    clear_status(32'h0000_0004);
+    check_end_registers("FROZEN cleared");
 
     // Frame-start flag set on a later block
     flip_frame_index = 1 + sequence_random(total_blocks - 1);
@@ -1466,6 +1488,34 @@
     clear_status(32'h0000_0001);
     check_end_registers("SYNC_ERROR cleared after the race");
 
+    // FROZEN clears racing the freezes of a pass. The last frozen block waits for the last clear
+    // to complete, so that the pass must end with FROZEN set.
+    candidate_throttle_pct = 2;
+    wait_config_settled();
+    start_pass();
+    candidate_limit = (stream_passes - 1) * total_blocks + last_frozen_index;
+    clears = 0;
+    while (candidate_position < candidate_limit) begin
+      if (candidate_position > (stream_passes - 1) * total_blocks + first_frozen_index) begin
+        expect_write(ADDR_STATUS, 32'h0000_0004, "FROZEN clear racing freezes");
+        clears++;
+        apb_read(ADDR_STATUS, data, error);
+        if (!error) check_status_bits(data, "racing FROZEN clear");
+      end else begin
+        background_step();
+      end
+    end
+    $display("apb: %0d FROZEN clears between frozen blocks %0d and %0d, %0.1f ns", clears, first_frozen_index,
+             last_frozen_index, $realtime);
+    if (clears == 0) fail("no FROZEN clear met the freezes");
+    candidate_limit = MAX_WORDS * 1000;
+    wait_pass_done();
+    complete_pass();
+    candidate_throttle_pct = 100;
+    check_end_registers("after the racing FROZEN clears");
+    clear_status(32'h0000_0004);
+    check_end_registers("FROZEN cleared after the race");
+
     // Core registers during a long core reset give apb_pslverr and change nothing
     align_async();
     rst_n = 1'b0;
@@ -1520,7 +1570,7 @@
       if (test_name == "apb") case_name = "resets";
       else case_name = test_name;
     end
-    if (!$value$plusargs("case_dir=%s", case_dir)) case_dir = {"tests/cases/", case_name};
+    if (!$value$plusargs("case_dir=%s", case_dir)) case_dir = {"tests/cases/b0/", case_name};
 
     // Clocks, with a seed-dependent phase of pclk
     clk_period_ps = longint'(period_ns * 1000.0);
