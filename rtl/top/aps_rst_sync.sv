// Reset synchronizer: asynchronous assertion, release on the clock.
module aps_rst_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_early_n,  // after the asynchronous stages, for the other clock domain
  output logic rst_out_n
);

  logic [1:0] async_stage;
  logic [1:0] sync_stage;

  // ASYNCHRONOUS ASSERTION
  always_ff @(posedge clk or negedge rst_in_n)
    if (!rst_in_n)
      async_stage <= 2'b00;
    else
      async_stage <= {async_stage[0], 1'b1};

  // The last two stages have no reset, so the output also asserts on the clock.
  always_ff @(posedge clk)
    sync_stage <= {sync_stage[0], async_stage[1]};

  // SCAN BYPASS
  assign rst_early_n = test_mode ? rst_in_n : async_stage[1];
  assign rst_out_n = test_mode ? rst_in_n : sync_stage[1];

endmodule
