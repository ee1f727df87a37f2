deliberate test bug: every COMMAND transfer sets STATUS.ERROR as it ends, with or without pslverr.
Never apply to rtl/ or to the patched copy's sources of a working build; the sign-off run plants it in a copy of the project and build.
--- a/build/eco3/rtl/cls_apb_slave.sv
+++ b/build/eco3/rtl/cls_apb_slave.sv
@@ -170,7 +170,7 @@
   logic transfer_error;
   logic status_read_end;
 
-  assign transfer_error = pready_reg && pslverr_reg;
+  assign transfer_error = pready_reg && (pslverr_reg || (apb_pwrite && word_command));
   assign status_read_end = pready_reg && !apb_pwrite && word_status;
 
   always_ff @(posedge clk) begin
