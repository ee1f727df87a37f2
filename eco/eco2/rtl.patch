--- a/rtl/cls_apb_slave.sv
+++ b/rtl/cls_apb_slave.sv
@@ -78,6 +78,7 @@
   logic         pslverr_reg;
   logic [31:0]  prdata_reg;
   logic         command_active;
+  logic         error_flag;
 
   assign cmd_entry = entry;
   assign cmd_index = target_index;
@@ -122,6 +123,7 @@
     end else if (word_status) begin
       read_value[0] = !core_reset_n_synced;
       read_value[1] = busy_synced;
+      read_value[2] = error_flag;
     end else if (word_rdata) begin
       read_value = read_data[32*word[1:0] +: 32];
     end else if (!word_command) begin
@@ -159,13 +161,28 @@
                       && ((command_start && !refused)
                        || (command_active && !cmd_req && core_reset_n_synced));
 
+  // STATUS.ERROR: set at the end of every transfer that ends with pslverr, cleared at the end of a
+  // STATUS read, which has sampled it in its first access cycle. The bus holds one transfer at a
+  // time, so no transfer ends in the cycle in which a STATUS read ends
+  logic transfer_error;
+  logic status_read_end;
+
+  assign transfer_error = pready_reg && pslverr_reg;
+  assign status_read_end = pready_reg && !apb_pwrite && word_status;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       pready_reg <= 1'b0;
       pslverr_reg <= 1'b0;
       command_active <= 1'b0;
       cmd_req <= 1'b0;
+      error_flag <= 1'b0;
     end else begin
+      if (transfer_error) begin
+        error_flag <= 1'b1;
+      end else if (status_read_end) begin
+        error_flag <= 1'b0;
+      end
       pready_reg <= 1'b0;
       if (access_start) begin
         if (command_start) begin
