--- a/tests/unit/write_band/tb_write_band.sv
+++ b/tests/unit/write_band/tb_write_band.sv
@@ -174,6 +174,7 @@
     int stale_resident = 0;
     int stale_drain = 0;
     int equal_keeps = 0;
+    int tie_count[0:2][0:2];
     int back_pressure = 0;
     int buffer_full = 0;
     int queue_full = 0;
@@ -184,6 +185,16 @@
         return record[16:7];
     endfunction
 
+    function automatic logic [3:0] flips_of(logic [63:0] record);
+        return record[3:0];
+    endfunction
+
+    // Stepping B0: a higher confidence replaces, and so does an equal one with fewer flips
+    function automatic bit landing_wins(logic [63:0] landing, logic [63:0] resident);
+        return confidence_of(landing) > confidence_of(resident)
+               || (confidence_of(landing) == confidence_of(resident) && flips_of(landing) < flips_of(resident));
+    endfunction
+
     function automatic logic [63:0] make_record(int confidence);
         logic [63:0] record;
         record = {$urandom(), $urandom()};
@@ -246,7 +257,10 @@
             key = landing.row * 256 + landing.column;
             if (landing.drop)
                 continue;
-            if (!field.exists(key) || confidence_of(landing.record) > confidence_of(field[key]))
+            // Test for the key first, since a read of a missing key inside the call creates it
+            if (!field.exists(key))
+                field[key] = landing.record;
+            else if (landing_wins(landing.record, field[key]))
                 field[key] = landing.record;
         end
         for (int row = 0; row < stripe.height; row++)
@@ -343,6 +357,55 @@
         end_stripe();
     endfunction
 
+    // Ties on one word 1, 2 and 4 cycles apart at P0, built as the same-word stripe, so that the
+    // resident comes from P3, from P4 and from the bank, each with fewer, as many and more flips
+    function automatic void build_tie_word(string name);
+        int steps[$];
+        int flips[$];
+        int group;
+        int width;
+        int height;
+        int next;
+        int tie;
+        steps = '{-2, 600, 600,         -2, 600, 600,         -2, 600, 600,
+                  -2, 700, -1, 700,     -2, 700, -1, 700,     -2, 700, -1, 700,
+                  -2, 800, -1, -1, 800, -2, 800, -1, -1, 800, -2, 800, -1, -1, 800,
+                  -2, 900, 900,         -2, 900, 900};
+        flips = '{5, 4, 5, 5, 5, 6, 9, 8, 9, 9, 9, 10, 3, 2, 3, 3, 3, 4, 15, 0, 0, 15};
+        width = 16;
+        height = 8;
+        group = -1;
+        next = 0;
+        tie = 0;
+        begin_stripe(name, width, height, 100, 1'b1);
+        for (int row = 0; row < height; row++)
+            for (int column = 0; column < width; column++) begin
+                if (row == height - 1 && column == width - 1)
+                    add_landing(width, height, row, column, 1'b1, 0, 0, 0, 0);
+                else if (next >= steps.size())
+                    add_landing(width, height, row, column, 1'b0, row, column, int'($urandom_range(1023)), 0);
+                else if (steps[next] == -2) begin
+                    group++;
+                    for (int filler = 0; filler < 4; filler++)
+                        steps.insert(next + 1, 0);
+                    next++;
+                    add_landing(width, height, row, column, 1'b0, 0, column, int'($urandom_range(1023)), 6);
+                end else if (steps[next] == 0) begin
+                    next++;
+                    add_landing(width, height, row, column, 1'b0, 0, column, int'($urandom_range(1023)), 0);
+                end else if (steps[next] == -1) begin
+                    next++;
+                    add_landing(width, height, row, column, 1'b1, 0, 0, 0, 0);
+                end else begin
+                    add_landing(width, height, row, column, 1'b0, 1, group, steps[next], 0);
+                    plan[plan.size() - 1].record[3:0] = 4'(flips[tie]);
+                    tie++;
+                    next++;
+                end
+            end
+        end_stripe();
+    endfunction
+
     // The second stripe of a pair opens with nine rows of dropped landings, which reach P0 while
     // the first stripe still drains and must wait there for its end.
     function automatic void build_dropped_start(string name, int width, int height);
@@ -676,6 +739,18 @@
                 stale_resident <= stale_resident + 1;
             if (u_write_band.p2_store && u_write_band.confidence_equal)
                 equal_keeps <= equal_keeps + 1;
+            // Count ties by the source of the resident and by the flip counts
+            if (u_write_band.p2_store && u_write_band.confidence_equal) begin
+                int source;
+                int relation;
+                source = u_write_band.p2_match_write ? 0 : (u_write_band.p2_match_hold ? 1 : 2);
+                relation = u_write_band.p2_record[3:0] < u_write_band.resident_record[3:0] ? 0
+                         : (u_write_band.p2_record[3:0] == u_write_band.resident_record[3:0] ? 1 : 2);
+                tie_count[source][relation] <= tie_count[source][relation] + 1;
+            end
+            if (u_write_band.p2_store
+                && u_write_band.select_hook !== (u_write_band.p2_record[3:0] < u_write_band.resident_record[3:0]))
+                fail("select_hook differs from the flip-count compare");
             if (track_write_valid && !track_write_ready)
                 back_pressure <= back_pressure + 1;
             if (u_write_band.u_output_buffer.full == 4'b1111)
@@ -854,6 +929,7 @@
 
         // Plan the stripes
         build_same_word("same word");
+        build_tie_word("tie word");
         build_reuse("bank reuse slow drain", 15);
         build_reuse("bank reuse", 100);
         build_random("single block", 1, 1, 100, 1'b1, 0, 0, 0, 1023, 0, 0);
@@ -959,6 +1035,12 @@
         require("stale word read where the vector is 0", stale_resident);
         require("stale word drained as zero", stale_drain);
         require("equal confidence, resident kept", equal_keeps);
+        for (int source = 0; source < 3; source++)
+            for (int relation = 0; relation < 3; relation++)
+                require($sformatf("equal confidence, resident from %s, landing with %s flips",
+                                  source == 0 ? "P3" : (source == 1 ? "P4" : "the bank"),
+                                  relation == 0 ? "fewer" : (relation == 1 ? "as many" : "more")),
+                        tie_count[source][relation]);
         require("track_write back-pressure cycles", back_pressure);
         require("output buffer full cycles", buffer_full);
         require("landing queue full cycles", queue_full);
