deliberate test bug: counts added back after a cut table 5 read wrap past 65535 instead of stopping there.
Never apply to rtl/ or to the patched copy's sources of a working build; the sign-off run plants it in a copy of the project and build.

--- a/build/eco3/rtl/cls_op_engine.sv
+++ b/build/eco3/rtl/cls_op_engine.sv
@@ -169,7 +169,7 @@
       perr_count <= 16'(result_perr_pulse);
       malformed_count <= 16'(malformed_pulse);
     end else if (counts_restored) begin
-      perr_count <= perr_sum[16] ? 16'hffff : perr_sum[15:0];
+      perr_count <= perr_sum[15:0];
       malformed_count <= malformed_sum[16] ? 16'hffff : malformed_sum[15:0];
     end else begin
       if (result_perr_pulse && perr_count != 16'hffff) begin
