package lane_model_pkg;

  typedef struct packed {
    logic [31:0] src_addr;
    logic [15:0] src_port;
    logic [15:0] dst_port;
    logic [7:0]  protocol;
    logic [5:0]  dscp;
  } key_fields_t;

  // entry layout, typed in from the interface specification
  function automatic logic [127:0] make_entry(input logic valid, input int src_len, input logic [31:0] src_prefix,
                                              input int src_port_len, input logic [15:0] src_port_prefix,
                                              input int dst_port_len, input logic [15:0] dst_port_prefix,
                                              input logic protocol_any, input logic [7:0] protocol,
                                              input logic dscp_any, input logic [5:0] dscp, input logic [15:0] id);
    logic [127:0] entry;
    entry = '0;
    entry[112] = valid;
    entry[111:106] = 6'(src_len);
    entry[105:74] = src_prefix;
    entry[73:69] = 5'(src_port_len);
    entry[68:53] = src_port_prefix;
    entry[52:48] = 5'(dst_port_len);
    entry[47:32] = dst_port_prefix;
    entry[31] = protocol_any;
    entry[30:23] = protocol;
    entry[22] = dscp_any;
    entry[21:16] = dscp;
    entry[15:0] = id;
    return with_parity(entry);
  endfunction

  function automatic logic [127:0] with_parity(input logic [127:0] entry);
    logic [127:0] result;
    result = entry;
    for (int k = 0; k < 14; k++) begin
      result[113 + k] = ^entry[8*k +: 8];
    end
    result[127] = entry[112];
    return result;
  endfunction

  function automatic logic parity_error(input logic [127:0] entry);
    return entry != with_parity(entry);
  endfunction

  // compares the top bits one by one, with the length clamped to the field
  function automatic logic prefix_match(input logic [31:0] value, input logic [31:0] prefix, input int length,
                                        input int width);
    int used;
    used = (length > width) ? width : length;
    for (int j = 0; j < used; j++) begin
      if (value[width - 1 - j] != prefix[width - 1 - j]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic logic entry_hits(input logic [127:0] entry, input key_fields_t key);
    if (!entry[112] || parity_error(entry)) begin
      return 1'b0;
    end
    if (!prefix_match(key.src_addr, entry[105:74], int'(entry[111:106]), 32)) begin
      return 1'b0;
    end
    if (!prefix_match({16'd0, key.src_port}, {16'd0, entry[68:53]}, int'(entry[73:69]), 16)) begin
      return 1'b0;
    end
    if (!prefix_match({16'd0, key.dst_port}, {16'd0, entry[47:32]}, int'(entry[52:48]), 16)) begin
      return 1'b0;
    end
    if (!entry[31] && key.protocol != entry[30:23]) begin
      return 1'b0;
    end
    if (!entry[22] && key.dscp != entry[21:16]) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // an entry that the key hits, with random lengths and wildcards
  function automatic logic [127:0] entry_for_key(input key_fields_t key, input logic [15:0] id);
    int src_len;
    int src_port_len;
    int dst_port_len;
    logic [31:0] src_noise;
    logic [15:0] src_port_noise;
    logic [15:0] dst_port_noise;
    logic protocol_any;
    logic dscp_any;
    src_len = $urandom_range(0, 63);
    src_port_len = $urandom_range(0, 31);
    dst_port_len = $urandom_range(0, 31);
    src_noise = (src_len >= 32) ? 32'd0 : (32'hffff_ffff >> src_len) & $urandom;
    src_port_noise = (src_port_len >= 16) ? 16'd0 : (16'hffff >> src_port_len) & 16'($urandom);
    dst_port_noise = (dst_port_len >= 16) ? 16'd0 : (16'hffff >> dst_port_len) & 16'($urandom);
    protocol_any = $urandom_range(0, 3) == 0;
    dscp_any = $urandom_range(0, 3) == 0;
    return make_entry(1'b1, src_len, key.src_addr ^ src_noise, src_port_len, key.src_port ^ src_port_noise,
                      dst_port_len, key.dst_port ^ dst_port_noise, protocol_any,
                      protocol_any ? 8'($urandom) : key.protocol, dscp_any, dscp_any ? 6'($urandom) : key.dscp, id);
  endfunction

  function automatic key_fields_t random_key();
    key_fields_t key;
    key.src_addr = $urandom;
    key.src_port = 16'($urandom);
    key.dst_port = 16'($urandom);
    key.protocol = 8'($urandom);
    key.dscp = 6'($urandom);
    return key;
  endfunction

endpackage
