--- a/tests/unit/write_band/tb_write_band.sv
+++ b/tests/unit/write_band/tb_write_band.sv
@@ -14,6 +14,7 @@
         bit          row_last;
         bit          stripe_last;
         int          gap;
+        int          expect_slot;
     } landing_t;
 
     typedef struct {
@@ -217,6 +218,7 @@
         landing.row_last    = source_column == width - 1;
         landing.stripe_last = source_row == height - 1 && source_column == width - 1;
         landing.gap         = gap;
+        landing.expect_slot = 0;
         landing.drop        = drop || row < 0 || row >= height || column < 0 || column >= width
                               || row - source_row > 8 || source_row - row > 8;
         if (landing.drop) begin
@@ -367,10 +369,12 @@
         int height;
         int next;
         int tie;
-        steps = '{-2, 600, 600,         -2, 600, 600,         -2, 600, 600,
-                  -2, 700, -1, 700,     -2, 700, -1, 700,     -2, 700, -1, 700,
-                  -2, 800, -1, -1, 800, -2, 800, -1, -1, 800, -2, 800, -1, -1, 800,
-                  -2, 900, 900,         -2, 900, 900};
+        // The drop ahead of each tie keeps its first landing from passing the last one into bank 0,
+        // which would set the tie a cycle further apart under the two-slot rule
+        steps = '{-2, -1, 600, 600,         -2, -1, 600, 600,         -2, -1, 600, 600,
+                  -2, -1, 700, -1, 700,     -2, -1, 700, -1, 700,     -2, -1, 700, -1, 700,
+                  -2, -1, 800, -1, -1, 800, -2, -1, 800, -1, -1, 800, -2, -1, 800, -1, -1, 800,
+                  -2, -1, 900, 900,         -2, -1, 900, 900};
         flips = '{5, 4, 5, 5, 5, 6, 9, 8, 9, 9, 9, 10, 3, 2, 3, 3, 3, 4, 15, 0, 0, 15};
         width = 16;
         height = 8;
@@ -459,6 +463,35 @@
         end_stripe();
     endfunction
 
+    // Two-slot cases. Each block of the list lands in the row given (its bank), -1 drops it, and the
+    // slot named (1 or 2) is the one that the landing must leave P0 from. Eight landings into bank 0
+    // ahead of the list hold P0 for long enough that the queue takes the list back to back. A given
+    // confidence comes with 5 flips, so two such landings to one word keep the first by the tie rule.
+    function automatic void build_slots(string name, int width, int height, bit after_idle, bit fill,
+                                        int rows[$], int columns[$], int confidences[$], int slots[$]);
+        int next;
+        next = 0;
+        begin_stripe(name, width, height, 100, after_idle);
+        for (int row = 0; row < height; row++)
+            for (int column = 0; column < width; column++) begin
+                int block;
+                block = row * width + column;
+                if (fill && block < 8)
+                    add_landing(width, height, row, column, 1'b0, 0, block, int'($urandom_range(1023)),
+                                block == 0 ? 6 : 0);
+                else if (next < rows.size()) begin
+                    add_landing(width, height, row, column, rows[next] < 0, rows[next], columns[next],
+                                confidences[next] < 0 ? int'($urandom_range(1023)) : confidences[next], 0);
+                    if (confidences[next] >= 0)
+                        plan[plan.size() - 1].record[3:0] = 4'd5;
+                    plan[plan.size() - 1].expect_slot = slots[next];
+                    next++;
+                end else
+                    add_landing(width, height, row, column, 1'b1, 0, 0, 0, 0);
+            end
+        end_stripe();
+    endfunction
+
     // Drive one landing per cycle when the gap has passed and a credit is held
     bit abort_drive = 1'b0;
     task automatic drive_stripe(stripe_t stripe);
@@ -588,7 +621,7 @@
         end
         if (head_take)
             last_progress <= cycle;
-        if (!reset && $isunknown({head_take, p0_advance, idle, track_write_valid, credit_return, queue_empty, head_valid}))
+        if (!reset && $isunknown({head_take, p0_advance, p0_second_advance, idle, track_write_valid, credit_return, queue_empty, head_valid}))
             fail("unknown control output after reset");
         // The flops clear at the first edge that samples the synchronous reset
         reset_q <= reset;
@@ -613,6 +646,10 @@
     assign p0_row_last    = u_write_band.p0_row_last;
     assign p0_stripe_last = u_write_band.p0_stripe_last;
 
+    // The second P0 slot of stepping C1
+    logic        p0_second_advance;
+    assign p0_second_advance = u_write_band.p0_second_advance;
+
     // Port use, bank row and buffer assertions
     logic [BANKS-1:0] port_write;
     logic [BANKS-1:0] port_drain;
@@ -697,7 +734,7 @@
         if (reset) begin
             stripe_of_take  <= resync_stripe;
             takes_in_stripe <= 0;
-        end else if (p0_advance) begin
+        end else if (p0_advance || p0_second_advance) begin
             if (takes_in_stripe == 0 && stripe_of_take > 0
                 && words_checked < words_before_stripe[stripe_of_take] - 4)
                 fail($sformatf("first landing of stripe %0d taken with %0d words of earlier stripes unsent",
@@ -760,13 +797,6 @@
                 drain_ahead <= drain_ahead + 1;
             if (p0_advance && p0_drop && p0_row_last)
                 dropped_markers <= dropped_markers + 1;
-            if (p0_advance && !p0_drop) begin
-                int key;
-                key = int'(p0_row) * 256 + int'(p0_column);
-                if (last_take.exists(key) && cycle - last_take[key] <= 5)
-                    distance_count[int'(cycle - last_take[key])]++;
-                last_take[key] = cycle;
-            end
             if (u_write_band.drain_register_valid && !u_write_band.drain_position_filled
                 && u_write_band.drain_register[63])
                 stale_drain <= stale_drain + 1;
@@ -795,6 +825,177 @@
         end
     end
 
+    // Two-slot P0: the slots hold the two oldest landings taken from the queue head that have not
+    // left, the first slot the older. The second must leave first exactly where it is ready and the first
+    // either waits for the port alone or would pair, and nowhere else (Tracker specification, Steppings
+    // C1 and D1, Landing issue). Ready is a clean landing into another bank, free of P3, without row-last
+    // or stripe-last, behind a first without stripe-last. The first would pair where it could leave, a
+    // landing to its bank left P0 in the cycle before and none in the cycle before that.
+    landing_t    slot_model[$];
+    longint      bank_left[int];
+    longint      bank_left_before[int];
+    int          row_seen[BANKS];
+    int          expect_slot_of[logic [63:0]];
+    int          wait_passes = 0;
+    int          pair_passes = 0;
+    int          run_kept = 0;
+    int          slots_checked = 0;
+    int          stripe_last_held = 0;
+    int          row_last_held = 0;
+    int          same_bank_held = 0;
+    int          stripe_end_wait_held = 0;
+    int          stripe_end_pair_held = 0;
+    always @(posedge clk) begin
+        if (reset) begin
+            slot_model.delete();
+            bank_left.delete();
+            bank_left_before.delete();
+            for (int b = 0; b < BANKS; b++)
+                row_seen[b] = -1;
+        end else begin
+            landing_t first;
+            landing_t second;
+            landing_t leaving;
+            int       first_bank;
+            int       second_bank;
+            bit       first_waits;
+            bit       first_free;
+            bit       left_last;
+            bit       left_two_back;
+            bit       first_pairs;
+            bit       first_held;
+            bit       second_clean;
+            bit       second_flagless;
+            bit       may_pass;
+            int       index;
+            may_pass = 1'b0;
+            if (p0_advance && p0_second_advance)
+                fail("both P0 slots advance in one cycle");
+
+            // Judge the second slot against the rule
+            if (slot_model.size() >= 2) begin
+                first           = slot_model[0];
+                second          = slot_model[1];
+                first_bank      = first.row % BANKS;
+                second_bank     = second.row % BANKS;
+                first_waits     = u_write_band.p0_valid && !first.drop && !u_write_band.stripe_closed
+                                  && u_write_band.p0_clean && u_write_band.p0_busy;
+                first_free      = u_write_band.p0_valid && !first.drop && !u_write_band.stripe_closed
+                                  && u_write_band.p0_clean && !u_write_band.p0_busy;
+                left_last       = bank_left.exists(first_bank) && bank_left[first_bank] == cycle - 1;
+                left_two_back   = left_last && bank_left_before.exists(first_bank)
+                                  && bank_left_before[first_bank] == cycle - 2;
+                first_pairs     = first_free && left_last && !left_two_back;
+                first_held      = first_waits || first_pairs;
+                // The clean flag is formed a cycle ahead, so a bank released in the cycle before is not
+                // yet clean for the second slot
+                second_clean    = !second.drop && row_seen[second_bank] == second.row && !port_write[second_bank];
+                second_flagless = !second.row_last && !second.stripe_last;
+                may_pass        = first_held && !first.stripe_last && second_clean && second_flagless
+                                  && second_bank != first_bank;
+
+                // Cases held by one term of the rule alone
+                if (first_held && first.stripe_last && second_clean && second_flagless && second_bank != first_bank)
+                    stripe_last_held <= stripe_last_held + 1;
+                if (first_held && !first.stripe_last && second_clean && second.row_last && !second.stripe_last
+                    && second_bank != first_bank)
+                    row_last_held <= row_last_held + 1;
+                // Behind a port wait a same-bank second finds the first's bank in P3, so only a pair can
+                // reach this term
+                if (first_held && !first.stripe_last && second_clean && second_flagless && second_bank == first_bank)
+                    same_bank_held <= same_bank_held + 1;
+                // Every stripe-last landing also carries row-last, so a band that loses only the second
+                // slot's stripe-last flag still holds it here. These counts show that the case is reached.
+                if (first_held && !first.stripe_last && second_clean && !second.drop && second.stripe_last
+                    && second_bank != first_bank) begin
+                    if (first_waits)
+                        stripe_end_wait_held <= stripe_end_wait_held + 1;
+                    else
+                        stripe_end_pair_held <= stripe_end_pair_held + 1;
+                end
+                if (first_free && left_two_back && !first.stripe_last && second_clean && second_flagless
+                    && second_bank != first_bank)
+                    run_kept <= run_kept + 1;
+
+                if (may_pass && !p0_second_advance && first_waits)
+                    fail($sformatf("second slot (row %0d column %0d) held behind a first slot that waits for the port",
+                                   second.row, second.column));
+                if (may_pass && !p0_second_advance && !first_waits)
+                    fail($sformatf("second slot (row %0d column %0d) held behind a first slot that would pair",
+                                   second.row, second.column));
+            end
+            if (p0_second_advance && !may_pass) begin
+                if (slot_model.size() < 2)
+                    fail("second slot advances with fewer than two landings in P0");
+                else
+                    fail($sformatf("second slot passes against the rule: first row %0d drop %0d waits %0d pairs %0d stripe-last %0d, second row %0d drop %0d row-last %0d stripe-last %0d, clean and free %0d",
+                                   first.row, first.drop, first_waits, first_pairs, first.stripe_last, second.row,
+                                   second.drop, second.row_last, second.stripe_last, second_clean));
+            end
+            if (p0_second_advance) begin
+                if (first_waits)
+                    wait_passes <= wait_passes + 1;
+                else
+                    pair_passes <= pair_passes + 1;
+            end
+
+            // Retire the landing that leaves, and check it against its slot
+            if (p0_advance || p0_second_advance) begin
+                index = p0_second_advance ? 1 : 0;
+                if (slot_model.size() <= index)
+                    fail($sformatf("P0 slot %0d advances with no landing in it", index + 1));
+                else begin
+                    leaving = slot_model[index];
+                    if (index == 0 && (p0_drop != leaving.drop || p0_row_last != leaving.row_last
+                                       || p0_stripe_last != leaving.stripe_last
+                                       || (!leaving.drop && (int'(p0_row) != leaving.row
+                                                             || int'(p0_column) != leaving.column))))
+                        fail($sformatf("first P0 slot holds row %0d column %0d, the oldest landing is row %0d column %0d",
+                                       p0_row, p0_column, leaving.row, leaving.column));
+                    if (expect_slot_of.exists(leaving.record)) begin
+                        if (expect_slot_of[leaving.record] != index + 1)
+                            fail($sformatf("landing to row %0d column %0d left from slot %0d, the rule gives slot %0d",
+                                           leaving.row, leaving.column, index + 1, expect_slot_of[leaving.record]));
+                        slots_checked <= slots_checked + 1;
+                    end
+                    if (!leaving.drop) begin
+                        int key;
+                        if (index == 1 && bank_row(leaving.row % BANKS) != leaving.row)
+                            fail($sformatf("second slot advance of row %0d into bank %0d holding row %0d", leaving.row,
+                                           leaving.row % BANKS, bank_row(leaving.row % BANKS)));
+                        key = leaving.row * 256 + leaving.column;
+                        if (last_take.exists(key) && cycle - last_take[key] <= 5)
+                            distance_count[int'(cycle - last_take[key])]++;
+                        last_take[key] = cycle;
+                        if (bank_left.exists(leaving.row % BANKS))
+                            bank_left_before[leaving.row % BANKS] = bank_left[leaving.row % BANKS];
+                        bank_left[leaving.row % BANKS] = cycle;
+                    end
+                    slot_model.delete(index);
+                end
+            end
+
+            // Enter the landing that the band takes from the queue head
+            if (head_take && head_valid) begin
+                landing_t taken;
+                taken.drop        = head_drop;
+                taken.row         = int'(head_row);
+                taken.column      = int'(head_column);
+                taken.record      = head_record;
+                taken.source_row  = int'(head_source_row);
+                taken.row_last    = head_row_last;
+                taken.stripe_last = head_stripe_last;
+                taken.gap         = 0;
+                taken.expect_slot = 0;
+                slot_model.push_back(taken);
+                if (slot_model.size() > 2)
+                    fail("three landings in the two P0 slots");
+            end
+            for (int b = 0; b < BANKS; b++)
+                row_seen[b] = bank_row(b);
+        end
+    end
+
     function automatic void fail(string message);
         $display("ERROR at cycle %0d: %s", cycle, message);
         errors++;
@@ -854,7 +1055,7 @@
     int     window_takes;
     bit     window_open = 1'b0;
     always @(posedge clk) begin
-        if (window_open && p0_advance) begin
+        if (window_open && (p0_advance || p0_second_advance)) begin
             if (window_takes == 0)
                 window_first <= cycle;
             window_last  <= cycle;
@@ -870,6 +1071,9 @@
         ready_percent    = stripe.ready_percent;
         words_before_stripe.push_back(words_checked + expected.size());
         expect_stripe(stripe);
+        for (int i = stripe.first; i < stripe.first + stripe.count; i++)
+            if (plan[i].expect_slot != 0)
+                expect_slot_of[plan[i].record] = plan[i].expect_slot;
         $display("stripe %-22s W %3d H %4d landings %5d ready %3d%% %s", stripe.name, stripe.width,
                  stripe.height, stripe.count, stripe.ready_percent, stripe.after_idle ? "" : "(back to back)");
         drive_stripe(stripe);
@@ -930,6 +1134,32 @@
         // Plan the stripes
         build_same_word("same word");
         build_tie_word("tie word");
+        build_slots("second slot passes", 16, 8, 1'b1, 1'b1, '{-1, 2, 3, 4, 2, 4}, '{0, 0, 0, 0, 1, 1},
+                    '{-1, -1, -1, -1, -1, -1}, '{0, 0, 0, 0, 1, 2});
+        build_slots("pair passed", 16, 8, 1'b1, 1'b1, '{-1, 2, 2, 3}, '{0, 0, 1, 0}, '{-1, -1, -1, -1},
+                    '{0, 0, 1, 2});
+        build_slots("run of three kept", 16, 8, 1'b1, 1'b1, '{-1, 2, 2, 2, 3}, '{0, 0, 1, 2, 0},
+                    '{-1, -1, -1, -1, -1}, '{0, 0, 0, 1, 1});
+        build_slots("short stripe ends", 8, 2, 1'b1, 1'b1, '{-1, -1, -1, -1, 0, -1, 1, 0},
+                    '{0, 0, 0, 0, 1, 0, 2, 3}, '{-1, -1, -1, -1, -1, -1, -1, -1}, '{0, 0, 0, 0, 0, 0, 0, 1});
+        build_slots("next stripe waits", 8, 2, 1'b0, 1'b0, '{1}, '{1}, '{-1}, '{1});
+        // Landings into bank 0 keep the queue full, and a drop behind them keeps the next landing from
+        // passing the last, so that the stripe's last landing reaches the second slot while the first waits
+        // for the port or follows a landing into its bank
+        build_slots("stripe end behind a wait", 8, 4, 1'b1, 1'b1,
+                    '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, -1, 1, 2, 3, 1, 3},
+                    '{0, 1, 2, 3, 4, 5, 6, 7, 0, 1, 2, 3, 4, 5, 6, 7, 0, 1, 0, 0, 0, 0, 1, 1},
+                    '{-1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1},
+                    '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1});
+        build_slots("stripe end behind a pair", 8, 4, 1'b1, 1'b1,
+                    '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, -1, 1, 1, 2},
+                    '{0, 1, 2, 3, 4, 5, 6, 7, 0, 1, 2, 3, 4, 5, 6, 7, 0, 1, 2, 3, 0, 0, 1, 0},
+                    '{-1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1},
+                    '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1});
+        build_slots("row-last waits", 16, 8, 1'b1, 1'b1, '{-1, -1, -1, 2, -1, 3, 2, 3},
+                    '{0, 0, 0, 0, 0, 0, 1, 1}, '{-1, -1, -1, -1, -1, -1, -1, -1}, '{0, 0, 0, 0, 0, 0, 1, 1});
+        build_slots("same bank waits", 16, 8, 1'b1, 1'b1, '{2, -1, 2, 2, 2}, '{0, 0, 1, 2, 2},
+                    '{-1, -1, -1, 600, 600}, '{0, 0, 0, 1, 1});
         build_reuse("bank reuse slow drain", 15);
         build_reuse("bank reuse", 100);
         build_random("single block", 1, 1, 100, 1'b1, 0, 0, 0, 1023, 0, 0);
@@ -975,11 +1205,14 @@
 
         $display("FIGURE cycles_per_landing_one_bank %.3f", one_bank);
         $display("FIGURE cycles_per_landing_two_banks %.3f", two_banks);
+        $display("FIGURE second_slot_passes_on_wait %0d", wait_passes);
+        $display("FIGURE second_slot_passes_on_pair %0d", pair_passes);
         if (one_bank > 2.05) begin
             fail($sformatf("one-bank run takes %.3f cycles a landing, more than 2", one_bank));
         end
-        // A gap of one cycle puts same-bank landings 3 cycles apart, which the port rule forbids, and
-        // the run then stays at 2 cycles a landing, so only the one-bank bound holds here.
+        // Only the bound of 2 that holds for every order of clean landings is checked here. Once the
+        // queue is full the landings arrive as they are taken, and a row-last landing, which never
+        // passes, can leave the two-slot rule at 5 cycles for 4 landings for the rest of the row.
         if (two_banks > 2.05) begin
             fail($sformatf("alternating run takes %.3f cycles a landing, more than 2", two_banks));
         end
@@ -1045,6 +1278,15 @@
         require("output buffer full cycles", buffer_full);
         require("landing queue full cycles", queue_full);
         require("dropped landings carrying row-last", dropped_markers);
+        require("second slot passes a waiting first", wait_passes);
+        require("second slot passes a first that would pair", pair_passes);
+        require("first slot after two into its bank not passed", run_kept);
+        require("landings held to the slot the rule gives", slots_checked);
+        require("stripe-last first slot not passed", stripe_last_held);
+        require("row-last second slot not passed", row_last_held);
+        require("same-bank second slot not passed", same_bank_held);
+        require("stripe-last second slot not passed a waiting first", stripe_end_wait_held);
+        require("stripe-last second slot not passed a first that would pair", stripe_end_pair_held);
         require("same word 1 cycle apart at P0", distance_count[1]);
         require("same word 2 cycles apart at P0", distance_count[2]);
         require("same word 4 cycles apart at P0", distance_count[4]);
