--- a/tb/README.rst
+++ b/tb/README.rst
@@ -63,7 +63,9 @@
    * - Counters
      - A counter read returns the parity errors and malformed keys since the previous read, or 65535
        if there were more. Results that leave around the read may fall on either side of it, but the
-       reads together count every one exactly once
+       reads together count every one exactly once. A read cut by an APB reset before its transfer
+       ends leaves its counts for the next read, and ``RDATAn`` as they were unless ``apb_pready`` had
+       risen
    * - End of run
      - Every accepted key has its result and every write is settled. A watchdog ends a run that
        hangs with ``BENCH FAIL``
@@ -105,8 +107,9 @@
        Three malformed keys on consecutive cycles, stepped one core cycle at a time across the sampling
        cycle of a counter read. The two reads of each trial must add up to three for each counter, and
        for each counter some first read must hold one or two of them, which puts an event into the
-       sampling cycle. Both counters at 65535 after 66,000 malformed keys, zero at the next read, and
-       the events since then at the one after
+       sampling cycle. Both counters at 65535 after 66,000 malformed keys, and still at 65535 after a
+       read cut by an APB reset while the last keys flow, so that the counts put back stop there. Zero
+       at the next read, and the events since then at the one after
    * - ``+test=backpressure``
      - 32 keys taken with ``result_ready`` low and no more. A result taken from the full queue
        raises ``key_ready`` at the second edge after the transfer, the credit loop of the design plan.
@@ -138,6 +141,17 @@
        malformed one among the keys, and counter reads in traffic, two of them back to back, whose
        sum must equal the run's parity errors and malformed keys. ``STATUS`` reads in traffic, some
        after a read of an unmapped address, which must find ``ERROR`` both set and clear
+   * - ``+test=cut_counters``
+     - Also run at the end of each ``+test=resets`` run. A level-1 leaf with a parity error in byte
+       1 and a malformed leaf. Eight rounds of 10 to 60 parity-error keys and up to three malformed
+       ones, each followed by a counter read that an APB reset of 40 ns cuts 4 to 6 ``apb_pclk``
+       cycles after its setup phase, and then a normal read. Three cuts fall before ``apb_pready``
+       rises, three while it is high and two after the transfer has ended, in random order. In four
+       rounds keys flow at one a cycle through the cut read, all malformed in two of them, so that
+       both counters have an event in the cycle in which the counts are put back. The reads whose
+       transfers ended must add up to the parity-error results and malformed keys seen. Then a trie
+       read and a trie write cut before ``apb_pready`` rises, after which the counters must read
+       zero and a read back settles the write
    * - ``+test=vectors``
      - The reference model's ``tests/cases/lookup``, compared with the case files and with the
        bench's own model
--- a/tb/classifier_tb.sv
+++ b/tb/classifier_tb.sv
@@ -270,7 +270,6 @@
   longint perr_read_max = 0;
   longint malformed_read_min = 0;
   longint malformed_read_max = 0;
-  bit counters_cut = 1'b0;
   int counter_reads = 0;
 
   // latency records
@@ -517,10 +516,13 @@
     end
   end
 
+  longint apb_pready_rise_ps = -1;
+
   always @(apb_pready) begin
     if (core_resets > 0 && now_ps() != apb_edge_ps && now_ps() != apb_reset_ps) begin
       fail("apb_pready changed between APB edges");
     end
+    if (apb_pready === 1'b1) apb_pready_rise_ps = now_ps();
   end
 
   // resets
@@ -558,7 +560,6 @@
     perr_read_max = 0;
     malformed_read_min = 0;
     malformed_read_max = 0;
-    counters_cut = 1'b0;
     issue_free_cycle = 0;
     last_taken_cycle = -1;
   endfunction
@@ -1021,9 +1022,10 @@
           cut_write_id = id;
           cut_command_open = 1'b1;
         end
-      end else if (!write_bit && !refuse) begin
+      end else if (!write_bit && !refuse && apb_pready_rise_ps > setup_ps) begin
+        // the answer reached RDATAn as apb_pready rose. A cut counter read leaves its counts in the
+        // counters either way, for the next read
         rdata_known = 1'b0;
-        if (table_code == TABLE_COUNTERS) counters_cut = 1'b1;
       end
       next_command_after_cut = 1'b1;
       return;
@@ -1119,12 +1121,6 @@
         perr_ceiling += any_perr;
         malformed_ceiling += any_malformed;
       end
-      // a counter read cut short by an APB reset may have cleared whatever had been counted
-      if (counters_cut) begin
-        perr_read_max = perr_ceiling;
-        malformed_read_max = malformed_ceiling;
-        counters_cut = 1'b0;
-      end
       check_count_read("parity-error", words[0][15:0], perr_floor, perr_ceiling, perr_read_min, perr_read_max);
       check_count_read("malformed", words[0][31:16], malformed_floor, malformed_ceiling, malformed_read_min,
                        malformed_read_max);
@@ -1463,7 +1459,7 @@
       "backpressure": watchdog_us = 80.0;
       "saturate": watchdog_us = 80.0;
       "workload": watchdog_us = 80.0;
-      "resets": watchdog_us = 120.0;
+      "resets": watchdog_us = 200.0;
       "sweep_apb": watchdog_us = 150.0;
       "sweep_core": watchdog_us = 150.0;
       "random": watchdog_us = 150.0;
@@ -1477,10 +1473,15 @@
       "backpressure": test_backpressure();
       "saturate": test_saturate();
       "workload": test_workload();
-      "resets": test_resets();
+      // counter reads cut by an APB reset run after the reset sequences, within the runs' limit
+      "resets": begin
+        test_resets();
+        test_cut_counters();
+      end
       "sweep_apb": test_sweep_apb();
       "sweep_core": test_sweep_core();
       "random": test_random();
+      "cut_counters": test_cut_counters();
       "vectors": begin
         compare_case_results = 1'b1;
         test_vectors();
--- a/tb/classifier_tb_tests.svh
+++ b/tb/classifier_tb_tests.svh
@@ -457,6 +457,48 @@
     wait_drained();
   endtask
 
+  // a table 5 read cut by an APB reset started cut_ps after its setup phase. Before apb_pready rises
+  // the counts stay in the counters and RDATAn keep the previous answer. From then on the counts are
+  // in RDATAn, which are read back once the reset has released
+  typedef enum int {CUT_BEFORE_READY, CUT_AFTER_READY, CUT_AFTER_END} cut_point_t;
+
+  task automatic cut_counter_read(longint cut_ps, output cut_point_t point);
+    bit [31:0] ignored;
+    bit error;
+    bit abandoned;
+    longint setup_ps;
+    longint perr_floor;
+    longint malformed_floor;
+    write_register(ADDR_TARGET, {13'd0, 3'(TABLE_COUNTERS), 2'd0, 14'($urandom)});
+    fork
+      begin
+        apb_begin(1'b1, ADDR_COMMAND, 32'd0, 4'($urandom));
+        setup_ps = apb_setup_ps;
+        perr_floor = perr_left;
+        malformed_floor = malformed_left_min;
+        apb_complete(ignored, error, abandoned, 20);
+      end
+      begin
+        @(posedge apb_psel);
+        #(ns(cut_ps - 1000));
+        apb_reset_pulse(40.0);
+      end
+    join
+
+    if (!abandoned) point = CUT_AFTER_END;
+    else if (apb_pready_rise_ps > setup_ps) point = CUT_AFTER_READY;
+    else point = CUT_BEFORE_READY;
+    if (error) fail("cut counter read ended with pslverr");
+
+    // a transfer that ended was received; one cut after apb_pready rose left the counts in RDATAn
+    // and in the counters, and is not read back
+    if (point == CUT_BEFORE_READY) begin
+      for (int word = 0; word < 4; word++) check_register(ADDR_RDATA0 + 12'(4 * word));
+    end else if (point == CUT_AFTER_END) begin
+      check_read_data(TABLE_COUNTERS, 0, perr_floor, malformed_floor);
+    end
+  endtask
+
   // parity errors, malformed leaves and the counters
   task automatic test_errors();
     bit [31:0] dst;
@@ -556,6 +598,14 @@
     for (int i = 0; i < 66000; i++) begin
       key_queue.push_back(entries::key_random(malformed_dst[i % 2]));
     end
+    while (key_queue.size() > 400) wait_cycles(100);
+
+    // a read cut at 65535 while keys still flow puts back more than fits
+    begin
+      cut_point_t point;
+      cut_counter_read(40500 + $urandom_range(8000), point);
+      if (point != CUT_BEFORE_READY) fail("the cut counter read at 65535 was not cut before apb_pready rose");
+    end
     while (key_queue.size() > 0) wait_cycles(1000);
     wait_drained();
     expect_counters(65535, 65535);
@@ -1300,6 +1350,98 @@
     if (error_flag_reads[1] == 0 || error_flag_reads[0] == 0) fail("random: STATUS.ERROR not read both set and clear");
   endtask
 
+  // counter reads cut by an APB reset, eight rounds of parity-error keys and a few malformed ones.
+  // The reads that return counts must add up to the results seen
+  task automatic test_cut_counters();
+    bit [31:0] parity_leaf;
+    bit [31:0] dst_parity;
+    bit [31:0] dst_malformed;
+    int cycles[8] = '{4, 4, 4, 5, 5, 5, 6, 6};
+    int stream[8] = '{0, 1, 2, 0, 1, 0, 2, 0};
+    int points[3] = '{0, 0, 0};
+    longint perr_returned = 0;
+    longint malformed_returned = 0;
+    bit [31:0] counters;
+    power_up();
+
+    dst_parity = {12'($urandom_range(4095)), 20'($urandom)};
+    dst_malformed = {dst_parity[31:20] ^ 12'h800, 20'($urandom)};
+    parity_leaf = entries::trie_leaf(3 + $urandom_range(200), 1 + $urandom_range(7));
+    parity_leaf[8] ^= 1'b1;
+    load_path(dst_parity, 1, parity_leaf);
+    load_path(dst_malformed, 1, entries::trie_leaf(10, 9));
+    expect_counters(0, 0);
+
+    for (int i = 7; i > 0; i--) begin
+      int j = $urandom_range(i);
+      int cycle = cycles[i];
+      int flow = stream[i];
+      cycles[i] = cycles[j];
+      stream[i] = stream[j];
+      cycles[j] = cycle;
+      stream[j] = flow;
+    end
+
+    valid_percent = 100;
+    ready_percent = 100;
+    for (int round = 0; round < 8; round++) begin
+      cut_point_t point;
+      int keys = 10 + $urandom_range(50);
+      int malformed = $urandom_range(3);
+      for (int i = 0; i < keys; i++) key_queue.push_back(entries::key_random(dst_parity));
+      for (int i = 0; i < malformed; i++) key_queue.push_back(entries::key_random(dst_malformed));
+      wait_drained();
+
+      // keys at one a cycle from before the setup phase until after the counts are put back, every
+      // fifth one malformed, or all of them so that both counters see an event in every cycle
+      for (int i = 0; i < ((stream[round] > 0) ? 160 : 0); i++) begin
+        key_queue.push_back(entries::key_random((stream[round] == 2 || i % 5 == 4) ? dst_malformed : dst_parity));
+      end
+      cut_counter_read(10000 * cycles[round] + 300 + $urandom_range(9400), point);
+      points[point]++;
+      if (point == CUT_AFTER_END) begin
+        perr_returned += counters_read[15:0];
+        malformed_returned += counters_read[31:16];
+      end
+      wait_drained();
+
+      read_counters(counters);
+      perr_returned += counters[15:0];
+      malformed_returned += counters[31:16];
+    end
+
+    $display("cut_counters: counter reads add up to %0d parity errors and %0d malformed keys, the results show %0d and %0d",
+             perr_returned, malformed_returned, perr_left, malformed_left_min);
+    $display("cut_counters: cut before apb_pready rose %0d times, after it %0d, after the transfer %0d",
+             points[CUT_BEFORE_READY], points[CUT_AFTER_READY], points[CUT_AFTER_END]);
+    if (perr_returned != perr_left || malformed_returned != malformed_left_min
+        || malformed_left_min != malformed_left_max) begin
+      fail($sformatf("counter reads add up to %0d parity errors and %0d malformed keys, not %0d and %0d",
+                     perr_returned, malformed_returned, perr_left, malformed_left_min));
+    end
+    if (points[CUT_BEFORE_READY] == 0) fail("no counter read was cut before apb_pready rose");
+
+    // a cut trie read and write leave the counters alone. The write stages another leaf, so that the
+    // read back at the end tells whether it landed
+    stage_entry({96'd0, entries::trie_leaf(20 + $urandom_range(100), 1 + $urandom_range(7))}, 1);
+    for (int write_bit = 0; write_bit < 2; write_bit++) begin
+      command_outcome_t outcome;
+      stage_target(1, int'(dst_parity[31:20]));
+      fork
+        run_command(1'(write_bit), outcome);
+        begin
+          @(posedge apb_psel);
+          #(40.5 + $urandom_range(7));
+          apb_reset_pulse(40.0);
+        end
+      join
+      if (outcome != COMMAND_CUT) fail($sformatf("trie command (write %0d) was not cut", write_bit));
+    end
+    expect_counters(0, 0);
+
+    table_read(1, int'(dst_parity[31:20]));
+  endtask
+
   // operations and results written by the reference model, played as its case files describe
   task automatic test_vectors();
     string folder = "tests/cases/lookup";
