--- a/tb/msr_tb.sv
+++ b/tb/msr_tb.sv
@@ -1645,6 +1645,260 @@
     end
   endtask
 
+  // Table write caught by hresetn, swept over its data phase
+  // The old entry sends a probe from any of the five sources to child 0 and the new one to child
+  // 1. The probes come from children 8, 3, 12 and 7, one in each lane, and from the parent, so no
+  // probe is taken out of its own mask and every table copy is read.
+  localparam int RESET_WRITE_TAG = 'h06F;
+  localparam int RESET_WRITE_SPARE = 'h070;
+  int reset_write_children [4] = '{8, 3, 12, 7};
+  logic [31:0] reset_write_old;
+  logic [31:0] reset_write_new;
+  logic [31:0] reset_write_spare;
+  bit reset_write_running;
+  logic [31:0] reset_write_check_fails;
+  int reset_write_points [2];
+
+  // Starts a write of the tag, alone or sampled in the OKAY cycle of a write to the spare tag, and
+  // returns at the hclk edge that samples it
+  task automatic start_reset_write(bit behind, logic [31:0] entry, output realtime sampled);
+    int edges = 0;
+    ahb_items.delete();
+    if (behind)
+      ahb_items.push_back(ahb_item(1, TABLE_BASE + 16'(RESET_WRITE_SPARE * 4), reset_write_spare));
+    ahb_items.push_back(ahb_item(1, TABLE_BASE + 16'(RESET_WRITE_TAG * 4), entry));
+    reset_write_running = 1;
+    fork
+      begin
+        ahb_run();
+        reset_write_running = 0;
+      end
+    join_none
+    do begin
+      @(posedge hclk);
+      edges++;
+    end while (!(ahb_hsel === 1'b1 && ahb_hready === 1'b1 && ahb_htrans[1] === 1'b1 &&
+                 ahb_hwrite === 1'b1 && ahb_haddr === TABLE_BASE + 16'(RESET_WRITE_TAG * 4)) &&
+               edges < 40);
+    if (edges == 40)
+      mismatch($sformatf("table write of tag %0d was not sampled within 40 hclk edges", RESET_WRITE_TAG));
+    sampled = $realtime;
+  endtask
+
+  // Master in reset
+  task automatic drive_reset_bus(bit random_data);
+    ahb_drive_idle();
+    ahb_hwdata = random_data ? random_entry('0, 50) : '0;
+  endtask
+
+  function automatic string describe_ports(logic [16:0] ports);
+    string text = "";
+    int count = 0;
+    for (int port = 0; port < CHILDREN; port++) begin
+      if (ports[port]) begin
+        if (count > 0) text = {text, ", "};
+        text = {text, $sformatf("%0d", port)};
+        count++;
+      end
+    end
+    if (count == 1) text = {"child ", text};
+    if (count > 1) text = {"children ", text};
+    if (ports[PARENT] && count > 0) text = {text, " and the parent"};
+    if (ports[PARENT] && count == 0) text = "the parent";
+    if (ports == '0) text = "no port";
+    return text;
+  endfunction
+
+  task automatic read_check_fails(output logic [31:0] sum);
+    logic [31:0] value;
+    ahb_item_t result;
+    sum = '0;
+    for (int lane = 0; lane < LANES; lane++) begin
+      read_counter(CHECK_FAIL + lane, value, result);
+      sum += value;
+    end
+  endtask
+
+  // One probe from each lane and one from the parent. The scoreboard is told that the tag may
+  // send them to any child, so that a garbled entry is reported once here rather than once for
+  // each stray copy. Returns 0 for the old entry, 1 for the new one and -1 for anything else.
+  task automatic probe_reset_write(string when, bit must_be_new, output int choice);
+    int sources [5];
+    int serials [5];
+    logic [16:0] seen [5];
+    int votes [5];
+    logic [16:0] old_set;
+    logic [16:0] new_set;
+    string text = "";
+    string expected;
+    logic [31:0] check_fails;
+    parent_word_t word;
+
+    board.mark_uncertain(RESET_WRITE_TAG, make_entry(16'hFFFF, 1'b0, '0, 1'b1));
+    @(negedge clk);
+    for (int lane = 0; lane < LANES; lane++) begin
+      logic [31:0] spike = child_spike(reset_write_children[lane], RESET_WRITE_TAG, 0, 0);
+      sources[lane] = reset_write_children[lane];
+      serials[lane] = serial_of(spike);
+      child_pending[sources[lane]].push_back(spike);
+    end
+    word.valid = 2'b01;
+    word.data = '0;
+    word.data[31:0] = parent_spike(RESET_WRITE_TAG, 0);
+    sources[4] = PARENT;
+    serials[4] = serial_of(word.data[31:0]);
+    parent_pending.push_back(word);
+
+    for (int waited = 0; waited <= 200; waited++) begin
+      bit all_taken = 1;
+      foreach (serials[k]) if (!board.records.exists(serials[k])) all_taken = 0;
+      if (all_taken) break;
+      if (waited == 200) mismatch($sformatf("%s: the probes were not all taken in 200 cycles", when));
+      @(negedge clk);
+    end
+    cycles(20);
+
+    foreach (serials[k]) begin
+      route_t old_route = route(sources[k], '0, reset_write_old);
+      route_t new_route = route(sources[k], '0, reset_write_new);
+      old_set = {old_route.up, old_route.children};
+      new_set = {new_route.up, new_route.children};
+      seen[k] = board.take_probe(serials[k]);
+      if (seen[k] == new_set) votes[k] = 1;
+      else if (seen[k] == old_set) votes[k] = 0;
+      else votes[k] = -1;
+      if (k == 0) text = $sformatf("the probes of tag %0d from ", RESET_WRITE_TAG);
+      else text = {text, ", from "};
+      text = {text, describe_ports(17'(1) << sources[k]), " reached ", describe_ports(seen[k])};
+    end
+    if (seen.and() == seen.or())
+      text = $sformatf("all five probes of tag %0d (children 8, 3, 12, 7 and the parent) reached %s",
+                       RESET_WRITE_TAG, describe_ports(seen[0]));
+    choice = votes[0];
+    foreach (votes[k]) if (votes[k] != votes[0]) choice = -1;
+    board.settle(RESET_WRITE_TAG, (choice == 1) ? reset_write_new : reset_write_old);
+    board.optional_serials.delete();
+
+    if (choice < 0 || (must_be_new && choice != 1)) begin
+      logic [31:0] total;
+      read_check_fails(total);
+      check_fails = total - reset_write_check_fails;
+      reset_write_check_fails = total;
+      if (must_be_new)
+        expected = $sformatf("all to reach %s (new entry %08h), as the write had shown its OKAY",
+                             describe_ports(new_set), reset_write_new);
+      else
+        expected = $sformatf("all to reach %s (old entry %08h) or all %s (new entry %08h)",
+                             describe_ports(old_set), reset_write_old, describe_ports(new_set),
+                             reset_write_new);
+      mismatch($sformatf("%s: %s and %0d lookups failed their check, expected %s", when, text,
+                         check_fails, expected));
+    end
+  endtask
+
+  // One fall of hresetn at `fall` after the edge that samples the write. The master in reset
+  // drives IDLE and hwdata 0 or random data. Its release comes after the fifth hclk edge.
+  task automatic reset_write_point(bit behind, real fall, bit random_data, output int choice,
+                                   output bit in_wait_state);
+    realtime sampled;
+    bit ended;
+    string when;
+
+    cycles(40);
+    start_reset_write(behind, reset_write_new, sampled);
+    #(fall);
+    ended = ahb_hreadyout === 1'b1;
+    in_wait_state = !ended;
+    hresetn = 1'b0;
+    drive_reset_bus(random_data);
+
+    // The master of the bench drives hwdata 0.1 clk periods after the sampling edge, which a
+    // master already in reset would not do, so an earlier fall drives the bus again after it.
+    if ($realtime < sampled + 0.12 * period_ns) begin
+      #(sampled + 0.12 * period_ns - $realtime);
+      drive_reset_bus(random_data);
+    end
+    for (int edge_count = 0; edge_count < 5; edge_count++) begin
+      @(posedge hclk);
+      #(0.1 * period_ns);
+      drive_reset_bus(random_data);
+    end
+    #(0.2 * period_ns);
+    hresetn = 1'b1;
+    wait (!reset_write_running);
+
+    cycles(20);
+    when = $sformatf("table write %s, hresetn fell %0.3f ns after its address phase with hwdata %s in reset",
+                     behind ? "behind another write" : "alone", fall, random_data ? "random" : "0");
+    probe_reset_write(when, ended, choice);
+    if (choice != 0) write_entry(RESET_WRITE_TAG, reset_write_old);
+  endtask
+
+  task automatic sweep_reset_write(bit behind);
+    string name = behind ? "behind another write" : "alone";
+    real longest = 0.0;
+    real step = 0.05 * period_ns;
+    real last_old = -1.0;
+    real first_new = -1.0;
+    int tally [3] = '{0, 0, 0};
+    int points = 0;
+    int wait_state_falls = 0;
+    int choice;
+    bit in_wait_state;
+
+    // data phase of writes not caught, at several phases of hclk against clk
+    for (int i = 0; i < 8; i++) begin
+      realtime sampled;
+      cycles(3 + i);
+      start_reset_write(behind, reset_write_old, sampled);
+      wait (!reset_write_running);
+      if (!ahb_items[ahb_items.size() - 1].done || ahb_items[ahb_items.size() - 1].error)
+        mismatch($sformatf("table write of tag %0d %s failed without a reset", RESET_WRITE_TAG, name));
+      if (hclk_rise_time - sampled > longest) longest = hclk_rise_time - sampled;
+    end
+    board.routes.write(RESET_WRITE_TAG, reset_write_old);
+
+    // Falls in steps of 0.05 clk periods, hwdata 0 and random in turn, until 2.5 clk periods past
+    // the last fall that found the write in a wait state, so that the OKAY cycle is covered too
+    for (int k = 0; 0.001 * period_ns + k * step <= longest + 2.5 * period_ns; k++) begin
+      real fall = 0.001 * period_ns + k * step;
+      reset_write_point(behind, fall, k % 2, choice, in_wait_state);
+      points++;
+      if (in_wait_state) begin
+        wait_state_falls++;
+        if (fall > longest) longest = fall;
+      end
+      tally[(choice < 0) ? 2 : choice]++;
+      if (choice == 0) last_old = fall;
+      if (choice == 1 && first_new < 0.0) first_new = fall;
+    end
+    reset_write_points[0] += tally[0];
+    reset_write_points[1] += tally[1];
+    $display("NOTE table write %s caught by hresetn: %0d falls from 0.001 to %0.3f ns after its address phase, %0d of them in wait states, left %0d old entries, %0d new and %0d garbled, %s and %s",
+             name, points, 0.001 * period_ns + (points - 1) * step, wait_state_falls, tally[0],
+             tally[1], tally[2],
+             (last_old < 0.0) ? "no old entry" : $sformatf("old entries up to %0.3f ns", last_old),
+             (first_new < 0.0) ? "no new entry" : $sformatf("new entries from %0.3f ns", first_new));
+  endtask
+
+  task automatic test_reset_write();
+    int tags [$] = '{RESET_WRITE_TAG, RESET_WRITE_SPARE};
+    logic [31:0] entries [$];
+
+    reset_write_old = make_entry(16'h0001, 1'b0, '0, 1'b0);
+    reset_write_new = make_entry(16'h0002, 1'b0, '0, 1'b0);
+    reset_write_spare = make_entry(16'h0020, 1'b0, '0, 1'b0);
+    reset_write_points = '{0, 0};
+    entries = '{reset_write_old, reset_write_spare};
+    write_entries(tags, entries);
+    read_check_fails(reset_write_check_fails);
+
+    sweep_reset_write(0);
+    sweep_reset_write(1);
+    $display("FIGURE reset_write_old_points %0d", reset_write_points[0]);
+    $display("FIGURE reset_write_new_points %0d", reset_write_points[1]);
+  endtask
+
   // Table writes under sustained parent traffic
   task automatic test_table_write();
     int even_tag = tag_at(0, 130);
@@ -3139,7 +3393,10 @@
       "latency": test_latency();
       "random": test_random();
       "main_reset": test_main_reset();
-      "fabric_reset": test_fabric_reset();
+      "fabric_reset": begin
+        test_fabric_reset();
+        test_reset_write();
+      end
       "table_write": test_table_write();
       "up_merge": test_up_merge();
       "errors": test_errors();
@@ -3147,6 +3404,7 @@
       "arbitration": test_arbitration();
       "counters": test_counters();
       "parity_drop": test_parity_drop();
+      "reset_write": test_reset_write();
       default: mismatch($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
