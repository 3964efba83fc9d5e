// Top level: eight slice sites, AXI4-Lite register port, timebase and alarms.
module aps_top #(
  parameter int NUM_SLICES = 6
) (
  input  logic         core_clk,
  input  logic         rst_core_n,
  input  logic         rst_axi_n,

  input  logic         wk0_valid,
  input  logic [131:0] wk0_data,
  input  logic [4:0]   wk0_slot,
  input  logic         pt0_valid,
  input  logic [131:0] pt0_data,
  input  logic [4:0]   pt0_slot,
  output logic         sel0_valid,
  output logic [131:0] sel0_data,
  output logic [4:0]   sel0_slot,
  output logic         aps0_valid,
  output logic [47:0]  aps0_data,
  input  logic         aps0_ready,

  input  logic         wk1_valid,
  input  logic [131:0] wk1_data,
  input  logic [4:0]   wk1_slot,
  input  logic         pt1_valid,
  input  logic [131:0] pt1_data,
  input  logic [4:0]   pt1_slot,
  output logic         sel1_valid,
  output logic [131:0] sel1_data,
  output logic [4:0]   sel1_slot,
  output logic         aps1_valid,
  output logic [47:0]  aps1_data,
  input  logic         aps1_ready,

  input  logic         wk2_valid,
  input  logic [131:0] wk2_data,
  input  logic [4:0]   wk2_slot,
  input  logic         pt2_valid,
  input  logic [131:0] pt2_data,
  input  logic [4:0]   pt2_slot,
  output logic         sel2_valid,
  output logic [131:0] sel2_data,
  output logic [4:0]   sel2_slot,
  output logic         aps2_valid,
  output logic [47:0]  aps2_data,
  input  logic         aps2_ready,

  input  logic         wk3_valid,
  input  logic [131:0] wk3_data,
  input  logic [4:0]   wk3_slot,
  input  logic         pt3_valid,
  input  logic [131:0] pt3_data,
  input  logic [4:0]   pt3_slot,
  output logic         sel3_valid,
  output logic [131:0] sel3_data,
  output logic [4:0]   sel3_slot,
  output logic         aps3_valid,
  output logic [47:0]  aps3_data,
  input  logic         aps3_ready,

  input  logic         wk4_valid,
  input  logic [131:0] wk4_data,
  input  logic [4:0]   wk4_slot,
  input  logic         pt4_valid,
  input  logic [131:0] pt4_data,
  input  logic [4:0]   pt4_slot,
  output logic         sel4_valid,
  output logic [131:0] sel4_data,
  output logic [4:0]   sel4_slot,
  output logic         aps4_valid,
  output logic [47:0]  aps4_data,
  input  logic         aps4_ready,

  input  logic         wk5_valid,
  input  logic [131:0] wk5_data,
  input  logic [4:0]   wk5_slot,
  input  logic         pt5_valid,
  input  logic [131:0] pt5_data,
  input  logic [4:0]   pt5_slot,
  output logic         sel5_valid,
  output logic [131:0] sel5_data,
  output logic [4:0]   sel5_slot,
  output logic         aps5_valid,
  output logic [47:0]  aps5_data,
  input  logic         aps5_ready,

  input  logic         wk6_valid,
  input  logic [131:0] wk6_data,
  input  logic [4:0]   wk6_slot,
  input  logic         pt6_valid,
  input  logic [131:0] pt6_data,
  input  logic [4:0]   pt6_slot,
  output logic         sel6_valid,
  output logic [131:0] sel6_data,
  output logic [4:0]   sel6_slot,
  output logic         aps6_valid,
  output logic [47:0]  aps6_data,
  input  logic         aps6_ready,

  input  logic         wk7_valid,
  input  logic [131:0] wk7_data,
  input  logic [4:0]   wk7_slot,
  input  logic         pt7_valid,
  input  logic [131:0] pt7_data,
  input  logic [4:0]   pt7_slot,
  output logic         sel7_valid,
  output logic [131:0] sel7_data,
  output logic [4:0]   sel7_slot,
  output logic         aps7_valid,
  output logic [47:0]  aps7_data,
  input  logic         aps7_ready,

  output logic         alarm_irq,
  output logic [31:0]  alarm_status,
  output logic         axi_phase,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [15:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [15:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out
);

  // SLICE PORTS
  logic [7:0]        wk_valid;
  logic [7:0][131:0] wk_data;
  logic [7:0][4:0]   wk_slot;
  logic [7:0]        pt_valid;
  logic [7:0][131:0] pt_data;
  logic [7:0][4:0]   pt_slot;
  logic [7:0]        sel_valid;
  logic [7:0][131:0] sel_data;
  logic [7:0][4:0]   sel_slot;
  logic [7:0]        aps_valid;
  logic [7:0][47:0]  aps_data;
  logic [7:0]        aps_ready;

  assign wk_valid = {wk7_valid, wk6_valid, wk5_valid, wk4_valid, wk3_valid, wk2_valid, wk1_valid, wk0_valid};
  assign wk_data = {wk7_data, wk6_data, wk5_data, wk4_data, wk3_data, wk2_data, wk1_data, wk0_data};
  assign wk_slot = {wk7_slot, wk6_slot, wk5_slot, wk4_slot, wk3_slot, wk2_slot, wk1_slot, wk0_slot};
  assign pt_valid = {pt7_valid, pt6_valid, pt5_valid, pt4_valid, pt3_valid, pt2_valid, pt1_valid, pt0_valid};
  assign pt_data = {pt7_data, pt6_data, pt5_data, pt4_data, pt3_data, pt2_data, pt1_data, pt0_data};
  assign pt_slot = {pt7_slot, pt6_slot, pt5_slot, pt4_slot, pt3_slot, pt2_slot, pt1_slot, pt0_slot};
  assign aps_ready = {aps7_ready, aps6_ready, aps5_ready, aps4_ready, aps3_ready, aps2_ready, aps1_ready, aps0_ready};

  assign {sel7_valid, sel6_valid, sel5_valid, sel4_valid, sel3_valid, sel2_valid, sel1_valid, sel0_valid} = sel_valid;
  assign {sel7_data, sel6_data, sel5_data, sel4_data, sel3_data, sel2_data, sel1_data, sel0_data} = sel_data;
  assign {sel7_slot, sel6_slot, sel5_slot, sel4_slot, sel3_slot, sel2_slot, sel1_slot, sel0_slot} = sel_slot;
  assign {aps7_valid, aps6_valid, aps5_valid, aps4_valid, aps3_valid, aps2_valid, aps1_valid, aps0_valid} = aps_valid;
  assign {aps7_data, aps6_data, aps5_data, aps4_data, aps3_data, aps2_data, aps1_data, aps0_data} = aps_data;

  // CLOCKS AND RESETS
  logic axi_clk;
  logic core_rst_n;         // core_clk domain
  logic core_rst_early_n;
  logic axi_sync_rst_n;
  logic axi_rst_early_n;
  logic axi_rst_core_n;     // AXI reset port on core_clk, for the power-on reset only
  logic por_n;
  logic por_axi_n;
  logic axi_rst_n;          // axi_clk domain

  aps_rst_sync u_core_rst (
    .clk         (core_clk),
    .rst_in_n    (rst_core_n),
    .test_mode   (test_mode),
    .rst_early_n (core_rst_early_n),
    .rst_out_n   (core_rst_n)
  );

  aps_rst_sync u_axi_rst_core (
    .clk         (core_clk),
    .rst_in_n    (rst_axi_n),
    .test_mode   (test_mode),
    .rst_early_n (),
    .rst_out_n   (axi_rst_core_n)
  );

  aps_clk_div u_clk_div (
    .core_clk   (core_clk),
    .rst_core_n (core_rst_n),
    .rst_axi_n  (axi_rst_core_n),
    .test_mode  (test_mode),
    .por_n      (por_n),
    .axi_clk    (axi_clk),
    .axi_phase  (axi_phase)
  );

  aps_rst_sync u_axi_rst (
    .clk         (axi_clk),
    .rst_in_n    (rst_axi_n),
    .test_mode   (test_mode),
    .rst_early_n (axi_rst_early_n),
    .rst_out_n   (axi_sync_rst_n)
  );

  // axi_clk passes every core_clk pulse during power-on, and u_axi_rst can
  // release before the divider runs again. This synchronizer holds the AXI
  // domain in reset until two divided axi_clk edges after power-on, so the
  // AXI logic never runs at the core rate.
  aps_rst_sync u_por_axi (
    .clk         (axi_clk),
    .rst_in_n    (por_n),
    .test_mode   (test_mode),
    .rst_early_n (),
    .rst_out_n   (por_axi_n)
  );

  assign axi_rst_n = axi_sync_rst_n & por_axi_n;

  // CORE RESET BY COLUMN
  // Each slice column (slice index mod 4) takes the core reset through a
  // register of its own, so that no reset path runs from the west region to a
  // strip in one cycle. The registers are kept apart like the slice reset
  // registers, and test_mode bypasses them with the synchronizers so that a
  // reset still acts at the next edge.
  logic [3:0] column_rst_n;

  for (genvar c = 0; c < 4; c++) begin : g_column
    logic rst_stage_n;

    (* keep *)
    always_ff @(posedge core_clk)
      rst_stage_n <= core_rst_n;

    assign column_rst_n[c] = test_mode ? core_rst_n : rst_stage_n;
  end

  // AXI4-LITE SLAVE
  logic        wr_start;
  logic [15:2] wr_addr;
  logic [31:0] wr_data;
  logic        rd_start;
  logic [15:2] rd_addr;
  logic        wr_done;
  logic        rd_done;
  logic        done_err;
  logic [31:0] done_rdata;

  aps_axil u_axil (
    .clk         (axi_clk),
    .rst_n       (axi_rst_n),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .wr_start    (wr_start),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .rd_start    (rd_start),
    .rd_addr     (rd_addr),
    .wr_done     (wr_done),
    .rd_done     (rd_done),
    .done_err    (done_err),
    .done_rdata  (done_rdata)
  );

  // REGISTER BRIDGE
  logic        req_valid;
  logic [3:0]  req_tag;
  logic        req_write;
  logic [15:2] req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  cpl_tag;
  logic        cpl_err;
  logic [31:0] cpl_rdata;

  aps_reg_bridge_axi u_bridge_axi (
    .clk        (axi_clk),
    .rst_n      (axi_rst_n),
    .por_n      (por_axi_n),
    .core_rst_n (core_rst_early_n),
    .wr_start   (wr_start),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .rd_start   (rd_start),
    .rd_addr    (rd_addr),
    .wr_done    (wr_done),
    .rd_done    (rd_done),
    .done_err   (done_err),
    .done_rdata (done_rdata),
    .req_valid  (req_valid),
    .req_tag    (req_tag),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .cpl_tag    (cpl_tag),
    .cpl_err    (cpl_err),
    .cpl_rdata  (cpl_rdata)
  );

  logic             bus_we;
  logic [9:0]       bus_addr;
  logic [31:0]      bus_wdata;
  logic             reg_req;
  logic             reg_ack;
  logic             reg_err;
  logic [31:0]      reg_rdata;
  logic [7:0]       cfg_req;
  logic [7:0]       cfg_ack;
  logic [7:0]       cfg_err;
  logic [7:0][31:0] cfg_rdata;
  logic [7:0]       cfg_ready;

  aps_reg_bridge_core #(
    .NUM_SLICES (NUM_SLICES)
  ) u_bridge_core (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .por_n     (por_n),
    .axi_rst_n (axi_rst_early_n),
    .req_valid (req_valid),
    .req_tag   (req_tag),
    .req_write (req_write),
    .req_addr  (req_addr),
    .req_wdata (req_wdata),
    .cpl_tag   (cpl_tag),
    .cpl_err   (cpl_err),
    .cpl_rdata (cpl_rdata),
    .bus_we    (bus_we),
    .bus_addr  (bus_addr),
    .bus_wdata (bus_wdata),
    .reg_req   (reg_req),
    .reg_ack   (reg_ack),
    .reg_err   (reg_err),
    .reg_rdata (reg_rdata),
    .cfg_req   (cfg_req),
    .cfg_ack   (cfg_ack),
    .cfg_err   (cfg_err),
    .cfg_rdata (cfg_rdata),
    .cfg_ready (cfg_ready)
  );

  // TOP REGISTERS
  logic             tick_ms_we;
  logic             tick_s_we;
  logic             sticky_we;
  logic             mask_we;
  logic [31:0]      tick_ms_cycles;
  logic [9:0]       tick_s_ticks;
  logic [31:0]      alarm_sticky;
  logic [31:0]      alarm_mask;
  logic             tick_ms;
  logic             tick_s;
  logic [7:0][3:0]  alm_status;

  aps_top_regs #(
    .NUM_SLICES (NUM_SLICES)
  ) u_top_regs (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .reg_req        (reg_req),
    .reg_we         (bus_we),
    .reg_addr       (bus_addr),
    .reg_wdata      (bus_wdata),
    .reg_ack        (reg_ack),
    .reg_err        (reg_err),
    .reg_rdata      (reg_rdata),
    .tick_ms_we     (tick_ms_we),
    .tick_s_we      (tick_s_we),
    .sticky_we      (sticky_we),
    .mask_we        (mask_we),
    .tick_ms_cycles (tick_ms_cycles),
    .tick_s_ticks   (tick_s_ticks),
    .alarm_sticky   (alarm_sticky),
    .alarm_mask     (alarm_mask),
    .alarm_live     (alarm_status)
  );

  aps_timebase u_timebase (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .tick_ms_we     (tick_ms_we),
    .tick_s_we      (tick_s_we),
    .wdata          (bus_wdata),
    .tick_ms_cycles (tick_ms_cycles),
    .tick_s_ticks   (tick_s_ticks),
    .tick_ms        (tick_ms),
    .tick_s         (tick_s)
  );

  aps_alarm u_alarm (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .alm_status   (alm_status),
    .sticky_we    (sticky_we),
    .mask_we      (mask_we),
    .wdata        (bus_wdata),
    .alarm_sticky (alarm_sticky),
    .alarm_mask   (alarm_mask),
    .alarm_irq    (alarm_irq),
    .alarm_status (alarm_status)
  );

  // SLICES
  // Scan chains 0 to 7 run through the slices in order. The last slice's
  // outputs and the top's own chains 8 and 9 are joined to scan_out by the flow.
  logic [8:0][7:0] scan_chain;

  assign scan_chain[0] = scan_in[7:0];
  assign scan_out = 10'd0;

  for (genvar i = 0; i < 8; i++) begin : g_slice
    if (i < NUM_SLICES) begin : g_present
      logic         slice_rst_n;
      logic         slice_wk_valid;
      logic [131:0] slice_wk_data;
      logic [4:0]   slice_wk_slot;
      logic         slice_pt_valid;
      logic [131:0] slice_pt_data;
      logic [4:0]   slice_pt_slot;
      logic         slice_sel_valid;
      logic [131:0] slice_sel_data;
      logic [4:0]   slice_sel_slot;
      logic         slice_aps_valid;
      logic [47:0]  slice_aps_data;
      logic         slice_aps_ready;
      logic         slice_tick_ms;
      logic         slice_tick_s;
      logic         slice_cfg_req;
      logic         slice_cfg_we;
      logic [9:0]   slice_cfg_addr;
      logic [31:0]  slice_cfg_wdata;
      logic         slice_cfg_ack;
      logic         slice_cfg_err;
      logic [31:0]  slice_cfg_rdata;
      logic         slice_cfg_ready;
      logic [3:0]   slice_alm_status;

      aps_retime u_retime (
        .clk              (core_clk),
        .rst_n            (column_rst_n[i % 4]),
        .wk_valid         (wk_valid[i]),
        .wk_data          (wk_data[i]),
        .wk_slot          (wk_slot[i]),
        .pt_valid         (pt_valid[i]),
        .pt_data          (pt_data[i]),
        .pt_slot          (pt_slot[i]),
        .sel_valid        (sel_valid[i]),
        .sel_data         (sel_data[i]),
        .sel_slot         (sel_slot[i]),
        .aps_valid        (aps_valid[i]),
        .aps_data         (aps_data[i]),
        .aps_ready        (aps_ready[i]),
        .tick_ms          (tick_ms),
        .tick_s           (tick_s),
        .cfg_req          (cfg_req[i]),
        .cfg_we           (bus_we),
        .cfg_addr         (bus_addr),
        .cfg_wdata        (bus_wdata),
        .cfg_ack          (cfg_ack[i]),
        .cfg_err          (cfg_err[i]),
        .cfg_rdata        (cfg_rdata[i]),
        .cfg_ready        (cfg_ready[i]),
        .alm_status       (alm_status[i]),
        .slice_rst_n      (slice_rst_n),
        .slice_wk_valid   (slice_wk_valid),
        .slice_wk_data    (slice_wk_data),
        .slice_wk_slot    (slice_wk_slot),
        .slice_pt_valid   (slice_pt_valid),
        .slice_pt_data    (slice_pt_data),
        .slice_pt_slot    (slice_pt_slot),
        .slice_sel_valid  (slice_sel_valid),
        .slice_sel_data   (slice_sel_data),
        .slice_sel_slot   (slice_sel_slot),
        .slice_aps_valid  (slice_aps_valid),
        .slice_aps_data   (slice_aps_data),
        .slice_aps_ready  (slice_aps_ready),
        .slice_tick_ms    (slice_tick_ms),
        .slice_tick_s     (slice_tick_s),
        .slice_cfg_req    (slice_cfg_req),
        .slice_cfg_we     (slice_cfg_we),
        .slice_cfg_addr   (slice_cfg_addr),
        .slice_cfg_wdata  (slice_cfg_wdata),
        .slice_cfg_ack    (slice_cfg_ack),
        .slice_cfg_err    (slice_cfg_err),
        .slice_cfg_rdata  (slice_cfg_rdata),
        .slice_cfg_ready  (slice_cfg_ready),
        .slice_alm_status (slice_alm_status)
      );

      aps_slice u_slice (
        .core_clk   (core_clk),
        .rst_n      (slice_rst_n),
        .wk_valid   (slice_wk_valid),
        .wk_data    (slice_wk_data),
        .wk_slot    (slice_wk_slot),
        .pt_valid   (slice_pt_valid),
        .pt_data    (slice_pt_data),
        .pt_slot    (slice_pt_slot),
        .sel_valid  (slice_sel_valid),
        .sel_data   (slice_sel_data),
        .sel_slot   (slice_sel_slot),
        .aps_valid  (slice_aps_valid),
        .aps_data   (slice_aps_data),
        .aps_ready  (slice_aps_ready),
        .cfg_req    (slice_cfg_req),
        .cfg_we     (slice_cfg_we),
        .cfg_addr   (slice_cfg_addr),
        .cfg_wdata  (slice_cfg_wdata),
        .cfg_ack    (slice_cfg_ack),
        .cfg_err    (slice_cfg_err),
        .cfg_rdata  (slice_cfg_rdata),
        .cfg_ready  (slice_cfg_ready),
        .alm_status (slice_alm_status),
        .tick_ms    (slice_tick_ms),
        .tick_s     (slice_tick_s),
        .scan_en    (scan_en),
        .scan_in    (scan_chain[i]),
        .scan_out   (scan_chain[i+1])
      );
    end else begin : g_absent
      assign sel_valid[i] = 1'b0;
      assign sel_data[i] = 132'd0;
      assign sel_slot[i] = 5'd0;
      assign aps_valid[i] = 1'b0;
      assign aps_data[i] = 48'd0;
      assign cfg_ack[i] = 1'b0;
      assign cfg_err[i] = 1'b0;
      assign cfg_rdata[i] = 32'd0;
      assign cfg_ready[i] = 1'b0;
      assign alm_status[i] = 4'd0;
      assign scan_chain[i+1] = 8'd0;
    end
  end

endmodule
