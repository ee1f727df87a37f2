deliberate test bug: STATUS.ERROR is cleared in the setup phase of a STATUS read, before the read samples it, so the read returns 0.
Never apply to rtl/ or to the patched copy's sources of a working build; the sign-off run plants it in a copy of the project and build.
--- a/build/eco3/rtl/cls_apb_slave.sv
+++ b/build/eco3/rtl/cls_apb_slave.sv
@@ -171,7 +171,7 @@
   logic status_read_end;
 
   assign transfer_error = pready_reg && pslverr_reg;
-  assign status_read_end = pready_reg && !apb_pwrite && word_status;
+  assign status_read_end = apb_psel && !apb_penable && !apb_pwrite && word_status;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
