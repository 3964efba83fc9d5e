// Directed smoke test of one slice under skew, silence and second-lane OAM blocks.
`timescale 1ns / 1ps

module aps_slice_smoke_tb;

  localparam int Pairs = 3000;
  localparam int Cycles = 20000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         wk_valid = 1'b0;
  logic [131:0] wk_data = '0;
  logic [4:0]   wk_slot = '0;
  logic         pt_valid = 1'b0;
  logic [131:0] pt_data = '0;
  logic [4:0]   pt_slot = '0;
  logic         sel_valid;
  logic [131:0] sel_data;
  logic [4:0]   sel_slot;
  logic         aps_valid;
  logic [47:0]  aps_data;
  logic         aps_ready = 1'b1;
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [9:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic         cfg_err;
  logic [31:0]  cfg_rdata;
  logic         cfg_ready;
  logic [3:0]   alm_status;
  logic [7:0]   scan_out;

  always #1 clk = ~clk;

  aps_slice dut (
    .core_clk   (clk),
    .rst_n      (rst_n),
    .wk_valid   (wk_valid),
    .wk_data    (wk_data),
    .wk_slot    (wk_slot),
    .pt_valid   (pt_valid),
    .pt_data    (pt_data),
    .pt_slot    (pt_slot),
    .sel_valid  (sel_valid),
    .sel_data   (sel_data),
    .sel_slot   (sel_slot),
    .aps_valid  (aps_valid),
    .aps_data   (aps_data),
    .aps_ready  (aps_ready),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_err    (cfg_err),
    .cfg_rdata  (cfg_rdata),
    .cfg_ready  (cfg_ready),
    .alm_status (alm_status),
    .tick_ms    (1'b0),
    .tick_s     (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  // STATE OF THE RUN
  int           cycle = 0;
  int           errors = 0;
  logic [131:0] sent [2][Pairs];
  int           sent_cycle [2][Pairs];
  int           expected;
  int           aligned_cycle;
  int           latency_min;
  int           latency_max;
  int           latency_count;
  int           protect_misses;
  int           aps_taken;
  int           protect_last;

  always @(posedge clk)
    cycle <= cycle + 1;

  // STREAM OF ONE COPY
  // Pair n carries slot n % 20. Every 16th pair of a slot starts with a BAS block and slot 5
  // carries an APS block halfway between its BAS blocks. Block 1 holds a copy marker.
  function automatic logic [65:0] data_block(input logic [63:0] payload);
    return {payload, 2'b01};
  endfunction

  function automatic logic [65:0] oam_block(input int kind, input int number, input logic [7:0] bip,
                                            input logic [7:0] field0, input logic [7:0] field1);
    logic [63:0] payload;
    payload = {12'd0, field1, field0, 4'hC, bip, 8'(number), 4'd0, 4'(kind), 8'h4B};
    return {payload, 2'b10};
  endfunction

  function automatic logic [7:0] parity(input logic [65:0] block);
    logic [7:0] value;
    value = '0;
    for (int i = 0; i < 8; i++)
      value = value ^ block[2 + 8 * i +: 8];
    return value;
  endfunction

  function automatic bit busy(input int at, input int seed, input int fill_percent);
    logic [31:0] mixed;
    mixed = 32'(at) * 32'h9E3779B1 + 32'(seed) * 32'h85EBCA6B;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2C1B3C6D;
    mixed = mixed ^ (mixed >> 12);
    return (mixed % 100) < 32'(fill_percent);
  endfunction

  task automatic stream(input int copy, input int start_cycle, input int first_pair, input int stop_pair,
                        input int lane_pair, input int fill_percent, input int seed);
    logic [7:0]   bip [20];
    logic [65:0]  block0;
    logic [65:0]  block1;
    int           n;
    int           slot;
    int           turn;
    for (int s = 0; s < 20; s++)
      bip[s] = '0;
    n = first_pair;
    while (cycle < start_cycle)
      @(negedge clk);
    while (n < stop_pair) begin
      @(negedge clk);
      if (copy == 0) wk_valid = 1'b0; else pt_valid = 1'b0;
      if (busy(cycle - start_cycle, seed, fill_percent)) begin
        slot = n % 20;
        turn = (n / 20) % 16;
        if (turn == 0) begin
          block0 = oam_block(1, n / 320, bip[slot], 8'(slot), 8'd0);
          bip[slot] = '0;
        end else if (slot == 5 && turn == 8) begin
          block0 = oam_block(2, n / 320, 8'hB0, 8'd1, 8'd1);
          bip[slot] = bip[slot] ^ parity(block0);
        end else begin
          block0 = data_block({32'(n), 32'h0A5A5A5A});
          bip[slot] = bip[slot] ^ parity(block0);
        end
        if (n == lane_pair)
          block1 = oam_block(1, 0, 8'd0, 8'(slot), 8'd0);
        else
          block1 = data_block({32'(n), 31'd0, 1'(copy)});
        bip[slot] = bip[slot] ^ parity(block1);
        sent[copy][n] = {block1, block0};
        sent_cycle[copy][n] = cycle;
        if (copy == 0) begin
          wk_valid = 1'b1;
          wk_data = {block1, block0};
          wk_slot = 5'(slot);
        end else begin
          pt_valid = 1'b1;
          pt_data = {block1, block0};
          pt_slot = 5'(slot);
        end
        n++;
      end
    end
    @(negedge clk);
    if (copy == 0) wk_valid = 1'b0; else pt_valid = 1'b0;
  endtask

  // SCOREBOARD
  always @(negedge clk) begin
    if (rst_n && sel_valid) begin
      if (expected >= Pairs) begin
        $display("ERROR cycle %0d: pair beyond the stream", cycle);
        errors++;
      end else if (sel_slot != 5'(expected % 20)
                || (sel_data != sent[0][expected] && sel_data != sent[1][expected])) begin
        $display("ERROR cycle %0d: pair %0d expected, slot %0d seen", cycle, expected, sel_slot);
        errors++;
        expected++;
      end else begin
        if (aligned_cycle > 0 && cycle > aligned_cycle + 300 && dut.mode == 2'd3) begin
          int later;
          later = (sent_cycle[0][expected] > sent_cycle[1][expected]) ? sent_cycle[0][expected]
                                                                       : sent_cycle[1][expected];
          if (cycle - later < latency_min) latency_min = cycle - later;
          if (cycle - later > latency_max) latency_max = cycle - later;
          latency_count++;
        end
        if (aligned_cycle > 0 && cycle > aligned_cycle + 1000 && expected < protect_last
            && sel_slot == 5'd3 && sel_data != sent[1][expected])
          protect_misses++;
        expected++;
      end
    end
  end

  always @(negedge clk) begin
    if (rst_n && dut.mode == 2'd3 && aligned_cycle == 0)
      aligned_cycle = cycle;
  end

  // CONTROL OUTPUTS KNOWN
  always @(negedge clk) begin
    if (rst_n && ^{sel_valid, aps_valid, cfg_ack, cfg_err, cfg_ready, alm_status} === 1'bx) begin
      $display("ERROR cycle %0d: unknown control output %b", cycle, {sel_valid, aps_valid, cfg_ack, cfg_err, cfg_ready, alm_status});
      errors++;
    end
  end

  // APS PORT
  // Every message that the engine hands over must leave once, in order, under a random aps_ready.
  logic [47:0] aps_sent [$];

  always @(posedge clk) begin
    if (!rst_n) begin
      aps_sent.delete();
    end else begin
      if (dut.msg_valid && dut.msg_ready)
        aps_sent.push_back(dut.msg_data);
      if (aps_valid && aps_ready) begin
        if (aps_sent.size() == 0 || aps_sent[0] != aps_data) begin
          $display("ERROR cycle %0d: APS message 0x%012h not expected", cycle, aps_data);
          errors++;
        end else begin
          void'(aps_sent.pop_front());
        end
        aps_taken++;
      end
    end
  end

  always @(negedge clk)
    aps_ready = busy(cycle, 5, 40);

  // REGISTER ACCESS
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] value,
                        output logic [31:0] read_value);
    int start;
    @(negedge clk);
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address[11:2];
    cfg_wdata = value;
    start = cycle;
    @(negedge clk);
    cfg_req = 1'b0;
    while (!cfg_ack && cycle < start + 10)
      @(negedge clk);
    if (!cfg_ack || cycle - start != 3) begin
      $display("ERROR: cfg_ack after %0d cycles at 0x%03h", cycle - start, address);
      errors++;
    end
    read_value = cfg_rdata;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    access(1'b1, address, value, ignored);
  endtask

  // SCENARIO
  task automatic scenario(input string name, input int protect_delay, input int protect_first,
                          input int protect_stop, input int lane_pair, input int protect_seed,
                          input int expect_mode, input int expect_align_errors);
    logic [31:0] value;
    int          ready_wait;
    rst_n = 1'b0;
    expected = 0;
    aligned_cycle = 0;
    latency_min = 1000;
    latency_max = 0;
    latency_count = 0;
    protect_misses = 0;
    protect_last = protect_stop - 20;
    for (int c = 0; c < 2; c++)
      for (int n = 0; n < Pairs; n++)
        sent_cycle[c][n] = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    ready_wait = 0;
    while (!cfg_ready) begin
      @(negedge clk);
      ready_wait++;
      if (sel_valid || aps_valid) begin
        $display("ERROR: port valid during the sweep");
        errors++;
      end
    end
    if (ready_wait != 66) begin
      $display("ERROR: cfg_ready after %0d cycles", ready_wait);
      errors++;
    end

    for (int s = 0; s < 20; s++)
      write_register(12'h100 + 12'(4 * s), {15'd0, 1'b1, 8'(s), 3'd0, 5'(s)});
    for (int g = 0; g < 20; g++)
      write_register(12'h200 + 12'(4 * g), 32'h0000_0501);
    write_register(12'h008, 32'd40);
    write_register(12'h280 + 12'(4 * 3), 32'd2);

    fork
      stream(0, cycle + 10, 0, Pairs, lane_pair, 74, 11);
      stream(1, cycle + 10 + protect_delay, protect_first, protect_stop, -1, 74, protect_seed);
    join
    repeat (20) @(negedge clk);

    access(1'b0, 12'h004, 32'd0, value);
    if (expect_mode >= 0 && value[1:0] != 2'(expect_mode)) begin
      $display("ERROR %s: mode %0d", name, value[1:0]);
      errors++;
    end
    if (value[26:16] != 11'(protect_first)) begin
      $display("ERROR %s: offset %0d", name, value[26:16]);
      errors++;
    end
    access(1'b0, 12'h018, 32'd0, value);
    if (value[15:0] != 16'(expect_align_errors)) begin
      $display("ERROR %s: ALIGN_ERRORS %0d", name, value[15:0]);
      errors++;
    end
    access(1'b0, 12'h01C, 32'd0, value);
    if (value[15:0] != ((lane_pair >= 0) ? 16'd1 : 16'd0) || value[31:16] != 16'd0) begin
      $display("ERROR %s: LANE_ERRORS 0x%08h", name, value);
      errors++;
    end
    if (lane_pair >= 0) begin
      access(1'b0, 12'h300 + 12'(4 * (lane_pair % 20)), 32'd0, value);
      if (!value[2]) begin
        $display("ERROR %s: no SF on working after a second-lane BAS block", name);
        errors++;
      end
    end
    if (expected != Pairs) begin
      $display("ERROR %s: %0d of %0d pairs forwarded", name, expected, Pairs);
      errors++;
    end
    if (aligned_cycle == 0) begin
      $display("ERROR %s: never aligned", name);
      errors++;
    end
    if (protect_misses != 0) begin
      $display("ERROR %s: %0d pairs of group 3 not from protect", name, protect_misses);
      errors++;
    end
    $display("%s: aligned at cycle %0d, later copy latency %0d to %0d edges over %0d pairs",
             name, aligned_cycle, latency_min, latency_max, latency_count);
  endtask

  initial begin
    scenario("zero skew, equal idle", 0, 0, Pairs, -1, 11, -1, 0);
    if (latency_min != 7 || latency_max != 7) begin
      $display("ERROR: latency at zero skew is not 7 edges");
      errors++;
    end
    scenario("zero skew, own idle, second-lane BAS", 0, 0, Pairs, 2943, 23, -1, 0);
    scenario("protect 100 pairs late from pair 37", 136, 37, Pairs, -1, 23, -1, 1);
    scenario("protect 100 pairs late then silent", 136, 0, 2000, -1, 23, 1, 1);
    $display("APS messages taken: %0d", aps_taken);
    if (aps_taken == 0) begin
      $display("ERROR: no APS message");
      errors++;
    end
    if (errors != 0)
      $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS");
    $finish;
  end

  initial begin
    #(2 * Cycles * 10);
    $fatal(1, "FAIL: timeout");
  end

endmodule
