--- a/tests/model/test_classifier_model.py
+++ b/tests/model/test_classifier_model.py
@@ -709,6 +709,103 @@
     assert status_error(port) == 0
 
 
+# counter reads cut by an APB reset
+
+def counter_port(parity_errors, malformed):
+    classifier = Classifier()
+    port = model.ApbPort(classifier)
+    set_leaf(classifier, 1, 0x700, 0, 9)
+    classifier.write_trie_entry(1, 0x701, 1)
+    for _ in range(parity_errors - malformed):
+        classifier.lookup(Key(dst_addr=dst(0x701)))
+    for _ in range(malformed):
+        classifier.lookup(Key(dst_addr=dst(0x700)))
+    return classifier, port
+
+
+def rdata(port):
+    return [port.read(address)[0] for address in model.RDATA_ADDRESSES]
+
+
+def test_cut_counter_read_keeps_its_counts():
+    classifier, port = counter_port(5, 2)
+    port.write(model.TARGET_ADDRESS, model.TABLE_COUNTERS << 16)
+    assert port.write(model.COMMAND_ADDRESS, 0) is False
+    assert rdata(port) == [2 << 16 | 5, 0, 0, 0]
+    classifier.lookup(Key(dst_addr=dst(0x700)))
+    classifier.lookup(Key(dst_addr=dst(0x701)))
+    port.cut_command(False)
+    assert rdata(port) == [2 << 16 | 5, 0, 0, 0]
+    assert (classifier.parity_errors, classifier.malformed) == (2, 1)
+    port.cut_command(False)
+    classifier.lookup(Key(dst_addr=dst(0x701)))
+    assert port.write(model.COMMAND_ADDRESS, 0) is False
+    assert rdata(port) == [1 << 16 | 3, 0, 0, 0]
+
+
+def test_answered_cut_counter_read_is_in_rdata_and_kept():
+    classifier, port = counter_port(4, 3)
+    port.write(model.TARGET_ADDRESS, model.TABLE_COUNTERS << 16)
+    port.write(model.STATUS_ADDRESS, 0)
+    port.cut_command(False, answered=True)
+    assert rdata(port) == [3 << 16 | 4, 0, 0, 0]
+    assert (classifier.parity_errors, classifier.malformed) == (4, 3)
+    assert status_error(port) == 0
+    assert port.write(model.COMMAND_ADDRESS, 0) is False
+    assert rdata(port) == [3 << 16 | 4, 0, 0, 0]
+    assert port.write(model.COMMAND_ADDRESS, 0) is False
+    assert rdata(port) == [0, 0, 0, 0]
+
+
+def test_restored_counts_stop_at_65535():
+    classifier = Classifier()
+    classifier.parity_errors, classifier.malformed = 10, 3
+    classifier.restore_counters(65530 | 65532 << 16)
+    assert (classifier.parity_errors, classifier.malformed) == (65535, 65535)
+    classifier.parity_errors, classifier.malformed = 5, 0
+    classifier.restore_counters(65530 | 7 << 16)
+    assert (classifier.parity_errors, classifier.malformed) == (65535, 7)
+
+
+@pytest.mark.parametrize("table, write", [(1, False), (1, True), (0, False), (0, True), (6, False)])
+def test_other_cut_commands_leave_the_counters(table, write):
+    classifier, port = counter_port(6, 1)
+    classifier.write_trie_entry(1, 0x10, 0xCAFE)
+    port.write(model.TARGET_ADDRESS, 1 << 16 | 0x10)
+    port.write(model.COMMAND_ADDRESS, 0)
+    for address in model.ENTRY_ADDRESSES:
+        port.write(address, 0xFFFF_FFFF)
+    port.write(model.TARGET_ADDRESS, table << 16 | 0x10)
+    port.cut_command(write)
+    assert rdata(port) == [0xCAFE, 0, 0, 0]
+    assert (classifier.parity_errors, classifier.malformed) == (6, 1)
+    if write and table != 6:
+        assert classifier.command(table, 0x10, False).read_data == (1 << 128) - 1 >> (96 if table else 0)
+
+
+def test_reads_add_up_through_cut_reads():
+    generator = random.Random(11)
+    classifier = Classifier()
+    port = model.ApbPort(classifier)
+    set_leaf(classifier, 1, 0x700, 0, 9)
+    classifier.write_trie_entry(1, 0x701, 1)
+    port.write(model.TARGET_ADDRESS, model.TABLE_COUNTERS << 16)
+    parity_errors = malformed = 0
+    read_parity_errors = read_malformed = 0
+    for _ in range(8):
+        for _ in range(generator.randrange(10, 61)):
+            choice = generator.randrange(5)
+            classifier.lookup(Key(dst_addr=dst(0x700 if choice == 0 else 0x701)))
+            parity_errors += 1
+            malformed += choice == 0
+        port.cut_command(False, generator.random() < 0.5)
+        port.write(model.COMMAND_ADDRESS, 0)
+        reads = [rdata(port)[0]]
+        read_parity_errors += sum(counts & 0xFFFF for counts in reads)
+        read_malformed += sum(counts >> 16 for counts in reads)
+    assert (read_parity_errors, read_malformed) == (parity_errors, malformed)
+
+
 # slots, latency and rates
 
 def test_rates_and_latency():
--- a/tests/unit/cls_apb_slave/cls_apb_slave_tb.sv
+++ b/tests/unit/cls_apb_slave/cls_apb_slave_tb.sv
@@ -38,6 +38,7 @@
   logic cmd_busy = 1'b0;
   logic [127:0] cmd_read_data = '0;
   logic core_reset_n = 1'b0;
+  logic [1:0] cmd_taken;
 
   cls_reset_sync u_apb_reset (
     .clk(apb_pclk),
@@ -69,7 +70,8 @@
     .cmd_ack_tag(cmd_ack_tag),
     .cmd_busy(cmd_busy),
     .cmd_read_data(cmd_read_data),
-    .core_reset_n(core_reset_n)
+    .core_reset_n(core_reset_n),
+    .cmd_taken(cmd_taken)
   );
 
   int errors = 0;
@@ -113,6 +115,36 @@
     end
   end
 
+  // the answer flag of a tag is set at the edge at which a COMMAND transfer with that tag ends with
+  // apb_pready high, and cleared at the first edge of an APB reset that cuts a command after its
+  // request rose. Neither flag changes at any other edge. They have no reset, so each is judged once
+  // written
+  logic [1:0] taken_before = 2'bxx;
+  logic ended_at_edge;
+  logic cut_at_edge;
+  logic tag_at_edge;
+  int taken_updates = 0;
+  int taken_clears = 0;
+
+  always @(posedge apb_pclk) begin
+    ended_at_edge = apb_pready && !apb_pslverr && apb_pwrite && apb_paddr == ADDR_COMMAND && apb_psel && apb_penable;
+    cut_at_edge = !apb_reset_n && (cmd_req || dut.answer_ready);
+    tag_at_edge = cmd_tag;
+    #0.1;
+    for (int tag = 0; tag < 2; tag++) begin
+      if (ended_at_edge && tag_at_edge == 1'(tag)) begin
+        if (cmd_taken[tag] !== 1'b1) fail("answer flag not set as a COMMAND transfer with its tag ended");
+        taken_updates++;
+      end else if (cut_at_edge && tag_at_edge == 1'(tag)) begin
+        if (cmd_taken[tag] !== 1'b0) fail("answer flag not cleared by an APB reset that cut its command");
+        taken_clears++;
+      end else if (taken_before[tag] !== 1'bx && cmd_taken[tag] !== taken_before[tag]) begin
+        fail("answer flag changed at an edge at which no transfer with its tag ended or was cut");
+      end
+    end
+    taken_before = cmd_taken;
+  end
+
   // apb requester. A transfer starts its setup phase at once, so a call right after the end of
   // another makes the two back to back; idle() leaves a cycle between them
   task automatic idle();
@@ -208,6 +240,96 @@
     end
   endtask
 
+  task automatic read_rdata(output logic [127:0] value);
+    for (int word = 0; word < 4; word++) begin
+      idle();
+      read(ADDR_RDATA0 + 12'(4 * word), value[32*word +: 32]);
+    end
+  endtask
+
+  task automatic cut_read_before_load();
+    logic [127:0] earlier;
+    logic [127:0] after;
+    logic [127:0] answer;
+    bit reset_done = 1'b0;
+    logic tag_of_cut;
+    command(TABLE_TRIE1, 14'h0040, 1'b0, 1'b0);
+    read_rdata(earlier);
+    idle();
+    write(ADDR_TARGET, {13'd0, TABLE_COUNTERS, 16'd0});
+    idle();
+    fork
+      begin
+        write(ADDR_COMMAND, 32'd0);
+        fail("COMMAND cut before its load completed");
+      end
+      begin
+        @(posedge cmd_ack);
+        answer = cmd_read_data;
+        tag_of_cut = cmd_tag;
+        repeat (2) @(posedge apb_pclk);
+        #3;
+        if (apb_pready !== 1'b0) fail("apb_pready already high before the cut");
+        apb_presetn = 1'b0;
+        @(posedge apb_pclk);
+        #0.1;
+        repeat (3) @(posedge apb_pclk);
+        #3;
+        apb_presetn = 1'b1;
+        reset_done = 1'b1;
+      end
+    join_any
+    wait (reset_done);
+    disable fork;
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+    repeat (3) @(posedge apb_pclk);
+    #1;
+    if (cmd_taken[tag_of_cut] !== 1'b0) fail("answer flag set after a command cut before its load");
+    read_rdata(after);
+    if (after !== earlier || after === answer) begin
+      fail($sformatf("RDATA %h after a cut read, expected the earlier %h", after, earlier));
+    end
+  endtask
+
+  task automatic cut_read_after_load();
+    logic [127:0] after;
+    logic [127:0] answer;
+    bit reset_done = 1'b0;
+    logic tag_of_cut;
+    idle();
+    write(ADDR_TARGET, {13'd0, TABLE_COUNTERS, 16'd0});
+    idle();
+    fork
+      begin
+        write(ADDR_COMMAND, 32'd0);
+        fail("COMMAND cut after its load completed");
+      end
+      begin
+        @(posedge apb_pready);
+        answer = cmd_read_data;
+        tag_of_cut = cmd_tag;
+        #1;
+        apb_presetn = 1'b0;
+        repeat (4) @(posedge apb_pclk);
+        #3;
+        apb_presetn = 1'b1;
+        reset_done = 1'b1;
+      end
+    join_any
+    wait (reset_done);
+    disable fork;
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+    repeat (3) @(posedge apb_pclk);
+    #1;
+    if (cmd_taken[tag_of_cut] !== 1'b0) fail("answer flag set after a transfer cut while apb_pready was high");
+    read_rdata(after);
+    if (after !== answer) fail($sformatf("RDATA %h after a read cut once loaded, expected %h", after, answer));
+    command(TABLE_TRIE2, 14'h0005, 1'b1, 1'b0);
+    if (cmd_taken[cmd_tag] !== 1'b1) fail("answer flag not set by the command after the cut");
+  endtask
+
   logic [11:0] unmapped[4] = '{12'h01c, 12'h030, 12'h414, 12'hffc};
 
   initial begin
@@ -388,7 +510,14 @@
     idle();
     expect_error_flag(1'b0, "after the command that followed the APB reset");
 
+    // APB reset around the load of RDATAn: after the acknowledge has crossed and before apb_pready
+    // rises nothing is loaded, from the rise on the answer stays; neither transfer ends, so the answer
+    // flag of its tag is cleared
+    cut_read_before_load();
+    cut_read_after_load();
+
     repeat (10) @(posedge apb_pclk);
+    if (taken_updates == 0 || taken_clears == 0) fail("answer flags never set, or never cleared by a cut");
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
--- a/tests/unit/cls_handshake/Makefile
+++ b/tests/unit/cls_handshake/Makefile
@@ -0,0 +1,78 @@
+ROOT ?= $(abspath ../../..)
+BUILD_DIR ?= $(ROOT)/build/unit/cls_handshake
+THREADS ?= 2
+SEED ?= 1
+
+SOURCES ?= $(addprefix $(ROOT)/,rtl/cls_pkg.sv rtl/cls_sync.sv rtl/cls_reset_sync.sv rtl/cls_clock_gate.sv \
+  rtl/cls_apb_slave.sv rtl/cls_op_engine.sv tb/models/ICGx1_ASAP7_75t_R.sv tests/unit/cls_handshake/cls_handshake_tb.sv)
+TOP := cls_handshake_tb
+
+# the release 1.4 pair, whose core copies the tag through its own synchroniser
+SOURCES_RELEASE_1_4 ?=
+RELEASE_1_4_DEFINE := CLS_RELEASE_1_4_HANDSHAKE
+
+include $(ROOT)/tools/smoke.mk
+
+# a run is the delayed wire and its delay in ps
+RUNS := none-0 req-30 tag-30 taken-30 ack-30 ack_tag-30 busy-30 tag-300 taken-300
+RELEASE_1_4_PASSING := none-0
+RELEASE_1_4_HANGING := tag-30
+
+plusargs = +delay_wire=$(word 1,$(subst -, ,$(1))) +delay_ps=$(word 2,$(subst -, ,$(1))) +seed=$(SEED)
+
+check_pass = grep -qx 'BENCH PASS' $(1) && ! grep -q 'BENCH FAIL' $(1) || { tail -20 $(1); exit 1; }
+
+# passes only on hung commands and no other failure
+check_hung = grep -q '^BENCH FAIL [0-9]* of [0-9]* commands hung' $(1) \
+  && ! grep 'BENCH FAIL' $(1) | grep -vq 'commands hung' || { tail -20 $(1); exit 1; }
+
+# $(1) folder, $(2) sources, $(3) extra options
+verilator_build = mkdir -p $(1) && verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
+  --top-module $(TOP) $(3) -Mdir $(1) -o tb $(2) > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
+
+TWO_STATE_RUNS := $(addprefix two-state-,$(RUNS))
+FOUR_STATE_RUNS := $(addprefix four-state-,$(RUNS))
+RELEASE_1_4_TWO_STATE_RUNS := $(addprefix release-1.4-two-state-,$(RELEASE_1_4_PASSING) $(RELEASE_1_4_HANGING))
+RELEASE_1_4_FOUR_STATE_RUNS := $(addprefix release-1.4-four-state-,$(RELEASE_1_4_PASSING) $(RELEASE_1_4_HANGING))
+
+.PHONY: all two-state four-state two-state-build release-1.4 release-1.4-build \
+  $(TWO_STATE_RUNS) $(FOUR_STATE_RUNS) $(RELEASE_1_4_TWO_STATE_RUNS) $(RELEASE_1_4_FOUR_STATE_RUNS)
+
+all: two-state four-state
+
+two-state: $(TWO_STATE_RUNS)
+
+four-state: $(FOUR_STATE_RUNS)
+
+two-state-build:
+	$(call verilator_build,$(BUILD_DIR)/two_state,$(SOURCES))
+
+$(TWO_STATE_RUNS): two-state-%: two-state-build
+	$(BUILD_DIR)/two_state/tb $(call plusargs,$*) > $(BUILD_DIR)/two_state/$*.log 2>&1 \
+	  || { tail -20 $(BUILD_DIR)/two_state/$*.log; exit 1; }
+	$(call check_pass,$(BUILD_DIR)/two_state/$*.log)
+
+$(FOUR_STATE_RUNS): four-state-%:
+	mkdir -p $(BUILD_DIR)/four_state
+	$(call four_state_sim,$(SOURCES) $(call plusargs,$*),$(TOP),$(BUILD_DIR)/four_state/$*.log) \
+	  || { tail -20 $(BUILD_DIR)/four_state/$*.log; exit 1; }
+	$(call check_pass,$(BUILD_DIR)/four_state/$*.log)
+
+# release 1.4 completes every command with no skew and hangs some with the tag wire late
+release-1.4: $(RELEASE_1_4_TWO_STATE_RUNS) $(RELEASE_1_4_FOUR_STATE_RUNS)
+
+release-1.4-build:
+	@test -n "$(SOURCES_RELEASE_1_4)" || { echo "SOURCES_RELEASE_1_4 must list the release 1.4 sources"; exit 1; }
+	$(call verilator_build,$(BUILD_DIR)/release_1_4/two_state,$(SOURCES_RELEASE_1_4),-D$(RELEASE_1_4_DEFINE))
+
+$(RELEASE_1_4_TWO_STATE_RUNS): release-1.4-two-state-%: release-1.4-build
+	$(BUILD_DIR)/release_1_4/two_state/tb $(call plusargs,$*) > $(BUILD_DIR)/release_1_4/two_state/$*.log 2>&1 \
+	  || { tail -20 $(BUILD_DIR)/release_1_4/two_state/$*.log; exit 1; }
+	$(if $(filter $*,$(RELEASE_1_4_HANGING)),$(call check_hung,$(BUILD_DIR)/release_1_4/two_state/$*.log),$(call check_pass,$(BUILD_DIR)/release_1_4/two_state/$*.log))
+
+$(RELEASE_1_4_FOUR_STATE_RUNS): release-1.4-four-state-%:
+	@test -n "$(SOURCES_RELEASE_1_4)" || { echo "SOURCES_RELEASE_1_4 must list the release 1.4 sources"; exit 1; }
+	mkdir -p $(BUILD_DIR)/release_1_4/four_state
+	$(call four_state_sim,$(SOURCES_RELEASE_1_4) +define+$(RELEASE_1_4_DEFINE) $(call plusargs,$*),$(TOP),$(BUILD_DIR)/release_1_4/four_state/$*.log) \
+	  || { tail -20 $(BUILD_DIR)/release_1_4/four_state/$*.log; exit 1; }
+	$(if $(filter $*,$(RELEASE_1_4_HANGING)),$(call check_hung,$(BUILD_DIR)/release_1_4/four_state/$*.log),$(call check_pass,$(BUILD_DIR)/release_1_4/four_state/$*.log))
--- a/tests/unit/cls_handshake/cls_handshake_tb.sv
+++ b/tests/unit/cls_handshake/cls_handshake_tb.sv
@@ -0,0 +1,591 @@
+`timescale 1ps / 1ps
+
+// late copy of one crossing wire
+module cls_handshake_skew #(
+  parameter int WIDTH = 1
+) (
+  input  logic [WIDTH-1:0] in,
+  input  logic             active,
+  input  int               delay_ps,
+  output logic [WIDTH-1:0] out
+);
+
+  logic [WIDTH-1:0] late;
+  time in_time = 0;
+
+  // an intra-assignment delay keeps every edge, where assign # would swallow pulses shorter than it
+  always @(in) begin
+    in_time = $time;
+    late <= #(delay_ps) in;
+  end
+
+  assign out = active ? late : in;
+
+  // arrival check
+  int edges = 0;
+  int misplaced = 0;
+
+  always @(late) begin
+    if (active && $time != 0) begin
+      if ($time - in_time == delay_ps) begin
+        edges++;
+      end else begin
+        misplaced++;
+      end
+    end
+  end
+
+endmodule
+
+module cls_handshake_tb;
+  import cls_pkg::*;
+
+  localparam int LANES = 48;
+  localparam int TIMEOUT_CYCLES = 160;
+  localparam logic [11:0] ADDR_TARGET = 12'h010;
+  localparam logic [11:0] ADDR_COMMAND = 12'h014;
+  localparam logic [11:0] ADDR_RDATA0 = 12'h020;
+
+  // run options
+  string delay_wire = "none";
+  int delay_ps = 0;
+  int seed = 1;
+  int commands = 400;
+
+  initial begin
+    void'($value$plusargs("delay_wire=%s", delay_wire));
+    void'($value$plusargs("delay_ps=%d", delay_ps));
+    void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("commands=%d", commands));
+  end
+
+  // clocks
+  logic core_clk = 1'b0;
+  logic apb_pclk = 1'b0;
+
+  always #322 core_clk = !core_clk;
+  always #5000 apb_pclk = !apb_pclk;
+
+  // resets
+  logic core_rst_n = 1'b0;
+  logic apb_presetn = 1'b0;
+  logic core_reset_n;
+  logic apb_reset_n;
+
+  cls_reset_sync u_core_reset (
+    .clk(core_clk),
+    .reset_in_n(core_rst_n),
+    .reset_out_n(core_reset_n)
+  );
+
+  cls_reset_sync u_apb_reset (
+    .clk(apb_pclk),
+    .reset_in_n(apb_presetn),
+    .reset_out_n(apb_reset_n)
+  );
+
+  // apb bus
+  logic [11:0] apb_paddr = '0;
+  logic apb_psel = 1'b0;
+  logic apb_penable = 1'b0;
+  logic apb_pwrite = 1'b0;
+  logic [31:0] apb_pwdata = '0;
+  logic [3:0] apb_pstrb = '0;
+  logic apb_pready;
+  logic [31:0] apb_prdata;
+  logic apb_pslverr;
+
+  // crossing wires, as driven and as received
+  logic cmd_req_apb;
+  logic cmd_req_core;
+  logic cmd_tag_apb;
+  logic cmd_tag_core;
+  logic [1:0] cmd_taken_apb;
+  logic [1:0] cmd_taken_core;
+  logic cmd_ack_core;
+  logic cmd_ack_apb;
+  logic cmd_ack_tag_core;
+  logic cmd_ack_tag_apb;
+  logic cmd_busy_core;
+  logic cmd_busy_apb;
+  logic cmd_write;
+  logic [2:0] cmd_table;
+  logic [13:0] cmd_index;
+  logic [127:0] cmd_entry;
+  logic [127:0] cmd_read_data;
+
+  cls_handshake_skew u_req_skew (
+    .in(cmd_req_apb),
+    .active(delay_wire == "req"),
+    .delay_ps(delay_ps),
+    .out(cmd_req_core)
+  );
+
+  cls_handshake_skew u_tag_skew (
+    .in(cmd_tag_apb),
+    .active(delay_wire == "tag"),
+    .delay_ps(delay_ps),
+    .out(cmd_tag_core)
+  );
+
+  cls_handshake_skew #(
+    .WIDTH(2)
+  ) u_taken_skew (
+    .in(cmd_taken_apb),
+    .active(delay_wire == "taken"),
+    .delay_ps(delay_ps),
+    .out(cmd_taken_core)
+  );
+
+  cls_handshake_skew u_ack_skew (
+    .in(cmd_ack_core),
+    .active(delay_wire == "ack"),
+    .delay_ps(delay_ps),
+    .out(cmd_ack_apb)
+  );
+
+  cls_handshake_skew u_ack_tag_skew (
+    .in(cmd_ack_tag_core),
+    .active(delay_wire == "ack_tag"),
+    .delay_ps(delay_ps),
+    .out(cmd_ack_tag_apb)
+  );
+
+  cls_handshake_skew u_busy_skew (
+    .in(cmd_busy_core),
+    .active(delay_wire == "busy"),
+    .delay_ps(delay_ps),
+    .out(cmd_busy_apb)
+  );
+
+  // the release 1.4 pair has no cmd_taken wires
+`ifdef CLS_RELEASE_1_4_HANDSHAKE
+  assign cmd_taken_apb = 2'b00;
+`endif
+
+  cls_apb_slave #(
+    .LANES(LANES)
+  ) u_apb (
+    .clk(apb_pclk),
+    .rst_n(apb_reset_n),
+    .apb_paddr(apb_paddr),
+    .apb_psel(apb_psel),
+    .apb_penable(apb_penable),
+    .apb_pwrite(apb_pwrite),
+    .apb_pwdata(apb_pwdata),
+    .apb_pstrb(apb_pstrb),
+    .apb_pready(apb_pready),
+    .apb_prdata(apb_prdata),
+    .apb_pslverr(apb_pslverr),
+    .cmd_req(cmd_req_apb),
+    .cmd_tag(cmd_tag_apb),
+    .cmd_write(cmd_write),
+    .cmd_table(cmd_table),
+    .cmd_index(cmd_index),
+    .cmd_entry(cmd_entry),
+    .cmd_ack(cmd_ack_apb),
+    .cmd_ack_tag(cmd_ack_tag_apb),
+    .cmd_busy(cmd_busy_apb),
+    .cmd_read_data(cmd_read_data),
+`ifndef CLS_RELEASE_1_4_HANDSHAKE
+    .cmd_taken(cmd_taken_apb),
+`endif
+    .core_reset_n(core_reset_n)
+  );
+
+  // core side
+  logic op_pending;
+  logic [2:0] op_table;
+  logic [13:0] op_index;
+  logic op_write;
+  logic op_inserted = 1'b0;
+  logic [127:0] op_entry;
+  logic op_entry_load;
+  logic trie_read_valid = 1'b0;
+  logic [31:0] trie_read_data = 'x;
+  logic malformed_pulse = 1'b0;
+  logic op_done = 1'b0;
+  logic op_slice_valid = 1'b0;
+  logic [2:0] op_slice_index = 'x;
+  logic [15:0] op_slice_data = 'x;
+  logic result_perr_pulse = 1'b0;
+
+  cls_op_engine u_ops (
+    .clk(core_clk),
+    .rst_n(core_reset_n),
+    .scan_en(1'b0),
+    .cmd_req(cmd_req_core),
+    .cmd_tag(cmd_tag_core),
+    .cmd_write(cmd_write),
+    .cmd_table(cmd_table),
+    .cmd_index(cmd_index),
+    .cmd_entry(cmd_entry),
+    .cmd_ack(cmd_ack_core),
+    .cmd_ack_tag(cmd_ack_tag_core),
+    .cmd_busy(cmd_busy_core),
+    .cmd_read_data(cmd_read_data),
+`ifndef CLS_RELEASE_1_4_HANDSHAKE
+    .cmd_taken(cmd_taken_core),
+`endif
+    .op_pending(op_pending),
+    .op_table(op_table),
+    .op_index(op_index),
+    .op_write(op_write),
+    .op_inserted(op_inserted),
+    .clear_active(1'b0),
+    .op_entry(op_entry),
+    .op_entry_load(op_entry_load),
+    .trie_read_valid(trie_read_valid),
+    .trie_read_data(trie_read_data),
+    .malformed_pulse(malformed_pulse),
+    .op_done(op_done),
+    .op_slice_valid(op_slice_valid),
+    .op_slice_index(op_slice_index),
+    .op_slice_data(op_slice_data),
+    .result_perr_pulse(result_perr_pulse)
+  );
+
+  int errors = 0;
+
+  task automatic fail(input string text);
+    errors++;
+    if (errors <= 20) begin
+      $display("BENCH FAIL %s at %0t", text, $time);
+    end
+  endtask
+
+  // xorshift in place of $random, whose draws differ between the two simulators for one seed
+  function automatic int unsigned draw(inout int unsigned state);
+    state ^= state << 13;
+    state ^= state >> 17;
+    state ^= state << 5;
+    return state;
+  endfunction
+
+  function automatic int unsigned pick(inout int unsigned state, input int unsigned low, input int unsigned high);
+    return low + draw(state) % (high - low + 1);
+  endfunction
+
+  // stub read data
+  function automatic logic [127:0] read_pattern(input int serial, input logic [2:0] table_code,
+                                                input logic [13:0] index);
+    logic [127:0] value;
+    for (int word = 0; word < 4; word++) begin
+      value[32*word +: 32] = {8'(word + 1), table_code, index, 7'(serial)};
+    end
+    if (table_code != TABLE_BUCKET) begin
+      value[127:32] = '0;
+    end
+    return value;
+  endfunction
+
+  typedef struct {
+    int serial;
+    logic write;
+    logic [2:0] table_code;
+    logic [13:0] index;
+    logic [127:0] entry;
+    logic [31:0] counts;
+  } execution_t;
+
+  // executions seen at the core: op_pending rises and counter samples
+  execution_t executed[$];
+  int executions = 0;
+  int perr_events = 0;
+  int malformed_events = 0;
+  int unsigned events_state;
+  logic pending_before = 1'b0;
+  logic busy_before = 1'b0;
+
+  // a counter read samples at the core edge after the one at which busy rises, so the events
+  // driven at the negedge that first shows busy high already belong to the next period
+  always @(negedge core_clk) begin
+    logic perr;
+    logic malformed;
+    execution_t record;
+    if (core_reset_n === 1'b1) begin
+      if (op_pending && !pending_before) begin
+        record = '{executions, op_write, op_table, op_index, op_entry, '0};
+        executed.push_back(record);
+        executions++;
+      end
+      if (cmd_busy_core && !busy_before && op_table == TABLE_COUNTERS) begin
+        record = '{executions, op_write, op_table, op_index, op_entry,
+                   {16'(malformed_events), 16'(perr_events)}};
+        executed.push_back(record);
+        executions++;
+        perr_events = 0;
+        malformed_events = 0;
+      end
+      perr = pick(events_state, 0, 47) == 0;
+      malformed = pick(events_state, 0, 59) == 0;
+      perr_events += int'(perr);
+      malformed_events += int'(malformed);
+      result_perr_pulse <= perr;
+      malformed_pulse <= malformed;
+    end
+    pending_before = op_pending === 1'b1;
+    busy_before = cmd_busy_core === 1'b1;
+  end
+
+  // rest of the core. it drives on the falling edge, because Verilator lets a gated clock see
+  // inputs changed at its own edge
+  int unsigned stub_state;
+
+  initial begin
+    forever begin
+      logic [127:0] answer;
+      @(negedge core_clk iff (op_pending === 1'b1 && core_reset_n === 1'b1));
+      repeat (pick(stub_state, 0, 3)) @(negedge core_clk);
+      op_inserted <= 1'b1;
+      @(negedge core_clk);
+      op_inserted <= 1'b0;
+      answer = read_pattern(executions - 1, op_table, op_index);
+      repeat (pick(stub_state, 2, 20)) @(negedge core_clk);
+      if (!op_write && op_table == TABLE_BUCKET) begin
+        for (int slice = 0; slice < 8; slice++) begin
+          op_slice_valid <= 1'b1;
+          op_slice_index <= 3'(slice);
+          op_slice_data <= answer[16*slice +: 16];
+          @(negedge core_clk);
+        end
+        op_slice_valid <= 1'b0;
+        op_slice_index <= 'x;
+        op_slice_data <= 'x;
+      end else if (!op_write) begin
+        trie_read_valid <= 1'b1;
+        trie_read_data <= answer[31:0];
+        @(negedge core_clk);
+        trie_read_valid <= 1'b0;
+        trie_read_data <= 'x;
+      end
+      repeat (pick(stub_state, 0, 6)) @(negedge core_clk);
+      op_done <= 1'b1;
+      @(negedge core_clk);
+      op_done <= 1'b0;
+    end
+  end
+
+  // apb requester
+  int longest_cycles = 0;
+
+  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
+                          output logic [31:0] read_value, output logic hung);
+    int cycles;
+    @(posedge apb_pclk);
+    #1000;
+    apb_psel = 1'b1;
+    apb_penable = 1'b0;
+    apb_pwrite = write;
+    apb_paddr = address;
+    apb_pwdata = data;
+    apb_pstrb = write ? 4'hf : 4'h0;
+    @(posedge apb_pclk);
+    #1000;
+    apb_penable = 1'b1;
+    cycles = 0;
+    do begin
+      @(posedge apb_pclk);
+      cycles++;
+    end while (apb_pready !== 1'b1 && cycles < TIMEOUT_CYCLES);
+    hung = apb_pready !== 1'b1;
+    read_value = apb_prdata;
+    if (!hung && apb_pslverr !== 1'b0) begin
+      fail($sformatf("%s %h ended with pslverr %b", write ? "write" : "read", address, apb_pslverr));
+    end
+    if (cycles > longest_cycles && !hung) begin
+      longest_cycles = cycles;
+    end
+    #1000;
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+  endtask
+
+  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
+    logic [31:0] unused;
+    logic hung;
+    transfer(1'b1, address, data, unused, hung);
+    if (hung) fail($sformatf("write %h not ended in %0d cycles", address, TIMEOUT_CYCLES));
+  endtask
+
+  task automatic check_rdata(input logic [127:0] expected, input int command);
+    logic [31:0] value;
+    logic hung;
+    for (int word = 0; word < 4; word++) begin
+      transfer(1'b0, 12'(ADDR_RDATA0 + 4 * word), '0, value, hung);
+      if (hung || value !== expected[32*word +: 32]) begin
+        fail($sformatf("command %0d: RDATA%0d %h, expected %h", command, word, value, expected[32*word +: 32]));
+      end
+    end
+  endtask
+
+  task automatic apb_reset(input int cycles);
+    @(posedge apb_pclk);
+    #1000;
+    apb_presetn = 1'b0;
+    repeat (cycles) @(posedge apb_pclk);
+    #1000;
+    apb_presetn = 1'b1;
+    repeat (3) @(posedge apb_pclk);
+  endtask
+
+  // command sequence
+  initial begin
+    int unsigned bus_state;
+    int completed;
+    int hung_count;
+    int counter_reads;
+    int perr_read;
+    int malformed_read;
+    logic [127:0] rdata_model;
+    logic rdata_known;
+
+    #1;
+    completed = 0;
+    hung_count = 0;
+    counter_reads = 0;
+    perr_read = 0;
+    malformed_read = 0;
+    rdata_known = 1'b0;
+    bus_state = 32'(seed) * 32'h9e37_79b9 | 32'd1;
+    stub_state = bus_state ^ 32'h3c1d_52a6;
+    events_state = bus_state ^ 32'h71b9_0e44;
+    $display("delay_wire %s delay_ps %0d seed %0d", delay_wire, delay_ps, seed);
+
+    // both resets
+    repeat (6) @(posedge apb_pclk);
+    core_rst_n = 1'b1;
+    apb_presetn = 1'b1;
+    repeat (4) @(posedge apb_pclk);
+    if (cmd_req_apb !== 1'b0 || cmd_ack_core !== 1'b0 || cmd_busy_core !== 1'b0 || apb_pready !== 1'b0) begin
+      fail("handshake not idle after reset");
+    end
+
+    for (int command = 0; command < commands; command++) begin
+      logic [2:0] table_code;
+      logic [13:0] index;
+      logic write;
+      logic [127:0] entry;
+      logic [31:0] unused;
+      logic hung;
+      execution_t record;
+
+      table_code = 3'(pick(bus_state, 0, 5));
+      write = table_code != TABLE_COUNTERS && pick(bus_state, 0, 1) == 1;
+      index = 14'(pick(bus_state, 0, 16383));
+      if (table_code == TABLE_BUCKET) begin
+        index[5:0] = 6'(pick(bus_state, 0, LANES - 1));
+      end else if (table_code != TABLE_COUNTERS) begin
+        index[13:12] = 2'b00;
+      end
+      for (int word = 0; word < 4; word++) begin
+        entry[32*word +: 32] = draw(bus_state);
+      end
+
+      // stage
+      if (write) begin
+        for (int word = 0; word < 4; word++) begin
+          register_write(12'(4 * word), entry[32*word +: 32]);
+        end
+      end
+      register_write(ADDR_TARGET, {13'd0, table_code, 2'd0, index});
+      if (executed.size() != 0) begin
+        fail($sformatf("command %0d: %0d executions at the core with no command", command, executed.size()));
+        executed.delete();
+      end
+
+      // command at a random phase
+      #(pick(bus_state, 0, 40000));
+      transfer(1'b1, ADDR_COMMAND, {31'd0, write}, unused, hung);
+
+      if (hung) begin
+        hung_count++;
+        if (hung_count <= 10) begin
+          $display("command %0d hung: table %0d index %h write %b, cmd_ack %b cmd_busy %b cmd_tag %b cmd_ack_tag %b at %0t",
+                   command, table_code, index, write, cmd_ack_core, cmd_busy_core, cmd_tag_apb, cmd_ack_tag_core,
+                   $time);
+        end
+        apb_reset(5);
+      end else begin
+        completed++;
+      end
+
+      // exactly one execution, of this command
+      if (executed.size() != 1) begin
+        fail($sformatf("command %0d: %0d executions at the core", command, executed.size()));
+        executed.delete();
+        continue;
+      end
+      record = executed.pop_front();
+      if (record.table_code !== table_code || record.index !== index || record.write !== write) begin
+        fail($sformatf("command %0d: core carried out table %0d index %h write %b, sent table %0d index %h write %b",
+                       command, record.table_code, record.index, record.write, table_code, index, write));
+      end
+      if (write && record.entry !== entry) begin
+        fail($sformatf("command %0d: core entry %h, sent %h", command, record.entry, entry));
+      end
+
+      // a cut counter read gives its counts back in the mended core and loses them in release 1.4
+      if (hung && table_code == TABLE_COUNTERS) begin
+`ifndef CLS_RELEASE_1_4_HANDSHAKE
+        perr_events += record.counts[15:0];
+        malformed_events += record.counts[31:16];
+`endif
+      end
+
+      // read data
+      if (!hung && !write) begin
+        rdata_model = table_code == TABLE_COUNTERS ? {96'd0, record.counts}
+                                                   : read_pattern(record.serial, table_code, index);
+        rdata_known = 1'b1;
+        if (table_code == TABLE_COUNTERS) begin
+          counter_reads++;
+          perr_read += record.counts[15:0];
+          malformed_read += record.counts[31:16];
+        end
+      end
+      if (rdata_known) begin
+        check_rdata(rdata_model, command);
+      end
+    end
+
+    // the chosen wire really was late
+    if (delay_wire != "none") begin
+      int edges;
+      int misplaced;
+      edges = u_req_skew.edges + u_tag_skew.edges + u_taken_skew.edges + u_ack_skew.edges
+            + u_ack_tag_skew.edges + u_busy_skew.edges;
+      misplaced = u_req_skew.misplaced + u_tag_skew.misplaced + u_taken_skew.misplaced + u_ack_skew.misplaced
+                + u_ack_tag_skew.misplaced + u_busy_skew.misplaced;
+      $display("%0d edges of %s arrived %0d ps late, %0d at another time", edges, delay_wire, delay_ps, misplaced);
+      if (edges == 0 || misplaced != 0) begin
+        fail($sformatf("delay on %s not applied as set", delay_wire));
+      end
+    end
+
+    // nothing carried out late
+    repeat (20) @(posedge apb_pclk);
+    if (executed.size() != 0 || executions != commands) begin
+      fail($sformatf("%0d executions for %0d commands", executions, commands));
+    end
+
+    $display("counter reads %0d, with %0d parity and %0d malformed events", counter_reads, perr_read, malformed_read);
+    $display("commands completed %0d of %0d", completed, commands);
+    $display("longest completed transfer %0d apb_pclk cycles", longest_cycles);
+    if (hung_count != 0) begin
+      $display("BENCH FAIL %0d of %0d commands hung", hung_count, commands);
+    end else if (errors != 0) begin
+      $display("BENCH FAIL %0d errors", errors);
+    end else begin
+      $display("BENCH PASS");
+    end
+    $finish;
+  end
+
+  initial begin
+    #10ms;
+    $display("BENCH FAIL watchdog");
+    $finish;
+  end
+
+endmodule
--- a/tests/unit/cls_op_engine/cls_op_engine_tb.sv
+++ b/tests/unit/cls_op_engine/cls_op_engine_tb.sv
@@ -35,6 +35,7 @@
   logic cmd_ack_tag;
   logic cmd_busy;
   logic [127:0] cmd_read_data;
+  logic [1:0] cmd_taken;
   logic op_pending;
   logic [2:0] op_table;
   logic [13:0] op_index;
@@ -88,7 +89,8 @@
     .cmd_ack_tag(cmd_ack_tag),
     .cmd_busy(cmd_busy),
     .cmd_read_data(cmd_read_data),
-    .core_reset_n(core_reset_n)
+    .core_reset_n(core_reset_n),
+    .cmd_taken(cmd_taken)
   );
 
   cls_op_engine u_ops (
@@ -105,6 +107,7 @@
     .cmd_ack_tag(cmd_ack_tag),
     .cmd_busy(cmd_busy),
     .cmd_read_data(cmd_read_data),
+    .cmd_taken(cmd_taken),
     .op_pending(op_pending),
     .op_table(op_table),
     .op_index(op_index),
@@ -329,6 +332,150 @@
     join
   endtask
 
+  task automatic pulse_events(input int perr_events, input int malformed_events);
+    for (int cycle = 0; cycle < perr_events || cycle < malformed_events; cycle++) begin
+      @(negedge core_clk);
+      result_perr_pulse <= cycle < perr_events;
+      malformed_pulse <= cycle < malformed_events;
+    end
+    @(negedge core_clk);
+    result_perr_pulse <= 1'b0;
+    malformed_pulse <= 1'b0;
+  endtask
+
+  // a command cut by an APB reset. late puts the reset after the acknowledge has crossed, one APB
+  // edge before RDATAn would load; otherwise it falls as the acknowledge rises
+  task automatic cut_command(input logic [2:0] table_code, input logic write, input logic late,
+                             input logic [13:0] index = '0);
+    logic [31:0] value;
+    logic error;
+    bit reset_done = 1'b0;
+    apb_write(12'h010, {13'd0, table_code, 2'd0, index});
+    fork
+      begin
+        apb_access(1'b1, 12'h014, {31'd0, write}, 4'hf, value, error);
+        fail("transfer cut by the apb reset completed");
+      end
+      begin
+        @(posedge cmd_ack);
+        if (late) begin
+          repeat (2) @(posedge apb_pclk);
+          #3;
+        end
+        if (apb_pready !== 1'b0) fail("apb_pready high before the cut");
+        apb_presetn = 1'b0;
+        repeat (4) @(posedge apb_pclk);
+        apb_presetn = 1'b1;
+        reset_done = 1'b1;
+      end
+    join_any
+    wait (reset_done);
+    disable fork;
+    result_perr_pulse <= 1'b0;
+    malformed_pulse <= 1'b0;
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+    repeat (3) @(posedge apb_pclk);
+    if (cmd_busy) fail("core still busy after a cut command");
+  endtask
+
+  // restore of the counts of a table 5 read whose transfer never ended, as the next command is taken
+  task automatic cut_counter_reads();
+    logic [31:0] value;
+    logic error;
+    bit reset_done;
+
+    // kept for the next read, with RDATAn as they were
+    read_counters(32'h0);
+    pulse_events(5, 3);
+    cut_command(TABLE_COUNTERS, 1'b0, 1'b1);
+    check_rdata(128'h0);
+    pulse_events(2, 1);
+    read_counters(32'h00040007);
+    read_counters(32'h0);
+
+    // cut as the acknowledge rises, then twice in a row
+    pulse_events(1, 2);
+    cut_command(TABLE_COUNTERS, 1'b0, 1'b0);
+    cut_command(TABLE_COUNTERS, 1'b0, 1'b1);
+    read_counters(32'h00020001);
+
+    // an event in the cycle in which the next command is taken and the counts are put back is counted
+    // once
+    pulse_events(4, 2);
+    cut_command(TABLE_COUNTERS, 1'b0, 1'b1);
+    apb_write(12'h010, {13'd0, TABLE_COUNTERS, 16'd0});
+    fork
+      apb_write(12'h014, 32'h0);
+      begin
+        @(negedge core_clk iff u_ops.take);
+        if (!u_ops.counts_restored) fail("counts not put back as the next command was taken");
+        result_perr_pulse <= 1'b1;
+        malformed_pulse <= 1'b1;
+        @(negedge core_clk);
+        result_perr_pulse <= 1'b0;
+        malformed_pulse <= 1'b0;
+      end
+    join
+    check_rdata({96'd0, 32'h00030005});
+
+    // a read cut while apb_pready is high has its counts in RDATAn and in the counters
+    pulse_events(6, 7);
+    apb_write(12'h010, {13'd0, TABLE_COUNTERS, 16'd0});
+    reset_done = 1'b0;
+    fork
+      begin
+        apb_access(1'b1, 12'h014, 32'h0, 4'hf, value, error);
+        fail("transfer cut by the apb reset completed");
+      end
+      begin
+        @(posedge apb_pready);
+        #1;
+        apb_presetn = 1'b0;
+        repeat (4) @(posedge apb_pclk);
+        apb_presetn = 1'b1;
+        reset_done = 1'b1;
+      end
+    join_any
+    wait (reset_done);
+    disable fork;
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+    repeat (3) @(posedge apb_pclk);
+    check_rdata(128'h00070006);
+    read_counters(32'h00070006);
+    read_counters(32'h0);
+
+    // a read whose transfer ended before an APB reset is not put back
+    pulse_events(2, 3);
+    read_counters(32'h00030002);
+    apb_presetn = 1'b0;
+    repeat (4) @(posedge apb_pclk);
+    apb_presetn = 1'b1;
+    repeat (3) @(posedge apb_pclk);
+    read_counters(32'h0);
+
+    // cut writes and trie and bucket reads leave the counters alone, with nonzero read data behind
+    stage(128'h0badf00d_0badf00d_0badf00d_fedcba98, TABLE_TRIE4, 14'h0);
+    apb_write(12'h014, 32'h1);
+    pulse_events(3, 2);
+    cut_command(TABLE_TRIE4, 1'b0, 1'b1);
+    cut_command(TABLE_TRIE4, 1'b1, 1'b1);
+    cut_command(TABLE_BUCKET, 1'b0, 1'b1, {8'd7, 6'd47});
+    read_counters(32'h00020003);
+  endtask
+
+  // a cut read at 65535 with events until it ends: the sum stops at 65535
+  task automatic cut_saturated_read();
+    @(negedge core_clk);
+    result_perr_pulse <= 1'b1;
+    malformed_pulse <= 1'b1;
+    repeat (65540) @(negedge core_clk);
+    cut_command(TABLE_COUNTERS, 1'b0, 1'b1);
+    read_counters(32'hffffffff);
+    read_counters(32'h0);
+  endtask
+
   initial begin
     logic [127:0] bucket_entry;
     logic [31:0] value;
@@ -471,10 +618,10 @@
     apb_write(12'h014, 32'h1);
     if (stored(store_key(TABLE_TRIE3, 14'h004)) !== 128'h44444444) fail("command after the core reset not carried out");
 
-    // a command while the core is in reset is refused
+    // a command while the core is in reset is refused. ERROR is still set by the command lost above
     core_rst_n = 1'b0;
     repeat (3) @(posedge apb_pclk);
-    apb_read(12'h018, 32'h1);
+    apb_read(12'h018, 32'h5);
     apb_write(12'h014, 32'h1, 1'b1);
     core_rst_n = 1'b1;
 
@@ -505,6 +652,9 @@
       read_counters({16'(counted_next), 16'(counted_next)});
     end
 
+    cut_counter_reads();
+    cut_saturated_read();
+
     repeat (10) @(posedge apb_pclk);
     if (errors == 0) begin
       $display("BENCH PASS");
@@ -515,7 +665,7 @@
   end
 
   initial begin
-    #400us;
+    #600us;
     $display("BENCH FAIL watchdog");
     $finish;
   end
