// Four-state check: no control output of aps_top is unknown once reset has acted.
`timescale 1ns/1ps
module aps_xcheck_tb;

  logic core_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_axi_n = 1'b0;
  logic [7:0] sel_valid;
  logic [7:0] aps_valid;
  logic alarm_irq;
  logic [31:0] alarm_status;
  logic axi_phase;
  logic axi_awready;
  logic axi_wready;
  logic axi_bvalid;
  logic [1:0] axi_bresp;
  logic axi_arready;
  logic axi_rvalid;
  logic [1:0] axi_rresp;
  logic [9:0] scan_out;
  integer cycle;
  integer unknown_cycles;

  always #0.4705 core_clk = ~core_clk;

  aps_top dut (
    .core_clk(core_clk),
    .rst_core_n(rst_core_n),
    .rst_axi_n(rst_axi_n),
    .wk0_valid(1'b0), .wk0_data(132'd0), .wk0_slot(5'd0),
    .pt0_valid(1'b0), .pt0_data(132'd0), .pt0_slot(5'd0),
    .sel0_valid(sel_valid[0]), .sel0_data(), .sel0_slot(),
    .aps0_valid(aps_valid[0]), .aps0_data(), .aps0_ready(1'b1),
    .wk1_valid(1'b0), .wk1_data(132'd0), .wk1_slot(5'd0),
    .pt1_valid(1'b0), .pt1_data(132'd0), .pt1_slot(5'd0),
    .sel1_valid(sel_valid[1]), .sel1_data(), .sel1_slot(),
    .aps1_valid(aps_valid[1]), .aps1_data(), .aps1_ready(1'b1),
    .wk2_valid(1'b0), .wk2_data(132'd0), .wk2_slot(5'd0),
    .pt2_valid(1'b0), .pt2_data(132'd0), .pt2_slot(5'd0),
    .sel2_valid(sel_valid[2]), .sel2_data(), .sel2_slot(),
    .aps2_valid(aps_valid[2]), .aps2_data(), .aps2_ready(1'b1),
    .wk3_valid(1'b0), .wk3_data(132'd0), .wk3_slot(5'd0),
    .pt3_valid(1'b0), .pt3_data(132'd0), .pt3_slot(5'd0),
    .sel3_valid(sel_valid[3]), .sel3_data(), .sel3_slot(),
    .aps3_valid(aps_valid[3]), .aps3_data(), .aps3_ready(1'b1),
    .wk4_valid(1'b0), .wk4_data(132'd0), .wk4_slot(5'd0),
    .pt4_valid(1'b0), .pt4_data(132'd0), .pt4_slot(5'd0),
    .sel4_valid(sel_valid[4]), .sel4_data(), .sel4_slot(),
    .aps4_valid(aps_valid[4]), .aps4_data(), .aps4_ready(1'b1),
    .wk5_valid(1'b0), .wk5_data(132'd0), .wk5_slot(5'd0),
    .pt5_valid(1'b0), .pt5_data(132'd0), .pt5_slot(5'd0),
    .sel5_valid(sel_valid[5]), .sel5_data(), .sel5_slot(),
    .aps5_valid(aps_valid[5]), .aps5_data(), .aps5_ready(1'b1),
    .wk6_valid(1'b0), .wk6_data(132'd0), .wk6_slot(5'd0),
    .pt6_valid(1'b0), .pt6_data(132'd0), .pt6_slot(5'd0),
    .sel6_valid(sel_valid[6]), .sel6_data(), .sel6_slot(),
    .aps6_valid(aps_valid[6]), .aps6_data(), .aps6_ready(1'b1),
    .wk7_valid(1'b0), .wk7_data(132'd0), .wk7_slot(5'd0),
    .pt7_valid(1'b0), .pt7_data(132'd0), .pt7_slot(5'd0),
    .sel7_valid(sel_valid[7]), .sel7_data(), .sel7_slot(),
    .aps7_valid(aps_valid[7]), .aps7_data(), .aps7_ready(1'b1),
    .alarm_irq(alarm_irq),
    .alarm_status(alarm_status),
    .axi_phase(axi_phase),
    .axi_awvalid(1'b0), .axi_awready(axi_awready), .axi_awaddr(16'd0),
    .axi_wvalid(1'b0), .axi_wready(axi_wready), .axi_wdata(32'd0), .axi_wstrb(4'd0),
    .axi_bvalid(axi_bvalid), .axi_bready(1'b1), .axi_bresp(axi_bresp),
    .axi_arvalid(1'b0), .axi_arready(axi_arready), .axi_araddr(16'd0),
    .axi_rvalid(axi_rvalid), .axi_rready(1'b1), .axi_rdata(), .axi_rresp(axi_rresp),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(10'd0),
    .scan_out(scan_out)
  );

  initial begin
    unknown_cycles = 0;
    repeat (16) @(negedge core_clk);
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;

    // SETTLE, THEN WATCH THROUGH THE SWEEP
    repeat (12) @(negedge core_clk);
    for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
      @(negedge core_clk);
      if ((^{sel_valid, aps_valid, alarm_irq, alarm_status, axi_phase, axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rresp, scan_out}) === 1'bx) begin
        unknown_cycles = unknown_cycles + 1;
        if (unknown_cycles < 4)
          $display("XCHECK unknown control output at cycle %0d: sel_valid=%b aps_valid=%b irq=%b status=%h phase=%b aw=%b w=%b b=%b/%b ar=%b r=%b/%b", cycle, sel_valid, aps_valid, alarm_irq, alarm_status, axi_phase, axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rresp);
      end
    end

    if (unknown_cycles == 0)
      $display("XCHECK PASS: 400 cycles after reset with every control output known");
    else
      $display("XCHECK FAIL: %0d cycles with an unknown control output", unknown_cycles);
    $finish;
  end

endmodule
