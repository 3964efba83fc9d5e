// Divide-by-two AXI clock with its phase flag and the scan clock mux.
module aps_clk_div (
  input  logic core_clk,
  input  logic rst_core_n,  // core reset, synchronized
  input  logic rst_axi_n,   // AXI reset port, synchronized on core_clk
  input  logic test_mode,
  output logic por_n,       // low while both resets are asserted
  output logic axi_clk,
  output logic axi_phase
);

  logic run;
  logic divided;

  // POWER-ON RESET
  always_ff @(posedge core_clk) begin
    por_n <= rst_core_n | rst_axi_n;
    run <= por_n;
  end

  // DIVIDER
  // The divider starts one cycle after por_n rises, so axi_phase also marks the
  // first rising edge of axi_clk.
  always_ff @(posedge core_clk)
    if (!run)
      divided <= 1'b0;
    else
      divided <= ~divided;

  always_ff @(posedge core_clk)
    axi_phase <= por_n & (divided | ~run);

  aps_icg u_axi_gate (
    .clk         (core_clk),
    .enable      (run & ~divided),
    .test_enable (test_mode),
    .gated_clk   (axi_clk)
  );

endmodule
