// Shifts a random pattern through every scan chain of the slice netlist and checks it at scan_out.
`timescale 1ns / 1ps
module aps_slice_scan_tb;

  localparam int CHAINS = 8;
  localparam int PASSES = 2;

  logic              core_clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Functional inputs are held at zero, since scan_en selects every flop's
  // scan input.
  aps_slice dut (
    .core_clk  (core_clk),
    .rst_n     (1'b0),
    .wk_valid  (1'b0),
    .wk_data   (132'b0),
    .wk_slot   (5'b0),
    .pt_valid  (1'b0),
    .pt_data   (132'b0),
    .pt_slot   (5'b0),
    .aps_ready (1'b0),
    .cfg_req   (1'b0),
    .cfg_we    (1'b0),
    .cfg_addr  (10'b0),
    .cfg_wdata (32'b0),
    .tick_ms   (1'b0),
    .tick_s    (1'b0),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  `include "scan_shift.svh"

endmodule
