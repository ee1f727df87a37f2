deliberate test bug: STATUS.ERROR is cleared while the core is in reset.
Never apply to rtl/ or to the patched copy's sources of a working build; the sign-off run plants it in a copy of the project and build.
--- a/build/eco3/rtl/cls_apb_slave.sv
+++ b/build/eco3/rtl/cls_apb_slave.sv
@@ -183,7 +183,7 @@
     end else begin
       if (transfer_error) begin
         error_flag <= 1'b1;
-      end else if (status_read_end) begin
+      end else if (status_read_end || !core_reset_n_synced) begin
         error_flag <= 1'b0;
       end
       pready_reg <= 1'b0;
