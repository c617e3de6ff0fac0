--- a/tb/msr_model.sv
+++ b/tb/msr_model.sv
@@ -276,11 +276,12 @@
   endclass
 
   // Scoreboard
-  // Every accepted event is routed by the model at acceptance, and each expected copy waits in a
-  // queue per destination and source. A copy that arrives removes every older copy of the same
-  // queue, which the block must have dropped, so drops are found by order alone and then checked
-  // against CHILD_DROP and UP_DROP. A tag under a write of unknown outcome is routed to the union of
-  // its old and new entries, and copies of such events are optional.
+  // Every accepted event is routed by the model at acceptance, unless its payload parity is bad,
+  // in which case it is only counted. Each expected copy waits in a queue per destination and
+  // source. A copy that arrives removes every older copy of the same queue, which the block must
+  // have dropped, so drops are found by order alone and then checked against CHILD_DROP and
+  // UP_DROP. A tag under a write of unknown outcome is routed to the union of its old and new
+  // entries, and copies of such events are optional.
   // For long counter runs the scoreboard can count only. It then tracks no copy, and counts each
   // routed copy as dropped until it arrives, so the drop counts are exact once the block is quiet
   // and an upper bound before.
@@ -401,6 +402,9 @@
         if (parity_bad(spike)) counts.add(PARENT_PARITY);
       end
 
+      // dropped at its port, with no lookup and no copy
+      if (parity_bad(spike)) return;
+
       if (source < CHILDREN && spike[26]) begin
         result = route(source, spike, '0);
       end else begin
--- a/tb/msr_tb.sv
+++ b/tb/msr_tb.sv
@@ -127,6 +127,8 @@
   int parent_slot_tags [2][$];
   int hop_percent;
   int bad_parity_percent;
+  // A child's own share of bad events, or -1 to follow bad_parity_percent
+  int child_parity_percent [CHILDREN];
   int child_ready_percent [CHILDREN];
   int parent_ready_percent;
   bit expect_parent_ready;
@@ -170,6 +172,7 @@
       child_offer[c] = 100;
       child_tags[c].delete();
       child_ready_percent[c] = 100;
+      child_parity_percent[c] = -1;
     end
     parent_load = 0;
     parent_pair = 50;
@@ -227,7 +230,8 @@
       if (child_load[c] > 0 && child_tags[c].size() > 0 && child_pending[c].size() < 2 &&
           numbers.chance(child_load[c]))
         send_child(c, pick(child_tags[c]), numbers.chance(hop_percent),
-                   numbers.chance(bad_parity_percent));
+                   numbers.chance((child_parity_percent[c] >= 0) ? child_parity_percent[c] :
+                                                                   bad_parity_percent));
     end
     if (parent_load > 0 && parent_pending.size() < 2 && numbers.chance(parent_load)) begin
       int tag0;
@@ -279,6 +283,15 @@
       main_reset_seen = 0;
     end
 
+    // Bits 11:0 decide whether an event is stored, so they must be known while valid is high.
+    for (int c = 0; c < CHILDREN; c++)
+      if (child_in_valid[c] !== 1'b0 && $isunknown(child_in_data[32*c +: 12]))
+        mismatch($sformatf("child_in_data[%0d] bits 11:0 are unknown with child_in_valid high", c));
+    if (parent_in_valid[0] !== 1'b0 && $isunknown(parent_in_data[11:0]))
+      mismatch("parent_in_data bits 11:0 are unknown with parent_in_valid high");
+    if (parent_in_valid[1] !== 1'b0 && $isunknown(parent_in_data[43:32]))
+      mismatch("parent_in_data bits 43:32 are unknown with parent_in_valid 3");
+
     // inputs taken
     for (int c = 0; c < CHILDREN; c++) begin
       if (child_in_ready[c] !== 1'b1) ready_low_cycles[c]++;
@@ -1810,7 +1823,7 @@
     end
     wait_delivered();
 
-    // payload parity errors are counted and forwarded
+    // payload parity errors are counted and dropped at their ports
     @(negedge clk);
     for (int c = 0; c < CHILDREN; c++) begin
       send_child(c, good[c % 4], 0, c % 3 == 0);
@@ -1820,6 +1833,7 @@
     send_parent(good[2], good[3], 0, 1);
     send_parent(good[1], -1, 1, 0);
     wait_delivered();
+    wait_quiet(20);
 
     // entries with bad check bits make no copy and are counted per lane
     @(negedge clk);
@@ -2050,10 +2064,12 @@
   bit reading;
   bit reader_done;
 
-  // All children and then one child of each lane send at full rate to stalled children. That drives
-  // every drop counter past 2^15, the other counters of every child past 2^8, and those of the four
-  // busy children, the lanes and the parent link past 2^14. All counters are read in turn meanwhile,
-  // so that their high bits are seen both low and high.
+  // All children and then one child of each lane send at full rate to stalled children. Then that
+  // child sends only events with bad parity, which its port drops at once, while a second child of
+  // its lane sends to entries that fail their check. That drives every CHILD_DROP past 2^15, the
+  // other counters of every child past 2^8, and CHILD_IN of the eight busy children, CHILD_PARITY
+  // of the first four, UP_DROP and the counters of the lanes and the parent link past 2^14. All
+  // counters are read in turn meanwhile, so that their high bits are seen both low and high.
 
   task automatic test_counters();
     int heavy [4] = '{8, 10, 12, 14};
@@ -2093,31 +2109,42 @@
       end
     join_none
 
-    // every copy to a stalled child, four up copies a cycle, all children first
+    // every copy to a stalled child, four up copies a cycle, all children first with half of their
+    // events bad
     for (int c = 0; c < CHILDREN; c++) begin
       child_ready_percent[c] = 0;
       child_load[c] = 100;
       child_tags[c].push_back(routed[lane_of(c)]);
     end
-    bad_parity_percent = 100;
+    bad_parity_percent = 50;
     traffic_on = 1;
     cycles(1600);
     for (int c = 0; c < CHILDREN; c++) child_load[c] = 0;
-    for (int lane = 0; lane < LANES; lane++) child_load[heavy[lane]] = 100;
+    for (int lane = 0; lane < LANES; lane++) begin
+      child_load[heavy[lane]] = 100;
+      child_parity_percent[heavy[lane]] = 0;
+    end
     cycles(8000);
 
-    // entries that fail their check
+    // entries that fail their check, beside a child of the same lane sending only bad events
     for (int lane = 0; lane < LANES; lane++) begin
+      int second = heavy[lane] + 1;
       child_tags[heavy[lane]].delete();
       child_tags[heavy[lane]].push_back(failing[lane]);
+      child_parity_percent[heavy[lane]] = 100;
+      child_tags[second].delete();
+      child_tags[second].push_back(failing[lane]);
+      child_parity_percent[second] = 0;
+      child_load[second] = 100;
     end
     cycles(12000);
 
-    // the parent at its full rate beside them
+    // the parent at its full rate beside them, three events in four bad
+    bad_parity_percent = 75;
     parent_tags = parent_pool;
     parent_load = 100;
     parent_pair = 100;
-    cycles(10000);
+    cycles(12000);
 
     traffic_on = 0;
     reading = 0;
@@ -2127,6 +2154,706 @@
     board.count_only = 0;
   endtask
 
+  // Parity drop
+  // Copies of good events are expected at exact edges. A copy can leave at ready_cycle at the
+  // earliest, and copies that meet at one egress queue leave one a cycle, ordered by ready_cycle
+  // and then by lane.
+  typedef struct {
+    int port;
+    logic [31:0] spike;
+    longint ready_cycle;
+    int lane;
+  } arrival_t;
+
+  // Copies are planned at exact edges only while timed is set
+  arrival_t arrivals [$];
+  bit timed;
+  int parity_events [PORTS];
+  int parity_bad_events [PORTS];
+  int lane_fails [LANES];
+  int up_copies;
+  longint phase_cycle;
+  int phase_lane;
+
+  // Lower lane of a word taken at an edge, while the receive buffer is empty and no table write
+  // is scheduled
+  function automatic int lower_lane(longint taken);
+    return ((taken - phase_cycle) % 2 == 0) ? phase_lane : 1 - phase_lane;
+  endfunction
+
+  function automatic void expect_route(int source, logic [31:0] spike, longint taken, int lane,
+                                       int delay);
+    route_t result;
+    logic [31:0] entry = '0;
+    if (parity_bad(spike)) return;
+    if (source == PARENT || !spike[26]) entry = board.routes.read(tag_of(spike));
+    result = route(source, spike, entry);
+    if (result.check_fail) lane_fails[lane]++;
+    if (result.up) up_copies++;
+    if (!timed) return;
+    for (int d = 0; d < CHILDREN; d++)
+      if (result.children[d])
+        arrivals.push_back('{d, spike, taken + ((source == PARENT) ? 9 : 5) + delay, lane});
+    if (result.up) arrivals.push_back('{PARENT, result.up_spike, taken + 9 + delay, lane});
+  endfunction
+
+  // Events offered here are taken back to back from the next edge on, so a batch must start on
+  // an idle link.
+  function automatic void offer_child(int child, int tag, bit hop, bit bad, int delay = 0);
+    longint taken = cycle + 1 + child_pending[child].size();
+    logic [31:0] spike = child_spike(child, tag, hop, bad);
+    child_pending[child].push_back(spike);
+    parity_events[child]++;
+    if (bad) parity_bad_events[child]++;
+    expect_route(child, spike, taken, lane_of(child), delay);
+  endfunction
+
+  // Returns the lanes that look up an event of the word
+  function automatic logic [3:0] offer_parent(int tag0, int tag1, bit bad0, bit bad1);
+    longint taken = cycle + 1 + parent_pending.size();
+    int lower = lower_lane(taken);
+    logic [3:0] busy = '0;
+    parent_word_t word;
+    send_parent(tag0, tag1, bad0, bad1);
+    word = parent_pending[parent_pending.size() - 1];
+    parity_events[PARENT]++;
+    if (bad0) parity_bad_events[PARENT]++;
+    if (tag1 >= 0) begin
+      parity_events[PARENT]++;
+      if (bad1) parity_bad_events[PARENT]++;
+    end
+
+    // a good slot 1 behind a bad slot 0 takes the lower lane
+    if (!bad0) begin
+      expect_route(PARENT, word.data[31:0], taken, lower, 0);
+      busy[lower] = 1'b1;
+    end
+    if (tag1 >= 0 && !bad1) begin
+      int lane = bad0 ? lower : lower + 2;
+      expect_route(PARENT, word.data[63:32], taken, lane, 0);
+      busy[lane] = 1'b1;
+    end
+    return busy;
+  endfunction
+
+  task automatic check_arrivals(int first, string when);
+    arrival_t planned [$];
+    bit used [$];
+    longint last [PORTS];
+
+    planned = arrivals;
+    arrivals.delete();
+    planned.sort() with (item.ready_cycle * 4 + item.lane);
+    for (int port = 0; port < PORTS; port++) last[port] = -1;
+    foreach (planned[i]) begin
+      if (planned[i].port != PARENT && planned[i].ready_cycle <= last[planned[i].port])
+        planned[i].ready_cycle = last[planned[i].port] + 1;
+      last[planned[i].port] = planned[i].ready_cycle;
+      used.push_back(0);
+    end
+
+    for (int i = first; i < output_log.size(); i++) begin
+      int found = -1;
+      foreach (planned[j]) begin
+        if (!used[j] && planned[j].port == output_log[i].port &&
+            planned[j].spike == output_log[i].spike) begin
+          found = j;
+          break;
+        end
+      end
+      if (found < 0) begin
+        mismatch($sformatf("%s: %s received %08h, which no good event explains", when,
+                           port_name(output_log[i].port), output_log[i].spike));
+      end else begin
+        used[found] = 1;
+        if (planned[found].ready_cycle != output_log[i].cycle)
+          mismatch($sformatf("%s: %s received %08h at edge %0d, expected at edge %0d", when,
+                             port_name(output_log[i].port), output_log[i].spike,
+                             output_log[i].cycle, planned[found].ready_cycle));
+      end
+    end
+    foreach (planned[j])
+      if (!used[j])
+        mismatch($sformatf("%s: %s did not receive %08h", when, port_name(planned[j].port),
+                           planned[j].spike));
+  endtask
+
+  // Counters of the ports and lanes against the events offered
+  task automatic check_parity_counters(string when);
+    wait_quiet(40);
+    read_all_counters();
+    for (int i = 0; i < COUNTERS; i++) begin
+      longint wanted;
+      if (i < CHILD_DROP) wanted = parity_events[i - CHILD_IN];
+      else if (i >= CHILD_PARITY && i < PARENT_IN) wanted = parity_bad_events[i - CHILD_PARITY];
+      else if (i == PARENT_IN) wanted = parity_events[PARENT];
+      else if (i == PARENT_PARITY) wanted = parity_bad_events[PARENT];
+      else if (i == UP_DROP) wanted = 0;
+      else if (i == PARENT_OUT) wanted = up_copies;
+      else if (i >= CHECK_FAIL) wanted = lane_fails[i - CHECK_FAIL];
+      else continue;
+      if (counter_values[i] !== wanted[31:0])
+        mismatch($sformatf("%s: %s reads %0d, expected %0d", when, counter_name(i),
+                           counter_values[i], wanted));
+    end
+  endtask
+
+  task automatic wait_for_lower_lane(int lane);
+    @(negedge clk);
+    if (lower_lane(cycle + 1) != lane) @(negedge clk);
+  endtask
+
+  // Ready rule of an input port, edge by edge
+  // ready_log[i] is the port's ready in the cycle after edge start + i - 1 and taken_log[i] its
+  // transfer at edge start + i. The level after each edge is counted from the edges at which words
+  // or events were stored and removed. Ready must be high after an edge exactly when the level,
+  // plus a transfer at that edge where count_taken is set, is below the limit.
+  function automatic void check_ready_rule(string port, longint start, bit ready_log [$],
+                                           bit taken_log [$], longint stored [$],
+                                           longint removed [$], int limit, bit count_taken,
+                                           output int level [$]);
+    int change [$];
+    int wrong = 0;
+    int held = 0;
+    for (int i = 0; i < taken_log.size(); i++) change.push_back(0);
+    foreach (stored[j]) if (stored[j] - start < change.size()) change[stored[j] - start]++;
+    foreach (removed[j]) if (removed[j] - start < change.size()) change[removed[j] - start]--;
+    level.delete();
+    for (int i = 0; i < change.size(); i++) begin
+      bit wanted;
+      held += change[i];
+      level.push_back(held);
+      if (i + 1 >= ready_log.size()) continue;
+      wanted = held + ((count_taken && taken_log[i]) ? 1 : 0) < limit;
+      if (ready_log[i + 1] != wanted) begin
+        wrong++;
+        if (wrong <= 10)
+          mismatch($sformatf("%s is %b after edge %0d with %0d held%s, expected %b", port,
+                             ready_log[i + 1], start + i, held,
+                             (count_taken && taken_log[i]) ? " and one taken" : "", wanted));
+      end
+    end
+    if (wrong > 10) mismatch($sformatf("%s broke its ready rule at %0d more edges", port, wrong - 10));
+  endfunction
+
+  // Fills slot 1 of the last word offered, a single event, with data of the given parity
+  function automatic void fill_slot_one(bit odd);
+    parent_word_t word = parent_pending[parent_pending.size() - 1];
+    logic [31:0] garbage = numbers.next();
+    garbage[0] = garbage[0] ^ (^garbage[11:0]) ^ odd;
+    word.data[63:32] = garbage;
+    parent_pending[parent_pending.size() - 1] = word;
+  endfunction
+
+  // parent_in_ready at the limit of the receive buffer
+  // The parent streams words with good events while back-to-back table writes take read cycles,
+  // so the buffer fills up. At its limit, a table write makes ready fall after the edge of its
+  // held read, and those edges come at the period of the writes. Once the period is known, the
+  // word due at the next such edge is given no good event, so that bad words are taken at the
+  // limit too. Reads are not seen at the ports, so each stored word's read edge is found from its
+  // first copy, which leaves 7 cycles after the read because only the parent sends and its copies
+  // go to different children.
+  task automatic check_parent_limit(int to_child [16], int spare, logic [31:0] spare_entry);
+    longint start;
+    bit ready_log [$];
+    bit taken_log [$];
+    int kind_log [$];
+    longint stored [$];
+    longint removed [$];
+    logic [31:0] first_events [$];
+    longint copy_edge [logic [31:0]];
+    int level [$];
+    int first = output_log.size();
+    int word = 0;
+    bit writing = 1;
+    longint idle = 0;
+    longint last_fall = -1;
+    longint period = 0;
+    longint bad_edge = -1;
+    int bad_at_limit = 0;
+    int good_at_limit = 0;
+
+    timed = 0;
+    fork
+      begin
+        repeat (400) write_entry(spare, spare_entry);
+        writing = 0;
+      end
+    join_none
+
+    // record ready and every word taken
+    @(negedge clk);
+    start = cycle;
+    while (writing || parent_pending.size() > 0 || idle < 80) begin
+      int kind = -1;
+      ready_log.push_back(parent_in_ready === 1'b1);
+      taken_log.push_back(parent_in_valid[0] === 1'b1 && parent_in_ready === 1'b1);
+      if (taken_log[taken_log.size() - 1]) begin
+        bit keep_zero = !parity_bad(parent_in_data[31:0]);
+        bit keep_one = parent_in_valid[1] && !parity_bad(parent_in_data[63:32]);
+        kind = keep_zero || keep_one;
+        if (kind) begin
+          stored.push_back(cycle + 1);
+          first_events.push_back(keep_zero ? parent_in_data[31:0] : parent_in_data[63:32]);
+        end
+      end
+      kind_log.push_back(kind);
+
+      // ready fell after the last edge
+      if (ready_log.size() > 1 && ready_log[ready_log.size() - 2] && !parent_in_ready) begin
+        if (last_fall >= 0 && cycle - 1 - last_fall < 32) period = cycle - 1 - last_fall;
+        last_fall = cycle - 1;
+        if (period > 0) bad_edge = last_fall + period;
+      end
+
+      // The word at index i of the pending queue is taken at edge cycle + i while ready stays high.
+      while (writing && parent_pending.size() < 3) begin
+        int zero = to_child[word % 16];
+        int one = to_child[(word + 8) % 16];
+        int shape = numbers.below(4);
+        if (cycle + parent_pending.size() == bad_edge) shape = 4 + numbers.below(2);
+        case (shape)
+          0: void'(offer_parent(zero, one, 0, 0));
+          1: void'(offer_parent(zero, -1, 0, 0));
+          2: void'(offer_parent(zero, one, 0, 1));
+          3: void'(offer_parent(zero, one, 1, 0));
+          4: void'(offer_parent(zero, -1, 1, 0));
+          default: void'(offer_parent(zero, one, 1, 1));
+        endcase
+        word++;
+      end
+      if (!writing && parent_pending.size() == 0) idle++;
+      @(negedge clk);
+    end
+    wait_quiet(30);
+
+    // read edges from the copies
+    for (int i = first; i < output_log.size(); i++)
+      if (!copy_edge.exists(output_log[i].spike)) copy_edge[output_log[i].spike] = output_log[i].cycle;
+    foreach (first_events[j]) begin
+      if (copy_edge.exists(first_events[j])) removed.push_back(copy_edge[first_events[j]] - 7);
+      else mismatch($sformatf("parent event %08h left no copy to date its read", first_events[j]));
+    end
+
+    check_ready_rule("parent_in_ready", start, ready_log, taken_log, stored, removed, BUFFER_WORDS,
+                     1, level);
+
+    // A word with no good event never reaches the buffer, so ready is low for one cycle only.
+    for (int i = 0; i + 2 < ready_log.size(); i++) begin
+      if (kind_log[i] < 0 || level[i] != BUFFER_WORDS - 1) continue;
+      if (kind_log[i] == 1) begin
+        good_at_limit++;
+      end else begin
+        bad_at_limit++;
+        if (ready_log[i + 1] || !ready_log[i + 2])
+          mismatch($sformatf("bad word taken at edge %0d with %0d words in the receive buffer, parent_in_ready then %b %b, expected 0 1",
+                             start + i, BUFFER_WORDS - 1, ready_log[i + 1], ready_log[i + 2]));
+      end
+    end
+    $display("NOTE words taken with %0d in the receive buffer: %0d with no good event, %0d stored",
+             BUFFER_WORDS - 1, bad_at_limit, good_at_limit);
+    if (bad_at_limit == 0 || good_at_limit == 0)
+      mismatch("the parent stream did not take both kinds of word at the receive buffer limit");
+    timed = 1;
+  endtask
+
+  // child_in_ready of a queue that holds three good events
+  // Three children of lane 1 keep it busy with good events, so the fourth, child 3, is granted at
+  // most every fourth cycle and its queue fills with its mix of good and bad events. Each good
+  // event's grant edge is found from its copy, which leaves 4 cycles after the grant because the
+  // lane is the only one busy and every child of it sends to a child of its own.
+  task automatic check_child_queue(int to_child [16]);
+    int members [4] = '{3, 2, 10, 11};
+    longint start;
+    bit ready_log [4][$];
+    bit taken_log [4][$];
+    int kind_log [$];
+    longint stored [4][$];
+    longint removed [4][$];
+    logic [31:0] good_events [4][$];
+    longint copy_edge [logic [31:0]];
+    int level [$];
+    int target_level [$];
+    int first = output_log.size();
+    int offered = 0;
+    longint idle = 0;
+    int kept_high = 0;
+    int then_low = 0;
+
+    timed = 0;
+    @(negedge clk);
+    start = cycle;
+    while (offered < 80 || child_pending[members[0]].size() > 0 || idle < 20) begin
+      int kind = -1;
+      for (int m = 0; m < 4; m++) begin
+        int child = members[m];
+        bit taken = child_in_valid[child] === 1'b1 && child_in_ready[child] === 1'b1;
+        logic [31:0] spike = child_in_data[32*child +: 32];
+        ready_log[m].push_back(child_in_ready[child] === 1'b1);
+        taken_log[m].push_back(taken);
+        if (taken && !parity_bad(spike)) begin
+          stored[m].push_back(cycle);
+          good_events[m].push_back(spike);
+        end
+        if (m == 0 && taken) kind = !parity_bad(spike);
+      end
+      kind_log.push_back(kind);
+      if (offered < 80) begin
+        for (int m = 1; m < 4; m++)
+          while (child_pending[members[m]].size() < 2)
+            offer_child(members[m], to_child[(members[m] + 4) % 16], 0, 0);
+        while (offered < 80 && child_pending[members[0]].size() < 2) begin
+          offer_child(members[0], to_child[(members[0] + 4) % 16], 0, numbers.chance(40));
+          offered++;
+        end
+      end
+      if (offered == 80 && inputs_empty()) idle++;
+      @(negedge clk);
+    end
+    wait_quiet(20);
+
+    for (int i = first; i < output_log.size(); i++)
+      if (!copy_edge.exists(output_log[i].spike)) copy_edge[output_log[i].spike] = output_log[i].cycle;
+    for (int m = 0; m < 4; m++) begin
+      for (int j = 0; j < good_events[m].size(); j++) begin
+        logic [31:0] spike = good_events[m][j];
+        if (copy_edge.exists(spike)) removed[m].push_back(copy_edge[spike] - 4);
+        else mismatch($sformatf("event %08h of child %0d left no copy to date its grant", spike,
+                                members[m]));
+      end
+      check_ready_rule($sformatf("child_in_ready[%0d]", members[m]), start, ready_log[m],
+                       taken_log[m], stored[m], removed[m], 4, 0, level);
+      if (m == 0) target_level = level;
+    end
+
+    // a bad event into three good ones without a grant, then a good one
+    for (int i = 1; i + 2 < ready_log[0].size(); i++) begin
+      if (kind_log[i] != 0 || target_level[i - 1] != 3 || target_level[i] != 3) continue;
+      kept_high++;
+      if (!ready_log[0][i + 1])
+        mismatch($sformatf("child_in_ready[%0d] fell after a bad event taken at edge %0d into a queue of three good events",
+                           members[0], start + i));
+      if (kind_log[i + 1] == 1 && target_level[i + 1] == 4) begin
+        then_low++;
+        if (ready_log[0][i + 2])
+          mismatch($sformatf("child_in_ready[%0d] stayed high after a fourth good event at edge %0d",
+                             members[0], start + i + 1));
+      end
+    end
+    $display("NOTE child %0d took %0d bad events into three good ones without a grant, %0d followed by a good one",
+             members[0], kept_high, then_low);
+    if (kept_high == 0 || then_low == 0)
+      mismatch($sformatf("child %0d never took a bad and then a good event into three good ones without a grant",
+                         members[0]));
+    timed = 1;
+  endtask
+
+  task automatic test_parity_drop();
+    int to_child [16];
+    int upward = tag_at(1, 270);
+    int failing [4];
+    int moved = tag_at(2, 272);
+    int spare = tag_at(3, 273);
+    logic [31:0] spare_entry = make_entry(16'h0001, 1'b0, '0, 1'b0);
+    int tags [$];
+    logic [31:0] entries [$];
+    logic [31:0] moved_entry = make_entry(16'h0800, 1'b0, '0, 1'b0);
+    logic [31:0] values [4];
+    logic [31:0] value;
+    ahb_item_t result;
+    longint unsigned accepted_start [PORTS];
+    longint unsigned low_start [PORTS];
+    int lane_children [4] = '{0, 3, 12, 7};
+    int other_children [4] = '{1, 2, 13, 6};
+    int crowded = 10;
+    int first;
+    int calibration;
+
+    for (int d = 0; d < CHILDREN; d++) begin
+      to_child[d] = tag_at(d % 4, 250 + d);
+      tags.push_back(to_child[d]);
+      entries.push_back(make_entry(16'h1 << d, 1'b0, '0, 1'b0));
+    end
+    tags.push_back(upward);
+    entries.push_back(make_entry(16'h0000, 1'b1, 10'h2A5, 1'b0));
+    for (int b = 0; b < 4; b++) begin
+      logic [31:0] entry = make_entry(16'h00FF, 1'b1, 10'h0F0, 1'b1);
+      entry[28 + b] ^= 1'b1;
+      failing[b] = tag_at(b, 271);
+      tags.push_back(failing[b]);
+      entries.push_back(entry);
+    end
+    tags.push_back(moved);
+    entries.push_back(make_entry(16'h0010, 1'b0, '0, 1'b0));
+    write_entries(tags, entries);
+    board.set_strict(1);
+    for (int port = 0; port < PORTS; port++) begin
+      parity_events[port] = 0;
+      parity_bad_events[port] = 0;
+    end
+    for (int lane = 0; lane < LANES; lane++) lane_fails[lane] = 0;
+    up_copies = 0;
+    timed = 1;
+    logging = 1;
+
+    // dispatch phase, from the lane that counts a failed parent lookup
+    @(negedge clk);
+    phase_cycle = cycle + 1;
+    send_parent(failing[0]);
+    parity_events[PARENT]++;
+    wait_quiet(40);
+    for (int lane = 0; lane < LANES; lane++) read_counter(CHECK_FAIL + lane, values[lane], result);
+    calibration = -1;
+    if (values[0] == 1 && values[1] == 0) calibration = 0;
+    if (values[1] == 1 && values[0] == 0) calibration = 1;
+    if (calibration < 0 || values[2] != 0 || values[3] != 0)
+      mismatch($sformatf("single parent event with a failing entry counted as %0d %0d %0d %0d in CHECK_FAIL",
+                         values[0], values[1], values[2], values[3]));
+    phase_lane = (calibration < 0) ? 0 : calibration;
+    lane_fails[phase_lane]++;
+
+    // bad events alone, eight back to back from every child and from the parent
+    @(negedge clk);
+    accepted_start = accepted;
+    low_start = ready_low_cycles;
+    first = output_log.size();
+    for (int k = 0; k < 8; k++) begin
+      for (int c = 0; c < CHILDREN; c++) begin
+        case (k % 4)
+          0: offer_child(c, to_child[(c + 3 + k) % 16], 0, 1);
+          1: offer_child(c, upward, 0, 1);
+          2: offer_child(c, to_child[(c + 9) % 16], 1, 1);
+          default: offer_child(c, failing[lane_of(c)], 0, 1);
+        endcase
+      end
+      if (k % 2 == 0) void'(offer_parent(to_child[k], -1, 1, 0));
+      else void'(offer_parent(to_child[k], failing[k % 4], 1, 1));
+    end
+    cycles(9);
+    for (int c = 0; c < CHILDREN; c++) begin
+      if (accepted[c] - accepted_start[c] != 8)
+        mismatch($sformatf("child %0d made %0d transfers of bad events in 9 cycles, expected 8", c,
+                           accepted[c] - accepted_start[c]));
+      if (ready_low_cycles[c] != low_start[c])
+        mismatch($sformatf("child_in_ready[%0d] fell for bad events", c));
+    end
+    if (accepted[PARENT] - accepted_start[PARENT] != 12 ||
+        ready_low_cycles[PARENT] != low_start[PARENT])
+      mismatch("parent link did not take eight words of bad events with parent_in_ready high");
+    wait_quiet(30);
+    check_arrivals(first, "bad events alone");
+    check_parity_counters("after bad events alone");
+
+    // bad events in the cycles of a table write, at every port and to the written tag
+    timed = 0;
+    low_start = ready_low_cycles;
+    begin
+      bit written = 0;
+      fork
+        begin
+          write_entry(moved, moved_entry);
+          written = 1;
+        end
+      join_none
+      for (int k = 0; !written || k % 8 != 0; k++) begin
+        @(negedge clk);
+        for (int c = 0; c < CHILDREN; c++) begin
+          if ((c + k) % 8 == 0) offer_child(c, to_child[(c + 4) % 16], 0, 0);
+          else offer_child(c, (k % 2 == 0) ? moved : to_child[(c + 6) % 16], c % 4 == 0, 1);
+        end
+        case (k % 4)
+          0: void'(offer_parent(moved, -1, 1, 0));
+          1: void'(offer_parent(moved, to_child[k % 16], 1, 0));
+          2: void'(offer_parent(to_child[k % 16], moved, 0, 1));
+          default: void'(offer_parent(to_child[k % 16], moved, 1, 1));
+        endcase
+      end
+    end
+    if (ready_low_cycles[PARENT] != low_start[PARENT])
+      mismatch("parent_in_ready fell while bad words came in around a table write");
+    @(negedge clk);
+    for (int lane = 0; lane < LANES; lane++) offer_child(lane_children[lane], moved, 0, 0);
+    void'(offer_parent(moved, moved, 1, 0));
+    wait_delivered();
+    wait_quiet(30);
+    timed = 1;
+
+    // bad events between good ones, child by child
+    for (int c = 0; c < CHILDREN; c++) begin
+      int near = (c + 5) % 16;
+      int far = (c + 11) % 16;
+      @(negedge clk);
+      first = output_log.size();
+      offer_child(c, to_child[near], 0, 0);
+      offer_child(c, to_child[near], 0, 1);
+      offer_child(c, upward, 1, 1);
+      offer_child(c, to_child[far], 0, 0);
+      offer_child(c, upward, 0, 1);
+      offer_child(c, to_child[far], 1, 0);
+      offer_child(c, failing[lane_of(c)], 0, 1);
+      offer_child(c, upward, 0, 0);
+      offer_child(c, to_child[near], 1, 1);
+      offer_child(c, to_child[near], 0, 0);
+      wait_quiet(20);
+      check_arrivals(first, $sformatf("child %0d, bad events between good ones", c));
+    end
+
+    // parent words of every kind back to back, nine words twice so each kind is read in both phases
+    @(negedge clk);
+    first = output_log.size();
+    for (int k = 0; k < 18; k++) begin
+      int zero = to_child[k % 16];
+      int one = to_child[(k + 8) % 16];
+      case (k % 9)
+        0: void'(offer_parent(zero, one, 0, 0));
+        1: void'(offer_parent(zero, one, 1, 0));
+        2: void'(offer_parent(zero, one, 0, 1));
+        3: void'(offer_parent(zero, one, 1, 1));
+        4: void'(offer_parent(zero, -1, 1, 0));
+        5: void'(offer_parent(zero, -1, 0, 0));
+        6: void'(offer_parent(zero, failing[k % 4], 1, 0));
+        7: void'(offer_parent(failing[k % 4], one, 0, 1));
+        default: void'(offer_parent(failing[k % 4], failing[(k + 1) % 4], 0, 0));
+      endcase
+    end
+    wait_quiet(30);
+    check_arrivals(first, "parent words of every kind");
+    check_parity_counters("after parent words of every kind");
+
+    // bad events while hresetn alone is low
+    @(posedge hclk);
+    #(0.3 * period_ns);
+    hresetn = 1'b0;
+    @(negedge clk);
+    first = output_log.size();
+    for (int c = 0; c < CHILDREN; c++) begin
+      offer_child(c, to_child[(c + 7) % 16], c % 4 == 0, 1);
+      offer_child(c, upward, 0, 1);
+    end
+    for (int lane = 0; lane < LANES; lane++)
+      offer_child(lane_children[lane], to_child[8 + lane], 0, 0);
+    void'(offer_parent(to_child[13], to_child[14], 1, 0));
+    void'(offer_parent(to_child[15], -1, 1, 0));
+    repeat (6) @(posedge hclk);
+    #(0.7 * period_ns);
+    hresetn = 1'b1;
+    repeat (3) @(posedge hclk);
+    wait_quiet(20);
+    check_arrivals(first, "bad events while hresetn is low");
+    check_parity_counters("after bad events while hresetn is low");
+
+    // The lane of a parent event takes the grant from its children, so one child of each lane
+    // sends at the edge that makes its grant meet the parent's and is held one cycle only in the
+    // lanes that the word uses.
+    for (int kind = 0; kind < 6; kind++) begin
+      for (int lower = 0; lower < 2; lower++) begin
+        logic [3:0] busy;
+        wait_for_lower_lane(lower);
+        first = output_log.size();
+        case (kind)
+          0: busy = offer_parent(to_child[13], to_child[14], 1, 0);
+          1: busy = offer_parent(to_child[13], to_child[14], 0, 1);
+          2: busy = offer_parent(to_child[13], to_child[14], 0, 0);
+          3: busy = offer_parent(to_child[13], to_child[14], 1, 1);
+          4: busy = offer_parent(to_child[13], -1, 1, 0);
+          default: busy = offer_parent(to_child[13], -1, 0, 0);
+        endcase
+        cycles(4);
+        for (int lane = 0; lane < LANES; lane++)
+          offer_child(lane_children[lane], to_child[8 + lane], 0, 0, busy[lane]);
+        wait_quiet(20);
+        check_arrivals(first, $sformatf("lane use of parent word kind %0d, lower lane %0d", kind,
+                                        lower));
+      end
+    end
+
+    // four lanes into one egress queue at one edge, with bad events at that edge and around it
+    @(negedge clk);
+    first = output_log.size();
+    for (int lane = 0; lane < LANES; lane++) begin
+      offer_child(lane_children[lane], to_child[crowded], 0, 0);
+      offer_child(lane_children[lane], to_child[crowded], 0, 1);
+      offer_child(lane_children[lane], to_child[crowded], 0, 0);
+      offer_child(other_children[lane], to_child[crowded], 0, 1);
+      offer_child(other_children[lane], to_child[crowded], lane == 1, 1);
+    end
+    wait_quiet(20);
+    check_arrivals(first, "four lanes into one egress queue");
+
+    // the same into a stalled queue with two free places, which keeps lanes 0 and 1
+    timed = 0;
+    board.strict[crowded] = 0;
+    child_ready_percent[crowded] = 0;
+    @(negedge clk);
+    for (int i = 0; i < EGRESS_CAPACITY - 2; i++) offer_child(15, to_child[crowded], 0, 0);
+    wait_quiet(20);
+    @(negedge clk);
+    begin
+      logic [31:0] kept [2];
+      for (int lane = 0; lane < LANES; lane++) begin
+        offer_child(lane_children[lane], to_child[crowded], 0, 1);
+        offer_child(lane_children[lane], to_child[crowded], 0, 0);
+        if (lane < 2) kept[lane] = child_pending[lane_children[lane]][1];
+        offer_child(other_children[lane], to_child[crowded], 0, 1);
+        offer_child(other_children[lane], to_child[crowded], 0, 1);
+      end
+      wait_quiet(40);
+      read_counter(CHILD_DROP + crowded, value, result);
+      if (value != 2)
+        mismatch($sformatf("CHILD_DROP[%0d] read %0d with bad events beside four copies into two places, expected 2",
+                           crowded, value));
+      first = output_log.size();
+      child_ready_percent[crowded] = 100;
+      wait_quiet(20);
+      if (output_log.size() - first != EGRESS_CAPACITY)
+        mismatch($sformatf("stalled child gave %0d events, expected %0d", output_log.size() - first,
+                           EGRESS_CAPACITY));
+      else if (output_log[first + EGRESS_CAPACITY - 2].spike != kept[0] ||
+               output_log[first + EGRESS_CAPACITY - 1].spike != kept[1])
+        mismatch("copies of lanes 0 and 1 were not the last two kept, in lane order");
+    end
+    board.finish();
+    board.strict[crowded] = 1;
+    timed = 1;
+
+    // slot 1 of a single event is ignored, whatever its data
+    read_counter(PARENT_IN, values[0], result);
+    read_counter(PARENT_PARITY, values[1], result);
+    @(negedge clk);
+    first = output_log.size();
+    void'(offer_parent(to_child[3], -1, 0, 0));
+    fill_slot_one(1);
+    wait_quiet(30);
+    check_arrivals(first, "single event with bad parity in slot 1");
+    read_counter(PARENT_IN, values[2], result);
+    read_counter(PARENT_PARITY, values[3], result);
+    if (values[2] - values[0] != 1 || values[3] != values[1])
+      mismatch($sformatf("single event with bad parity in slot 1 raised PARENT_IN by %0d and PARENT_PARITY by %0d, expected 1 and 0",
+                         values[2] - values[0], values[3] - values[1]));
+    @(negedge clk);
+    first = output_log.size();
+    void'(offer_parent(to_child[4], -1, 1, 0));
+    fill_slot_one(0);
+    void'(offer_parent(to_child[5], -1, 0, 0));
+    fill_slot_one(0);
+    void'(offer_parent(to_child[6], -1, 1, 0));
+    fill_slot_one(1);
+    wait_quiet(30);
+    check_arrivals(first, "single events with data in slot 1");
+    check_parity_counters("after single events with data in slot 1");
+
+    // parent_in_ready and child_in_ready at their limits
+    check_parent_limit(to_child, spare, spare_entry);
+    check_parity_counters("after the parent stream at the buffer limit");
+    check_child_queue(to_child);
+    check_parity_counters("after the queue of child 3 at its limit");
+
+    // 10 events, 3 of them bad, to an entry that fails its check
+    @(negedge clk);
+    for (int i = 0; i < 10; i++) offer_child(5, failing[lane_of(5)], 0, i % 3 == 1);
+    check_parity_counters("end of the parity run");
+  endtask
+
   initial begin : main
     int test_hash;
 
@@ -2211,6 +2938,7 @@
       "backpressure": test_backpressure();
       "arbitration": test_arbitration();
       "counters": test_counters();
+      "parity_drop": test_parity_drop();
       default: mismatch($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
