// Protection slice: monitors, aligns and selects one working and one protect copy.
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

  // RESET REGISTER
  // The port is registered like every other slice port, so the reset net
  // inside the slice starts at a flop of its own.
  logic         reset_n;

  always_ff @(posedge core_clk)
    reset_n <= rst_n;

  // SWEEP AFTER RESET
  logic         sweep_active;
  logic [5:0]   sweep_row;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      sweep_active <= 1'b1;
      sweep_row <= '0;
    end else if (sweep_active) begin
      sweep_row <= sweep_row + 6'd1;
      if (sweep_row == 6'd63)
        sweep_active <= 1'b0;
    end
  end

  // INPUT REGISTERS
  logic         wk_in_valid;
  logic [131:0] wk_in_data;
  logic [4:0]   wk_in_slot;
  logic         pt_in_valid;
  logic [131:0] pt_in_data;
  logic [4:0]   pt_in_slot;
  logic         tick_ms_q;
  logic         tick_s_q;
  logic         cfg_req_q;
  logic         cfg_we_q;
  logic [9:0]   cfg_addr_q;
  logic [31:0]  cfg_wdata_q;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      wk_in_valid <= 1'b0;
      pt_in_valid <= 1'b0;
      tick_ms_q <= 1'b0;
      tick_s_q <= 1'b0;
      cfg_req_q <= 1'b0;
    end else begin
      wk_in_valid <= wk_valid & ~sweep_active;
      pt_in_valid <= pt_valid & ~sweep_active;
      tick_ms_q <= tick_ms;
      tick_s_q <= tick_s;
      cfg_req_q <= cfg_req;
    end
  end

  always_ff @(posedge core_clk) begin
    wk_in_data <= wk_data;
    wk_in_slot <= wk_slot;
    pt_in_data <= pt_data;
    pt_in_slot <= pt_slot;
    cfg_we_q <= cfg_we;
    cfg_addr_q <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
  end

  // REGISTER FILE
  logic         regs_ack;
  logic         regs_err;
  logic [31:0]  regs_rdata;
  logic [7:0]   silence_limit;
  logic [15:0]  oam_timeout;
  logic [7:0]   sd_window;
  logic [15:0]  sd_threshold;
  logic [99:0]  slot_group;
  logic [159:0] slot_path_id;
  logic [19:0]  slot_enable;
  logic [19:0]  grp_enable;
  logic [19:0]  grp_one_to_one;
  logic [19:0]  grp_bidir;
  logic [19:0]  grp_revertive;
  logic [19:0]  grp_aps_a;
  logic [79:0]  grp_wtr_min;
  logic [139:0] grp_holdoff;
  logic [19:0]  cmd_pending;
  logic [59:0]  cmd_code;
  logic [19:0]  cmd_taken;
  logic [1:0]   mode;
  logic [10:0]  offset;
  logic         align_err_inc;
  logic         wk_lane_error;
  logic         pt_lane_error;
  logic [479:0] grp_status;
  logic [19:0]  align_defect;

  aps_slice_regs regs (
    .clk            (core_clk),
    .rst_n          (reset_n),
    .cfg_req        (cfg_req_q),
    .cfg_we         (cfg_we_q),
    .cfg_addr       (cfg_addr_q),
    .cfg_wdata      (cfg_wdata_q),
    .cfg_ack        (regs_ack),
    .cfg_err        (regs_err),
    .cfg_rdata      (regs_rdata),
    .silence_limit  (silence_limit),
    .oam_timeout    (oam_timeout),
    .sd_window      (sd_window),
    .sd_threshold   (sd_threshold),
    .slot_group     (slot_group),
    .slot_path_id   (slot_path_id),
    .slot_enable    (slot_enable),
    .grp_enable     (grp_enable),
    .grp_one_to_one (grp_one_to_one),
    .grp_bidir      (grp_bidir),
    .grp_revertive  (grp_revertive),
    .grp_aps_a      (grp_aps_a),
    .grp_wtr_min    (grp_wtr_min),
    .grp_holdoff    (grp_holdoff),
    .cmd_pending    (cmd_pending),
    .cmd_code       (cmd_code),
    .cmd_taken      (cmd_taken),
    .mode           (mode),
    .offset         (offset),
    .align_err_inc  (align_err_inc),
    .lane_err_inc_w (wk_lane_error),
    .lane_err_inc_p (pt_lane_error),
    .grp_status     (grp_status),
    .align_defect   (align_defect)
  );

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      cfg_ack <= 1'b0;
      cfg_err <= 1'b0;
      cfg_rdata <= '0;
      cfg_ready <= 1'b0;
    end else begin
      cfg_ack <= regs_ack;
      cfg_err <= regs_err;
      cfg_rdata <= regs_rdata;
      cfg_ready <= ~sweep_active;
    end
  end

  // OAM MONITORS
  logic         wk_mon_valid;
  logic [131:0] wk_mon_data;
  logic [4:0]   wk_mon_slot;
  logic         wk_mon_locked;
  logic         wk_mon_bas;
  logic [7:0]   wk_mon_sequence;
  logic [7:0]   wk_mon_bip_difference;
  logic         pt_mon_valid;
  logic [131:0] pt_mon_data;
  logic [4:0]   pt_mon_slot;
  logic         pt_mon_locked;
  logic         pt_mon_bas;
  logic [7:0]   pt_mon_sequence;
  logic [7:0]   pt_mon_bip_difference;
  logic         far_valid;
  logic [3:0]   far_request;
  logic [3:0]   far_abdr;
  logic [7:0]   far_requested;
  logic [7:0]   far_bridged;

  /* verilator lint_off PINCONNECTEMPTY */
  aps_oam_mon wk_mon (
    .clk                (core_clk),
    .rst_n              (reset_n),
    .sweep_active       (sweep_active),
    .sweep_row          (sweep_row),
    .in_valid           (wk_in_valid),
    .in_data            (wk_in_data),
    .in_slot            (wk_in_slot),
    .out_valid          (wk_mon_valid),
    .out_data           (wk_mon_data),
    .out_slot           (wk_mon_slot),
    .out_locked         (wk_mon_locked),
    .out_bas            (wk_mon_bas),
    .out_sequence       (wk_mon_sequence),
    .out_bip_difference (wk_mon_bip_difference),
    .out_lane_error     (wk_lane_error),
    .aps_valid          (),
    .aps_request        (),
    .aps_abdr           (),
    .aps_requested      (),
    .aps_bridged        ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  aps_oam_mon pt_mon (
    .clk                (core_clk),
    .rst_n              (reset_n),
    .sweep_active       (sweep_active),
    .sweep_row          (sweep_row),
    .in_valid           (pt_in_valid),
    .in_data            (pt_in_data),
    .in_slot            (pt_in_slot),
    .out_valid          (pt_mon_valid),
    .out_data           (pt_mon_data),
    .out_slot           (pt_mon_slot),
    .out_locked         (pt_mon_locked),
    .out_bas            (pt_mon_bas),
    .out_sequence       (pt_mon_sequence),
    .out_bip_difference (pt_mon_bip_difference),
    .out_lane_error     (pt_lane_error),
    .aps_valid          (far_valid),
    .aps_request        (far_request),
    .aps_abdr           (far_abdr),
    .aps_requested      (far_requested),
    .aps_bridged        (far_bridged)
  );

  // SKEW BUFFERS
  logic         wk_flush;
  logic         pt_flush;
  logic         wk_load;
  logic         pt_load;
  logic [10:0]  load_index;
  logic [10:0]  wk_write_index;
  logic [10:0]  wk_pop_index;
  logic [10:0]  pt_write_index;
  logic [10:0]  pt_pop_index;
  logic         wk_head_valid;
  logic [131:0] wk_head_data;
  logic [4:0]   wk_head_slot;
  logic         pt_head_valid;
  logic [131:0] pt_head_data;
  logic [4:0]   pt_head_slot;
  logic         wk_pop;
  logic         pt_pop;

  aps_skew_buf wk_buf (
    .clk         (core_clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .in_valid    (wk_mon_valid),
    .in_data     (wk_mon_data),
    .in_slot     (wk_mon_slot),
    .write_index (wk_write_index),
    .flush       (wk_flush),
    .load        (wk_load),
    .load_index  (load_index),
    .pop_index   (wk_pop_index),
    .head_valid  (wk_head_valid),
    .head_data   (wk_head_data),
    .head_slot   (wk_head_slot),
    .pop         (wk_pop)
  );

  aps_skew_buf pt_buf (
    .clk         (core_clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .in_valid    (pt_mon_valid),
    .in_data     (pt_mon_data),
    .in_slot     (pt_mon_slot),
    .write_index (pt_write_index),
    .flush       (pt_flush),
    .load        (pt_load),
    .load_index  (load_index),
    .pop_index   (pt_pop_index),
    .head_valid  (pt_head_valid),
    .head_data   (pt_head_data),
    .head_slot   (pt_head_slot),
    .pop         (pt_pop)
  );

  // ALIGNMENT
  logic         wk_silent;
  logic         pt_silent;

  aps_align align (
    .clk             (core_clk),
    .rst_n           (reset_n),
    .silence_limit   (silence_limit),
    .slot_enable     (slot_enable),
    .slot_group      (slot_group),
    .wk_present      (wk_in_valid),
    .pt_present      (pt_in_valid),
    .wk_bas_valid    (wk_mon_bas),
    .wk_bas_slot     (wk_mon_slot),
    .wk_bas_sequence (wk_mon_sequence),
    .pt_bas_valid    (pt_mon_bas),
    .pt_bas_slot     (pt_mon_slot),
    .pt_bas_sequence (pt_mon_sequence),
    .wk_write_index  (wk_write_index),
    .wk_pop_index    (wk_pop_index),
    .pt_write_index  (pt_write_index),
    .pt_pop_index    (pt_pop_index),
    .wk_head_valid   (wk_head_valid),
    .wk_head_slot    (wk_head_slot),
    .pt_head_valid   (pt_head_valid),
    .pt_head_slot    (pt_head_slot),
    .wk_pop          (wk_pop),
    .pt_pop          (pt_pop),
    .mode            (mode),
    .wk_flush        (wk_flush),
    .pt_flush        (pt_flush),
    .wk_load         (wk_load),
    .pt_load         (pt_load),
    .load_index      (load_index),
    .offset          (offset),
    .wk_silent       (wk_silent),
    .pt_silent       (pt_silent),
    .align_defect    (align_defect),
    .align_err_inc   (align_err_inc)
  );

  // SELECTOR
  logic [19:0]  sel_protect;
  logic         select_valid;
  logic [131:0] select_data;
  logic [4:0]   select_slot;

  aps_select select (
    .clk           (core_clk),
    .rst_n         (reset_n),
    .mode          (mode),
    .slot_enable   (slot_enable),
    .slot_group    (slot_group),
    .sel_protect   (sel_protect),
    .wk_head_valid (wk_head_valid),
    .wk_head_data  (wk_head_data),
    .wk_head_slot  (wk_head_slot),
    .pt_head_valid (pt_head_valid),
    .pt_head_data  (pt_head_data),
    .pt_head_slot  (pt_head_slot),
    .wk_pop        (wk_pop),
    .pt_pop        (pt_pop),
    .out_valid     (select_valid),
    .out_data      (select_data),
    .out_slot      (select_slot)
  );

  always_ff @(posedge core_clk) begin
    if (!reset_n)
      sel_valid <= 1'b0;
    else
      sel_valid <= select_valid;
  end

  always_ff @(posedge core_clk) begin
    sel_data <= select_data;
    sel_slot <= select_slot;
  end

  // DEFECTS
  logic [19:0]  sf_w;
  logic [19:0]  sf_p;
  logic [19:0]  sd_w;
  logic [19:0]  sd_p;

  aps_defect wk_defect (
    .clk                   (core_clk),
    .rst_n                 (reset_n),
    .tick_ms               (tick_ms_q),
    .oam_timeout           (oam_timeout),
    .sd_window             (sd_window),
    .sd_threshold          (sd_threshold),
    .slot_enable           (slot_enable),
    .slot_group            (slot_group),
    .slot_path_id          (slot_path_id),
    .silent                (wk_silent),
    .update_valid          (wk_mon_valid),
    .update_slot           (wk_mon_slot),
    .update_locked         (wk_mon_locked),
    .update_bas            (wk_mon_bas),
    .update_path_id        (wk_mon_data[45:38]),
    .update_bip_difference (wk_mon_bip_difference),
    .update_lane_error     (wk_lane_error),
    .sf                    (sf_w),
    .sd                    (sd_w)
  );

  aps_defect pt_defect (
    .clk                   (core_clk),
    .rst_n                 (reset_n),
    .tick_ms               (tick_ms_q),
    .oam_timeout           (oam_timeout),
    .sd_window             (sd_window),
    .sd_threshold          (sd_threshold),
    .slot_enable           (slot_enable),
    .slot_group            (slot_group),
    .slot_path_id          (slot_path_id),
    .silent                (pt_silent),
    .update_valid          (pt_mon_valid),
    .update_slot           (pt_mon_slot),
    .update_locked         (pt_mon_locked),
    .update_bas            (pt_mon_bas),
    .update_path_id        (pt_mon_data[45:38]),
    .update_bip_difference (pt_mon_bip_difference),
    .update_lane_error     (pt_lane_error),
    .sf                    (sf_p),
    .sd                    (sd_p)
  );

  // FAR-END APS BLOCKS
  logic [4:0]   group_of [32];
  logic [31:0]  enable_of;
  logic         rx_valid;
  logic [4:0]   rx_group;
  logic [3:0]   rx_req;
  logic [3:0]   rx_abdr;
  logic [7:0]   rx_reqsig;
  logic [7:0]   rx_bridged;

  always_comb begin
    for (int s = 0; s < 32; s++)
      group_of[s] = (s < 20) ? slot_group[5 * (s % 20) +: 5] : 5'd0;
  end

  assign enable_of = {12'd0, slot_enable};

  always_ff @(posedge core_clk) begin
    if (!reset_n)
      rx_valid <= 1'b0;
    else
      rx_valid <= far_valid & enable_of[pt_mon_slot];
  end

  always_ff @(posedge core_clk) begin
    rx_group <= group_of[pt_mon_slot];
    rx_req <= far_request;
    rx_abdr <= far_abdr;
    rx_reqsig <= far_requested;
    rx_bridged <= far_bridged;
  end

  // APS ENGINE
  logic         msg_valid;
  logic [47:0]  msg_data;
  logic         msg_ready;

  aps_engine engine (
    .clk            (core_clk),
    .rst_n          (reset_n),
    .sweep_active   (sweep_active),
    .sweep_row      (sweep_row),
    .tick_ms        (tick_ms_q),
    .tick_s         (tick_s_q),
    .grp_enable     (grp_enable),
    .grp_one_to_one (grp_one_to_one),
    .grp_bidir      (grp_bidir),
    .grp_revertive  (grp_revertive),
    .grp_aps_a      (grp_aps_a),
    .grp_wtr_min    (grp_wtr_min),
    .grp_holdoff    (grp_holdoff),
    .cmd_pending    (cmd_pending),
    .cmd_code       (cmd_code),
    .cmd_taken      (cmd_taken),
    .sf_w           (sf_w),
    .sf_p           (sf_p),
    .sd_w           (sd_w),
    .sd_p           (sd_p),
    .rx_valid       (rx_valid),
    .rx_group       (rx_group),
    .rx_req         (rx_req),
    .rx_abdr        (rx_abdr),
    .rx_reqsig      (rx_reqsig),
    .rx_bridged     (rx_bridged),
    .sel_protect    (sel_protect),
    .grp_status     (grp_status),
    .msg_valid      (msg_valid),
    .msg_data       (msg_data),
    .msg_ready      (msg_ready)
  );

  // APS PORT SKID BUFFER
  // aps_ready steers the port register directly, because a take must retire the message at the
  // edge that sees it. msg_ready is a register, and the skid entry holds the message in flight.
  logic         aps_skid_valid;
  logic [47:0]  aps_skid_data;

  wire          aps_accept = msg_valid & msg_ready;
  wire          aps_port_free = ~aps_valid | aps_ready;
  wire          aps_skid_next = ~aps_port_free & (aps_skid_valid | aps_accept);

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      aps_valid <= 1'b0;
      aps_skid_valid <= 1'b0;
      msg_ready <= 1'b0;
    end else begin
      if (aps_port_free)
        aps_valid <= aps_skid_valid | aps_accept;
      aps_skid_valid <= aps_skid_next;
      msg_ready <= ~aps_skid_next & ~sweep_active;
    end
  end

  always_ff @(posedge core_clk) begin
    if (aps_port_free)
      aps_data <= aps_skid_valid ? aps_skid_data : msg_data;
    if (~aps_port_free & aps_accept)
      aps_skid_data <= msg_data;
  end

  // ALARM SUMMARY
  logic [19:0]  protocol_failure;

  always_comb begin
    for (int g = 0; g < 20; g++)
      protocol_failure[g] = grp_status[24 * g + 6];
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      alm_status <= '0;
    end else begin
      alm_status[0] <= |(grp_enable & (sf_w | sf_p));
      alm_status[1] <= |(grp_enable & (sd_w | sd_p));
      alm_status[2] <= (mode != 2'd3) | (|align_defect);
      alm_status[3] <= |(grp_enable & protocol_failure);
    end
  end

  // SCAN
  // The flow stitches the chains, so scan_out is tied low and scan_in is unread here.
  assign scan_out = '0;

endmodule
