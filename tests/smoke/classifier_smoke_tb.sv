`timescale 1ns / 1ps

module classifier_smoke_tb;
  import cls_pkg::*;

  localparam int LATENCY = 17;
  localparam int KEYS = 8;

  logic core_clk = 1'b0;
  logic bus_clk = 1'b0;
  logic apb_pclk = 1'b0;

  always #0.345 core_clk = !core_clk;
  always #0.3705 bus_clk = !bus_clk;
  always #5 apb_pclk = !apb_pclk;

  logic core_rst_n = 1'b0;
  logic apb_presetn = 1'b0;
  logic key_valid = 1'b0;
  logic key_ready;
  logic [KEY_W-1:0] key_data = '0;
  logic result_valid;
  logic result_ready = 1'b1;
  logic [RESULT_W-1:0] result_data;
  logic [543:0] pbus_in = '0;
  logic [543:0] pbus_out;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic apb_pready;
  logic [31:0] apb_prdata;
  logic apb_pslverr;
  logic [31:0] scan_out;

  classifier dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .key_valid(key_valid),
    .key_ready(key_ready),
    .key_data(key_data),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data),
    .bus_clk(bus_clk),
    .pbus_in(pbus_in),
    .pbus_out(pbus_out),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(3'b000),
    .apb_pready(apb_pready),
    .apb_prdata(apb_prdata),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .scan_in(32'd0),
    .scan_out(scan_out)
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL %s at %0t", text, $time);
  endtask

  int cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // control outputs known from shortly after reset on
  logic check_known = 1'b0;

  always @(negedge core_clk) begin
    if (check_known && $isunknown({key_ready, result_valid, apb_pready, apb_pslverr})) begin
      fail($sformatf("control output unknown: key_ready %b result_valid %b apb_pready %b apb_pslverr %b",
                     key_ready, result_valid, apb_pready, apb_pslverr));
    end
    if (check_known && scan_out !== '0) begin
      fail("scan_out not zero");
    end
  end

  // packet bus, two bus_clk edges
  logic [543:0] bus_sent [2];
  int bus_edges = 0;

  always @(posedge bus_clk) begin
    bus_sent[0] <= pbus_in;
    bus_sent[1] <= bus_sent[0];
    bus_edges <= bus_edges + 1;
  end

  always @(negedge bus_clk) begin
    if (bus_edges >= 2 && pbus_out !== bus_sent[1]) begin
      fail("pbus_out is not pbus_in of two edges before");
    end
    for (int word = 0; word < 17; word++) begin
      pbus_in[32*word +: 32] = $urandom;
    end
  end

  // inputs change on the falling edge, because Verilator lets a gated clock
  // see an input that the testbench changes at the same rising edge
  int accept_edges [$];
  logic [RESULT_W-1:0] expected_results [$];
  int results = 0;

  task automatic send_key(input logic [KEY_W-1:0] key, input logic [15:0] id = 16'd0, input logic hit = 1'b0);
    key_valid = 1'b1;
    key_data = key;
    while (!key_ready) begin
      @(negedge core_clk);
    end
    accept_edges.push_back(cycle + 1);
    expected_results.push_back({id, hit, 1'b0, key[15:0]});
    @(negedge core_clk);
    key_valid = 1'b0;
  endtask

  always @(negedge core_clk) begin
    if (check_known && result_valid && result_ready) begin
      if (expected_results.size() == 0) begin
        fail("result without a key");
      end else begin
        int latency;
        logic [RESULT_W-1:0] expected;
        latency = cycle - accept_edges.pop_front();
        expected = expected_results.pop_front();
        if (result_data !== expected) begin
          fail($sformatf("result %h, expected %h", result_data, expected));
        end
        if (latency != LATENCY) begin
          fail($sformatf("latency %0d, expected %0d", latency, LATENCY));
        end
        results++;
      end
    end
  end

  // apb requester
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_value, output logic error);
    @(posedge apb_pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = 4'hf;
    @(posedge apb_pclk);
    #1;
    apb_penable = 1'b1;
    @(posedge apb_pclk iff apb_pready);
    read_value = apb_prdata;
    error = apb_pslverr;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    apb_access(1'b1, address, data, unused, error);
    if (error !== 1'b0) fail($sformatf("write %h ended with pslverr", address));
  endtask

  task automatic apb_read(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    logic error;
    apb_access(1'b0, address, '0, value, error);
    if (error !== 1'b0) fail($sformatf("read %h ended with pslverr", address));
    if (value !== expected) fail($sformatf("read %h gave %h, expected %h", address, value, expected));
  endtask

  task automatic write_table(input logic [2:0] table_code, input logic [13:0] index, input logic [127:0] entry);
    for (int word = 0; word < 4; word++) begin
      apb_write(12'(4 * word), entry[32*word +: 32]);
    end
    apb_write(12'h010, {13'd0, table_code, 2'd0, index});
    apb_write(12'h014, 32'h1);
  endtask

  task automatic read_table(input logic [2:0] table_code, input logic [13:0] index, input logic [127:0] expected);
    apb_write(12'h010, {13'd0, table_code, 2'd0, index});
    apb_write(12'h014, 32'h0);
    for (int word = 0; word < 4; word++) begin
      apb_read(12'(12'h020 + 4 * word), expected[32*word +: 32]);
    end
  endtask

  function automatic logic [127:0] with_parity(input logic [ENTRY_PAYLOAD_W-1:0] payload);
    logic [ENTRY_PARITY_W-1:0] parity;
    for (int k = 0; k < 14; k++) begin
      parity[k] = ^payload[8*k +: 8];
    end
    parity[14] = payload[112];
    return {parity, payload};
  endfunction

  // leaf {first row 0x21, one row} at level 1 index 0xabc, and a rule in lane 45 of row 0x21
  // that takes every key, with ID 0x1234
  localparam logic [127:0] TRIE_ENTRY = 128'h00008442;
  localparam logic [7:0] RULE_ROW = 8'h21;
  localparam logic [5:0] RULE_LANE = 6'd45;
  localparam logic [15:0] RULE_ID = 16'h1234;
  logic [127:0] rule;

  initial begin
    repeat (3) @(posedge apb_pclk);
    check_known = 1'b1;
    repeat (3) @(posedge apb_pclk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    apb_presetn = 1'b1;

    // keys against the cleared tables
    fork
      begin
        repeat (400) @(negedge core_clk);
        if (!key_ready) fail("key_ready not high 400 cycles after reset");
      end
      begin
        @(negedge core_clk iff key_ready);
      end
    join_any
    disable fork;
    for (int key = 0; key < KEYS; key++) begin
      send_key({$urandom, $urandom, $urandom, 16'h5a00 + 16'(key)});
    end
    repeat (LATENCY + 10) @(negedge core_clk);
    if (results != KEYS) fail($sformatf("%0d results for %0d keys", results, KEYS));

    // one rule written and read back, then a key that finds it
    rule = '0;
    rule[ENTRY_VALID_BIT] = 1'b1;
    rule[ENTRY_PROTOCOL_ANY_BIT] = 1'b1;
    rule[ENTRY_DSCP_ANY_BIT] = 1'b1;
    rule[ENTRY_ID_LSB +: 16] = RULE_ID;
    rule = with_parity(rule[ENTRY_PAYLOAD_W-1:0]);
    write_table(TABLE_TRIE1, 14'h0abc, TRIE_ENTRY);
    write_table(TABLE_BUCKET, {RULE_ROW, RULE_LANE}, rule);
    read_table(TABLE_TRIE1, 14'h0abc, TRIE_ENTRY);
    read_table(TABLE_TRIE1, 14'h0abd, '0);
    read_table(TABLE_BUCKET, {RULE_ROW, RULE_LANE}, rule);
    read_table(TABLE_BUCKET, {RULE_ROW, RULE_LANE - 6'd1}, '0);
    read_table(TABLE_COUNTERS, 14'h0, '0);
    @(negedge core_clk);
    send_key({32'h0a000001, 32'habc12345, 16'd1024, 16'd80, 8'd6, 6'd0, 2'd0, 16'h77aa}, RULE_ID, 1'b1);
    send_key({32'h0a000001, 32'habd12345, 16'd1024, 16'd80, 8'd6, 6'd0, 2'd0, 16'h77ab});
    repeat (LATENCY + 10) @(negedge core_clk);
    if (results != KEYS + 2) fail($sformatf("%0d results for %0d keys", results, KEYS + 2));

    repeat (10) @(negedge core_clk);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20us;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
