// Shifts a random pattern through every scan chain of the top netlist and its slices and checks it at scan_out.
`timescale 1ns / 1ps
module aps_top_scan_tb;

  localparam int CHAINS = 10;
  localparam int PASSES = 1;

  logic              core_clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // With test_mode high, axi_clk is core_clk and the reset synchronizers are
  // bypassed. Resets are held inactive, as the tester holds them while it
  // shifts and as the shift mode is timed. Functional inputs are held low,
  // since scan_en selects every flop's scan input.
  aps_top dut (
    .core_clk    (core_clk),
    .rst_core_n  (1'b1),
    .rst_axi_n   (1'b1),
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

  // Every bit compared once the longest chain is full has crossed its whole
  // chain, so one pass is enough. A second, as in the slice's bench, would
  // double a run of nearly an hour.
  `include "scan_shift.svh"

endmodule
