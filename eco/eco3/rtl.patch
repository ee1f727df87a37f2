--- a/rtl/classifier.sv
+++ b/rtl/classifier.sv
@@ -618,6 +618,7 @@
   logic         cmd_ack_tag;
   logic         cmd_busy;
   logic [127:0] cmd_read_data;
+  logic [1:0]   cmd_taken;
 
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
+  // to the core: for each tag, whether the last command transfer with it ended with apb_pready
+  output logic [1:0]   cmd_taken
 );
 
   localparam logic [9:0] WORD_TARGET = 10'h004;
@@ -79,6 +82,7 @@
   logic [31:0]  prdata_reg;
   logic         command_active;
   logic         error_flag;
+  logic         answer_ready;
 
   assign cmd_entry = entry;
   assign cmd_index = target_index;
@@ -177,7 +181,9 @@
       command_active <= 1'b0;
       cmd_req <= 1'b0;
       error_flag <= 1'b0;
+      answer_ready <= 1'b0;
     end else begin
+      answer_ready <= command_done;
       if (transfer_error) begin
         error_flag <= 1'b1;
       end else if (status_read_end) begin
@@ -207,7 +213,8 @@
   end
 
   // the new tag differs from the one the core last answered with, so a late
-  // acknowledge of an earlier command can never complete this one
+  // acknowledge of an earlier command can never complete this one. It changes only at the edge that
+  // raises the request, and the core copies it with the command fields when it takes the request
   always_ff @(posedge clk) begin
     if (raise_request) begin
       cmd_tag <= !ack_tag_synced;
@@ -241,13 +248,33 @@
     end
   end
 
-  // read data of a finished read command
+  // read data of a finished read command, loaded at the edge at which apb_pready rises
   always_ff @(posedge clk) begin
-    if (command_done && !cmd_write) begin
+    if (rst_n && command_done && !cmd_write) begin
       read_data <= cmd_read_data;
     end
   end
 
+  // answer flag of the command's tag: set as a command transfer ends, at the edge after apb_pready
+  // rose, and cleared at the first edge of an APB reset that cuts a command after its request rose.
+  // The core reads the flag of its last command's tag when it takes the next one, so a table 5 read
+  // that the requester never received puts its counts back. Commands that the core takes one after the
+  // other have different tags, so the flag of a command is still its own when the core reads it. The
+  // flags have no reset and change only while no request is high
+  logic answer_end;
+  logic answer_cut;
+
+  assign answer_end = rst_n && answer_ready;
+  assign answer_cut = !rst_n && (cmd_req || answer_ready);
+
+  always_ff @(posedge clk) begin
+    for (int tag = 0; tag < 2; tag++) begin
+      if (cmd_tag == 1'(tag) && (answer_end || answer_cut)) begin
+        cmd_taken[tag] <= answer_end;
+      end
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
+  input  logic [1:0]   cmd_taken,
 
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
@@ -139,9 +134,31 @@
     end
   end
 
-  // status counters
+  // status counters. A table 5 read samples them into cmd_read_data and restarts them. If the apb
+  // side's answer flag of that read's tag is clear when the next command is taken, an apb reset cut the
+  // read before the requester had it, and the sampled counts, still in cmd_read_data, are added back at
+  // that edge, stopping at 65535. The flag was written as the read's transfer ended, before the next
+  // request rose
   logic [15:0] perr_count;
   logic [15:0] malformed_count;
+  logic        restore_pending;
+  logic        counts_restored;
+  logic [16:0] perr_sum;
+  logic [16:0] malformed_sum;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      restore_pending <= 1'b0;
+    end else if (counters_read) begin
+      restore_pending <= 1'b1;
+    end else if (take) begin
+      restore_pending <= 1'b0;
+    end
+  end
+
+  assign counts_restored = take && restore_pending && !(cmd_ack_tag ? cmd_taken[1] : cmd_taken[0]);
+  assign perr_sum = 17'(perr_count) + 17'(cmd_read_data[15:0]) + 17'(result_perr_pulse);
+  assign malformed_sum = 17'(malformed_count) + 17'(cmd_read_data[31:16]) + 17'(malformed_pulse);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -151,6 +168,9 @@
       // an event in the sampling cycle opens the new period
       perr_count <= 16'(result_perr_pulse);
       malformed_count <= 16'(malformed_pulse);
+    end else if (counts_restored) begin
+      perr_count <= perr_sum[16] ? 16'hffff : perr_sum[15:0];
+      malformed_count <= malformed_sum[16] ? 16'hffff : malformed_sum[15:0];
     end else begin
       if (result_perr_pulse && perr_count != 16'hffff) begin
         perr_count <= perr_count + 16'd1;
