deliberate test bug: the malformed count clears to zero on a counter read even when a malformed key comes in the sampling cycle, so that key is lost.
Never apply to rtl/ or to the patched copy's sources of a working build; the sign-off run plants it in a copy of the project and build.

--- a/build/eco3/rtl/cls_op_engine.sv
+++ b/build/eco3/rtl/cls_op_engine.sv
@@ -164,7 +164,7 @@
     end else if (counters_read) begin
       // an event in the sampling cycle opens the new period
       perr_count <= 16'(result_perr_pulse);
-      malformed_count <= 16'(malformed_pulse);
+      malformed_count <= '0;
     end else if (counts_restored) begin
       perr_count <= perr_sum[16] ? 16'hffff : perr_sum[15:0];
       malformed_count <= malformed_sum[16] ? 16'hffff : malformed_sum[15:0];
