module cls_lane_tb;
  import lane_model_pkg::*;

  logic [127:0] entry;
  key_fields_t  key;
  logic         match;
  logic         perr;

  cls_lane dut (
    .entry(entry),
    .src_addr(key.src_addr),
    .src_port(key.src_port),
    .dst_port(key.dst_port),
    .protocol(key.protocol),
    .dscp(key.dscp),
    .match(match),
    .perr(perr)
  );

  int passed = 0;
  int failed = 0;
  int hits_seen = 0;
  int masked_seen = 0;

  // The lane leaves parity out of its match, so the expected match is the
  // model's hit on the same payload with its parity repaired.
  task automatic check(input string name, input logic expect_hit);
    logic expect_perr;
    logic expect_match;
    #1;
    expect_perr = parity_error(entry);
    expect_match = entry_hits(with_parity(entry), key);
    if (entry_hits(entry, key) !== expect_hit) begin
      failed++;
      $display("FAIL %s: the model disagrees with the expected hit", name);
    end
    if (match !== expect_match || perr !== expect_perr || (match && !perr) !== expect_hit) begin
      failed++;
      $display("FAIL %s: entry %h key %h match %b/%b perr %b/%b hit %b", name, entry, key, match, expect_match, perr, expect_perr, expect_hit);
    end else begin
      passed++;
    end
    if (expect_hit) begin
      hits_seen++;
    end
    if (expect_match && expect_perr) begin
      masked_seen++;
    end
  endtask

  // src address length sweep: hit with the prefix, miss one bit inside it
  task automatic sweep_src_addr();
    for (int length = 0; length < 64; length++) begin
      int used;
      used = (length > 32) ? 32 : length;
      key = random_key();
      entry = make_entry(1'b1, length, key.src_addr ^ (32'hffff_ffff >> used), 0, '0, 0, '0, 1'b1, '0, 1'b1, '0, 16'(length));
      if (used == 0) begin
        entry = make_entry(1'b1, length, ~key.src_addr, 0, '0, 0, '0, 1'b1, '0, 1'b1, '0, 16'(length));
      end
      check($sformatf("src length %0d hit", length), 1'b1);
      if (used > 0) begin
        entry = make_entry(1'b1, length, key.src_addr ^ (32'h8000_0000 >> (used - 1)), 0, '0, 0, '0, 1'b1, '0, 1'b1, '0, 16'(length));
        check($sformatf("src length %0d last bit", length), 1'b0);
        entry = make_entry(1'b1, length, key.src_addr ^ 32'h8000_0000, 0, '0, 0, '0, 1'b1, '0, 1'b1, '0, 16'(length));
        check($sformatf("src length %0d top bit", length), 1'b0);
      end
    end
  endtask

  // port length sweeps, both ports
  task automatic sweep_ports();
    for (int length = 0; length < 32; length++) begin
      int used;
      logic [15:0] below;
      logic [15:0] last;
      used = (length > 16) ? 16 : length;
      below = 16'hffff >> used;
      last = (used == 0) ? 16'd0 : 16'h8000 >> (used - 1);
      key = random_key();
      entry = make_entry(1'b1, 0, '0, length, key.src_port ^ below, 0, '0, 1'b1, '0, 1'b1, '0, 16'hbeef);
      check($sformatf("src port length %0d hit", length), 1'b1);
      entry = make_entry(1'b1, 0, '0, 0, '0, length, key.dst_port ^ below, 1'b1, '0, 1'b1, '0, 16'hcafe);
      check($sformatf("dst port length %0d hit", length), 1'b1);
      if (used > 0) begin
        entry = make_entry(1'b1, 0, '0, length, key.src_port ^ last, 0, '0, 1'b1, '0, 1'b1, '0, 16'hbeef);
        check($sformatf("src port length %0d miss", length), 1'b0);
        entry = make_entry(1'b1, 0, '0, 0, '0, length, key.dst_port ^ last, 1'b1, '0, 1'b1, '0, 16'hcafe);
        check($sformatf("dst port length %0d miss", length), 1'b0);
      end
    end
  endtask

  // protocol and dscp, exact and wildcard
  task automatic exact_fields();
    for (int trial = 0; trial < 64; trial++) begin
      logic [7:0] other_protocol;
      logic [5:0] other_dscp;
      key = random_key();
      other_protocol = key.protocol ^ 8'(1 << (trial % 8));
      other_dscp = key.dscp ^ 6'(1 << (trial % 6));
      entry = make_entry(1'b1, 0, '0, 0, '0, 0, '0, 1'b0, key.protocol, 1'b0, key.dscp, 16'(trial));
      check("protocol and dscp equal", 1'b1);
      entry = make_entry(1'b1, 0, '0, 0, '0, 0, '0, 1'b0, other_protocol, 1'b0, key.dscp, 16'(trial));
      check("protocol differs", 1'b0);
      entry = make_entry(1'b1, 0, '0, 0, '0, 0, '0, 1'b1, other_protocol, 1'b0, key.dscp, 16'(trial));
      check("protocol wildcard", 1'b1);
      entry = make_entry(1'b1, 0, '0, 0, '0, 0, '0, 1'b0, key.protocol, 1'b0, other_dscp, 16'(trial));
      check("dscp differs", 1'b0);
      entry = make_entry(1'b1, 0, '0, 0, '0, 0, '0, 1'b0, key.protocol, 1'b1, other_dscp, 16'(trial));
      check("dscp wildcard", 1'b1);
    end
  endtask

  // every single-bit error is seen, and blocks the hit
  task automatic parity_cases();
    logic [127:0] good;
    key = random_key();
    good = entry_for_key(key, 16'h1234);
    entry = good;
    check("parity clean", 1'b1);
    for (int b = 0; b < 128; b++) begin
      entry = good;
      entry[b] = !entry[b];
      check($sformatf("parity flip bit %0d", b), 1'b0);
    end
    entry = good;
    entry[112] = 1'b0;
    check("invalid with bad parity", 1'b0);
    entry = with_parity(entry);
    check("invalid", 1'b0);
    entry = '0;
    check("all zero", 1'b0);
  endtask

  task automatic random_cases(input int count);
    for (int trial = 0; trial < count; trial++) begin
      int flip;
      key = random_key();
      flip = $urandom_range(0, 31);
      case ($urandom_range(0, 3))
        0: entry = {$urandom, $urandom, $urandom, $urandom};
        1: entry = with_parity({$urandom, $urandom, $urandom, $urandom});
        default: entry = entry_for_key(key, 16'($urandom));
      endcase
      if ($urandom_range(0, 7) == 0) begin
        key.src_addr[flip] = !key.src_addr[flip];
      end
      check("random", entry_hits(entry, key));
    end
  endtask

  initial begin
    key = '0;
    entry = '0;
    sweep_src_addr();
    sweep_ports();
    exact_fields();
    parity_cases();
    random_cases(20000);
    if (masked_seen < 16) begin
      failed++;
      $display("FAIL only %0d matching entries with a parity error", masked_seen);
    end
    $display("hits checked: %0d, matches with a parity error: %0d", hits_seen, masked_seen);
    $display("lane: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "cls_lane bench failed");
    end
    $finish;
  end

endmodule
