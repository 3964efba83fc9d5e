// AXI clock at half the core rate, gated from core_clk, with its phase flag.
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
  // The divider starts one cycle after por_n rises, and axi_phase marks every
  // rising edge of axi_clk from then on.
  always_ff @(posedge core_clk)
    if (!run)
      divided <= 1'b0;
    else
      divided <= ~divided;

  always_ff @(posedge core_clk)
    axi_phase <= por_n & (divided | ~run);

  // AXI CLOCK GATE
  // The gate passes the core_clk pulses at which divided rises, and every
  // pulse in test mode. Its tree then starts at a core_clk pin rather than
  // behind a register, and simulation samples core_clk to axi_clk transfers
  // at the edge the hardware does. While the divider is held the gate also
  // passes every pulse, so that the AXI side's reset synchronizers and
  // synchronous resets act during a power-on reset.
  aps_icg u_axi_gate (
    .clk         (core_clk),
    .enable      (~run | ~divided),
    .test_enable (test_mode),
    .gated_clk   (axi_clk)
  );

endmodule
