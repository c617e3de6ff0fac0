--- a/tb/msr_model.sv
+++ b/tb/msr_model.sv
@@ -29,6 +29,28 @@
   // Address map
   localparam logic [15:0] TABLE_BASE = 16'h0000;
   localparam logic [15:0] COUNTER_BASE = 16'h1000;
+  localparam int COUNTER_WORDS = 64;
+
+  // AHB-Lite accesses, as answered outside a main reset
+  typedef enum {ACCESS_TABLE_WRITE, ACCESS_COUNTER_READ, ACCESS_ZERO_READ, ACCESS_ERROR} access_t;
+
+  // From release 1.5 a word read of the table or of counter words 56 to 63 ends at once with OKAY
+  // and zero data. Releases up to 1.4 answer it with ERROR.
+  function automatic access_t access_kind(bit write, logic [15:0] address, logic [2:0] size);
+    if (size != 3'd2 || address[1:0] != 2'b00) return ACCESS_ERROR;
+    if (address[15:12] == 4'h0) return write ? ACCESS_TABLE_WRITE : ACCESS_ZERO_READ;
+    if (address[15:12] != 4'h1 || write || address[11:2] >= COUNTER_WORDS) return ACCESS_ERROR;
+    return (address[11:2] < COUNTERS) ? ACCESS_COUNTER_READ : ACCESS_ZERO_READ;
+  endfunction
+
+  function automatic string access_name(access_t kind);
+    case (kind)
+      ACCESS_TABLE_WRITE: return "table write";
+      ACCESS_COUNTER_READ: return "counter read";
+      ACCESS_ZERO_READ: return "zero read";
+      default: return "ERROR";
+    endcase
+  endfunction
 
   // Latency kinds
   localparam int CHILD_TO_CHILD = 0;
--- a/tb/msr_tb.sv
+++ b/tb/msr_tb.sv
@@ -145,7 +145,8 @@
   longint unsigned accepted [PORTS];
   longint unsigned sent [PORTS];
   longint unsigned ready_low_cycles [PORTS];
-  longint unsigned count_history [128][COUNTERS];
+  localparam int HISTORY = 4096;
+  longint unsigned count_history [HISTORY][COUNTERS];
 
   typedef struct {
     longint cycle;
@@ -339,7 +340,7 @@
     end
 
     // counts seen by the model, for reads made during traffic
-    for (int i = 0; i < COUNTERS; i++) count_history[cycle % 128][i] = board.counts.value[i];
+    for (int i = 0; i < COUNTERS; i++) count_history[cycle % HISTORY][i] = board.counts.value[i];
   endfunction
 
   // Link drivers
@@ -463,6 +464,7 @@
     logic [31:0] wdata;
     logic [2:0] size;
     logic [1:0] trans;
+    logic [2:0] burst;
     logic [31:0] rdata;
     bit error;
     bit done;
@@ -490,6 +492,7 @@
     item.wdata = wdata;
     item.size = size;
     item.trans = trans;
+    item.burst = 3'd0;
     item.rdata = '0;
     item.error = 0;
     item.done = 0;
@@ -505,7 +508,7 @@
     ahb_htrans = item.trans;
     ahb_hwrite = item.write;
     ahb_hsize = item.size;
-    ahb_hburst = 3'd0;
+    ahb_hburst = item.burst;
     ahb_hprot = 4'b0011;
     ahb_hmastlock = 1'b0;
   endfunction
@@ -516,21 +519,23 @@
     ahb_hwrite = 1'b0;
   endfunction
 
-  function automatic bit ahb_legal(ahb_item_t item);
-    if (item.size != 3'd2 || item.address[1:0] != 2'b00) return 0;
-    if (item.address[15:12] == 4'h0) return item.write;
-    if (item.address[15:12] == 4'h1) return !item.write && item.address[11:2] < COUNTERS;
-    return 0;
+  function automatic access_t ahb_kind(ahb_item_t item);
+    return access_kind(item.write, item.address, item.size);
   endfunction
 
   // Response rules that hold for every access
   function automatic void ahb_check_response(ahb_item_t item);
+    access_t kind = ahb_kind(item);
     if (!(item.select && item.trans[1])) begin
       if (item.error || item.waits != 0)
         mismatch($sformatf("IDLE, BUSY or unselected transfer to %04h was not given a zero-wait OKAY",
                            item.address));
-    end else if (!ahb_legal(item)) begin
+    end else if (kind == ACCESS_ERROR) begin
       if (!item.error) mismatch($sformatf("illegal access to %04h was answered OKAY", item.address));
+    end else if (kind == ACCESS_ZERO_READ) begin
+      if (!item.error && item.waits != 0)
+        mismatch($sformatf("zero read of %04h was answered OKAY after %0d wait states", item.address,
+                           item.waits));
     end else if (!item.error && item.waits == 0) begin
       mismatch($sformatf("access to %04h was answered OKAY without a wait state", item.address));
     end
@@ -577,7 +582,7 @@
         // data phase
         if (data_index >= 0) begin
           counts_data = ahb_items[data_index].select && ahb_items[data_index].trans[1] &&
-                        !ahb_items[data_index].write;
+                        ahb_kind(ahb_items[data_index]) == ACCESS_COUNTER_READ;
           if (ahb_hreadyout === 1'b1) begin
             ahb_items[data_index].error = ahb_hresp === 1'b1;
             ahb_items[data_index].rdata = ahb_hrdata;
@@ -711,12 +716,16 @@
   task automatic check_counter_window(int index, int slack);
     logic [31:0] value;
     ahb_item_t result;
+    read_counter(index, value, result);
+    check_counter_read(index, slack, result, "during traffic");
+  endtask
+
+  function automatic void check_counter_read(int index, int slack, ahb_item_t result, string when);
     longint unsigned lowest;
     longint unsigned highest;
     longint first;
-    read_counter(index, value, result);
     if (!result.done || result.error) begin
-      mismatch($sformatf("read of %s during traffic failed", counter_name(index)));
+      mismatch($sformatf("read of %s %s failed", counter_name(index), when));
       return;
     end
     first = (result.address_cycle < 8) ? 0 : result.address_cycle - 8;
@@ -725,22 +734,48 @@
                          result.done_cycle - result.address_cycle));
       return;
     end
-    lowest = count_history[first % 128][index];
+    if (cycle - first >= HISTORY) begin
+      mismatch($sformatf("read of %s %s is too old to check", counter_name(index), when));
+      return;
+    end
+    lowest = count_history[first % HISTORY][index];
     highest = lowest;
     for (longint c = first + 1; c < result.done_cycle; c++) begin
-      if (count_history[c % 128][index] < lowest) lowest = count_history[c % 128][index];
-      if (count_history[c % 128][index] > highest) highest = count_history[c % 128][index];
+      if (count_history[c % HISTORY][index] < lowest) lowest = count_history[c % HISTORY][index];
+      if (count_history[c % HISTORY][index] > highest) highest = count_history[c % HISTORY][index];
     end
     lowest = (lowest < slack) ? 0 : lowest - slack;
-    if (value < lowest[31:0] || value > highest[31:0])
-      mismatch($sformatf("%s read %0d during traffic, expected %0d to %0d", counter_name(index),
-                         value, lowest, highest));
-  endtask
+    if (result.rdata < lowest[31:0] || result.rdata > highest[31:0])
+      mismatch($sformatf("%s read %0d %s, expected %0d to %0d", counter_name(index), result.rdata,
+                         when, lowest, highest));
+  endfunction
 
   task automatic check_counter_during_traffic(int index);
     check_counter_window(index, 0);
   endtask
 
+  // Incrementing burst over the 64 counter words. Words 56 to 63 hold no counter and end at once
+  // with OKAY and zero.
+  task automatic check_counter_burst();
+    ahb_items.delete();
+    for (int word = 0; word < COUNTER_WORDS; word++) begin
+      ahb_item_t item = ahb_item(0, COUNTER_BASE + 16'(word * 4), '0, 3'd2,
+                                 (word == 0) ? 2'b10 : 2'b11);
+      item.burst = 3'd1;
+      ahb_items.push_back(item);
+    end
+    ahb_run();
+    for (int word = 0; word < COUNTER_WORDS; word++) begin
+      ahb_item_t result = ahb_items[word];
+      if (word < COUNTERS)
+        check_counter_read(word, counter_slack(word), result, "in a burst during traffic");
+      else if (!result.done || result.error || result.waits != 0 || result.rdata !== '0)
+        mismatch($sformatf("burst word %0d at %04h got %s after %0d wait states with %08h, expected a zero read",
+                           word, result.address, result.error ? "ERROR" : "OKAY", result.waits,
+                           result.rdata));
+    end
+  endtask
+
   // Table contents
   function automatic int tag_at(int bank, int index);
     return bank * 256 + (index * 53 + 11) % 256;
@@ -1072,10 +1107,11 @@
 
   always @(posedge hclk) hclk_rise_time = $realtime;
 
-  task automatic access_after_main_reset(bit served);
+  task automatic access_after_main_reset(bit served, bit zero_read);
     realtime reset_end;
     ahb_item_t result;
     string when = served ? "third" : "second";
+    string what = zero_read ? "zero read" : "counter read";
     string response;
 
     repeat (4) @(posedge clk);
@@ -1086,23 +1122,27 @@
     if ($realtime - reset_end < 0.05 * period_ns)
       mismatch("hclk and clk edges too close to judge the end of the main reset");
     if (served) @(posedge hclk);
-    ahb_single(ahb_item(0, COUNTER_BASE + 16'(PARENT_OUT * 4)), result);
+    if (zero_read) ahb_single(ahb_item(0, served ? 16'h0FFC : 16'h10FC), result);
+    else ahb_single(ahb_item(0, COUNTER_BASE + 16'(PARENT_OUT * 4)), result);
     response = result.error ? "ERROR" : "OKAY";
     if (!result.done)
-      mismatch($sformatf("counter read sampled at the %s hclk edge after the main reset did not end",
+      mismatch($sformatf("%s sampled at the %s hclk edge after the main reset did not end", what,
                          when));
-    else if (served && (result.error || result.rdata != board.counts.value[PARENT_OUT]))
-      mismatch($sformatf("counter read sampled at the %s hclk edge after the main reset got %s with %0d",
-                         when, response, result.rdata));
+    else if (served && !zero_read && (result.error || result.rdata != board.counts.value[PARENT_OUT]))
+      mismatch($sformatf("%s sampled at the %s hclk edge after the main reset got %s with %0d",
+                         what, when, response, result.rdata));
+    else if (served && zero_read && (result.error || result.waits != 0 || result.rdata !== '0))
+      mismatch($sformatf("%s sampled at the %s hclk edge after the main reset got %s after %0d wait states with %08h",
+                         what, when, response, result.waits, result.rdata));
     else if (!served && (!result.error || result.waits != 0))
-      mismatch($sformatf("counter read sampled at the %s hclk edge after the main reset got %s after %0d wait states",
-                         when, response, result.waits));
+      mismatch($sformatf("%s sampled at the %s hclk edge after the main reset got %s after %0d wait states",
+                         what, when, response, result.waits));
   endtask
 
   // Main reset in mid-traffic
   task automatic test_main_reset();
-    real assert_phase [7] = '{0.1, 0.3, 0.5, 0.7, 0.9, 0.2, 0.6};
-    real release_phase [7] = '{0.65, 0.15, 0.85, 0.4, 0.55, 0.3, 0.7};
+    real assert_phase [9] = '{0.1, 0.3, 0.5, 0.7, 0.9, 0.2, 0.6, 0.4, 0.8};
+    real release_phase [9] = '{0.65, 0.15, 0.85, 0.4, 0.55, 0.3, 0.7, 0.95, 0.25};
     logic [15:0] quiet_children = 16'h1020;
     int pool [$];
     int tags [$];
@@ -1133,11 +1173,53 @@
     board.strict[5] = 1;
     board.strict[12] = 1;
 
-    for (int i = 0; i < 7; i++) begin
+    for (int i = 0; i < 9; i++) begin
       main_reset_iteration(i, assert_phase[i], release_phase[i], pool, written_tag, first_tag,
                            probe_tag_number, entry_five, entry_twelve);
     end
     traffic_on = 0;
+    zero_read_both_resets();
+  endtask
+
+  // Both resets overlapping. A zero read sampled at the first edge after hresetn rises, while the
+  // slave still sees the main reset, gets wait states and then ERROR, the next one ERROR at once,
+  // and one after both releases OKAY and 0 at once.
+  task automatic zero_read_expected(string when, ahb_item_t result, bit error, bit waits);
+    if (!result.done || result.error != error || (result.waits != 0) != waits)
+      mismatch($sformatf("zero read %s got %s after %0d wait states with %08h", when,
+                         result.error ? "ERROR" : "OKAY", result.waits, result.rdata));
+  endtask
+
+  task automatic zero_read_both_resets();
+    ahb_item_t result;
+    @(posedge clk);
+    #(0.3 * period_ns);
+    rst_n = 1'b0;
+    board.flush();
+    repeat (8) @(posedge hclk);
+    ahb_single(ahb_item(0, 16'h0000), result);
+    zero_read_expected("during the main reset", result, 1, 0);
+    @(posedge hclk);
+    #(0.3 * period_ns);
+    hresetn = 1'b0;
+    repeat (4) @(posedge hclk);
+    #(0.3 * period_ns);
+    hready_forced = 1'b1;
+    release_force = 1;
+    hresetn = 1'b1;
+    ahb_single(ahb_item(0, 16'h10FC), result);
+    zero_read_expected("at the first edge after hresetn, main reset seen", result, 1, 1);
+    ahb_single(ahb_item(0, 16'h0FFC), result);
+    zero_read_expected("after hresetn, main reset seen", result, 1, 0);
+    repeat (8) @(posedge hclk);
+    @(posedge clk);
+    #(0.4 * period_ns);
+    rst_n = 1'b1;
+    repeat (12) @(posedge hclk);
+    ahb_single(ahb_item(0, 16'h10E0), result);
+    zero_read_expected("after both resets", result, 0, 0);
+    if (result.rdata !== '0) mismatch("zero read after both resets returned data");
+    cycles(12);
   endtask
 
   task automatic main_reset_iteration(int i, real assert_phase, real release_phase, int pool [$],
@@ -1152,6 +1234,8 @@
     logic [31:0] probe_old;
     logic [31:0] probe_new;
     bit in_flight_done;
+    realtime sample_time;
+    realtime fall_time;
 
     randomize_traffic(pool);
     for (int c = 0; c < CHILDREN; c++) begin
@@ -1168,7 +1252,19 @@
 
     // accesses caught by the reset
     in_flight_done = 1;
-    if (i == 2) begin
+    if (i == 0) begin
+      // rst_n falls in the one data phase cycle of a zero read
+      in_flight_done = 0;
+      @(posedge hclk);
+      fork
+        begin
+          ahb_single(ahb_item(0, TABLE_BASE + 16'(probe_tag_number * 4)), in_flight);
+          in_flight_done = 1;
+        end
+      join_none
+      @(posedge hclk);
+      sample_time = $realtime;
+    end else if (i == 2) begin
       probe_old = board.routes.read(probe_tag_number);
       probe_new = (probe_old == entry_five) ? entry_twelve : entry_five;
       foreach (probe_children[k]) child_offer[probe_children[k]] = 100;
@@ -1199,14 +1295,29 @@
     #(assert_phase * period_ns);
     before_reset = board.counts.value[CHILD_IN];
     rst_n = 1'b0;
+    fall_time = $realtime;
     board.flush();
     #(0.01 * period_ns);
     if (child_in_ready !== '0 || parent_in_ready !== 1'b0 || child_out_valid !== '0 ||
         parent_out_valid !== '0)
       mismatch("ready and valid outputs did not fall at once when rst_n fell");
 
+    // a zero read sampled just after the fall is not performed either, and ends at once
+    if (i == 5) begin
+      ahb_single(ahb_item(0, 16'h10E0), result);
+      if (!result.done || result.error || result.waits != 0 || result.rdata !== '0)
+        mismatch($sformatf("zero read sampled just after rst_n fell got %s after %0d wait states with %08h",
+                           result.error ? "ERROR" : "OKAY", result.waits, result.rdata));
+    end
+
     wait (in_flight_done);
-    if (i == 2) begin
+    if (i == 0) begin
+      if (in_flight.address_cycle == 0 || fall_time - sample_time >= 2.0 * period_ns)
+        mismatch("rst_n did not fall in the data phase of the zero read");
+      if (!in_flight.done || in_flight.error || in_flight.waits != 0 || in_flight.rdata !== '0)
+        mismatch($sformatf("zero read caught by rst_n got %s after %0d wait states with %08h",
+                           in_flight.error ? "ERROR" : "OKAY", in_flight.waits, in_flight.rdata));
+    end else if (i == 2) begin
       if (!in_flight.done) mismatch("table write caught by rst_n did not end");
     end else if (i == 3) begin
       if (!in_flight.done) mismatch("counter read caught by rst_n did not end");
@@ -1219,6 +1330,9 @@
     repeat (8) @(posedge hclk);
     read_counter(CHILD_IN + 3, value, result);
     if (!result.done || !result.error) mismatch("counter read during main reset did not get ERROR");
+    ahb_single(ahb_item(0, (i % 2 == 0) ? 16'h0000 : 16'h10FC), result);
+    if (!result.done || !result.error || result.waits != 0)
+      mismatch("zero read during main reset did not get ERROR without a wait state");
     if (i == 1) begin
       ahb_single(ahb_item(1, TABLE_BASE + 16'(written_tag * 4), entry_twelve), result);
       if (!result.done || !result.error) mismatch("table write during main reset did not get ERROR");
@@ -1235,6 +1349,14 @@
     release_late_children = '0;
     release_parent = 0;
     if (i == 4) send_release_events();
+
+    // Runs that judge the end of the reset take a clk edge that leaves the fourth edge after the
+    // release well clear of an hclk edge. The fourth edge comes 5 clk periods after this one.
+    if (i >= 5) begin
+      @(posedge clk);
+      while ($realtime - hclk_rise_time > 0.8 * period_ns &&
+             $realtime - hclk_rise_time < 1.2 * period_ns) @(posedge clk);
+    end
     @(posedge clk);
     #(release_phase * period_ns);
     rst_n = 1'b1;
@@ -1256,8 +1378,8 @@
       // later, so probes taken at the first transfer and long after agree.
       probe_tag(probe_tag_number, probe_old, probe_new, in_flight.done && !in_flight.error,
                 "table write caught by rst_n, probed at the first transfer after the reset");
-    end else if (i == 5 || i == 6) begin
-      access_after_main_reset(i == 6);
+    end else if (i >= 5) begin
+      access_after_main_reset(i == 6 || i == 8, i >= 7);
     end
 
     // counters cleared, apart from the events taken since the release
@@ -1301,7 +1423,7 @@
     int first_tag = tag_at(2, 101);
     logic [31:0] entry_five = make_entry(16'h0020, 1'b0, '0, 1'b0);
     logic [31:0] entry_twelve = make_entry(16'h1000, 1'b0, '0, 1'b0);
-    real delays [8] = '{1.3, 3.4, 4.1, 5.5, 7.6, 2.2, 9.7, 11.8};
+    real delays [10] = '{1.3, 3.4, 4.1, 5.5, 7.6, 2.2, 9.7, 11.8, 2.9, 3.7};
     int fourteen_count = 11;
     int fifteen_count = 7;
     logic [31:0] value;
@@ -1334,11 +1456,14 @@
     traffic_on = 1;
     cycles(50);
 
-    for (int i = 0; i < 8; i++) begin
+    for (int i = 0; i < 10; i++) begin
       bit read_kind = (i == 2 || i == 5);
+      bit zero_kind = (i >= 8);
+      bit write_kind = !read_kind && !zero_kind;
       bit first_write = (i == 1 || i == 4);
       bit first_read = (i == 3 || i == 5);
       bit first_illegal = (i == 6);
+      bit first_zero = (i >= 8);
       logic [31:0] old_entry = board.routes.read(written_tag);
       logic [31:0] new_entry = (old_entry == entry_five) ? entry_twelve : entry_five;
       logic [31:0] first_old = board.routes.read(first_tag);
@@ -1348,17 +1473,34 @@
       bit early_probed;
 
       // access caught by hresetn
-      if (!read_kind) board.mark_uncertain(written_tag, new_entry);
+      if (write_kind) board.mark_uncertain(written_tag, new_entry);
       @(posedge hclk);
       fork
         begin
           if (read_kind) ahb_single(ahb_item(0, COUNTER_BASE + 16'((CHILD_IN + 15) * 4)), caught);
+          else if (zero_kind) ahb_single(ahb_item(0, (i == 8) ? 16'h0000 : 16'h10E0), caught);
           else ahb_single(ahb_item(1, TABLE_BASE + 16'(written_tag * 4), new_entry), caught);
           caught_done = 1;
         end
       join_none
       #(delays[i] * period_ns);
+
+      // A zero read is sampled one hclk cycle after the fork and answered in the next, so hresetn
+      // falls into that answer and must leave it as it is.
+      if (zero_kind) begin
+        if (ahb_items[0].address_cycle == 0 || ahb_items[0].done)
+          mismatch($sformatf("hresetn did not fall in the data phase of the zero read after %0.1f ns",
+                             delays[i]));
+        else if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== '0)
+          mismatch($sformatf("zero read was not answered OKAY with 0 at once before hresetn fell after %0.1f ns",
+                             delays[i]));
+      end
       hresetn = 1'b0;
+      if (zero_kind) begin
+        #(0.01 * period_ns);
+        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== '0)
+          mismatch("AHB outputs changed as hresetn fell in the data phase of a zero read");
+      end
       sent_before = 0;
       for (int d = 0; d < PORTS; d++) sent_before += sent[d];
       wait (caught_done);
@@ -1372,8 +1514,8 @@
 
       // A write abandoned by hresetn has been performed or not by the time hresetn rises, so a
       // probe taken then and one taken later agree.
-      early_probed = read_kind;
-      if (!read_kind) begin
+      early_probed = !write_kind;
+      if (write_kind) begin
         fork
           begin
             probe_tag(written_tag, old_entry, new_entry, caught.done && !caught.error,
@@ -1385,7 +1527,7 @@
       end
 
       // release, with an access in the first hclk cycle after it
-      if (first_write || first_read || first_illegal) begin
+      if (first_write || first_read || first_illegal || first_zero) begin
         hready_forced = 1'b1;
         release_force = 1;
         hresetn = 1'b1;
@@ -1399,6 +1541,12 @@
           ahb_single(ahb_item(1, COUNTER_BASE + 16'((CHILD_IN + 14) * 4), 32'h0), result);
           if (!result.done || !result.error)
             mismatch("counter write in the first cycle after hresetn did not get ERROR");
+        end else if (first_zero) begin
+          // The slave is still in its own reset here, where a legal access gets wait states.
+          ahb_single(ahb_item(0, (i == 8) ? 16'h10FC : 16'h0FFC), result);
+          if (!result.done || result.error || result.waits != 0 || result.rdata !== '0)
+            mismatch($sformatf("zero read in the first cycle after hresetn got %s after %0d wait states with %08h",
+                               result.error ? "ERROR" : "OKAY", result.waits, result.rdata));
         end else begin
           read_counter(CHILD_IN + 14, value, result);
           if (!result.done || result.error)
@@ -1424,7 +1572,7 @@
                            fifteen_count));
 
       // table entries all old or all new, and unchanged since hresetn rose
-      if (!read_kind) begin
+      if (write_kind) begin
         logic [31:0] settled;
         wait (early_probed);
         settled = board.routes.read(written_tag);
@@ -1751,6 +1899,16 @@
     else if (result.waits != 0) mismatch($sformatf("%s got ERROR after wait states", what));
   endtask
 
+  task automatic expect_zero(ahb_item_t request, string what);
+    ahb_item_t result;
+    ahb_single(request, result);
+    if (!result.done || result.error) mismatch($sformatf("%s did not get OKAY as a zero read", what));
+    else if (result.waits != 0)
+      mismatch($sformatf("%s got OKAY after %0d wait states, a zero read has none", what, result.waits));
+    else if (result.rdata !== '0)
+      mismatch($sformatf("%s returned %08h, a zero read returns 0", what, result.rdata));
+  endtask
+
   task automatic test_errors();
     int good [4];
     int bad [4];
@@ -1778,11 +1936,18 @@
     write_entries(tags, entries);
     board.set_strict(1);
 
+    // word reads of the table and of counter words 56 to 63
+    expect_zero(ahb_item(0, TABLE_BASE + 16'(good[1] * 4)), "table read");
+    expect_zero(ahb_item(0, 16'h0000), "table read at 0x0000");
+    expect_zero(ahb_item(0, 16'h0FFC), "table read at 0x0FFC");
+    expect_zero(ahb_item(0, 16'h10E0), "counter read of index 56");
+    expect_zero(ahb_item(0, 16'h10FC), "counter read of index 63");
+
     // illegal accesses
-    expect_error(ahb_item(0, TABLE_BASE + 16'(good[1] * 4)), "table read");
     expect_error(ahb_item(1, COUNTER_BASE, 32'h1234), "counter write");
-    expect_error(ahb_item(0, 16'h10E0), "counter read of index 56");
-    expect_error(ahb_item(0, 16'h10FC), "counter read of index 63");
+    expect_error(ahb_item(1, 16'h10E0, 32'h1234), "write of counter word 56");
+    expect_error(ahb_item(1, 16'h10FC, 32'h1234), "write of counter word 63");
+    expect_error(ahb_item(0, 16'h1100), "read at 0x1100");
     expect_error(ahb_item(0, 16'h1FFC), "counter read of index 1023");
     expect_error(ahb_item(0, 16'h2000), "read at 0x2000");
     expect_error(ahb_item(1, 16'h2000, 32'hFFFF_FFFF), "write at 0x2000");
@@ -1796,6 +1961,23 @@
     expect_error(ahb_item(1, TABLE_BASE + 16'(good[2] * 4) + 16'd2, 32'h0), "unaligned table write");
     expect_error(ahb_item(0, COUNTER_BASE + 16'd1, 32'h0), "unaligned counter read");
     expect_error(ahb_item(0, COUNTER_BASE + 16'd6, 32'h0), "unaligned counter read");
+    expect_error(ahb_item(0, 16'h0FFC, 32'h0, 3'd0), "byte table read");
+    expect_error(ahb_item(0, TABLE_BASE + 16'(good[1] * 4), 32'h0, 3'd1), "halfword table read");
+    expect_error(ahb_item(0, 16'h0000, 32'h0, 3'd3), "doubleword table read");
+    expect_error(ahb_item(0, 16'h10FE, 32'h0, 3'd1), "halfword read of counter word 63");
+    expect_error(ahb_item(0, 16'h0FFE, 32'h0), "unaligned table read");
+    expect_error(ahb_item(0, 16'h10E1, 32'h0), "unaligned read of counter word 56");
+
+    // reads beside the two windows, set apart by the upper or the index bits alone
+    expect_error(ahb_item(0, 16'h4000), "read at 0x4000");
+    expect_error(ahb_item(0, 16'h8000), "read at 0x8000");
+    expect_error(ahb_item(0, 16'hC000), "read at 0xC000");
+    expect_error(ahb_item(0, 16'h4FFC), "read at 0x4FFC");
+    expect_error(ahb_item(0, 16'h30E0), "read at 0x30E0");
+    expect_error(ahb_item(0, 16'h11E0), "read at 0x11E0");
+    expect_error(ahb_item(0, 16'h12E0), "read at 0x12E0");
+    expect_error(ahb_item(0, 16'h14E0), "read at 0x14E0");
+    expect_error(ahb_item(0, 16'h18E0), "read at 0x18E0");
 
     // IDLE, BUSY and unselected transfers
     ahb_single(ahb_item(1, TABLE_BASE + 16'(good[3] * 4), 32'h0, 3'd2, 2'b00), result);
@@ -1807,7 +1989,7 @@
     ahb_single(ahb_item(0, COUNTER_BASE + 16'(CHILD_IN * 4), 32'h0, 3'd2, 2'b11), result);
     if (!result.done || result.error) mismatch("SEQ counter read was not answered OKAY");
 
-    // pipelined mix of illegal and legal accesses
+    // pipelined mix of illegal, legal and zero reads
     ahb_items.delete();
     ahb_items.push_back(ahb_item(0, 16'h3000));
     ahb_items.push_back(ahb_item(0, COUNTER_BASE + 16'(PARENT_IN * 4)));
@@ -1815,17 +1997,31 @@
     ahb_items.push_back(ahb_item(0, TABLE_BASE + 16'(good[1] * 4)));
     ahb_items.push_back(ahb_item(1, COUNTER_BASE + 16'(UP_DROP * 4)));
     ahb_items.push_back(ahb_item(0, COUNTER_BASE + 16'(UP_DROP * 4)));
+    ahb_items.push_back(ahb_item(0, 16'h10FC));
+    ahb_items.push_back(ahb_item(0, 16'h0000));
+    ahb_items.push_back(ahb_item(1, 16'h10E0, 32'h1234));
+    ahb_items.push_back(ahb_item(0, 16'h10E0));
+    ahb_items.push_back(ahb_item(0, COUNTER_BASE + 16'(CHECK_FAIL * 4 + 12)));
+    ahb_items.push_back(ahb_item(0, 16'h0FFC));
+    ahb_items.push_back(ahb_item(0, 16'h1100));
+    ahb_items.push_back(ahb_item(1, TABLE_BASE + 16'(good[2] * 4), board.routes.read(good[2])));
     ahb_run();
-    if (!(ahb_items[0].error && !ahb_items[1].error && !ahb_items[2].error && ahb_items[3].error &&
-          ahb_items[4].error && !ahb_items[5].error))
-      mismatch("pipelined accesses got the wrong responses");
-    if (ahb_items[1].rdata != 0 || ahb_items[5].rdata != 0)
-      mismatch("pipelined counter reads returned non-zero counts before any traffic");
+    foreach (ahb_items[k]) begin
+      access_t kind = ahb_kind(ahb_items[k]);
+      bit right = ahb_items[k].done && ahb_items[k].error == (kind == ACCESS_ERROR);
+      if (kind == ACCESS_ZERO_READ && ahb_items[k].waits != 0) right = 0;
+      if (!ahb_items[k].write && ahb_items[k].rdata !== '0) right = 0;
+      if (!right)
+        mismatch($sformatf("pipelined access %0d to %04h got %s after %0d wait states with %08h, expected %s",
+                           k, ahb_items[k].address, ahb_items[k].error ? "ERROR" : "OKAY",
+                           ahb_items[k].waits, ahb_items[k].rdata, access_name(kind)));
+    end
 
-    // table unchanged by the refused and unselected writes
+    // table unchanged by the refused and unselected writes and by the reads
     @(negedge clk);
     for (int lane = 0; lane < LANES; lane++) begin
       send_child(lane_children[lane], good[0]);
+      send_child(lane_children[lane], good[1]);
       send_child(lane_children[lane], good[3]);
     end
     wait_delivered();
@@ -2076,7 +2272,8 @@
   // its lane sends to entries that fail their check. That drives every CHILD_DROP past 2^15, the
   // other counters of every child past 2^8, and CHILD_IN of the eight busy children, CHILD_PARITY
   // of the first four, UP_DROP and the counters of the lanes and the parent link past 2^14. All
-  // counters are read in turn meanwhile, so that their high bits are seen both low and high.
+  // counters are read in turn meanwhile, so that their high bits are seen both low and high, and
+  // after each round the 64 counter words are read again in one burst.
 
   task automatic test_counters();
     int heavy [4] = '{8, 10, 12, 14};
@@ -2111,6 +2308,7 @@
         while (reading) begin
           check_counter_window(index, counter_slack(index));
           index = (index + 1) % COUNTERS;
+          if (index == 0 && reading) check_counter_burst();
         end
         reader_done = 1;
       end
@@ -2894,7 +3092,7 @@
       held_child[c] = 0;
       held_child_data[c] = '0;
     end
-    for (int i = 0; i < 128; i++)
+    for (int i = 0; i < HISTORY; i++)
       for (int k = 0; k < COUNTERS; k++) count_history[i][k] = 0;
     rst_n = 1'b0;
     hresetn = 1'b0;
