// Register file of one slice on its cfg bus.
module aps_slice_regs (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [9:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic         cfg_err,
  output logic [31:0]  cfg_rdata,

  output logic [7:0]   silence_limit,
  output logic [15:0]  oam_timeout,
  output logic [7:0]   sd_window,
  output logic [15:0]  sd_threshold,
  output logic [99:0]  slot_group,       // 5 bits a slot
  output logic [159:0] slot_path_id,     // 8 bits a slot
  output logic [19:0]  slot_enable,

  output logic [19:0]  grp_enable,
  output logic [19:0]  grp_one_to_one,
  output logic [19:0]  grp_bidir,
  output logic [19:0]  grp_revertive,
  output logic [19:0]  grp_aps_a,
  output logic [79:0]  grp_wtr_min,
  output logic [139:0] grp_holdoff,

  output logic [19:0]  cmd_pending,
  output logic [59:0]  cmd_code,
  input  logic [19:0]  cmd_taken,

  input  logic [1:0]   mode,
  input  logic [10:0]  offset,
  input  logic         align_err_inc,
  input  logic         lane_err_inc_w,
  input  logic         lane_err_inc_p,
  input  logic [479:0] grp_status,
  input  logic [19:0]  align_defect
);

  localparam int ENTRIES = 20;

  localparam logic [31:0] SLICE_ID = 32'h534C_0001;

  localparam logic [6:0] ADDR_SLICE_ID = 7'h00;
  localparam logic [6:0] ADDR_STATUS = 7'h01;
  localparam logic [6:0] ADDR_SILENCE_LIMIT = 7'h02;
  localparam logic [6:0] ADDR_OAM_TIMEOUT = 7'h03;
  localparam logic [6:0] ADDR_SD_WINDOW = 7'h04;
  localparam logic [6:0] ADDR_SD_THRESHOLD = 7'h05;
  localparam logic [6:0] ADDR_ALIGN_ERRORS = 7'h06;
  localparam logic [6:0] ADDR_LANE_ERRORS = 7'h07;

  localparam logic [4:0] PAGE_SLOT_CFG = 5'b00010;
  localparam logic [4:0] PAGE_GROUP_CFG = 5'b00100;
  localparam logic [4:0] PAGE_GROUP_CMD = 5'b00101;
  localparam logic [4:0] PAGE_GROUP_STATUS = 5'b00110;

  // DECODE
  logic [4:0] page;
  logic [4:0] index;
  logic       index_valid;
  logic       hit_slot_cfg;
  logic       hit_group_cfg;
  logic       hit_group_cmd;
  logic       hit_group_status;
  logic       hit_single;
  logic       write;
  logic       read;

  assign page = cfg_addr[9:5];
  assign index = cfg_addr[4:0];
  assign index_valid = (index < 5'd20);
  assign hit_single = (cfg_addr[9:3] == 7'd0);
  assign hit_slot_cfg = (page == PAGE_SLOT_CFG) & index_valid;
  assign hit_group_cfg = (page == PAGE_GROUP_CFG) & index_valid;
  assign hit_group_cmd = (page == PAGE_GROUP_CMD) & index_valid;
  assign hit_group_status = (page == PAGE_GROUP_STATUS) & index_valid;

  assign write = cfg_req & cfg_we;
  assign read = cfg_req & ~cfg_we;

  // No register has fields above bit 22.
  logic unused_wdata;
  assign unused_wdata = ^cfg_wdata[31:23];

  // SLICE REGISTERS
  logic [7:0]  silence_reg;
  logic [15:0] oam_timeout_reg;
  logic [7:0]  sd_window_reg;
  logic [15:0] sd_threshold_reg;

  always_ff @(posedge clk)
    if (!rst_n) begin
      silence_reg <= 8'd64;
      oam_timeout_reg <= 16'hFFFF;
      sd_window_reg <= 8'd10;
      sd_threshold_reg <= 16'd16;
    end else if (write && hit_single) begin
      if (cfg_addr[6:0] == ADDR_SILENCE_LIMIT)
        silence_reg <= cfg_wdata[7:0];
      if (cfg_addr[6:0] == ADDR_OAM_TIMEOUT)
        oam_timeout_reg <= cfg_wdata[15:0];
      if (cfg_addr[6:0] == ADDR_SD_WINDOW)
        sd_window_reg <= cfg_wdata[7:0];
      if (cfg_addr[6:0] == ADDR_SD_THRESHOLD)
        sd_threshold_reg <= cfg_wdata[15:0];
    end

  assign silence_limit = (silence_reg < 8'd8) ? 8'd8 : silence_reg;
  assign oam_timeout = oam_timeout_reg;
  assign sd_window = (sd_window_reg == 8'd0) ? 8'd1 : sd_window_reg;
  assign sd_threshold = sd_threshold_reg;

  // READ-CLEAR COUNTERS
  // A read returns the count before this cycle's event and keeps that event.
  logic [15:0] align_errors;
  logic [15:0] lane_errors_w;
  logic [15:0] lane_errors_p;
  logic        clear_align;
  logic        clear_lane;

  assign clear_align = read & hit_single & (cfg_addr[6:0] == ADDR_ALIGN_ERRORS);
  assign clear_lane = read & hit_single & (cfg_addr[6:0] == ADDR_LANE_ERRORS);

  always_ff @(posedge clk)
    if (!rst_n) begin
      align_errors <= 16'd0;
      lane_errors_w <= 16'd0;
      lane_errors_p <= 16'd0;
    end else begin
      if (clear_align)
        align_errors <= {15'd0, align_err_inc};
      else if (align_err_inc && align_errors != 16'hFFFF)
        align_errors <= align_errors + 16'd1;

      if (clear_lane)
        lane_errors_w <= {15'd0, lane_err_inc_w};
      else if (lane_err_inc_w && lane_errors_w != 16'hFFFF)
        lane_errors_w <= lane_errors_w + 16'd1;

      if (clear_lane)
        lane_errors_p <= {15'd0, lane_err_inc_p};
      else if (lane_err_inc_p && lane_errors_p != 16'hFFFF)
        lane_errors_p <= lane_errors_p + 16'd1;
    end

  // SLOT AND GROUP TABLES
  logic [13:0] slot_cfg [ENTRIES];     // enable, path ID, group
  logic [15:0] group_cfg [ENTRIES];    // hold-off, WTR minutes, A, revertive, bidirectional, 1:1, enable
  logic [2:0]  group_cmd [ENTRIES];

  always_ff @(posedge clk)
    for (int i = 0; i < ENTRIES; i++)
      if (!rst_n) begin
        slot_cfg[i] <= '0;
        group_cfg[i] <= '0;
      end else begin
        if (write && hit_slot_cfg && index == 5'(i))
          slot_cfg[i] <= {cfg_wdata[16], cfg_wdata[15:8], cfg_wdata[4:0]};
        if (write && hit_group_cfg && index == 5'(i))
          group_cfg[i] <= {cfg_wdata[22:16], cfg_wdata[11:8], cfg_wdata[4:0]};
      end

  // A write in the cycle of cmd_taken is a new command and stays pending.
  always_ff @(posedge clk)
    for (int i = 0; i < ENTRIES; i++)
      if (!rst_n)
        group_cmd[i] <= 3'd0;
      else if (write && hit_group_cmd && index == 5'(i))
        group_cmd[i] <= cfg_wdata[2:0];
      else if (cmd_taken[i])
        group_cmd[i] <= 3'd0;

  always_comb
    for (int i = 0; i < ENTRIES; i++) begin
      slot_group[5 * i +: 5] = slot_cfg[i][4:0];
      slot_path_id[8 * i +: 8] = slot_cfg[i][12:5];
      slot_enable[i] = slot_cfg[i][13];

      grp_enable[i] = group_cfg[i][0];
      grp_one_to_one[i] = group_cfg[i][1];
      grp_bidir[i] = group_cfg[i][2];
      grp_revertive[i] = group_cfg[i][3];
      grp_aps_a[i] = group_cfg[i][4];
      grp_wtr_min[4 * i +: 4] = (group_cfg[i][8:5] < 4'd5 || group_cfg[i][8:5] > 4'd12) ? 4'd5 : group_cfg[i][8:5];
      grp_holdoff[7 * i +: 7] = (group_cfg[i][15:9] > 7'd100) ? 7'd100 : group_cfg[i][15:9];

      cmd_pending[i] = (group_cmd[i] != 3'd0);
      cmd_code[3 * i +: 3] = group_cmd[i];
    end

  // READ DATA
  logic [31:0] read_data;
  logic        hit_any;

  assign hit_any = hit_single | hit_slot_cfg | hit_group_cfg | hit_group_cmd | hit_group_status;

  always_comb begin
    read_data = 32'd0;
    if (hit_single)
      case (cfg_addr[2:0])
        ADDR_SLICE_ID[2:0]:      read_data = SLICE_ID;
        ADDR_STATUS[2:0]:        read_data = {5'd0, offset, 14'd0, mode};
        ADDR_SILENCE_LIMIT[2:0]: read_data = {24'd0, silence_reg};
        ADDR_OAM_TIMEOUT[2:0]:   read_data = {16'd0, oam_timeout_reg};
        ADDR_SD_WINDOW[2:0]:     read_data = {24'd0, sd_window_reg};
        ADDR_SD_THRESHOLD[2:0]:  read_data = {16'd0, sd_threshold_reg};
        ADDR_ALIGN_ERRORS[2:0]:  read_data = {16'd0, align_errors};
        default:                 read_data = {lane_errors_p, lane_errors_w};
      endcase
    else if (hit_slot_cfg)
      read_data = {15'd0, slot_cfg[index][13], slot_cfg[index][12:5], 3'd0, slot_cfg[index][4:0]};
    else if (hit_group_cfg)
      read_data = {9'd0, group_cfg[index][15:9], 4'd0, group_cfg[index][8:5], 3'd0, group_cfg[index][4:0]};
    else if (hit_group_cmd)
      read_data = {29'd0, group_cmd[index]};
    else if (hit_group_status)
      read_data = {8'd0, grp_status[24 * index + 10 +: 14], align_defect[index], grp_status[24 * index +: 9]};
  end

  // RESPONSE
  always_ff @(posedge clk)
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_err <= 1'b0;
    end else begin
      cfg_ack <= cfg_req;
      cfg_err <= cfg_req & ~hit_any;
    end

  always_ff @(posedge clk)
    if (read)
      cfg_rdata <= read_data;
    else
      cfg_rdata <= 32'd0;

endmodule
