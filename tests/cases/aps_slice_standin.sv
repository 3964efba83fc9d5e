// Stand-in slice for the top unit tests only.
module aps_slice (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         wk_valid,
  input  logic [131:0] wk_data,
  input  logic [4:0]   wk_slot,
  input  logic         pt_valid,
  input  logic [131:0] pt_data,
  input  logic [4:0]   pt_slot,
  output logic         sel_valid,
  output logic [131:0] sel_data,
  output logic [4:0]   sel_slot,
  output logic         aps_valid,
  output logic [47:0]  aps_data,
  input  logic         aps_ready,
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [9:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic         cfg_err,
  output logic [31:0]  cfg_rdata,
  output logic         cfg_ready,
  output logic [3:0]   alm_status,
  input  logic         tick_ms,
  input  logic         tick_s,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);
  // test knobs, set by hierarchical reference
  int unsigned sweep_cycles = 64;
  int unsigned ack_delay = 3;
  int unsigned aps_rate = 100;      // percent of cycles with a new message offered
  bit          aps_enable = 0;
  bit          protocol_error = 0;
  int unsigned tick_ms_count = 0;
  int unsigned tick_s_count = 0;

  logic        rst_q;
  int unsigned sweep_left;
  int unsigned busy_left;
  logic        busy_we;
  logic [9:0]  busy_addr;
  logic [31:0] busy_wdata;
  logic [31:0] regs [4];
  logic [39:0] aps_count;

  always_ff @(posedge core_clk) rst_q <= rst_n;

  // sweep and ready
  always_ff @(posedge core_clk)
    if (!rst_q) begin
      sweep_left <= sweep_cycles;
      cfg_ready <= 1'b0;
    end else if (sweep_left != 0) begin
      sweep_left <= sweep_left - 1;
      cfg_ready <= 1'b0;
    end else
      cfg_ready <= 1'b1;

  // cfg bus: word 0 ID, 1 RO 0x1000+addr... words 2,3 RW, 3[3:0] drives alm_status
  always_ff @(posedge core_clk)
    if (!rst_q) begin
      busy_left <= 0;
      cfg_ack <= 1'b0;
      regs[2] <= 32'd0;
      regs[3] <= 32'd0;
    end else begin
      cfg_ack <= 1'b0;
      if (cfg_req) begin
        if (!cfg_ready || busy_left != 0) protocol_error <= 1;
        busy_left <= ack_delay - 1;
        busy_we <= cfg_we;
        busy_addr <= cfg_addr;
        busy_wdata <= cfg_wdata;
      end else if (busy_left > 1) begin
        busy_left <= busy_left - 1;
      end else if (busy_left == 1) begin
        busy_left <= 0;
        cfg_ack <= 1'b1;
        cfg_err <= busy_addr > 10'd3;
        cfg_rdata <= 32'd0;
        if (busy_we && busy_addr >= 10'd2 && busy_addr <= 10'd3)
          regs[busy_addr[1:0]] <= busy_wdata;
        if (!busy_we && busy_addr == 10'd0) cfg_rdata <= 32'h534C0001;
        if (!busy_we && busy_addr == 10'd1) cfg_rdata <= 32'h5A000000;
        if (!busy_we && busy_addr >= 10'd2 && busy_addr <= 10'd3) cfg_rdata <= regs[busy_addr[1:0]];
      end
    end

  assign alm_status = cfg_ready ? regs[3][3:0] : 4'd0;

  // selected port: one register on the working copy
  always_ff @(posedge core_clk) begin
    sel_valid <= rst_q & wk_valid;
    sel_data <= wk_data ^ pt_data;
    sel_slot <= wk_slot;
  end

  // APS messages: a numbered sequence, valid held until taken
  always_ff @(posedge core_clk)
    if (!rst_q) begin
      aps_valid <= 1'b0;
      aps_count <= 40'd0;
    end else begin
      if (!aps_valid || aps_ready) begin
        if (aps_enable && cfg_ready && ($urandom % 100) < aps_rate) begin
          aps_valid <= 1'b1;
          aps_data <= {8'd0, aps_count};
          aps_count <= aps_count + 1;
        end else
          aps_valid <= 1'b0;
      end
    end

  always_ff @(posedge core_clk) begin
    if (tick_ms) tick_ms_count <= tick_ms_count + 1;
    if (tick_s) tick_s_count <= tick_s_count + 1;
  end

  assign scan_out = scan_en ? scan_in : 8'd0;
endmodule
