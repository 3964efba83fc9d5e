// Core clock half of the register bridge: runs one access on a register window.
module aps_reg_bridge_core #(
  parameter int NUM_SLICES = 8
) (
  input  logic              clk,         // core_clk
  input  logic              rst_n,
  input  logic              por_n,       // power-on reset on this clock
  input  logic              axi_rst_n,   // AXI reset after its asynchronous stages

  // From the AXI half
  input  logic              req_valid,
  input  logic [3:0]        req_tag,
  input  logic              req_write,
  input  logic [15:2]       req_addr,
  input  logic [31:0]       req_wdata,
  output logic [3:0]        cpl_tag,
  output logic              cpl_err,
  output logic [31:0]       cpl_rdata,

  // Access held for the addressed window
  output logic              bus_we,
  output logic [9:0]        bus_addr,
  output logic [31:0]       bus_wdata,

  // Top registers
  output logic              reg_req,
  input  logic              reg_ack,
  input  logic              reg_err,
  input  logic [31:0]       reg_rdata,

  // Slice configuration buses, registered once on the way
  output logic [7:0]        cfg_req,
  input  logic [7:0]        cfg_ack,
  input  logic [7:0]        cfg_err,
  input  logic [7:0][31:0]  cfg_rdata,
  input  logic [7:0]        cfg_ready
);

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    WAIT
  } state_t;

  state_t      state;
  logic [1:0]  axi_seen;
  logic        axi_up;
  logic [3:0]  seen_tag;
  logic [3:0]  cur_tag;
  logic [3:0]  cur_window;
  logic        accept;
  logic        slices_ready;
  logic        window_top;
  logic        window_slice;
  logic [7:0]  window_select;
  logic        ack;
  logic        ack_err;
  logic [31:0] ack_rdata;
  logic        refuse;

  // AXI RESET VIEW
  // The AXI reset is seen here two to three cycles after its port falls, before
  // it clears the AXI half, so no request is taken from a half being reset.
  always_ff @(posedge clk)
    axi_seen <= {axi_seen[0], axi_rst_n};

  assign axi_up = axi_seen[1];

  // ACCEPT
  // A request is new while its tag differs from the last one taken. The last
  // tags taken and completed are cleared only at power-on, so a request taken
  // before a core reset is not taken again after it.
  assign accept = (state == IDLE) & axi_up & req_valid & (req_tag != seen_tag);

  always_ff @(posedge clk)
    if (!por_n)
      seen_tag <= 4'd0;
    else if (accept)
      seen_tag <= req_tag;

  always_ff @(posedge clk)
    if (accept) begin
      cur_tag <= req_tag;
      cur_window <= req_addr[15:12];
      bus_we <= req_write;
      bus_addr <= req_addr[11:2];
      bus_wdata <= req_wdata;
    end

  // DECODE
  // Every present slice must have ended its clearing sweep, and a slice
  // access before that would wait for an ack that never comes.
  assign slices_ready = &cfg_ready[NUM_SLICES-1:0];
  assign window_top = (cur_window == 4'd0);
  assign window_slice = (cur_window != 4'd0) & (32'(cur_window) <= NUM_SLICES);

  always_comb
    for (int i = 0; i < 8; i++)
      window_select[i] = (32'(cur_window) == i + 1) & (i < NUM_SLICES);

  assign refuse = (state == DECODE) & (~slices_ready | ~(window_top | window_slice));

  always_ff @(posedge clk)
    if (!rst_n)
      state <= IDLE;
    else
      case (state)
        IDLE:
          if (accept)
            state <= DECODE;
        DECODE:
          if (refuse)
            state <= IDLE;
          else
            state <= WAIT;
        WAIT:
          if (ack)
            state <= IDLE;
        default:
          state <= IDLE;
      endcase

  // ISSUE
  always_ff @(posedge clk)
    if (!rst_n) begin
      reg_req <= 1'b0;
      cfg_req <= 8'd0;
    end else begin
      reg_req <= (state == DECODE) & ~refuse & window_top;
      cfg_req <= ((state == DECODE) & ~refuse) ? window_select : 8'd0;
    end

  // ACK
  // Only the addressed window can answer, so the answers are merged by OR.
  always_comb begin
    ack = reg_ack;
    ack_err = reg_ack & reg_err;
    ack_rdata = reg_ack ? reg_rdata : 32'd0;
    for (int i = 0; i < NUM_SLICES; i++) begin
      ack = ack | cfg_ack[i];
      ack_err = ack_err | (cfg_ack[i] & cfg_err[i]);
      ack_rdata = ack_rdata | (cfg_ack[i] ? cfg_rdata[i] : 32'd0);
    end
  end

  // COMPLETION
  // Every error reads as zero.
  always_ff @(posedge clk)
    if (!por_n)
      cpl_tag <= 4'd0;
    else if (refuse || (state == WAIT && ack))
      cpl_tag <= cur_tag;

  always_ff @(posedge clk)
    if (refuse) begin
      cpl_err <= 1'b1;
      cpl_rdata <= 32'd0;
    end else if (state == WAIT && ack) begin
      cpl_err <= ack_err;
      cpl_rdata <= (ack_err || bus_we) ? 32'd0 : ack_rdata;
    end

endmodule
