// AXI4-Lite slave with one write and one read outstanding.
module aps_axil (
  input  logic        clk,             // axi_clk
  input  logic        rst_n,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [15:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [15:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // To the register bridge
  output logic        wr_start,
  output logic [15:2] wr_addr,
  output logic [31:0] wr_data,
  output logic        rd_start,
  output logic [15:2] rd_addr,
  input  logic        wr_done,
  input  logic        rd_done,
  input  logic        done_err,
  input  logic [31:0] done_rdata
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic aw_take;
  logic w_take;
  logic b_take;
  logic ar_take;
  logic r_take;
  logic aw_full;
  logic w_full;
  logic strobe_full;
  logic wr_sent;
  logic ar_full;
  logic rd_sent;
  logic wr_captured;
  logic aw_full_next;
  logic w_full_next;
  logic ar_full_next;

  assign aw_take = axi_awvalid & axi_awready;
  assign w_take = axi_wvalid & axi_wready;
  assign b_take = axi_bvalid & axi_bready;
  assign ar_take = axi_arvalid & axi_arready;
  assign r_take = axi_rvalid & axi_rready;

  // WRITE ADDRESS AND DATA
  assign aw_full_next = (aw_full | aw_take) & ~b_take;
  assign w_full_next = (w_full | w_take) & ~b_take;
  assign wr_captured = aw_full & w_full & ~wr_sent;

  always_ff @(posedge clk)
    if (!rst_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      wr_sent <= 1'b0;
      wr_start <= 1'b0;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      axi_awready <= ~aw_full_next;
      axi_wready <= ~w_full_next;
      wr_sent <= (wr_sent | wr_captured) & ~b_take;
      wr_start <= wr_captured & strobe_full;
    end

  always_ff @(posedge clk) begin
    if (aw_take)
      wr_addr <= axi_awaddr[15:2];
    if (w_take) begin
      wr_data <= axi_wdata;
      strobe_full <= (axi_wstrb == 4'hF);
    end
  end

  // WRITE RESPONSE
  // A write with a partial strobe is answered here and changes nothing.
  always_ff @(posedge clk)
    if (!rst_n) begin
      axi_bvalid <= 1'b0;
      axi_bresp <= RESP_OKAY;
    end else if (wr_captured && !strobe_full) begin
      axi_bvalid <= 1'b1;
      axi_bresp <= RESP_SLVERR;
    end else if (wr_done) begin
      axi_bvalid <= 1'b1;
      axi_bresp <= done_err ? RESP_SLVERR : RESP_OKAY;
    end else if (b_take) begin
      axi_bvalid <= 1'b0;
    end

  // READ ADDRESS
  assign ar_full_next = (ar_full | ar_take) & ~r_take;

  always_ff @(posedge clk)
    if (!rst_n) begin
      ar_full <= 1'b0;
      axi_arready <= 1'b0;
      rd_sent <= 1'b0;
      rd_start <= 1'b0;
    end else begin
      ar_full <= ar_full_next;
      axi_arready <= ~ar_full_next;
      rd_sent <= (rd_sent | ar_full) & ~r_take;
      rd_start <= ar_full & ~rd_sent;
    end

  always_ff @(posedge clk)
    if (ar_take)
      rd_addr <= axi_araddr[15:2];

  // READ DATA
  always_ff @(posedge clk)
    if (!rst_n) begin
      axi_rvalid <= 1'b0;
      axi_rresp <= RESP_OKAY;
    end else if (rd_done) begin
      axi_rvalid <= 1'b1;
      axi_rresp <= done_err ? RESP_SLVERR : RESP_OKAY;
    end else if (r_take) begin
      axi_rvalid <= 1'b0;
    end

  always_ff @(posedge clk)
    if (rd_done)
      axi_rdata <= done_rdata;

endmodule
