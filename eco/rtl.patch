--- a/rtl/msr_ahb_slave.sv
+++ b/rtl/msr_ahb_slave.sv
@@ -1,8 +1,9 @@
 // AHB-Lite slave for table writes and counter reads, with its crossings into the clk domain
 //
 // The hclk side decodes each access, answers illegal ones and any access during a main reset with
-// ERROR, and passes legal ones to the clk side by a four-phase request and acknowledge handshake
-// whose data is held in registers without reset. On the clk side a table write waits for the west
+// ERROR, answers word reads of the table and of counter words 56 to 63 at once with zero, and
+// passes legal ones to the clk side by a four-phase request and acknowledge handshake whose data
+// is held in registers without reset. On the clk side a table write waits for the west
 // scheduler, and a counter read selects one counter through the slices' select and read
 // registers and the collector register. The data phase ends once the acknowledge has come back.
 
@@ -52,6 +53,7 @@
   logic new_access;
   logic table_legal;
   logic counter_legal;
+  logic zero_read;
   logic access_table;
   logic access_counter;
   logic [9:0] access_index;
@@ -106,9 +108,14 @@
   assign cross_reset_main = reset | fabric_in_reset;
 
   // Address decode
-  assign new_access = ahb_hready & ahb_hsel & ahb_active;
   assign table_legal = (ahb_haddr[15:12] == 4'h0) & ahb_hwrite & (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'b00);
   assign counter_legal = (ahb_haddr[15:12] == 4'h1) & !ahb_hwrite & (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'b00) & (ahb_haddr[11:2] < 10'd56);
+  assign zero_read = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'b00) & !ahb_hwrite & ((ahb_haddr[15:12] == 4'h0) | ((ahb_haddr[15:12] == 4'h1) & (ahb_haddr[11:5] == 7'b0000111)));
+
+  // A word read of the table or of counter words 56 to 63 is not passed on. Outside a main reset
+  // it ends at once with OKAY and zero data, like an idle cycle, so a read sweep of the window
+  // raises no bus error.
+  assign new_access = ahb_hready & ahb_hsel & ahb_active & !(zero_read & !main_in_reset);
 
   // Address phase registers. They have no reset because the access whose address phase ends at
   // the first edge after hresetn rises must be kept while the synchronous reset is still high.
