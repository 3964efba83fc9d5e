// SHIFT AND COMPARE
// A chain of length L with I inversions shows the bit shifted in before edge
// e at scan_out after edge e + L - 1, inverted when I is odd. The bench that
// includes this declares CHAINS, PASSES, core_clk, scan_in and scan_out, and
// the run lasts PASSES times the longest chain plus 64 edges.
  int length [CHAINS];
  int inversions [CHAINS];
  int errors [CHAINS];
  int checked [CHAINS];
  logic [CHAINS-1:0] sent [0:8191];
  int longest;
  int cycles;
  int seed;
  int total_errors;
  int value;
  logic expected;

  initial begin
    longest = 0;
    seed = 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("SCAN FAIL: no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("inversions%0d=%%d", chain), value)) begin
        $display("SCAN FAIL: no inversion count for chain %0d", chain);
        $finish;
      end
      inversions[chain] = value;
      longest = (length[chain] > longest) ? length[chain] : longest;
      errors[chain] = 0;
      checked[chain] = 0;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    cycles = PASSES * longest + 64;

    if (cycles > 8192) begin
      $display("SCAN FAIL: chains too long for the pattern memory");
      $finish;
    end

    for (int edge_index = 0; edge_index < cycles; edge_index++) begin
      scan_in = $urandom;
      sent[edge_index] = scan_in;
      #5 core_clk = 1'b1;
      #5 core_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_index >= length[chain] - 1) begin
          expected = sent[edge_index - length[chain] + 1][chain] ^ inversions[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 4)
              $display("chain %0d edge %0d: scan_out %b, expected %b", chain, edge_index, scan_out[chain], expected);
            errors[chain]++;
          end
        end
      end
    end

    total_errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d wrong", chain, length[chain], checked[chain], errors[chain]);
      total_errors += errors[chain];
    end
    if (total_errors == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL: %0d wrong bits", total_errors);
    $finish;
  end
