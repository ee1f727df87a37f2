`timescale 1ns / 1ps

module cls_op_engine_tb;
  import cls_pkg::*;

  localparam int LANES = 48;

  logic core_clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_presetn = 1'b0;

  always #0.345 core_clk = !core_clk;
  always #5 apb_pclk = !apb_pclk;

  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic apb_pready;
  logic [31:0] apb_prdata;
  logic apb_pslverr;

  logic core_reset_n;
  logic apb_reset_n;
  logic cmd_req;
  logic cmd_tag;
  logic cmd_write;
  logic [2:0] cmd_table;
  logic [13:0] cmd_index;
  logic [127:0] cmd_entry;
  logic cmd_ack;
  logic cmd_ack_tag;
  logic cmd_busy;
  logic [127:0] cmd_read_data;
  logic op_pending;
  logic [2:0] op_table;
  logic [13:0] op_index;
  logic op_write;
  logic op_inserted = 1'b0;
  logic clear_active = 1'b1;
  logic [127:0] op_entry;
  logic op_entry_load;
  logic trie_read_valid = 1'b0;
  logic [31:0] trie_read_data = '0;
  logic malformed_pulse = 1'b0;
  logic op_done = 1'b0;
  logic op_slice_valid = 1'b0;
  logic [2:0] op_slice_index = '0;
  logic [15:0] op_slice_data = '0;
  logic result_perr_pulse = 1'b0;

  cls_reset_sync u_core_reset (
    .clk(core_clk),
    .reset_in_n(core_rst_n),
    .reset_out_n(core_reset_n)
  );

  cls_reset_sync u_apb_reset (
    .clk(apb_pclk),
    .reset_in_n(apb_presetn),
    .reset_out_n(apb_reset_n)
  );

  cls_apb_slave #(
    .LANES(LANES)
  ) u_apb (
    .clk(apb_pclk),
    .rst_n(apb_reset_n),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pready(apb_pready),
    .apb_prdata(apb_prdata),
    .apb_pslverr(apb_pslverr),
    .cmd_req(cmd_req),
    .cmd_tag(cmd_tag),
    .cmd_write(cmd_write),
    .cmd_table(cmd_table),
    .cmd_index(cmd_index),
    .cmd_entry(cmd_entry),
    .cmd_ack(cmd_ack),
    .cmd_ack_tag(cmd_ack_tag),
    .cmd_busy(cmd_busy),
    .cmd_read_data(cmd_read_data),
    .core_reset_n(core_reset_n)
  );

  cls_op_engine u_ops (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(1'b0),
    .cmd_req(cmd_req),
    .cmd_tag(cmd_tag),
    .cmd_write(cmd_write),
    .cmd_table(cmd_table),
    .cmd_index(cmd_index),
    .cmd_entry(cmd_entry),
    .cmd_ack(cmd_ack),
    .cmd_ack_tag(cmd_ack_tag),
    .cmd_busy(cmd_busy),
    .cmd_read_data(cmd_read_data),
    .op_pending(op_pending),
    .op_table(op_table),
    .op_index(op_index),
    .op_write(op_write),
    .op_inserted(op_inserted),
    .clear_active(clear_active),
    .op_entry(op_entry),
    .op_entry_load(op_entry_load),
    .trie_read_valid(trie_read_valid),
    .trie_read_data(trie_read_data),
    .malformed_pulse(malformed_pulse),
    .op_done(op_done),
    .op_slice_valid(op_slice_valid),
    .op_slice_index(op_slice_index),
    .op_slice_data(op_slice_data),
    .result_perr_pulse(result_perr_pulse)
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL %s at %0t", text, $time);
  endtask

  // pipeline stand-in: a table store keyed by table and index, and a settable delay. it drives
  // on the falling edge, because Verilator lets a gated clock see inputs changed at its own edge
  logic [127:0] store [int];
  int op_delay = 20;
  int ops_inserted = 0;
  int ops_done = 0;
  time last_done_time = 0;
  int clear_cycles = 40;

  function automatic int store_key(input logic [2:0] table_code, input logic [13:0] index);
    return {table_code, index};
  endfunction

  function automatic logic [127:0] stored(input int key);
    if (store.exists(key)) begin
      return store[key];
    end
    return '0;
  endfunction

  always @(negedge core_clk) begin
    if (!core_reset_n) begin
      clear_active <= 1'b1;
    end
  end

  initial begin
    forever begin
      @(negedge core_clk iff core_reset_n);
      repeat (clear_cycles) @(negedge core_clk);
      clear_active <= 1'b0;
      @(negedge core_reset_n);
    end
  end

  initial begin
    forever begin
      logic [2:0] table_code;
      logic [13:0] index;
      logic write;
      logic [127:0] entry_seen;
      int key;
      @(negedge core_clk iff (op_pending && core_reset_n));
      repeat (3) @(negedge core_clk);
      if (!core_reset_n) continue;
      table_code = op_table;
      index = op_index;
      write = op_write;
      op_inserted <= 1'b1;
      @(negedge core_clk);
      op_inserted <= 1'b0;
      ops_inserted++;
      repeat (2) @(negedge core_clk);
      if (op_pending || op_entry_load) fail("op_pending or op_entry_load held after insertion");
      entry_seen = op_entry;
      repeat (op_delay) @(negedge core_clk);
      if (!core_reset_n) continue;
      key = store_key(table_code, index);
      if (write) begin
        store[key] = table_code == TABLE_BUCKET ? entry_seen : {96'd0, entry_seen[31:0]};
      end else if (table_code == TABLE_BUCKET) begin
        for (int slice = 0; slice < 8; slice++) begin
          op_slice_valid <= 1'b1;
          op_slice_index <= 3'(slice);
          op_slice_data <= stored(key)[16*slice +: 16];
          op_done <= slice == 7;
          @(negedge core_clk);
        end
        op_slice_valid <= 1'b0;
        op_slice_data <= 'x;
      end else begin
        trie_read_valid <= 1'b1;
        trie_read_data <= stored(key)[31:0];
        @(negedge core_clk);
        trie_read_valid <= 1'b0;
        trie_read_data <= 'x;
        repeat (5) @(negedge core_clk);
      end
      op_done <= 1'b1;
      @(negedge core_clk);
      op_done <= 1'b0;
      ops_done++;
      last_done_time = $time;
    end
  end

  // apb requester
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output logic [31:0] read_value, output logic error);
    @(posedge apb_pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = strobe;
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

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic expect_error = 1'b0,
                           input logic [3:0] strobe = 4'hf);
    logic [31:0] unused;
    logic error;
    apb_access(1'b1, address, data, strobe, unused, error);
    if (error !== expect_error) fail($sformatf("write %h: pslverr %b", address, error));
  endtask

  task automatic apb_read(input logic [11:0] address, input logic [31:0] expected, input logic expect_error = 1'b0);
    logic [31:0] value;
    logic error;
    apb_access(1'b0, address, '0, '0, value, error);
    if (error !== expect_error) fail($sformatf("read %h: pslverr %b", address, error));
    if (value !== expected) fail($sformatf("read %h: %h, expected %h", address, value, expected));
  endtask

  task automatic stage(input logic [127:0] entry, input logic [2:0] table_code, input logic [13:0] index);
    for (int word = 0; word < 4; word++) begin
      apb_write(12'(4 * word), entry[32*word +: 32]);
    end
    apb_write(12'h010, {13'd0, table_code, 2'd0, index});
  endtask

  task automatic check_rdata(input logic [127:0] expected);
    for (int word = 0; word < 4; word++) begin
      apb_read(12'(12'h020 + 4 * word), expected[32*word +: 32]);
    end
  endtask

  task automatic refuse(input logic [2:0] table_code, input logic [13:0] index, input logic write);
    int inserted_before;
    inserted_before = ops_inserted;
    apb_write(12'h010, {13'd0, table_code, 2'd0, index});
    apb_write(12'h014, {31'd0, write}, 1'b1);
    repeat (10) @(posedge core_clk);
    if (ops_inserted != inserted_before || cmd_busy) fail($sformatf("refused command %0d/%h reached the core", table_code, index));
  endtask

  initial begin
    logic [127:0] bucket_entry;
    logic [31:0] value;
    logic error;
    time end_time;

    // both resets, then the clear
    repeat (6) @(posedge apb_pclk);
    if (apb_pready !== 1'b0) fail("apb_pready high in reset");
    core_rst_n = 1'b1;
    apb_presetn = 1'b1;
    repeat (3) @(posedge apb_pclk);
    if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || cmd_req !== 1'b0 || cmd_ack !== 1'b0 || cmd_busy !== 1'b0) begin
      fail("control output unknown or high after reset");
    end

    // register access
    apb_read(12'h018, 32'h0);
    apb_write(12'h000, 32'h11223344);
    apb_write(12'h000, 32'haabbccdd, 1'b0, 4'b0101);
    apb_read(12'h000, 32'h11bb33dd);
    apb_write(12'h010, 32'hffffffff);
    apb_read(12'h010, 32'h00073fff);
    apb_write(12'h010, 32'h00000000, 1'b0, 4'b0100);
    apb_read(12'h010, 32'h00003fff);
    apb_read(12'h014, 32'h0);
    apb_read(12'h01c, 32'h0, 1'b1);
    apb_read(12'h030, 32'h0, 1'b1);
    apb_read(12'hffc, 32'h0, 1'b1);
    apb_write(12'h018, 32'h1, 1'b1);
    apb_write(12'h020, 32'h1, 1'b1);
    apb_write(12'h040, 32'h1, 1'b1);

    // trie write and read back
    stage(128'h0badf00d_0badf00d_0badf00d_deadbeef, TABLE_TRIE1, 14'h123);
    apb_write(12'h014, 32'h1);
    if (stored(store_key(TABLE_TRIE1, 14'h123)) !== 128'hdeadbeef) fail("trie write not carried out");
    apb_write(12'h014, 32'h0);
    check_rdata(128'hdeadbeef);

    // bucket write and read back
    bucket_entry = 128'h0123456789abcdef_fedcba9876543210;
    stage(bucket_entry, TABLE_BUCKET, {8'd7, 6'd47});
    apb_write(12'h014, 32'h1);
    check_rdata(128'hdeadbeef);
    apb_write(12'h014, 32'h0);
    check_rdata(bucket_entry);

    // counters
    repeat (3) begin
      @(negedge core_clk);
      result_perr_pulse <= 1'b1;
      @(negedge core_clk);
      result_perr_pulse <= 1'b0;
    end
    repeat (2) begin
      @(negedge core_clk);
      malformed_pulse <= 1'b1;
      @(negedge core_clk);
      malformed_pulse <= 1'b0;
    end
    apb_write(12'h010, {13'd0, TABLE_COUNTERS, 16'd0});
    apb_write(12'h014, 32'h0);
    check_rdata(128'h00020003);

    // refused commands
    refuse(3'd6, 14'd0, 1'b0);
    refuse(3'd7, 14'd0, 1'b1);
    refuse(TABLE_COUNTERS, 14'd0, 1'b1);
    refuse(TABLE_TRIE2, 14'h1000, 1'b0);
    refuse(TABLE_TRIE4, 14'h2000, 1'b1);
    refuse(TABLE_BUCKET, {8'd3, 6'd48}, 1'b1);
    refuse(TABLE_BUCKET, {8'd3, 6'd63}, 1'b0);
    check_rdata(128'h00020003);

    // apb reset while a command waits in the core
    op_delay = 600;
    stage(128'h11111111, TABLE_TRIE2, 14'h001);
    fork
      begin
        apb_access(1'b1, 12'h014, 32'h1, 4'hf, value, error);
        fail("transfer cut by the apb reset completed");
      end
      begin
        repeat (8) @(posedge apb_pclk);
        apb_presetn = 1'b0;
        repeat (4) @(posedge apb_pclk);
        apb_presetn = 1'b1;
      end
    join_any
    disable fork;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    op_delay = 20;
    apb_read(12'h018, 32'h2);
    apb_write(12'h000, 32'h22222222);
    apb_write(12'h010, {13'd0, TABLE_TRIE2, 16'h0002});
    apb_write(12'h014, 32'h1);
    end_time = $time;
    if (stored(store_key(TABLE_TRIE2, 14'h001)) !== 128'h11111111) fail("command cut by the apb reset not carried out");
    if (stored(store_key(TABLE_TRIE2, 14'h002)) !== 128'h22222222) fail("command after the apb reset not carried out");
    if (ops_done != ops_inserted || end_time < last_done_time) fail("command after the apb reset ended early");

    // core reset while a command waits
    op_delay = 600;
    stage(128'h33333333, TABLE_TRIE3, 14'h003);
    fork
      begin
        apb_write(12'h014, 32'h1, 1'b1);
      end
      begin
        repeat (10) @(posedge apb_pclk);
        core_rst_n = 1'b0;
        repeat (4) @(posedge apb_pclk);
        core_rst_n = 1'b1;
      end
    join
    op_delay = 20;

    // a command in the clear waits for it
    apb_write(12'h010, {13'd0, TABLE_COUNTERS, 16'd0});
    apb_write(12'h014, 32'h0);
    check_rdata(128'h0);
    stage(128'h44444444, TABLE_TRIE3, 14'h004);
    apb_write(12'h014, 32'h1);
    if (stored(store_key(TABLE_TRIE3, 14'h004)) !== 128'h44444444) fail("command after the core reset not carried out");

    // a command while the core is in reset is refused
    core_rst_n = 1'b0;
    repeat (3) @(posedge apb_pclk);
    apb_read(12'h018, 32'h1);
    apb_write(12'h014, 32'h1, 1'b1);
    core_rst_n = 1'b1;

    // both counters stop at 65535
    repeat (50) @(posedge apb_pclk);
    @(negedge core_clk);
    result_perr_pulse <= 1'b1;
    malformed_pulse <= 1'b1;
    repeat (65540) @(negedge core_clk);
    result_perr_pulse <= 1'b0;
    repeat (65530) @(negedge core_clk);
    malformed_pulse <= 1'b0;
    apb_write(12'h010, {13'd0, TABLE_COUNTERS, 16'd0});
    apb_write(12'h014, 32'h0);
    check_rdata(128'hffffffff);

    repeat (10) @(posedge apb_pclk);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #400us;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
