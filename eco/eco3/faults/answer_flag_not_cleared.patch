deliberate test bug: an APB reset that cuts a command leaves the answer flag of its tag as it was, so a cut table 5 read after a received one with the same tag counts as received.
Never apply to rtl/ or to the patched copy's sources of a working build; the sign-off run plants it in a copy of the project and build.

--- a/build/eco3/rtl/cls_apb_slave.sv
+++ b/build/eco3/rtl/cls_apb_slave.sv
@@ -265,7 +265,7 @@
   logic answer_cut;
 
   assign answer_end = rst_n && answer_ready;
-  assign answer_cut = !rst_n && (cmd_req || answer_ready);
+  assign answer_cut = 1'b0;
 
   always_ff @(posedge clk) begin
     for (int tag = 0; tag < 2; tag++) begin
