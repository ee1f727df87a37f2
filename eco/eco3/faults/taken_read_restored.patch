deliberate test bug: the counts of every table 5 read are added back as the next command is taken, also when the requester received them, so they are counted twice.
Never apply to rtl/ or to the patched copy's sources of a working build; the sign-off run plants it in a copy of the project and build.

--- a/build/eco3/rtl/cls_op_engine.sv
+++ b/build/eco3/rtl/cls_op_engine.sv
@@ -156,7 +156,7 @@
     end
   end
 
-  assign counts_restored = take && restore_pending && !(cmd_ack_tag ? cmd_taken[1] : cmd_taken[0]);
+  assign counts_restored = take && restore_pending;
   assign perr_sum = 17'(perr_count) + 17'(cmd_read_data[15:0]) + 17'(result_perr_pulse);
   assign malformed_sum = 17'(malformed_count) + 17'(cmd_read_data[31:16]) + 17'(malformed_pulse);
 
