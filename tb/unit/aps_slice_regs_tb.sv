// Directed tests of the slice register file on its cfg bus.
`timescale 1ns / 1ps

module aps_slice_regs_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [9:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic         cfg_err;
  logic [31:0]  cfg_rdata;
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
  logic [19:0]  cmd_taken = '0;
  logic [1:0]   mode = 2'd3;
  logic [10:0]  offset = 11'h7F3;
  logic         align_err_inc = 1'b0;
  logic         lane_err_inc_w = 1'b0;
  logic         lane_err_inc_p = 1'b0;
  logic [479:0] grp_status = '0;
  logic [19:0]  align_defect = '0;

  always #1 clk = ~clk;

  aps_slice_regs dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_err        (cfg_err),
    .cfg_rdata      (cfg_rdata),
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
    .lane_err_inc_w (lane_err_inc_w),
    .lane_err_inc_p (lane_err_inc_p),
    .grp_status     (grp_status),
    .align_defect   (align_defect)
  );

  // CHECKS
  int passed = 0;
  int failed = 0;
  int acks = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t %s", $time, name);
    end
  endtask

  always @(posedge clk)
    if (cfg_ack)
      acks++;

  // BUS
  // Each access is one request cycle, and the response is sampled on the
  // next cycle, exactly one cycle later.
  task automatic access(input bit we, input int byte_address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit err);
    @(negedge clk);
    cfg_req = 1'b1;
    cfg_we = we;
    cfg_addr = 10'(byte_address >> 2);
    cfg_wdata = wdata;
    @(negedge clk);
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    check(cfg_ack, $sformatf("ack one cycle after the request at 0x%03x", byte_address));
    rdata = cfg_rdata;
    err = cfg_err;
    @(negedge clk);
    check(!cfg_ack, "single ack");
  endtask

  task automatic write(input int byte_address, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit          err;
    access(1'b1, byte_address, wdata, rdata, err);
    check(!err, $sformatf("write to 0x%03x accepted", byte_address));
  endtask

  task automatic read(input int byte_address, output logic [31:0] rdata);
    bit err;
    access(1'b0, byte_address, 32'd0, rdata, err);
    check(!err, $sformatf("read of 0x%03x accepted", byte_address));
  endtask

  task automatic expect_read(input int byte_address, input logic [31:0] expected, input string name);
    logic [31:0] rdata;
    read(byte_address, rdata);
    check(rdata === expected, $sformatf("%s: read 0x%08x, expected 0x%08x", name, rdata, expected));
  endtask

  task automatic expect_error(input bit we, input int byte_address);
    logic [31:0] rdata;
    bit          err;
    access(we, byte_address, 32'hFFFF_FFFF, rdata, err);
    check(err && rdata == 32'd0, $sformatf("error for 0x%03x", byte_address));
  endtask

  // TESTS
  task automatic test_reset_values();
    $display("reset values");
    expect_read('h000, 32'h534C_0001, "SLICE_ID");
    expect_read('h004, {5'd0, 11'h7F3, 14'd0, 2'd3}, "STATUS");
    expect_read('h008, 32'd64, "SILENCE_LIMIT");
    expect_read('h00C, 32'h0000_FFFF, "OAM_TIMEOUT");
    expect_read('h010, 32'd10, "SD_WINDOW");
    expect_read('h014, 32'd16, "SD_THRESHOLD");
    expect_read('h018, 32'd0, "ALIGN_ERRORS");
    expect_read('h01C, 32'd0, "LANE_ERRORS");
    expect_read('h100 + 4 * 19, 32'd0, "SLOT_CFG[19]");
    expect_read('h200, 32'd0, "GROUP_CFG[0]");
    expect_read('h280 + 4 * 7, 32'd0, "GROUP_CMD[7]");
    check(silence_limit == 8'd64 && oam_timeout == 16'hFFFF && sd_window == 8'd10 && sd_threshold == 16'd16, "reset outputs");
    check(grp_wtr_min == {20{4'd5}} && grp_holdoff == '0 && cmd_pending == '0, "reset group outputs");
  endtask

  task automatic test_fields();
    $display("fields, clamps and unused bits");
    write('h008, 32'hFFFF_FF03);
    expect_read('h008, 32'h0000_0003, "SILENCE_LIMIT keeps 7:0");
    check(silence_limit == 8'd8, "SILENCE_LIMIT under 8 acts as 8");
    write('h008, 32'd200);
    check(silence_limit == 8'd200, "SILENCE_LIMIT 200");
    write('h00C, 32'hFFFF_1234);
    expect_read('h00C, 32'h0000_1234, "OAM_TIMEOUT keeps 15:0");
    check(oam_timeout == 16'h1234, "OAM_TIMEOUT output");
    write('h010, 32'h0000_0100);
    expect_read('h010, 32'd0, "SD_WINDOW keeps 7:0");
    check(sd_window == 8'd1, "SD_WINDOW 0 acts as 1");
    write('h014, 32'h0001_0007);
    check(sd_threshold == 16'd7, "SD_THRESHOLD output");

    write('h100 + 4 * 5, 32'hFFFF_FFFF);
    expect_read('h100 + 4 * 5, 32'h0001_FF1F, "SLOT_CFG[5] fields");
    check(slot_group[25 +: 5] == 5'h1F && slot_path_id[40 +: 8] == 8'hFF && slot_enable == 20'h00020, "SLOT_CFG[5] outputs");
    write('h100 + 4 * 19, 32'h0001_A513);
    check(slot_group[95 +: 5] == 5'h13 && slot_path_id[152 +: 8] == 8'hA5 && slot_enable[19], "SLOT_CFG[19] outputs");

    write('h200 + 4 * 4, 32'hFFFF_FFFF);
    expect_read('h200 + 4 * 4, 32'h007F_0F1F, "GROUP_CFG[4] fields");
    check(grp_enable[4] && grp_one_to_one[4] && grp_bidir[4] && grp_revertive[4] && grp_aps_a[4], "GROUP_CFG[4] flags");
    check(grp_wtr_min[16 +: 4] == 4'd5 && grp_holdoff[28 +: 7] == 7'd100, "WTR 15 acts as 5, hold-off 127 as 100");
    write('h200 + 4 * 4, {9'd0, 7'd101, 4'd0, 4'd4, 3'd0, 5'b00101});
    check(grp_wtr_min[16 +: 4] == 4'd5 && grp_holdoff[28 +: 7] == 7'd100, "WTR 4 acts as 5, hold-off 101 as 100");
    check(grp_enable[4] && !grp_one_to_one[4] && grp_bidir[4] && !grp_revertive[4] && !grp_aps_a[4], "GROUP_CFG[4] flags rewritten");
    write('h200 + 4 * 4, {9'd0, 7'd100, 4'd0, 4'd12, 3'd0, 5'b00001});
    check(grp_wtr_min[16 +: 4] == 4'd12 && grp_holdoff[28 +: 7] == 7'd100, "WTR 12 and hold-off 100 kept");
    write('h200 + 4 * 4, {9'd0, 7'd0, 4'd0, 4'd13, 3'd0, 5'b00001});
    check(grp_wtr_min[16 +: 4] == 4'd5 && grp_holdoff[28 +: 7] == 7'd0, "WTR 13 acts as 5, hold-off 0 kept");
  endtask

  task automatic test_errors();
    $display("addresses with no register");
    expect_error(1'b0, 'h020);
    expect_error(1'b1, 'h0FC);
    expect_error(1'b0, 'h100 + 4 * 20);
    expect_error(1'b1, 'h200 + 4 * 20);
    expect_error(1'b1, 'h280 + 4 * 31);
    expect_error(1'b0, 'h300 + 4 * 20);
    expect_error(1'b0, 'h380);
    expect_error(1'b1, 'hFFC);
    expect_read('h008, 32'd200, "SILENCE_LIMIT unchanged by errored writes");
    write('h000, 32'hFFFF_FFFF);
    expect_read('h000, 32'h534C_0001, "write to SLICE_ID ignored");
  endtask

  task automatic test_counters();
    $display("read-clear counters");
    repeat (5) begin
      @(negedge clk);
      align_err_inc = 1'b1;
      lane_err_inc_p = 1'b1;
    end
    @(negedge clk);
    align_err_inc = 1'b0;
    lane_err_inc_p = 1'b0;
    expect_read('h018, 32'd5, "ALIGN_ERRORS counts");

    // increment in the read cycle is kept
    @(negedge clk);
    cfg_req = 1'b1;
    cfg_addr = 10'h018 >> 2;
    align_err_inc = 1'b1;
    lane_err_inc_w = 1'b1;
    @(negedge clk);
    cfg_req = 1'b0;
    align_err_inc = 1'b0;
    lane_err_inc_w = 1'b0;
    check(cfg_ack && cfg_rdata == 32'd0, "read returns the count before the increment");
    expect_read('h018, 32'd1, "increment of the read cycle kept");
    expect_read('h018, 32'd0, "cleared by the read");

    @(negedge clk);
    cfg_req = 1'b1;
    cfg_addr = 10'h01C >> 2;
    lane_err_inc_w = 1'b1;
    @(negedge clk);
    cfg_req = 1'b0;
    lane_err_inc_w = 1'b0;
    check(cfg_ack && cfg_rdata == {16'd5, 16'd1}, "LANE_ERRORS halves");
    expect_read('h01C, {16'd0, 16'd1}, "LANE_ERRORS keeps the read-cycle increment");
    write('h018, 32'hFFFF_FFFF);
    expect_read('h018, 32'd0, "write to RC ignored");

    @(negedge clk);
    align_err_inc = 1'b1;
    repeat (70000) @(negedge clk);
    align_err_inc = 1'b0;
    expect_read('h018, 32'h0000_FFFF, "ALIGN_ERRORS saturates");
    expect_read('h018, 32'd0, "cleared after saturation");
  endtask

  task automatic test_commands();
    $display("GROUP_CMD against cmd_taken");
    write('h280 + 4 * 3, 32'd2);
    check(cmd_pending[3] && cmd_code[9 +: 3] == 3'd2, "FS pending");
    expect_read('h280 + 4 * 3, 32'd2, "pending command reads back");
    write('h280 + 4 * 3, 32'd3);
    check(cmd_code[9 +: 3] == 3'd3, "second command replaces the first");

    @(negedge clk);
    cmd_taken[3] = 1'b1;
    @(negedge clk);
    cmd_taken[3] = 1'b0;
    check(!cmd_pending[3], "taken command cleared");
    expect_read('h280 + 4 * 3, 32'd0, "reads 0 once taken");

    // A clear that wins over the write of the same cycle lost the command.
    @(negedge clk);
    cfg_req = 1'b1;
    cfg_we = 1'b1;
    cfg_addr = 10'(('h280 + 4 * 3) >> 2);
    cfg_wdata = 32'd1;
    cmd_taken[3] = 1'b1;
    @(negedge clk);
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cmd_taken[3] = 1'b0;
    check(cmd_pending[3] && cmd_code[9 +: 3] == 3'd1, "write in the cycle of cmd_taken stays pending");

    write('h280 + 4 * 3, 32'd0);
    check(!cmd_pending[3], "writing 0 withdraws");

    write('h280 + 4 * 19, 32'hFFFF_FFFD);
    check(cmd_pending[19] && cmd_code[57 +: 3] == 3'd5, "GROUP_CMD keeps 2:0");
  endtask

  task automatic test_status();
    $display("GROUP_STATUS and STATUS");
    grp_status[24 * 6 +: 24] = 24'hFFFF_FF;
    align_defect[6] = 1'b0;
    expect_read('h300 + 4 * 6, 32'h00FF_FDFF, "bit 9 from align_defect, clear");
    grp_status[24 * 6 +: 24] = 24'h000000;
    align_defect[6] = 1'b1;
    expect_read('h300 + 4 * 6, 32'h0000_0200, "bit 9 from align_defect, set");
    grp_status[24 * 19 +: 24] = 24'hA5C3_1E;
    expect_read('h300 + 4 * 19, 32'h00A5_C11E, "GROUP_STATUS[19]");
    mode = 2'd1;
    offset = 11'h400;
    expect_read('h004, {5'd0, 11'h400, 14'd0, 2'd1}, "STATUS follows mode and offset");
  endtask

  task automatic test_back_to_back();
    $display("requests on consecutive cycles");
    acks = 0;
    @(negedge clk);
    cfg_req = 1'b1;
    cfg_we = 1'b0;
    cfg_addr = 10'h000;
    @(negedge clk);
    check(cfg_ack && cfg_rdata == 32'h534C_0001 && !cfg_err, "first of two");
    cfg_addr = 10'h002;
    @(negedge clk);
    cfg_req = 1'b0;
    check(cfg_ack && cfg_rdata == 32'd200 && !cfg_err, "second of two");
    @(negedge clk);
    check(acks == 2, "two acks for two requests");
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    test_reset_values();
    test_fields();
    test_errors();
    test_counters();
    test_commands();
    test_status();
    test_back_to_back();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "aps_slice_regs_tb failed");
    $finish;
  end

endmodule
