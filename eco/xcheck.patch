--- a/tests/msr_xcheck_tb.sv
+++ b/tests/msr_xcheck_tb.sv
@@ -106,13 +106,14 @@
     end
   endfunction
 
+  // Release 1.1 is checked on its routed netlist, where scan_out is the last flop of a chain.
+  // That flop has no reset and scan_out has no function outside shift, so it is not checked.
   always @(negedge clk) begin
     if (checking) begin
       expect_known("child_in_ready", child_in_ready);
       expect_known("child_out_valid", child_out_valid);
       expect_known("parent_in_ready", parent_in_ready);
       expect_known("parent_out_valid", parent_out_valid);
-      expect_known("scan_out", scan_out);
     end
   end
 
