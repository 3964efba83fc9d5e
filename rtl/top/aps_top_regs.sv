// Top register window on the core side of the register bridge.
module aps_top_regs #(
  parameter int NUM_SLICES = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,        // word address in window 0
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_err,
  output logic [31:0] reg_rdata,

  output logic        tick_ms_we,
  output logic        tick_s_we,
  output logic        sticky_we,
  output logic        mask_we,
  input  logic [31:0] tick_ms_cycles,
  input  logic [9:0]  tick_s_ticks,
  input  logic [31:0] alarm_sticky,
  input  logic [31:0] alarm_mask,
  input  logic [31:0] alarm_live
);

  localparam logic [31:0] ID_VALUE = 32'h4150_5301;

  // Word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_SLICES = 10'h001;
  localparam logic [9:0] ADDR_TICK_MS = 10'h002;
  localparam logic [9:0] ADDR_TICK_S = 10'h003;
  localparam logic [9:0] ADDR_STICKY = 10'h004;
  localparam logic [9:0] ADDR_MASK = 10'h005;
  localparam logic [9:0] ADDR_LIVE = 10'h006;
  localparam logic [9:0] ADDR_SCRATCH = 10'h007;

  logic [31:0] scratch;
  logic        write;
  logic        mapped;
  logic        scratch_we;
  logic [31:0] read_value;

  // DECODE
  // Write strobes are registered and land with the ack.
  assign write = reg_req & reg_we;
  assign mapped = (reg_addr[9:3] == 7'd0);

  always_ff @(posedge clk)
    if (!rst_n) begin
      tick_ms_we <= 1'b0;
      tick_s_we <= 1'b0;
      sticky_we <= 1'b0;
      mask_we <= 1'b0;
      scratch_we <= 1'b0;
    end else begin
      tick_ms_we <= write & (reg_addr == ADDR_TICK_MS);
      tick_s_we <= write & (reg_addr == ADDR_TICK_S);
      sticky_we <= write & (reg_addr == ADDR_STICKY);
      mask_we <= write & (reg_addr == ADDR_MASK);
      scratch_we <= write & (reg_addr == ADDR_SCRATCH);
    end

  // SCRATCH
  always_ff @(posedge clk)
    if (!rst_n)
      scratch <= 32'd0;
    else if (scratch_we)
      scratch <= reg_wdata;

  // READ
  always_comb
    case (reg_addr)
      ADDR_ID:      read_value = ID_VALUE;
      ADDR_SLICES:  read_value = 32'(NUM_SLICES);
      ADDR_TICK_MS: read_value = tick_ms_cycles;
      ADDR_TICK_S:  read_value = {22'd0, tick_s_ticks};
      ADDR_STICKY:  read_value = alarm_sticky;
      ADDR_MASK:    read_value = alarm_mask;
      ADDR_LIVE:    read_value = alarm_live;
      ADDR_SCRATCH: read_value = scratch;
      default:      read_value = 32'd0;
    endcase

  always_ff @(posedge clk)
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_err <= 1'b0;
    end else begin
      reg_ack <= reg_req;
      reg_err <= reg_req & ~mapped;
    end

  // Reads of an unmapped word and every write answer zero.
  always_ff @(posedge clk)
    if (reg_req)
      reg_rdata <= reg_we ? 32'd0 : read_value;

endmodule
