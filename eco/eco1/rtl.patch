--- a/rtl/cls_op_engine.sv
+++ b/rtl/cls_op_engine.sv
@@ -147,6 +147,10 @@
     if (!rst_n) begin
       perr_count <= '0;
       malformed_count <= '0;
+    end else if (counters_read) begin
+      // an event in the sampling cycle opens the new period
+      perr_count <= 16'(result_perr_pulse);
+      malformed_count <= 16'(malformed_pulse);
     end else begin
       if (result_perr_pulse && perr_count != 16'hffff) begin
         perr_count <= perr_count + 16'd1;
