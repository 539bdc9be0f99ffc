diff --git a/rtl/apb_regs.sv b/rtl/apb_regs.sv
index ab84d8c..e319f6a 100644
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -105,7 +105,7 @@ module apb_regs #(
 
     always_ff @(posedge apb_clk) begin
         if (!rst_n) begin
-            enable_q <= 1'b1;
+            enable_q <= 1'b0;
             error_q <= 1'b0;
         end else begin
             if (write_access && select_ctrl_q) begin
