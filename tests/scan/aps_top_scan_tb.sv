// Shifts a random pattern through every scan chain of the top netlist and its slices and checks it at scan_out.
`timescale 1ns / 1ps
module aps_top_scan_tb;

  localparam int CHAINS = 10;

  logic              core_clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // With test_mode high, axi_clk is core_clk and the reset synchronizers are
  // bypassed. Functional inputs and resets are held low, since scan_en
  // selects every flop's scan input.
  aps_top dut (
    .core_clk    (core_clk),
    .rst_core_n  (1'b0),
    .rst_axi_n   (1'b0),
    .test_mode   (1'b1),
    .wk0_valid   (1'b0),
    .wk0_data    (132'b0),
    .wk0_slot    (5'b0),
    .pt0_valid   (1'b0),
    .pt0_data    (132'b0),
    .pt0_slot    (5'b0),
    .aps0_ready  (1'b0),
    .wk1_valid   (1'b0),
    .wk1_data    (132'b0),
    .wk1_slot    (5'b0),
    .pt1_valid   (1'b0),
    .pt1_data    (132'b0),
    .pt1_slot    (5'b0),
    .aps1_ready  (1'b0),
    .wk2_valid   (1'b0),
    .wk2_data    (132'b0),
    .wk2_slot    (5'b0),
    .pt2_valid   (1'b0),
    .pt2_data    (132'b0),
    .pt2_slot    (5'b0),
    .aps2_ready  (1'b0),
    .wk3_valid   (1'b0),
    .wk3_data    (132'b0),
    .wk3_slot    (5'b0),
    .pt3_valid   (1'b0),
    .pt3_data    (132'b0),
    .pt3_slot    (5'b0),
    .aps3_ready  (1'b0),
    .wk4_valid   (1'b0),
    .wk4_data    (132'b0),
    .wk4_slot    (5'b0),
    .pt4_valid   (1'b0),
    .pt4_data    (132'b0),
    .pt4_slot    (5'b0),
    .aps4_ready  (1'b0),
    .wk5_valid   (1'b0),
    .wk5_data    (132'b0),
    .wk5_slot    (5'b0),
    .pt5_valid   (1'b0),
    .pt5_data    (132'b0),
    .pt5_slot    (5'b0),
    .aps5_ready  (1'b0),
    .wk6_valid   (1'b0),
    .wk6_data    (132'b0),
    .wk6_slot    (5'b0),
    .pt6_valid   (1'b0),
    .pt6_data    (132'b0),
    .pt6_slot    (5'b0),
    .aps6_ready  (1'b0),
    .wk7_valid   (1'b0),
    .wk7_data    (132'b0),
    .wk7_slot    (5'b0),
    .pt7_valid   (1'b0),
    .pt7_data    (132'b0),
    .pt7_slot    (5'b0),
    .aps7_ready  (1'b0),
    .axi_awvalid (1'b0),
    .axi_awaddr  (16'b0),
    .axi_wvalid  (1'b0),
    .axi_wdata   (32'b0),
    .axi_wstrb   (4'b0),
    .axi_bready  (1'b0),
    .axi_arvalid (1'b0),
    .axi_araddr  (16'b0),
    .axi_rready  (1'b0),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // SHIFT AND COMPARE
  // A chain of length L with I inversions shows the bit shifted in before
  // edge e at scan_out after edge e + L - 1, inverted when I is odd. Every bit
  // compared once the longest chain is full has crossed its whole chain, so
  // the run stops 64 edges later. A second pass, as in the slice's bench,
  // would double a run of nearly an hour.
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
    cycles = longest + 64;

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

endmodule
