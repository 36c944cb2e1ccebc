--- a/rtl/vct_status_registers.v
+++ b/rtl/vct_status_registers.v
@@ -97,7 +97,7 @@
     wire block_count_read_select = read_request & (request_address == ADDRESS_BLOCK_COUNT);
     wire status_write_strobe     = request_active & (request_kind_held == KIND_CLEAR);
 
-    wire [1:0] status_clear_strobe = {2{status_write_strobe}} & request_data_held[1:0];
+    wire [2:0] status_clear_strobe = {3{status_write_strobe}} & request_data_held[2:0];
 
     assign pending_config_valid     = request_active & (request_kind_held == KIND_CONFIG);
     assign pending_width_minus_one  = request_data_held[7:0];
@@ -111,13 +111,13 @@
     end
 
     // Sticky status, a set beats a clear in the same cycle
-    reg [1:0] status;
+    reg [2:0] status;
 
-    wire [1:0] status_set = {drop_event, sync_error_event};
+    wire [2:0] status_set = {frozen_event, drop_event, sync_error_event};
 
     always @(posedge clk) begin
         if (core_reset)
-            status <= 2'd0;
+            status <= 3'd0;
         else
             status <= (status & ~status_clear_strobe) | status_set;
     end
@@ -141,7 +141,7 @@
     end
 
     // Answer the request
-    wire [31:0] status_value = {29'd0, 1'b0, status};
+    wire [31:0] status_value = {29'd0, status};
 
     always @(posedge clk) begin
         if (read_request) begin
--- a/rtl/vct_track_update.v
+++ b/rtl/vct_track_update.v
@@ -32,7 +32,7 @@
     output reg  [10:0] landing_source_row,
     output reg         landing_row_last,
     output reg         landing_stripe_last,
-    output reg         frozen_event,
+    output wire        frozen_event,
     output reg         drop_event
 );
 
@@ -255,11 +255,9 @@
     always @(posedge clk) begin
         if (reset) begin
             vector_out_valid <= 1'b0;
-            frozen_event     <= 1'b0;
             drop_event       <= 1'b0;
         end else begin
             vector_out_valid <= update_valid;
-            frozen_event     <= update_valid & rule_freeze;
             drop_event       <= update_valid & next_landing[19];
         end
     end
@@ -279,6 +277,9 @@
         landing_stripe_last <= u1_stripe_last;
     end
 
+    // Form the freeze event from the vector registers, which hold it already
+    assign frozen_event = vector_out_valid & out_frozen;
+
     assign landing_valid   = vector_out_valid;
     assign vector_out_data = {out_confidence[9:2], out_frozen, out_tracked};
     assign landing_record  = {1'b1, out_tracked, out_previous, out_confidence, out_hysteresis, out_flips};
--- a/rtl/vct_write_band.v
+++ b/rtl/vct_write_band.v
@@ -301,16 +301,16 @@
                               :                  p2_read_bit & equal_read;
 
     // P2 replace decision
-    // The hook is 0 in stepping A0. Stepping B0 rewires it to the flip-count compare, so both nets
-    // keep their names and p2_replace drives the D pin of p3_replace alone.
+    // On equal confidence a landing with the lower flip count replaces the resident. The compare
+    // takes the resident's flip count after the bypass, so a forwarded resident counts like a read one.
     (* keep *) wire select_hook;
     (* keep *) wire p2_replace;
 
-    vct_tie_low u_select_hook (
-        .tie_low (select_hook)
-    );
+    wire [3:0] landing_flips  = p2_record[3:0];
+    wire [3:0] resident_flips = resident_record[3:0];
 
-    assign p2_replace = confidence_greater | (confidence_equal & select_hook);
+    assign select_hook = landing_flips < resident_flips;
+    assign p2_replace  = confidence_greater | (confidence_equal & select_hook);
 
     // P2 to P3
     always @(posedge clk) begin
