deliberate test bug: the counts of every table 5 read are added back as it ends, also when RDATAn took them, so they are counted twice.
Never apply to rtl/ or to the patched copy's sources of a working build; the sign-off run plants it in a copy of the project and build.

--- a/build/eco3/rtl/cls_op_engine.sv
+++ b/build/eco3/rtl/cls_op_engine.sv
@@ -153,7 +153,7 @@
   logic [16:0] perr_sum;
   logic [16:0] malformed_sum;
 
-  assign counts_restored = ack_released && op_table == TABLE_COUNTERS && !answer_taken;
+  assign counts_restored = ack_released && op_table == TABLE_COUNTERS;
   assign perr_sum = 17'(perr_count) + 17'(cmd_read_data[15:0]) + 17'(result_perr_pulse);
   assign malformed_sum = 17'(malformed_count) + 17'(cmd_read_data[31:16]) + 17'(malformed_pulse);
 
