`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 32;
  localparam int CYCLES = 512;

  logic core_clk = 1'b0;
  logic bus_clk = 1'b0;
  logic apb_pclk = 1'b0;

  always #5 core_clk = !core_clk;
  always #5 bus_clk = !bus_clk;
  always #5 apb_pclk = !apb_pclk;

  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  classifier dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .key_valid(1'b0),
    .key_ready(),
    .key_data('0),
    .result_valid(),
    .result_ready(1'b0),
    .result_data(),
    .bus_clk(bus_clk),
    .pbus_in('0),
    .pbus_out(),
    .apb_pclk(apb_pclk),
    .apb_presetn(1'b1),
    .apb_paddr('0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_pwdata('0),
    .apb_pstrb('0),
    .apb_pprot('0),
    .apb_pready(),
    .apb_prdata(),
    .apb_pslverr(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // length and polarity of each chain, as the layout database gives them
  int length [CHAINS];
  logic inverted [CHAINS];

  initial begin
    string path;
    int file;
    int chain;
    int chain_length;
    int chain_inverted;
    bit seen [CHAINS];
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "scan_shift: no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "scan_shift: cannot read %s", path);
    while ($fscanf(file, "%d %d %d", chain, chain_length, chain_inverted) == 3) begin
      if (chain < 0 || chain >= CHAINS || chain_length < 1 || chain_length >= CYCLES) begin
        $fatal(1, "scan_shift: bad line for chain %0d", chain);
      end
      length[chain] = chain_length;
      inverted[chain] = chain_inverted[0];
      seen[chain] = 1'b1;
    end
    $fclose(file);
    foreach (seen[chain_index]) begin
      if (!seen[chain_index]) $fatal(1, "scan_shift: chain %0d missing from %s", chain_index, path);
    end
  end

  // a random bit into every chain at each falling edge; the bit sent a chain length earlier is due at the
  // scan output by then
  logic [CYCLES-1:0] sent [CHAINS];
  int checked [CHAINS];
  int wrong [CHAINS];

  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (sent[chain][cycle - length[chain]] ^ inverted[chain])) wrong[chain]++;
        end
        sent[chain][cycle] = 1'($urandom);
        scan_in[chain] = sent[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d length %0d %s: %0d bits checked, %0d wrong", chain, length[chain],
               inverted[chain] ? "inverted" : "true", checked[chain], wrong[chain]);
    end
    if (wrong.sum() == 0) begin
      $display("scan_shift: PASS");
    end else begin
      $display("scan_shift: FAIL, chains not carrying the pattern: %0d", wrong.sum() with (int'(item != 0)));
      $fatal(1, "scan shift failed");
    end
    $finish;
  end

endmodule
