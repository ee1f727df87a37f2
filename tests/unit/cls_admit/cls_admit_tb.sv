`timescale 1ns / 1ps

module cls_admit_tb;
  import cls_pkg::*;

  logic clk = 1'b0;
  logic rst_n;
  logic scan_en = 1'b0;

  always #5 clk = !clk;

  logic             key_valid;
  logic             key_ready;
  logic [KEY_W-1:0] key_data;
  logic             item_valid;
  logic [2:0]       item_kind;
  logic [KEY_W-1:0] item_key;
  logic [2:0]       item_table;
  logic [13:0]      item_index;
  logic [2:0]       item_slot;
  logic             item_last;
  logic             op_pending;
  logic [2:0]       op_table;
  logic [13:0]      op_index;
  logic             op_write;
  logic             op_inserted;
  logic             clear_active;
  logic             issue_take;
  logic             result_credit;

  cls_admit dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .key_valid(key_valid),
    .key_ready(key_ready),
    .key_data(key_data),
    .item_valid(item_valid),
    .item_kind(item_kind),
    .item_key(item_key),
    .item_table(item_table),
    .item_index(item_index),
    .item_slot(item_slot),
    .item_last(item_last),
    .op_pending(op_pending),
    .op_table(op_table),
    .op_index(op_index),
    .op_write(op_write),
    .op_inserted(op_inserted),
    .clear_active(clear_active),
    .issue_take(issue_take),
    .result_credit(result_credit)
  );

  int cycle = 0;
  int errors = 0;
  int checks = 0;

  task automatic check(bit condition, string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
      $error("cycle %0d: %s", cycle, message);
    end
  endtask

  // pipeline model
  // An item in the input register after edge n reaches the issuer at edge
  // n + 10, which takes it, returns the credit and holds it for its rows.
  typedef struct {
    int kind;
    int rows;
    int ready_at;
  } pipe_item_t;

  pipe_item_t pipe [$];
  int         result_times [$];
  int         issuer_left = 0;
  int         in_flight = 0;
  int         results_owed = 0;
  int         rows_per_key = 1;
  bit         offer_keys = 1'b0;
  bit         drain_results = 1'b1;
  int         issuer_busy = 0;
  int         issuer_idle = 0;
  int         input_gaps = 0;
  int         keys_in = 0;
  int         slots_in = 0;

  // expected items
  logic [KEY_W-1:0] sent_keys [$];
  int               clears_seen = 0;
  int               clear_expected = 0;
  int               release_cycle = 0;
  int               ready_cycle = -1;
  int               request_cycle = 0;
  int               start_cycle = -1;
  int               last_start = -100000;
  int               last_slots = 0;
  int               op_wait_max = 0;
  int               spacing_seen = 0;
  bit               expect_slots = 1'b0;
  int               slot_expected = 0;
  int               slots_total = 0;
  logic [2:0]       kind_expected;
  logic [2:0]       table_expected;
  logic [13:0]      index_expected;
  logic [KEY_W-1:0] key_counter = '0;

  function automatic int op_slots(logic [2:0] table_code, logic write);
    if (table_code == TABLE_BUCKET) begin
      return write ? 2 : 8;
    end
    return write ? 2 : 1;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    issue_take <= 1'b0;
    result_credit <= 1'b0;

    if (!rst_n) begin
      pipe.delete();
      result_times.delete();
      sent_keys.delete();
      issuer_left <= 0;
      in_flight <= 0;
      results_owed <= 0;
      clears_seen <= 0;
      clear_expected <= 0;
      expect_slots <= 1'b0;
      release_cycle <= cycle + 1;
      ready_cycle <= -1;
      last_start <= -100000;
    end else begin : model
      int flight;
      int owed;
      int wait_from;

      flight = in_flight;
      owed = results_owed;

      // key handshake at this edge
      if (key_valid && key_ready) begin
        sent_keys.push_back(key_data);
        key_counter <= key_counter + 1;
      end
      if (key_ready && ready_cycle < 0) begin
        ready_cycle <= cycle;
      end

      // item that entered at the edge before
      if (item_valid) begin
        flight++;
        pipe.push_back('{item_kind, (item_kind == ITEM_KEY) ? rows_per_key : 1, cycle + 9});
        if (item_kind == ITEM_KEY) begin
          owed++;
          keys_in <= keys_in + 1;
          check(sent_keys.size() != 0 && item_key == sent_keys[0], "key out of order or corrupted");
          if (sent_keys.size() != 0) begin
            void'(sent_keys.pop_front());
          end
          check(clears_seen == 256, "key entered before the clear ended");
          check(!expect_slots, "key entered inside an operation");
        end else if (item_kind == ITEM_CLEAR) begin
          check(item_index == 14'(clear_expected << 2) && clears_seen < 256, "clear word out of order");
          clears_seen <= clears_seen + 1;
          clear_expected <= clear_expected + 1;
        end else begin
          slots_in <= slots_in + 1;
          if (!expect_slots) begin
            check(op_inserted, "op_inserted missing with the first slot");
            check(op_pending, "operation slot without a request");
            check(clears_seen == 256, "operation entered before the clear ended");
            check(item_slot == 3'd0, "first slot is not slot 0");
            check(cycle - 1 - last_start >= 192 * last_slots, "operation spacing broken");
            spacing_seen <= cycle - 1 - last_start;
            last_start <= cycle - 1;
            start_cycle <= cycle - 1;
            last_slots <= op_slots(op_table, op_write);
            slots_total = op_slots(op_table, op_write);
            // wait counted from the request or the end of the spacing, whichever is later
            wait_from = (last_start + 192 * last_slots > request_cycle) ? last_start + 192 * last_slots : request_cycle;
            if (cycle - 1 - wait_from > op_wait_max) begin
              op_wait_max <= cycle - 1 - wait_from;
            end
            kind_expected = (op_table == TABLE_BUCKET) ? (op_write ? ITEM_BUCKET_WRITE : ITEM_BUCKET_READ)
                                                       : (op_write ? ITEM_TRIE_WRITE : ITEM_TRIE_READ);
            table_expected = op_table;
            index_expected = op_index;
            slot_expected = 0;
            expect_slots <= slots_total > 1;
            check(item_last == (slots_total == 1), "last flag on the first slot");
          end else begin
            check(!op_inserted, "op_inserted on a later slot");
            slot_expected = slot_expected + 1;
            check(item_last == (slot_expected == slots_total - 1), "last flag");
            if (item_last) begin
              expect_slots <= 1'b0;
            end
          end
          check(item_kind == kind_expected, "operation kind");
          check(int'(item_slot) == slot_expected, "slot number");
          check(item_table == table_expected && item_index == index_expected, "operation target");
        end
      end else begin
        check(!expect_slots, "gap inside an operation");
        if (offer_keys && clears_seen == 256) begin
          input_gaps <= input_gaps + 1;
        end
      end
      if (op_inserted) begin
        check(item_valid && item_kind != ITEM_KEY && item_kind != ITEM_CLEAR && item_slot == 3'd0, "op_inserted without a first slot");
      end

      check(flight <= ISSUE_CREDITS, "issue queue overflow");
      check(owed <= RESULT_CREDITS, "result queue overflow");

      // issuer, one row a cycle
      if (issuer_left > 0) begin
        issuer_left <= issuer_left - 1;
        issuer_busy <= issuer_busy + 1;
      end else if (pipe.size() != 0 && pipe[0].ready_at <= cycle) begin
        pipe_item_t taken;
        taken = pipe.pop_front();
        issuer_left <= taken.rows - 1;
        issue_take <= 1'b1;
        issuer_busy <= issuer_busy + 1;
        flight--;
        if (taken.kind == ITEM_KEY) begin
          result_times.push_back(cycle + 6 + taken.rows);
        end
      end else begin
        issuer_idle <= issuer_idle + 1;
      end

      // result queue
      if (drain_results && result_times.size() != 0 && result_times[0] <= cycle) begin
        void'(result_times.pop_front());
        result_credit <= 1'b1;
        owed--;
      end

      in_flight <= flight;
      results_owed <= owed;
    end
  end

  // operation requester, as the engine drops its request on op_inserted
  always @(posedge clk) begin
    if (!rst_n) begin
      op_pending <= 1'b0;
    end else if (op_inserted) begin
      op_pending <= 1'b0;
    end
  end

  task automatic request(logic [2:0] table_code, logic [13:0] index, logic write);
    op_table <= table_code;
    op_index <= index;
    op_write <= write;
    op_pending <= 1'b1;
    request_cycle <= cycle;
    @(posedge clk);
    while (op_pending) begin
      @(posedge clk);
    end
  endtask

  always @(posedge clk) begin
    key_valid <= offer_keys;
    key_data <= {key_counter[63:0] ^ 64'h5a5a_0f0f_3c3c_9696, key_counter[63:0]};
  end

  task automatic window(int length, output int gaps, output int idle, output int keys, output int slots);
    int gaps_start;
    int idle_start;
    int keys_start;
    int slots_start;
    gaps_start = input_gaps;
    idle_start = issuer_idle;
    keys_start = keys_in;
    slots_start = slots_in;
    repeat (length) @(posedge clk);
    gaps = input_gaps - gaps_start;
    idle = issuer_idle - idle_start;
    keys = keys_in - keys_start;
    slots = slots_in - slots_start;
  endtask

  task automatic settle(int length);
    repeat (length) @(posedge clk);
  endtask

  task automatic reset_block();
    rst_n <= 1'b0;
    settle(4);
    check(!key_ready, "key_ready high in reset");
    rst_n <= 1'b1;
  endtask

  int gaps;
  int idle;
  int keys;
  int slots;

  initial begin
    rst_n = 1'b0;
    op_pending = 1'b0;
    op_table = '0;
    op_index = '0;
    op_write = 1'b0;
    issue_take = 1'b0;
    result_credit = 1'b0;
    key_valid = 1'b0;
    key_data = '0;

    // clear after reset, with keys and an operation waiting
    offer_keys = 1'b1;
    reset_block();
    settle(40);
    check(clear_active, "clear ended early");
    request(TABLE_TRIE2, 14'h0123, 1'b1);
    check(clears_seen == 256, "operation overtook the clear");
    check(ready_cycle > 0 && ready_cycle - release_cycle <= 300, "key_ready late after reset");
    $display("clear: key_ready %0d cycles after release", ready_cycle - release_cycle);

    // one-row keys, one a cycle
    rows_per_key = 1;
    settle(300);
    window(400, gaps, idle, keys, slots);
    check(gaps == 0 && keys == 400, "one-row keys are not one a cycle");
    $display("one-row keys: %0d keys in 400 cycles, %0d input gaps", keys, gaps);

    // operations inside a saturated one-row stream
    settle(400);
    op_wait_max = 0;
    fork
      window(1200, gaps, idle, keys, slots);
      begin
        request(TABLE_TRIE1, 14'h0abc, 1'b1);
        request(TABLE_TRIE4, 14'h0fff, 1'b0);
        request(TABLE_BUCKET, 14'h3f2f, 1'b1);
      end
    join
    check(gaps == 0, "two-slot and one-slot operations cost more than their slots");
    check(keys + slots == 1200, "input register idle during operations");
    $display("one-row keys with trie and bucket writes: %0d keys, %0d slots, %0d gaps, spacing %0d, longest wait %0d",
             keys, slots, gaps, spacing_seen, op_wait_max);
    check(op_wait_max <= 4, "operation waited in a one-row stream");
    settle(400);
    fork
      window(200, gaps, idle, keys, slots);
      request(TABLE_BUCKET, 14'h1005, 1'b0);
    join
    check(slots == 8 && gaps <= 8, "bucket read lost too many cycles");
    $display("one-row keys with a bucket read: %0d gaps for 8 slots, wait %0d", gaps, op_wait_max);
    check(op_wait_max <= 16, "bucket read waited too long");

    // four-row keys keep the issuer busy, operations included
    rows_per_key = 4;
    settle(1600);
    window(800, gaps, idle, keys, slots);
    check(idle == 0 && keys >= 199 && keys <= 201, "four-row keys are not one per four cycles");
    $display("four-row keys: %0d keys in 800 cycles, issuer idle %0d", keys, idle);
    op_wait_max = 0;
    fork
      window(2400, gaps, idle, keys, slots);
      begin
        request(TABLE_TRIE3, 14'h0777, 1'b1);
        request(TABLE_BUCKET, 14'h0040, 1'b0);
        request(TABLE_BUCKET, 14'h0101, 1'b1);
      end
    join
    check(idle == 0, "issuer idle with operations in a four-row stream");
    check(4 * keys + slots >= 2396 && 4 * keys + slots <= 2404, "operations cost more than their slots");
    $display("four-row keys with operations: %0d keys, %0d slots, issuer idle %0d, longest wait %0d",
             keys, slots, idle, op_wait_max);

    // eight-row keys: a bucket read waits for room, but not forever
    rows_per_key = 8;
    settle(2000);
    op_wait_max = 0;
    request(TABLE_BUCKET, 14'h2002, 1'b0);
    check(op_wait_max <= 144, "bucket read waited too long behind eight-row keys");
    $display("eight-row keys: bucket read waited %0d cycles", op_wait_max);

    // results not taken: 32 keys, then nothing
    rows_per_key = 1;
    settle(2000);
    drain_results = 1'b0;
    settle(200);
    check(results_owed == RESULT_CREDITS && !key_ready, "result credits not exhausted at 32");
    window(100, gaps, idle, keys, slots);
    check(keys == 0, "keys accepted with no result room");
    drain_results = 1'b1;
    settle(100);
    window(200, gaps, idle, keys, slots);
    check(keys == 200, "stream did not resume after results drained");
    $display("result back-pressure: held at %0d results, resumed at %0d keys in 200 cycles", RESULT_CREDITS, keys);

    // reset in mid-traffic drops key_ready at once and clears again
    keys = keys_in;
    @(negedge clk);
    check(key_ready, "key_ready low before the reset test");
    rst_n = 1'b0;
    #1;
    check(!key_ready, "key_ready not dropped at once by reset");
    @(posedge clk);
    @(posedge clk);
    rst_n <= 1'b1;
    settle(400);
    check(clears_seen == 256 && keys_in > keys, "second clear did not complete");
    check(ready_cycle - release_cycle <= 300, "key_ready late after the second reset");

    offer_keys = 1'b0;
    settle(100);
    $display("cls_admit: %0d passed, %0d failed", checks - errors, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
