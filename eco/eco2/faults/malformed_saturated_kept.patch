deliberate test bug: a counter read does not clear a malformed count that has stopped at 65535.
Never apply to rtl/ or to the patched copy's sources of a working build; the sign-off run plants it in a copy of the project and build.

--- a/build/eco2/rtl/cls_op_engine.sv
+++ b/build/eco2/rtl/cls_op_engine.sv
@@ -150,7 +150,7 @@
     end else if (counters_read) begin
       // an event in the sampling cycle opens the new period
       perr_count <= 16'(result_perr_pulse);
-      malformed_count <= 16'(malformed_pulse);
+      malformed_count <= (malformed_count == 16'hffff) ? malformed_count : 16'(malformed_pulse);
     end else begin
       if (result_perr_pulse && perr_count != 16'hffff) begin
         perr_count <= perr_count + 16'd1;
