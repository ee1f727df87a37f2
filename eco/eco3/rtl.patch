--- a/rtl/classifier.sv
+++ b/rtl/classifier.sv
@@ -618,6 +618,7 @@
   logic         cmd_ack_tag;
   logic         cmd_busy;
   logic [127:0] cmd_read_data;
+  logic         cmd_taken;
 
   cls_op_engine u_ops (
     .clk(core_clk),
@@ -633,6 +634,7 @@
     .cmd_ack_tag(cmd_ack_tag),
     .cmd_busy(cmd_busy),
     .cmd_read_data(cmd_read_data),
+    .cmd_taken(cmd_taken),
     .op_pending(op_pending),
     .op_table(op_table),
     .op_index(op_index),
@@ -675,6 +677,7 @@
     .cmd_ack_tag(cmd_ack_tag),
     .cmd_busy(cmd_busy),
     .cmd_read_data(cmd_read_data),
+    .cmd_taken(cmd_taken),
     .core_reset_n(core_reset_n)
   );
 
--- a/rtl/cls_apb_slave.sv
+++ b/rtl/cls_apb_slave.sv
@@ -32,7 +32,10 @@
   input  logic         cmd_ack_tag,
   input  logic         cmd_busy,
   input  logic [127:0] cmd_read_data,
-  input  logic         core_reset_n
+  input  logic         core_reset_n,
+
+  // to the core: the answer of the command in progress has been loaded into RDATAn
+  output logic         cmd_taken
 );
 
   localparam logic [9:0] WORD_TARGET = 10'h004;
@@ -207,7 +210,8 @@
   end
 
   // the new tag differs from the one the core last answered with, so a late
-  // acknowledge of an earlier command can never complete this one
+  // acknowledge of an earlier command can never complete this one. It changes only at the edge that
+  // raises the request, and the core copies it with the command fields when it takes the request
   always_ff @(posedge clk) begin
     if (raise_request) begin
       cmd_tag <= !ack_tag_synced;
@@ -241,13 +245,29 @@
     end
   end
 
-  // read data of a finished read command
+  // read data of a finished read command, loaded at the edge at which apb_pready rises. cmd_taken
+  // rises at the same edge and falls as the next request rises, so it holds still from the edge at
+  // which the request falls until the core has seen that fall. It has no reset: an APB reset after
+  // the load leaves it set, and one that cuts the command before the load leaves it clear, so the
+  // core keeps the counts of a table 5 read that never reached RDATAn
+  logic answer_loaded;
+
+  assign answer_loaded = rst_n && command_done;
+
   always_ff @(posedge clk) begin
-    if (command_done && !cmd_write) begin
+    if (answer_loaded && !cmd_write) begin
       read_data <= cmd_read_data;
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (raise_request) begin
+      cmd_taken <= 1'b0;
+    end else if (answer_loaded) begin
+      cmd_taken <= 1'b1;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (access_start) begin
       prdata_reg <= read_value;
--- a/rtl/cls_op_engine.sv
+++ b/rtl/cls_op_engine.sv
@@ -16,6 +16,7 @@
   output logic         cmd_ack_tag,
   output logic         cmd_busy,
   output logic [127:0] cmd_read_data,
+  input  logic         cmd_taken,
 
   // admission
   output logic         op_pending,
@@ -40,9 +41,9 @@
   input  logic         result_perr_pulse
 );
 
-  // request synchronisers
+  // request synchroniser. The tag and the command fields are held still while the request is high
+  // and are copied only on the synchronised request
   logic req_synced;
-  logic tag_synced;
 
   cls_sync u_req_sync (
     .clk(clk),
@@ -50,12 +51,6 @@
     .data_out(req_synced)
   );
 
-  cls_sync u_tag_sync (
-    .clk(clk),
-    .data_in(cmd_tag),
-    .data_out(tag_synced)
-  );
-
   // a request still high from before a core reset is not taken, because its
   // fields may already be changing while the apb side ends it with an error
   logic armed;
@@ -114,7 +109,7 @@
       started <= take;
       if (take) begin
         cmd_busy <= 1'b1;
-        cmd_ack_tag <= tag_synced;
+        cmd_ack_tag <= cmd_tag;
       end
       if (started) begin
         op_pending <= !counters_read;
@@ -139,9 +134,28 @@
     end
   end
 
-  // status counters
+  // the apb side's answer flag, copied in the cycle in which the core sees the request fall: it
+  // changed at the apb edge that lowered the request and holds still until the next request
+  logic answer_taken;
+
+  always_ff @(posedge clk) begin
+    if (cmd_ack && !req_synced) begin
+      answer_taken <= cmd_taken;
+    end
+  end
+
+  // status counters. A table 5 read samples them into cmd_read_data and restarts them; if the apb
+  // side never loaded that answer into RDATAn (an apb reset cut the command), the sampled counts are
+  // added back as the command ends, in the cycle after the acknowledge falls, stopping at 65535
   logic [15:0] perr_count;
   logic [15:0] malformed_count;
+  logic        counts_restored;
+  logic [16:0] perr_sum;
+  logic [16:0] malformed_sum;
+
+  assign counts_restored = ack_released && op_table == TABLE_COUNTERS && !answer_taken;
+  assign perr_sum = 17'(perr_count) + 17'(cmd_read_data[15:0]) + 17'(result_perr_pulse);
+  assign malformed_sum = 17'(malformed_count) + 17'(cmd_read_data[31:16]) + 17'(malformed_pulse);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -151,6 +165,9 @@
       // an event in the sampling cycle opens the new period
       perr_count <= 16'(result_perr_pulse);
       malformed_count <= 16'(malformed_pulse);
+    end else if (counts_restored) begin
+      perr_count <= perr_sum[16] ? 16'hffff : perr_sum[15:0];
+      malformed_count <= malformed_sum[16] ? 16'hffff : malformed_sum[15:0];
     end else begin
       if (result_perr_pulse && perr_count != 16'hffff) begin
         perr_count <= perr_count + 16'd1;
