module cls_bucket_channel_tb #(
  parameter int LANES = 48
);
  import cls_pkg::*;
  import lane_model_pkg::*;

  localparam int CHANNELS = LANES / 4;
  localparam int BUCKETS = 24;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #1 clk = !clk;

  // row bus as the issuer drives it at edge 10, fields one edge later
  logic                row_valid = 1'b0;
  logic [2:0]          row_kind = '0;
  logic                row_read = 1'b0;
  logic [7:0]          row_addr = '0;
  logic                row_first = 1'b0;
  logic                row_last = 1'b0;
  logic                row_key_perr = 1'b0;
  logic [15:0]         row_tag = '0;
  logic [5:0]          row_op_lane = '0;
  logic [2:0]          row_op_slot = '0;
  logic                row_op_last = 1'b0;
  logic                row_op_write = 1'b0;
  logic [FIELDS_W-1:0] row_fields = '0;
  logic [FIELDS_W-1:0] issued_fields = '0;
  logic [ENTRY_W-1:0]  op_entry = '0;
  logic                op_entry_load = 1'b0;
  logic                result_ready = 1'b1;

  logic [CHANNELS-1:0]    chan_hit;
  logic [2*CHANNELS-1:0]  chan_lane;
  logic [16*CHANNELS-1:0] chan_id;
  logic [CHANNELS-1:0]    chan_perr;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_chan
    cls_bucket_channel #(.LANES(LANES), .CHANNEL(c)) u_channel (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .row_valid(row_valid),
      .row_kind(row_kind),
      .row_read(row_read),
      .row_addr(row_addr),
      .row_op_lane(row_op_lane),
      .row_op_slot(row_op_slot),
      .row_op_write(row_op_write),
      .row_fields(row_fields),
      .op_entry(op_entry),
      .op_entry_load(op_entry_load),
      .chan_hit(chan_hit[c]),
      .chan_lane(chan_lane[2*c +: 2]),
      .chan_id(chan_id[16*c +: 16]),
      .chan_perr(chan_perr[c])
    );
  end

  logic        row_hit;
  logic [5:0]  row_lane;
  logic [15:0] row_id;
  logic        row_perr;
  logic        sel_valid;
  logic [2:0]  sel_kind;
  logic        sel_first;
  logic        sel_last;
  logic        sel_key_perr;
  logic [15:0] sel_tag;
  logic [2:0]  sel_op_slot;
  logic        sel_op_last;

  cls_row_encoder #(.LANES(LANES)) u_encoder (
    .clk(clk),
    .rst_n(rst_n),
    .row_valid(row_valid),
    .row_kind(row_kind),
    .row_first(row_first),
    .row_last(row_last),
    .row_key_perr(row_key_perr),
    .row_tag(row_tag),
    .row_op_lane(row_op_lane),
    .row_op_slot(row_op_slot),
    .row_op_last(row_op_last),
    .chan_hit(chan_hit),
    .chan_lane(chan_lane),
    .chan_id(chan_id),
    .chan_perr(chan_perr),
    .row_hit(row_hit),
    .row_lane(row_lane),
    .row_id(row_id),
    .row_perr(row_perr),
    .sel_valid(sel_valid),
    .sel_kind(sel_kind),
    .sel_first(sel_first),
    .sel_last(sel_last),
    .sel_key_perr(sel_key_perr),
    .sel_tag(sel_tag),
    .sel_op_slot(sel_op_slot),
    .sel_op_last(sel_op_last)
  );

  logic                done_valid;
  logic [RESULT_W-1:0] done_result;
  logic                result_perr_pulse;
  logic                op_done;
  logic                op_slice_valid;
  logic [2:0]          op_slice_index;
  logic [15:0]         op_slice_data;

  cls_row_combiner u_combiner (
    .clk(clk),
    .rst_n(rst_n),
    .row_hit(row_hit),
    .row_id(row_id),
    .row_perr(row_perr),
    .sel_valid(sel_valid),
    .sel_kind(sel_kind),
    .sel_first(sel_first),
    .sel_last(sel_last),
    .sel_key_perr(sel_key_perr),
    .sel_tag(sel_tag),
    .sel_op_slot(sel_op_slot),
    .sel_op_last(sel_op_last),
    .done_valid(done_valid),
    .done_result(done_result),
    .result_perr_pulse(result_perr_pulse),
    .op_done(op_done),
    .op_slice_valid(op_slice_valid),
    .op_slice_index(op_slice_index),
    .op_slice_data(op_slice_data)
  );

  logic                result_valid;
  logic [RESULT_W-1:0] result_data;
  logic                result_credit;

  cls_result_fifo u_result (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .done_valid(done_valid),
    .done_result(done_result),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data),
    .result_credit(result_credit)
  );

  // reference model
  typedef struct {
    logic [2:0]          kind;
    logic                read;
    logic [7:0]          addr;
    logic                first;
    logic                last;
    logic                key_perr;
    logic [15:0]         tag;
    logic [5:0]          op_lane;
    logic [2:0]          op_slot;
    logic                op_last;
    logic                op_write;
    logic [FIELDS_W-1:0] fields;
    logic                stage;
    logic [ENTRY_W-1:0]  entry;
  } row_t;

  typedef struct {
    logic [2:0]  kind;
    logic [15:0] tag;
    logic        hit;
    logic [5:0]  lane;
    logic [15:0] id;
    logic        perr;
  } row_expect_t;

  logic [ENTRY_W-1:0] table_model [256][LANES];
  key_fields_t        bucket_keys [BUCKETS][$];
  int                 bucket_first [BUCKETS];
  int                 bucket_rows [BUCKETS];

  row_t                pending [$];
  row_expect_t         row_expect [$];
  logic [RESULT_W-1:0] result_expect [$];
  logic [18:0]         slice_expect [$];
  longint              result_due [$];

  int     passed = 0;
  int     failed = 0;
  int     outstanding = 0;
  int     ops_expected = 0;
  int     ops_seen = 0;
  int     perr_expected = 0;
  int     perr_seen = 0;
  int     credits_seen = 0;
  int     results_taken = 0;
  int     hits_seen = 0;
  int     credit_limit_hits = 0;
  int     exact_latency = 0;
  int     masked_rows = 0;
  int     masked_ahead = 0;
  longint key_start = 0;
  int     key_rows = 0;
  int     ready_mode = 0;
  longint cycle = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed < 20) begin
        $display("FAIL cycle %0d: %s", cycle, what);
      end
    end
  endtask

  function automatic logic [FIELDS_W-1:0] pack_fields(input key_fields_t key, input logic [15:0] tag);
    logic [FIELDS_W-1:0] fields;
    fields = '0;
    fields[FIELDS_SRC_ADDR_LSB +: 32] = key.src_addr;
    fields[FIELDS_SRC_PORT_LSB +: 16] = key.src_port;
    fields[FIELDS_DST_PORT_LSB +: 16] = key.dst_port;
    fields[FIELDS_PROTOCOL_LSB +: 8] = key.protocol;
    fields[FIELDS_DSCP_LSB +: 6] = key.dscp;
    fields[FIELDS_TAG_LSB +: 16] = tag;
    return fields;
  endfunction

  function automatic row_t blank_row(input logic [2:0] kind);
    row_t row;
    row.kind = kind;
    row.read = 1'b0;
    row.addr = '0;
    row.first = 1'b1;
    row.last = 1'b1;
    row.key_perr = 1'b0;
    row.tag = 16'($urandom);
    row.op_lane = '0;
    row.op_slot = '0;
    row.op_last = 1'b1;
    row.op_write = 1'b0;
    row.fields = FIELDS_W'({$urandom, $urandom, $urandom});
    row.stage = 1'b0;
    row.entry = '0;
    return row;
  endfunction

  function automatic row_expect_t quiet_expect(input row_t row);
    row_expect_t expect_row;
    expect_row.kind = row.kind;
    expect_row.tag = row.tag;
    expect_row.hit = 1'b0;
    expect_row.lane = '0;
    expect_row.id = '0;
    expect_row.perr = 1'b0;
    return expect_row;
  endfunction

  // items
  task automatic push_clear(input int word);
    row_t row;
    row = blank_row(ITEM_CLEAR);
    row.addr = 8'(word);
    pending.push_back(row);
    row_expect.push_back(quiet_expect(row));
    for (int lane = 0; lane < LANES; lane++) begin
      table_model[word][lane] = '0;
    end
  endtask

  task automatic push_trie_op(input logic write);
    row_t row;
    int slots;
    slots = write ? 2 : 1;
    for (int slot = 0; slot < slots; slot++) begin
      row = blank_row(write ? ITEM_TRIE_WRITE : ITEM_TRIE_READ);
      row.op_slot = 3'(slot);
      row.op_last = slot == slots - 1;
      pending.push_back(row);
      row_expect.push_back(quiet_expect(row));
    end
    ops_expected++;
  endtask

  task automatic push_bucket_write(input int row_index, input int lane, input logic [ENTRY_W-1:0] entry);
    row_t row;
    for (int slot = 0; slot < 2; slot++) begin
      row = blank_row(ITEM_BUCKET_WRITE);
      row.read = 1'b1;
      row.addr = 8'(row_index);
      row.op_lane = 6'(lane);
      row.op_slot = 3'(slot);
      row.op_last = slot == 1;
      row.op_write = slot == 1;
      row.stage = slot == 0;
      row.entry = entry;
      pending.push_back(row);
      row_expect.push_back(quiet_expect(row));
    end
    table_model[row_index][lane] = entry;
    ops_expected++;
  endtask

  task automatic push_bucket_read(input int row_index, input int lane);
    row_t row;
    row_expect_t expect_row;
    for (int slot = 0; slot < 8; slot++) begin
      row = blank_row(ITEM_BUCKET_READ);
      row.read = 1'b1;
      row.addr = 8'(row_index);
      row.op_lane = 6'(lane);
      row.op_slot = 3'(slot);
      row.op_last = slot == 7;
      pending.push_back(row);
      expect_row = quiet_expect(row);
      expect_row.id = table_model[row_index][lane][16*slot +: 16];
      expect_row.lane = 6'(lane);
      row_expect.push_back(expect_row);
      slice_expect.push_back({3'(slot), expect_row.id});
    end
    ops_expected++;
  endtask

  task automatic push_key(input key_fields_t key, input int first_row, input int rows, input logic key_perr);
    row_t        row;
    row_expect_t expect_row;
    logic        hit;
    logic [15:0] id;
    logic        perr;
    hit = 1'b0;
    id = '0;
    perr = key_perr;
    for (int r = 0; r < ((rows == 0) ? 1 : rows); r++) begin
      row = blank_row(ITEM_KEY);
      row.read = rows != 0;
      row.addr = 8'(first_row + r);
      row.first = r == 0;
      row.last = r == ((rows == 0) ? 0 : rows - 1);
      row.key_perr = key_perr;
      row.fields = pack_fields(key, row.tag);
      if (r > 0) begin
        row.tag = pending[$].tag;
        row.fields = pending[$].fields;
      end
      expect_row = quiet_expect(row);
      if (row.read) begin
        int masked_lane;
        masked_lane = LANES;
        for (int lane = LANES - 1; lane >= 0; lane--) begin
          if (entry_hits(table_model[row.addr][lane], key)) begin
            expect_row.hit = 1'b1;
            expect_row.lane = 6'(lane);
            expect_row.id = table_model[row.addr][lane][15:0];
          end
          if (parity_error(table_model[row.addr][lane])) begin
            expect_row.perr = 1'b1;
            if (entry_hits(with_parity(table_model[row.addr][lane]), key)) begin
              masked_lane = lane;
            end
          end
        end
        // an entry that matches but fails its parity check, below the winner or alone
        if (masked_lane < LANES) begin
          masked_rows++;
          if (expect_row.hit && masked_lane < int'(expect_row.lane)) begin
            masked_ahead++;
          end
        end
      end
      if (expect_row.hit && !hit) begin
        hit = 1'b1;
        id = expect_row.id;
      end
      perr = perr || expect_row.perr;
      pending.push_back(row);
      row_expect.push_back(expect_row);
    end
    result_expect.push_back({id, hit, perr, row.tag});
    if (perr) begin
      perr_expected++;
    end
  endtask

  // issue and monitor
  logic                last_valid = 1'b0;
  logic                last_ready = 1'b0;
  logic [RESULT_W-1:0] last_data = '0;
  logic                taken = 1'b0;

  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      // no unknown control after reset
      check(!$isunknown({chan_hit, chan_perr, sel_valid, row_hit, row_perr, done_valid, op_done, op_slice_valid,
                         result_perr_pulse, result_valid, result_credit}), "control output unknown");

      // encoder, one check per row
      if (sel_valid) begin
        row_expect_t expect_row;
        expect_row = row_expect.pop_front();
        check(sel_kind == expect_row.kind && sel_tag == expect_row.tag, $sformatf("row order: kind %0d tag %h, expected kind %0d tag %h", sel_kind, sel_tag, expect_row.kind, expect_row.tag));
        check(row_hit == expect_row.hit && row_id == expect_row.id && row_perr == expect_row.perr, $sformatf("row of kind %0d: hit %b id %h perr %b, expected %b %h %b", sel_kind, row_hit, row_id, row_perr, expect_row.hit, expect_row.id, expect_row.perr));
        if (expect_row.hit || sel_kind == ITEM_BUCKET_READ) begin
          check(row_lane == expect_row.lane, $sformatf("winning lane %0d, expected %0d", row_lane, expect_row.lane));
        end
      end

      // combiner
      if (op_slice_valid) begin
        logic [18:0] slice;
        slice = slice_expect.pop_front();
        check({op_slice_index, op_slice_data} == slice, $sformatf("slice %0d %h, expected %0d %h", op_slice_index, op_slice_data, slice[18:16], slice[15:0]));
      end
      if (op_done) begin
        ops_seen++;
      end
      if (result_perr_pulse) begin
        perr_seen++;
        check(done_valid && done_result[RESULT_PERR_BIT], "parity pulse without a parity result");
      end

      // result port
      if (last_valid && !last_ready) begin
        check(result_valid && result_data == last_data, "result changed while stalled");
      end
      check(result_credit == taken, "result credit does not follow the transfer");
      if (result_credit) begin
        credits_seen++;
      end
      taken = result_valid && result_ready;
      if (taken) begin
        logic [RESULT_W-1:0] expected;
        longint              due;
        expected = result_expect.pop_front();
        due = result_due.pop_front();
        check(result_data == expected, $sformatf("result %h, expected %h", result_data, expected));
        if (expected[RESULT_HIT_BIT]) begin
          hits_seen++;
        end
        if (due > 0) begin
          check(cycle == due, $sformatf("latency: result at cycle %0d, due at %0d", cycle, due));
          exact_latency++;
        end else begin
          check(cycle >= -due, "result ahead of its rows");
        end
        outstanding--;
        results_taken++;
      end
      last_valid = result_valid;
      last_ready = result_ready;
      last_data = result_data;

      // issue one row
      op_entry_load <= 1'b0;
      if (pending.size() != 0 && !(pending[0].kind == ITEM_KEY && pending[0].first && outstanding >= RESULT_CREDITS)) begin
        row_t row;
        row = pending.pop_front();
        row_valid <= 1'b1;
        row_kind <= row.kind;
        row_read <= row.read;
        row_addr <= row.addr;
        row_first <= row.first;
        row_last <= row.last;
        row_key_perr <= row.key_perr;
        row_tag <= row.tag;
        row_op_lane <= row.op_lane;
        row_op_slot <= row.op_slot;
        row_op_last <= row.op_last;
        row_op_write <= row.op_write;
        issued_fields <= row.fields;
        if (row.stage) begin
          op_entry <= row.entry;
          op_entry_load <= 1'b1;
        end
        if (row.kind == ITEM_KEY && row.first) begin
          outstanding++;
          if (outstanding == RESULT_CREDITS) begin
            credit_limit_hits++;
          end
        end
        // This edge is edge 10 of the key's first row. With R rows result_valid
        // rises after edge 16 + R and the transfer is seen at the edge after.
        if (row.kind == ITEM_KEY) begin
          longint due;
          if (row.first) begin
            key_start = cycle - 10;
            key_rows = 0;
          end
          key_rows++;
          if (row.last) begin
            due = key_start + 16 + key_rows + 1;
            result_due.push_back((ready_mode == 0) ? due : -due);
          end
        end
      end else begin
        row_valid <= 1'b0;
        row_kind <= 3'($urandom);
        row_read <= 1'($urandom);
        row_op_write <= 1'($urandom);
      end
      row_fields <= issued_fields;

      case (ready_mode)
        0: result_ready <= 1'b1;
        1: result_ready <= $urandom_range(0, 1) == 1;
        default: result_ready <= (cycle % 512) >= 400;
      endcase
    end
  end

  task automatic drain();
    int limit;
    limit = 0;
    while ((pending.size() != 0 || outstanding != 0 || row_expect.size() != 0 || ops_seen != ops_expected) && limit < 20000) begin
      @(posedge clk);
      limit++;
    end
    check(limit < 20000, "pipeline did not drain");
    repeat (10) @(posedge clk);
  endtask

  // stimulus
  // a parity bit flipped, so the entry still matches its key but must never hit
  function automatic logic [ENTRY_W-1:0] with_parity_error(input logic [ENTRY_W-1:0] entry);
    int flip;
    flip = ENTRY_PARITY_LSB + $urandom_range(0, ENTRY_PARITY_W - 1);
    entry[flip] = !entry[flip];
    return entry;
  endfunction

  function automatic logic [ENTRY_W-1:0] random_entry(input int bucket);
    key_fields_t        key;
    logic [ENTRY_W-1:0] entry;
    int                 choice;
    int                 flip;
    choice = $urandom_range(0, 9);
    flip = $urandom_range(0, 127);
    if (choice == 6 && $urandom_range(0, 3) != 0) begin
      choice = 0;
    end
    if (choice == 8 && $urandom_range(0, 1) != 0) begin
      choice = 9;
    end
    if (choice < 5 || choice == 8 || bucket_keys[bucket].size() == 0) begin
      key = random_key();
      if (bucket_keys[bucket].size() != 0 && $urandom_range(0, 1) == 1) begin
        key = bucket_keys[bucket][$urandom_range(0, bucket_keys[bucket].size() - 1)];
      end
      bucket_keys[bucket].push_back(key);
      entry = entry_for_key(key, 16'($urandom));
      if (choice == 8) begin
        entry = with_parity_error(entry);
      end
      return entry;
    end
    entry = with_parity({$urandom, $urandom, $urandom, $urandom});
    if (choice == 5) begin
      entry = '0;
    end
    if (choice == 6) begin
      entry[flip] = !entry[flip];
    end
    if (choice == 7) begin
      entry[112] = 1'b0;
      entry = with_parity(entry);
    end
    return entry;
  endfunction

  task automatic random_bucket_write(input int bucket);
    int row_index;
    row_index = bucket_first[bucket] + $urandom_range(0, bucket_rows[bucket] - 1);
    push_bucket_write(row_index, $urandom_range(0, LANES - 1), random_entry(bucket));
  endtask

  task automatic random_key_item();
    int          bucket;
    key_fields_t key;
    bucket = $urandom_range(0, BUCKETS - 1);
    key = random_key();
    if (bucket_keys[bucket].size() != 0 && $urandom_range(0, 9) < 7) begin
      key = bucket_keys[bucket][$urandom_range(0, bucket_keys[bucket].size() - 1)];
      if ($urandom_range(0, 3) == 0) begin
        key.src_port = 16'($urandom);
      end
    end
    if ($urandom_range(0, 9) == 0) begin
      push_key(key, 0, 0, $urandom_range(0, 1) == 1);
    end else begin
      push_key(key, bucket_first[bucket], bucket_rows[bucket], 1'b0);
    end
  endtask

  task automatic traffic(input int items);
    for (int item = 0; item < items; item++) begin
      int choice;
      choice = $urandom_range(0, 99);
      if (choice < 80) begin
        random_key_item();
      end else if (choice < 90) begin
        random_bucket_write($urandom_range(0, BUCKETS - 1));
      end else if (choice < 95) begin
        push_bucket_read($urandom_range(0, 255), $urandom_range(0, LANES - 1));
      end else begin
        push_trie_op($urandom_range(0, 1) == 1);
      end
    end
  endtask

  initial begin
    int timeout;
    for (int b = 0; b < BUCKETS; b++) begin
      bucket_rows[b] = $urandom_range(1, 8);
      bucket_first[b] = $urandom_range(0, 256 - bucket_rows[b]);
    end
    bucket_rows[0] = 8;
    bucket_first[0] = 248;
    bucket_rows[1] = 1;
    bucket_first[1] = 0;

    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // hardware clear, then lookups that must all miss
    for (int word = 0; word < 256; word++) begin
      push_clear(word);
    end
    for (int k = 0; k < 20; k++) begin
      random_key_item();
    end
    drain();

    // read-modify-write keeps the neighbour half, back to back
    begin
      key_fields_t key;
      key = random_key();
      bucket_keys[1].push_back(key);
      push_bucket_write(0, 6, entry_for_key(key, 16'h0606));
      push_bucket_write(0, 7, entry_for_key(key, 16'h0707));
      push_key(key, 0, 1, 1'b0);
      push_bucket_read(0, 6);
      push_bucket_read(0, 7);
      push_bucket_write(0, 6, '0);
      push_key(key, 0, 1, 1'b0);
      push_bucket_write(0, 5, entry_for_key(key, 16'h0505));
      push_bucket_write(0, LANES - 1, {1'b1, 127'd0});
      push_key(key, 0, 1, 1'b0);
      push_bucket_read(0, 7);
      push_bucket_read(0, LANES - 1);
    end
    drain();

    // matching entries with a parity error pass the hit to the next lane or channel
    begin
      key_fields_t key;
      key = random_key();
      bucket_keys[1].push_back(key);
      push_bucket_write(0, 1, with_parity_error(entry_for_key(key, 16'h0101)));
      push_bucket_write(0, 2, entry_for_key(key, 16'h0202));
      push_key(key, 0, 1, 1'b0);
      push_bucket_write(0, 2, with_parity_error(entry_for_key(key, 16'h0202)));
      push_bucket_write(0, 9, entry_for_key(key, 16'h0909));
      push_key(key, 0, 1, 1'b0);
      push_bucket_write(0, 9, with_parity_error(entry_for_key(key, 16'h0909)));
      push_key(key, 0, 1, 1'b0);
      push_bucket_read(0, 9);
      push_bucket_write(0, 1, '0);
      push_bucket_write(0, 2, '0);
      push_bucket_write(0, 9, '0);
      push_key(key, 0, 1, 1'b0);
    end
    drain();

    // fill the buckets, with lookups between the writes
    for (int b = 0; b < BUCKETS; b++) begin
      for (int w = 0; w < 3 * bucket_rows[b]; w++) begin
        random_bucket_write(b);
      end
      for (int k = 0; k < 4; k++) begin
        random_key_item();
      end
    end
    drain();

    // traffic with the result port always ready, then with stalls
    ready_mode = 0;
    traffic(600);
    drain();
    ready_mode = 1;
    traffic(600);
    drain();
    ready_mode = 2;
    traffic(600);
    drain();

    check(result_expect.size() == 0 && slice_expect.size() == 0, "expected items left over");
    check(ops_seen == ops_expected, $sformatf("operations done %0d, expected %0d", ops_seen, ops_expected));
    check(perr_seen == perr_expected, $sformatf("parity results %0d, expected %0d", perr_seen, perr_expected));
    check(credits_seen == results_taken, $sformatf("credits %0d, results %0d", credits_seen, results_taken));
    check(exact_latency > 100, "too few results timed exactly");
    check(masked_rows > 20 && masked_ahead > 5, $sformatf("too few rows with a matching entry that fails parity: %0d, %0d below a hit", masked_rows, masked_ahead));
    check(credit_limit_hits > 0, "the result queue never reached the credit limit");
    $display("results %0d, hits %0d, parity results %0d, operations %0d, exact latency %0d, full queue %0d", results_taken, hits_seen, perr_seen, ops_seen, exact_latency, credit_limit_hits);
    $display("rows with a matching entry that fails parity %0d, %0d of them below the winning lane", masked_rows, masked_ahead);
    $display("channel: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "bucket channel bench failed");
    end
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "bucket channel bench timed out");
  end

endmodule
