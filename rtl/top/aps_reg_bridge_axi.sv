// AXI clock half of the register bridge: orders accesses and tags each request.
module aps_reg_bridge_axi (
  input  logic        clk,             // axi_clk
  input  logic        rst_n,
  input  logic        por_n,           // power-on reset on this clock
  input  logic        core_rst_n,      // core reset after its asynchronous stages

  // From the AXI4-Lite slave
  input  logic        wr_start,
  input  logic [15:2] wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_start,
  input  logic [15:2] rd_addr,
  output logic        wr_done,
  output logic        rd_done,
  output logic        done_err,
  output logic [31:0] done_rdata,

  // To the core half
  output logic        req_valid,
  output logic [3:0]  req_tag,
  output logic        req_write,
  output logic [15:2] req_addr,
  output logic [31:0] req_wdata,
  input  logic [3:0]  cpl_tag,
  input  logic        cpl_err,
  input  logic [31:0] cpl_rdata
);

  logic [1:0]  core_seen;
  logic        core_up;
  logic        wr_pending;
  logic        rd_pending;
  logic [15:2] wr_addr_held;
  logic [31:0] wr_data_held;
  logic [15:2] rd_addr_held;
  logic        issue;
  logic        issue_write;
  logic        send;
  logic        refuse;
  logic        matched;
  logic        finish;

  // CORE RESET VIEW
  // Two registers make the assertion synchronous to axi_clk.
  always_ff @(posedge clk)
    core_seen <= {core_seen[0], core_rst_n};

  assign core_up = core_seen[1];

  // PENDING ACCESSES
  // A write goes before a read that is pending with it. While the core domain
  // is in reset an access is refused here and never reaches the core half.
  assign issue = ~req_valid & (wr_pending | rd_pending);
  assign issue_write = wr_pending;
  assign send = issue & core_up;
  assign refuse = issue & ~core_up;
  assign matched = req_valid & (cpl_tag == req_tag);
  assign finish = req_valid & (matched | ~core_up);

  always_ff @(posedge clk)
    if (!rst_n) begin
      wr_pending <= 1'b0;
      rd_pending <= 1'b0;
    end else begin
      if (wr_start)
        wr_pending <= 1'b1;
      else if (issue && issue_write)
        wr_pending <= 1'b0;
      if (rd_start)
        rd_pending <= 1'b1;
      else if (issue && !issue_write)
        rd_pending <= 1'b0;
    end

  always_ff @(posedge clk) begin
    if (wr_start) begin
      wr_addr_held <= wr_addr;
      wr_data_held <= wr_data;
    end
    if (rd_start)
      rd_addr_held <= rd_addr;
  end

  // REQUEST
  // The tag is cleared only at power-on and advances with every request, so a
  // completion of an access made before an AXI reset never matches a new one.
  always_ff @(posedge clk)
    if (!por_n)
      req_tag <= 4'd0;
    else if (send)
      req_tag <= req_tag + 4'd1;

  always_ff @(posedge clk)
    if (!rst_n)
      req_valid <= 1'b0;
    else if (send)
      req_valid <= 1'b1;
    else if (finish)
      req_valid <= 1'b0;

  always_ff @(posedge clk)
    if (send) begin
      req_write <= issue_write;
      req_addr <= issue_write ? wr_addr_held : rd_addr_held;
      req_wdata <= wr_data_held;
    end

  // COMPLETION
  // A request still open when the core reset is seen is answered here with an
  // error, and its late completion, if any, is ignored by tag.
  always_ff @(posedge clk)
    if (!rst_n) begin
      wr_done <= 1'b0;
      rd_done <= 1'b0;
    end else begin
      wr_done <= (finish & req_write) | (refuse & issue_write);
      rd_done <= (finish & ~req_write) | (refuse & ~issue_write);
    end

  always_ff @(posedge clk)
    if (finish || refuse) begin
      done_err <= ~matched | cpl_err;
      done_rdata <= matched ? cpl_rdata : 32'd0;
    end

endmodule
