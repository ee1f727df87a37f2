deliberate test bug: the APB side's answer flag is never cleared as a new request rises, so after the first command every cut table 5 read counts as taken.
Never apply to rtl/ or to the patched copy's sources of a working build; the sign-off run plants it in a copy of the project and build.

--- a/build/eco3/rtl/cls_apb_slave.sv
+++ b/build/eco3/rtl/cls_apb_slave.sv
@@ -261,9 +261,7 @@
   end
 
   always_ff @(posedge clk) begin
-    if (raise_request) begin
-      cmd_taken <= 1'b0;
-    end else if (answer_loaded) begin
+    if (answer_loaded) begin
       cmd_taken <= 1'b1;
     end
   end
