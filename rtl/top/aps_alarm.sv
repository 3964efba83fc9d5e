// Sticky, masked and live alarm summary of the slices.
module aps_alarm (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] alm_status,      // four bits a slice, registered at the top
  input  logic        sticky_we,
  input  logic        mask_we,
  input  logic [31:0] wdata,
  output logic [31:0] alarm_sticky,
  output logic [31:0] alarm_mask,

  output logic        alarm_irq,
  output logic [31:0] alarm_status
);

  logic [31:0] sticky_clear;

  // STICKY AND MASK
  // A 1 written while the alarm is still high clears the bit for one cycle.
  assign sticky_clear = sticky_we ? wdata : 32'd0;

  always_ff @(posedge clk)
    if (!rst_n) begin
      alarm_sticky <= 32'd0;
      alarm_mask <= 32'd0;
    end else begin
      alarm_sticky <= (alarm_sticky | alm_status) & ~sticky_clear;
      if (mask_we)
        alarm_mask <= wdata;
    end

  // PORT REGISTERS
  always_ff @(posedge clk)
    if (!rst_n) begin
      alarm_irq <= 1'b0;
      alarm_status <= 32'd0;
    end else begin
      alarm_irq <= |(alarm_sticky & ~alarm_mask);
      alarm_status <= alm_status;
    end

endmodule
