module cls_first_one_tb;

  int passed = 0;
  int failed = 0;

  // every input word at every width the design uses
  for (genvar width = 1; width <= 16; width++) begin : g_width
    localparam int INDEX_W = (width > 4) ? 4 : 2;

    logic [width-1:0]   bits;
    logic               found;
    logic [INDEX_W-1:0] index;

    cls_first_one #(.WIDTH(width)) dut (
      .bits(bits),
      .found(found),
      .index(index)
    );

    initial begin
      #(width * 100000);
      for (int value = 0; value < (1 << width); value++) begin
        int lowest;
        bits = width'(value);
        #1;
        lowest = -1;
        for (int b = width - 1; b >= 0; b--) begin
          if (bits[b]) begin
            lowest = b;
          end
        end
        if (found !== (lowest >= 0) || (lowest >= 0 && index !== INDEX_W'(lowest))) begin
          failed++;
          $display("FAIL width %0d bits %b: found %b index %0d", width, bits, found, index);
        end else begin
          passed++;
        end
      end
    end
  end

  initial begin
    #(17 * 100000);
    $display("first one: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $fatal(1, "cls_first_one bench failed");
    end
    $finish;
  end

endmodule
