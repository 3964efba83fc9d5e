`timescale 1ns/1ps

module aps_tb;
  import aps_model_pkg::*;

  localparam int NS = NUM_SLICES;
  localparam int RING = 16384;
  localparam int RING_MASK = RING - 1;
  localparam int HISTORY = 64;
  localparam int LOG_SIZE = 4096;
  localparam int WORKING = 0;
  localparam int PROTECT = 1;

  localparam int PATTERN_RANDOM = 0;           // 25 valid cycles in every 34, placed at random
  localparam int PATTERN_FULL   = 1;
  localparam int PATTERN_HALF   = 2;
  localparam int PATTERN_THIRD  = 3;
  localparam int PATTERN_SILENT = 4;

  localparam int PAIR_DATA = 0;
  localparam int PAIR_BAS  = 1;
  localparam int PAIR_APS  = 2;

  localparam int READY_HIGH       = 0;
  localparam int READY_RANDOM     = 1;
  localparam int READY_LOW        = 2;
  localparam int READY_ON_ARRIVAL = 3;
  localparam int PATH_MESSAGES    = 5;         // engine output register, slice and top skid buffers

  localparam int MODE_ANY  = 4;
  localparam int AXI_LIMIT = 2000;             // axi_clk cycles before an access counts as hung
  localparam int SETTLE    = 160;              // cycles from a selector change to the selected port
  localparam int GLOBAL    = NS;               // error counter index of checks outside a slice

  // CLOCK
  real  period_ns;
  real  high_ns;
  logic core_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) core_clk = 1'b1;
      #(high_ns) core_clk = 1'b0;
    end
  end

  // DUT PORTS
  logic         rst_core_n = 1'b0;
  logic         rst_axi_n = 1'b0;
  logic         wk_valid  [PORT_SLICES];
  logic [131:0] wk_data   [PORT_SLICES];
  logic [4:0]   wk_slot   [PORT_SLICES];
  logic         pt_valid  [PORT_SLICES];
  logic [131:0] pt_data   [PORT_SLICES];
  logic [4:0]   pt_slot   [PORT_SLICES];
  logic         sel_valid [PORT_SLICES];
  logic [131:0] sel_data  [PORT_SLICES];
  logic [4:0]   sel_slot  [PORT_SLICES];
  logic         aps_valid [PORT_SLICES];
  logic [47:0]  aps_data  [PORT_SLICES];
  logic         aps_ready [PORT_SLICES];
  logic         alarm_irq;
  logic [31:0]  alarm_status;
  logic         axi_phase;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [15:0]  axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_bvalid;
  logic         axi_bready = 1'b0;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [15:0]  axi_araddr = '0;
  logic         axi_rvalid;
  logic         axi_rready = 1'b0;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [9:0]   scan_in = '0;
  logic [9:0]   scan_out;

  initial begin
    for (int s = 0; s < PORT_SLICES; s++) begin
      wk_valid[s] = 1'b0;
      wk_data[s] = '0;
      wk_slot[s] = '0;
      pt_valid[s] = 1'b0;
      pt_data[s] = '0;
      pt_slot[s] = '0;
      aps_ready[s] = 1'b1;
    end
  end

  aps_top dut (
    .core_clk     (core_clk),
    .rst_core_n   (rst_core_n),
    .rst_axi_n    (rst_axi_n),

    .wk0_valid    (wk_valid[0]),
    .wk0_data     (wk_data[0]),
    .wk0_slot     (wk_slot[0]),
    .pt0_valid    (pt_valid[0]),
    .pt0_data     (pt_data[0]),
    .pt0_slot     (pt_slot[0]),
    .sel0_valid   (sel_valid[0]),
    .sel0_data    (sel_data[0]),
    .sel0_slot    (sel_slot[0]),
    .aps0_valid   (aps_valid[0]),
    .aps0_data    (aps_data[0]),
    .aps0_ready   (aps_ready[0]),

    .wk1_valid    (wk_valid[1]),
    .wk1_data     (wk_data[1]),
    .wk1_slot     (wk_slot[1]),
    .pt1_valid    (pt_valid[1]),
    .pt1_data     (pt_data[1]),
    .pt1_slot     (pt_slot[1]),
    .sel1_valid   (sel_valid[1]),
    .sel1_data    (sel_data[1]),
    .sel1_slot    (sel_slot[1]),
    .aps1_valid   (aps_valid[1]),
    .aps1_data    (aps_data[1]),
    .aps1_ready   (aps_ready[1]),

    .wk2_valid    (wk_valid[2]),
    .wk2_data     (wk_data[2]),
    .wk2_slot     (wk_slot[2]),
    .pt2_valid    (pt_valid[2]),
    .pt2_data     (pt_data[2]),
    .pt2_slot     (pt_slot[2]),
    .sel2_valid   (sel_valid[2]),
    .sel2_data    (sel_data[2]),
    .sel2_slot    (sel_slot[2]),
    .aps2_valid   (aps_valid[2]),
    .aps2_data    (aps_data[2]),
    .aps2_ready   (aps_ready[2]),

    .wk3_valid    (wk_valid[3]),
    .wk3_data     (wk_data[3]),
    .wk3_slot     (wk_slot[3]),
    .pt3_valid    (pt_valid[3]),
    .pt3_data     (pt_data[3]),
    .pt3_slot     (pt_slot[3]),
    .sel3_valid   (sel_valid[3]),
    .sel3_data    (sel_data[3]),
    .sel3_slot    (sel_slot[3]),
    .aps3_valid   (aps_valid[3]),
    .aps3_data    (aps_data[3]),
    .aps3_ready   (aps_ready[3]),

    .wk4_valid    (wk_valid[4]),
    .wk4_data     (wk_data[4]),
    .wk4_slot     (wk_slot[4]),
    .pt4_valid    (pt_valid[4]),
    .pt4_data     (pt_data[4]),
    .pt4_slot     (pt_slot[4]),
    .sel4_valid   (sel_valid[4]),
    .sel4_data    (sel_data[4]),
    .sel4_slot    (sel_slot[4]),
    .aps4_valid   (aps_valid[4]),
    .aps4_data    (aps_data[4]),
    .aps4_ready   (aps_ready[4]),

    .wk5_valid    (wk_valid[5]),
    .wk5_data     (wk_data[5]),
    .wk5_slot     (wk_slot[5]),
    .pt5_valid    (pt_valid[5]),
    .pt5_data     (pt_data[5]),
    .pt5_slot     (pt_slot[5]),
    .sel5_valid   (sel_valid[5]),
    .sel5_data    (sel_data[5]),
    .sel5_slot    (sel_slot[5]),
    .aps5_valid   (aps_valid[5]),
    .aps5_data    (aps_data[5]),
    .aps5_ready   (aps_ready[5]),

    .wk6_valid    (wk_valid[6]),
    .wk6_data     (wk_data[6]),
    .wk6_slot     (wk_slot[6]),
    .pt6_valid    (pt_valid[6]),
    .pt6_data     (pt_data[6]),
    .pt6_slot     (pt_slot[6]),
    .sel6_valid   (sel_valid[6]),
    .sel6_data    (sel_data[6]),
    .sel6_slot    (sel_slot[6]),
    .aps6_valid   (aps_valid[6]),
    .aps6_data    (aps_data[6]),
    .aps6_ready   (aps_ready[6]),

    .wk7_valid    (wk_valid[7]),
    .wk7_data     (wk_data[7]),
    .wk7_slot     (wk_slot[7]),
    .pt7_valid    (pt_valid[7]),
    .pt7_data     (pt_data[7]),
    .pt7_slot     (pt_slot[7]),
    .sel7_valid   (sel_valid[7]),
    .sel7_data    (sel_data[7]),
    .sel7_slot    (sel_slot[7]),
    .aps7_valid   (aps_valid[7]),
    .aps7_data    (aps_data[7]),
    .aps7_ready   (aps_ready[7]),

    .alarm_irq    (alarm_irq),
    .alarm_status (alarm_status),
    .axi_phase    (axi_phase),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awaddr   (axi_awaddr),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bresp    (axi_bresp),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // SAMPLED OUTPUTS
  // Every process reads the ports through these copies, taken 100 ps after
  // each rising edge, so no read races the design's own updates.
  logic         q_sel_valid [PORT_SLICES];
  logic [131:0] q_sel_data  [PORT_SLICES];
  logic [4:0]   q_sel_slot  [PORT_SLICES];
  logic         q_aps_valid [PORT_SLICES];
  logic [47:0]  q_aps_data  [PORT_SLICES];
  logic         q_alarm_irq;
  logic [31:0]  q_alarm_status;
  logic         q_axi_phase;
  logic         q_awready;
  logic         q_wready;
  logic         q_bvalid;
  logic [1:0]   q_bresp;
  logic         q_arready;
  logic         q_rvalid;
  logic [31:0]  q_rdata;
  logic [1:0]   q_rresp;
  logic         previous_phase;

  // RUN STATE
  longint cycle;
  int     slice_errors [NS + 1];
  int     printed_errors [NS + 1];
  int     total_errors;
  int     failed_cases;
  string  test_name;

  // RANDOM NUMBERS
  logic [63:0] slice_rng [NS];
  logic [63:0] pattern_rng [NS][2];
  logic [63:0] test_rng;
  int          seed;                           // +seed=N varies every stream and choice

  function automatic logic [63:0] xorshift(logic [63:0] x);
    x ^= x << 13;
    x ^= x >> 7;
    x ^= x << 17;
    return x;
  endfunction

  function automatic logic [63:0] slice_random(int s);
    slice_rng[s] = xorshift(slice_rng[s]);
    return slice_rng[s];
  endfunction

  function automatic logic [63:0] pattern_random(int s, int c);
    pattern_rng[s][c] = xorshift(pattern_rng[s][c]);
    return pattern_rng[s][c];
  endfunction

  function automatic int test_random(int range);
    test_rng = xorshift(test_rng);
    return int'(test_rng[40:10] % 31'(range));
  endfunction

  logic [63:0] absent_rng;

  function automatic logic [63:0] absent_random();
    absent_rng = xorshift(absent_rng);
    return absent_rng;
  endfunction

  logic [63:0] axi_rng;

  function automatic logic [63:0] axi_random();
    axi_rng = xorshift(axi_rng);
    return axi_rng;
  endfunction

  // ERRORS
  function automatic void fail(int s, string text);
    int index;
    index = (s < 0) ? GLOBAL : s;
    slice_errors[index]++;
    total_errors++;
    printed_errors[index]++;
    if (printed_errors[index] <= 200) begin
      if (index == GLOBAL)
        $display("ERROR cycle %0d: %s", cycle, text);
      else
        $display("ERROR cycle %0d slice %0d: %s", cycle, s, text);
    end
  endfunction

  // Selected stream errors repeat for every pair, so only the first are printed
  int stream_errors [NS];

  function automatic void fail_stream(int s, string text);
    stream_errors[s]++;
    if (stream_errors[s] <= 12)
      fail(s, text);
    else begin
      slice_errors[s]++;
      total_errors++;
    end
  endfunction

  function automatic void report_case(string name, bit ok);
    $display("CASE %s %s", name, ok ? "PASS" : "FAIL");
    if (!ok)
      failed_cases++;
  endfunction

  // MASTER SEQUENCE
  logic [65:0] master_b0    [NS][RING];
  logic [65:0] master_b1    [NS][RING];
  logic [4:0]  master_slot  [NS][RING];
  logic [1:0]  master_kind  [NS][RING];
  int          master_k     [NS][RING];
  int          master_count [NS];
  int          slot_pairs   [NS][NUM_SLOTS];
  int          slot_history [NS][NUM_SLOTS][HISTORY];
  int          calendar     [NS][64];
  int          calendar_length [NS];
  logic [7:0]  path_id      [NS][NUM_SLOTS];

  function automatic void master_extend(int s, int upto);
    int n;
    int r;
    int slot;
    int k;
    logic [63:0] a;
    logic [63:0] b;
    logic [63:0] c;
    while (master_count[s] <= upto) begin
      n = master_count[s];
      r = n & RING_MASK;
      slot = calendar[s][n % calendar_length[s]];
      k = slot_pairs[s][slot];
      a = slice_random(s);
      b = slice_random(s);
      c = slice_random(s);
      master_slot[s][r] = 5'(slot);
      master_k[s][r] = k;
      slot_history[s][slot][k % HISTORY] = n;
      slot_pairs[s][slot] = k + 1;
      master_b1[s][r] = (c[3:0] == 4'd0) ? idle_block(b) : data_block(b);
      if (k % OAM_PERIOD == 0) begin
        master_kind[s][r] = 2'(PAIR_BAS);
        master_b0[s][r] = bas_block(8'(k / OAM_PERIOD), 8'h00, path_id[s][slot]);
      end else if (k % 4 == 2) begin
        master_kind[s][r] = 2'(PAIR_APS);
        master_b0[s][r] = data_block(a);
      end else begin
        master_kind[s][r] = 2'(PAIR_DATA);
        if (c[9:4] == 6'd0)
          master_b0[s][r] = other_oam_block(8'(k), 4'd3, a[7:0]);
        else if (c[13:10] == 4'd0)
          master_b0[s][r] = idle_block(a);
        else
          master_b0[s][r] = data_block(a);
      end
      master_count[s] = n + 1;
    end
  endfunction

  // COPY DRIVERS
  bit          copy_on        [NS][2];
  longint      copy_start     [NS][2];
  int          copy_pattern   [NS][2];
  logic [33:0] frame_mask     [NS][2];
  int          frame_position [NS][2];
  int          pattern_phase  [NS][2];
  int          next_pair      [NS][2];
  int          skipped        [NS][2];
  logic [7:0]  bip_parity     [NS][2][NUM_SLOTS];
  logic [7:0]  aps_sequence   [NS][2][NUM_SLOTS];
  bit          inject_sync    [NS][2][NUM_SLOTS];
  bit          inject_path    [NS][2][NUM_SLOTS];
  logic [7:0]  inject_bip     [NS][2][NUM_SLOTS];
  bit          inject_drop    [NS][2][NUM_SLOTS];
  bit          inject_lane    [NS][2][NUM_SLOTS];
  bit          sparse_sync    [NS][2];        // second header invalid in 7 of every 16 pairs of each slot
  int          lag            [NS][2][NUM_SLOTS];
  int          inject_tag     [NS][2];        // pairs still to send with a wrong slot tag
  bit          inject_bas_tag [NS][2][NUM_SLOTS];   // the slot's BAS pairs carry the next slot's tag
  int          lane_count     [NS][2];        // OAM blocks sent in the second position
  int          slot_sent      [NS][2][NUM_SLOTS];
  bit          effect_armed   [NS][2];
  longint      effect_time    [NS][2];        // first pair that carried an armed injection
  bit          far_on         [NS][2][NUM_GROUPS];
  logic [3:0]  far_request    [NS][NUM_GROUPS];
  logic [3:0]  far_abdr       [NS][NUM_GROUPS];
  logic [7:0]  far_requested  [NS][NUM_GROUPS];
  logic [7:0]  far_bridged    [NS][NUM_GROUPS];
  longint      far_time       [NS][NUM_GROUPS];   // first APS block on protect with the current message
  longint      bas_probe      [NS][2][NUM_SLOTS]; // next BAS block sent in the first position, -1 armed
  bit          first_bas_error [NS][2][NUM_SLOTS];  // first BAS block of the slot gets a wrong BIP-8
  int          bip_budget     [NS][2];        // BAS blocks still to send with a wrong BIP-8 in the gate
  logic [7:0]  bip_mask       [NS][2][2];     // BIP-8 bits inverted in the last and the one before
  int          bip_first_slot [NS][2];
  int          bip_last_slot  [NS][2];
  longint      bip_from       [NS][2];
  longint      bip_until      [NS][2];

  logic [131:0] sent_data  [NS][2][RING];
  logic [4:0]   sent_slot  [NS][2][RING];
  longint       sent_time  [NS][2][RING];
  int           sent_index [NS][2][RING];

  int          slot_group  [NS][NUM_SLOTS];   // group of an enabled slot, else -1
  int          disabled_group [NS][NUM_SLOTS];   // group field written for a disabled slot
  bit          group_active [NS][NUM_GROUPS];

  function automatic logic [33:0] random_frame(int s, int c);
    logic [33:0] mask;
    int cleared;
    int position;
    mask = '1;
    cleared = 0;
    while (cleared < 9) begin
      position = int'(pattern_random(s, c) % 64'd34);
      if (mask[position]) begin
        mask[position] = 1'b0;
        cleared++;
      end
    end
    return mask;
  endfunction

  function automatic logic [65:0] protect_version(logic [65:0] block);
    logic [65:0] result;
    result = block;
    if (block[1:0] == SYNC_DATA)
      result[65:58] = block[65:58] ^ 8'hA5;
    return result;
  endfunction

  function automatic logic [65:0] bip_feed(int s, int c, int slot, logic [65:0] block, bit first_position);
    logic [65:0] result;
    result = block;
    if (first_position && is_bas(block)) begin
      result = set_bas_bip(block, bip_parity[s][c][slot]);
      bip_parity[s][c][slot] = 8'h00;
    end else begin
      bip_parity[s][c][slot] ^= block_bip(block);
    end
    return result;
  endfunction

  function automatic void drive_port(int s, int c, logic valid, logic [131:0] data, logic [4:0] slot);
    if (c == WORKING) begin
      wk_valid[s] = valid;
      wk_data[s] = data;
      wk_slot[s] = slot;
    end else begin
      pt_valid[s] = valid;
      pt_data[s] = data;
      pt_slot[s] = slot;
    end
  endfunction

  function automatic void send_pair(int s, int c);
    int n;
    int r;
    int slot;
    int k;
    int source;
    int kind;
    int group;
    bit injected;
    logic [65:0] b0;
    logic [65:0] b1;
    logic [65:0] swap;
    logic [4:0] tag;

    n = next_pair[s][c];
    r = n & RING_MASK;
    master_extend(s, n);
    slot = master_slot[s][r];
    k = master_k[s][r];

    // content, possibly taken from an earlier pair of the same slot
    source = n;
    if (lag[s][c][slot] > 0)
      source = (k >= lag[s][c][slot]) ? slot_history[s][slot][(k - lag[s][c][slot]) % HISTORY] : -1;
    if (source < 0) begin
      b0 = data_block(slice_random(s));
      b1 = data_block(slice_random(s));
      kind = PAIR_DATA;
    end else begin
      b0 = master_b0[s][source & RING_MASK];
      b1 = master_b1[s][source & RING_MASK];
      kind = master_kind[s][source & RING_MASK];
    end
    if (c == PROTECT) begin
      b0 = protect_version(b0);
      b1 = protect_version(b1);
    end

    // far-end APS
    group = slot_group[s][slot];
    if (kind == PAIR_APS && group >= 0 && far_on[s][c][group]) begin
      b0 = aps_block(aps_sequence[s][c][slot], far_request[s][group], far_abdr[s][group],
                     far_requested[s][group], far_bridged[s][group]);
      aps_sequence[s][c][slot] = aps_sequence[s][c][slot] + 8'd1;
      if (c == PROTECT && far_time[s][group] < 0)
        far_time[s][group] = cycle;
    end

    // defects
    injected = 0;
    if (inject_drop[s][c][slot] && is_bas(b0)) begin
      b0 = data_block(slice_random(s));
      injected = 1;
    end
    if (inject_path[s][c][slot] && is_bas(b0)) begin
      b0[45:38] = ~path_id[s][slot];
      injected = 1;
    end
    if (inject_lane[s][c][slot] && (is_bas(b0) || is_aps(b0))) begin
      swap = b0;
      b0 = b1;
      b1 = swap;
      lane_count[s][c]++;
      injected = 1;
    end
    if (inject_sync[s][c][slot]) begin
      b0[1:0] = 2'b00;
      b1[1:0] = 2'b11;
      injected = 1;
    end
    if (sparse_sync[s][c] && k % 16 < 7)
      b1[1:0] = 2'b00;

    // BIP-8
    b0 = bip_feed(s, c, slot, b0, 1'b1);
    b1 = bip_feed(s, c, slot, b1, 1'b0);
    if (inject_bip[s][c][slot] != 8'h00 && is_bas(b0)) begin
      b0 = set_bas_bip(b0, bas_bip(b0) ^ inject_bip[s][c][slot]);
      injected = 1;
    end
    if (first_bas_error[s][c][slot] && is_bas(b0)) begin
      b0 = set_bas_bip(b0, bas_bip(b0) ^ 8'h5A);
      first_bas_error[s][c][slot] = 0;
    end
    if (bip_budget[s][c] > 0 && is_bas(b0) && slot >= bip_first_slot[s][c] && slot <= bip_last_slot[s][c]
        && cycle >= bip_from[s][c] && cycle < bip_until[s][c]) begin
      bip_budget[s][c]--;
      b0 = set_bas_bip(b0, bas_bip(b0) ^ bip_mask[s][c][bip_budget[s][c]]);
      bip_from[s][c] = cycle + 100;
    end

    tag = 5'(slot);
    if (inject_tag[s][c] > 0) begin
      tag = 5'((slot + 1) % NUM_SLOTS);
      inject_tag[s][c]--;
      injected = 1;
    end
    if (inject_bas_tag[s][c][slot] && is_bas(b0)) begin
      tag = 5'((slot + 1) % NUM_SLOTS);
      injected = 1;
    end
    if (injected && effect_armed[s][c]) begin
      effect_time[s][c] = cycle;
      effect_armed[s][c] = 0;
    end

    if (bas_probe[s][c][slot] == -1 && is_bas(b0))
      bas_probe[s][c][slot] = cycle;

    slot_sent[s][c][slot]++;
    sent_data[s][c][r] = {b1, b0};
    sent_slot[s][c][r] = tag;
    sent_time[s][c][r] = cycle;
    sent_index[s][c][r] = n;
    next_pair[s][c] = n + 1;
    drive_port(s, c, 1'b1, {b1, b0}, tag);
  endfunction

  function automatic void drive_copy(int s, int c);
    bit valid;
    logic [63:0] noise;
    valid = 0;
    if (copy_on[s][c] && cycle >= copy_start[s][c]) begin
      case (copy_pattern[s][c])
        PATTERN_RANDOM: begin
          if (frame_position[s][c] == 0)
            frame_mask[s][c] = random_frame(s, c);
          valid = frame_mask[s][c][frame_position[s][c]];
          frame_position[s][c] = (frame_position[s][c] + 1) % 34;
        end
        PATTERN_FULL:
          valid = 1;
        PATTERN_HALF: begin
          valid = pattern_phase[s][c] == 0;
          pattern_phase[s][c] = (pattern_phase[s][c] + 1) % 2;
        end
        PATTERN_THIRD: begin
          valid = pattern_phase[s][c] == 0;
          pattern_phase[s][c] = (pattern_phase[s][c] + 1) % 3;
        end
        default:
          valid = 0;
      endcase
    end
    if (valid) begin
      send_pair(s, c);
    end else begin
      // idle cycles carry noise, which the slice must ignore
      noise = pattern_random(s, c);
      drive_port(s, c, 1'b0, {noise[3:0], noise, noise}, noise[20:16]);
    end
  endfunction

  // Restarts a silent copy some pairs behind the other copy, as a path that
  // comes back carries current traffic and not what it missed.
  function automatic void resume_copy(int s, int c, int pattern, int behind);
    int target;
    target = next_pair[s][1 - c] - behind;
    if (target > next_pair[s][c]) begin
      skipped[s][c] += target - next_pair[s][c];
      next_pair[s][c] = target;
    end
    copy_pattern[s][c] = pattern;
    frame_position[s][c] = 0;
  endfunction

  // SELECTED STREAM SCOREBOARD
  bit     sb_started      [NS];
  int     sb_next         [NS];
  int     sb_first        [NS];              // index the first pair must have, or -1
  longint sb_floor_time   [NS];              // pairs sent before this cycle must not appear
  longint window_pairs    [NS];
  bit     measuring;
  bit     latency_on      [NS];
  longint latency_max     [NS];
  longint latency_count   [NS];
  int     latency_limit   [NS];              // cycles allowed for every pair, 0 unchecked
  int     exp_mode        [NS];
  longint exp_mode_until  [NS];
  bit     exp_select      [NS][NUM_GROUPS];
  longint exp_select_until [NS][NUM_GROUPS];
  int     flip_budget     [NS][NUM_GROUPS];
  int     source_last     [NS][NUM_GROUPS];
  longint flip_time       [NS][NUM_GROUPS];   // first change of copy since armed, -1 armed
  int     slip_pairs      [NS];              // pairs a slip may skip once and repeat once, 0 none
  int     slip_skip_at    [NS];              // first pair lost on the line
  int     slip_repeat_first [NS];            // expected pairs at which the repeat may come
  int     slip_repeat_last [NS];
  int     slip_skip_seen  [NS];              // expected pair at the skip, -1 not yet
  int     slip_repeat_seen [NS];             // expected pair at the repeat, -1 not yet
  longint slip_repeat_cycle [NS];

  function automatic int find_pair(int s, logic [131:0] data, logic [4:0] slot, output int copy);
    int n;
    int r;
    copy = -1;
    for (int c = 0; c < 2; c++) begin
      for (int back = 1; back <= 4096; back++) begin
        n = next_pair[s][c] - back;
        if (n < 0)
          break;
        r = n & RING_MASK;
        if (sent_index[s][c][r] == n && sent_data[s][c][r] == data && sent_slot[s][c][r] == slot) begin
          copy = c;
          return n;
        end
      end
    end
    return -1;
  endfunction

  function automatic bit sent_as(int s, int n, logic [131:0] data, logic [4:0] slot);
    int r;
    if (n < 0)
      return 0;
    r = n & RING_MASK;
    for (int c = 0; c < 2; c++)
      if (sent_index[s][c][r] == n && sent_data[s][c][r] == data && sent_slot[s][c][r] == slot)
        return 1;
    return 0;
  endfunction

  // Pair to go on from when the selected pair is the one skip or the one
  // repeat armed for a slip, else -1. Either must be exactly slip_pairs, the
  // skip at the first pair lost and the repeat after it within its window.
  function automatic int slip_allowance(int s, int n);
    if (slip_pairs[s] == 0)
      return -1;
    if (slip_skip_seen[s] < 0) begin
      if (n == slip_skip_at[s] && sent_as(s, n + slip_pairs[s], q_sel_data[s], q_sel_slot[s])) begin
        slip_skip_seen[s] = n;
        return n + slip_pairs[s];
      end
    end else if (slip_repeat_seen[s] < 0) begin
      if (n >= slip_repeat_first[s] && n <= slip_repeat_last[s]
          && sent_as(s, n - slip_pairs[s], q_sel_data[s], q_sel_slot[s])) begin
        slip_repeat_seen[s] = n;
        slip_repeat_cycle[s] = cycle;
        return n - slip_pairs[s];
      end
    end
    return -1;
  endfunction

  function automatic source_t pair_expectation(int s, int group);
    if (exp_mode[s] == MODE_ANY || cycle < exp_mode_until[s])
      return SOURCE_EITHER;
    if (exp_mode[s] == MODE_ALIGNED && group >= 0 && cycle < exp_select_until[s][group])
      return SOURCE_EITHER;
    return expected_source(2'(exp_mode[s]), group >= 0 && group_active[s][group], group >= 0 && exp_select[s][group]);
  endfunction

  function automatic void output_check(int s);
    int n;
    int r;
    int m;
    int copy;
    int group;
    int seen;
    bit wk_match;
    bit pt_match;
    bit tracking;
    bit recent;
    source_t want;
    longint entered;

    if (!q_sel_valid[s])
      return;
    if (measuring)
      window_pairs[s]++;

    if (!sb_started[s]) begin
      n = find_pair(s, q_sel_data[s], q_sel_slot[s], copy);
      if (n < 0) begin
        fail_stream(s, "first selected pair matches no pair sent");
        return;
      end
      if (sb_first[s] >= 0 && n != sb_first[s])
        fail_stream(s, $sformatf("first selected pair is pair %0d, pair %0d expected", n, sb_first[s]));
      // either copy may have carried the pair, and one of them after the reset
      recent = 0;
      for (int c = 0; c < 2; c++)
        if (sent_index[s][c][n & RING_MASK] == n && sent_data[s][c][n & RING_MASK] == q_sel_data[s]
            && sent_time[s][c][n & RING_MASK] >= sb_floor_time[s])
          recent = 1;
      if (!recent)
        fail_stream(s, $sformatf("pair %0d sent in cycle %0d, during reset, was forwarded", n, sent_time[s][copy][n & RING_MASK]));
      sb_next[s] = n;
      sb_started[s] = 1;
    end

    n = sb_next[s];
    r = n & RING_MASK;
    wk_match = sent_index[s][WORKING][r] == n && sent_data[s][WORKING][r] == q_sel_data[s]
               && sent_slot[s][WORKING][r] == q_sel_slot[s];
    pt_match = sent_index[s][PROTECT][r] == n && sent_data[s][PROTECT][r] == q_sel_data[s]
               && sent_slot[s][PROTECT][r] == q_sel_slot[s];
    if (!wk_match && !pt_match) begin
      m = slip_allowance(s, n);
      if (m >= 0) begin
        n = m;
        r = n & RING_MASK;
        wk_match = sent_index[s][WORKING][r] == n && sent_data[s][WORKING][r] == q_sel_data[s]
                   && sent_slot[s][WORKING][r] == q_sel_slot[s];
        pt_match = sent_index[s][PROTECT][r] == n && sent_data[s][PROTECT][r] == q_sel_data[s]
                   && sent_slot[s][PROTECT][r] == q_sel_slot[s];
      end
    end
    if (!wk_match && !pt_match) begin
      m = find_pair(s, q_sel_data[s], q_sel_slot[s], copy);
      if (m >= 0)
        fail_stream(s, $sformatf("pair %0d expected, pair %0d of %0s seen (%0s)", n, m, copy == WORKING ? "working" : "protect",
                          m < n ? "repeat" : "loss"));
      else
        fail_stream(s, $sformatf("pair %0d expected, slot %0d content matches no pair sent", n, q_sel_slot[s]));
      sb_next[s] = (m >= 0) ? m + 1 : n + 1;
      return;
    end

    group = slot_group[s][q_sel_slot[s]];
    want = pair_expectation(s, group);
    if (want == SOURCE_WORKING && !wk_match)
      fail_stream(s, $sformatf("pair %0d slot %0d group %0d taken from protect, working expected", n, q_sel_slot[s], group));
    if (want == SOURCE_PROTECT && !pt_match)
      fail_stream(s, $sformatf("pair %0d slot %0d group %0d taken from working, protect expected", n, q_sel_slot[s], group));

    // one change of copy per selector change
    if (group >= 0) begin
      tracking = exp_mode[s] == MODE_ALIGNED && cycle >= exp_mode_until[s];
      if (cycle >= exp_select_until[s][group])
        flip_budget[s][group] = 0;
      if (!tracking) begin
        source_last[s][group] = -1;
      end else if (wk_match != pt_match) begin
        seen = pt_match ? PROTECT : WORKING;
        if (source_last[s][group] >= 0 && source_last[s][group] != seen) begin
          if (flip_budget[s][group] > 0)
            flip_budget[s][group]--;
          else
            fail_stream(s, $sformatf("group %0d changed copy at pair %0d with no selector change", group, n));
          if (flip_time[s][group] == -1)
            flip_time[s][group] = cycle;
        end
        source_last[s][group] = seen;
      end
    end

    // latency from the later copy
    if (latency_on[s] && sent_index[s][WORKING][r] == n && sent_index[s][PROTECT][r] == n) begin
      entered = sent_time[s][WORKING][r] > sent_time[s][PROTECT][r] ? sent_time[s][WORKING][r] : sent_time[s][PROTECT][r];
      if (cycle - entered > latency_max[s])
        latency_max[s] = cycle - entered;
      if (latency_limit[s] > 0 && cycle - entered > latency_limit[s])
        fail_stream(s, $sformatf("pair %0d left %0d cycles after it entered on the later copy, %0d allowed", n,
                                 cycle - entered, latency_limit[s]));
      latency_count[s]++;
    end
    sb_next[s] = n + 1;
  endfunction

  function automatic void restart_scoreboard(int s, longint floor_time);
    sb_started[s] = 0;
    sb_first[s] = -1;
    sb_floor_time[s] = floor_time;
    exp_mode[s] = MODE_ANY;
    for (int g = 0; g < NUM_GROUPS; g++) begin
      source_last[s][g] = -1;
      flip_budget[s][g] = 0;
    end
  endfunction

  // APS PORT MONITOR
  int          ready_mode      [NS];
  bit          aps_held        [NS];
  logic [47:0] aps_held_data   [NS];
  int          message_count   [NS];          // count field of the last message taken, -1 none
  longint      messages_taken  [NS];
  logic [47:0] message_last    [NS][NUM_GROUPS];
  bit          message_seen    [NS][NUM_GROUPS];
  longint      protect_message [NS][NUM_GROUPS];  // first message with selector on protect, -1 armed
  int          log_group       [NS][LOG_SIZE];
  int          log_length      [NS];
  bit          core_resetting;

  function automatic void aps_monitor(int s);
    bit ready;
    int group;
    int step;
    logic [47:0] data;

    data = q_aps_data[s];
    if (core_resetting)
      aps_held[s] = 0;
    if (aps_held[s] && !(q_aps_valid[s] && data == aps_held_data[s]))
      fail(s, $sformatf("aps message %012h changed or withdrawn before it was taken", aps_held_data[s]));

    case (ready_mode[s])
      READY_HIGH:       ready = 1;
      READY_LOW:        ready = 0;
      READY_RANDOM:     ready = pattern_random(s, 0) [33];
      READY_ON_ARRIVAL: ready = aps_held[s] && pattern_random(s, 0) [35:34] != 2'b00;
      default:          ready = 1;
    endcase
    aps_ready[s] = ready;

    if (q_aps_valid[s] && ready && !core_resetting) begin
      group = int'(data[47:40]);
      if (message_count[s] >= 0) begin
        step = (int'(data[7:0]) - message_count[s]) & 255;
        if (step == 0 || step > 64)
          fail(s, $sformatf("message count %0d follows %0d", data[7:0], message_count[s]));
      end
      message_count[s] = int'(data[7:0]);
      messages_taken[s]++;
      if (group >= NUM_GROUPS) begin
        fail(s, $sformatf("message for group %0d", group));
      end else begin
        message_last[s][group] = data;
        message_seen[s][group] = 1;
        if (data[32] && protect_message[s][group] == -1)
          protect_message[s][group] = cycle;
        if (log_length[s] < LOG_SIZE) begin
          log_group[s][log_length[s]] = group;
          log_length[s]++;
        end
      end
    end
    aps_held[s] = q_aps_valid[s] && !ready && !core_resetting;
    aps_held_data[s] = data;
  endfunction

  // PORT MONITORS
  bit     outputs_judged;                      // outputs are not judged before the power-on reset acts
  bit     phase_check;
  longint quiet_from;                          // core outputs must be low from here
  longint quiet_until;
  longint alarm_quiet_until;                   // alarms may rise during the sweep
  longint axi_quiet_from;                      // AXI handshakes must be low from here
  longint axi_quiet_until;
  logic [31:0] alarm_zero_mask;                // alarm_status bits that must stay low
  logic [31:0] alarm_seen;                     // alarm_status bits seen high since cleared
  logic [31:0] previous_alarm;
  longint      alarm_change [32];              // last cycle in which each alarm_status bit changed
  bit     unknown_check;

  function automatic void port_monitors();
    if (phase_check && q_axi_phase == previous_phase)
      fail(-1, "axi_phase did not toggle");
    previous_phase = q_axi_phase;

    if (cycle >= quiet_from && cycle < quiet_until) begin
      for (int s = 0; s < NS; s++)
        if (q_sel_valid[s] || q_aps_valid[s])
          fail(s, "sel_valid or aps_valid high during core reset or sweep");
      if ((q_alarm_status != 32'd0 || q_alarm_irq) && cycle < alarm_quiet_until)
        fail(-1, "alarm outputs high during core reset");
    end
    if (cycle >= axi_quiet_from && cycle < axi_quiet_until)
      if (q_awready || q_wready || q_arready || q_bvalid || q_rvalid)
        fail(-1, "AXI4-Lite handshake high during AXI reset");
    alarm_seen |= q_alarm_status;
    for (int b = 0; b < 32; b++)
      if (q_alarm_status[b] !== previous_alarm[b])
        alarm_change[b] = cycle;
    previous_alarm = q_alarm_status;
    if ((q_alarm_status & alarm_zero_mask) != 32'd0)
      fail(-1, $sformatf("alarm_status %08h, bits %08h must be low", q_alarm_status, alarm_zero_mask));

    if (unknown_check) begin
      if ($isunknown({q_alarm_irq, q_alarm_status, q_axi_phase, q_awready, q_wready, q_bvalid, q_arready, q_rvalid}))
        fail(-1, "control output unknown after reset");
      for (int s = 0; s < NS; s++)
        if ($isunknown({q_sel_valid[s], q_aps_valid[s]}))
          fail(s, "sel_valid or aps_valid unknown after reset");
    end
  endfunction

  // ABSENT SLICES
  // Ports of slices NUM_SLICES and up exist on the top but are not read, and
  // their outputs are held low.
  bit          absent_noise;                   // drive the absent inputs at random
  bit          absent_judged;                  // set once the first reset has acted
  logic [31:0] absent_alarms;                  // alarm_status bits of absent slices

  function automatic void drive_absent();
    logic [63:0] a;
    logic [63:0] b;
    logic [63:0] c;
    for (int s = NS; s < PORT_SLICES; s++) begin
      if (absent_noise) begin
        a = absent_random();
        b = absent_random();
        c = absent_random();
        wk_valid[s] = c[0];
        wk_data[s] = {c[7:4], a, b};
        wk_slot[s] = c[12:8];
        a = absent_random();
        b = absent_random();
        c = absent_random();
        pt_valid[s] = c[0];
        pt_data[s] = {c[7:4], a, b};
        pt_slot[s] = c[12:8];
        aps_ready[s] = c[16];
      end else begin
        wk_valid[s] = 1'b0;
        wk_data[s] = '0;
        wk_slot[s] = '0;
        pt_valid[s] = 1'b0;
        pt_data[s] = '0;
        pt_slot[s] = '0;
        aps_ready[s] = 1'b1;
      end
    end
  endfunction

  // Like stream errors, these repeat every cycle, so only the first are printed
  int absent_errors;

  function automatic void fail_absent(string text);
    absent_errors++;
    if (absent_errors <= 12)
      fail(-1, text);
    else begin
      slice_errors[GLOBAL]++;
      total_errors++;
    end
  endfunction

  function automatic void absent_check();
    for (int s = NS; s < PORT_SLICES; s++)
      if ({q_sel_valid[s], q_sel_data[s], q_sel_slot[s], q_aps_valid[s], q_aps_data[s]} !== '0)
        fail_absent($sformatf("absent slice %0d drives sel_valid %b sel_slot %0d sel_data %033h aps_valid %b aps_data %012h",
                              s, q_sel_valid[s], q_sel_slot[s], q_sel_data[s], q_aps_valid[s], q_aps_data[s]));
    if ((q_alarm_status & absent_alarms) !== 32'd0)
      fail_absent($sformatf("alarm_status %08h has bits of absent slices set", q_alarm_status));
  endfunction

  // CYCLE ENGINE
  function automatic void sample_outputs();
    for (int s = 0; s < PORT_SLICES; s++) begin
      q_sel_valid[s] = sel_valid[s];
      q_sel_data[s] = sel_data[s];
      q_sel_slot[s] = sel_slot[s];
      q_aps_valid[s] = aps_valid[s];
      q_aps_data[s] = aps_data[s];
    end
    q_alarm_irq = alarm_irq;
    q_alarm_status = alarm_status;
    q_axi_phase = axi_phase;
    q_awready = axi_awready;
    q_wready = axi_wready;
    q_bvalid = axi_bvalid;
    q_bresp = axi_bresp;
    q_arready = axi_arready;
    q_rvalid = axi_rvalid;
    q_rdata = axi_rdata;
    q_rresp = axi_rresp;
  endfunction

  initial begin
    cycle = 0;
    forever begin
      @(posedge core_clk);
      #0.1;
      cycle++;
      sample_outputs();
      for (int s = 0; s < NS; s++) begin
        if (outputs_judged) begin
          output_check(s);
          aps_monitor(s);
        end
        drive_copy(s, WORKING);
        drive_copy(s, PROTECT);
      end
      drive_absent();
      if (outputs_judged)
        port_monitors();
      if (absent_judged)
        absent_check();
    end
  end

  // BENCH STATE
  // Loops in tasks run to these variables rather than to constants, so the
  // simulator does not unroll them around every task they call.
  int           slice_count;
  int           group_count;
  int           slot_count;
  group_cfg_t   model_cfg   [NS][NUM_GROUPS];
  group_state_t model_state [NS][NUM_GROUPS];
  bit           defect_sf_w [NS][NUM_GROUPS];
  bit           defect_sf_p [NS][NUM_GROUPS];
  bit           defect_sd_w [NS][NUM_GROUPS];
  bit           defect_sd_p [NS][NUM_GROUPS];
  bit           exp_holdoff [NS][NUM_GROUPS];
  bit           exp_align_defect [NS][NUM_GROUPS];
  bit           write_busy;
  bit           read_busy;
  bit           axi_abort;
  int           axi_epoch;                      // counts AXI resets; an access of an older epoch is abandoned
  bit           axi_slow_ready;
  longint       write_accepted;                 // cycle of the last write's address and data handshake
  longint       read_accepted;
  logic [31:0]  tick_ms_value;
  logic [31:0]  tick_s_value;

  function automatic group_cfg_t plain_group(bit enabled);
    group_cfg_t cfg;
    cfg.enabled = enabled;
    cfg.one_to_one = 0;
    cfg.bidirectional = 0;
    cfg.revertive = 1;
    cfg.aps_channel = 1;
    cfg.wtr_minutes = 5;
    cfg.holdoff_steps = 0;
    return cfg;
  endfunction

  function automatic void clear_slice(int s);
    master_count[s] = 0;
    calendar_length[s] = NUM_SLOTS;
    for (int i = 0; i < 64; i++)
      calendar[s][i] = i % NUM_SLOTS;
    for (int slot = 0; slot < slot_count; slot++) begin
      slot_pairs[s][slot] = 0;
      path_id[s][slot] = 8'(17 + 11 * slot + 5 * s);
      slot_group[s][slot] = -1;
      disabled_group[s][slot] = 0;
    end
    for (int c = 0; c < 2; c++) begin
      copy_on[s][c] = 0;
      copy_start[s][c] = 0;
      copy_pattern[s][c] = PATTERN_RANDOM;
      frame_mask[s][c] = '1;
      frame_position[s][c] = 0;
      pattern_phase[s][c] = 0;
      next_pair[s][c] = 0;
      skipped[s][c] = 0;
      inject_tag[s][c] = 0;
      lane_count[s][c] = 0;
      bip_budget[s][c] = 0;
      bip_mask[s][c][0] = 8'h00;
      bip_mask[s][c][1] = 8'h00;
      bip_first_slot[s][c] = 0;
      bip_last_slot[s][c] = -1;
      bip_from[s][c] = 0;
      bip_until[s][c] = 0;
      effect_armed[s][c] = 0;
      effect_time[s][c] = -1;
      sparse_sync[s][c] = 0;
      for (int slot = 0; slot < slot_count; slot++) begin
        bip_parity[s][c][slot] = 8'h00;
        aps_sequence[s][c][slot] = 8'h00;
        inject_sync[s][c][slot] = 0;
        inject_path[s][c][slot] = 0;
        inject_bip[s][c][slot] = 8'h00;
        inject_drop[s][c][slot] = 0;
        inject_lane[s][c][slot] = 0;
        inject_bas_tag[s][c][slot] = 0;
        lag[s][c][slot] = 0;
        bas_probe[s][c][slot] = -2;
        first_bas_error[s][c][slot] = 0;
        slot_sent[s][c][slot] = 0;
      end
      for (int g = 0; g < group_count; g++)
        far_on[s][c][g] = 0;
      for (int i = 0; i < RING; i++) begin
        sent_index[s][c][i] = -1;
        sent_time[s][c][i] = 0;
        sent_data[s][c][i] = '0;
        sent_slot[s][c][i] = '0;
      end
    end
    sb_next[s] = 0;
    window_pairs[s] = 0;
    latency_on[s] = 0;
    latency_max[s] = 0;
    latency_count[s] = 0;
    latency_limit[s] = 0;
    exp_mode_until[s] = 0;
    restart_scoreboard(s, 0);
    sb_first[s] = 0;
    slip_pairs[s] = 0;
    ready_mode[s] = READY_HIGH;
    aps_held[s] = 0;
    aps_held_data[s] = '0;
    message_count[s] = -1;
    messages_taken[s] = 0;
    log_length[s] = 0;
    for (int g = 0; g < group_count; g++) begin
      far_request[s][g] = REQ_NR;
      far_abdr[s][g] = 4'b0000;
      far_requested[s][g] = 8'd0;
      far_bridged[s][g] = 8'd0;
      far_time[s][g] = -2;
      group_active[s][g] = 0;
      exp_select[s][g] = 0;
      exp_select_until[s][g] = 0;
      flip_time[s][g] = -2;
      message_last[s][g] = '0;
      message_seen[s][g] = 0;
      protect_message[s][g] = -2;
      model_cfg[s][g] = plain_group(0);
      model_state[s][g] = group_reset();
      defect_sf_w[s][g] = 0;
      defect_sf_p[s][g] = 0;
      defect_sd_w[s][g] = 0;
      defect_sd_p[s][g] = 0;
      exp_holdoff[s][g] = 0;
      exp_align_defect[s][g] = 0;
    end
  endfunction

  initial begin
    slice_count = NS;
    group_count = NUM_GROUPS;
    slot_count = NUM_SLOTS;
    if (!$value$plusargs("seed=%d", seed))
      seed = 0;
    test_rng = 64'h2545F4914F6CDD1D ^ (64'(seed) << 20);
    absent_rng = 64'hA0761D6478BD642F ^ (64'(seed) << 24);
    axi_rng = 64'hE7037ED1A0B428DB ^ (64'(seed) << 28);
    for (int s = 0; s < slice_count; s++) begin
      slice_rng[s] = 64'h9E3779B97F4A7C15 ^ (64'(s + 1) << 32) ^ 64'(seed);
      pattern_rng[s][WORKING] = 64'hD1B54A32D192ED03 ^ 64'(s + 1) ^ (64'(seed) << 40);
      pattern_rng[s][PROTECT] = 64'h8CB92BA72F3D8DD7 ^ 64'(s + 101) ^ (64'(seed) << 48);
      clear_slice(s);
    end
    for (int i = 0; i <= slice_count; i++) begin
      slice_errors[i] = 0;
      printed_errors[i] = 0;
    end
    total_errors = 0;
    failed_cases = 0;
    measuring = 0;
    core_resetting = 0;
    outputs_judged = 0;
    phase_check = 0;
    previous_phase = 0;
    quiet_from = -1;
    quiet_until = -1;
    alarm_quiet_until = -1;
    axi_quiet_from = -1;
    axi_quiet_until = -1;
    alarm_zero_mask = 32'd0;
    alarm_seen = 32'd0;
    previous_alarm = 32'd0;
    for (int b = 0; b < 32; b++)
      alarm_change[b] = -1;
    unknown_check = 0;
    absent_noise = 0;
    absent_judged = 0;
    absent_errors = 0;
    absent_alarms = 32'hFFFF_FFFF << (4 * NS);
    write_accepted = 0;
    read_accepted = 0;
    write_busy = 0;
    read_busy = 0;
    axi_abort = 0;
    axi_epoch = 0;
    axi_slow_ready = 0;
    axi_full_rate = 0;
    tick_ms_value = TICK_MS_RESET;
    tick_s_value = TICK_S_RESET;
  end

  // TIME
  task automatic wait_cycles(longint count);
    repeat (count) @(posedge core_clk);
    #0.1;
  endtask

  task automatic wait_until(longint target);
    while (cycle < target)
      @(posedge core_clk);
    #0.1;
  endtask

  // AXI4-LITE MASTER
  // Ports are sampled at a core_clk edge that is a rising axi_clk edge (the
  // cycle before had axi_phase high) and driven 100 ps after it. In test
  // mode axi_clk is core_clk, so every edge counts.
  bit axi_full_rate;

  task automatic wait_axi_edge();
    do
      @(posedge core_clk);
    while (!q_axi_phase && !axi_full_rate);
  endtask

  function automatic void axi_hang(string what, logic [15:0] address);
    $display("ERROR cycle %0d: %0s at 0x%04h got no response in %0d axi_clk cycles", cycle, what, address, AXI_LIMIT);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // Each channel has one process that drives it, and accesses are passed to
  // it, so the handshake code is built once and not at every call.
  logic [15:0]  write_address;
  logic [31:0]  write_data;
  logic [3:0]   write_strobe;
  logic [1:0]   write_response;
  int           write_requests;
  int           write_served;
  logic [15:0]  read_address;
  logic [31:0]  read_data;
  logic [1:0]   read_response;
  int           read_requests;
  int           read_served;

  initial begin
    bit address_done;
    bit data_done;
    bit response_done;
    int waited;
    int epoch;
    write_requests = 0;
    write_served = 0;
    forever begin
      while (write_served == write_requests)
        @(posedge core_clk);
      epoch = axi_epoch;
      write_response = 2'b11;
      address_done = 0;
      data_done = 0;
      response_done = 0;
      waited = 0;
      wait_axi_edge();
      #0.1;
      if (epoch == axi_epoch) begin
        axi_awaddr = write_address;
        axi_awvalid = 1;
        axi_wdata = write_data;
        axi_wstrb = write_strobe;
        axi_wvalid = 1;
        axi_bready = !axi_slow_ready;
      end
      while (epoch == axi_epoch && !response_done) begin
        wait_axi_edge();
        if (epoch != axi_epoch)
          break;
        if (axi_bready && q_bvalid) begin
          if (!(address_done && data_done))
            fail(-1, $sformatf("write response at 0x%04h before address and data were taken", write_address));
          write_response = q_bresp;
          response_done = 1;
        end
        if (axi_awvalid && q_awready)
          address_done = 1;
        if (axi_wvalid && q_wready)
          data_done = 1;
        if (address_done && data_done && (axi_awvalid || axi_wvalid))
          write_accepted = cycle;
        waited++;
        if (waited > AXI_LIMIT)
          axi_hang("write", write_address);
        #0.1;
        if (epoch != axi_epoch)
          break;
        // AXI lets the master change a channel's payload once it is taken
        if (address_done) begin
          axi_awvalid = 0;
          axi_awaddr = 16'(axi_random());
        end
        if (data_done) begin
          axi_wvalid = 0;
          axi_wdata = 32'(axi_random());
          axi_wstrb = 4'(axi_random());
        end
        if (response_done)
          axi_bready = 0;
        else if (axi_slow_ready)
          axi_bready = test_random(3) == 0;
        else
          axi_bready = 1;
      end
      write_served = write_requests;
    end
  end

  initial begin
    bit address_done;
    bit response_done;
    int waited;
    int epoch;
    read_requests = 0;
    read_served = 0;
    forever begin
      while (read_served == read_requests)
        @(posedge core_clk);
      epoch = axi_epoch;
      read_response = 2'b11;
      read_data = 32'hDEADBEEF;
      address_done = 0;
      response_done = 0;
      waited = 0;
      wait_axi_edge();
      #0.1;
      if (epoch == axi_epoch) begin
        axi_araddr = read_address;
        axi_arvalid = 1;
        axi_rready = !axi_slow_ready;
      end
      while (epoch == axi_epoch && !response_done) begin
        wait_axi_edge();
        if (epoch != axi_epoch)
          break;
        if (axi_rready && q_rvalid) begin
          if (!address_done)
            fail(-1, $sformatf("read data at 0x%04h before the address was taken", read_address));
          read_data = q_rdata;
          read_response = q_rresp;
          response_done = 1;
        end
        if (axi_arvalid && q_arready) begin
          address_done = 1;
          read_accepted = cycle;
        end
        waited++;
        if (waited > AXI_LIMIT)
          axi_hang("read", read_address);
        #0.1;
        if (epoch != axi_epoch)
          break;
        if (address_done) begin
          axi_arvalid = 0;
          axi_araddr = 16'(axi_random());
        end
        if (response_done)
          axi_rready = 0;
        else if (axi_slow_ready)
          axi_rready = test_random(3) == 0;
        else
          axi_rready = 1;
      end
      read_served = read_requests;
    end
  end

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    while (write_busy || axi_abort)
      @(posedge core_clk);
    write_busy = 1;
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_requests++;
    while (write_served != write_requests)
      @(posedge core_clk);
    response = write_response;
    write_busy = 0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    while (read_busy || axi_abort)
      @(posedge core_clk);
    read_busy = 1;
    read_address = address;
    read_requests++;
    while (read_served != read_requests)
      @(posedge core_clk);
    data = read_data;
    response = read_response;
    read_busy = 0;
  endtask

  task automatic write_register(int s, logic [15:0] address, logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hF, response);
    if (response !== RESP_OKAY)
      fail(s, $sformatf("write of %08h to 0x%04h answered %0d", data, address, response));
  endtask

  task automatic read_register(int s, logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== RESP_OKAY)
      fail(s, $sformatf("read of 0x%04h answered %0d", address, response));
  endtask

  task automatic expect_register(int s, logic [15:0] address, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] data;
    read_register(s, address, data);
    if ((data & mask) !== (expected & mask))
      fail(s, $sformatf("%0s at 0x%04h reads %08h, %08h expected (mask %08h)", what, address, data, expected, mask));
  endtask

  task automatic write_slice(int s, logic [11:0] offset, logic [31:0] data);
    write_register(s, slice_address(s, offset), data);
  endtask

  task automatic read_slice(int s, logic [11:0] offset, output logic [31:0] data);
    read_register(s, slice_address(s, offset), data);
  endtask

  task automatic expect_slverr_read(int s, logic [15:0] address, string what);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== RESP_SLVERR || data !== 32'd0)
      fail(s, $sformatf("%0s: read of 0x%04h answered %0d with %08h, SLVERR with 0 expected", what, address, response, data));
  endtask

  task automatic expect_slverr_write(int s, logic [15:0] address, logic [31:0] data, logic [3:0] strobe, string what);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    if (response !== RESP_SLVERR)
      fail(s, $sformatf("%0s: write to 0x%04h with strobe %b answered %0d, SLVERR expected", what, address, strobe, response));
  endtask

  // RESETS
  // Waits for the first access that completes after a core reset. Every
  // access before it must be SLVERR with read data 0.
  task automatic wait_core_ready(logic [15:0] address, logic [31:0] expected, longint released, longint limit,
                                 output longint ready_cycle);
    logic [31:0] data;
    logic [1:0] response;
    int refused;
    refused = 0;
    ready_cycle = -1;
    while (cycle < released + limit) begin
      axi_read(address, data, response);
      if (response === RESP_OKAY) begin
        if (data !== expected)
          fail(-1, $sformatf("0x%04h reads %08h after reset, %08h expected", address, data, expected));
        ready_cycle = cycle;
        break;
      end
      if (response !== RESP_SLVERR || data !== 32'd0)
        fail(-1, $sformatf("access during sweep answered %0d with %08h", response, data));
      refused++;
    end
    if (ready_cycle < 0)
      fail(-1, $sformatf("no access completed within %0d cycles of the core reset", limit));
    else
      $display("INFO core ready %0d cycles after release, %0d accesses refused", ready_cycle - released, refused);
  endtask

  task automatic power_on();
    longint released;
    longint ready_cycle;
    phase_check = 0;
    unknown_check = 0;
    core_resetting = 1;
    rst_core_n = 0;
    rst_axi_n = 0;
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_arvalid = 0;
    axi_bready = 0;
    axi_rready = 0;
    wait_cycles(16);
    rst_core_n = 1;
    rst_axi_n = 1;
    released = cycle;
    outputs_judged = 1;
    absent_judged = 1;
    quiet_from = cycle;
    quiet_until = cycle + 60;
    alarm_quiet_until = cycle + 2;
    wait_cycles(8);
    core_resetting = 0;
    phase_check = 1;
    unknown_check = 1;
    tick_ms_value = TICK_MS_RESET;
    tick_s_value = TICK_S_RESET;
    wait_core_ready(REG_ID, TOP_ID_VALUE, released, 2000, ready_cycle);
    expect_register(-1, REG_SLICES, 32'hFFFF_FFFF, NUM_SLICES, "SLICES against the model's NUM_SLICES");
  endtask

  // Core reset alone, asserted and released asynchronously
  task automatic core_reset_assert();
    rst_core_n = 0;
    core_resetting = 1;
    quiet_from = cycle + 8;
    quiet_until = cycle + 1000000;
    alarm_quiet_until = cycle + 1000000;
  endtask

  task automatic core_reset_release();
    rst_core_n = 1;
    quiet_until = cycle + 60;
    alarm_quiet_until = cycle + 2;
    for (int s = 0; s < slice_count; s++) begin
      restart_scoreboard(s, cycle);
      message_count[s] = -1;
      for (int g = 0; g < group_count; g++) begin
        group_active[s][g] = 0;
        model_cfg[s][g] = plain_group(0);
        model_state[s][g] = group_reset();
        exp_select[s][g] = 0;
        exp_holdoff[s][g] = 0;
        exp_align_defect[s][g] = 0;
        defect_sf_w[s][g] = 0;
        defect_sf_p[s][g] = 0;
        defect_sd_w[s][g] = 0;
        defect_sd_p[s][g] = 0;
        far_on[s][WORKING][g] = 0;
        far_on[s][PROTECT][g] = 0;
      end
      for (int slot = 0; slot < slot_count; slot++)
        slot_group[s][slot] = -1;
    end
    tick_ms_value = TICK_MS_RESET;
    tick_s_value = TICK_S_RESET;
    fork
      begin
        wait_cycles(8);
        core_resetting = 0;
      end
    join_none
  endtask

  // AXI reset alone, and the master drops its own handshakes with it
  task automatic axi_reset_assert();
    rst_axi_n = 0;
    axi_abort = 1;
    axi_epoch++;
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_arvalid = 0;
    axi_bready = 0;
    axi_rready = 0;
    axi_quiet_from = cycle + 10;
    axi_quiet_until = cycle + 1000000;
  endtask

  task automatic axi_reset_release();
    axi_quiet_until = cycle;
    rst_axi_n = 1;
    axi_abort = 0;
  endtask

  // TRAFFIC
  function automatic void start_copy(int s, int c, longint delay, int pattern);
    copy_on[s][c] = 1;
    copy_start[s][c] = cycle + delay;
    copy_pattern[s][c] = pattern;
    frame_position[s][c] = 0;
    pattern_phase[s][c] = 0;
  endfunction

  // EXPECTATIONS
  function automatic void expect_mode(int s, int mode, longint window);
    exp_mode[s] = mode;
    exp_mode_until[s] = cycle + window;
  endfunction

  // Follows the model's selector, allowing one change of copy within the window
  function automatic void follow_selector(int s, int g, longint window);
    if (model_state[s][g].selector != exp_select[s][g]) begin
      exp_select[s][g] = model_state[s][g].selector;
      exp_select_until[s][g] = cycle + window;
      flip_budget[s][g]++;
    end
  endfunction

  // GROUPS
  task automatic set_slot(int s, int slot, int group);
    write_slice(s, REG_SLOT_CFG + 12'(4 * slot),
                encode_slot_cfg(group >= 0, group < 0 ? disabled_group[s][slot] : group, path_id[s][slot]));
    slot_group[s][slot] = group;
  endtask

  task automatic set_group(int s, int g, group_cfg_t cfg);
    if (cfg.enabled && !group_active[s][g]) begin
      model_state[s][g] = group_reset();
      model_state[s][g].sf_working = defect_sf_w[s][g];
      model_state[s][g].sf_protect = defect_sf_p[s][g];
      model_state[s][g].sd_working = defect_sd_w[s][g];
      model_state[s][g].sd_protect = defect_sd_p[s][g];
    end
    model_cfg[s][g] = cfg;
    group_active[s][g] = cfg.enabled;
    model_state[s][g] = group_update(cfg, model_state[s][g]);
    follow_selector(s, g, SETTLE + 100);
    write_slice(s, REG_GROUP_CFG + 12'(4 * g), encode_group_cfg(cfg));
  endtask

  // The slice can act on a command before the write response returns, so the
  // window for the change of copy opens when the write is issued.
  task automatic command(int s, int g, int code);
    model_state[s][g] = group_command(model_cfg[s][g], model_state[s][g], code);
    follow_selector(s, g, SETTLE + 100);
    write_slice(s, REG_GROUP_CMD + 12'(4 * g), 32'(code));
  endtask

  // Defects as taken by the engine, with the window in which the copy may change
  function automatic void take_defects(int s, int g, bit sf_w, bit sf_p, bit sd_w, bit sd_p, longint window);
    defect_sf_w[s][g] = sf_w;
    defect_sf_p[s][g] = sf_p;
    defect_sd_w[s][g] = sd_w;
    defect_sd_p[s][g] = sd_p;
    if (group_active[s][g]) begin
      model_state[s][g] = group_defects(model_cfg[s][g], model_state[s][g], sf_w, sf_p, sd_w, sd_p);
      follow_selector(s, g, window);
    end
  endfunction

  function automatic void far_end(int s, int g, logic [3:0] request, logic [7:0] requested, logic [7:0] bridged,
                                  logic [3:0] abdr);
    far_on[s][PROTECT][g] = 1;
    far_request[s][g] = request;
    far_abdr[s][g] = abdr;
    far_requested[s][g] = requested;
    far_bridged[s][g] = bridged;
    far_time[s][g] = -1;
  endfunction

  // Applies the far end's message to the model once its first APS block has been sent
  task automatic far_end_taken(int s, int g, longint window);
    longint limit;
    limit = cycle + 4000;
    while (far_time[s][g] < 0 && cycle < limit)
      wait_cycles(1);
    if (far_time[s][g] < 0)
      fail(s, $sformatf("no APS block for group %0d was sent", g));
    model_state[s][g] = group_far_end(model_cfg[s][g], model_state[s][g], far_request[s][g], far_abdr[s][g],
                                      far_requested[s][g], far_bridged[s][g]);
    follow_selector(s, g, window);
  endtask

  // Reads GROUP_STATUS and GROUP_CMD and compares them and the group's last
  // APS message with the model
  task automatic check_group(int s, int g, string what);
    logic [31:0] status;
    logic [31:0] expected;
    logic [31:0] pending;
    logic [47:0] message;
    logic [31:0] mask;
    read_slice(s, REG_GROUP_STATUS + 12'(4 * g), status);
    $display("INFO cycle %0d slice %0d group %0d: %0s, status %08h", cycle, s, g, what, status);
    expected = group_status(model_cfg[s][g], model_state[s][g]);
    expected[8] = exp_holdoff[s][g];
    expected[9] = exp_align_defect[s][g];
    mask = STATUS_CHECKED | 32'h0000_0300;
    if (!model_state[s][g].far_seen)
      mask[19:16] = 4'h0;
    if ((status & mask) !== (expected & mask))
      fail(s, $sformatf("%0s: group %0d status %08h, %08h expected (mask %08h)", what, g, status, expected, mask));
    read_slice(s, REG_GROUP_CMD + 12'(4 * g), pending);
    if (pending[2:0] !== 3'd0)
      fail(s, $sformatf("%0s: group %0d command %0d still pending", what, g, pending[2:0]));
    if (group_active[s][g]) begin
      message = aps_message(g, model_cfg[s][g], model_state[s][g], 8'd0);
      if (!message_seen[s][g])
        fail(s, $sformatf("%0s: group %0d sent no APS message", what, g));
      else if (message_last[s][g][47:8] !== message[47:8])
        fail(s, $sformatf("%0s: group %0d last message %012h, differs in%0s", what, g, message_last[s][g],
                          message_diff(message_last[s][g], message)));
    end
  endtask

  task automatic check_active_groups(int s, string what);
    for (int g = 0; g < group_count; g++)
      if (group_active[s][g])
        check_group(s, g, what);
  endtask

  // As check_group without the GROUP_CMD read, for cases with no command and
  // twenty groups to read while the defects hold
  task automatic check_group_status(int s, int g, string what);
    logic [31:0] status;
    logic [31:0] expected;
    logic [31:0] mask;
    read_slice(s, REG_GROUP_STATUS + 12'(4 * g), status);
    expected = group_status(model_cfg[s][g], model_state[s][g]);
    expected[8] = exp_holdoff[s][g];
    expected[9] = exp_align_defect[s][g];
    mask = STATUS_CHECKED | 32'h0000_0300;
    if (!model_state[s][g].far_seen)
      mask[19:16] = 4'h0;
    if ((status & mask) !== (expected & mask))
      fail(s, $sformatf("%0s: group %0d status %08h, %08h expected (mask %08h)", what, g, status, expected, mask));
    if (group_active[s][g])
      check_message(s, g, what);
  endtask

  task automatic check_active_status(int s, string what);
    $display("INFO cycle %0d slice %0d: %0s, every group", cycle, s, what);
    for (int g = 0; g < group_count; g++)
      if (group_active[s][g])
        check_group_status(s, g, what);
  endtask

  // Polls STATUS until the alignment mode is reached
  task automatic wait_mode(int s, logic [1:0] mode, longint limit, output bit reached);
    logic [31:0] status;
    longint deadline;
    deadline = cycle + limit;
    reached = 0;
    while (cycle < deadline) begin
      read_slice(s, REG_STATUS, status);
      if (status[1:0] == mode) begin
        reached = 1;
        break;
      end
      wait_cycles(30);
    end
    if (!reached)
      fail(s, $sformatf("STATUS mode %0d not reached in %0d cycles (reads %0d)", mode, limit, status[1:0]));
  endtask

  task automatic check_mode(int s, logic [1:0] mode, string what);
    logic [31:0] status;
    read_slice(s, REG_STATUS, status);
    if (status[1:0] !== mode)
      fail(s, $sformatf("%0s: STATUS %08h, mode %0d expected", what, status, mode));
  endtask

  task automatic check_offset(int s, string what);
    logic [31:0] status;
    logic [10:0] expected;
    read_slice(s, REG_STATUS, status);
    expected = expected_offset(skipped[s][WORKING], skipped[s][PROTECT]);
    if (status[1:0] !== MODE_ALIGNED || status[26:16] !== expected)
      fail(s, $sformatf("%0s: STATUS %08h, aligned with offset %0d expected", what, status, $signed(expected)));
  endtask

  // Configures the slot table, waits for the aligned state and enables groups.
  // plan_group maps slots to groups (-1 disabled), plan_cfg gives the groups.
  int         plan_group [NS][NUM_SLOTS];
  group_cfg_t plan_cfg   [NS][NUM_GROUPS];
  bit         plan_used  [NS];
  bit         plan_align [NS];

  function automatic void plan_random_groups(int s, int count, bit one_to_one_mix);
    int chosen [NUM_GROUPS];
    int found;
    int g;
    bit taken [NUM_GROUPS];
    for (int i = 0; i < group_count; i++)
      taken[i] = 0;
    found = 0;
    while (found < count) begin
      g = test_random(NUM_GROUPS);
      if (!taken[g]) begin
        taken[g] = 1;
        chosen[found] = g;
        found++;
      end
    end
    for (int slot = 0; slot < slot_count; slot++)
      plan_group[s][slot] = slot < count ? chosen[slot] : chosen[test_random(count)];
    for (int i = 0; i < group_count; i++) begin
      plan_cfg[s][i] = plain_group(taken[i]);
      if (one_to_one_mix)
        plan_cfg[s][i].one_to_one = test_random(2) == 1;
    end
  endfunction

  task automatic configure_slots(int s);
    for (int slot = 0; slot < slot_count; slot++)
      set_slot(s, slot, plan_group[s][slot]);
  endtask

  task automatic enable_groups(int s);
    for (int g = 0; g < group_count; g++)
      if (plan_cfg[s][g].enabled)
        set_group(s, g, plan_cfg[s][g]);
  endtask

  // Block lock takes 64 valid headers of a slot, so groups are enabled only
  // once every slot has carried 40 pairs on each copy that runs.
  task automatic wait_lock(longint limit);
    longint deadline;
    bit locked;
    deadline = cycle + limit;
    locked = 0;
    while (!locked && cycle < deadline) begin
      locked = 1;
      for (int s = 0; s < slice_count; s++)
        for (int c = 0; c < 2; c++)
          if (plan_used[s] && copy_on[s][c] && copy_pattern[s][c] != PATTERN_SILENT)
            for (int slot = 0; slot < slot_count; slot++)
              if (slot_sent[s][c][slot] < 40)
                locked = 0;
      if (!locked)
        wait_cycles(20);
    end
    if (!locked)
      fail(-1, "copies did not carry 40 pairs of every slot in time");
  endtask

  task automatic bring_up(longint align_limit);
    bit reached;
    for (int s = 0; s < slice_count; s++)
      if (plan_used[s])
        configure_slots(s);
    for (int s = 0; s < slice_count; s++)
      if (plan_used[s] && plan_align[s]) begin
        wait_mode(s, MODE_ALIGNED, align_limit, reached);
        expect_mode(s, MODE_ALIGNED, 0);
      end
    wait_lock(align_limit);
    for (int s = 0; s < slice_count; s++)
      if (plan_used[s])
        enable_groups(s);
  endtask

  task automatic set_ticks(logic [31:0] ms_cycles, logic [31:0] s_ticks);
    write_register(-1, REG_TICK_MS, ms_cycles);
    write_register(-1, REG_TICK_S, s_ticks);
    tick_ms_value = ms_cycles;
    tick_s_value = s_ticks;
  endtask

  function automatic longint ms_cycles(int ticks);
    return longint'(ticks) * tick_ms_cycles(tick_ms_value);
  endfunction

  // RUNS
  // A run is selected with +test=NAME.
  //   workload          every slice at 100G fill on both copies at zero skew, random groups switched
  //                     both ways, with the figure slice_gbps, then at full rate and zero skew from
  //                     the first pair, and latency_cycles as the worst of both phases
  //   skew              mid-range and 200 ns skew both ways, skew beyond the buffer, one group offset
  //                     by one of its pairs and by 100 ns, idle cycles placed differently, slot tags
  //                     that differ, on every slice each slot in a group of its own, offset on
  //                     either copy, then a group of two slots whose matches agree on an offset of
  //                     their own while aligned, two groups whose BAS blocks come a pair of their
  //                     slot late on the later copy, which must stay their alignment defect for
  //                     20,000 cycles with group 0 held on the earlier copy by SF, beside a working
  //                     copy that loses a calendar round at 73.5% fill with every group on
  //                     protect, and BAS pairs tagged with the next slot while the
  //                     skew is beyond the buffer, then at full rate and zero skew a copy that loses a
  //                     calendar round of pairs, or one pair, on its line while the groups select
  //                     the other copy, the groups moved to it once re-aligned, and the latency of
  //                     every pair, then a round lost by the copy that every group selects (protect
  //                     at full rate and 73.5% fill, working at full rate), which must cost exactly
  //                     the lost pairs and one repeat of as many, before the groups move off it
  //   defects           loss of lock, BIP degrade, path ID mismatch, loss of OAM, OAM in the second
  //                     block, later and earlier copy silent, a slice that starts with one copy, and
  //                     with each slot in a group of its own, loss of lock, OAM timeout, OAM in the
  //                     second block and SD on every slot of each copy, then SLOT_CFG writes just
  //                     after a BAS block that change a slot's expected path ID or enable the slot,
  //                     and OAM_TIMEOUT written after a slot's last BAS block, above and under the
  //                     cycles since that block,
  //                     then at full rate with SILENCE_LIMIT 255 a later copy that stops for
  //                     hundreds of cycles and comes back (working 24 cycles later, and protect 119
  //                     cycles later three times), and a later copy that stops for good at skews of
  //                     200 ns and below, then on every slice working back 190 pairs ahead of
  //                     protect, whose backlog leaves the join more than 440 pairs back until idle
  //                     cycles drain it
  //   silence_full_rate the last part of defects alone
  //   round_slips       the last part of skew alone
  //   own_offset        the two groups with an offset of their own, from skew, alone
  //   protection        wait-to-restore at 5 and 12 minutes, non-revertive groups, commands and their
  //                     priorities, far-end requests, protocol failure, APS blocks on the working
  //                     copy, a signal fail shorter than the hold-off, on every slice a far-end SF
  //                     against local NR, SD, SF and FS, then a far-end DNR taken over, disabled
  //                     slots beside a group on protect, and WTR values that act as 5 minutes
  //   holdoff           hold-off 0 and 100 ms with the signal failing at phases spread over the
  //                     ms tick
  //   holdoff_maximum   hold-off 9.9 s, 10 s and a larger value, which takes 640,000 cycles and is
  //                     kept out of the sign-off set
  //   aps_port          aps_ready random, held low for thousands of cycles, and low as each message
  //                     arrives
  //   reset_core        core reset alone with a write and a read in flight, the sweep, groups back
  //                     on working, then both resets with a write and a read response held, falling
  //                     and rising together and overlapping in either order
  //   reset_axi         AXI reset alone with reads and writes in flight, and the first access after it,
  //                     then test mode, with accesses on core_clk and each reset acting at the next edge
  //   registers         reset values, read and write, SLVERR cases (absent slices among them), a
  //                     write and a read that meet, alarms, counters and commands
  //   bip_lock          the same slot at gaps of 0, 1 and 2 cycles, which must keep BIP-8 and lock
  //                     with invalid headers just under the loss threshold,
  //                     then on both copies of every slice a wrong BIP-8 in the first BAS blocks,
  //                     exact SD windows with thresholds just reached and just missed, OAM blocks
  //                     in the second block, and with each slot in a group of its own, BIP errors
  //                     that reach the SD threshold only as a sum over the window, BAS blocks
  //                     stopped for 72,500 cycles on half of the slots of each copy (even and odd
  //                     slices taking opposite halves), which must hold loss of OAM throughout, and
  //                     BIP errors in one window only on half of the groups of each copy (numbers
  //                     differing in bit 0 or 3 in different halves), whose SD must be decided at
  //                     that window's end with no error after it, then SD_THRESHOLD raised and
  //                     lowered across the count two thirds into a window whose BIP errors all
  //                     fell in its first third
  //   slot_table_empty  copies that align on their BAS blocks with no slot configured, on every slice
  //                     at zero skew and with either copy later, and after the first of these each
  //                     copy in turn silent past SILENCE_LIMIT and back at zero skew, then 60 pairs
  //                     ahead of the other copy, aligned again within one BAS round and the join
  // Skew, defects and protection give every slice a case of its own, NUM_SLICES cases a round.
  // Workload, skew, aps_port, the resets and registers drive the inputs of absent slices at
  // random, the other runs hold them at 0, and every run checks that their outputs stay low.

  // RUN HELPERS
  function automatic void plan_reset();
    for (int s = 0; s < slice_count; s++) begin
      plan_used[s] = 0;
      plan_align[s] = 1;
      for (int slot = 0; slot < slot_count; slot++)
        plan_group[s][slot] = -1;
      for (int g = 0; g < group_count; g++)
        plan_cfg[s][g] = plain_group(0);
    end
  endfunction

  function automatic void plan_block(int s, int g, int first, int last, group_cfg_t cfg);
    for (int slot = first; slot <= last; slot++)
      plan_group[s][slot] = g;
    plan_cfg[s][g] = cfg;
    plan_used[s] = 1;
  endfunction

  function automatic group_cfg_t group_of(bit one_to_one, bit bidirectional, bit revertive, int wtr_minutes, int holdoff_steps);
    group_cfg_t cfg;
    cfg = plain_group(1);
    cfg.one_to_one = one_to_one;
    cfg.bidirectional = bidirectional;
    cfg.revertive = revertive;
    cfg.wtr_minutes = wtr_minutes;
    cfg.holdoff_steps = holdoff_steps;
    return cfg;
  endfunction

  function automatic int random_active_group(int s);
    int g;
    g = test_random(NUM_GROUPS);
    while (!group_active[s][g])
      g = (g + 1) % NUM_GROUPS;
    return g;
  endfunction

  // Runs that give every slice a case of its own take NUM_SLICES cases in a
  // round and power the design on again for the next round.
  function automatic int round_size(int first, int cases);
    return cases - first < slice_count ? cases - first : slice_count;
  endfunction

  // Case results are read from slice_errors, so it starts again at zero in
  // every round. total_errors keeps every error for the verdict.
  task automatic power_on_again();
    outputs_judged = 0;
    measuring = 0;
    alarm_zero_mask = 32'd0;
    for (int s = 0; s < slice_count; s++) begin
      clear_slice(s);
      slice_errors[s] = 0;
    end
    power_on();
  endtask

  function automatic void start_both(int s, longint working_delay, longint protect_delay);
    start_copy(s, WORKING, working_delay, PATTERN_RANDOM);
    start_copy(s, PROTECT, protect_delay, PATTERN_RANDOM);
  endfunction

  function automatic bit alarm_bit(int s, int b);
    return q_alarm_status[4 * s + b];
  endfunction

  task automatic expect_alarm(int s, int b, bit value, string what);
    if (alarm_bit(s, b) !== value)
      fail(s, $sformatf("%0s: alarm_status bit %0d is %0d", what, 4 * s + b, alarm_bit(s, b)));
  endtask

  task automatic expect_status_bits(int s, int g, logic [31:0] mask, logic [31:0] value, string what);
    expect_register(s, slice_address(s, REG_GROUP_STATUS + 12'(4 * g)), mask, value, what);
  endtask

  task automatic check_message(int s, int g, string what);
    logic [47:0] message;
    message = aps_message(g, model_cfg[s][g], model_state[s][g], 8'd0);
    if (!message_seen[s][g])
      fail(s, $sformatf("%0s: group %0d sent no APS message", what, g));
    else if (message_last[s][g][47:8] !== message[47:8])
      fail(s, $sformatf("%0s: group %0d last message %012h, differs in%0s", what, g, message_last[s][g],
                        message_diff(message_last[s][g], message)));
  endtask

  // Counter register read twice: the first read gives the count, the second 0
  task automatic expect_counter(int s, logic [11:0] offset, logic [31:0] expected, string what);
    expect_register(s, slice_address(s, offset), 32'hFFFF_FFFF, expected, what);
    expect_register(s, slice_address(s, offset), 32'hFFFF_FFFF, 32'd0, {what, ", read again"});
  endtask

  task automatic wait_effect(int s, int c, longint limit);
    longint deadline;
    deadline = cycle + limit;
    while (effect_time[s][c] < 0 && cycle < deadline)
      wait_cycles(1);
    if (effect_time[s][c] < 0)
      fail(s, "armed defect never reached the port");
  endtask

  // WORKLOAD
  task automatic run_workload();
    longint start;
    longint window;
    longint latency;
    real lowest;
    real gbps;
    int g;
    int s;
    int switches;
    int stream_errors;
    longint fill_pairs;
    longint full_latency;
    longint full_pairs;
    bit ok;

    absent_noise = 1;
    power_on();
    write_register(-1, REG_TICK_MS, 64);
    tick_ms_value = 64;
    plan_reset();
    for (s = 0; s < slice_count; s++) begin
      plan_random_groups(s, 4 + test_random(5), 1);
      plan_used[s] = 1;
      start_both(s, 0, 0);
    end
    for (s = 0; s < slice_count; s++)
      write_slice(s, REG_SD_THRESHOLD, 1);
    bring_up(6000);
    wait_cycles(400);

    // measuring window
    for (s = 0; s < slice_count; s++) begin
      latency_on[s] = 1;
      latency_max[s] = 0;
      latency_count[s] = 0;
      window_pairs[s] = 0;
    end
    alarm_zero_mask = 32'hFFFF_FFFF;
    window = 3400;
    start = cycle;
    measuring = 1;
    switches = 0;
    while (cycle < start + window - 300) begin
      s = test_random(NS);
      g = random_active_group(s);
      command(s, g, model_state[s][g].selector ? CMD_CLEAR : CMD_FS);
      switches++;
      wait_cycles(40 + test_random(60));
    end
    wait_until(start + window);
    measuring = 0;
    for (s = 0; s < slice_count; s++)
      latency_on[s] = 0;

    lowest = 1.0e9;
    latency = 0;
    for (s = 0; s < slice_count; s++) begin
      gbps = block_gbps(window_pairs[s], window, period_ns);
      $display("INFO slice %0d: %0d pairs in %0d cycles, %0.2f Gb/s, latency at most %0d cycles over %0d pairs",
               s, window_pairs[s], window, gbps, latency_max[s], latency_count[s]);
      if (gbps < lowest)
        lowest = gbps;
      if (latency_max[s] > latency)
        latency = latency_max[s];
    end
    stream_errors = 0;
    for (s = 0; s < slice_count; s++)
      stream_errors += slice_errors[s];
    report_case("workload_stream", stream_errors == 0);
    report_case("workload_alarms", slice_errors[GLOBAL] == 0);

    wait_cycles(SETTLE);
    for (s = 0; s < slice_count; s++) begin
      check_active_groups(s, "workload");
      check_offset(s, "workload");
      expect_register(s, slice_address(s, REG_ALIGN_ERRORS), 32'hFFFF, 32'd0, "ALIGN_ERRORS");
      expect_register(s, slice_address(s, REG_LANE_ERRORS), 32'hFFFF_FFFF, 32'd0, "LANE_ERRORS");
    end
    alarm_zero_mask = 32'd0;
    ok = 1;
    for (s = 0; s < slice_count; s++)
      ok &= slice_errors[s] == 0;
    report_case("workload_switching", ok && switches > 10);
    report_case("workload_rate", lowest >= 100.0);

    // latency figure over both phases
    fill_pairs = latency_count[0];
    workload_full_rate(full_latency, full_pairs);
    if (full_latency > latency)
      latency = full_latency;
    report_case("workload_latency", latency <= 12 && fill_pairs > 1000 && full_pairs > 1000);
    $display("FIGURE slice_gbps %0.2f", lowest);
    $display("FIGURE latency_cycles %0d", latency);
  endtask

  // Every slice at full rate and zero skew from its first pair, groups switched both ways
  task automatic workload_full_rate(output longint worst, output longint fewest);
    int s;
    int g;
    bit ok;
    power_on_again();
    plan_reset();
    for (s = 0; s < slice_count; s++) begin
      plan_random_groups(s, 4 + test_random(5), 1);
      plan_used[s] = 1;
      start_copy(s, WORKING, 0, PATTERN_FULL);
      start_copy(s, PROTECT, 0, PATTERN_FULL);
      latency_on[s] = 1;
      latency_limit[s] = 12;
    end
    bring_up(6000);
    for (int i = 0; i < 30; i++) begin
      s = test_random(NS);
      g = random_active_group(s);
      command(s, g, model_state[s][g].selector ? CMD_CLEAR : CMD_FS);
      wait_cycles(40 + test_random(60));
    end
    wait_cycles(SETTLE);

    worst = 0;
    fewest = -1;
    for (s = 0; s < slice_count; s++) begin
      latency_on[s] = 0;
      $display("INFO slice %0d: full rate at zero skew, latency at most %0d cycles over %0d pairs",
               s, latency_max[s], latency_count[s]);
      if (latency_max[s] > worst)
        worst = latency_max[s];
      if (fewest < 0 || latency_count[s] < fewest)
        fewest = latency_count[s];
      check_active_groups(s, "workload at full rate");
      check_offset(s, "workload at full rate");
    end
    ok = 1;
    for (s = 0; s < slice_count; s++)
      ok &= slice_errors[s] == 0;
    report_case("workload_full_rate", ok);
  endtask

  // SKEW
  localparam int SKEW_CASES          = 8;
  localparam int SKEW_WORKING_LATER  = 2;
  localparam int SKEW_BEYOND_BUFFER  = 4;
  localparam int SKEW_OFFSET_PAIR    = 5;
  localparam int SKEW_OFFSET_100NS   = 6;
  localparam int SKEW_IDLE_PLACEMENT = 7;

  task automatic run_skew();
    longint working_delay [SKEW_CASES];
    longint protect_delay [SKEW_CASES];
    string names [SKEW_CASES];
    int case_of [NS];
    int groups [3];
    int count;
    int s;
    int g;
    int k;
    bit idle_done;

    working_delay = '{0, 0, 106, 213, 0, 0, 0, 0};
    protect_delay = '{106, 213, 0, 0, 800, 0, 0, 100};
    names = '{"skew_mid_protect_later", "skew_200ns_protect_later", "skew_mid_working_later",
              "skew_200ns_working_later", "skew_beyond_buffer", "group_offset_one_pair",
              "group_offset_100ns", "idle_placement_differs"};
    groups = '{5, 9, 14};
    absent_noise = 1;

    for (int first = 0; first < SKEW_CASES; first += slice_count) begin
      count = round_size(first, SKEW_CASES);
      if (first == 0)
        power_on();
      else
        power_on_again();
      plan_reset();
      for (s = 0; s < count; s++) begin
        k = first + s;
        case_of[s] = k;
        plan_block(s, 3, 7, 7, group_of(test_random(2), 0, 1, 5, 0));
        for (int slot = 0; slot < slot_count; slot++)
          if (slot != 7)
            plan_group[s][slot] = slot < 3 ? groups[slot] : groups[test_random(3)];
        for (int i = 0; i < 3; i++)
          plan_cfg[s][groups[i]] = group_of(test_random(2), 0, 1, 5, 0);
        plan_align[s] = k != SKEW_BEYOND_BUFFER;
        start_both(s, working_delay[k], protect_delay[k]);
        if (k == SKEW_OFFSET_PAIR)
          lag[s][PROTECT][7] = 1;
        if (k == SKEW_OFFSET_100NS)
          lag[s][PROTECT][7] = 4;
        exp_align_defect[s][3] = k == SKEW_OFFSET_PAIR || k == SKEW_OFFSET_100NS;
      end
      bring_up(8000);
      wait_cycles(300);
      for (s = 0; s < count; s++) begin
        latency_on[s] = case_of[s] != SKEW_BEYOND_BUFFER;
        latency_max[s] = 0;
      end

      // idle placement, on a slice whose working copy is the earlier one
      idle_done = 1;
      for (s = 0; s < count; s++)
        if (case_of[s] == SKEW_IDLE_PLACEMENT) begin
          idle_done = 0;
          fork
            automatic int slice = s;
            begin
              wait_cycles(200);
              copy_pattern[slice][WORKING] = PATTERN_HALF;
              copy_pattern[slice][PROTECT] = PATTERN_FULL;
              wait_cycles(120);
              start_both(slice, 0, 0);
              wait_cycles(600);
              copy_pattern[slice][WORKING] = PATTERN_FULL;
              copy_pattern[slice][PROTECT] = PATTERN_HALF;
              wait_cycles(200);
              start_both(slice, 0, 0);
              idle_done = 1;
            end
          join_none
        end

      // switching both ways, except on the slice with skew beyond the buffer
      for (int i = 0; i < 6 * count; i++) begin
        s = test_random(count);
        g = groups[test_random(3)];
        if (case_of[s] != SKEW_BEYOND_BUFFER) begin
          command(s, g, model_state[s][g].selector ? CMD_CLEAR : CMD_FS);
          wait_cycles(30 + test_random(40));
        end
      end
      while (!idle_done)
        wait_cycles(1);
      for (s = 0; s < count; s++)
        for (int i = 0; i < 3; i++)
          if (model_state[s][groups[i]].selector)
            command(s, groups[i], CMD_CLEAR);
      wait_cycles(SETTLE + 200);

      for (s = 0; s < count; s++) begin
        k = case_of[s];
        latency_on[s] = 0;
        $display("INFO slice %0d, %0s: latency at most %0d cycles from the later copy", s, names[k], latency_max[s]);
        if (k == SKEW_BEYOND_BUFFER) begin
          skew_one_copy(s);
        end else begin
          check_offset(s, names[k]);
          check_active_groups(s, names[k]);
          expect_alarm(s, 2, k == SKEW_OFFSET_PAIR || k == SKEW_OFFSET_100NS, names[k]);
        end
        if (k == SKEW_IDLE_PLACEMENT && latency_max[s] > 12)
          fail(s, $sformatf("latency %0d cycles with idle cycles placed differently", latency_max[s]));
        report_case(names[k], slice_errors[s] == 0);
      end
      for (s = 0; s < count; s++)
        if (case_of[s] == SKEW_WORKING_LATER)
          skew_slot_tags(s);
    end
    skew_every_slot();
    skew_group_offset();
    skew_own_offset();
    skew_tags_beyond_buffer();
    skew_slips_and_full_rate();
  endtask

  // Every slot in a group of its own. In a phase half the slots have one
  // copy behind by a distinct number of their own pairs, so each of those
  // groups raises its alignment defect from its own BAS matches alone, and
  // drops it in the next phase without the shift. Every slot is shifted on
  // each copy, each time from a group without the defect.
  task automatic skew_every_slot();
    int copy_of [6];
    int parity_of [6];
    bit shifted;
    string what;
    copy_of = '{PROTECT, WORKING, -1, PROTECT, WORKING, -1};
    parity_of = '{0, 1, 0, 1, 0, 0};
    power_on_again();
    plan_reset();
    for (int s = 0; s < slice_count; s++) begin
      for (int slot = 0; slot < slot_count; slot++)
        plan_block(s, slot, slot, slot, group_of(0, 0, 1, 5, 0));
      start_both(s, 0, 0);
    end
    bring_up(8000);
    wait_cycles(300);

    for (int phase = 0; phase < 6; phase++) begin
      for (int s = 0; s < slice_count; s++)
        for (int slot = 0; slot < slot_count; slot++) begin
          shifted = copy_of[phase] >= 0 && slot % 2 == parity_of[phase];
          lag[s][WORKING][slot] = 0;
          lag[s][PROTECT][slot] = 0;
          if (shifted)
            lag[s][copy_of[phase]][slot] = 1 + slot / 2;
          exp_align_defect[s][slot] = shifted;
        end
      what = "no slot offset";
      if (copy_of[phase] >= 0)
        what = $sformatf("%0s of %0s slots offset", copy_of[phase] == WORKING ? "working" : "protect",
                         parity_of[phase] == 0 ? "even" : "odd");
      wait_cycles(2000);
      for (int s = 0; s < slice_count; s++) begin
        for (int g = 0; g < group_count; g++)
          expect_status_bits(s, g, 32'h0000_0200, 32'(exp_align_defect[s][g]) << 9,
                             $sformatf("%0s, alignment defect of group %0d", what, g));
        expect_alarm(s, 2, copy_of[phase] >= 0, what);
      end
    end
    for (int s = 0; s < slice_count; s++) begin
      check_offset(s, "after the slot offsets");
      report_case($sformatf("group_offset_every_slot_%0d", s), slice_errors[s] == 0);
    end
  endtask

  // GROUP OFFSET OF TWO SLOTS
  // Slots 2 and 3 form group 4, whose lagging copy runs eight of its own pairs
  // behind, so their two matches agree on an offset of the group's own. Slots 0
  // and 1 are groups 1 and 5 at the offset of the slice. Slots 4 to 19 are
  // disabled and run 24 of their own pairs behind on the lagging copy, more than
  // an OAM period, so they never match. The slot table is written before the
  // copies start, and after the join the first agreeing matches are those of
  // group 4. Even slices lag on protect, odd ones on working, and group 5 is
  // moved to protect.
  task automatic skew_group_offset();
    int lagging;
    bit reached;
    string what;
    power_on_again();
    plan_reset();
    for (int s = 0; s < slice_count; s++) begin
      lagging = s % 2 == 0 ? PROTECT : WORKING;
      plan_block(s, 1, 0, 0, group_of(0, 0, 1, 5, 0));
      plan_block(s, 5, 1, 1, group_of(0, 0, 1, 5, 0));
      plan_block(s, 4, 2, 3, group_of(0, 0, 1, 5, 0));
      for (int slot = 2; slot < slot_count; slot++)
        lag[s][lagging][slot] = slot < 4 ? 8 : 24;
      exp_align_defect[s][4] = 1;
      configure_slots(s);
    end
    for (int s = 0; s < slice_count; s++)
      start_both(s, 0, 0);
    for (int s = 0; s < slice_count; s++) begin
      wait_mode(s, MODE_ALIGNED, 4000, reached);
      if (reached)
        expect_mode(s, MODE_ALIGNED, 0);
    end
    wait_lock(4000);
    for (int s = 0; s < slice_count; s++) begin
      enable_groups(s);
      command(s, 5, CMD_FS);
    end

    // two OAM periods
    wait_cycles(900 + SETTLE);
    for (int s = 0; s < slice_count; s++) begin
      what = $sformatf("group 4 on slots 2 and 3 with %0s eight pairs behind", s % 2 == 0 ? "protect" : "working");
      check_offset(s, what);
      expect_counter(s, REG_ALIGN_ERRORS, 32'd0, what);
      check_active_status(s, what);
      expect_alarm(s, 2, 1, what);
      report_case($sformatf("group_offset_two_slots_%0d", s), slice_errors[s] == 0);
    end
  endtask

  // OWN OFFSET OF TWO GROUPS
  // Every slot is a 1+1 group of its own, numbered as the slot. The later
  // copy carries a wrong path ID on slot 0, so group 0 stays on or moves to
  // the earlier copy, and from mid-round on it sends the BAS blocks of two
  // other groups one pair of their slot late. Those two match a round late,
  // one after the other and at the same offset, but the slots of the other
  // groups match at the slice offset in between, so it is an alignment
  // defect of the two groups and no slip. The slice must stay aligned, and
  // every group must take its pairs from its selected copy. Even slices have
  // protect later, odd ones working, and slices 3 and 4 run at full rate.
  // The last slice has working lose a calendar round at 73.5% fill meanwhile,
  // with every group on protect.
  task automatic skew_own_offset();
    int own_count;
    int skew [5];
    int first_group [5];
    int second_group [5];
    int later [NS];
    int polls [NS];
    int mode_polls [NS][4];
    int pattern;
    int slip_done;
    bit armed [NS];
    bit waiting;
    longint deadline;
    longint poll_start;
    logic [31:0] status;
    string what [NS];

    skew = '{20, 95, 170, 130, 60};
    first_group = '{5, 1, 9, 12, 3};
    second_group = '{6, 14, 16, 19, 4};
    own_count = slice_count - 1;
    power_on_again();
    plan_reset();
    for (int s = 0; s < slice_count; s++)
      for (int slot = 0; slot < slot_count; slot++)
        plan_block(s, slot, slot, slot, group_of(0, 0, 1, 5, 0));
    for (int s = 0; s < own_count; s++) begin
      later[s] = s % 2 == 0 ? PROTECT : WORKING;
      pattern = s % 5 < 3 ? PATTERN_RANDOM : PATTERN_FULL;
      start_copy(s, WORKING, later[s] == WORKING ? skew[s % 5] : 0, pattern);
      start_copy(s, PROTECT, later[s] == PROTECT ? skew[s % 5] : 0, pattern);
      what[s] = $sformatf("%0s %0d cycles later at %0s, groups %0d and %0d a pair late on it",
                          later[s] == WORKING ? "working" : "protect", skew[s % 5],
                          pattern == PATTERN_FULL ? "full rate" : "73.5% fill", first_group[s % 5], second_group[s % 5]);
    end
    start_both(own_count, 0, 0);
    bring_up(8000);
    wait_cycles(300);

    slip_done = 0;
    fork
      begin
        skew_round_slip(own_count, WORKING, NUM_SLOTS, "round_slip_working_random_fill");
        slip_done = 1;
      end
    join_none

    // signal fail on the later copy
    for (int s = 0; s < own_count; s++) begin
      inject_path[s][later[s]][0] = 1;
      take_defects(s, 0, later[s] == WORKING, later[s] == PROTECT, 0, 0, 1200);
    end
    wait_cycles(1000);
    for (int s = 0; s < own_count; s++) begin
      check_group_status(s, 0, {what[s], ", before the late BAS blocks"});
      check_mode(s, MODE_ALIGNED, {what[s], ", before the late BAS blocks"});
    end

    // late BAS blocks from mid-round on
    for (int s = 0; s < own_count; s++)
      armed[s] = 0;
    waiting = 1;
    while (waiting) begin
      waiting = 0;
      for (int s = 0; s < own_count; s++)
        if (!armed[s] && next_pair[s][later[s]] % (NUM_SLOTS * OAM_PERIOD) == 160) begin
          lag[s][later[s]][first_group[s % 5]] = 1;
          lag[s][later[s]][second_group[s % 5]] = 1;
          exp_align_defect[s][first_group[s % 5]] = 1;
          exp_align_defect[s][second_group[s % 5]] = 1;
          armed[s] = 1;
        end else if (!armed[s]) begin
          waiting = 1;
        end
      if (waiting)
        wait_cycles(1);
    end

    // STATUS every 100 cycles
    for (int s = 0; s < own_count; s++) begin
      polls[s] = 0;
      for (int m = 0; m < 4; m++)
        mode_polls[s][m] = 0;
    end
    deadline = cycle + 20000;
    while (cycle < deadline) begin
      poll_start = cycle;
      for (int s = 0; s < own_count; s++) begin
        read_slice(s, REG_STATUS, status);
        if (status[1:0] !== MODE_ALIGNED && mode_polls[s][0] + mode_polls[s][1] + mode_polls[s][2] == 0)
          fail(s, $sformatf("%0s: STATUS %08h at poll %0d, aligned expected", what[s], status, polls[s]));
        polls[s]++;
        mode_polls[s][status[1:0]]++;
      end
      wait_until(poll_start + 100);
    end

    for (int s = 0; s < own_count; s++) begin
      $display("INFO slice %0d: %0s, STATUS mode 0, 1, 2, 3 in %0d, %0d, %0d, %0d of %0d polls", s, what[s],
               mode_polls[s][0], mode_polls[s][1], mode_polls[s][2], mode_polls[s][3], polls[s]);
      if (mode_polls[s][3] != polls[s])
        fail(s, $sformatf("%0s: not aligned in %0d of %0d polls", what[s], polls[s] - mode_polls[s][3], polls[s]));
      check_offset(s, what[s]);
      expect_counter(s, REG_ALIGN_ERRORS, 32'd0, what[s]);
      check_active_status(s, what[s]);
      expect_alarm(s, 2, 1, what[s]);
      report_case($sformatf("own_offset_two_groups_%0d", s), slice_errors[s] == 0);
    end
    while (!slip_done)
      wait_cycles(1);
  endtask

  // A BAS pair tagged with the next slot lands in that slot's match entry,
  // and the next slot's own BAS block follows with the same sequence number.
  // Those are two blocks of one copy, not a match between the copies, so with
  // the skew beyond the buffer every slice must stay on working alone.
  task automatic skew_tags_beyond_buffer();
    bit reached;
    logic [31:0] status;
    string what;
    power_on_again();
    for (int s = 0; s < slice_count; s++)
      start_both(s, 0, 800);
    for (int s = 0; s < slice_count; s++) begin
      wait_mode(s, MODE_WORKING, 2000, reached);
      if (reached)
        expect_mode(s, MODE_WORKING, 0);
    end
    wait_cycles(1000);

    for (int c = 0; c < 2; c++) begin
      what = $sformatf("%0s BAS pairs of even slots tagged with the next slot, skew beyond the buffer",
                       c == WORKING ? "working" : "protect");
      for (int s = 0; s < slice_count; s++)
        for (int slot = 0; slot < slot_count; slot++) begin
          inject_bas_tag[s][c][slot] = slot % 2 == 0;
          inject_bas_tag[s][1 - c][slot] = 0;
        end
      wait_cycles(2000);
      for (int s = 0; s < slice_count; s++) begin
        read_slice(s, REG_STATUS, status);
        if (status[1:0] !== MODE_WORKING)
          fail(s, $sformatf("%0s: STATUS %08h, working alone expected", what, status));
        expect_counter(s, REG_ALIGN_ERRORS, 32'd0, what);
        expect_alarm(s, 2, 1, what);
      end
    end
    for (int s = 0; s < slice_count; s++)
      report_case($sformatf("bas_tags_beyond_buffer_%0d", s), slice_errors[s] == 0);
  endtask

  task automatic skew_one_copy(int s);
    logic [31:0] status;
    read_slice(s, REG_STATUS, status);
    if (status[1:0] != MODE_WORKING && status[1:0] != MODE_PROTECT)
      fail(s, $sformatf("STATUS %08h with skew beyond the buffer, one copy alone expected", status));
    expect_alarm(s, 2, 1, "skew beyond the buffer");
  endtask

  // The slice can re-align at the next round of BAS blocks, which would be
  // too soon to see in STATUS. The wrong tag is therefore sent just after a
  // round, which leaves about 300 pairs before the next one.
  task automatic skew_slot_tags(int s);
    int mark;
    int seen_working;
    logic [31:0] status;
    bit reached;
    mark = slice_errors[s];
    expect_counter(s, REG_ALIGN_ERRORS, 32'd0, "ALIGN_ERRORS before the slot tag error");
    while (next_pair[s][PROTECT] % (NUM_SLOTS * OAM_PERIOD) < NUM_SLOTS
           || next_pair[s][PROTECT] % (NUM_SLOTS * OAM_PERIOD) >= 2 * NUM_SLOTS)
      wait_cycles(1);
    expect_mode(s, MODE_WORKING, 0);
    inject_tag[s][PROTECT] = 1;
    seen_working = 0;
    reached = 0;
    for (int i = 0; i < 150 && !reached; i++) begin
      read_slice(s, REG_STATUS, status);
      if (status[1:0] == MODE_WORKING)
        seen_working++;
      else if (status[1:0] == MODE_ALIGNED && seen_working > 0)
        reached = 1;
    end
    $display("INFO slice %0d: STATUS read %0d times in working alone after the slot tag error", s, seen_working);
    if (seen_working == 0)
      fail(s, "slot tags differed, but the slice never forwarded working alone");
    if (!reached)
      wait_mode(s, MODE_ALIGNED, 4000, reached);
    expect_mode(s, MODE_ALIGNED, 0);
    expect_counter(s, REG_ALIGN_ERRORS, 32'd1, "ALIGN_ERRORS after one slot tag error");
    check_offset(s, "after the slot tag error");
    wait_cycles(300);
    report_case("slot_tag_error", slice_errors[s] == mark);
  endtask

  // CALENDAR ROUND SLIPS AND FULL RATE
  // Both copies run at full rate and zero skew from their first pair, with
  // every slot in a group of its own. On the first three slices one copy
  // loses pairs on its line while every group selects the other copy, and
  // the groups then move to the copy that lost them. A slip of 20 pairs keeps
  // the slot tags in line, so only the BAS matches can show it. The next
  // three slices check the latency of every pair. In a second round every
  // group selects the copy that loses a round, which costs them the lost
  // pairs and one repeat of as many, and then moves to the other copy.
  localparam int SLIP_CASES = 9;

  task automatic skew_slips_and_full_rate();
    int count;
    int done;
    for (int first = 0; first < SLIP_CASES; first += slice_count) begin
      count = round_size(first, SLIP_CASES);
      power_on_again();
      plan_reset();
      for (int s = 0; s < count; s++) begin
        for (int slot = 0; slot < slot_count; slot++)
          plan_block(s, slot, slot, slot, group_of(0, 0, 1, 5, 0));
        start_copy(s, WORKING, 0, first + s == 7 ? PATTERN_RANDOM : PATTERN_FULL);
        start_copy(s, PROTECT, 0, first + s == 7 ? PATTERN_RANDOM : PATTERN_FULL);
        if (first + s >= 3 && first + s < 6) begin
          latency_on[s] = 1;
          latency_limit[s] = 12;
        end
      end
      bring_up(6000);
      wait_cycles(300);
      done = 0;
      for (int s = 0; s < count; s++)
        fork
          automatic int slice = s;
          automatic int k = first + s;
          begin
            case (k)
              0: skew_round_slip(slice, WORKING, NUM_SLOTS, "round_slip_working");
              1: skew_round_slip(slice, PROTECT, NUM_SLOTS, "round_slip_protect");
              2: skew_round_slip(slice, PROTECT, 1, "slip_one_pair_protect");
              6: skew_round_slip(slice, PROTECT, NUM_SLOTS, "round_slip_protect_groups_on_protect", 1);
              7: skew_round_slip(slice, PROTECT, NUM_SLOTS, "round_slip_protect_groups_on_protect_random_fill", 1);
              8: skew_round_slip(slice, WORKING, NUM_SLOTS, "round_slip_working_groups_on_working", 1);
              default: skew_full_rate_latency(slice);
            endcase
            done++;
          end
        join_none
      while (done < count)
        wait_cycles(1);
    end
  endtask

  // The pairs are lost halfway between two rounds of BAS blocks, in as many
  // cycles as pairs, and the copy then goes on at its own fill.
  task automatic skew_round_slip(int s, int lost, int pairs, string name, bit on_lost = 0);
    int held;
    int resume;
    int pattern;
    bit reached;
    string what;
    string moved;
    $display("INFO cycle %0d slice %0d: case %0s", cycle, s, name);
    held = on_lost ? lost : 1 - lost;
    if (held == PROTECT)
      for (int g = 0; g < group_count; g++)
        command_shared(s, g, CMD_FS);
    wait_cycles(SETTLE + 100);
    check_offset(s, "before the slip");
    expect_counter(s, REG_ALIGN_ERRORS, 32'd0, "ALIGN_ERRORS before the slip");
    while (next_pair[s][lost] % (NUM_SLOTS * OAM_PERIOD) != 150)
      wait_cycles(1);

    // loss on the line
    what = $sformatf("%0s lost %0s", lost == WORKING ? "working" : "protect",
                     pairs == 1 ? "one pair" : $sformatf("%0d pairs", pairs));
    expect_mode(s, MODE_ALIGNED, 1500);
    pattern = copy_pattern[s][lost];
    copy_pattern[s][lost] = PATTERN_SILENT;
    resume = next_pair[s][lost] + pairs;
    if (on_lost)
      arm_slip_cost(s, next_pair[s][lost], pairs);
    wait_cycles(pairs);
    skipped[s][lost] += resume - next_pair[s][lost];
    next_pair[s][lost] = resume;
    copy_pattern[s][lost] = pattern;
    $display("INFO cycle %0d slice %0d: %0s, pairs %0d to %0d", cycle, s, what, resume - pairs, resume - 1);

    // re-aligned at the new offset
    // A slip is taken once a slot of the new offset matches again, a BAS
    // round after its first match, so the wait is counted in pairs of the
    // lost copy to span the same rounds at any fill.
    while (next_pair[s][lost] < resume + 1200)
      wait_cycles(1);
    wait_mode(s, MODE_ALIGNED, 4000, reached);
    expect_mode(s, MODE_ALIGNED, 0);
    check_offset(s, what);
    expect_counter(s, REG_ALIGN_ERRORS, 32'd1, {"ALIGN_ERRORS after ", what});
    check_active_status(s, what);
    expect_alarm(s, 2, 0, what);
    if (on_lost)
      check_slip_cost(s, what);

    // every group to the other copy
    if (on_lost)
      moved = $sformatf("groups moved to %0s after %0s", held == PROTECT ? "working" : "protect", what);
    else
      moved = {"groups moved to the copy that ", what};
    for (int g = 0; g < group_count; g++) begin
      command_shared(s, g, held == PROTECT ? CMD_CLEAR : CMD_FS);
      wait_cycles(20 + test_random(20));
    end
    wait_cycles(SETTLE + 200);
    check_active_status(s, moved);
    check_offset(s, moved);
    report_case(name, slice_errors[s] == 0);
  endtask

  // Groups on the copy that lost the pairs miss them, and once the slip is
  // found get as many again from the other copy. The first BAS round after
  // the loss gives the first matches on the new offset, and the slip is
  // taken when slot 0 matches again a round later, so the repeat must come
  // among the BAS pairs of that second round.
  function automatic void arm_slip_cost(int s, int first_lost, int pairs);
    int round;
    round = NUM_SLOTS * OAM_PERIOD;
    slip_pairs[s] = pairs;
    slip_skip_at[s] = first_lost;
    slip_repeat_first[s] = (first_lost / round + 2) * round;
    slip_repeat_last[s] = slip_repeat_first[s] + NUM_SLOTS;
    slip_skip_seen[s] = -1;
    slip_repeat_seen[s] = -1;
    slip_repeat_cycle[s] = -1;
  endfunction

  function automatic void check_slip_cost(int s, string what);
    int pairs;
    pairs = slip_pairs[s];
    slip_pairs[s] = 0;
    if (slip_skip_seen[s] < 0) begin
      fail(s, $sformatf("%0s: pairs %0d to %0d were not the one loss on the selected stream", what,
                        slip_skip_at[s], slip_skip_at[s] + pairs - 1));
      return;
    end
    $display("INFO slice %0d: %0s, selected stream missed pairs %0d to %0d", s, what,
             slip_skip_seen[s], slip_skip_seen[s] + pairs - 1);
    if (slip_repeat_seen[s] < 0) begin
      fail(s, $sformatf("%0s: no repeat of %0d pairs at pairs %0d to %0d", what, pairs, slip_repeat_first[s],
                        slip_repeat_last[s]));
      return;
    end
    $display("INFO slice %0d: %0s, slip acted on at pair %0d in cycle %0d, pairs %0d to %0d forwarded twice", s,
             what, slip_repeat_seen[s], slip_repeat_cycle[s], slip_repeat_seen[s] - pairs, slip_repeat_seen[s] - 1);
  endfunction

  // Every pair is checked as it leaves, while groups switch both ways
  task automatic skew_full_rate_latency(int s);
    int g;
    $display("INFO cycle %0d slice %0d: case zero_skew_full_rate_%0d", cycle, s, s);
    for (int i = 0; i < 16; i++) begin
      g = test_random(NUM_GROUPS);
      command_shared(s, g, model_state[s][g].selector ? CMD_CLEAR : CMD_FS);
      wait_cycles(60 + test_random(60));
    end
    for (g = 0; g < group_count; g++)
      if (model_state[s][g].selector)
        command_shared(s, g, CMD_CLEAR);
    wait_cycles(SETTLE + 200);
    latency_on[s] = 0;
    $display("INFO slice %0d: full rate at zero skew, latency at most %0d cycles over %0d pairs", s,
             latency_max[s], latency_count[s]);
    if (latency_count[s] < 2000)
      fail(s, $sformatf("latency taken over %0d pairs only", latency_count[s]));
    check_offset(s, "full rate at zero skew");
    check_active_status(s, "full rate at zero skew");
    report_case($sformatf("zero_skew_full_rate_%0d", s), slice_errors[s] == 0);
  endtask

  // DEFECTS
  task automatic defects_loss_of_lock(int s);
    inject_sync[s][WORKING][2] = 1;
    take_defects(s, 2, 1, 0, 0, 0, 800);
    wait_cycles(900);
    check_group(s, 2, "working loss of lock");
    expect_alarm(s, 0, 1, "working loss of lock");
    inject_sync[s][WORKING][2] = 0;
    take_defects(s, 2, 0, 0, 0, 0, 0);
    wait_cycles(2200);
    check_group(s, 2, "lock regained, no revert");
    inject_sync[s][PROTECT][6] = 1;
    take_defects(s, 6, 0, 1, 0, 0, 0);
    wait_cycles(900);
    check_group(s, 6, "protect loss of lock");
    inject_sync[s][PROTECT][6] = 0;
    take_defects(s, 6, 0, 0, 0, 0, 0);
    wait_cycles(2200);
    check_group(s, 6, "protect lock regained");
    report_case("sf_loss_of_lock", slice_errors[s] == 0);
  endtask

  task automatic defects_degrade(int s);
    for (int slot = 0; slot <= 4; slot++)
      inject_bip[s][WORKING][slot] = 8'h0F;
    take_defects(s, 2, 0, 0, 1, 0, 3000);
    wait_cycles(3200);
    check_group(s, 2, "BIP errors over the window");
    expect_alarm(s, 1, 1, "BIP errors over the window");
    for (int slot = 0; slot <= 4; slot++)
      inject_bip[s][WORKING][slot] = 8'h00;
    take_defects(s, 2, 0, 0, 0, 0, 0);
    wait_cycles(3200);
    check_group(s, 2, "degrade cleared, wait-to-restore");
    expect_alarm(s, 1, 0, "degrade cleared");
    command(s, 2, CMD_CLEAR);
    wait_cycles(SETTLE);
    check_group(s, 2, "wait-to-restore cleared");
    report_case("sd_bip_errors", slice_errors[s] == 0);
  endtask

  task automatic defects_path_id(int s);
    inject_path[s][WORKING][3] = 1;
    take_defects(s, 2, 1, 0, 0, 0, 800);
    wait_cycles(900);
    check_group(s, 2, "working path ID mismatch");
    expect_alarm(s, 0, 1, "working path ID mismatch");
    inject_path[s][WORKING][3] = 0;
    take_defects(s, 2, 0, 0, 0, 0, 0);
    wait_cycles(900);
    check_group(s, 2, "path ID agrees again");
    command(s, 2, CMD_CLEAR);
    wait_cycles(SETTLE);
    check_group(s, 2, "wait-to-restore cleared");
    inject_path[s][PROTECT][7] = 1;
    take_defects(s, 6, 0, 1, 0, 0, 0);
    wait_cycles(900);
    check_group(s, 6, "protect path ID mismatch");
    inject_path[s][PROTECT][7] = 0;
    take_defects(s, 6, 0, 0, 0, 0, 0);
    wait_cycles(900);
    check_group(s, 6, "protect path ID agrees again");
    report_case("sf_path_id", slice_errors[s] == 0);
  endtask

  task automatic defects_loss_of_oam(int s);
    inject_drop[s][WORKING][1] = 1;
    take_defects(s, 2, 1, 0, 0, 0, 1900);
    wait_cycles(2000);
    check_group(s, 2, "loss of OAM");
    expect_alarm(s, 0, 1, "loss of OAM");
    inject_drop[s][WORKING][1] = 0;
    take_defects(s, 2, 0, 0, 0, 0, 0);
    wait_cycles(900);
    check_group(s, 2, "OAM back, no revert");
    report_case("sf_loss_of_oam", slice_errors[s] == 0);
  endtask

  task automatic defects_second_block(int s);
    expect_counter(s, REG_LANE_ERRORS, 32'd0, "LANE_ERRORS at start");
    lane_count[s][PROTECT] = 0;
    inject_lane[s][PROTECT][1] = 1;
    take_defects(s, 2, 0, 1, 0, 0, 0);
    wait_cycles(600);
    command(s, 2, CMD_FS);
    wait_cycles(700);
    check_group(s, 2, "OAM in the second block on protect, forced switch");
    // The defect clears with the next BAS block in place, which can arrive
    // before the counter is read, so the model takes it as the injection stops.
    inject_lane[s][PROTECT][1] = 0;
    take_defects(s, 2, 0, 0, 0, 0, 1000);
    wait_cycles(100);
    if (lane_count[s][PROTECT] == 0)
      fail(s, "no OAM block was sent in the second position");
    expect_counter(s, REG_LANE_ERRORS, 32'(lane_count[s][PROTECT]) << 16, "LANE_ERRORS protect");
    wait_cycles(900);
    check_group(s, 2, "protect OAM in place again");
    command(s, 2, CMD_CLEAR);
    wait_cycles(SETTLE);
    lane_count[s][WORKING] = 0;
    inject_lane[s][WORKING][6] = 1;
    take_defects(s, 6, 1, 0, 0, 0, 800);
    wait_cycles(900);
    check_group(s, 6, "OAM in the second block on working");
    inject_lane[s][WORKING][6] = 0;
    wait_cycles(100);
    expect_counter(s, REG_LANE_ERRORS, 32'(lane_count[s][WORKING]), "LANE_ERRORS working");
    take_defects(s, 6, 0, 0, 0, 0, 0);
    wait_cycles(900);
    command(s, 6, CMD_CLEAR);
    wait_cycles(SETTLE);
    check_group(s, 6, "working OAM in place again");
    report_case("oam_second_block", slice_errors[s] == 0);
  endtask

  task automatic defects_later_silent(int s);
    int mark;
    bit reached;
    command(s, 2, CMD_FS);
    wait_cycles(SETTLE + 100);
    expect_counter(s, REG_ALIGN_ERRORS, 32'd0, "ALIGN_ERRORS before silence");
    copy_pattern[s][WORKING] = PATTERN_SILENT;
    expect_mode(s, MODE_PROTECT, 300);
    take_defects(s, 2, 1, 0, 0, 0, 300);
    take_defects(s, 6, 1, 0, 0, 0, 300);
    wait_cycles(1000);
    check_mode(s, MODE_PROTECT, "later copy silent");
    expect_counter(s, REG_ALIGN_ERRORS, 32'd1, "ALIGN_ERRORS after silence");
    check_group(s, 2, "later copy silent");
    check_group(s, 6, "later copy silent");
    expect_alarm(s, 0, 1, "later copy silent");
    expect_alarm(s, 2, 1, "later copy silent");
    report_case("later_copy_silent", slice_errors[s] == 0);
    mark = slice_errors[s];
    resume_copy(s, WORKING, PATTERN_RANDOM, 120);
    take_defects(s, 2, 0, 0, 0, 0, 0);
    take_defects(s, 6, 0, 0, 0, 0, 0);
    wait_mode(s, MODE_ALIGNED, 5000, reached);
    expect_mode(s, MODE_ALIGNED, 0);
    check_offset(s, "realigned after silence");
    wait_cycles(400);
    check_group(s, 2, "realigned after silence");
    check_group(s, 6, "realigned after silence");
    report_case("realign_after_silence", slice_errors[s] == mark);
  endtask

  task automatic defects_earlier_silent(int s);
    bit reached;
    expect_counter(s, REG_ALIGN_ERRORS, 32'd0, "ALIGN_ERRORS before silence");
    copy_pattern[s][WORKING] = PATTERN_SILENT;
    expect_mode(s, MODE_PROTECT, 400);
    take_defects(s, 2, 1, 0, 0, 0, 400);
    take_defects(s, 6, 1, 0, 0, 0, 400);
    wait_cycles(1000);
    check_mode(s, MODE_PROTECT, "earlier copy silent");
    expect_counter(s, REG_ALIGN_ERRORS, 32'd1, "ALIGN_ERRORS after silence");
    check_group(s, 2, "earlier copy silent");
    resume_copy(s, WORKING, PATTERN_RANDOM, -60);
    take_defects(s, 2, 0, 0, 0, 0, 0);
    take_defects(s, 6, 0, 0, 0, 0, 0);
    wait_mode(s, MODE_ALIGNED, 5000, reached);
    expect_mode(s, MODE_ALIGNED, 0);
    check_offset(s, "earlier copy back");
    wait_cycles(400);
    check_group(s, 2, "earlier copy back");
    check_group(s, 6, "earlier copy back");
    report_case("earlier_copy_silent", slice_errors[s] == 0);
  endtask

  task automatic defects_one_copy(int s);
    bit reached;
    wait_mode(s, MODE_PROTECT, 3000, reached);
    expect_mode(s, MODE_PROTECT, 0);
    wait_cycles(500);
    check_group(s, 2, "protect copy alone");
    expect_alarm(s, 2, 1, "protect copy alone");
    copy_on[s][WORKING] = 1;
    copy_start[s][WORKING] = cycle;
    resume_copy(s, WORKING, PATTERN_RANDOM, 50);
    wait_lock(4000);
    wait_cycles(100);
    take_defects(s, 2, 0, 0, 0, 0, 0);
    take_defects(s, 6, 0, 0, 0, 0, 0);
    wait_mode(s, MODE_ALIGNED, 5000, reached);
    expect_mode(s, MODE_ALIGNED, 0);
    check_offset(s, "working joined");
    wait_cycles(400);
    check_group(s, 2, "working joined");
    check_group(s, 6, "working joined");
    report_case("one_copy_start", slice_errors[s] == 0);
  endtask

  // SILENCE AT FULL RATE
  // Both copies run at full rate with SILENCE_LIMIT 255, group 2 on slots 0
  // to 9 and group 6 on slots 10 to 19. The first two slices take a copy away
  // and back, the others lose the later copy for good at a skew up to 200 ns.
  // A copy that comes back finds the output hundreds of pairs behind its
  // first pair, which the output makes up only in idle cycles, so the rate
  // drops to the random fill before the aligned state is awaited.
  localparam int SILENCE_CASES = 7;

  function automatic void silence_plan(int s, int k);
    int later [SILENCE_CASES];
    int skew [SILENCE_CASES];
    later = '{WORKING, PROTECT, WORKING, WORKING, PROTECT, PROTECT, WORKING};
    skew = '{24, 119, 213, 200, 213, 206, 100};
    plan_block(s, 2, 0, 9, group_of(0, 0, 1, 5, k < 2));
    plan_block(s, 6, 10, 19, group_of(1, 0, 1, 5, k < 2));
    start_copy(s, later[k], skew[k], PATTERN_FULL);
    start_copy(s, 1 - later[k], 0, PATTERN_FULL);
  endfunction

  task automatic silence_case(int s, int k);
    case (k)
      0: silence_return_working(s);
      1: silence_return_protect(s);
      2: silence_later_copy(s, WORKING, "later_silent_working_213");
      3: silence_later_copy(s, WORKING, "later_silent_working_200");
      4: silence_later_copy(s, PROTECT, "later_silent_protect_213");
      5: silence_later_copy(s, PROTECT, "later_silent_protect_206");
      default: silence_later_copy(s, WORKING, "later_silent_working_100");
    endcase
  endtask

  task automatic silence_rounds();
    int count;
    int done;
    for (int first = 0; first < SILENCE_CASES; first += slice_count) begin
      count = round_size(first, SILENCE_CASES);
      power_on_again();
      plan_reset();
      for (int s = 0; s < count; s++)
        silence_plan(s, first + s);
      for (int s = 0; s < count; s++) begin
        write_slice(s, REG_SILENCE_LIMIT, 255);
        write_slice(s, REG_SD_THRESHOLD, 32'hFFFF);
      end
      bring_up(6000);
      wait_cycles(300);
      done = 0;
      for (int s = 0; s < count; s++)
        fork
          automatic int slice = s;
          automatic int k = first + s;
          begin
            silence_case(slice, k);
            done++;
          end
        join_none
      while (done < count)
        wait_cycles(1);
    end
    silence_join_room();
  endtask

  // A change of rate at the source reaches the later copy skew cycles after the earlier one
  task automatic change_rate(int s, int later, longint skew, int pattern);
    copy_pattern[s][1 - later] = pattern;
    frame_position[s][1 - later] = 0;
    wait_cycles(skew);
    copy_pattern[s][later] = pattern;
    frame_position[s][later] = 0;
  endtask

  // Waits until the earlier copy's next pair puts the later copy's return,
  // after a silence of the given length, 10 pairs before a round of BAS
  // blocks, so that two matches follow it at once.
  task automatic wait_return_phase(int s, int earlier, int skew, int silence);
    int round;
    round = NUM_SLOTS * OAM_PERIOD;
    while (next_pair[s][earlier] % round != ((round - 10 + skew - silence) % round + round) % round)
      wait_cycles(1);
  endtask

  // As command, for cases that share the register port with the cases of
  // the other slices: the window for the change of copy opens as the write
  // is issued and ends SETTLE + 100 cycles after its response.
  task automatic command_shared(int s, int g, int code);
    model_state[s][g] = group_command(model_cfg[s][g], model_state[s][g], code);
    follow_selector(s, g, 100000);
    write_slice(s, REG_GROUP_CMD + 12'(4 * g), 32'(code));
    if (exp_select_until[s][g] > cycle + SETTLE + 100)
      exp_select_until[s][g] = cycle + SETTLE + 100;
  endtask

  // Working, 24 cycles later, stops for 510 cycles while every group is on
  // it. The hold-off keeps the groups on working.
  task automatic silence_return_working(int s);
    longint start;
    bit reached;
    $display("INFO cycle %0d slice %0d: case realign_full_rate_working_later", cycle, s);
    expect_counter(s, REG_ALIGN_ERRORS, 32'd0, "ALIGN_ERRORS before silence");
    wait_return_phase(s, PROTECT, 24, 510);
    start = cycle;
    copy_pattern[s][WORKING] = PATTERN_SILENT;
    expect_mode(s, MODE_PROTECT, 255 + 200);
    exp_holdoff[s][2] = 1;
    exp_holdoff[s][6] = 1;
    wait_until(start + 510);
    resume_copy(s, WORKING, PATTERN_FULL, 24);
    expect_mode(s, MODE_ANY, 0);
    $display("INFO cycle %0d slice %0d: working back at pair %0d after %0d cycles", cycle, s, next_pair[s][WORKING],
             cycle - start);
    wait_cycles(1000);

    change_rate(s, WORKING, 24, PATTERN_RANDOM);
    wait_mode(s, MODE_ALIGNED, 6000, reached);
    expect_mode(s, MODE_ALIGNED, 0);
    check_offset(s, "working back");
    expect_counter(s, REG_ALIGN_ERRORS, 32'd1, "ALIGN_ERRORS after working came back");
    wait_cycles(400);
    check_group(s, 2, "working back");
    check_group(s, 6, "working back");
    report_case("realign_full_rate_working_later", slice_errors[s] == 0);
  endtask

  // Protect, 119 cycles later, stops three times while every group is on it
  // by FS. The hold-off keeps the groups on protect.
  task automatic silence_return_protect(int s);
    int silence [3];
    longint start;
    bit reached;
    string what;
    $display("INFO cycle %0d slice %0d: case realign_full_rate_protect_later", cycle, s);
    silence = '{321, 525, 370};
    command_shared(s, 2, CMD_FS);
    command_shared(s, 6, CMD_FS);
    wait_cycles(SETTLE + 100);
    expect_counter(s, REG_ALIGN_ERRORS, 32'd0, "ALIGN_ERRORS before silence");
    for (int i = 0; i < 3; i++) begin
      what = $sformatf("protect back after %0d cycles", silence[i]);
      wait_return_phase(s, WORKING, 119, silence[i]);
      start = cycle;
      copy_pattern[s][PROTECT] = PATTERN_SILENT;
      expect_mode(s, MODE_WORKING, 255 + 200);
      exp_holdoff[s][2] = 1;
      exp_holdoff[s][6] = 1;
      wait_until(start + silence[i]);
      resume_copy(s, PROTECT, PATTERN_FULL, 119);
      expect_mode(s, MODE_ANY, 0);
      $display("INFO cycle %0d slice %0d: protect back at pair %0d after %0d cycles", cycle, s, next_pair[s][PROTECT],
               cycle - start);
      wait_cycles(1000);

      change_rate(s, PROTECT, 119, PATTERN_RANDOM);
      wait_mode(s, MODE_ALIGNED, 6000, reached);
      expect_mode(s, MODE_ALIGNED, 0);
      check_offset(s, what);
      expect_counter(s, REG_ALIGN_ERRORS, 32'd1, {"ALIGN_ERRORS, ", what});
      change_rate(s, PROTECT, 119, PATTERN_FULL);
      wait_cycles(400);
    end
    check_group(s, 2, "protect back three times");
    check_group(s, 6, "protect back three times");
    report_case("realign_full_rate_protect_later", slice_errors[s] == 0);
  endtask

  // The later copy stops for good with group 2 on protect by FS and group 6
  // on working. Skew and SILENCE_LIMIT together pass a backlog of 448 pairs
  // before the silence is declared, except at a skew of 100 cycles.
  task automatic silence_later_copy(int s, int later, string name);
    int alone;
    string what;
    $display("INFO cycle %0d slice %0d: case %0s", cycle, s, name);
    alone = later == WORKING ? MODE_PROTECT : MODE_WORKING;
    what = $sformatf("later copy %0s silent", later == WORKING ? "working" : "protect");
    command_shared(s, 2, CMD_FS);
    wait_cycles(SETTLE + 100);
    check_offset(s, "before silence");
    expect_counter(s, REG_ALIGN_ERRORS, 32'd0, "ALIGN_ERRORS before silence");
    copy_pattern[s][later] = PATTERN_SILENT;
    expect_mode(s, alone, 255 + 200);
    take_defects(s, 2, later == WORKING, later == PROTECT, 0, 0, 255 + 200);
    take_defects(s, 6, later == WORKING, later == PROTECT, 0, 0, 255 + 200);
    wait_cycles(1200);
    check_mode(s, alone, what);
    expect_counter(s, REG_ALIGN_ERRORS, 32'd1, {"ALIGN_ERRORS, ", what});
    check_group(s, 2, what);
    check_group(s, 6, what);
    expect_alarm(s, 0, 1, what);
    expect_alarm(s, 2, 1, what);
    report_case(name, slice_errors[s] == 0);
  endtask

  // JOIN BEYOND THE ROOM
  // Every slice runs as in the first silence case, and working comes back
  // RETURN_AHEAD pairs ahead of protect. Protect, forwarded alone, keeps the
  // backlog of the wait for working, so the working pair that a join would load
  // lies about 470 pairs back in its buffer. The slice must stay on protect
  // alone at full rate, and joins once idle cycles drain the backlog.
  localparam int RETURN_AHEAD = 190;

  task automatic silence_join_room();
    int done;
    power_on_again();
    plan_reset();
    for (int s = 0; s < slice_count; s++)
      silence_plan(s, 0);
    for (int s = 0; s < slice_count; s++) begin
      write_slice(s, REG_SILENCE_LIMIT, 255);
      write_slice(s, REG_SD_THRESHOLD, 32'hFFFF);
    end
    bring_up(6000);
    wait_cycles(300);
    done = 0;
    for (int s = 0; s < slice_count; s++)
      fork
        automatic int slice = s;
        begin
          silence_return_ahead(slice);
          done++;
        end
      join_none
    while (done < slice_count)
      wait_cycles(1);
  endtask

  task automatic silence_return_ahead(int s);
    longint start;
    bit reached;
    string what;
    $display("INFO cycle %0d slice %0d: case join_beyond_room_%0d", cycle, s, s);
    what = $sformatf("working back %0d pairs ahead at full rate", RETURN_AHEAD);
    expect_counter(s, REG_ALIGN_ERRORS, 32'd0, "ALIGN_ERRORS before silence");
    start = cycle;
    copy_pattern[s][WORKING] = PATTERN_SILENT;
    expect_mode(s, MODE_PROTECT, 255 + 200);
    exp_holdoff[s][2] = 1;
    exp_holdoff[s][6] = 1;
    wait_until(start + 510);
    resume_copy(s, WORKING, PATTERN_FULL, -RETURN_AHEAD);
    $display("INFO cycle %0d slice %0d: working back at pair %0d, protect at pair %0d", cycle, s,
             next_pair[s][WORKING], next_pair[s][PROTECT]);
    wait_cycles(1200);
    check_mode(s, MODE_PROTECT, what);
    expect_counter(s, REG_ALIGN_ERRORS, 32'd1, {"ALIGN_ERRORS, ", what});

    // idle cycles drain the backlog
    expect_mode(s, MODE_ANY, 0);
    change_rate(s, PROTECT, RETURN_AHEAD, PATTERN_RANDOM);
    wait_mode(s, MODE_ALIGNED, 6000, reached);
    expect_mode(s, MODE_ALIGNED, 0);
    check_offset(s, {what, ", then drained"});
    expect_counter(s, REG_ALIGN_ERRORS, 32'd0, {"ALIGN_ERRORS, ", what, ", then drained"});
    wait_cycles(400);
    check_group(s, 2, what);
    check_group(s, 6, what);
    report_case($sformatf("join_beyond_room_%0d", s), slice_errors[s] == 0);
  endtask

  // SLOT_CFG AFTER A BAS BLOCK
  // Writes SLOT_CFG[slot] once the slot's BAS block has passed on both copies
  // and reads the group's SF bits 48 cycles after the write response. The
  // slot's next BAS block comes about 435 cycles later, so a path ID verdict
  // kept from the last BAS block would still show.
  task automatic slot_cfg_after_bas(int s, int slot, int g, logic [31:0] word, bit sf_w, bit sf_p, string what);
    longint deadline;
    logic [31:0] status;
    for (int c = 0; c < 2; c++)
      bas_probe[s][c][slot] = -1;
    deadline = cycle + 2000;
    while ((bas_probe[s][WORKING][slot] < 0 || bas_probe[s][PROTECT][slot] < 0) && cycle < deadline)
      wait_cycles(1);
    if (bas_probe[s][WORKING][slot] < 0 || bas_probe[s][PROTECT][slot] < 0)
      fail(s, $sformatf("%0s: no BAS block of slot %0d on both copies", what, slot));
    wait_cycles(8);
    for (int c = 0; c < 2; c++)
      bas_probe[s][c][slot] = -1;
    take_defects(s, g, sf_w, sf_p, 0, 0, 800);
    write_slice(s, REG_SLOT_CFG + 12'(4 * slot), word);
    wait_cycles(48);
    read_slice(s, REG_GROUP_STATUS + 12'(4 * g), status);
    $display("INFO cycle %0d slice %0d group %0d: %0s, status %08h", cycle, s, g, what, status);
    if (bas_probe[s][WORKING][slot] >= 0 || bas_probe[s][PROTECT][slot] >= 0)
      fail(s, $sformatf("%0s: the next BAS block of slot %0d came before the status read", what, slot));
    if (status[3:2] !== {sf_p, sf_w})
      fail(s, $sformatf("%0s: group %0d SF working %0d, SF protect %0d, %0d and %0d expected 48 cycles after SLOT_CFG",
                        what, g, status[2], status[3], sf_w, sf_p));
  endtask

  // Working carries another path ID on slot 3 of group 2. SLOT_CFG then takes
  // it as the expected ID, which clears SF on working and raises it on
  // protect, and back again. Last, slot 3 sees a BAS block while disabled
  // with another expected ID and is enabled with the ID it carries, which
  // must raise no SF at all.
  task automatic defects_path_id_config(int s);
    logic [7:0] carried;
    bit alarm_seen;
    carried = path_id[s][3];
    inject_path[s][WORKING][3] = 1;
    take_defects(s, 2, 1, 0, 0, 0, 800);
    wait_cycles(900);
    check_group(s, 2, "working carries another path ID");
    slot_cfg_after_bas(s, 3, 2, encode_slot_cfg(1, 2, ~carried), 0, 1, "expected path ID now working's");
    wait_cycles(900);
    check_group(s, 2, "expected path ID now working's");
    slot_cfg_after_bas(s, 3, 2, encode_slot_cfg(1, 2, carried), 1, 0, "expected path ID back to protect's");
    wait_cycles(900);
    check_group(s, 2, "expected path ID back to protect's");

    inject_path[s][WORKING][3] = 0;
    take_defects(s, 2, 0, 0, 0, 0, 0);
    wait_cycles(900);
    command(s, 2, CMD_CLEAR);
    wait_cycles(SETTLE);
    check_group(s, 2, "both copies carry the expected path ID");
    write_slice(s, REG_SLOT_CFG + 12'(4 * 3), encode_slot_cfg(0, 2, ~carried));
    slot_group[s][3] = -1;
    wait_cycles(900);
    expect_alarm(s, 0, 0, "slot 3 disabled with another expected path ID");
    alarm_seen = 0;
    fork
      slot_cfg_after_bas(s, 3, 2, encode_slot_cfg(1, 2, carried), 0, 0, "slot 3 enabled with the path ID it carries");
      for (int i = 0; i < 1200; i++) begin
        alarm_seen |= alarm_bit(s, 0);
        wait_cycles(1);
      end
    join
    if (alarm_seen)
      fail(s, "slot 3 enabled with the path ID it carries: alarm_status SF bit rose");
    slot_group[s][3] = 2;
    wait_cycles(900);
    check_group(s, 2, "slot 3 enabled with the path ID it carries");
    report_case("sf_path_id_slot_cfg", slice_errors[s] == 0);
  endtask

  // EVERY SLOT
  // Each slot is a group of its own, numbered as the slot. A defect hits half
  // of the slots on working and the others on protect, then the other way.
  // The halves alternate and swap at slot 10, so that slots or groups whose
  // numbers differ in bit 0 or 4 fall on different copies, as do those that
  // differ in bit 3 but for 0 and 8, and 1 and 9.
  localparam int EACH_LOCK = 0;
  localparam int EACH_OAM  = 1;
  localparam int EACH_LANE = 2;

  function automatic int each_copy(int slot, int phase);
    return (slot + (slot >= 10 ? 1 : 0) + phase) % 2 == 0 ? WORKING : PROTECT;
  endfunction

  // Far-end APS blocks go on with the second-block injection on protect, so
  // that APS blocks as well as BAS blocks arrive in the second block there.
  function automatic void each_inject(int s, int kind, int phase, bit on);
    int c;
    for (int slot = 0; slot < slot_count; slot++) begin
      c = each_copy(slot, phase);
      case (kind)
        EACH_LOCK: inject_sync[s][c][slot] = on;
        EACH_OAM:  inject_drop[s][c][slot] = on;
        default: begin
          inject_lane[s][c][slot] = on;
          if (c == PROTECT) begin
            far_on[s][PROTECT][slot] = on;
            far_request[s][slot] = REQ_NR;
            far_abdr[s][slot] = cfg_abdr(model_cfg[s][slot]);
            far_requested[s][slot] = 8'd0;
            far_bridged[s][slot] = 8'd0;
          end
        end
      endcase
    end
  endfunction

  function automatic void each_take(int s, int phase, bit on, longint window);
    bit working_fails;
    for (int g = 0; g < group_count; g++) begin
      working_fails = on && each_copy(g, phase) == WORKING;
      take_defects(s, g, working_fails, on && !working_fails, 0, 0, window);
    end
  endfunction

  // Every single register but LANE_ERRORS is read before it, which must not
  // clear it
  task automatic check_single_registers(int s, logic [31:0] oam_timeout, logic [31:0] sd_threshold, string what);
    expect_register(s, slice_address(s, REG_SLICE_ID), 32'hFFFF_FFFF, SLICE_ID_VALUE, {what, ", SLICE_ID"});
    check_mode(s, MODE_ALIGNED, what);
    expect_register(s, slice_address(s, REG_SILENCE_LIMIT), 32'hFFFF_FFFF, 32'd64, {what, ", SILENCE_LIMIT"});
    expect_register(s, slice_address(s, REG_OAM_TIMEOUT), 32'hFFFF_FFFF, oam_timeout, {what, ", OAM_TIMEOUT"});
    expect_register(s, slice_address(s, REG_SD_WINDOW), 32'hFFFF_FFFF, 32'd10, {what, ", SD_WINDOW"});
    expect_register(s, slice_address(s, REG_SD_THRESHOLD), 32'hFFFF_FFFF, sd_threshold, {what, ", SD_THRESHOLD"});
    expect_register(s, slice_address(s, REG_ALIGN_ERRORS), 32'hFFFF_FFFF, 32'd0, {what, ", ALIGN_ERRORS"});
  endtask

  task automatic defects_each_slot(int s, int kind, string name);
    string what;
    string where;
    longint rise;
    longint settle;
    what = kind == EACH_LOCK ? "loss of lock" : kind == EACH_OAM ? "loss of OAM" : "OAM in the second block";
    rise = kind == EACH_OAM ? 1700 : 900;
    settle = kind == EACH_LOCK ? 1300 : 900;
    for (int phase = 0; phase < 2; phase++) begin
      where = phase == 0 ? "slots 0, 2 .. 8, 11, 13 .. 19 on working" : "slots 1, 3 .. 9, 10, 12 .. 18 on working";
      lane_count[s][WORKING] = 0;
      lane_count[s][PROTECT] = 0;
      each_inject(s, kind, phase, 1);
      each_take(s, phase, 1, rise - 100);
      wait_cycles(rise);
      check_active_status(s, $sformatf("%0s, %0s", what, where));
      expect_alarm(s, 0, 1, what);
      each_inject(s, kind, phase, 0);
      each_take(s, phase, 0, settle);
      if (kind == EACH_LANE) begin
        wait_cycles(100);
        if (lane_count[s][WORKING] == 0 || lane_count[s][PROTECT] == 0)
          fail(s, "no OAM block was sent in the second position");
        check_single_registers(s, 32'hFFFF, 32'hFFFF, "before LANE_ERRORS");
        expect_counter(s, REG_LANE_ERRORS, (32'(lane_count[s][PROTECT]) << 16) | 32'(lane_count[s][WORKING]),
                       $sformatf("LANE_ERRORS, %0s", where));
      end
      wait_cycles(settle);
      check_active_status(s, $sformatf("%0s cleared, %0s", what, where));
    end
    expect_alarm(s, 0, 0, {what, " cleared"});
    report_case(name, slice_errors[s] == 0);
  endtask

  // SD_WINDOW 255 keeps the first window from reset open through bring-up,
  // and a few BIP errors in it must not reach SD_THRESHOLD 16. SD_WINDOW 10
  // ends that window at the next tick, and 255 again holds its outcome while
  // twenty groups are read. Then BIP errors on half of the slots of each copy
  // as above, with SD_THRESHOLD 1, and one error in each BAS block of every
  // slot against SD_THRESHOLD 4, which no window reaches.
  task automatic defects_degrade_each(int s);
    bit working_fails;
    for (int slot = 0; slot < slot_count; slot++) begin
      inject_bip[s][WORKING][slot] = 8'h01;
      inject_bip[s][PROTECT][slot] = 8'h01;
    end
    wait_cycles(600);
    for (int slot = 0; slot < slot_count; slot++) begin
      inject_bip[s][WORKING][slot] = 8'h00;
      inject_bip[s][PROTECT][slot] = 8'h00;
    end
    wait_cycles(50);
    write_slice(s, REG_SD_WINDOW, 10);
    wait_cycles(2 * ms_cycles(1));
    write_slice(s, REG_SD_WINDOW, 255);
    wait_cycles(100);
    check_active_status(s, "BIP errors under SD_THRESHOLD in the first window from reset");
    expect_alarm(s, 1, 0, "BIP errors in the first window from reset");
    write_slice(s, REG_SD_THRESHOLD, 1);
    write_slice(s, REG_SD_WINDOW, 10);
    for (int phase = 0; phase < 2; phase++) begin
      for (int slot = 0; slot < slot_count; slot++) begin
        inject_bip[s][each_copy(slot, phase)][slot] = 8'h0F;
        inject_bip[s][1 - each_copy(slot, phase)][slot] = 8'h00;
      end
      for (int g = 0; g < group_count; g++) begin
        working_fails = each_copy(g, phase) == WORKING;
        take_defects(s, g, 0, 0, working_fails, !working_fails, 1500);
      end
      wait_cycles(1600);
      check_active_status(s, $sformatf("BIP errors, pattern %0d on working", phase));
      expect_alarm(s, 1, 1, "BIP errors on every slot");
    end
    write_slice(s, REG_SD_THRESHOLD, 4);
    for (int slot = 0; slot < slot_count; slot++) begin
      inject_bip[s][WORKING][slot] = 8'h01;
      inject_bip[s][PROTECT][slot] = 8'h01;
    end
    for (int g = 0; g < group_count; g++)
      take_defects(s, g, 0, 0, 0, 0, 1500);
    wait_cycles(1700);
    check_active_status(s, "one BIP error in each BAS block, SD_THRESHOLD 4");
    expect_alarm(s, 1, 0, "BIP errors under the threshold");
    for (int slot = 0; slot < slot_count; slot++) begin
      inject_bip[s][WORKING][slot] = 8'h00;
      inject_bip[s][PROTECT][slot] = 8'h00;
    end
    report_case("sd_every_group", slice_errors[s] == 0);
  endtask

  // OAM_TIMEOUT IN FORCE
  // A slot's last BAS block arrives under OAM_TIMEOUT 0xFFFF, and a write of
  // 1825 some 800 cycles later must act from that block. Then a write under
  // the cycles already passed must raise SF at once.
  localparam int OAM_WRITE_AFTER = 800;
  localparam int OAM_WRITTEN     = 1825;
  localparam int OAM_SF_LATE     = 64;        // 48 cycles to the group, and the ports

  task automatic oam_last_bas(int s, int c, int slot, output longint last);
    longint deadline;
    bas_probe[s][c][slot] = -1;
    deadline = cycle + 2000;
    while (bas_probe[s][c][slot] < 0 && cycle < deadline)
      wait_cycles(1);
    inject_drop[s][c][slot] = 1;
    last = bas_probe[s][c][slot];
    if (last < 0)
      fail(s, $sformatf("no BAS block of slot %0d was sent", slot));
  endtask

  task automatic oam_sf_seen(int s, longint earliest, longint latest, string what);
    while (!alarm_bit(s, 0) && cycle <= latest)
      wait_cycles(1);
    if (!alarm_bit(s, 0))
      fail(s, $sformatf("%0s: no SF by cycle %0d", what, latest));
    else if (alarm_change[4 * s] < earliest)
      fail(s, $sformatf("%0s: SF in cycle %0d, before cycle %0d", what, alarm_change[4 * s], earliest));
  endtask

  task automatic defects_oam_timeout_written(int s);
    longint last;
    longint written;
    oam_last_bas(s, WORKING, 1, last);
    if (last < 0)
      return;
    wait_until(last + OAM_WRITE_AFTER);
    write_slice(s, REG_OAM_TIMEOUT, OAM_WRITTEN);
    expect_register(s, slice_address(s, REG_OAM_TIMEOUT), 32'hFFFF_FFFF, OAM_WRITTEN, "OAM_TIMEOUT written");
    expect_alarm(s, 0, 0, "OAM_TIMEOUT written before it has passed");
    take_defects(s, 2, 1, 0, 0, 0, last + OAM_WRITTEN + OAM_SF_LATE + SETTLE - cycle);
    oam_sf_seen(s, last + OAM_WRITTEN, last + OAM_WRITTEN + OAM_SF_LATE, "OAM_TIMEOUT written after the last BAS block");
    $display("INFO slice %0d: OAM_TIMEOUT %0d written %0d cycles after the last BAS block, SF alarm after %0d cycles",
             s, OAM_WRITTEN, OAM_WRITE_AFTER, alarm_change[4 * s] - last);
    wait_cycles(SETTLE);
    check_group(s, 2, "loss of OAM under OAM_TIMEOUT written after the last BAS block");
    inject_drop[s][WORKING][1] = 0;
    take_defects(s, 2, 0, 0, 0, 0, 0);
    wait_cycles(900);
    check_group(s, 2, "OAM back, no revert");
    expect_alarm(s, 0, 0, "OAM back on working");

    oam_last_bas(s, PROTECT, 7, last);
    if (last < 0)
      return;
    wait_until(last + OAM_WRITTEN - 200);
    written = cycle;
    write_slice(s, REG_OAM_TIMEOUT, 1000);
    take_defects(s, 6, 0, 1, 0, 0, 0);
    oam_sf_seen(s, written, cycle + OAM_SF_LATE, "OAM_TIMEOUT written under the cycles passed");
    $display("INFO slice %0d: OAM_TIMEOUT 1000 written %0d cycles after the last BAS block, SF alarm %0d cycles after the write",
             s, written - last, alarm_change[4 * s] - written);
    wait_cycles(SETTLE);
    check_group(s, 6, "loss of OAM under OAM_TIMEOUT written under the cycles passed");
    inject_drop[s][PROTECT][7] = 0;
    take_defects(s, 6, 0, 0, 0, 0, 0);
    wait_cycles(900);
    check_group(s, 6, "protect OAM back");
    report_case("sf_oam_timeout_written", slice_errors[s] == 0);
  endtask

  localparam int DEFECT_CASES = 14;

  function automatic void defects_plan(int s, int k);
    case (k)
      0: begin
        plan_block(s, 2, 0, 4, group_of(0, 0, 0, 5, 0));
        plan_block(s, 6, 5, 9, group_of(0, 0, 1, 5, 0));
        plan_block(s, 11, 10, 19, group_of(0, 0, 1, 5, 0));
      end
      1: begin
        plan_block(s, 2, 0, 4, group_of(1, 0, 1, 5, 0));
        plan_block(s, 6, 5, 19, group_of(0, 0, 1, 5, 0));
      end
      2: begin
        plan_block(s, 2, 0, 4, group_of(0, 0, 1, 5, 0));
        plan_block(s, 6, 5, 9, group_of(1, 0, 1, 5, 0));
        plan_block(s, 11, 10, 19, group_of(0, 0, 1, 5, 0));
      end
      3: begin
        plan_block(s, 2, 0, 4, group_of(0, 0, 0, 5, 0));
        plan_block(s, 6, 5, 19, group_of(0, 0, 1, 5, 0));
      end
      4: begin
        plan_block(s, 2, 0, 4, group_of(1, 0, 1, 5, 0));
        plan_block(s, 6, 5, 9, group_of(0, 0, 1, 5, 0));
        plan_block(s, 11, 10, 19, group_of(0, 0, 1, 5, 0));
      end
      5: begin
        plan_block(s, 2, 0, 9, group_of(0, 0, 0, 5, 0));
        plan_block(s, 6, 10, 19, group_of(0, 0, 1, 5, 0));
      end
      6: begin
        plan_block(s, 2, 0, 9, group_of(1, 0, 1, 5, 0));
        plan_block(s, 6, 10, 19, group_of(0, 0, 1, 5, 0));
      end
      7: begin
        plan_block(s, 2, 0, 9, group_of(0, 0, 1, 5, 0));
        plan_block(s, 6, 10, 19, group_of(1, 0, 1, 5, 0));
      end
      12: begin
        plan_block(s, 2, 0, 4, group_of(0, 0, 1, 5, 0));
        plan_block(s, 6, 5, 19, group_of(0, 0, 1, 5, 0));
      end
      13: begin
        plan_block(s, 2, 0, 4, group_of(0, 0, 0, 5, 0));
        plan_block(s, 6, 5, 19, group_of(0, 0, 1, 5, 0));
      end
      default: begin
        for (int g = 0; g < group_count; g++)
          plan_block(s, g, g, g, group_of(0, 0, 1, 5, 0));
      end
    endcase

    // copies
    case (k)
      5: start_both(s, 100, 0);
      6: start_both(s, 0, 100);
      7: begin
        start_copy(s, PROTECT, 0, PATTERN_RANDOM);
        plan_align[s] = 0;
        take_defects(s, 2, 1, 0, 0, 0, 0);
        take_defects(s, 6, 1, 0, 0, 0, 0);
      end
      default: start_both(s, 0, 0);
    endcase
  endfunction

  task automatic defects_registers(int s, int k);
    if (k == 1) begin
      write_slice(s, REG_SD_WINDOW, 16);
      write_slice(s, REG_SD_THRESHOLD, 4);
    end else if (k == 11) begin
      write_slice(s, REG_SD_WINDOW, 255);
      write_slice(s, REG_SD_THRESHOLD, 16);
    end else begin
      write_slice(s, REG_SD_THRESHOLD, 32'hFFFF);
    end
    if (k == 3 || k == 9)
      write_slice(s, REG_OAM_TIMEOUT, 1000);
  endtask

  task automatic defects_case(int s, int k);
    case (k)
      0: defects_loss_of_lock(s);
      1: defects_degrade(s);
      2: defects_path_id(s);
      3: defects_loss_of_oam(s);
      4: defects_second_block(s);
      5: defects_later_silent(s);
      6: defects_earlier_silent(s);
      7: defects_one_copy(s);
      8: defects_each_slot(s, EACH_LOCK, "sf_loss_of_lock_every_slot");
      9: defects_each_slot(s, EACH_OAM, "sf_oam_timeout_every_slot");
      10: defects_each_slot(s, EACH_LANE, "oam_second_block_every_slot");
      12: defects_path_id_config(s);
      13: defects_oam_timeout_written(s);
      default: defects_degrade_each(s);
    endcase
  endtask

  task automatic run_defects();
    int count;
    int done;
    for (int first = 0; first < DEFECT_CASES; first += slice_count) begin
      count = round_size(first, DEFECT_CASES);
      if (first == 0)
        power_on();
      else
        power_on_again();
      plan_reset();
      for (int s = 0; s < count; s++)
        defects_plan(s, first + s);
      for (int s = 0; s < count; s++)
        defects_registers(s, first + s);
      set_ticks(64, 1);
      bring_up(6000);
      wait_cycles(300);
      done = 0;
      for (int s = 0; s < count; s++)
        fork
          automatic int slice = s;
          automatic int k = first + s;
          begin
            defects_case(slice, k);
            done++;
          end
        join_none
      while (done < count)
        wait_cycles(1);
    end
    silence_rounds();
  endtask

  // PROTECTION
  task automatic protection_wtr(int s);
    int slots [4];
    int groups [4];
    longint cleared [4];
    longint expiry [4];
    longint period;
    longint seen;
    longint last;
    slots = '{2, 7, 12, 17};
    groups = '{2, 6, 11, 15};
    for (int i = 0; i < 4; i++) begin
      inject_path[s][WORKING][slots[i]] = 1;
      take_defects(s, groups[i], 1, 0, 0, 0, 800);
    end
    wait_cycles(1000);
    for (int i = 0; i < 4; i++)
      check_group(s, groups[i], "signal fail before wait-to-restore");
    for (int i = 0; i < 4; i++) begin
      bas_probe[s][WORKING][slots[i]] = -1;
      inject_path[s][WORKING][slots[i]] = 0;
    end
    for (int i = 0; i < 4; i++)
      take_defects(s, groups[i], 0, 0, 0, 0, 0);
    wait_cycles(1000);
    period = ms_cycles(tick_s_ms(tick_s_value));
    for (int i = 0; i < 4; i++) begin
      cleared[i] = bas_probe[s][WORKING][slots[i]];
      expiry[i] = cleared[i] + wtr_seconds(model_cfg[s][groups[i]].wtr_minutes) * period;
      flip_time[s][groups[i]] = -1;
      check_group(s, groups[i], "wait-to-restore running");
    end
    for (int i = 0; i < 4; i++) begin
      wait_until(expiry[i] - period - 40);
      model_state[s][groups[i]] = group_wtr_expiry(model_cfg[s][groups[i]], model_state[s][groups[i]]);
      follow_selector(s, groups[i], period + 240);
      if (i == 2 || i == 3) begin
        last = expiry[i];
        for (int j = 0; j < i; j++)
          if (expiry[j] > last)
            last = expiry[j];
        wait_until(last + 300);
        for (int j = (i == 2 ? 0 : 3); j <= i; j++) begin
          seen = flip_time[s][groups[j]] - cleared[j];
          $display("INFO group %0d WTR %0d min: back on working %0d cycles after SF cleared, %0d expected",
                   groups[j], model_cfg[s][groups[j]].wtr_minutes, seen, expiry[j] - cleared[j]);
          if (flip_time[s][groups[j]] < 0 || seen < expiry[j] - cleared[j] - period || seen > expiry[j] - cleared[j] + 120)
            fail(s, $sformatf("group %0d wait-to-restore ended %0d cycles after SF cleared, %0d expected",
                              groups[j], seen, expiry[j] - cleared[j]));
          check_group(s, groups[j], "wait-to-restore expired");
        end
      end
    end
    report_case("wtr_limits", slice_errors[s] == 0);
  endtask

  task automatic protection_non_revertive(int s);
    inject_path[s][WORKING][3] = 1;
    take_defects(s, 2, 1, 0, 0, 0, 800);
    wait_cycles(900);
    check_group(s, 2, "non-revertive signal fail");
    inject_path[s][WORKING][3] = 0;
    take_defects(s, 2, 0, 0, 0, 0, 0);
    wait_cycles(20000);
    check_group(s, 2, "do not revert");
    command(s, 2, CMD_LO);
    wait_cycles(SETTLE);
    check_group(s, 2, "lockout after do not revert");
    command(s, 2, CMD_CLEAR);
    wait_cycles(SETTLE);
    check_group(s, 2, "lockout cleared");
    report_case("non_revertive", slice_errors[s] == 0);
  endtask

  task automatic protection_commands(int s);
    int mark;
    mark = slice_errors[s];
    command(s, 2, CMD_EXER);
    wait_cycles(SETTLE);
    check_group(s, 2, "exercise");
    command(s, 2, CMD_CLEAR);
    wait_cycles(SETTLE);
    check_group(s, 2, "exercise cleared");
    command(s, 2, CMD_MS);
    wait_cycles(SETTLE);
    check_group(s, 2, "manual switch, 1:1");
    command(s, 2, CMD_CLEAR);
    wait_cycles(SETTLE);
    check_group(s, 2, "manual switch cleared");
    command(s, 2, CMD_FS);
    wait_cycles(SETTLE);
    check_group(s, 2, "forced switch");
    inject_path[s][WORKING][1] = 1;
    take_defects(s, 2, 1, 0, 0, 0, 800);
    wait_cycles(900);
    check_group(s, 2, "forced switch over signal fail");
    command(s, 2, CMD_CLEAR);
    wait_cycles(SETTLE);
    check_group(s, 2, "signal fail after forced switch cleared");
    inject_path[s][WORKING][1] = 0;
    take_defects(s, 2, 0, 0, 0, 0, 0);
    wait_cycles(900);
    check_group(s, 2, "wait-to-restore after forced switch");
    command(s, 2, CMD_CLEAR);
    wait_cycles(SETTLE);
    check_group(s, 2, "wait-to-restore cleared");
    report_case("commands_1to1", slice_errors[s] == mark);

    mark = slice_errors[s];
    inject_path[s][WORKING][6] = 1;
    take_defects(s, 6, 1, 0, 0, 0, 800);
    wait_cycles(900);
    command(s, 6, CMD_LO);
    wait_cycles(SETTLE);
    check_group(s, 6, "lockout over signal fail");
    command(s, 6, CMD_CLEAR);
    wait_cycles(SETTLE);
    check_group(s, 6, "signal fail after lockout");
    inject_path[s][WORKING][6] = 0;
    take_defects(s, 6, 0, 0, 0, 0, 0);
    wait_cycles(900);
    command(s, 6, CMD_CLEAR);
    wait_cycles(SETTLE);
    check_group(s, 6, "lockout case done");
    inject_path[s][PROTECT][12] = 1;
    take_defects(s, 11, 0, 1, 0, 0, 0);
    wait_cycles(900);
    command(s, 11, CMD_FS);
    wait_cycles(SETTLE);
    check_group(s, 11, "protect fail over forced switch");
    inject_path[s][PROTECT][12] = 0;
    take_defects(s, 11, 0, 0, 0, 0, 800);
    wait_cycles(900);
    check_group(s, 11, "forced switch once protect is good");
    command(s, 11, CMD_CLEAR);
    wait_cycles(SETTLE);
    check_group(s, 11, "forced switch cleared");
    report_case("request_priorities", slice_errors[s] == mark);
  endtask

  task automatic protection_far_end(int s);
    int mark;
    mark = slice_errors[s];
    far_end(s, 2, REQ_NR, 8'd0, 8'd0, 4'b1111);
    far_end_taken(s, 2, SETTLE);
    wait_cycles(400);
    check_group(s, 2, "far end no request");
    far_end(s, 2, REQ_SF, 8'd1, 8'd1, 4'b1111);
    far_end_taken(s, 2, 600);
    wait_cycles(700);
    check_group(s, 2, "far end signal fail");
    far_end(s, 2, REQ_WTR, 8'd1, 8'd1, 4'b1111);
    far_end_taken(s, 2, 600);
    wait_cycles(700);
    check_group(s, 2, "far end wait-to-restore");
    far_end(s, 2, REQ_NR, 8'd0, 8'd0, 4'b1111);
    far_end_taken(s, 2, 600);
    wait_cycles(700);
    check_group(s, 2, "far end back to no request");
    report_case("far_end_signal_fail", slice_errors[s] == mark);

    mark = slice_errors[s];
    far_end(s, 6, REQ_NR, 8'd0, 8'd0, 4'b1111);
    far_end_taken(s, 6, SETTLE);
    command(s, 6, CMD_FS);
    wait_cycles(SETTLE);
    far_end(s, 6, REQ_LO, 8'd0, 8'd0, 4'b1111);
    far_end_taken(s, 6, 600);
    wait_cycles(700);
    check_group(s, 6, "far end lockout over local forced switch");
    far_end(s, 6, REQ_NR, 8'd0, 8'd0, 4'b1111);
    far_end_taken(s, 6, 600);
    wait_cycles(700);
    check_group(s, 6, "local forced switch after far end lockout");
    command(s, 6, CMD_CLEAR);
    wait_cycles(SETTLE);
    check_group(s, 6, "forced switch cleared");
    far_end(s, 11, REQ_NR, 8'd0, 8'd0, 4'b1111);
    far_end_taken(s, 11, SETTLE);
    command(s, 11, CMD_FS);
    wait_cycles(SETTLE);
    far_end(s, 11, REQ_FS, 8'd1, 8'd1, 4'b1111);
    far_end_taken(s, 11, 600);
    wait_cycles(700);
    check_group(s, 11, "equal requests at both ends");
    command(s, 11, CMD_CLEAR);
    wait_cycles(SETTLE);
    check_group(s, 11, "far end forced switch alone");
    far_end(s, 11, REQ_NR, 8'd0, 8'd0, 4'b1111);
    far_end_taken(s, 11, 600);
    wait_cycles(700);
    check_group(s, 11, "both ends clear");
    far_end(s, 15, REQ_SF, 8'd1, 8'd1, 4'b1101);
    far_end_taken(s, 15, 600);
    wait_cycles(700);
    check_group(s, 15, "unidirectional group ignores the far end");
    report_case("far_end_priorities", slice_errors[s] == mark);
  endtask

  task automatic protection_failure(int s);
    longint forced;
    far_end(s, 2, REQ_NR, 8'd0, 8'd0, 4'b1011);
    far_end_taken(s, 2, SETTLE);
    wait_cycles(400);
    check_group(s, 2, "far end B bit differs");
    expect_alarm(s, 3, 1, "far end B bit differs");
    far_end(s, 2, REQ_NR, 8'd0, 8'd0, 4'b1111);
    far_end_taken(s, 2, SETTLE);
    wait_cycles(400);
    check_group(s, 2, "far end B bit agrees");
    expect_alarm(s, 3, 0, "far end B bit agrees");

    far_end(s, 6, REQ_NR, 8'd0, 8'd0, 4'b1111);
    far_end_taken(s, 6, SETTLE);
    wait_cycles(200);
    command(s, 6, CMD_FS);
    forced = cycle;
    wait_until(forced + ms_cycles(49) - 100);
    check_group(s, 6, "requested signals apart for 48 ms");
    wait_until(forced + ms_cycles(51) + 200);
    model_state[s][6] = group_disagree_expiry(model_cfg[s][6], model_state[s][6]);
    check_group(s, 6, "requested signals apart for 50 ms");
    far_end(s, 6, REQ_RR, 8'd1, 8'd1, 4'b1111);
    far_end_taken(s, 6, SETTLE);
    wait_cycles(400);
    check_group(s, 6, "far end agrees again");
    far_end(s, 6, REQ_NR, 8'd0, 8'd0, 4'b1111);
    far_end_taken(s, 6, SETTLE);
    command(s, 6, CMD_CLEAR);
    wait_cycles(SETTLE);
    check_group(s, 6, "both ends clear");
    report_case("protocol_failure", slice_errors[s] == 0);
  endtask

  task automatic protection_working_aps(int s);
    far_on[s][WORKING][2] = 1;
    far_request[s][2] = REQ_SF;
    far_abdr[s][2] = 4'b1011;
    far_requested[s][2] = 8'd1;
    far_bridged[s][2] = 8'd1;
    wait_cycles(2000);
    check_group(s, 2, "APS blocks on the working copy");
    far_on[s][WORKING][2] = 0;
    far_end(s, 2, REQ_NR, 8'd0, 8'd0, 4'b1011);
    far_end_taken(s, 2, SETTLE);
    wait_cycles(400);
    check_group(s, 2, "APS blocks on the protect copy");
    report_case("aps_on_working_ignored", slice_errors[s] == 0);
  endtask

  task automatic protection_short_fail(int s);
    inject_path[s][WORKING][4] = 1;
    effect_armed[s][WORKING] = 1;
    effect_time[s][WORKING] = -1;
    wait_effect(s, WORKING, 2000);
    wait_until(effect_time[s][WORKING] + 1000);
    expect_status_bits(s, 2, 32'h0000_0101, 32'h0000_0100, "hold-off running");
    wait_until(effect_time[s][WORKING] + 3000);
    inject_path[s][WORKING][4] = 0;
    wait_until(effect_time[s][WORKING] + ms_cycles(holdoff_ms(1)) + 600);
    check_group(s, 2, "signal fail shorter than hold-off");
    report_case("holdoff_not_taken", slice_errors[s] == 0);
  endtask

  // A far-end SF beats local NR and SD, ties with local SF, which the local
  // end keeps, and loses to FS. Every slice runs it.
  task automatic protection_far_signal_fail(int s);
    logic [3:0] abdr;
    abdr = cfg_abdr(model_cfg[s][2]);
    write_slice(s, REG_SD_THRESHOLD, 1);
    far_end(s, 2, REQ_NR, 8'd0, 8'd0, abdr);
    far_end_taken(s, 2, SETTLE);
    wait_cycles(400);
    check_group(s, 2, "far end no request");
    far_end(s, 2, REQ_SF, 8'd1, 8'd1, abdr);
    far_end_taken(s, 2, 600);
    wait_cycles(700);
    check_group(s, 2, "far-end SF over local no request");
    inject_bip[s][WORKING][3] = 8'h01;
    take_defects(s, 2, 0, 0, 1, 0, 0);
    wait_cycles(ms_cycles(20) + 400);
    check_group(s, 2, "far-end SF over local SD");
    inject_path[s][WORKING][5] = 1;
    take_defects(s, 2, 1, 0, 1, 0, 800);
    wait_cycles(900);
    check_group(s, 2, "local SF against far-end SF");
    command(s, 2, CMD_FS);
    wait_cycles(SETTLE);
    check_group(s, 2, "local FS over far-end SF");
    report_case($sformatf("far_end_signal_fail_%0d", s), slice_errors[s] == 0);
  endtask

  // A far-end DNR, and a far-end EXER with signal 1, make a bidirectional
  // non-revertive group take DNR itself. Each is checked before the 50 ms
  // of differing requested signals run out.
  task automatic protection_dnr_taken_over(int s);
    logic [3:0] abdr;
    abdr = cfg_abdr(model_cfg[s][2]);
    far_end(s, 2, REQ_NR, 8'd0, 8'd0, abdr);
    far_end_taken(s, 2, SETTLE);
    wait_cycles(400);
    check_group(s, 2, "far end no request");
    far_end(s, 2, REQ_DNR, 8'd1, 8'd1, abdr);
    far_end_taken(s, 2, 600);
    wait_cycles(700);
    check_group(s, 2, "far-end DNR taken over");
    command(s, 2, CMD_FS);
    wait_cycles(SETTLE);
    check_group(s, 2, "forced switch over the DNR taken over");
    command(s, 2, CMD_CLEAR);
    wait_cycles(SETTLE);
    check_group(s, 2, "far-end DNR taken over again");
    far_end(s, 2, REQ_NR, 8'd0, 8'd0, abdr);
    far_end_taken(s, 2, 600);
    wait_cycles(700);
    check_group(s, 2, "DNR kept after far end no request");
    command(s, 2, CMD_LO);
    wait_cycles(SETTLE);
    check_group(s, 2, "lockout ends DNR");
    command(s, 2, CMD_CLEAR);
    wait_cycles(SETTLE);
    check_group(s, 2, "lockout cleared");

    abdr = cfg_abdr(model_cfg[s][6]);
    far_end(s, 6, REQ_NR, 8'd0, 8'd0, abdr);
    far_end_taken(s, 6, SETTLE);
    wait_cycles(400);
    check_group(s, 6, "far end no request");
    far_end(s, 6, REQ_EXER, 8'd1, 8'd1, abdr);
    far_end_taken(s, 6, 600);
    wait_cycles(700);
    check_group(s, 6, "far-end EXER with signal 1 taken over as DNR");
    far_end(s, 6, REQ_NR, 8'd0, 8'd0, abdr);
    far_end_taken(s, 6, 600);
    wait_cycles(700);
    check_group(s, 6, "DNR kept after far end no request");
    command(s, 6, CMD_LO);
    wait_cycles(SETTLE);
    check_group(s, 6, "lockout ends DNR");
    command(s, 6, CMD_CLEAR);
    wait_cycles(SETTLE);
    check_group(s, 6, "lockout cleared");
    report_case("dnr_taken_over", slice_errors[s] == 0);
  endtask

  // Slots 10 to 19 are disabled, and their table entries name group 5, which
  // holds slots 0 to 9. Their pairs stay on working while group 5 is on
  // protect, and their defects reach no group.
  task automatic protection_disabled_slots(int s);
    command(s, 5, CMD_FS);
    wait_cycles(SETTLE + 600);
    check_group(s, 5, "forced switch beside disabled slots");
    write_slice(s, REG_SD_THRESHOLD, 1);
    inject_sync[s][WORKING][12] = 1;
    inject_path[s][WORKING][13] = 1;
    inject_sync[s][PROTECT][14] = 1;
    inject_lane[s][PROTECT][15] = 1;
    inject_bip[s][WORKING][16] = 8'hFF;
    inject_bip[s][PROTECT][17] = 8'hFF;
    wait_cycles(2000);
    check_group(s, 5, "defects on disabled slots");
    expect_alarm(s, 0, 0, "defects on disabled slots");
    expect_alarm(s, 1, 0, "defects on disabled slots");
    inject_sync[s][WORKING][12] = 0;
    inject_path[s][WORKING][13] = 0;
    inject_sync[s][PROTECT][14] = 0;
    inject_lane[s][PROTECT][15] = 0;
    inject_bip[s][WORKING][16] = 8'h00;
    inject_bip[s][PROTECT][17] = 8'h00;
    command(s, 5, CMD_CLEAR);
    wait_cycles(SETTLE + 600);
    check_group(s, 5, "forced switch cleared beside disabled slots");
    report_case("disabled_slots_stay_on_working", slice_errors[s] == 0);
  endtask

  // Every slot is a group of its own with a WTR value that acts as 5 min.
  // The messages are read at the expected expiry without a register access,
  // which would take too long for twenty groups.
  task automatic protection_wtr_every_group(int s);
    longint cleared [NUM_GROUPS];
    longint period;
    longint first;
    longint last;
    for (int g = 0; g < group_count; g++) begin
      inject_path[s][WORKING][g] = 1;
      take_defects(s, g, 1, 0, 0, 0, 800);
    end
    wait_cycles(1000);
    check_active_status(s, "signal fail before wait-to-restore");
    for (int g = 0; g < group_count; g++) begin
      bas_probe[s][WORKING][g] = -1;
      inject_path[s][WORKING][g] = 0;
      take_defects(s, g, 0, 0, 0, 0, 0);
    end
    wait_cycles(1000);
    period = ms_cycles(tick_s_ms(tick_s_value));
    first = 64'h7FFF_FFFF_FFFF;
    last = 0;
    for (int g = 0; g < group_count; g++) begin
      cleared[g] = bas_probe[s][WORKING][g];
      if (cleared[g] < 0)
        fail(s, $sformatf("no BAS block of slot %0d was sent after the path ID mismatch", g));
      if (cleared[g] < first)
        first = cleared[g];
      if (cleared[g] > last)
        last = cleared[g];
    end
    check_active_status(s, "wait-to-restore running");
    first += wtr_seconds(5) * period;
    last += wtr_seconds(5) * period;
    wait_until(first - period - 100);
    for (int g = 0; g < group_count; g++)
      check_message(s, g, $sformatf("WTR value %0d, just before five minutes", model_cfg[s][g].wtr_minutes));
    wait_until(first - period - 40);
    for (int g = 0; g < group_count; g++) begin
      model_state[s][g] = group_wtr_expiry(model_cfg[s][g], model_state[s][g]);
      follow_selector(s, g, last - first + period + 400);
    end
    wait_until(last + 300);
    check_active_groups(s, "wait-to-restore expired at five minutes");
    report_case("wtr_clamped_every_group", slice_errors[s] == 0);
  endtask

  // Cases from FAR_SF_FIRST on run the far-end SF case, one per slice, and
  // three more cases run once after them
  localparam int FAR_SF_FIRST = 7;
  localparam int LATE_FIRST = FAR_SF_FIRST + NS;
  localparam int PROTECTION_CASES = LATE_FIRST + 3;

  function automatic void protection_plan(int s, int k);
    case (k)
      0: begin
        plan_block(s, 2, 0, 4, group_of(0, 0, 1, 5, 0));
        plan_block(s, 6, 5, 9, group_of(0, 0, 1, 13, 0));
        plan_block(s, 11, 10, 14, group_of(0, 0, 1, 4, 0));
        plan_block(s, 15, 15, 19, group_of(1, 0, 1, 12, 0));
      end
      1: begin
        plan_block(s, 2, 0, 9, group_of(0, 0, 0, 5, 0));
        plan_block(s, 6, 10, 19, group_of(0, 0, 1, 5, 0));
      end
      2: begin
        plan_block(s, 2, 0, 4, group_of(1, 0, 1, 5, 0));
        plan_block(s, 6, 5, 9, group_of(0, 0, 1, 5, 0));
        plan_block(s, 11, 10, 19, group_of(0, 0, 1, 5, 0));
      end
      3: begin
        plan_block(s, 2, 0, 4, group_of(1, 1, 1, 5, 0));
        plan_block(s, 6, 5, 9, group_of(1, 1, 1, 5, 0));
        plan_block(s, 11, 10, 14, group_of(1, 1, 1, 5, 0));
        plan_block(s, 15, 15, 19, group_of(1, 0, 1, 5, 0));
      end
      4: begin
        plan_block(s, 2, 0, 9, group_of(1, 1, 1, 5, 0));
        plan_block(s, 6, 10, 19, group_of(1, 1, 1, 5, 0));
      end
      5: begin
        plan_block(s, 2, 0, 19, group_of(0, 1, 1, 5, 0));
      end
      6: begin
        plan_block(s, 2, 0, 9, group_of(0, 0, 0, 5, 1));
        plan_block(s, 6, 10, 19, group_of(0, 0, 1, 5, 0));
      end
      LATE_FIRST: begin
        plan_block(s, 2, 0, 9, group_of(0, 1, 0, 5, 0));
        plan_block(s, 6, 10, 19, group_of(1, 1, 0, 5, 0));
      end
      LATE_FIRST + 1: begin
        plan_block(s, 5, 0, 9, group_of(0, 0, 1, 5, 0));
        for (int slot = 10; slot < slot_count; slot++)
          disabled_group[s][slot] = 5;
      end
      LATE_FIRST + 2: begin
        for (int g = 0; g < group_count; g++)
          plan_block(s, g, g, g, group_of(0, 0, 1, g < 15 ? g % 5 : 13 + (g - 15) % 3, 0));
      end
      default: begin
        plan_block(s, 2, 0, 9, group_of(s % 2, 1, 1, 5, 0));
        plan_block(s, 6, 10, 19, group_of(0, 0, 1, 5, 0));
      end
    endcase
    start_both(s, 0, 0);
  endfunction

  task automatic protection_case(int s, int k);
    case (k)
      0: protection_wtr(s);
      1: protection_non_revertive(s);
      2: protection_commands(s);
      3: protection_far_end(s);
      4: protection_failure(s);
      5: protection_working_aps(s);
      6: protection_short_fail(s);
      LATE_FIRST: protection_dnr_taken_over(s);
      LATE_FIRST + 1: protection_disabled_slots(s);
      LATE_FIRST + 2: protection_wtr_every_group(s);
      default: protection_far_signal_fail(s);
    endcase
  endtask

  task automatic run_protection();
    int count;
    int done;
    for (int first = 0; first < PROTECTION_CASES; first += slice_count) begin
      count = round_size(first, PROTECTION_CASES);
      if (first == 0)
        power_on();
      else
        power_on_again();
      set_ticks(64, 1);
      plan_reset();
      for (int s = 0; s < count; s++)
        protection_plan(s, first + s);
      bring_up(6000);
      wait_cycles(300);
      done = 0;
      for (int s = 0; s < count; s++)
        fork
          automatic int slice = s;
          automatic int k = first + s;
          begin
            protection_case(slice, k);
            done++;
          end
        join_none
      while (done < count)
        wait_cycles(1);
    end
  endtask

  // HOLD-OFF
  // Working falls silent on every slice, so SF rises SILENCE_LIMIT cycles
  // after its last valid cycle. The time to the first message with the
  // selector on protect gives the hold-off as the engine took it.
  longint silenced [NS];

  task automatic silence_working(int s);
    protect_message[s][2] = -1;
    protect_message[s][6] = -1;
    copy_pattern[s][WORKING] = PATTERN_SILENT;
    silenced[s] = sent_time[s][WORKING][(next_pair[s][WORKING] - 1) & RING_MASK] + silence_cycles(64);
    expect_mode(s, MODE_PROTECT, 300);
  endtask

  task automatic check_holdoff(int s, int g, longint expected, string what);
    longint seen;
    seen = protect_message[s][g] - silenced[s];
    $display("INFO slice %0d group %0d: SF in cycle %0d of the ms tick, hold-off %0d steps taken after %0d cycles, %0d expected",
             s, g, silenced[s] % ms_cycles(1), model_cfg[s][g].holdoff_steps, seen, expected);
    if (protect_message[s][g] < 0 || seen < expected - ms_cycles(1) || seen > expected + 100)
      fail(s, $sformatf("%0s: selector message %0d cycles after SF, %0d expected", what, seen, expected));
    exp_holdoff[s][g] = 0;
    take_defects(s, g, 1, 0, 0, 0, 0);
    check_group(s, g, what);
  endtask

  task automatic run_holdoff();
    longint start;
    int s;

    power_on();
    set_ticks(64, 1);
    plan_reset();
    for (s = 0; s < NS; s++) begin
      plan_block(s, 2, 0, 9, group_of(0, 0, 0, 5, 1));
      plan_block(s, 6, 10, 19, group_of(0, 0, 0, 5, 0));
      start_both(s, 0, 0);
    end
    bring_up(6000);
    wait_cycles(300);

    // silences spread evenly over one ms tick, one slice each
    start = cycle + 20;
    for (s = 0; s < NS; s++) begin
      wait_until(start + s * ms_cycles(1) / NS);
      silence_working(s);
      exp_holdoff[s][2] = 1;
    end
    wait_cycles(300);
    for (s = 0; s < NS; s++)
      check_holdoff(s, 6, 0, "hold-off 0");
    report_case("holdoff_minimum", total_errors == 0);

    wait_until(start + 3000);
    for (s = 0; s < NS; s++)
      expect_status_bits(s, 2, 32'h0000_0101, 32'h0000_0100, "hold-off of 100 ms running");
    wait_until(start + ms_cycles(1) + ms_cycles(holdoff_ms(1)) + 300);
    for (s = 0; s < NS; s++)
      check_holdoff(s, 2, ms_cycles(holdoff_ms(1)), "hold-off 100 ms");
    report_case("holdoff_tick_phases", total_errors == 0);
  endtask

  task automatic run_holdoff_maximum();
    longint start;
    longint longest;

    power_on();
    set_ticks(64, 1);
    plan_reset();
    plan_block(0, 2, 0, 9, group_of(0, 0, 0, 5, 100));
    plan_block(0, 6, 10, 19, group_of(0, 0, 0, 5, 127));
    plan_block(1, 2, 0, 19, group_of(0, 0, 0, 5, 99));
    start_both(0, 0, 0);
    start_both(1, 0, 0);
    bring_up(6000);
    wait_cycles(300);
    start = cycle;
    for (int s = 0; s < 2; s++) begin
      silence_working(s);
      exp_holdoff[s][2] = 1;
      exp_holdoff[s][6] = s == 0;
    end
    longest = ms_cycles(holdoff_ms(100));
    wait_until(start + longest / 2);
    expect_status_bits(0, 2, 32'h0000_0101, 32'h0000_0100, "hold-off of 10 s running");
    expect_status_bits(0, 6, 32'h0000_0101, 32'h0000_0100, "hold-off over 10 s running");
    wait_until(start + longest + 400);
    check_holdoff(1, 2, ms_cycles(holdoff_ms(99)), "hold-off 9.9 s");
    check_holdoff(0, 2, longest, "hold-off 10 s");
    check_holdoff(0, 6, longest, "hold-off over 10 s acts as 10 s");
    report_case("holdoff_maximum", total_errors == 0);
  endtask

  // APS MESSAGE PORT
  task automatic aps_commands(longint length);
    longint deadline;
    int s;
    int g;
    int code;
    deadline = cycle + length;
    while (cycle < deadline) begin
      s = test_random(NS);
      g = random_active_group(s);
      if (model_state[s][g].command == CMD_NONE)
        code = test_random(2) == 0 ? CMD_FS : CMD_EXER;
      else
        code = CMD_CLEAR;
      command(s, g, code);
      wait_cycles(test_random(12));
    end
  endtask

  task automatic run_aps_port();
    int held;
    int mark;
    int descents;
    bit seen_group [NUM_GROUPS];
    int length;
    bit ordered;
    int s;

    absent_noise = 1;
    power_on();
    plan_reset();
    for (s = 0; s < slice_count; s++) begin
      for (int g = 0; g < 10; g++)
        plan_block(s, 2 * g, 2 * g, 2 * g + 1, group_of(test_random(2), 0, 1, 5, 0));
      start_both(s, 0, 0);
    end
    bring_up(6000);
    wait_cycles(300);

    // random ready
    for (s = 0; s < slice_count; s++)
      ready_mode[s] = READY_RANDOM;
    aps_commands(2500);
    wait_cycles(500);
    for (s = 0; s < slice_count; s++)
      for (int g = 0; g < group_count; g++)
        if (group_active[s][g])
          check_message(s, g, "ready random");
    report_case("aps_ready_random", total_errors == 0);

    mark = total_errors;
    // ready held low: eight changes of one group, then one of every other group
    for (s = 0; s < slice_count; s++)
      ready_mode[s] = READY_LOW;
    wait_cycles(20);
    for (s = 0; s < slice_count; s++)
      log_length[s] = 0;
    for (int i = 0; i < 8; i++)
      for (s = 0; s < slice_count; s++)
        command(s, 0, model_state[s][0].command == CMD_NONE ? CMD_FS : CMD_CLEAR);
    for (int g = 2; g < group_count; g += 2)
      for (s = 0; s < slice_count; s++)
        command(s, g, model_state[s][g].command == CMD_NONE ? CMD_EXER : CMD_CLEAR);
    wait_until(cycle + 3000);
    for (s = 0; s < slice_count; s++) begin
      ready_mode[s] = READY_HIGH;
      if (log_length[s] != 0)
        fail(s, "message taken while aps_ready was low");
    end
    wait_cycles(600);
    for (s = 0; s < slice_count; s++) begin
      length = log_length[s];
      held = 0;
      while (held < length && log_group[s][held] == 0)
        held++;
      $display("INFO slice %0d: %0d messages after aps_ready rose, %0d of them superseded ones held in the port path",
               s, length, held);
      if (held > PATH_MESSAGES)
        fail(s, $sformatf("%0d superseded messages of group 0 were sent, the port path holds %0d", held, PATH_MESSAGES));
      // after those, every group once, in circular order from the one after the last sent
      descents = 0;
      ordered = length - held == 10;
      for (int g = 0; g < group_count; g++)
        seen_group[g] = 0;
      for (int i = held; i < length; i++) begin
        if (seen_group[log_group[s][i]] || !group_active[s][log_group[s][i]])
          ordered = 0;
        seen_group[log_group[s][i]] = 1;
        if (i > held && log_group[s][i] <= log_group[s][i - 1])
          descents++;
      end
      if (descents > 1 || (descents == 1 && log_group[s][length - 1] >= log_group[s][held]))
        ordered = 0;
      if (!ordered) begin
        fail(s, $sformatf("%0d messages after aps_ready rose are not the ten groups in round-robin order", length));
        for (int i = 0; i < length; i++)
          $display("INFO   message %0d: group %0d", i, log_group[s][i]);
      end
      for (int g = 0; g < group_count; g++)
        if (group_active[s][g])
          check_message(s, g, "ready held low");
    end
    report_case("aps_ready_held_low", total_errors == mark);
    mark = total_errors;

    // ready low exactly as each message arrives
    for (s = 0; s < slice_count; s++)
      ready_mode[s] = READY_ON_ARRIVAL;
    aps_commands(2000);
    wait_cycles(600);
    for (s = 0; s < slice_count; s++)
      ready_mode[s] = READY_HIGH;
    wait_cycles(200);
    for (s = 0; s < slice_count; s++)
      for (int g = 0; g < group_count; g++)
        if (group_active[s][g])
          check_message(s, g, "ready low on arrival");
    report_case("aps_ready_low_on_arrival", total_errors == mark);
    mark = total_errors;
    for (s = 0; s < 2; s++)
      check_active_groups(s, "APS port");
    report_case("aps_status_agrees", total_errors == mark);
  endtask

  // CORE RESET
  task automatic run_reset_core();
    logic [1:0] response;
    logic [31:0] data;
    logic [31:0] status;
    longint released;
    longint ready_cycle;
    bit done;
    bit reached;
    int mark;

    absent_noise = 1;
    power_on();
    set_ticks(64, 1);
    write_register(-1, REG_SCRATCH, 32'h5A5A_0001);
    plan_reset();
    for (int s = 0; s < 2; s++) begin
      plan_block(s, 2, 0, 9, group_of(0, 0, 1, 5, 0));
      plan_block(s, 6, 10, 19, group_of(1, 0, 1, 5, 0));
    end
    start_both(0, 0, 0);
    start_both(1, 0, 150);
    bring_up(6000);
    command(0, 2, CMD_FS);
    command(1, 6, CMD_FS);
    wait_cycles(400);
    check_group(0, 2, "forced switch before core reset");
    check_group(1, 6, "forced switch before core reset");

    // write in flight
    mark = total_errors;
    done = 0;
    fork
      begin
        axi_write(slice_address(0, REG_SD_THRESHOLD), 32'h0000_1234, 4'hF, response);
        done = 1;
      end
    join_none
    wait_cycles(3 + test_random(8));
    core_reset_assert();
    wait_cycles(1);
    while (!done)
      wait_cycles(1);
    if (response !== RESP_OKAY && response !== RESP_SLVERR)
      fail(-1, $sformatf("write across core reset answered %0d", response));
    report_case("core_reset_write_in_flight", total_errors == mark);

    mark = total_errors;
    expect_slverr_read(-1, REG_ID, "core reset");
    expect_slverr_read(-1, slice_address(0, REG_STATUS), "core reset");
    expect_slverr_write(-1, REG_SCRATCH, 32'h1111_2222, 4'hF, "core reset");
    expect_slverr_write(-1, slice_address(1, REG_SILENCE_LIMIT), 32'd99, 4'hF, "core reset");
    wait_cycles(20);
    report_case("core_reset_slverr", total_errors == mark);

    mark = total_errors;
    core_reset_release();
    released = cycle;
    wait_core_ready(slice_address(0, REG_SLICE_ID), SLICE_ID_VALUE, released, 400, ready_cycle);
    report_case("core_reset_sweep_access", total_errors == mark);

    // every group back on working, registers at reset values
    mark = total_errors;
    for (int s = 0; s < 2; s++)
      for (int g = 0; g < group_count; g++)
        expect_status_bits(s, g, 32'h0000_F0FF, 32'd0, "group after core reset");
    expect_register(0, slice_address(0, REG_GROUP_CFG + 12'(4 * 2)), 32'hFFFF_FFFF, 32'd0, "GROUP_CFG after core reset");
    expect_register(0, slice_address(0, REG_SLOT_CFG), 32'hFFFF_FFFF, 32'd0, "SLOT_CFG after core reset");
    expect_register(0, slice_address(0, REG_SD_THRESHOLD), 32'hFFFF, 32'd16, "SD_THRESHOLD after core reset");
    expect_register(1, slice_address(1, REG_SILENCE_LIMIT), 32'hFF, 32'd64, "SILENCE_LIMIT after core reset");
    expect_register(-1, REG_TICK_MS, 32'hFFFF_FFFF, TICK_MS_RESET, "TICK_MS after core reset");
    expect_register(-1, REG_SCRATCH, 32'hFFFF_FFFF, 32'd0, "SCRATCH after core reset");
    // slots configured again, groups left disabled, so every pair comes from working
    for (int s = 0; s < 2; s++)
      configure_slots(s);
    for (int s = 0; s < 2; s++) begin
      wait_mode(s, MODE_ALIGNED, 6000, reached);
      expect_mode(s, MODE_ALIGNED, 0);
    end
    wait_cycles(600);
    report_case("core_reset_groups_on_working", total_errors == mark);

    // read in flight, then an access in the first cycle after release
    mark = total_errors;
    configure_slots(0);
    set_group(0, 2, plan_cfg[0][2]);
    command(0, 2, CMD_FS);
    wait_cycles(300);
    check_group(0, 2, "forced switch after core reset");
    done = 0;
    fork
      begin
        axi_read(slice_address(1, REG_STATUS), data, response);
        done = 1;
      end
    join_none
    wait_cycles(2 + test_random(8));
    core_reset_assert();
    while (!done)
      wait_cycles(1);
    if (response === RESP_SLVERR && data !== 32'd0)
      fail(-1, $sformatf("read across core reset answered SLVERR with %08h", data));
    if (response !== RESP_OKAY && response !== RESP_SLVERR)
      fail(-1, $sformatf("read across core reset answered %0d", response));
    wait_cycles(30 + test_random(30));
    core_reset_release();
    released = cycle;
    expect_slverr_write(-1, slice_address(0, REG_SD_WINDOW), 32'd3, 4'hF, "first cycle after core reset");
    wait_core_ready(slice_address(0, REG_SLICE_ID), SLICE_ID_VALUE, released, 400, ready_cycle);
    expect_register(0, slice_address(0, REG_SD_WINDOW), 32'hFF, 32'd10, "SD_WINDOW after refused write");
    expect_status_bits(0, 2, 32'h0000_F0FF, 32'd0, "group on protect before core reset");
    configure_slots(0);
    wait_mode(0, MODE_ALIGNED, 6000, reached);
    expect_mode(0, MODE_ALIGNED, 0);
    wait_cycles(600);
    report_case("core_reset_read_in_flight", total_errors == mark);
    report_case("core_reset_traffic", slice_errors[0] == 0 && slice_errors[1] == 0);
    report_case("core_reset_axi_phase", slice_errors[GLOBAL] == 0);
    reset_both();
  endtask

  // BOTH RESETS
  // A write and a read are answered while BREADY and RREADY are low, so
  // BVALID and RVALID are high when the resets fall.
  task automatic hold_responses(logic [31:0] data);
    bit address_done;
    bit data_done;
    bit read_done;
    int waited;
    address_done = 0;
    data_done = 0;
    read_done = 0;
    waited = 0;
    wait_axi_edge();
    #0.1;
    axi_awaddr = REG_SCRATCH;
    axi_awvalid = 1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_wvalid = 1;
    axi_bready = 0;
    axi_araddr = REG_ID;
    axi_arvalid = 1;
    axi_rready = 0;
    forever begin
      wait_axi_edge();
      if (axi_awvalid && q_awready)
        address_done = 1;
      if (axi_wvalid && q_wready)
        data_done = 1;
      if (axi_arvalid && q_arready)
        read_done = 1;
      if (address_done && data_done && read_done && q_bvalid && q_rvalid)
        break;
      waited++;
      if (waited > AXI_LIMIT)
        axi_hang("write and read held", REG_SCRATCH);
      #0.1;
      if (address_done)
        axi_awvalid = 0;
      if (data_done)
        axi_wvalid = 0;
      if (read_done)
        axi_arvalid = 0;
    end
    if (q_bresp !== RESP_OKAY || q_rresp !== RESP_OKAY || q_rdata !== TOP_ID_VALUE)
      fail(-1, $sformatf("held responses %0d and %0d with %08h, OKAY with %08h expected", q_bresp, q_rresp, q_rdata, TOP_ID_VALUE));
    #0.1;
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_arvalid = 0;
  endtask

  // The resets fall and rise at the given cycles of the case. From the AXI
  // release on, BREADY and RREADY are high and no request is made until the
  // slave takes requests again, so any BVALID or RVALID is a response to no
  // request. A write and a read then start in the first cycle after that.
  task automatic both_resets(string name, int core_fall, int axi_fall, int core_rise, int axi_rise);
    logic [31:0] held_data;
    logic [31:0] data;
    logic [1:0] write_response;
    logic [1:0] read_response;
    longint released;
    longint ready_cycle;
    int both_low;
    int first_rise;
    int last_rise;
    int stray;
    int waited;
    int mark;

    mark = total_errors;
    held_data = 32'hB07B_0000 + 32'(core_fall * 256 + axi_fall);
    hold_responses(held_data);
    both_low = core_fall > axi_fall ? core_fall : axi_fall;
    first_rise = core_rise < axi_rise ? core_rise : axi_rise;
    last_rise = core_rise > axi_rise ? core_rise : axi_rise;
    stray = 0;
    for (int t = 0; t <= last_rise || t <= first_rise + 8; t++) begin
      if (t == both_low)
        phase_check = 0;
      if (t == core_fall)
        core_reset_assert();
      if (t == axi_fall)
        axi_reset_assert();
      if (t == core_rise) begin
        core_reset_release();
        released = cycle;
      end
      if (t == axi_rise) begin
        axi_reset_release();
        axi_bready = 1;
        axi_rready = 1;
      end
      if (t == first_rise + 8)
        phase_check = 1;
      @(posedge core_clk);
      if (t >= axi_rise && (q_bvalid || q_rvalid)) begin
        stray++;
        fail(-1, $sformatf("%0s: BVALID %b RVALID %b %0d cycles after the AXI reset released, with no request",
                           name, q_bvalid, q_rvalid, t - axi_rise));
      end
      #0.1;
    end

    waited = 0;
    while (!q_awready || !q_arready) begin
      @(posedge core_clk);
      if (q_bvalid || q_rvalid) begin
        stray++;
        fail(-1, $sformatf("%0s: BVALID %b RVALID %b before the slave took requests again, with no request",
                           name, q_bvalid, q_rvalid));
      end
      #0.1;
      waited++;
      if (waited > 100)
        axi_hang("first access after both resets", REG_SCRATCH);
    end
    axi_bready = 0;
    axi_rready = 0;

    fork
      axi_write(REG_SCRATCH, ~held_data, 4'hF, write_response);
      axi_read(REG_ID, data, read_response);
    join
    if (write_response !== RESP_SLVERR || read_response !== RESP_SLVERR || data !== 32'd0)
      fail(-1, $sformatf("%0s: first write and read answered %0d and %0d with %08h, SLVERR with 0 expected",
                         name, write_response, read_response, data));
    wait_core_ready(REG_ID, TOP_ID_VALUE, released, 400, ready_cycle);
    expect_register(-1, REG_SCRATCH, 32'hFFFF_FFFF, 32'd0, "SCRATCH after both resets");
    report_case(name, total_errors == mark && stray == 0);
  endtask

  // Each name gives the reset that falls first, then the one that rises first
  task automatic reset_both();
    both_resets("both_resets_together", 0, 0, 40, 40);
    both_resets("both_resets_core_first_axi_first", 0, 2, 72, 42);
    both_resets("both_resets_core_first_core_first", 0, 2, 42, 72);
    both_resets("both_resets_axi_first_axi_first", 1, 0, 71, 41);
    both_resets("both_resets_axi_first_core_first", 1, 0, 41, 71);
  endtask

  // AXI RESET
  task automatic run_reset_axi();
    logic [1:0] response;
    logic [31:0] data;
    bit reached;
    int mark;
    int stale;

    absent_noise = 1;
    power_on();
    set_ticks(64, 1);
    plan_reset();
    for (int s = 0; s < 2; s++) begin
      plan_block(s, 2, 0, 9, group_of(0, 0, 1, 5, 0));
      plan_block(s, 6, 10, 19, group_of(0, 0, 1, 5, 0));
    end
    start_both(0, 0, 0);
    start_both(1, 0, 150);
    bring_up(6000);
    command(0, 2, CMD_FS);
    write_slice(0, REG_SILENCE_LIMIT, 32'h21);
    write_slice(0, REG_SD_THRESHOLD, 32'h4321);
    write_slice(0, REG_SD_WINDOW, 32'h0A);
    wait_cycles(300);

    mark = total_errors;
    stale = 0;
    for (int i = 0; i < 8; i++) begin
      fork
        begin
          logic [31:0] ignored;
          logic [1:0] lost;
          if (i % 2 == 0)
            axi_read(slice_address(0, REG_SILENCE_LIMIT), ignored, lost);
          else
            axi_write(slice_address(0, REG_SD_WINDOW), 32'h0B + i, 4'hF, lost);
        end
      join_none
      wait_cycles(2 + 2 * i + test_random(2));
      axi_reset_assert();
      if (i == 3) begin
        inject_path[1][WORKING][12] = 1;
        take_defects(1, 6, 1, 0, 0, 0, 900);
      end
      wait_cycles(16 + test_random(24));
      axi_reset_release();
      axi_read(slice_address(0, REG_SD_THRESHOLD), data, response);
      if (response !== RESP_OKAY || data !== 32'h4321) begin
        stale++;
        fail(-1, $sformatf("first read after AXI reset %0d answered %0d with %08h, OKAY with 00004321 expected", i, response, data));
      end
      expect_register(0, slice_address(0, REG_SILENCE_LIMIT), 32'hFF, 32'h21, "SILENCE_LIMIT after AXI reset");
      write_register(-1, REG_SCRATCH, 32'hC0DE_0000 + i);
      expect_register(-1, REG_SCRATCH, 32'hFFFF_FFFF, 32'hC0DE_0000 + i, "SCRATCH after AXI reset");
      read_slice(0, REG_SD_WINDOW, data);
      $display("INFO AXI reset %0d: SD_WINDOW reads %0d", i, data[7:0]);
      wait_cycles(100 + test_random(100));
    end
    report_case("axi_reset_stale_completion", stale == 0);
    report_case("axi_reset_accesses", total_errors == mark);

    wait_cycles(600);
    check_group(0, 2, "forced switch through AXI resets");
    check_group(1, 6, "signal fail during AXI reset");
    inject_path[1][WORKING][12] = 0;
    report_case("axi_reset_traffic", slice_errors[0] == 0 && slice_errors[1] == 0);
    report_case("axi_reset_handshakes_and_phase", slice_errors[GLOBAL] == 0);
    reset_test_mode();
  endtask

  // TEST MODE
  // test_mode takes axi_clk from core_clk and bypasses the reset
  // synchronizers, so the master runs on every edge and a reset acts at the
  // next one. axi_phase has no meaning there and is not checked.
  task automatic reset_test_mode();
    longint released;
    longint ready_cycle;
    int mark;

    // the clock mux switches while the AXI side is held in reset
    mark = total_errors;
    axi_reset_assert();
    wait_cycles(4);
    phase_check = 0;
    test_mode = 1;
    axi_full_rate = 1;
    wait_cycles(8);
    axi_reset_release();
    expect_register(0, slice_address(0, REG_SILENCE_LIMIT), 32'hFF, 32'h21, "SILENCE_LIMIT in test mode");
    write_register(-1, REG_SCRATCH, 32'h7E57_0001);
    expect_register(-1, REG_SCRATCH, 32'hFFFF_FFFF, 32'h7E57_0001, "SCRATCH in test mode");
    report_case("test_mode_access", total_errors == mark);

    mark = total_errors;
    axi_reset_assert();
    axi_quiet_from = cycle + 2;
    wait_cycles(6);
    axi_reset_release();
    expect_register(-1, REG_SCRATCH, 32'hFFFF_FFFF, 32'h7E57_0001, "SCRATCH after AXI reset in test mode");
    report_case("test_mode_axi_reset", total_errors == mark);

    mark = total_errors;
    core_reset_assert();
    quiet_from = cycle + 2;
    wait_cycles(8);
    core_reset_release();
    released = cycle;
    wait_core_ready(REG_ID, TOP_ID_VALUE, released, 400, ready_cycle);
    expect_register(-1, REG_SCRATCH, 32'hFFFF_FFFF, 32'd0, "SCRATCH after core reset in test mode");
    report_case("test_mode_core_reset", total_errors == mark);
  endtask

  // REGISTERS
  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] expected;
    logic [1:0] response;
    logic [15:0] unmapped [];
    logic [31:0] idle_alarms;
    longint released;
    longint ready_cycle;
    bit reached;
    int mark;

    absent_noise = 1;
    power_on();

    // reset values
    mark = total_errors;
    expect_register(-1, REG_ID, 32'hFFFF_FFFF, TOP_ID_VALUE, "ID");
    expect_register(-1, REG_SLICES, 32'hFFFF_FFFF, NUM_SLICES, "SLICES");
    expect_register(-1, REG_TICK_MS, 32'hFFFF_FFFF, TICK_MS_RESET, "TICK_MS");
    expect_register(-1, REG_TICK_S, 32'hFFFF_FFFF, TICK_S_RESET, "TICK_S");
    expect_register(-1, REG_ALARM_MASK, 32'hFFFF_FFFF, 32'd0, "ALARM_MASK");
    expect_register(-1, REG_SCRATCH, 32'hFFFF_FFFF, 32'd0, "SCRATCH");
    for (int s = 0; s < slice_count; s++) begin
      expect_register(s, slice_address(s, REG_SLICE_ID), 32'hFFFF_FFFF, SLICE_ID_VALUE, "SLICE_ID");
      expect_register(s, slice_address(s, REG_STATUS), 32'h3, MODE_NONE, "STATUS without traffic");
      expect_register(s, slice_address(s, REG_SILENCE_LIMIT), 32'hFF, 32'd64, "SILENCE_LIMIT");
      expect_register(s, slice_address(s, REG_OAM_TIMEOUT), 32'hFFFF, 32'hFFFF, "OAM_TIMEOUT");
      expect_register(s, slice_address(s, REG_SD_WINDOW), 32'hFF, 32'd10, "SD_WINDOW");
      expect_register(s, slice_address(s, REG_SD_THRESHOLD), 32'hFFFF, 32'd16, "SD_THRESHOLD");
      expect_register(s, slice_address(s, REG_ALIGN_ERRORS), 32'hFFFF, 32'd0, "ALIGN_ERRORS");
      expect_register(s, slice_address(s, REG_LANE_ERRORS), 32'hFFFF_FFFF, 32'd0, "LANE_ERRORS");
      expect_alarm(s, 2, 1, "slice without traffic is not aligned");
    end
    for (int s = 0; s < slice_count; s += slice_count - 1)
      for (int i = 0; i < slot_count; i++) begin
        expect_register(s, slice_address(s, REG_SLOT_CFG + 12'(4 * i)), 32'hFFFF_FFFF, 32'd0, "SLOT_CFG");
        expect_register(s, slice_address(s, REG_GROUP_CFG + 12'(4 * i)), 32'hFFFF_FFFF, 32'd0, "GROUP_CFG");
        expect_register(s, slice_address(s, REG_GROUP_CMD + 12'(4 * i)), 32'h7, 32'd0, "GROUP_CMD");
      end
    report_case("register_reset_values", total_errors == mark);

    // read and write
    mark = total_errors;
    write_register(-1, REG_SCRATCH, 32'hA5A5_5A5A);
    expect_register(-1, REG_SCRATCH, 32'hFFFF_FFFF, 32'hA5A5_5A5A, "SCRATCH");
    write_register(-1, REG_SCRATCH, 32'h0123_4567);
    expect_register(-1, REG_SCRATCH, 32'hFFFF_FFFF, 32'h0123_4567, "SCRATCH");
    write_register(-1, REG_TICK_MS, 10);
    expect_register(-1, REG_TICK_MS, 32'hFFFF_FFFF, 32'd64, "TICK_MS under 64");
    write_register(-1, REG_TICK_MS, 100000);
    expect_register(-1, REG_TICK_MS, 32'hFFFF_FFFF, 32'd100000, "TICK_MS");
    write_register(-1, REG_TICK_S, 5);
    expect_register(-1, REG_TICK_S, 32'h3FF, 32'd5, "TICK_S");
    write_slice(3, REG_SILENCE_LIMIT, 32'hC8);
    expect_register(3, slice_address(3, REG_SILENCE_LIMIT), 32'hFF, 32'hC8, "SILENCE_LIMIT");
    write_slice(3, REG_OAM_TIMEOUT, 32'h1234);
    expect_register(3, slice_address(3, REG_OAM_TIMEOUT), 32'hFFFF, 32'h1234, "OAM_TIMEOUT");
    write_slice(3, REG_SD_WINDOW, 32'h21);
    expect_register(3, slice_address(3, REG_SD_WINDOW), 32'hFF, 32'h21, "SD_WINDOW");
    write_slice(3, REG_SD_THRESHOLD, 32'hBEEF);
    expect_register(3, slice_address(3, REG_SD_THRESHOLD), 32'hFFFF, 32'hBEEF, "SD_THRESHOLD");
    write_slice(3, REG_SLOT_CFG + 12'(4 * 19), encode_slot_cfg(1, 17, 8'h9C));
    expect_register(3, slice_address(3, REG_SLOT_CFG + 12'(4 * 19)), 32'h0001_FF1F, encode_slot_cfg(1, 17, 8'h9C), "SLOT_CFG");
    // group left disabled, as an enabled group on a silent slice raises SF
    write_slice(3, REG_GROUP_CFG + 12'(4 * 19), encode_group_cfg(group_of(1, 1, 0, 12, 100)) & ~32'd1);
    expect_register(3, slice_address(3, REG_GROUP_CFG + 12'(4 * 19)), 32'h007F_0F1F,
                    encode_group_cfg(group_of(1, 1, 0, 12, 100)) & ~32'd1, "GROUP_CFG");
    report_case("register_read_write", total_errors == mark);

    // SLVERR
    mark = total_errors;
    for (int w = NS + 1; w < 16; w++) begin
      expect_slverr_read(-1, 16'(w << 12), "absent window");
      expect_slverr_write(-1, 16'((w << 12) | 12'h004), 32'h1, 4'hF, "absent window");
    end
    expect_slverr_read(-1, 16'hFFFC, "absent window");
    unmapped = '{16'h0020, 16'h0024, 16'h0100, 16'h0FFC};
    foreach (unmapped[i]) begin
      expect_slverr_read(-1, unmapped[i], "unmapped top address");
      expect_slverr_write(-1, unmapped[i], 32'h5, 4'hF, "unmapped top address");
    end
    unmapped = '{16'h020, 16'h0FC, 16'h150, 16'h17C, 16'h250, 16'h27C, 16'h2D0, 16'h2FC, 16'h350, 16'h37C,
                 16'h380, 16'h400, 16'hFFC};
    foreach (unmapped[i]) begin
      expect_slverr_read(2, slice_address(2, 12'(unmapped[i])), "unmapped slice address");
      expect_slverr_write(2, slice_address(2, 12'(unmapped[i])), 32'h5, 4'hF, "unmapped slice address");
    end
    foreach (unmapped[i])
      if (i < 3)
        expect_slverr_read(5, slice_address(5, 12'(unmapped[i])), "unmapped slice address");
    report_case("slverr_absent_and_unmapped", total_errors == mark);

    // windows of slices that the top has ports for but does not hold
    mark = total_errors;
    for (int s = NS; s < PORT_SLICES; s++) begin
      expect_slverr_read(-1, slice_address(s, REG_STATUS), "absent slice");
      expect_slverr_read(-1, slice_address(s, REG_SILENCE_LIMIT), "absent slice");
      expect_slverr_read(-1, slice_address(s, REG_SLOT_CFG), "absent slice");
      expect_slverr_read(-1, slice_address(s, REG_GROUP_STATUS + 12'(4 * 19)), "absent slice");
      expect_slverr_write(-1, slice_address(s, REG_SILENCE_LIMIT), 32'h20, 4'hF, "absent slice");
      expect_slverr_write(-1, slice_address(s, REG_GROUP_CFG), 32'h1, 4'hF, "absent slice");
      expect_slverr_write(-1, slice_address(s, REG_GROUP_CMD), 32'h2, 4'hF, "absent slice");
      expect_slverr_read(-1, slice_address(s, REG_SILENCE_LIMIT), "absent slice after writes");
    end
    report_case("slverr_absent_slices", total_errors == mark);

    mark = total_errors;
    write_register(-1, REG_SCRATCH, 32'h600D_F00D);
    expect_slverr_write(-1, REG_SCRATCH, 32'hBAD0_0000, 4'h7, "partial strobe");
    expect_slverr_write(-1, REG_SCRATCH, 32'hBAD0_0001, 4'h1, "partial strobe");
    expect_slverr_write(-1, REG_SCRATCH, 32'hBAD0_0002, 4'h0, "partial strobe");
    expect_slverr_write(-1, REG_SCRATCH, 32'hBAD0_0003, 4'hE, "partial strobe");
    expect_register(-1, REG_SCRATCH, 32'hFFFF_FFFF, 32'h600D_F00D, "SCRATCH after partial strobes");
    expect_slverr_write(4, slice_address(4, REG_SD_THRESHOLD), 32'h0000_0777, 4'h3, "partial strobe");
    expect_register(4, slice_address(4, REG_SD_THRESHOLD), 32'hFFFF, 32'd16, "SD_THRESHOLD after partial strobe");
    report_case("slverr_partial_strobe", total_errors == mark);

    // write and read that meet, with ready held back at random
    mark = total_errors;
    axi_slow_ready = 1;
    for (int i = 0; i < 6; i++) begin
      logic [15:0] address;
      address = (i % 2 == 0) ? REG_SCRATCH : slice_address(slice_count - 1, REG_OAM_TIMEOUT);
      read_register(-1, address, old_value);
      expected = 32'h0000_3000 + i;
      fork
        write_register(-1, address, expected);
        read_register(-1, address, data);
      join
      if (read_accepted >= write_accepted && data !== expected)
        fail(-1, $sformatf("read accepted with or after the write returned %08h, %08h expected", data, expected));
      if (read_accepted < write_accepted && data !== old_value)
        fail(-1, $sformatf("read accepted before the write returned %08h, %08h expected", data, old_value));
      $display("INFO write accepted in cycle %0d, read in cycle %0d", write_accepted, read_accepted);
    end
    axi_slow_ready = 0;
    report_case("write_and_read_meet", total_errors == mark);

    // alarms on slice 0
    mark = total_errors;
    write_register(-1, REG_TICK_MS, 64);
    tick_ms_value = 64;
    plan_reset();
    plan_block(0, 2, 0, 9, group_of(0, 0, 1, 5, 0));
    start_both(0, 0, 0);
    bring_up(6000);
    idle_alarms = 32'd0;
    for (int s = 1; s < slice_count; s++)
      idle_alarms[4 * s + 2] = 1'b1;
    write_register(-1, REG_ALARM_MASK, idle_alarms);
    write_register(-1, REG_ALARM_STICKY, 32'hFFFF_FFFF);
    wait_cycles(20);
    expect_register(-1, REG_ALARM_STICKY, 32'hFFFF_FFFF, idle_alarms, "ALARM_STICKY with the other slices idle");
    if (q_alarm_irq)
      fail(-1, "alarm_irq high with every sticky bit masked");
    inject_path[0][PROTECT][3] = 1;
    take_defects(0, 2, 0, 1, 0, 0, 0);
    wait_cycles(900);
    expect_alarm(0, 0, 1, "path ID mismatch");
    read_register(-1, REG_ALARM_LIVE, data);
    if (data !== q_alarm_status)
      fail(-1, $sformatf("ALARM_LIVE %08h, alarm_status %08h", data, q_alarm_status));
    expect_register(-1, REG_ALARM_STICKY, 32'h0000_0001, 32'h0000_0001, "ALARM_STICKY with SF");
    if (!q_alarm_irq)
      fail(-1, "alarm_irq low with an unmasked sticky bit");
    write_register(-1, REG_ALARM_MASK, idle_alarms | 32'd1);
    wait_cycles(10);
    if (q_alarm_irq)
      fail(-1, "alarm_irq high with the sticky bit masked");
    write_register(-1, REG_ALARM_MASK, idle_alarms);
    write_register(-1, REG_ALARM_STICKY, 32'h0000_0001);
    expect_register(-1, REG_ALARM_STICKY, 32'h0000_0001, 32'h0000_0001, "ALARM_STICKY cleared while the alarm is high");
    inject_path[0][PROTECT][3] = 0;
    take_defects(0, 2, 0, 0, 0, 0, 0);
    wait_cycles(900);
    expect_alarm(0, 0, 0, "path ID agrees again");
    expect_register(-1, REG_ALARM_STICKY, 32'h0000_0001, 32'h0000_0001, "ALARM_STICKY held");
    write_register(-1, REG_ALARM_STICKY, 32'h0000_0001);
    expect_register(-1, REG_ALARM_STICKY, 32'h0000_000F, 32'h0000_0000, "ALARM_STICKY cleared");
    wait_cycles(10);
    if (q_alarm_irq)
      fail(-1, "alarm_irq high after the sticky bit was cleared");
    report_case("alarm_sticky_mask_irq", total_errors == mark);

    // counters and commands
    mark = total_errors;
    lane_count[0][WORKING] = 0;
    inject_lane[0][WORKING][15] = 1;
    wait_cycles(1500);
    inject_lane[0][WORKING][15] = 0;
    wait_cycles(100);
    expect_counter(0, REG_LANE_ERRORS, 32'(lane_count[0][WORKING]), "LANE_ERRORS");
    expect_counter(0, REG_ALIGN_ERRORS, 32'd0, "ALIGN_ERRORS");
    expect_mode(0, MODE_WORKING, 0);
    command(0, 2, CMD_CLEAR);
    inject_tag[0][PROTECT] = 1;
    wait_cycles(400);
    expect_counter(0, REG_ALIGN_ERRORS, 32'd1, "ALIGN_ERRORS after a slot tag error");
    wait_mode(0, MODE_ALIGNED, 4000, reached);
    expect_mode(0, MODE_ALIGNED, 0);
    command(0, 2, CMD_FS);
    wait_cycles(SETTLE);
    expect_status_bits(0, 2, 32'h00E0_0001, 32'h0040_0001, "forced switch in force");
    check_group(0, 2, "forced switch");
    command(0, 2, CMD_CLEAR);
    wait_cycles(SETTLE);
    check_group(0, 2, "forced switch cleared");
    report_case("counters_and_commands", total_errors == mark);

    // core reset and sweep
    mark = total_errors;
    core_reset_assert();
    wait_cycles(10);
    expect_slverr_read(-1, REG_SCRATCH, "core reset");
    expect_slverr_write(-1, REG_SCRATCH, 32'h77, 4'hF, "core reset");
    expect_slverr_read(-1, slice_address(slice_count - 1, REG_SLICE_ID), "core reset");
    expect_slverr_write(-1, slice_address(slice_count - 1, REG_SD_WINDOW), 32'h3, 4'hF, "core reset");
    core_reset_release();
    released = cycle;
    expect_slverr_read(-1, slice_address(3, REG_SLICE_ID), "sweep");
    wait_core_ready(slice_address(slice_count - 1, REG_SD_WINDOW), 32'd10, released, 400, ready_cycle);
    expect_register(-1, REG_SCRATCH, 32'hFFFF_FFFF, 32'd0, "SCRATCH after core reset");
    report_case("slverr_core_reset_and_sweep", total_errors == mark);
  endtask

  // RETURN FROM SILENCE
  // Each copy in turn falls silent on every slice and comes back either at
  // zero skew or RETURN_LEAD pairs ahead of the other copy. Ahead, the pairs
  // that the join loads are already in its buffer, above its start index.
  localparam int RETURN_LEAD = 60;

  // From the return, the later copy carries at most one BAS round, the lead,
  // two matched slots and the four joining pairs. At 25 valid cycles in 34
  // that is whole frames plus one, and 100 cycles cover the match pipeline
  // and a STATUS poll of every slice.
  function automatic longint return_limit(int lead);
    int pairs;
    pairs = NUM_SLOTS * OAM_PERIOD + lead + 2 + 4;
    return longint'((pairs + 24) / 25 + 1) * 34 + 100;
  endfunction

  task automatic return_after_silence(int c, int lead, string name);
    int mark [NS];
    bit reached [NS];
    bit waiting;
    int alone;
    int later;
    longint limit;
    longint deadline;
    logic [31:0] status [NS];
    alone = (c == WORKING) ? MODE_PROTECT : MODE_WORKING;
    limit = return_limit(lead);

    // silence
    for (int s = 0; s < slice_count; s++) begin
      mark[s] = slice_errors[s];
      copy_pattern[s][c] = PATTERN_SILENT;
      expect_mode(s, alone, 400);
    end
    wait_cycles(400);
    for (int s = 0; s < slice_count; s++)
      check_mode(s, 2'(alone), {name, ", copy silent"});

    // return and join
    for (int s = 0; s < slice_count; s++) begin
      resume_copy(s, c, PATTERN_RANDOM, -lead);
      expect_mode(s, MODE_ALIGNED, limit);
      reached[s] = 0;
    end
    deadline = cycle + limit;
    waiting = 1;
    while (waiting && cycle < deadline) begin
      waiting = 0;
      for (int s = 0; s < slice_count; s++)
        if (!reached[s]) begin
          read_slice(s, REG_STATUS, status[s]);
          reached[s] = status[s][1:0] == MODE_ALIGNED;
          waiting |= !reached[s];
        end
      wait_cycles(10);
    end
    for (int s = 0; s < slice_count; s++)
      if (!reached[s])
        fail(s, $sformatf("%0s: STATUS mode 3 not reached in %0d cycles after the return (reads %08h)",
                          name, limit, status[s]));

    // settle
    if (cycle < deadline)
      wait_until(deadline);
    wait_cycles(200);
    for (int s = 0; s < slice_count; s++) begin
      check_offset(s, name);
      later = next_pair[s][WORKING] < next_pair[s][PROTECT] ? next_pair[s][WORKING] : next_pair[s][PROTECT];
      if (!sb_started[s] || sb_next[s] + 64 < later)
        fail(s, $sformatf("%0s: selected stream at pair %0d, later copy at pair %0d", name, sb_next[s], later));
      report_case($sformatf("%0s_%0d", name, s), slice_errors[s] == mark[s]);
    end
  endtask

  // EMPTY SLOT TABLE
  // Every slice aligns at zero skew, then with protect later, where the
  // matches come from protect BAS blocks, then with working later, where
  // they come from working ones. The later copy joins 100 pairs into the
  // stream, so its offset is not zero.
  task automatic run_slot_table_empty();
    longint working_delay [3];
    longint protect_delay [3];
    string names [3];
    bit reached;
    working_delay = '{0, 0, 300};
    protect_delay = '{0, 300, 0};
    names = '{"zero_skew", "protect_later", "working_later"};
    for (int order = 0; order < 3; order++) begin
      if (order == 0)
        power_on();
      else
        power_on_again();
      for (int s = 0; s < slice_count; s++) begin
        start_both(s, working_delay[order], protect_delay[order]);
        if (order > 0) begin
          next_pair[s][order == 1 ? PROTECT : WORKING] = 100;
          skipped[s][order == 1 ? PROTECT : WORKING] = 100;
        end
      end
      for (int s = 0; s < slice_count; s++) begin
        wait_mode(s, MODE_ALIGNED, 4000, reached);
        if (reached)
          expect_mode(s, MODE_ALIGNED, 0);
      end
      wait_cycles(1000);
      for (int s = 0; s < slice_count; s++) begin
        check_offset(s, {"empty slot table, ", names[order]});
        expect_alarm(s, 2, 0, {"empty slot table, ", names[order]});
        report_case($sformatf("aligned_without_slot_table_%0s_%0d", names[order], s), slice_errors[s] == 0);
      end
      if (order == 0)
        for (int c = 0; c < 2; c++) begin
          return_after_silence(c, 0, $sformatf("realigned_%0s_back_at_zero_skew", c == WORKING ? "working" : "protect"));
          return_after_silence(c, RETURN_LEAD, $sformatf("realigned_%0s_back_earlier", c == WORKING ? "working" : "protect"));
        end
    end
  endtask

  // BIP AND LOCK
  task automatic run_bip_lock();
    int pattern [35];
    int patterns [4];
    int s;

    pattern = '{0, 0, 1, 2, 1, 3, 4, 5, 3, 6, 6, 6, 7, 8, 7, 8, 9, 10, 11, 9, 10, 11, 12, 12, 13, 14, 13,
                15, 16, 17, 15, 18, 18, 19, 19};
    patterns = '{PATTERN_FULL, PATTERN_HALF, PATTERN_THIRD, PATTERN_RANDOM};
    if (slice_count < 6) begin
      fail(-1, "bip_lock takes six slices");
      return;
    end
    power_on();
    write_register(-1, REG_TICK_MS, 64);
    tick_ms_value = 64;
    plan_reset();
    for (s = 0; s < 6; s++) begin
      calendar_length[s] = 35;
      for (int i = 0; i < 35; i++)
        calendar[s][i] = pattern[i];
      for (int g = 0; g < 5; g++)
        plan_block(s, 3 * g + 1, 4 * g, 4 * g + 3, group_of(0, 0, 1, 5, 0));
      start_copy(s, WORKING, 0, s < 4 ? patterns[s] : PATTERN_RANDOM);
      start_copy(s, PROTECT, 0, s < 4 ? patterns[s] : PATTERN_RANDOM);
    end
    for (s = 0; s < 6; s++) begin
      write_slice(s, REG_SD_WINDOW, 4);
      write_slice(s, REG_SD_THRESHOLD, 1);
    end
    bring_up(6000);
    wait_cycles(600);

    alarm_zero_mask = 32'h0000_FFFF;
    alarm_seen = 32'd0;
    // Invalid second headers in 7 of every 16 pairs give 14 in each window of
    // 64, under the 16 that lose lock, so the window count must stay exact
    // through the bypassed rows.
    for (s = 0; s < 4; s++) begin
      sparse_sync[s][WORKING] = 1;
      sparse_sync[s][PROTECT] = 1;
    end
    // the SD and SF below switch group 4 whenever the slice decides
    for (s = 4; s < 6; s++) begin
      exp_select_until[s][4] = 64'h7FFF_FFFF_FFFF;
      flip_budget[s][4] = 1000;
    end
    fork
      begin
        // one BIP error on slice 4, slot 5
        inject_bip[4][WORKING][5] = 8'h10;
        effect_armed[4][WORKING] = 1;
        effect_time[4][WORKING] = -1;
        wait_effect(4, WORKING, 2000);
        inject_bip[4][WORKING][5] = 8'h00;
      end
      begin
        // loss of lock on slice 5, slot 4
        inject_sync[5][WORKING][4] = 1;
        wait_cycles(600);
        inject_sync[5][WORKING][4] = 0;
      end
    join
    wait_cycles(4000);
    for (s = 0; s < 4; s++) begin
      sparse_sync[s][WORKING] = 0;
      sparse_sync[s][PROTECT] = 0;
    end
    alarm_zero_mask = 32'd0;
    for (s = 0; s < 4; s++) begin
      check_active_groups(s, "same slot at short gaps");
      report_case($sformatf("bip_lock_gaps_%0s", s == 0 ? "0" : s == 1 ? "1" : s == 2 ? "2" : "random"),
                  slice_errors[s] == 0);
    end
    if (!alarm_seen[4 * 4 + 1])
      fail(4, "one BIP error with threshold 1 raised no SD");
    if (!alarm_seen[4 * 5 + 0])
      fail(5, "invalid sync headers raised no SF");
    expect_status_bits(4, 4, 32'h0000_F0B5, 32'h0000_5081, "SD taken, then wait-to-restore");
    expect_status_bits(5, 4, 32'h0000_F0BD, 32'h0000_5081, "SF taken, then wait-to-restore");
    report_case("bip_error_detected", slice_errors[4] == 0);
    report_case("loss_of_lock_detected", slice_errors[5] == 0);
    report_case("bip_lock_alarms", slice_errors[GLOBAL] == 0);
    run_degrade();
    degrade_sums();
    oam_held_past_limit();
    degrade_one_window();
    degrade_threshold_writes();
  endtask

  // SD WINDOWS AND SECOND-BLOCK OAM
  // A new start in which the first BAS block of every slot, which only arms
  // the BIP-8 check, carries a wrong BIP-8. Then every slice runs exact SD
  // windows on each copy and OAM blocks in the second block on each copy.
  localparam int SD_TEST_WINDOW = 11;          // ms ticks of 128 cycles, room for three rounds of BAS blocks
  localparam int EDGE_TOLERANCE = 32;          // a quarter of the ms tick, so one tick more or less shows

  // Up to two BAS blocks of the slots get a wrong BIP-8 inside the gate, the
  // second at least 100 cycles after the first, so in a later round of BAS
  // blocks of the group.
  function automatic void arm_bip_errors(int s, int c, int first_slot, int last_slot, logic [7:0] first_mask,
                                         logic [7:0] second_mask, longint opens, longint closes);
    bip_budget[s][c] = second_mask == 8'h00 ? 1 : 2;
    bip_mask[s][c][bip_budget[s][c] - 1] = first_mask;
    bip_mask[s][c][0] = second_mask == 8'h00 ? first_mask : second_mask;
    bip_first_slot[s][c] = first_slot;
    bip_last_slot[s][c] = last_slot;
    bip_from[s][c] = opens;
    bip_until[s][c] = closes;
  endfunction

  function automatic void sd_taken(int s, int c, int g, bit value);
    take_defects(s, g, defect_sf_w[s][g], defect_sf_p[s][g],
                 c == WORKING ? value : defect_sd_w[s][g], c == PROTECT ? value : defect_sd_p[s][g], 0);
  endfunction

  // The first window end with SD gives the phase. Each later window ends
  // with the SD alarm changing, first after a clean window, then after
  // errors in two rounds of BAS blocks that reach or just miss the threshold.
  task automatic degrade_windows(int s, int c, int g, int first_slot, int last_slot);
    longint window;
    longint rise;
    longint due;
    int thresholds [5];
    logic [7:0] masks [5];
    int errors;
    bit expected;
    string copy_name;
    window = ms_cycles(SD_TEST_WINDOW);
    copy_name = c == WORKING ? "working" : "protect";
    thresholds = '{4, 4, 5, 9, 10};
    masks = '{8'h00, 8'h07, 8'h07, 8'hFF, 8'hFF};

    write_slice(s, REG_SD_THRESHOLD, 1);
    arm_bip_errors(s, c, first_slot, last_slot, 8'h07, 8'h00, cycle, cycle + 4 * window);
    due = cycle + 4 * window;
    while (!alarm_bit(s, 1) && cycle < due)
      wait_cycles(1);
    if (!alarm_bit(s, 1)) begin
      fail(s, $sformatf("%0s: three BIP errors with SD_THRESHOLD 1 raised no SD in four windows", copy_name));
      return;
    end
    rise = alarm_change[4 * s + 1];
    sd_taken(s, c, g, 1);
    expected = 1;

    for (int step = 0; step < 5; step++) begin
      due = rise + (step + 1) * window;
      errors = masks[step] == 8'h00 ? 0 : $countones(masks[step]) + 1;
      if (masks[step] != 8'h00)
        arm_bip_errors(s, c, first_slot, last_slot, masks[step], 8'h01, due - window + 100, due - 160);
      write_slice(s, REG_SD_THRESHOLD, thresholds[step]);
      wait_until(due - window + 150);
      check_group(s, g, $sformatf("%0s SD %0s at a window end", copy_name, expected ? "raised" : "cleared"));
      wait_until(due + EDGE_TOLERANCE + 1);
      if (bip_budget[s][c] != 0)
        fail(s, $sformatf("%0s: no BAS block of group %0d was sent inside the window", copy_name, g));
      expected = step % 2 == 1;
      $display("INFO cycle %0d slice %0d %0s: %0d BIP errors, SD_THRESHOLD %0d, SD alarm %0d, changed %0d cycles after the window end due",
               cycle, s, copy_name, errors, thresholds[step], alarm_bit(s, 1), alarm_change[4 * s + 1] - due);
      if (alarm_bit(s, 1) !== expected || alarm_change[4 * s + 1] < due - EDGE_TOLERANCE)
        fail(s, $sformatf("%0s: %0d BIP errors against SD_THRESHOLD %0d gave SD %0d, changed in cycle %0d, window end due in cycle %0d",
                          copy_name, errors, thresholds[step], alarm_bit(s, 1), alarm_change[4 * s + 1], due));
      sd_taken(s, c, g, expected);
    end
    wait_cycles(150);
    check_group(s, g, $sformatf("%0s SD windows done", copy_name));
  endtask

  task automatic second_block_each(int s);
    expect_counter(s, REG_LANE_ERRORS, 32'd0, "LANE_ERRORS before OAM in the second block");
    lane_count[s][WORKING] = 0;
    lane_count[s][PROTECT] = 0;
    inject_lane[s][WORKING][15] = 1;
    take_defects(s, 11, 1, 0, 0, 0, 800);
    wait_cycles(900);
    check_group(s, 11, "OAM in the second block on working");
    expect_alarm(s, 0, 1, "OAM in the second block on working");
    inject_lane[s][WORKING][15] = 0;
    take_defects(s, 11, 0, 0, 0, 0, 1000);
    wait_cycles(100);
    if (lane_count[s][WORKING] == 0)
      fail(s, "no OAM block was sent in the second position on working");
    expect_counter(s, REG_LANE_ERRORS, 32'(lane_count[s][WORKING]), "LANE_ERRORS working");
    wait_cycles(900);
    check_group(s, 11, "working OAM in place again");

    inject_lane[s][PROTECT][17] = 1;
    take_defects(s, 11, 0, 1, 0, 0, 800);
    wait_cycles(900);
    check_group(s, 11, "OAM in the second block on protect");
    expect_alarm(s, 0, 1, "OAM in the second block on protect");
    inject_lane[s][PROTECT][17] = 0;
    take_defects(s, 11, 0, 0, 0, 0, 1000);
    wait_cycles(100);
    if (lane_count[s][PROTECT] == 0)
      fail(s, "no OAM block was sent in the second position on protect");
    expect_counter(s, REG_LANE_ERRORS, 32'(lane_count[s][PROTECT]) << 16, "LANE_ERRORS protect");
    wait_cycles(900);
    check_group(s, 11, "protect OAM in place again");
  endtask

  task automatic degrade_slice(int s);
    int mark;
    mark = slice_errors[s];
    command(s, 2, CMD_FS);
    wait_cycles(SETTLE);
    degrade_windows(s, WORKING, 2, 0, 6);
    command(s, 2, CMD_CLEAR);
    wait_cycles(SETTLE);
    check_group(s, 2, "forced switch cleared after the SD windows");
    report_case($sformatf("sd_windows_working_%0d", s), slice_errors[s] == mark);
    mark = slice_errors[s];
    degrade_windows(s, PROTECT, 6, 7, 13);
    report_case($sformatf("sd_windows_protect_%0d", s), slice_errors[s] == mark);
    mark = slice_errors[s];
    second_block_each(s);
    report_case($sformatf("oam_second_block_%0d", s), slice_errors[s] == mark);
  endtask

  task automatic run_degrade();
    int groups [3];
    longint deadline;
    bit sent;
    bit reached;
    int done;
    groups = '{2, 6, 11};
    power_on_again();
    set_ticks(128, 1);
    plan_reset();
    for (int s = 0; s < slice_count; s++) begin
      plan_block(s, 2, 0, 6, group_of(0, 0, 1, 5, 0));
      plan_block(s, 6, 7, 13, group_of(1, 0, 1, 5, 0));
      plan_block(s, 11, 14, 19, group_of(0, 0, 0, 5, 0));
    end

    // groups enabled before any traffic, so they see the first BAS blocks
    for (int s = 0; s < slice_count; s++) begin
      foreach (groups[i])
        take_defects(s, groups[i], 1, 1, 0, 0, 0);
      configure_slots(s);
      write_slice(s, REG_SD_WINDOW, SD_TEST_WINDOW);
      write_slice(s, REG_SD_THRESHOLD, 1);
      enable_groups(s);
    end

    // Each slot's first BAS block comes 48 of its pairs in, after block
    // lock, with a wrong BIP-8 that must not count. Protect starts 150
    // cycles late, so working's loss of OAM always ends first and the
    // groups never see SF on working alone.
    for (int s = 0; s < slice_count; s++) begin
      for (int c = 0; c < 2; c++)
        for (int slot = 0; slot < slot_count; slot++) begin
          lag[s][c][slot] = 48;
          first_bas_error[s][c][slot] = 1;
          bas_probe[s][c][slot] = -1;
        end
      alarm_zero_mask[4 * s + 1] = 1'b1;
      start_both(s, 0, 150);
    end
    deadline = cycle + 6000;
    sent = 0;
    while (!sent && cycle < deadline) begin
      sent = 1;
      for (int s = 0; s < slice_count; s++)
        for (int c = 0; c < 2; c++)
          for (int slot = 0; slot < slot_count; slot++)
            if (bas_probe[s][c][slot] < 0)
              sent = 0;
      if (!sent)
        wait_cycles(20);
    end
    if (!sent)
      fail(-1, "the first BAS block of every slot was not sent in time");
    wait_cycles(200);
    for (int s = 0; s < slice_count; s++)
      foreach (groups[i])
        take_defects(s, groups[i], 0, 0, 0, 0, 400);
    for (int s = 0; s < slice_count; s++) begin
      wait_mode(s, MODE_ALIGNED, 4000, reached);
      if (reached)
        expect_mode(s, MODE_ALIGNED, 0);
    end
    wait_cycles(3 * ms_cycles(SD_TEST_WINDOW));
    alarm_zero_mask = 32'd0;
    for (int s = 0; s < slice_count; s++) begin
      check_active_groups(s, "first BAS blocks with a wrong BIP-8");
      report_case($sformatf("bip_first_bas_not_compared_%0d", s), slice_errors[s] == 0);
    end

    done = 0;
    for (int s = 0; s < slice_count; s++)
      fork
        automatic int slice = s;
        begin
          degrade_slice(slice);
          done++;
        end
      join_none
    while (done < slice_count)
      wait_cycles(1);
  endtask

  // SD SUMS PER GROUP
  // Every slot is a group of its own. Half of the slots of each copy carry
  // eight BIP errors in every BAS block and the others one, then the halves
  // swap. A window holds two or three BAS blocks of a slot, so the eights
  // reach SD_THRESHOLD 16 only as a sum and the ones stay under it.
  localparam int SD_SUM_WINDOW = 10;           // ms ticks of 128 cycles

  task automatic degrade_sums();
    bit working_sums;
    longint window;
    power_on_again();
    set_ticks(128, 1);
    window = ms_cycles(SD_SUM_WINDOW);
    plan_reset();
    for (int s = 0; s < slice_count; s++) begin
      for (int g = 0; g < group_count; g++)
        plan_block(s, g, g, g, group_of(0, 0, 1, 5, 0));
      start_both(s, 0, 0);
      write_slice(s, REG_SD_WINDOW, SD_SUM_WINDOW);
      write_slice(s, REG_SD_THRESHOLD, 16);
    end
    bring_up(6000);
    wait_cycles(300);

    for (int phase = 0; phase < 2; phase++) begin
      for (int s = 0; s < slice_count; s++) begin
        for (int slot = 0; slot < slot_count; slot++) begin
          inject_bip[s][each_copy(slot, phase)][slot] = 8'hFF;
          inject_bip[s][1 - each_copy(slot, phase)][slot] = 8'h01;
        end
        for (int g = 0; g < group_count; g++) begin
          working_sums = each_copy(g, phase) == WORKING;
          take_defects(s, g, 0, 0, working_sums, !working_sums, 3 * window);
        end
      end
      wait_cycles(3 * window);
      for (int s = 0; s < slice_count; s++) begin
        check_active_status(s, $sformatf("BIP errors summed over the SD window, pattern %0d on working", phase));
        expect_alarm(s, 1, 1, "BIP errors summed over the SD window");
      end
    end
    for (int s = 0; s < slice_count; s++) begin
      for (int slot = 0; slot < slot_count; slot++) begin
        inject_bip[s][WORKING][slot] = 8'h00;
        inject_bip[s][PROTECT][slot] = 8'h00;
      end
      report_case($sformatf("sd_sum_every_group_%0d", s), slice_errors[s] == 0);
    end
  endtask

  // LOSS OF OAM PAST 0xFFFF CYCLES
  // The cycles since a slot's last BAS block are held at 0xFFFF, so a slot
  // whose BAS blocks stop stays in loss of OAM long after 65,535 cycles.
  // Even slices stop each slot on the copy that each_copy() gives for pattern
  // 0 and odd slices for pattern 1, so every slot of each copy stops on some
  // slice while the slot one number away goes on. A sweep reads every
  // GROUP_STATUS in less than half of OAM_TIMEOUT, so SF that drops for
  // OAM_TIMEOUT cycles shows.
  localparam int OAM_HELD_TIMEOUT = 6000;
  localparam int OAM_HELD_CYCLES  = 65536 + OAM_HELD_TIMEOUT + 1000;   // from the stop to the last sweep

  task automatic oam_held_past_limit();
    int mark [NS];
    bit working_fails;
    longint window;
    longint stopped;
    longint sweep_start;
    longint sweep_longest;

    // SD of the sums above cleared by two clean windows
    window = ms_cycles(SD_SUM_WINDOW);
    for (int s = 0; s < slice_count; s++) begin
      mark[s] = slice_errors[s];
      for (int g = 0; g < group_count; g++)
        take_defects(s, g, 0, 0, 0, 0, 2 * window + 300);
    end
    wait_cycles(2 * window + 300);
    for (int s = 0; s < slice_count; s++) begin
      check_active_status(s, "BIP errors over");
      write_slice(s, REG_OAM_TIMEOUT, OAM_HELD_TIMEOUT);
    end

    // BAS blocks stopped
    for (int s = 0; s < slice_count; s++) begin
      for (int slot = 0; slot < slot_count; slot++)
        inject_drop[s][each_copy(slot, s % 2)][slot] = 1;
      for (int g = 0; g < group_count; g++) begin
        working_fails = each_copy(g, s % 2) == WORKING;
        take_defects(s, g, working_fails, !working_fails, 0, 0, OAM_HELD_TIMEOUT + 800);
      end
    end
    stopped = cycle;
    wait_cycles(OAM_HELD_TIMEOUT + 900);
    for (int s = 0; s < slice_count; s++) begin
      check_active_status(s, "BAS blocks stopped on half of the slots of each copy");
      expect_alarm(s, 0, 1, "BAS blocks stopped");
    end

    // SF swept
    sweep_longest = 0;
    while (cycle < stopped + OAM_HELD_CYCLES) begin
      sweep_start = cycle;
      for (int s = 0; s < slice_count; s++)
        for (int g = 0; g < group_count; g++)
          if (group_active[s][g])
            expect_status_bits(s, g, 32'h0000_000C, group_status(model_cfg[s][g], model_state[s][g]),
                               $sformatf("group %0d SF, %0d cycles after the BAS blocks stopped", g, cycle - stopped));
      if (cycle - sweep_start > sweep_longest)
        sweep_longest = cycle - sweep_start;
    end
    $display("INFO cycle %0d: SF of every group read for %0d cycles after the BAS blocks stopped, sweeps of up to %0d cycles",
             cycle, cycle - stopped, sweep_longest);
    if (sweep_longest > OAM_HELD_TIMEOUT / 2)
      fail(-1, $sformatf("a sweep of GROUP_STATUS took %0d cycles, over half of OAM_TIMEOUT %0d", sweep_longest,
                         OAM_HELD_TIMEOUT));

    // BAS blocks back
    for (int s = 0; s < slice_count; s++) begin
      for (int slot = 0; slot < slot_count; slot++) begin
        inject_drop[s][WORKING][slot] = 0;
        inject_drop[s][PROTECT][slot] = 0;
      end
      for (int g = 0; g < group_count; g++)
        take_defects(s, g, 0, 0, 0, 0, 1000);
    end
    wait_cycles(1000);
    for (int s = 0; s < slice_count; s++) begin
      check_active_status(s, "BAS blocks back");
      expect_alarm(s, 0, 0, "BAS blocks back");
      report_case($sformatf("sf_oam_held_past_0xffff_%0d", s), slice_errors[s] == mark[s]);
    end
  endtask

  // SD FROM ONE WINDOW OF ERRORS
  // BIP errors reach SD_THRESHOLD in one window only, on half of the groups of
  // each copy, and none follow it, so no later error can prompt the decision.
  // SD_WINDOW 255 holds that window open, 10 ends it at the next tick, and
  // 255 again keeps the clean window after it open while the groups are read.
  // The halves differ in bit 0 and in bit 3 of the group number and swap on
  // the second pass.
  localparam int SD_SCAN_THRESHOLD = 8;                 // two BAS blocks with mask 0x0F
  localparam int SD_SCAN_ERRORS    = 1400;              // cycles, three BAS blocks of every slot at random fill

  function automatic int errors_copy(int g, int phase);
    return ((g ^ (g >> 3)) + phase) % 2 == 0 ? WORKING : PROTECT;
  endfunction

  task automatic degrade_one_window();
    int mark [NS];
    bit working_errors;

    // The BIP-8 of the first BAS block after the stop above is compared over
    // the whole stop, so the window that holds it ends before SD_WINDOW 255.
    wait_cycles(ms_cycles(SD_SUM_WINDOW) + 100);
    for (int s = 0; s < slice_count; s++) begin
      mark[s] = slice_errors[s];
      write_slice(s, REG_SD_THRESHOLD, SD_SCAN_THRESHOLD);
      write_slice(s, REG_SD_WINDOW, 255);
    end

    for (int phase = 0; phase < 2; phase++) begin
      for (int s = 0; s < slice_count; s++)
        for (int slot = 0; slot < slot_count; slot++) begin
          inject_bip[s][errors_copy(slot, phase)][slot] = 8'h0F;
          inject_bip[s][1 - errors_copy(slot, phase)][slot] = 8'h00;
        end
      wait_cycles(SD_SCAN_ERRORS);
      for (int s = 0; s < slice_count; s++)
        for (int slot = 0; slot < slot_count; slot++) begin
          inject_bip[s][WORKING][slot] = 8'h00;
          inject_bip[s][PROTECT][slot] = 8'h00;
        end
      wait_cycles(100);

      // window end at the next tick
      for (int s = 0; s < slice_count; s++) begin
        for (int g = 0; g < group_count; g++) begin
          working_errors = errors_copy(g, phase) == WORKING;
          take_defects(s, g, defect_sf_w[s][g], defect_sf_p[s][g], working_errors, !working_errors, 600);
        end
        write_slice(s, REG_SD_WINDOW, 10);
      end
      wait_cycles(2 * ms_cycles(1));
      for (int s = 0; s < slice_count; s++)
        write_slice(s, REG_SD_WINDOW, 255);
      for (int s = 0; s < slice_count; s++) begin
        check_active_status(s, $sformatf("BIP errors in one window only, pattern %0d", phase));
        expect_alarm(s, 1, 1, "BIP errors in one window only");
      end
    end
    for (int s = 0; s < slice_count; s++)
      report_case($sformatf("sd_one_window_of_errors_%0d", s), slice_errors[s] == mark[s]);
  endtask

  // SD_THRESHOLD IN FORCE
  // BIP errors fall in the first third of a window only, and SD_THRESHOLD is
  // written two thirds in. Even slices raise it from under the count to above
  // it, odd slices lower it the other way. Slot 0's BAS block leads the BAS
  // blocks of slots 10 to 16 by 10 pairs at full rate, so it places them.
  localparam int SD_WRITE_TICK   = 100;          // cycles of the ms tick
  localparam int SD_WRITE_WINDOW = 6;            // ms ticks
  localparam int SD_WRITE_ERRORS = 14;           // two in the BAS block of each of slots 10 to 16

  // Forked calls of a task share its string locals in the simulator, so the text is made afresh each time
  function automatic string threshold_case(int s);
    return $sformatf("%0d BIP errors, SD_THRESHOLD %0d written %0d two thirds into the window", SD_WRITE_ERRORS,
                     s % 2 == 0 ? SD_WRITE_ERRORS - 2 : SD_WRITE_ERRORS + 5,
                     s % 2 == 0 ? SD_WRITE_ERRORS + 5 : SD_WRITE_ERRORS - 2);
  endfunction

  task automatic threshold_write_window(int s);
    bit raise;
    bit expected;
    int opening;
    int closing;
    longint window;
    longint deadline;
    longint rise;
    longint start;
    longint lead;
    window = ms_cycles(SD_WRITE_WINDOW);
    raise = s % 2 == 0;
    opening = raise ? SD_WRITE_ERRORS - 2 : SD_WRITE_ERRORS + 5;
    closing = raise ? SD_WRITE_ERRORS + 5 : SD_WRITE_ERRORS - 2;

    // window phase, from SD at every window end under threshold 0
    write_slice(s, REG_SD_THRESHOLD, 0);
    deadline = cycle + 2 * window + 100;
    while (!alarm_bit(s, 1) && cycle < deadline)
      wait_cycles(1);
    if (!alarm_bit(s, 1)) begin
      fail(s, "SD_THRESHOLD 0 raised no SD in two windows");
      return;
    end
    rise = alarm_change[4 * s + 1];
    take_defects(s, 11, 0, 0, 1, 1, SETTLE + 100);
    write_slice(s, REG_SD_THRESHOLD, opening);
    wait_until(rise + window + 100);
    take_defects(s, 11, 0, 0, 0, 0, 0);
    expect_alarm(s, 1, 0, "clean window");

    // errors in the first third of a window
    lead = -1;
    start = rise;
    for (int k = 2; k <= 12 && lead < 0; k++) begin
      start = rise + k * window;
      wait_until(start + 10);
      bas_probe[s][WORKING][0] = -1;
      while (bas_probe[s][WORKING][0] < 0 && cycle < start + window / 6)
        wait_cycles(1);
      lead = bas_probe[s][WORKING][0];
    end
    if (lead < 0) begin
      fail(s, "no BAS block of slot 0 early in eleven windows");
      return;
    end
    for (int slot = 10; slot <= 16; slot++) begin
      inject_bip[s][WORKING][slot] = 8'h03;
      inject_bip[s][PROTECT][slot] = 8'h03;
    end
    wait_until(lead + 40);
    for (int slot = 10; slot <= 16; slot++) begin
      inject_bip[s][WORKING][slot] = 8'h00;
      inject_bip[s][PROTECT][slot] = 8'h00;
    end

    // threshold written two thirds in, SD decided at the window end
    wait_until(start + 2 * window / 3);
    write_slice(s, REG_SD_THRESHOLD, closing);
    expect_register(s, slice_address(s, REG_SD_THRESHOLD), 32'hFFFF_FFFF, closing, {threshold_case(s), ", SD_THRESHOLD"});
    wait_until(start + window - EDGE_TOLERANCE);
    expect_alarm(s, 1, 0, {threshold_case(s), ", before the window end"});
    wait_until(start + window + 100);
    expected = !raise;
    $display("INFO cycle %0d slice %0d: %0s, SD alarm %0d, last change %0d cycles after the window end due",
             cycle, s, threshold_case(s), alarm_bit(s, 1), alarm_change[4 * s + 1] - (start + window));
    expect_alarm(s, 1, expected, threshold_case(s));
    if (expected && alarm_bit(s, 1) && alarm_change[4 * s + 1] < start + window - EDGE_TOLERANCE)
      fail(s, $sformatf("%0s: SD in cycle %0d, window end due in cycle %0d", threshold_case(s), alarm_change[4 * s + 1],
                        start + window));
    take_defects(s, 11, 0, 0, expected, expected, 0);
    check_group(s, 11, threshold_case(s));

    // a clean window after it
    wait_until(start + 2 * window + 100);
    take_defects(s, 11, 0, 0, 0, 0, 0);
    check_group(s, 11, {threshold_case(s), ", clean window after it"});
    expect_alarm(s, 1, 0, {threshold_case(s), ", clean window after it"});
  endtask

  task automatic degrade_threshold_writes();
    int done;
    power_on_again();
    set_ticks(SD_WRITE_TICK, 1);
    plan_reset();
    for (int s = 0; s < slice_count; s++) begin
      plan_block(s, 11, 10, 16, group_of(0, 0, 1, 5, 0));
      start_copy(s, WORKING, 0, PATTERN_FULL);
      start_copy(s, PROTECT, 0, PATTERN_FULL);
      write_slice(s, REG_SD_WINDOW, SD_WRITE_WINDOW);
    end
    bring_up(6000);
    wait_cycles(300);
    done = 0;
    for (int s = 0; s < slice_count; s++)
      fork
        automatic int slice = s;
        begin
          threshold_write_window(slice);
          report_case($sformatf("sd_threshold_%0s_in_window_%0d", slice % 2 == 0 ? "raised" : "lowered", slice),
                      slice_errors[slice] == 0);
          done++;
        end
      join_none
    while (done < slice_count)
      wait_cycles(1);
  endtask

  initial begin
    longint limit;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    case (test_name)
      "protection": limit = 120000;
      "holdoff_maximum": limit = 700000;
      "bip_lock":   limit = 200000;
      "skew":       limit = 120000;
      "defects":    limit = 90000;
      default:      limit = 40000;
    endcase
    fork
      begin
        #(real'(limit) * period_ns);
        $display("ERROR watchdog: run %0s passed %0d cycles", test_name, limit);
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    #1;
    case (test_name)
      "workload":   run_workload();
      "skew":       run_skew();
      "defects":    run_defects();
      "silence_full_rate": silence_rounds();
      "round_slips": skew_slips_and_full_rate();
      "own_offset": skew_own_offset();
      "protection": run_protection();
      "holdoff":    run_holdoff();
      "holdoff_maximum": run_holdoff_maximum();
      "aps_port":   run_aps_port();
      "reset_core": run_reset_core();
      "reset_axi":  run_reset_axi();
      "registers":  run_registers();
      "bip_lock":   run_bip_lock();
      "slot_table_empty": run_slot_table_empty();
      default: begin
        fail(-1, $sformatf("no run named %0s", test_name));
        failed_cases++;
      end
    endcase
    wait_cycles(20);
    $display("FIGURE cycles %0d", cycle);
    if (failed_cases == 0 && total_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors, %0d cases failed)", total_errors, failed_cases);
    $finish;
  end

endmodule
