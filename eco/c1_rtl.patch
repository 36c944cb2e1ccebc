--- a/rtl/vct.v
+++ b/rtl/vct.v
@@ -74,6 +74,7 @@
     wire        pending_config_valid;
     wire [7:0]  pending_width_minus_one;
     wire [10:0] pending_height_minus_one;
+    wire        pending_freeze_off;
     wire        config_loaded;
 
     vct_apb_registers u_apb_registers (
@@ -112,12 +113,14 @@
         .pending_config_valid     (pending_config_valid),
         .pending_width_minus_one  (pending_width_minus_one),
         .pending_height_minus_one (pending_height_minus_one),
+        .pending_freeze_off       (pending_freeze_off),
         .config_loaded            (config_loaded)
     );
 
     // Admission and the active configuration
     wire [7:0]  width_minus_one;
     wire [10:0] height_minus_one;
+    wire        freeze_off;
     wire        ports_open;
     wire        head_valid;
     wire        head_frame_start;
@@ -175,9 +178,11 @@
         .pending_config_valid     (pending_config_valid),
         .pending_width_minus_one  (pending_width_minus_one),
         .pending_height_minus_one (pending_height_minus_one),
+        .pending_freeze_off       (pending_freeze_off),
         .config_loaded            (config_loaded),
         .width_minus_one          (width_minus_one),
         .height_minus_one         (height_minus_one),
+        .freeze_off               (freeze_off),
         .ports_open               (ports_open),
         .head_valid               (head_valid),
         .head_frame_start         (head_frame_start),
@@ -294,6 +299,7 @@
         .scan_en             (scan_en),
         .width_minus_one     (width_minus_one),
         .height_minus_one    (height_minus_one),
+        .freeze_off          (freeze_off),
         .e0_valid            (e0_valid),
         .e0_pass             (e0_pass),
         .e0_candidates       (e0_candidates),
--- a/rtl/vct_admission.v
+++ b/rtl/vct_admission.v
@@ -10,9 +10,11 @@
     input  wire        pending_config_valid,
     input  wire [7:0]  pending_width_minus_one,
     input  wire [10:0] pending_height_minus_one,
+    input  wire        pending_freeze_off,
     input  wire        config_loaded,
     output reg  [7:0]  width_minus_one,
     output reg  [10:0] height_minus_one,
+    output reg         freeze_off,
     output reg         ports_open,
 
     input  wire        head_valid,
@@ -67,6 +69,7 @@
     reg [7:0]              pending_width;
     reg [7:0]              width_minus_two;
     reg [10:0]             pending_height;
+    reg                    pending_freeze;
     reg [10:0]             row;
     reg [7:0]              column;
     reg [2:0]              rows_available;
@@ -113,23 +116,28 @@
         if (reset) begin
             pending_width    <= 8'd255;
             pending_height   <= 11'd1079;
+            pending_freeze   <= 1'b0;
             width_minus_one  <= 8'd255;
             width_minus_two  <= 8'd254;
             height_minus_one <= 11'd1079;
+            freeze_off       <= 1'b0;
             ports_open       <= 1'b0;
         end else begin
             if (pending_config_valid) begin
                 pending_width  <= pending_width_minus_one;
                 pending_height <= pending_height_minus_one;
+                pending_freeze <= pending_freeze_off;
             end
             if (apply_config & pending_config_valid) begin
                 width_minus_one  <= pending_width_minus_one;
                 width_minus_two  <= pending_width_minus_one - 8'd1;
                 height_minus_one <= pending_height_minus_one;
+                freeze_off       <= pending_freeze_off;
             end else if (apply_config) begin
                 width_minus_one  <= pending_width;
                 width_minus_two  <= pending_width - 8'd1;
                 height_minus_one <= pending_height;
+                freeze_off       <= pending_freeze;
             end
             ports_open <= config_loaded;
         end
--- a/rtl/vct_apb_registers.v
+++ b/rtl/vct_apb_registers.v
@@ -82,6 +82,7 @@
 
     // CONFIG group, written at the edge that ends the access phase
     reg  [7:0]  config_width_minus_one;
+    reg         config_freeze_off;
     reg  [10:0] config_height_minus_one;
     wire        config_write = apb_psel & apb_penable & apb_pready & apb_pwrite & select_config;
     wire        config_clock;
@@ -96,14 +97,16 @@
     always @(posedge config_clock) begin
         if (apb_reset) begin
             config_width_minus_one  <= WIDTH_RESET;
+            config_freeze_off       <= 1'b0;
             config_height_minus_one <= HEIGHT_RESET;
         end else begin
             config_width_minus_one  <= apb_pwdata[7:0];
+            config_freeze_off       <= apb_pwdata[8];
             config_height_minus_one <= apb_pwdata[26:16];
         end
     end
 
-    wire [31:0] config_value = {5'd0, config_height_minus_one, 8'd0, config_width_minus_one};
+    wire [31:0] config_value = {5'd0, config_height_minus_one, 7'd0, config_freeze_off, config_width_minus_one};
 
     // Channel arbitration, CONFIG loads ahead of core accesses
     reg  [1:0] channel_state;
--- a/rtl/vct_evaluation.v
+++ b/rtl/vct_evaluation.v
@@ -7,6 +7,7 @@
     input  wire                 scan_en,
     input  wire [7:0]           width_minus_one,
     input  wire [10:0]          height_minus_one,
+    input  wire                 freeze_off,
 
     input  wire                 e0_valid,
     // The pass stays 0 with eight lanes, and the stream flags are the front end's
@@ -149,6 +150,7 @@
         .reset               (reset),
         .width_minus_one     (width_minus_one),
         .height_minus_one    (height_minus_one),
+        .freeze_off          (freeze_off),
         .own_track           (e0_own_track),
         .period              ({period_y, period_x}),
         .row                 (e0_row),
--- a/rtl/vct_status_registers.v
+++ b/rtl/vct_status_registers.v
@@ -15,6 +15,7 @@
     output wire        pending_config_valid,
     output wire [7:0]  pending_width_minus_one,
     output wire [10:0] pending_height_minus_one,
+    output wire        pending_freeze_off,
     output reg         config_loaded
 );
 
@@ -102,6 +103,7 @@
     assign pending_config_valid     = request_active & (request_kind_held == KIND_CONFIG);
     assign pending_width_minus_one  = request_data_held[7:0];
     assign pending_height_minus_one = request_data_held[26:16];
+    assign pending_freeze_off       = request_data_held[8];
 
     always @(posedge clk) begin
         if (core_reset)
--- a/rtl/vct_track_update.v
+++ b/rtl/vct_track_update.v
@@ -7,6 +7,7 @@
     input  wire        reset,
     input  wire [7:0]  width_minus_one,
     input  wire [10:0] height_minus_one,
+    input  wire        freeze_off,
 
     // The previous vector of the own track is not used
     /* verilator lint_off UNUSEDSIGNAL */
@@ -134,7 +135,7 @@
         s2_minus_x     <= {s1_tracked_x[11], s1_tracked_x} - {s1_period_x[11], s1_period_x};
         s2_plus_y      <= {s1_tracked_y[10], s1_tracked_y} + {s1_period_y[10], s1_period_y};
         s2_minus_y     <= {s1_tracked_y[10], s1_tracked_y} - {s1_period_y[10], s1_period_y};
-        s2_periodic    <= ({s1_period_y, s1_period_x} != 23'd0);
+        s2_periodic    <= ({s1_period_y, s1_period_x} != 23'd0) & ~freeze_off;
         s2_row         <= s1_row;
         s2_column      <= s1_column;
         s2_up_room     <= (s1_row >= 11'd8) ? 4'd8 : s1_row[3:0];
