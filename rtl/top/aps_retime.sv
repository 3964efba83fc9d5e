// Port and control retiming registers between one slice and the top.
module aps_retime (
  input  logic         clk,
  input  logic         rst_n,

  // Top ports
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

  // Top side
  input  logic         tick_ms,
  input  logic         tick_s,
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [9:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic         cfg_err,
  output logic [31:0]  cfg_rdata,
  output logic         cfg_ready,
  output logic [3:0]   alm_status,

  // Slice side
  output logic         slice_rst_n,
  output logic         slice_wk_valid,
  output logic [131:0] slice_wk_data,
  output logic [4:0]   slice_wk_slot,
  output logic         slice_pt_valid,
  output logic [131:0] slice_pt_data,
  output logic [4:0]   slice_pt_slot,
  input  logic         slice_sel_valid,
  input  logic [131:0] slice_sel_data,
  input  logic [4:0]   slice_sel_slot,
  input  logic         slice_aps_valid,
  input  logic [47:0]  slice_aps_data,
  output logic         slice_aps_ready,
  output logic         slice_tick_ms,
  output logic         slice_tick_s,
  output logic         slice_cfg_req,
  output logic         slice_cfg_we,
  output logic [9:0]   slice_cfg_addr,
  output logic [31:0]  slice_cfg_wdata,
  input  logic         slice_cfg_ack,
  input  logic         slice_cfg_err,
  input  logic [31:0]  slice_cfg_rdata,
  input  logic         slice_cfg_ready,
  input  logic [3:0]   slice_alm_status
);

  logic        skid_valid;
  logic [47:0] skid_data;
  logic        out_free;
  logic        push;

  // SLICE RESET
  // Every slice has a reset register of its own beside it. Without keep,
  // synthesis merges the copies into one register that drives the whole die.
  (* keep *)
  always_ff @(posedge clk)
    slice_rst_n <= rst_n;

  // COPY PORTS
  always_ff @(posedge clk)
    if (!rst_n) begin
      slice_wk_valid <= 1'b0;
      slice_pt_valid <= 1'b0;
    end else begin
      slice_wk_valid <= wk_valid;
      slice_pt_valid <= pt_valid;
    end

  always_ff @(posedge clk) begin
    slice_wk_data <= wk_data;
    slice_wk_slot <= wk_slot;
    slice_pt_data <= pt_data;
    slice_pt_slot <= pt_slot;
  end

  // SELECTED PORT
  always_ff @(posedge clk)
    if (!rst_n)
      sel_valid <= 1'b0;
    else
      sel_valid <= slice_sel_valid;

  always_ff @(posedge clk) begin
    sel_data <= slice_sel_data;
    sel_slot <= slice_sel_slot;
  end

  // APS SKID BUFFER
  // The ready towards the slice is registered and drops only when the skid
  // entry fills, so a message sent while it is high always has room.
  assign out_free = ~aps_valid | aps_ready;
  assign push = slice_aps_valid & slice_aps_ready;

  always_ff @(posedge clk)
    if (!rst_n) begin
      aps_valid <= 1'b0;
      skid_valid <= 1'b0;
      slice_aps_ready <= 1'b0;
    end else begin
      if (out_free)
        aps_valid <= skid_valid | push;
      if (out_free)
        skid_valid <= 1'b0;
      else if (push)
        skid_valid <= 1'b1;
      slice_aps_ready <= out_free | ~(skid_valid | push);
    end

  // Only the port data register waits for aps_ready, to keep its fanout small.
  always_ff @(posedge clk) begin
    if (push)
      skid_data <= slice_aps_data;
    if (out_free)
      aps_data <= skid_valid ? skid_data : slice_aps_data;
  end

  // TIMER TICKS
  always_ff @(posedge clk)
    if (!rst_n) begin
      slice_tick_ms <= 1'b0;
      slice_tick_s <= 1'b0;
    end else begin
      slice_tick_ms <= tick_ms;
      slice_tick_s <= tick_s;
    end

  // CONFIGURATION BUS
  always_ff @(posedge clk)
    if (!rst_n) begin
      slice_cfg_req <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_ready <= 1'b0;
      alm_status <= 4'd0;
    end else begin
      slice_cfg_req <= cfg_req;
      cfg_ack <= slice_cfg_ack;
      cfg_ready <= slice_cfg_ready;
      alm_status <= slice_alm_status;
    end

  // Every slice has its own write bus registers beside it, kept for the same
  // reason as its reset register. Merged, one set drove the slices of every
  // column.
  (* keep *)
  always_ff @(posedge clk) begin
    slice_cfg_we <= cfg_we;
    slice_cfg_addr <= cfg_addr;
    slice_cfg_wdata <= cfg_wdata;
  end

  always_ff @(posedge clk) begin
    cfg_err <= slice_cfg_err;
    cfg_rdata <= slice_cfg_rdata;
  end

endmodule
