--- a/tb/msr_tb.sv
+++ b/tb/msr_tb.sv
@@ -2508,6 +2508,54 @@
     traffic_on = 0;
   endtask
 
+  // Egress ring under same-edge copies
+  // Short bursts of one to four same-edge copies for child 14, each from an empty queue and with
+  // its own ready pattern, so that multi-copy writes meet every write pointer position with the
+  // output register idle, held and sending.
+  task automatic test_egress_ring();
+    int to_fourteen = tag_at(2, 240);
+    int sources [LANES] = '{1, 3, 5, 7};
+    int ready_choices [$] = '{0, 25, 50, 75, 100};
+    int copies_choices [$] = '{0, 1, 2, 2, 3, 3, 4, 4};
+
+    write_entry(to_fourteen, make_entry(16'h4000, 1'b0, '0, 1'b0));
+    board.set_strict(1);
+    board.strict[14] = 0;
+
+    for (int burst = 0; burst < 240; burst++) begin
+      int length = 1 + numbers.below(16);
+      child_ready_percent[14] = pick(ready_choices);
+      for (int i = 0; i < length; i++) begin
+        int copies = pick(copies_choices);
+        logic [3:0] lanes = '0;
+        @(negedge clk);
+        while ($countones(lanes) < copies) lanes[numbers.below(LANES)] = 1'b1;
+        for (int lane = 0; lane < LANES; lane++)
+          if (lanes[lane]) send_child(sources[lane], to_fourteen);
+        if (numbers.chance(25)) child_ready_percent[14] = pick(ready_choices);
+      end
+      child_ready_percent[14] = 100;
+      wait_quiet(12);
+    end
+
+    // Copies into an empty queue, then into one whose output register sends at that edge. Each
+    // step moves the write pointer by twice the ring writes, 12 places every three steps, so
+    // 66 steps meet every position twice with 2, 3 and 4 copies.
+    for (int step = 0; step < 66; step++) begin
+      int copies = 2 + step % 3;
+      @(negedge clk);
+      for (int lane = 0; lane < copies; lane++)
+        send_child(sources[(lane + step) % LANES], to_fourteen);
+      wait_quiet(12);
+      @(negedge clk);
+      send_child(sources[step % LANES], to_fourteen);
+      @(negedge clk);
+      for (int lane = 0; lane < copies; lane++)
+        send_child(sources[(lane + step + 1) % LANES], to_fourteen);
+      wait_quiet(12);
+    end
+  endtask
+
   // Counter run-up
   // The count-only model counts a copy as dropped at acceptance, so the block's drop counters lag
   // it by the copies still on their way, at most 256. A failed check is counted at the lookup, which
@@ -3400,11 +3448,15 @@
       "table_write": test_table_write();
       "up_merge": test_up_merge();
       "errors": test_errors();
-      "backpressure": test_backpressure();
+      "backpressure": begin
+        test_backpressure();
+        test_egress_ring();
+      end
       "arbitration": test_arbitration();
       "counters": test_counters();
       "parity_drop": test_parity_drop();
       "reset_write": test_reset_write();
+      "egress_ring": test_egress_ring();
       default: mismatch($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
