deliberate test bug: a read of any register clears STATUS.ERROR, not only a read of STATUS.
Never apply to rtl/ or to the patched copy's sources of a working build; the sign-off run plants it in a copy of the project and build.
--- a/build/eco3/rtl/cls_apb_slave.sv
+++ b/build/eco3/rtl/cls_apb_slave.sv
@@ -171,7 +171,7 @@
   logic status_read_end;
 
   assign transfer_error = pready_reg && pslverr_reg;
-  assign status_read_end = pready_reg && !apb_pwrite && word_status;
+  assign status_read_end = pready_reg && !apb_pwrite;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
