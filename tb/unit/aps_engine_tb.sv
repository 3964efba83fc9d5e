// Directed tests of the APS engine, the model counterexamples among them.
`timescale 1ns / 1ps

module aps_engine_tb;

  localparam int REQ_NR = 0;
  localparam int REQ_DNR = 1;
  localparam int REQ_RR = 2;
  localparam int REQ_EXER = 4;
  localparam int REQ_WTR = 5;
  localparam int REQ_MS = 7;
  localparam int REQ_SF = 11;
  localparam int REQ_FS = 13;
  localparam int REQ_SFP = 14;
  localparam int REQ_LO = 15;

  localparam int CMD_LO = 1;
  localparam int CMD_FS = 2;
  localparam int CMD_MS = 3;
  localparam int CMD_EXER = 4;
  localparam int CMD_CLEAR = 5;

  localparam int TICK_GAP = 64;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         sweep_active = 1'b0;
  logic [5:0]   sweep_row = '0;
  logic         tick_ms = 1'b0;
  logic         tick_s = 1'b0;
  logic [19:0]  grp_enable = '0;
  logic [19:0]  grp_one_to_one = '0;
  logic [19:0]  grp_bidir = '0;
  logic [19:0]  grp_revertive = '0;
  logic [19:0]  grp_aps_a = '0;
  logic [79:0]  grp_wtr_min = {20{4'd5}};
  logic [139:0] grp_holdoff = '0;
  logic [19:0]  cmd_pending = '0;
  logic [59:0]  cmd_code = '0;
  logic [19:0]  cmd_taken;
  logic [19:0]  sf_w = '0;
  logic [19:0]  sf_p = '0;
  logic [19:0]  sd_w = '0;
  logic [19:0]  sd_p = '0;
  logic         rx_valid = 1'b0;
  logic [4:0]   rx_group = '0;
  logic [3:0]   rx_req = '0;
  logic [3:0]   rx_abdr = '0;
  logic [7:0]   rx_reqsig = '0;
  logic [7:0]   rx_bridged = '0;
  logic [19:0]  sel_protect;
  logic [479:0] grp_status;
  logic         msg_valid;
  logic [47:0]  msg_data;
  logic         msg_ready = 1'b1;

  always #1 clk = ~clk;

  aps_engine dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .sweep_active   (sweep_active),
    .sweep_row      (sweep_row),
    .tick_ms        (tick_ms),
    .tick_s         (tick_s),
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

  // CHECKS
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t %s", $time, name);
    end
  endtask

  // MESSAGE LOG
  logic [47:0] log_data [$];
  int          taken_count [20];
  int          cmd_taken_count [20];

  always @(posedge clk)
    if (rst_n) begin
      if (msg_valid && msg_ready) begin
        log_data.push_back(msg_data);
        taken_count[msg_data[44:40]]++;
      end
      for (int g = 0; g < 20; g++)
        if (cmd_taken[g])
          cmd_taken_count[g]++;
    end

  // Commands behave like the GROUP_CMD register.
  always @(posedge clk)
    for (int g = 0; g < 20; g++)
      if (cmd_taken[g])
        cmd_pending[g] <= 1'b0;

  // STIMULUS
  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic settle();
    cycles(70);
  endtask

  task automatic reset_and_sweep();
    rst_n = 1'b0;
    sweep_active = 1'b0;
    grp_enable = '0;
    grp_one_to_one = '0;
    grp_bidir = '0;
    grp_revertive = '0;
    grp_aps_a = '0;
    grp_wtr_min = {20{4'd5}};
    grp_holdoff = '0;
    cmd_pending = '0;
    sf_w = '0;
    sf_p = '0;
    sd_w = '0;
    sd_p = '0;
    rx_valid = 1'b0;
    msg_ready = 1'b1;
    cycles(4);
    rst_n = 1'b1;
    sweep_active = 1'b1;
    for (int row = 0; row < 64; row++) begin
      sweep_row = 6'(row);
      cycles(1);
    end
    sweep_active = 1'b0;
    log_data.delete();
    for (int g = 0; g < 20; g++) begin
      taken_count[g] = 0;
      cmd_taken_count[g] = 0;
    end
  endtask

  task automatic configure(input int g, input bit one_to_one, input bit bidir, input bit revertive,
                           input int wtr_min, input int holdoff);
    grp_enable[g] = 1'b1;
    grp_one_to_one[g] = one_to_one;
    grp_bidir[g] = bidir;
    grp_revertive[g] = revertive;
    grp_aps_a[g] = 1'b1;
    grp_wtr_min[4 * g +: 4] = 4'(wtr_min);
    grp_holdoff[7 * g +: 7] = 7'(holdoff);
  endtask

  task automatic command(input int g, input int code);
    cmd_code[3 * g +: 3] = 3'(code);
    cmd_pending[g] = 1'b1;
    settle();
  endtask

  task automatic receive(input int g, input int req, input int reqsig, input bit b, input bit d);
    rx_valid = 1'b1;
    rx_group = 5'(g);
    rx_req = 4'(req);
    rx_abdr = {1'b1, b, d, 1'b0};
    rx_reqsig = 8'(reqsig);
    rx_bridged = 8'(reqsig);
    cycles(1);
    rx_valid = 1'b0;
    settle();
  endtask

  task automatic pulse_ms(input int count);
    repeat (count) begin
      tick_ms = 1'b1;
      cycles(1);
      tick_ms = 1'b0;
      cycles(TICK_GAP - 1);
    end
  endtask

  task automatic pulse_s(input int count);
    repeat (count) begin
      tick_ms = 1'b1;
      tick_s = 1'b1;
      cycles(1);
      tick_ms = 1'b0;
      tick_s = 1'b0;
      cycles(TICK_GAP - 1);
    end
  endtask

  // Puts a tick in the cycle that issues group g, so that the visit's clear
  // and the tick's set meet on one edge.
  task automatic pulse_ms_on_visit(input int g);
    @(negedge clk);
    while (!(dut.issue_valid && dut.issue_group == 5'(g)))
      @(negedge clk);
    tick_ms = 1'b1;
    cycles(1);
    tick_ms = 1'b0;
    cycles(TICK_GAP - 1);
  endtask

  function automatic logic [23:0] status(input int g);
    return grp_status[24 * g +: 24];
  endfunction

  function automatic int tx_req(input int g);
    return int'(grp_status[24 * g + 12 +: 4]);
  endfunction

  function automatic int command_in_force(input int g);
    return int'(grp_status[24 * g + 21 +: 3]);
  endfunction

  function automatic bit flag(input int g, input int position);
    return grp_status[24 * g + position];
  endfunction

  function automatic logic [47:0] last_message(input int g);
    logic [47:0] found;
    found = '0;
    foreach (log_data[i])
      if (log_data[i][44:40] == 5'(g))
        found = log_data[i];
    return found;
  endfunction

  function automatic int message_field(input int g, input int high, input int low);
    logic [47:0] message;
    message = last_message(g);
    return int'((message >> low) & ((48'd1 << (high - low + 1)) - 48'd1));
  endfunction

  // TESTS
  task automatic test_sweep();
    logic [63:0] row_value;
    bit          rows_zero;
    $display("sweep after reset over a dirty register file");
    for (int row = 0; row < 64; row++)
      dut.group_rows.macro.mem[row] = {$urandom, $urandom};
    rst_n = 1'b0;
    cycles(4);
    configure(2, 1'b1, 1'b0, 1'b1, 5, 0);
    configure(5, 1'b1, 1'b0, 1'b1, 5, 0);
    rst_n = 1'b1;
    sweep_active = 1'b1;
    for (int row = 0; row < 64; row++) begin
      sweep_row = 6'(row);
      check(!dut.compute_valid, "nothing issued during the sweep");
      cycles(1);
    end
    sweep_active = 1'b0;
    rows_zero = 1'b1;
    for (int row = 0; row < 64; row++) begin
      row_value = dut.group_rows.macro.mem[row];
      rows_zero = rows_zero && (row_value == 64'd0);
    end
    check(rows_zero, "every row is zero when the sweep ends");
    log_data.delete();
    settle();
    check(log_data.size() == 2, "one message per enabled group after the sweep");
    check(log_data.size() == 2 && log_data[0][47:40] == 8'd2 && log_data[1][47:40] == 8'd5, "first messages in group order");
    check(log_data.size() == 2 && log_data[0][7:0] == 8'd0 && log_data[1][7:0] == 8'd1, "message count starts at zero");
    check(log_data.size() == 2 && log_data[0][31:24] == 8'h0D, "NR with A B R after the sweep");
    check(status(2) == 24'd0 && status(3) == 24'd0, "status clear after the sweep");
  endtask

  task automatic test_revertive();
    logic [47:0] message;
    $display("unidirectional 1+1 revertive, SF and WTR");
    reset_and_sweep();
    configure(4, 1'b0, 1'b0, 1'b1, 5, 0);
    settle();
    sf_w[4] = 1'b1;
    settle();
    message = last_message(4);
    check(sel_protect[4] && tx_req(4) == REQ_SF, "SF on working selects protect");
    check(message[39:32] == 8'b0000_0111 && message[31:28] == 4'(REQ_SF), "SF message flags and request");
    check(message[27:24] == 4'b1001 && message[23:16] == 8'd1 && message[15:8] == 8'd1, "SF message A B D R and signals");
    sf_w[4] = 1'b0;
    settle();
    check(sel_protect[4] && tx_req(4) == REQ_WTR && flag(4, 7), "SF clears into WTR");
    pulse_s(299);
    check(sel_protect[4] && tx_req(4) == REQ_WTR, "WTR still running after 299 s");
    pulse_s(1);
    settle();
    check(!sel_protect[4] && tx_req(4) == REQ_NR && !flag(4, 7), "WTR ends after 5 min");
    check(message_field(4, 31, 28) == REQ_NR && message_field(4, 32, 32) == 0, "NR message after WTR");
  endtask

  task automatic test_non_revertive();
    $display("unidirectional non-revertive, SD and DNR");
    reset_and_sweep();
    configure(6, 1'b1, 1'b0, 1'b0, 5, 0);
    settle();
    sd_w[6] = 1'b1;
    settle();
    check(sel_protect[6] && tx_req(6) == 9 && flag(6, 4), "SD on working selects protect");
    check(flag(6, 1), "1:1 bridges with the selector");
    sd_w[6] = 1'b0;
    settle();
    check(sel_protect[6] && tx_req(6) == REQ_DNR, "SD clears into DNR");
    sd_p[6] = 1'b1;
    settle();
    check(sel_protect[6] && flag(6, 5), "SD on protect is reported and does not switch");
  endtask

  task automatic test_holdoff();
    $display("hold-off of 100 ms with ticks on the visit edge");
    reset_and_sweep();
    configure(7, 1'b0, 1'b0, 1'b1, 5, 1);
    settle();
    sf_w[7] = 1'b1;
    settle();
    check(!sel_protect[7] && flag(7, 8) && !flag(7, 2), "hold-off running, SF not taken");
    for (int i = 0; i < 99; i++)
      if (i % 3 == 0)
        pulse_ms_on_visit(7);
      else
        pulse_ms(1);
    settle();
    check(!sel_protect[7] && flag(7, 8), "not taken after 99 ticks");
    pulse_ms_on_visit(7);
    settle();
    check(sel_protect[7] && !flag(7, 8) && flag(7, 2), "taken on the 100th tick");

    sf_w[7] = 1'b0;
    settle();
    sf_p[7] = 1'b1;
    settle();
    check(flag(7, 8) && !flag(7, 3), "hold-off restarts for SF on protect");
    sf_p[7] = 1'b0;
    pulse_ms(100);
    settle();
    check(!flag(7, 8) && !flag(7, 3), "a defect gone at expiry is not taken");
  endtask

  task automatic test_commands();
    $display("commands and priorities");
    reset_and_sweep();
    configure(9, 1'b1, 1'b0, 1'b1, 5, 0);
    settle();
    command(9, CMD_LO);
    check(cmd_taken_count[9] == 1 && command_in_force(9) == CMD_LO && tx_req(9) == REQ_LO && !sel_protect[9], "LO in force");
    command(9, CMD_FS);
    check(command_in_force(9) == CMD_LO && cmd_taken_count[9] == 2, "FS under LO is taken and dropped");
    command(9, CMD_CLEAR);
    check(command_in_force(9) == 0 && tx_req(9) == REQ_NR, "CLEAR ends LO");
    command(9, CMD_FS);
    check(sel_protect[9] && tx_req(9) == REQ_FS, "FS selects protect");
    sf_p[9] = 1'b1;
    settle();
    check(!sel_protect[9] && tx_req(9) == REQ_SFP, "SF-P beats FS");
    sf_p[9] = 1'b0;
    settle();
    check(sel_protect[9] && tx_req(9) == REQ_FS, "FS again after SF-P clears");
    command(9, CMD_MS);
    check(command_in_force(9) == CMD_FS, "MS under FS is dropped");
    command(9, CMD_CLEAR);
    check(!sel_protect[9] && tx_req(9) == REQ_NR && !flag(9, 7), "FS cleared goes to NR without WTR");
    command(9, CMD_MS);
    check(sel_protect[9] && tx_req(9) == REQ_MS, "MS selects protect");
    sf_w[9] = 1'b1;
    settle();
    check(sel_protect[9] && tx_req(9) == REQ_SF, "SF beats MS");
    sf_w[9] = 1'b0;
    settle();
    check(sel_protect[9] && tx_req(9) == REQ_MS && !flag(9, 7), "MS again without WTR");
    command(9, CMD_CLEAR);
    command(9, CMD_EXER);
    check(!sel_protect[9] && tx_req(9) == REQ_EXER && command_in_force(9) == CMD_EXER, "EXER keeps working");
    command(9, 6);
    check(command_in_force(9) == CMD_EXER, "an unknown code is dropped");
    check(cmd_taken_count[9] == 10, "every command taken once");
  endtask

  task automatic test_bidirectional();
    $display("bidirectional requests");
    reset_and_sweep();
    configure(3, 1'b1, 1'b1, 1'b1, 5, 0);
    settle();
    receive(3, REQ_SF, 1, 1'b1, 1'b1);
    check(sel_protect[3] && tx_req(3) == REQ_RR && message_field(3, 23, 16) == 1, "far SF answered with RR(1)");
    check(int'(grp_status[24 * 3 + 16 +: 4]) == REQ_SF && flag(3, 20), "far request in status");
    receive(3, REQ_WTR, 1, 1'b1, 1'b1);
    check(sel_protect[3] && tx_req(3) == REQ_RR, "far WTR keeps protect");
    receive(3, REQ_NR, 0, 1'b1, 1'b1);
    check(!sel_protect[3] && tx_req(3) == REQ_NR, "far NR returns to working");

    command(3, CMD_FS);
    receive(3, REQ_LO, 0, 1'b1, 1'b1);
    check(!sel_protect[3] && tx_req(3) == REQ_RR && message_field(3, 23, 16) == 0, "far LO beats local FS");
    receive(3, REQ_SFP, 0, 1'b1, 1'b1);
    check(!sel_protect[3] && tx_req(3) == REQ_RR, "far SF-P beats local FS");

    // RR ranked by its code locked both ends in RR on different selectors.
    receive(3, REQ_RR, 1, 1'b1, 1'b1);
    check(sel_protect[3] && tx_req(3) == REQ_FS, "far RR does not beat FS");
    command(3, CMD_CLEAR);
    check(!sel_protect[3] && tx_req(3) == REQ_NR, "far RR ranks as NR after CLEAR");
  endtask

  task automatic test_dnr_exer();
    $display("DNR against EXER, the protocol model counterexamples");
    reset_and_sweep();
    configure(8, 1'b1, 1'b1, 1'b0, 5, 0);
    configure(10, 1'b1, 1'b1, 1'b0, 5, 0);
    configure(11, 1'b1, 1'b1, 1'b0, 5, 0);
    settle();

    // A far EXER sent from a stale view moved a DNR end to working.
    sf_w[8] = 1'b1;
    settle();
    receive(8, REQ_RR, 1, 1'b1, 1'b1);
    sf_w[8] = 1'b0;
    settle();
    check(sel_protect[8] && tx_req(8) == REQ_DNR, "SF clears into DNR");
    receive(8, REQ_EXER, 0, 1'b1, 1'b1);
    check(sel_protect[8] && tx_req(8) == REQ_DNR, "far EXER(0) does not beat DNR");

    // Both ends in EXER over a DNR that one of them never saw.
    command(10, CMD_EXER);
    check(!sel_protect[10] && tx_req(10) == REQ_EXER && message_field(10, 23, 16) == 0, "EXER(0) from NR");
    receive(10, REQ_EXER, 1, 1'b1, 1'b1);
    check(sel_protect[10] && tx_req(10) == REQ_EXER && message_field(10, 23, 16) == 1, "far EXER(1) is taken over as DNR");
    command(10, CMD_CLEAR);
    check(sel_protect[10] && tx_req(10) == REQ_DNR, "DNR stays after CLEAR");

    receive(11, REQ_DNR, 1, 1'b1, 1'b1);
    check(sel_protect[11] && tx_req(11) == REQ_DNR, "far DNR taken over");
    receive(11, REQ_MS, 1, 1'b1, 1'b1);
    check(sel_protect[11] && tx_req(11) == REQ_RR, "far MS ends DNR");
    receive(11, REQ_NR, 0, 1'b1, 1'b1);
    check(!sel_protect[11] && tx_req(11) == REQ_NR, "NR after far MS clears");
  endtask

  task automatic test_failure();
    $display("protocol failure");
    reset_and_sweep();
    configure(12, 1'b1, 1'b1, 1'b1, 5, 0);
    settle();
    receive(12, REQ_NR, 0, 1'b0, 1'b1);
    check(flag(12, 6) && message_field(12, 38, 38) == 1, "B mismatch raises failure at once");
    receive(12, REQ_NR, 0, 1'b1, 1'b1);
    check(!flag(12, 6) && message_field(12, 38, 38) == 0, "agreeing message clears it");
    receive(12, REQ_NR, 1, 1'b1, 1'b1);
    pulse_ms(49);
    settle();
    check(!flag(12, 6), "no failure after 49 ms of signal mismatch");
    pulse_ms(1);
    settle();
    check(flag(12, 6), "failure after 50 ms of signal mismatch");
    receive(12, REQ_NR, 0, 1'b1, 1'b1);
    check(!flag(12, 6), "cleared by the next agreeing message");
  endtask

  task automatic test_bypass();
    $display("same group issued again one and two cycles later");
    reset_and_sweep();
    configure(13, 1'b1, 1'b0, 1'b1, 5, 0);
    configure(14, 1'b1, 1'b0, 1'b1, 5, 0);
    configure(15, 1'b1, 1'b0, 1'b1, 5, 0);
    configure(16, 1'b1, 1'b0, 1'b1, 5, 0);
    settle();

    // distance one, two far-end messages
    cmd_code[3 * 13 +: 3] = 3'(CMD_LO);
    cmd_pending[13] = 1'b1;
    rx_valid = 1'b1;
    rx_group = 5'd13;
    rx_req = 4'(REQ_NR);
    rx_abdr = 4'b1101;
    rx_reqsig = 8'd0;
    cycles(2);
    rx_valid = 1'b0;
    settle();
    check(command_in_force(13) == CMD_LO && tx_req(13) == REQ_LO, "distance one keeps the command");

    // distance two, groups 14, 15, 14
    cmd_code[3 * 14 +: 3] = 3'(CMD_FS);
    cmd_pending[14] = 1'b1;
    rx_valid = 1'b1;
    rx_group = 5'd14;
    cycles(1);
    rx_group = 5'd15;
    cycles(1);
    rx_group = 5'd14;
    cycles(1);
    rx_valid = 1'b0;
    settle();
    check(command_in_force(14) == CMD_FS && sel_protect[14], "distance two keeps the command");

    // distance one, far-end message ahead of the round robin
    cmd_code[3 * 15 +: 3] = 3'(CMD_MS);
    cmd_pending[15] = 1'b1;
    @(negedge clk);
    while (dut.rr_group != 5'd14)
      @(negedge clk);
    rx_valid = 1'b1;
    rx_group = 5'd15;
    cycles(1);
    rx_valid = 1'b0;
    settle();
    check(command_in_force(15) == CMD_MS && sel_protect[15], "far-end message and round robin back to back");

    // distance one, round robin ahead of the far-end message
    cmd_code[3 * 16 +: 3] = 3'(CMD_FS);
    cmd_pending[16] = 1'b1;
    @(negedge clk);
    while (dut.rr_group != 5'd16)
      @(negedge clk);
    rx_valid = 1'b1;
    rx_group = 5'd16;
    cycles(1);
    rx_valid = 1'b0;
    settle();
    check(command_in_force(16) == CMD_FS && sel_protect[16], "round robin and far-end message back to back");
    check(cmd_taken_count[13] == 1 && cmd_taken_count[14] == 1 && cmd_taken_count[15] == 1 && cmd_taken_count[16] == 1,
          "each command taken once");
  endtask

  task automatic test_messages();
    logic [47:0] held;
    bit          stable;
    int          order [$];
    $display("message port while ready is low");
    reset_and_sweep();
    for (int g = 1; g <= 6; g++)
      configure(g, 1'b0, 1'b0, 1'b1, 5, 0);
    settle();
    log_data.delete();
    msg_ready = 1'b0;
    sf_w[5] = 1'b1;
    settle();
    held = msg_data;
    sf_w[2] = 1'b1;
    sf_w[6] = 1'b1;
    sf_w[1] = 1'b1;
    settle();
    sf_w[2] = 1'b0;
    stable = 1'b1;
    repeat (200) begin
      @(negedge clk);
      stable = stable && msg_valid && (msg_data == held);
    end
    check(stable, "valid and data stable while not taken");
    msg_ready = 1'b1;
    settle();
    foreach (log_data[i])
      order.push_back(int'(log_data[i][44:40]));
    check(order.size() == 4, "one message per pending group");
    check(order.size() == 4 && order[0] == 5 && order[1] == 6 && order[2] == 1 && order[3] == 2, "round robin from the group after the last sent");
    check(message_field(2, 31, 28) == REQ_WTR, "only the newest message of group 2");
    check(order.size() == 4 && log_data[3][7:0] == log_data[0][7:0] + 8'd3, "count steps per message taken");

    // ready toggling, every message taken once
    log_data.delete();
    for (int g = 1; g <= 6; g++)
      taken_count[g] = 0;
    fork
      repeat (400) begin
        @(negedge clk);
        msg_ready = 1'($urandom % 2);
      end
      begin
        sf_w[3] = 1'b1;
        sf_w[4] = 1'b1;
        cycles(100);
        sf_w[3] = 1'b0;
      end
    join
    msg_ready = 1'b1;
    settle();
    check(taken_count[3] == 2 && taken_count[4] == 1, "messages taken once with ready toggling");
    check(message_field(3, 31, 28) == REQ_WTR, "newest message of group 3 is WTR");
  endtask

  task automatic test_disabled();
    $display("disabled group and out-of-range far-end group");
    reset_and_sweep();
    configure(16, 1'b0, 1'b1, 1'b1, 5, 0);
    settle();
    sf_w[16] = 1'b1;
    sf_w[17] = 1'b1;
    settle();
    check(sel_protect[16] && !sel_protect[17] && status(17) == 24'd0, "disabled group stays clear");
    check(taken_count[17] == 0, "disabled group sends nothing");
    grp_enable[16] = 1'b0;
    settle();
    check(!sel_protect[16] && status(16) == 24'd0, "disabling clears the group");
    rx_valid = 1'b1;
    rx_group = 5'd20;
    rx_req = 4'(REQ_LO);
    cycles(1);
    rx_valid = 1'b0;
    check(!dut.hold_valid, "far-end group 20 is dropped");
  endtask

  initial begin
    test_sweep();
    test_revertive();
    test_non_revertive();
    test_holdoff();
    test_commands();
    test_bidirectional();
    test_dnr_exer();
    test_failure();
    test_bypass();
    test_messages();
    test_disabled();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "aps_engine_tb failed");
    $finish;
  end

endmodule
