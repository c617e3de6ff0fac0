diff --git a/rtl/msr_ahb_slave.sv b/rtl/msr_ahb_slave.sv
index 19d8bf6..0fe6cd6 100644
--- a/rtl/msr_ahb_slave.sv
+++ b/rtl/msr_ahb_slave.sv
@@ -3,8 +3,10 @@
 // The hclk side decodes each access, answers illegal ones and any access during a main reset with
 // ERROR, answers word reads of the table and of counter words 56 to 63 at once with zero, and
 // passes legal ones to the clk side by a four-phase request and acknowledge handshake whose data
-// is held in registers without reset. On the clk side a table write waits for the west
-// scheduler, and a counter read selects one counter through the slices' select and read
+// is held in registers without reset. The request is raised two hclk edges after the held data
+// are loaded, once the synchronous reset would show an hresetn fall from before the load, so no
+// request carries data taken while the master was in reset. On the clk side a table write waits
+// for the west scheduler, and a counter read selects one counter through the slices' select and read
 // registers and the collector register. The data phase ends once the acknowledge has come back.
 
 module msr_ahb_slave (
@@ -46,6 +48,8 @@ module msr_ahb_slave (
   localparam logic [2:0] STATE_READ = 3'd3;
   localparam logic [2:0] STATE_ERROR = 3'd4;
   localparam logic [2:0] STATE_ERROR_END = 3'd5;
+  localparam logic [2:0] STATE_HOLD = 3'd6;
+  localparam logic [2:0] STATE_LAUNCH = 3'd7;
 
   // Fabric side signals
   logic main_in_reset;
@@ -66,6 +70,7 @@ module msr_ahb_slave (
   logic [1:0] acknowledge_sync;
   logic acknowledge_idle;
   logic start;
+  logic launch;
   logic held_enable;
   logic held_clk;
   logic [9:0] held_index;
@@ -159,10 +164,28 @@ module msr_ahb_slave (
             state <= STATE_ERROR;
             response_q <= 1'b1;
           end
-          else if (start & access_table) begin
+          else if (start) begin
+            state <= STATE_HOLD;
+          end
+        end
+        STATE_HOLD: begin
+          if (main_in_reset) begin
+            state <= STATE_ERROR;
+            response_q <= 1'b1;
+          end
+          else begin
+            state <= STATE_LAUNCH;
+          end
+        end
+        STATE_LAUNCH: begin
+          if (main_in_reset) begin
+            state <= STATE_ERROR;
+            response_q <= 1'b1;
+          end
+          else if (access_table) begin
             state <= STATE_WRITE;
           end
-          else if (start) begin
+          else begin
             state <= STATE_READ;
           end
         end
@@ -205,19 +228,26 @@ module msr_ahb_slave (
   assign ahb_hrdata = read_data_q & {32{hclk_early_enable}};
 
   // Requests
+  // The data are loaded at the start edge, and the request rises two edges later. An hresetn
+  // fall before the start edge has then reached hclk_reset, whose clear wins, so a request never
+  // carries data that the bus drove in reset. The address phase registers are stable here,
+  // because a wait state holds ahb_hready low and the bus raises it in reset. Like start, the
+  // launch needs idle acknowledges, which it always finds.
+  assign launch = (state == STATE_LAUNCH) & acknowledge_idle;
+
   always_ff @(posedge hclk) begin
     if (cross_reset_fabric) begin
       write_request <= 1'b0;
       read_request <= 1'b0;
     end
     else begin
-      if (start & access_table) begin
+      if (launch & access_table) begin
         write_request <= 1'b1;
       end
       else if (acknowledge_sync[0]) begin
         write_request <= 1'b0;
       end
-      if (start & !access_table) begin
+      if (launch & !access_table) begin
         read_request <= 1'b1;
       end
       else if (acknowledge_sync[1]) begin
