--- a/rtl/msr_ingress_queue.sv
+++ b/rtl/msr_ingress_queue.sv
@@ -23,6 +23,8 @@
 
   logic        ready;
   logic        accept;
+  logic        payload_odd;
+  logic        store;
   logic [3:0]  filled;
   logic [3:0]  filled_next;
   logic [3:0]  write_pointer;
@@ -33,6 +35,10 @@
   assign child_in_ready = ready & port_enable;
   assign accept = child_in_valid & ready & port_enable;
 
+  // Events with bad payload parity are taken and counted, but never stored
+  assign payload_odd = ^child_in_data[11:0];
+  assign store = accept & !payload_odd;
+
   // Entry registers
   for (genvar j = 0; j < 4; j++) begin : g_entry
     logic        entry_clock;
@@ -40,7 +46,7 @@
 
     msr_clock_gate u_gate (
       .clk         (clk),
-      .enable      ((accept & write_pointer[j]) | reset),
+      .enable      ((store & write_pointer[j]) | reset),
       .test_enable (scan_en),
       .gated_clk   (entry_clock)
     );
@@ -64,10 +70,10 @@
   // filled is a thermometer code, so the request is its bit 0 and ready is registered from the
   // next value of bit 3 without a count decode.
   always_comb begin
-    if (accept & !grant) begin
+    if (store & !grant) begin
       filled_next = {filled[2:0], 1'b1};
     end
-    else if (grant & !accept) begin
+    else if (grant & !store) begin
       filled_next = {1'b0, filled[3:1]};
     end
     else begin
@@ -89,14 +95,14 @@
     else begin
       filled <= filled_next;
       ready <= !filled_next[3];
-      if (accept) begin
+      if (store) begin
         write_pointer <= {write_pointer[2:0], write_pointer[3]};
       end
       if (grant) begin
         read_pointer <= {read_pointer[2:0], read_pointer[3]};
       end
       accepted <= accept;
-      parity_error <= accept & ^child_in_data[11:0];
+      parity_error <= accept & payload_odd;
     end
   end
 
--- a/rtl/msr_parent_rx.sv
+++ b/rtl/msr_parent_rx.sv
@@ -43,8 +43,13 @@
   logic [63:0] input_data;
   logic input_clk;
   logic input_enable;
+  logic first_odd;
+  logic second_odd;
   logic first_bad;
   logic second_bad;
+  logic keep_first;
+  logic keep_second;
+  logic [63:0] write_word;
 
   logic [5:0] write_pointer;
   logic [5:0] read_pointer;
@@ -91,8 +96,10 @@
     end
   end
 
-  assign first_bad = input_valid[0] & (^input_data[11:0]);
-  assign second_bad = input_valid[1] & (^input_data[43:32]);
+  assign first_odd = ^input_data[11:0];
+  assign second_odd = ^input_data[43:32];
+  assign first_bad = input_valid[0] & first_odd;
+  assign second_bad = input_valid[1] & second_odd;
 
   // Receive counts, registered to keep the parity tree off the counter adders
   always_ff @(posedge clk) begin
@@ -108,7 +115,13 @@
 
   // Scheduler
   assign write_select = table_request & !table_accept;
-  assign fifo_write = input_valid[0];
+
+  // Bad events are dropped before the FIFO. A word keeps its good events, and a good slot 1
+  // behind a bad slot 0 moves down to slot 0, so slot 0 is still the older event.
+  assign keep_first = !first_odd;
+  assign keep_second = input_valid[1] & !second_odd;
+  assign fifo_write = input_valid[0] & (keep_first | keep_second);
+  assign write_word = {input_data[63:32], first_odd ? input_data[63:32] : input_data[31:0]};
   assign fifo_read = (fifo_count != 7'd0) & !write_select;
 
   // FIFO pointers and count
@@ -139,7 +152,7 @@
   // Slot-1 valid bits
   always_ff @(posedge clk) begin
     if (fifo_write) begin
-      second_valid[write_pointer] <= input_valid[1];
+      second_valid[write_pointer] <= keep_first & keep_second;
     end
   end
 
@@ -147,7 +160,7 @@
     .clk           (clk),
     .write_enable  (fifo_write),
     .write_address (write_pointer),
-    .write_data    (input_data),
+    .write_data    (write_word),
     .read_enable   (fifo_read),
     .read_address  (read_pointer),
     .read_data     (read_data)
