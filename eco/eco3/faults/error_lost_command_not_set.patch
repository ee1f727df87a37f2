deliberate test bug: a command lost to a core reset ends with pslverr but leaves STATUS.ERROR as it was.
Never apply to rtl/ or to the patched copy's sources of a working build; the sign-off run plants it in a copy of the project and build.
--- a/build/eco3/rtl/cls_apb_slave.sv
+++ b/build/eco3/rtl/cls_apb_slave.sv
@@ -170,7 +170,13 @@
   logic transfer_error;
   logic status_read_end;
 
-  assign transfer_error = pready_reg && pslverr_reg;
+  logic lost_ending;
+
+  always_ff @(posedge clk) begin
+    lost_ending <= command_lost;
+  end
+
+  assign transfer_error = pready_reg && pslverr_reg && !lost_ending;
   assign status_read_end = pready_reg && !apb_pwrite && word_status;
 
   always_ff @(posedge clk) begin
