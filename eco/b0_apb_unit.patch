--- a/tests/unit/apb/tb_apb_cdc.sv
+++ b/tests/unit/apb/tb_apb_cdc.sv
@@ -186,8 +186,9 @@
     // Core events
     reg        events_enable = 1'b0;
     reg        race_enable = 1'b0;
-    reg [1:0]  race_bits = 2'd0;
+    reg [2:0]  race_bits = 3'd0;
     reg        inject_drop = 1'b0;
+    reg        inject_frozen = 1'b0;
     reg        inject_sync_error = 1'b0;
     integer    inject_vectors = 0;
     integer    inject_drops = 0;
@@ -205,8 +206,10 @@
         sync_error_event = (events_enable && draw[9:4] == 6'd0) || inject_sync_error
                            || (race_now && race_bits[0]);
         vector_sent_event = (events_enable && draw[12]) || inject_vectors > 0;
-        frozen_event = events_enable && draw[20:18] == 3'd0;
+        frozen_event = (events_enable && draw[20:18] == 3'd0) || inject_frozen
+                       || (race_now && race_bits[2]);
         inject_drop = 1'b0;
+        inject_frozen = 1'b0;
         inject_sync_error = 1'b0;
         if (inject_vectors > 0)
             inject_vectors = inject_vectors - 1;
@@ -215,7 +218,7 @@
     end
 
     // Reference model of the core registers
-    reg [1:0]  model_status;
+    reg [2:0]  model_status;
     reg [15:0] model_drop_count;
     reg [31:0] model_block_count;
     reg [31:0] snapshot;
@@ -224,13 +227,13 @@
     reg        read_outstanding = 1'b0;
     reg        clear_outstanding = 1'b0;
     reg [11:0] outstanding_address = 12'd0;
-    reg [1:0]  clear_mask = 2'd0;
+    reg [2:0]  clear_mask = 3'd0;
     time       outstanding_until = 0;
     time       last_core_reset_time = 0;
 
     always @(posedge clk) begin
-        logic [1:0] clear;
-        clear = 2'd0;
+        logic [2:0] clear;
+        clear = 3'd0;
         if (core_reset === 1'b1)
             last_core_reset_time = $time;
         if (checks_on && u_status_registers.read_request === 1'b1) begin
@@ -241,7 +244,7 @@
                 fail($sformatf("core read of 0x%03h, APB access to 0x%03h",
                                u_status_registers.request_address, outstanding_address));
             case (outstanding_address)
-                ADDRESS_STATUS:      snapshot = {30'd0, model_status};
+                ADDRESS_STATUS:      snapshot = {29'd0, model_status};
                 ADDRESS_DROP_COUNT:  snapshot = {16'd0, model_drop_count};
                 ADDRESS_BLOCK_COUNT: snapshot = model_block_count;
                 default:             snapshot = 32'hDEAD_BEEF;
@@ -251,16 +254,16 @@
             strobe_count = strobe_count + 1;
             if (!(clear_outstanding || $time <= outstanding_until))
                 fail("STATUS clear without an outstanding APB write");
-            else if (u_status_registers.request_data_held[1:0] !== clear_mask)
+            else if (u_status_registers.request_data_held[2:0] !== clear_mask)
                 fail("STATUS clear with the wrong mask");
             clear = clear_mask;
         end
         if (core_reset === 1'b1) begin
-            model_status = 2'd0;
+            model_status = 3'd0;
             model_drop_count = 16'd0;
             model_block_count = 32'd0;
         end else begin
-            model_status = (model_status & ~clear) | {drop_event, sync_error_event};
+            model_status = (model_status & ~clear) | {frozen_event, drop_event, sync_error_event};
             if (drop_event && model_drop_count != 16'hFFFF)
                 model_drop_count = model_drop_count + 16'd1;
             if (vector_sent_event)
@@ -417,7 +420,7 @@
         clear_outstanding = core_address(address) && write && address == ADDRESS_STATUS;
         read_outstanding = core_address(address) && !clear_outstanding;
         outstanding_address = address;
-        clear_mask = data[1:0];
+        clear_mask = data[2:0];
         transfer_start_time = $time;
         last_start_in_reset = apb_reset;
         last_aborted = 1'b0;
@@ -619,8 +622,8 @@
         if (config_reset && expected_config !== CONFIG_RESET)
             fail($sformatf("%s: CONFIG not returned to its reset value", label));
         read_expect(ADDRESS_CONFIG, expected_config);
-        read_expect(ADDRESS_STATUS, {30'd0, model_status});
-        if (status_set && model_status !== 2'b11)
+        read_expect(ADDRESS_STATUS, {29'd0, model_status});
+        if (status_set && model_status !== 3'b111)
             fail($sformatf("%s: STATUS bits set after the core reset were lost", label));
         read_expect(ADDRESS_DROP_COUNT, {16'd0, model_drop_count});
         read_expect(ADDRESS_BLOCK_COUNT, model_block_count);
@@ -632,6 +635,7 @@
         @(negedge clk);
         inject_drop = 1'b1;
         inject_sync_error = 1'b1;
+        inject_frozen = 1'b1;
         inject_vectors = 1 + below(5);
         repeat (12) @(posedge clk);
     endtask
@@ -660,7 +664,7 @@
         logic        late;
         case (access_kind)
             0: begin address = ADDRESS_STATUS;      write = 1'b0; data = 32'd0; end
-            1: begin address = ADDRESS_STATUS;      write = 1'b1; data = 32'd3; end
+            1: begin address = ADDRESS_STATUS;      write = 1'b1; data = 32'd7; end
             2: begin address = ADDRESS_BLOCK_COUNT; write = 1'b0; data = 32'd0; end
             default: begin address = ADDRESS_CONFIG; write = 1'b1; data = next_main(); end
         endcase
@@ -703,6 +707,7 @@
                     @(negedge clk);
                     inject_drop = 1'b1;
                     inject_sync_error = 1'b1;
+                    inject_frozen = 1'b1;
                 end
             end
         join
@@ -768,7 +773,7 @@
 
         $display("[registers] STATUS clear");
         prepare_core();
-        read_expect(ADDRESS_STATUS, 32'd3);
+        read_expect(ADDRESS_STATUS, 32'd7);
         access(ADDRESS_STATUS, 1'b1, 32'hFFFF_FFFE, CORE_WAIT_STATES);
         read_expect(ADDRESS_STATUS, 32'd1);
         access(ADDRESS_STATUS, 1'b1, 32'd2, CORE_WAIT_STATES);
@@ -777,27 +782,33 @@
         read_expect(ADDRESS_STATUS, 32'd0);
         prepare_core();
         access(ADDRESS_STATUS, 1'b1, 32'd0, CORE_WAIT_STATES);
-        read_expect(ADDRESS_STATUS, 32'd3);
-        access(ADDRESS_STATUS, 1'b1, 32'hFFFF_FFFF, CORE_WAIT_STATES);
+        read_expect(ADDRESS_STATUS, 32'd7);
+        access(ADDRESS_STATUS, 1'b1, 32'd3, CORE_WAIT_STATES);
+        read_expect(ADDRESS_STATUS, 32'd4);
+        access(ADDRESS_STATUS, 1'b1, 32'd4, CORE_WAIT_STATES);
         read_expect(ADDRESS_STATUS, 32'd0);
         repeat (20) begin
             @(negedge clk);
-            frozen_event = 1'b1;
+            inject_frozen = 1'b1;
         end
+        read_expect(ADDRESS_STATUS, 32'd4);
+        access(ADDRESS_STATUS, 1'b1, 32'hFFFF_FFFB, CORE_WAIT_STATES);
+        read_expect(ADDRESS_STATUS, 32'd4);
+        access(ADDRESS_STATUS, 1'b1, 32'hFFFF_FFFF, CORE_WAIT_STATES);
         read_expect(ADDRESS_STATUS, 32'd0);
 
         $display("[registers] STATUS clear racing a set");
-        for (int bits = 1; bits < 4; bits++) begin
+        for (int bits = 1; bits < 8; bits++) begin
             prepare_core();
-            race_bits = bits[1:0];
+            race_bits = bits[2:0];
             race_enable = 1'b1;
             race_hits = 0;
-            access(ADDRESS_STATUS, 1'b1, 32'd3, CORE_WAIT_STATES);
+            access(ADDRESS_STATUS, 1'b1, 32'd7, CORE_WAIT_STATES);
             race_enable = 1'b0;
             if (race_hits != 1)
                 fail($sformatf("race case saw %0d clear strobes", race_hits));
-            read_expect(ADDRESS_STATUS, {30'd0, bits[1:0]});
-            access(ADDRESS_STATUS, 1'b1, 32'd3, CORE_WAIT_STATES);
+            read_expect(ADDRESS_STATUS, {29'd0, bits[2:0]});
+            access(ADDRESS_STATUS, 1'b1, 32'd7, CORE_WAIT_STATES);
             read_expect(ADDRESS_STATUS, 32'd0);
         end
 
@@ -959,6 +970,7 @@
             @(negedge clk);
             inject_drop = 1'b1;
             inject_sync_error = 1'b1;
+            inject_frozen = 1'b1;
             check_after_reset(RESET_CORE, $sformatf("late core reset %0d", round), 1'b1, 1'b0, 1);
             u_core_reset_synchronizer.late_mode = 0;
             u_apb_registers.u_core_reset_sync.late_mode = 0;
