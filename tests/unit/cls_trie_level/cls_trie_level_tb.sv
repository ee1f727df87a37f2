`timescale 1ns / 1ps

module cls_trie_level_tb;
  import cls_pkg::*;

  logic clk = 1'b0;
  logic rst_n;
  logic scan_en = 1'b0;

  always #5 clk = !clk;

  int cycle = 0;
  int errors = 0;
  int checks = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(bit condition, string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
      $error("cycle %0d: %s", cycle, message);
    end
  endtask

  // item source, driven as admission drives it
  logic             src_valid;
  logic [2:0]       src_kind;
  logic [KEY_W-1:0] src_key;
  logic [2:0]       src_table;
  logic [13:0]      src_index;
  logic [2:0]       src_slot;
  logic             src_last;
  logic [31:0]      op_entry;
  logic             op_entry_load;

  // levels: index 0 is the source, 1 to 4 the trie levels
  logic             level_valid [5];
  logic [2:0]       level_kind [5];
  logic [KEY_W-1:0] level_key [5];
  logic [2:0]       level_table [5];
  logic [13:0]      level_index [5];
  logic [2:0]       level_slot [5];
  logic             level_last [5];
  logic             level_perr [5];
  logic             level_malformed [5];
  logic [7:0]       level_first_row [5];
  logic [3:0]       level_row_count [5];
  logic [12:0]      level_payload [5];
  logic             level_entry_read [5];
  logic [3:0]       level_entry_error [5];
  logic             level_entry_range [5];

  assign level_valid[0] = src_valid;
  assign level_kind[0] = src_kind;
  assign level_key[0] = src_key;
  assign level_table[0] = src_table;
  assign level_index[0] = src_index;
  assign level_slot[0] = src_slot;
  assign level_last[0] = src_last;
  assign level_perr[0] = 1'b0;
  assign level_malformed[0] = 1'b0;
  assign level_first_row[0] = '0;
  assign level_row_count[0] = '0;
  assign level_payload[0] = '0;
  assign level_entry_read[0] = 1'b0;
  assign level_entry_error[0] = '0;
  assign level_entry_range[0] = 1'b0;

  for (genvar l = 1; l <= 4; l++) begin : g_level
    cls_trie_level #(.LEVEL(l)) u_trie (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .in_valid(level_valid[l-1]),
      .in_kind(level_kind[l-1]),
      .in_table(level_table[l-1]),
      .in_index(level_index[l-1]),
      .in_slot(level_slot[l-1]),
      .in_last(level_last[l-1]),
      .in_key(level_key[l-1]),
      .in_perr(level_perr[l-1]),
      .in_malformed(level_malformed[l-1]),
      .in_first_row(level_first_row[l-1]),
      .in_row_count(level_row_count[l-1]),
      .in_payload(level_payload[l-1]),
      .in_entry_read(level_entry_read[l-1]),
      .in_entry_error(level_entry_error[l-1]),
      .in_entry_range(level_entry_range[l-1]),
      .op_entry(op_entry),
      .op_entry_load(op_entry_load),
      .out_valid(level_valid[l]),
      .out_kind(level_kind[l]),
      .out_key(level_key[l]),
      .out_table(level_table[l]),
      .out_index(level_index[l]),
      .out_slot(level_slot[l]),
      .out_last(level_last[l]),
      .out_perr(level_perr[l]),
      .out_malformed(level_malformed[l]),
      .out_first_row(level_first_row[l]),
      .out_row_count(level_row_count[l]),
      .out_payload(level_payload[l]),
      .out_entry_read(level_entry_read[l]),
      .out_entry_error(level_entry_error[l]),
      .out_entry_range(level_entry_range[l])
    );
  end

  // leaf decode, issue queue and issuer
  logic                leaf_valid;
  logic [2:0]          leaf_kind;
  logic [FIELDS_W-1:0] leaf_fields;
  logic [7:0]          leaf_first_row;
  logic [3:0]          leaf_row_count;
  logic                leaf_read;
  logic                leaf_key_perr;
  logic [5:0]          leaf_op_lane;
  logic [2:0]          leaf_slot;
  logic                leaf_last;
  logic                trie_read_valid;
  logic [31:0]         trie_read_data;
  logic                malformed_pulse;

  cls_leaf_decode u_leaf (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(level_valid[4]),
    .in_kind(level_kind[4]),
    .in_key(level_key[4]),
    .in_index(level_index[4]),
    .in_slot(level_slot[4]),
    .in_last(level_last[4]),
    .in_perr(level_perr[4]),
    .in_malformed(level_malformed[4]),
    .in_first_row(level_first_row[4]),
    .in_row_count(level_row_count[4]),
    .in_payload(level_payload[4]),
    .in_entry_read(level_entry_read[4]),
    .in_entry_error(level_entry_error[4]),
    .in_entry_range(level_entry_range[4]),
    .out_valid(leaf_valid),
    .out_kind(leaf_kind),
    .out_fields(leaf_fields),
    .out_first_row(leaf_first_row),
    .out_row_count(leaf_row_count),
    .out_read(leaf_read),
    .out_key_perr(leaf_key_perr),
    .out_op_lane(leaf_op_lane),
    .out_slot(leaf_slot),
    .out_last(leaf_last),
    .trie_read_valid(trie_read_valid),
    .trie_read_data(trie_read_data),
    .malformed_pulse(malformed_pulse)
  );

  logic                head_valid;
  logic [2:0]          head_kind;
  logic [FIELDS_W-1:0] head_fields;
  logic [7:0]          head_first_row;
  logic [3:0]          head_row_count;
  logic                head_read;
  logic                head_key_perr;
  logic [5:0]          head_op_lane;
  logic [2:0]          head_slot;
  logic                head_last;
  logic                take;

  cls_issue_fifo u_issue_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(leaf_valid),
    .in_kind(leaf_kind),
    .in_fields(leaf_fields),
    .in_first_row(leaf_first_row),
    .in_row_count(leaf_row_count),
    .in_read(leaf_read),
    .in_key_perr(leaf_key_perr),
    .in_op_lane(leaf_op_lane),
    .in_slot(leaf_slot),
    .in_last(leaf_last),
    .out_valid(head_valid),
    .out_kind(head_kind),
    .out_fields(head_fields),
    .out_first_row(head_first_row),
    .out_row_count(head_row_count),
    .out_read(head_read),
    .out_key_perr(head_key_perr),
    .out_op_lane(head_op_lane),
    .out_slot(head_slot),
    .out_last(head_last),
    .take(take)
  );

  logic                issue_take;
  logic                row_valid;
  logic [2:0]          row_kind;
  logic                row_read;
  logic [7:0]          row_addr;
  logic                row_first;
  logic                row_last;
  logic                row_key_perr;
  logic [15:0]         row_tag;
  logic [5:0]          row_op_lane;
  logic [2:0]          row_op_slot;
  logic                row_op_last;
  logic                row_op_write;
  logic [FIELDS_W-1:0] row_fields;

  cls_row_issuer u_issuer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(head_valid),
    .in_kind(head_kind),
    .in_fields(head_fields),
    .in_first_row(head_first_row),
    .in_row_count(head_row_count),
    .in_read(head_read),
    .in_key_perr(head_key_perr),
    .in_op_lane(head_op_lane),
    .in_slot(head_slot),
    .in_last(head_last),
    .take(take),
    .issue_take(issue_take),
    .row_valid(row_valid),
    .row_kind(row_kind),
    .row_read(row_read),
    .row_addr(row_addr),
    .row_first(row_first),
    .row_last(row_last),
    .row_key_perr(row_key_perr),
    .row_tag(row_tag),
    .row_op_lane(row_op_lane),
    .row_op_slot(row_op_slot),
    .row_op_last(row_op_last),
    .row_op_write(row_op_write),
    .row_fields(row_fields)
  );

  // reference tables
  logic [31:0] table_model [4][4096];

  function automatic logic [31:0] with_parity(logic [27:0] payload);
    logic [31:0] entry;
    for (int k = 0; k < 4; k++) begin
      entry[8*k +: 7] = payload[7*k +: 7];
      entry[8*k + 7] = ^payload[7*k +: 7];
    end
    return entry;
  endfunction

  function automatic logic [31:0] node_entry(logic [5:0] child);
    return with_parity({15'd0, 6'd0, child, 1'b1});
  endfunction

  function automatic logic [31:0] leaf_entry(logic [7:0] first_row, logic [3:0] row_count);
    return with_parity({15'd0, row_count, first_row, 1'b0});
  endfunction

  function automatic bit parity_bad(logic [31:0] entry);
    for (int k = 0; k < 4; k++) begin
      if (^entry[8*k +: 8]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [27:0] payload_of(logic [31:0] entry);
    return {entry[30:24], entry[22:16], entry[14:8], entry[6:0]};
  endfunction

  function automatic logic [11:0] index_at(int level, logic [31:0] dst, logic [5:0] child);
    case (level)
      1: return dst[31:20];
      2: return {child[3:0], dst[19:12]};
      3: return {child, dst[11:6]};
      default: return {child, dst[5:0]};
    endcase
  endfunction

  function automatic logic [11:0] model_index(logic [31:0] dst, int level);
    logic [5:0] child;
    child = '0;
    for (int above = 1; above < level; above++) begin
      child = payload_of(table_model[above-1][index_at(above, dst, child)])[6:1];
    end
    return index_at(level, dst, child);
  endfunction

  typedef struct {
    int  first_row;
    int  row_count;
    bit  perr;
    bit  malformed;
    int  depth;
  } walk_t;

  function automatic walk_t walk(logic [KEY_W-1:0] key);
    walk_t       result;
    logic [31:0] dst;
    logic [5:0]  child;
    logic [27:0] payload;
    logic [31:0] entry;
    result = '{0, 0, 1'b0, 1'b0, 0};
    dst = key[KEY_DST_ADDR_LSB +: 32];
    child = '0;
    for (int level = 1; level <= 4; level++) begin
      entry = table_model[level-1][index_at(level, dst, child)];
      result.depth = level;
      if (parity_bad(entry)) begin
        result.perr = 1'b1;
        return result;
      end
      payload = payload_of(entry);
      if (payload[0]) begin
        if (level == 4) begin
          result.malformed = 1'b1;
          return result;
        end
        child = payload[6:1];
      end else begin
        result.first_row = int'(payload[8:1]);
        result.row_count = int'(payload[12:9]);
        if (result.row_count > 8 || result.first_row + result.row_count > 256) begin
          result.malformed = 1'b1;
          result.row_count = 0;
        end
        return result;
      end
    end
    return result;
  endfunction

  function automatic logic [FIELDS_W-1:0] fields_of(logic [KEY_W-1:0] key);
    return {key[127:96], key[63:48], key[47:32], key[31:24], key[23:18], key[15:0]};
  endfunction

  // send queue
  typedef struct {
    logic [2:0]       kind;
    logic [KEY_W-1:0] key;
    logic [2:0]       table_code;
    logic [13:0]      index;
    logic [31:0]      entry;
    int               slot;
    bit               last;
    int               idle;
    bit               isolated;
  } command_t;

  command_t commands [$];

  // expected results
  typedef struct {
    logic [2:0]          kind;
    bit                  read;
    logic [7:0]          addr;
    bit                  first;
    bit                  last;
    bit                  key_perr;
    logic [15:0]         tag;
    logic [5:0]          op_lane;
    logic [2:0]          op_slot;
    bit                  op_last;
    bit                  op_write;
    logic [FIELDS_W-1:0] fields;
    int                  sent;
    bit                  isolated;
  } row_t;

  typedef struct {
    logic [2:0]  kind;
    bit          key_perr;
    int          row_count;
    int          first_row;
    bit          malformed;
    logic [31:0] read_data;
  } leaf_t;

  row_t  expected_rows [$];
  leaf_t expected_leaf [$];
  int    walks_at_depth [5];
  int    perr_walks = 0;
  int    malformed_walks = 0;
  int    empty_walks = 0;
  int    trie_reads = 0;

  function automatic void expect_item(logic [2:0] kind, logic [KEY_W-1:0] key, logic [2:0] table_code,
                                      logic [13:0] index, int slot, bit last, bit isolated);
    walk_t result;
    row_t  row;
    leaf_t leaf;
    int    rows;
    row = '{kind, 1'b0, 8'd0, 1'b1, 1'b1, 1'b0, key[15:0], index[5:0], 3'(slot), last, 1'b0, fields_of(key), cycle, isolated};
    leaf = '{kind, 1'b0, 0, 0, 1'b0, 32'd0};
    if (kind == ITEM_KEY) begin
      result = walk(key);
      walks_at_depth[result.depth]++;
      leaf.key_perr = result.perr || result.malformed;
      leaf.malformed = result.malformed;
      leaf.row_count = leaf.key_perr ? 0 : result.row_count;
      leaf.first_row = result.first_row;
      perr_walks += int'(result.perr);
      malformed_walks += int'(result.malformed);
      empty_walks += int'(!leaf.key_perr && leaf.row_count == 0);
      rows = (leaf.row_count == 0) ? 1 : leaf.row_count;
      row.key_perr = leaf.key_perr;
      row.read = leaf.row_count != 0;
      for (int r = 0; r < rows; r++) begin
        row.addr = 8'(result.first_row + r);
        row.first = r == 0;
        row.last = r == rows - 1;
        expected_rows.push_back(row);
      end
    end else begin
      if (kind == ITEM_CLEAR) begin
        row.addr = index[9:2];
      end else begin
        row.addr = index[13:6];
        row.read = kind == ITEM_BUCKET_READ || kind == ITEM_BUCKET_WRITE;
        row.op_write = kind == ITEM_BUCKET_WRITE && slot == 1;
      end
      if (kind == ITEM_TRIE_READ) begin
        leaf.read_data = table_model[table_code - 1][index[11:0]];
        trie_reads++;
      end
      expected_rows.push_back(row);
    end
    expected_leaf.push_back(leaf);
  endfunction

  // source process: credits, table writes with their staged entry, idle gaps
  int          credits;
  int          idle_left = 0;
  int          load_wait = 0;
  int          write_quiet = 0;
  bit          write_second = 1'b0;
  int          drop_load = 0;
  command_t    pending_write;

  always @(posedge clk) begin
    if (!rst_n) begin
      src_valid <= 1'b0;
      credits = ISSUE_CREDITS;
      idle_left = 0;
      load_wait = 0;
      write_quiet = 0;
      write_second = 1'b0;
      op_entry_load <= 1'b0;
    end else begin : source
      command_t head;
      bit       sent;
      sent = 1'b0;
      if (issue_take) begin
        credits++;
      end
      if (write_quiet > 0) begin
        write_quiet--;
      end
      if (drop_load > 0) begin
        drop_load--;
        if (drop_load == 1) begin
          op_entry_load <= 1'b0;
        end
        if (drop_load == 0) begin
          op_entry <= $urandom();
        end
      end

      if (write_second) begin
        // second slot of a write, on the next cycle
        src_valid <= 1'b1;
        src_kind <= ITEM_TRIE_WRITE;
        src_key <= 'x;
        src_table <= pending_write.table_code;
        src_index <= pending_write.index;
        src_slot <= 3'd1;
        src_last <= 1'b1;
        credits--;
        expect_item(ITEM_TRIE_WRITE, 'x, pending_write.table_code, pending_write.index, 1, 1'b1, 1'b0);
        table_model[pending_write.table_code - 1][pending_write.index[11:0]] = pending_write.entry;
        write_second = 1'b0;
        write_quiet = 10;
        sent = 1'b1;
      end else if (idle_left > 0) begin
        idle_left--;
      end else if (commands.size() != 0) begin
        head = commands[0];
        if (head.idle > 0) begin
          idle_left = head.idle - 1;
          void'(commands.pop_front());
        end else if (head.kind == ITEM_TRIE_WRITE) begin
          if (load_wait == 0 && write_quiet == 0) begin
            op_entry <= head.entry;
            op_entry_load <= 1'b1;
            load_wait = 3;
          end else if (load_wait > 1) begin
            load_wait--;
          end else if (load_wait == 1 && credits >= 2) begin
            load_wait = 0;
            pending_write = commands.pop_front();
            src_valid <= 1'b1;
            src_kind <= ITEM_TRIE_WRITE;
            src_key <= 'x;
            src_table <= head.table_code;
            src_index <= head.index;
            src_slot <= 3'd0;
            src_last <= 1'b0;
            credits--;
            expect_item(ITEM_TRIE_WRITE, 'x, head.table_code, head.index, 0, 1'b0, 1'b0);
            write_second = 1'b1;
            drop_load = 3;
            sent = 1'b1;
          end
        end else if (credits >= 1) begin
          void'(commands.pop_front());
          src_valid <= 1'b1;
          src_kind <= head.kind;
          src_key <= (head.kind == ITEM_KEY) ? head.key : 'x;
          src_table <= (head.kind == ITEM_KEY || head.kind == ITEM_CLEAR) ? 'x : head.table_code;
          src_index <= (head.kind == ITEM_KEY) ? 'x : head.index;
          src_slot <= 3'(head.slot);
          src_last <= head.last;
          credits--;
          expect_item(head.kind, head.key, head.table_code, head.index, head.slot, head.last, head.isolated);
          sent = 1'b1;
        end
      end
      if (!sent) begin
        src_valid <= 1'b0;
      end
      check(credits >= 0, "issue credits below zero");
    end
  end

  // leaf decode outputs
  int malformed_seen = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      malformed_seen += int'(malformed_pulse);
    end
    if (rst_n && leaf_valid) begin : leaf_check
      leaf_t want;
      check(expected_leaf.size() != 0, "unexpected item at the leaf decoder");
      if (expected_leaf.size() != 0) begin
        want = expected_leaf.pop_front();
        check(leaf_kind == want.kind, "leaf item kind");
        if (want.kind == ITEM_KEY) begin
          check(leaf_key_perr == want.key_perr, "walk parity or malformed outcome");
          check(int'(leaf_row_count) == want.row_count, "walk row count");
          if (want.row_count != 0) begin
            check(int'(leaf_first_row) == want.first_row, "walk first row");
          end
          check(malformed_pulse == want.malformed, "malformed pulse");
        end else begin
          check(!malformed_pulse, "malformed pulse on an operation");
        end
        check(trie_read_valid == (want.kind == ITEM_TRIE_READ), "trie read pulse");
        if (want.kind == ITEM_TRIE_READ) begin
          check(trie_read_data == want.read_data, $sformatf("trie read data %h, expected %h", trie_read_data, want.read_data));
        end
      end
    end else if (rst_n) begin
      check(!trie_read_valid && !malformed_pulse, "leaf pulse without an item");
    end
  end

  // issued rows, and the key fields a cycle later
  bit                  fields_due = 1'b0;
  logic [FIELDS_W-1:0] fields_expected;
  int                  rows_seen = 0;
  int                  latency_checked = 0;
  int                  row_gaps = 0;
  bit                  head_waiting = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      fields_due <= 1'b0;
    end else begin
      if (fields_due) begin
        check(row_fields == fields_expected, "row fields");
      end
      fields_due <= 1'b0;
      if (row_valid) begin : row_check
        row_t want;
        rows_seen++;
        check(expected_rows.size() != 0, "unexpected row");
        if (expected_rows.size() != 0) begin
          want = expected_rows.pop_front();
          check(row_kind == want.kind, "row kind");
          check(row_read == want.read, "row read");
          check(row_first == want.first && row_last == want.last, "row first or last");
          if (want.read || want.kind == ITEM_CLEAR) begin
            check(row_addr == want.addr, $sformatf("row address %0d, expected %0d", row_addr, want.addr));
          end
          if (want.kind == ITEM_KEY) begin
            check(row_key_perr == want.key_perr, "row parity error");
            check(row_tag == want.tag, "row tag");
            fields_due <= 1'b1;
            fields_expected <= want.fields;
          end else begin
            check(row_op_slot == want.op_slot && row_op_last == want.op_last, "row operation slot");
            if (want.kind == ITEM_BUCKET_READ || want.kind == ITEM_BUCKET_WRITE) begin
              check(row_op_lane == want.op_lane && row_op_write == want.op_write, "row operation lane or write");
            end
          end
          // the checker samples a cycle after the row register loads
          if (want.isolated && want.first) begin
            check(cycle - want.sent - 1 == 10, $sformatf("first row %0d cycles after the input register", cycle - want.sent - 1));
            latency_checked++;
          end
        end
      end else if (head_waiting) begin
        row_gaps++;
      end
      head_waiting <= head_valid;
    end
  end

  // command helpers
  function automatic void add_key(logic [KEY_W-1:0] key, bit isolated = 1'b0);
    commands.push_back('{ITEM_KEY, key, 3'd0, 14'd0, 32'd0, 0, 1'b1, 0, isolated});
  endfunction

  function automatic void add_write(int level, logic [11:0] index, logic [31:0] entry);
    commands.push_back('{ITEM_TRIE_WRITE, '0, 3'(level), {2'b00, index}, entry, 0, 1'b0, 0, 1'b0});
  endfunction

  function automatic void add_read(int level, logic [11:0] index);
    commands.push_back('{ITEM_TRIE_READ, '0, 3'(level), {2'b00, index}, 32'd0, 0, 1'b1, 0, 1'b0});
  endfunction

  function automatic void add_bucket(logic [2:0] kind, logic [13:0] index, int slots);
    for (int s = 0; s < slots; s++) begin
      commands.push_back('{kind, '0, TABLE_BUCKET, index, 32'd0, s, s == slots - 1, 0, 1'b0});
    end
  endfunction

  function automatic void add_idle(int length);
    commands.push_back('{ITEM_KEY, '0, 3'd0, 14'd0, 32'd0, 0, 1'b1, length, 1'b0});
  endfunction

  function automatic logic [KEY_W-1:0] make_key(logic [31:0] dst);
    logic [KEY_W-1:0] key;
    key = {$urandom(), $urandom(), $urandom(), $urandom()};
    key[KEY_DST_ADDR_LSB +: 32] = dst;
    return key;
  endfunction

  task automatic drain();
    int guard;
    guard = 0;
    while ((commands.size() != 0 || expected_rows.size() != 0 || write_second || idle_left != 0) && guard < 100000) begin
      @(posedge clk);
      guard++;
    end
    check(guard < 100000, "pipeline did not drain");
    repeat (4) @(posedge clk);
  endtask

  // random walk that ends at a chosen depth with a chosen outcome
  function automatic void build_walk(logic [31:0] dst, int depth, int outcome);
    logic [5:0]  child;
    logic [11:0] index;
    logic [31:0] entry;
    child = '0;
    for (int level = 1; level <= depth; level++) begin
      index = index_at(level, dst, child);
      if (level < depth) begin
        child = 6'($urandom());
        entry = node_entry(child);
      end else begin
        case (outcome)
          0: entry = leaf_entry(8'($urandom_range(0, 248)), 4'($urandom_range(1, 8)));
          1: entry = leaf_entry(8'($urandom()), 4'd0);
          2: entry = leaf_entry(8'($urandom()), 4'($urandom_range(9, 15)));
          3: entry = leaf_entry(8'($urandom_range(250, 255)), 4'($urandom_range(7, 8)));
          4: entry = node_entry(6'($urandom())) ^ (32'd1 << $urandom_range(0, 31));
          5: entry = node_entry(6'($urandom()));
          6: entry = with_parity(28'($urandom()));
          7: begin
            // last rows of the bucket store, still inside
            logic [3:0] count;
            count = 4'($urandom_range(1, 8));
            entry = leaf_entry(8'(256 - count), count);
          end
          default: begin
            // one row past the end
            logic [3:0] count;
            count = 4'($urandom_range(1, 8));
            entry = leaf_entry(8'(257 - count), count);
          end
        endcase
      end
      add_write(level, index, entry);
    end
  endfunction

  logic [31:0] destinations [$];

  initial begin
    rst_n = 1'b0;
    op_entry = '0;
    op_entry_load = 1'b0;
    src_valid = 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;

    // hardware clear
    for (int word = 0; word < CLEAR_WORDS; word++) begin
      commands.push_back('{ITEM_CLEAR, 'x, 3'd0, 14'(word << 2), 32'd0, 0, 1'b1, 0, 1'b0});
    end
    drain();
    for (int level = 0; level < 4; level++) begin
      for (int index = 0; index < 4096; index++) begin
        table_model[level][index] = 32'd0;
      end
    end

    // empty tables: every walk is an empty leaf at level 1
    for (int k = 0; k < 20; k++) begin
      add_key(make_key($urandom()));
    end
    drain();
    check(empty_walks == 20, "cleared table does not give empty leaves");

    // read-modify-write keeps the neighbours in the word
    add_write(2, 12'h4a1, 32'h1111_2222);
    add_write(2, 12'h4a2, 32'h3333_4444);
    add_read(2, 12'h4a0);
    add_read(2, 12'h4a1);
    add_read(2, 12'h4a2);
    add_read(2, 12'h4a3);
    for (int level = 1; level <= 4; level++) begin
      add_write(level, 12'hfff, 32'hdead_beef + level);
      add_read(level, 12'hfff);
      add_read(level, 12'hffe);
    end
    drain();

    // walks of every depth and outcome, then their keys back to back
    for (int depth = 1; depth <= 4; depth++) begin
      for (int outcome = 0; outcome <= 8; outcome++) begin
        for (int k = 0; k < 6; k++) begin
          logic [31:0] dst;
          dst = $urandom();
          destinations.push_back(dst);
          build_walk(dst, depth, outcome);
        end
      end
    end
    drain();
    foreach (destinations[k]) begin
      add_key(make_key(destinations[k]));
    end
    drain();
    $display("walks by depth: %0d %0d %0d %0d, parity errors %0d, malformed %0d, empty %0d",
             walks_at_depth[1], walks_at_depth[2], walks_at_depth[3], walks_at_depth[4],
             perr_walks, malformed_walks, empty_walks);

    // a key right behind a write sees it, one right before does not
    begin
      logic [31:0] dst;
      dst = 32'h1234_5678;
      build_walk(dst, 3, 0);
      drain();
      add_key(make_key(dst));
      add_write(3, model_index(dst, 3), leaf_entry(8'd40, 4'd3));
      add_key(make_key(dst));
      add_key(make_key(dst));
      drain();
    end

    // latency of an item that meets an empty queue
    for (int k = 0; k < 30; k++) begin
      add_key(make_key(destinations[$urandom_range(0, destinations.size() - 1)]), 1'b1);
      add_idle(40);
    end
    drain();
    check(latency_checked == 30, "latency not measured");

    // random mix of keys, table writes, reads and bucket operations
    for (int k = 0; k < 400; k++) begin
      int choice;
      choice = $urandom_range(0, 99);
      if (choice < 70) begin
        add_key(make_key(destinations[$urandom_range(0, destinations.size() - 1)]));
      end else if (choice < 80) begin
        logic [31:0] dst;
        dst = $urandom();
        destinations.push_back(dst);
        build_walk(dst, $urandom_range(1, 4), $urandom_range(0, 8));
      end else if (choice < 88) begin
        add_read($urandom_range(1, 4), 12'($urandom()));
      end else if (choice < 94) begin
        add_bucket(ITEM_BUCKET_READ, 14'($urandom()), 8);
      end else begin
        add_bucket(ITEM_BUCKET_WRITE, 14'($urandom()), 2);
      end
    end
    drain();
    check(row_gaps == 0, "issuer idle with an item waiting");
    check(malformed_seen == malformed_walks, "malformed pulses do not match the walks");

    $display("rows %0d, trie reads %0d, latency checks %0d, malformed pulses %0d",
             rows_seen, trie_reads, latency_checked, malformed_seen);
    $display("cls_trie_level: %0d passed, %0d failed", checks - errors, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
