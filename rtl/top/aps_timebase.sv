// Millisecond and second ticks for the slice timers.
module aps_timebase (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        tick_ms_we,
  input  logic        tick_s_we,
  input  logic [31:0] wdata,
  output logic [31:0] tick_ms_cycles,  // TICK_MS
  output logic [9:0]  tick_s_ticks,    // TICK_S

  output logic        tick_ms,
  output logic        tick_s
);

  localparam logic [31:0] TICK_MS_RESET = 32'd1062500;
  localparam logic [31:0] TICK_MS_MIN = 32'd64;
  localparam logic [9:0] TICK_S_RESET = 10'd1000;

  logic [31:0] ms_left;
  logic [9:0]  s_left;
  logic        ms_end;
  logic        ms_fire;
  logic        s_end;
  logic [9:0]  s_reload;

  // REGISTERS
  always_ff @(posedge clk)
    if (!rst_n) begin
      tick_ms_cycles <= TICK_MS_RESET;
      tick_s_ticks <= TICK_S_RESET;
    end else begin
      if (tick_ms_we)
        tick_ms_cycles <= (wdata < TICK_MS_MIN) ? TICK_MS_MIN : wdata;
      if (tick_s_we)
        tick_s_ticks <= wdata[9:0];
    end

  // COUNTERS
  // A write restarts the count, so a short period takes effect at once. ms_end
  // is decoded a cycle early to keep the 32-bit compare off the reload path.
  assign ms_fire = ms_end & ~tick_ms_we;
  assign s_end = (s_left <= 10'd1);
  assign s_reload = (tick_s_ticks == 10'd0) ? 10'd1 : tick_s_ticks;

  always_ff @(posedge clk)
    if (!rst_n) begin
      ms_left <= TICK_MS_RESET;
      ms_end <= 1'b0;
    end else if (tick_ms_we) begin
      ms_left <= (wdata < TICK_MS_MIN) ? TICK_MS_MIN : wdata;
      ms_end <= 1'b0;
    end else if (ms_end) begin
      ms_left <= tick_ms_cycles;
      ms_end <= 1'b0;
    end else begin
      ms_left <= ms_left - 32'd1;
      ms_end <= (ms_left == 32'd2);
    end

  always_ff @(posedge clk)
    if (!rst_n)
      s_left <= TICK_S_RESET;
    else if (tick_s_we)
      s_left <= (wdata[9:0] == 10'd0) ? 10'd1 : wdata[9:0];
    else if (ms_fire && s_end)
      s_left <= s_reload;
    else if (ms_fire)
      s_left <= s_left - 10'd1;

  // TICKS
  always_ff @(posedge clk)
    if (!rst_n) begin
      tick_ms <= 1'b0;
      tick_s <= 1'b0;
    end else begin
      tick_ms <= ms_fire;
      tick_s <= ms_fire & s_end & ~tick_s_we;
    end

endmodule
