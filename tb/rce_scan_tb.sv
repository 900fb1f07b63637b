`timescale 1ns/1ps

module rce_scan_tb;

`ifdef RCE_SCAN_TOP
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif
  localparam int ALTERNATING_BITS = 32;
  localparam int WALKING_BITS = 64;

  logic              tester_clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  int  length [CHAINS];
  int  mismatches [CHAINS];
  int  compared [CHAINS];
  int  first_mismatch [CHAINS];
  int  pattern_bits;
  int  longest;

  // 100 MHz shift clock on every clock port
  initial begin
    tester_clk = 0;
    forever begin
      #5;
      tester_clk = ~tester_clk;
    end
  end

`ifdef RCE_SCAN_TOP
  pavonite_rce dut (
    .core_clk   (tester_clk),
    .core_rst_n (1'b1),
    .fab_clk    (tester_clk),
    .fab_rst_n  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .scan_en    (1'b1),
    .test_mode  (1'b1)
  );
`else
  stripe_channel dut (
    .core_clk   (tester_clk),
    .core_rst_n (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .scan_en    (1'b1),
    .test_mode  (1'b1)
  );
`endif

  // chain lengths, one "chain INDEX LENGTH" line each
  task automatic read_lengths();
    string path;
    string line;
    int    file;
    int    chain;
    int    value;
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = 0;
    end
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "chain %d %d", chain, value) != 2) begin
        $fatal(1, "unparsed line in %s: %s", path, line);
      end
      if (chain < 0 || chain >= CHAINS || length[chain] != 0 || value <= 0) begin
        $fatal(1, "bad chain line in %s: %s", path, line);
      end
      length[chain] = value;
    end
    $fclose(file);
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] == 0) begin
        $fatal(1, "chain %0d has no length in %s", c, path);
      end
    end
  endtask

  // alternating bits, then a single one at a place of its own in each chain, then a pseudo-random
  // run longer than the longest chain
  function automatic bit pattern_bit(int chain, int n);
    logic [31:0] mixed;
    if (n < ALTERNATING_BITS) begin
      return n[0];
    end
    if (n < ALTERNATING_BITS + WALKING_BITS) begin
      return (n - ALTERNATING_BITS) == 3 + 3 * chain;
    end
    mixed = (32'(n) * 32'h9E37_79B1) ^ (32'(chain) * 32'h85EB_CA77);
    mixed = (mixed ^ (mixed >> 15)) * 32'h2C1B_3C6D;
    return ^mixed[31:16];
  endfunction

  // shift
  // Inputs change and outputs are sampled at the falling edge, and bit n goes in ahead of rising
  // edge n + 1. After edge n the scan output of a chain of L flops holds bit n - L, inverted once
  // per flop.
  initial begin
    bit expected;
    int failed_chains;
    read_lengths();
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      longest = (length[c] > longest) ? length[c] : longest;
    end
    pattern_bits = ALTERNATING_BITS + WALKING_BITS + longest + 16;
    for (int c = 0; c < CHAINS; c++) begin
      mismatches[c] = 0;
      compared[c] = 0;
      first_mismatch[c] = -1;
      scan_in[c] = pattern_bit(c, 0);
    end

    for (int edges = 1; edges <= pattern_bits + longest; edges++) begin
      @(negedge tester_clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (edges >= length[c] && edges - length[c] < pattern_bits) begin
          expected = pattern_bit(c, edges - length[c]) ^ length[c][0];
          compared[c]++;
          if (scan_out[c] !== expected) begin
            mismatches[c]++;
            if (first_mismatch[c] < 0) begin
              first_mismatch[c] = edges - length[c];
            end
          end
        end
        scan_in[c] = (edges < pattern_bits) ? pattern_bit(c, edges) : 1'b0;
      end
    end

    failed_chains = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (mismatches[c] != 0 || compared[c] != pattern_bits) begin
        failed_chains++;
        $display("chain %0d: %0d flops, %0d of %0d bits wrong, first at bit %0d", c, length[c],
                 mismatches[c], compared[c], first_mismatch[c]);
      end else begin
        $display("chain %0d: %0d flops, %0d bits out after %0d edges", c, length[c], compared[c],
                 length[c]);
      end
    end
    if (failed_chains != 0) begin
      $display("%0d of %0d chains fail", failed_chains, CHAINS);
      $display("SCAN SIM FAIL");
    end else begin
      $display("SCAN SIM PASS");
    end
    $finish;
  end

endmodule
