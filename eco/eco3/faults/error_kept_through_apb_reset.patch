deliberate test bug: the APB reset leaves STATUS.ERROR as it was.
Never apply to rtl/ or to the patched copy's sources of a working build; the sign-off run plants it in a copy of the project and build.

--- a/build/eco3/rtl/cls_apb_slave.sv
+++ b/build/eco3/rtl/cls_apb_slave.sv
@@ -180,7 +180,6 @@
       pslverr_reg <= 1'b0;
       command_active <= 1'b0;
       cmd_req <= 1'b0;
-      error_flag <= 1'b0;
       answer_ready <= 1'b0;
     end else begin
       answer_ready <= command_done;
