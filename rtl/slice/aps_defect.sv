// Signal fail and signal degrade of one copy, kept per slot and reported per group.
module aps_defect (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tick_ms,
  input  logic [15:0]  oam_timeout,
  input  logic [7:0]   sd_window,
  input  logic [15:0]  sd_threshold,
  input  logic [19:0]  slot_enable,
  input  logic [99:0]  slot_group,
  input  logic [159:0] slot_path_id,
  input  logic         silent,

  input  logic         update_valid,
  input  logic [4:0]   update_slot,
  input  logic         update_locked,
  input  logic         update_bas,
  input  logic [7:0]   update_path_id,
  input  logic [7:0]   update_bip_difference,
  input  logic         update_lane_error,

  output logic [19:0]  sf,
  output logic [19:0]  sd
);

  // SLOT TABLE
  logic [4:0]  group_of [32];
  logic [31:0] enable_of;

  always_comb begin
    for (int s = 0; s < 32; s++)
      group_of[s] = (s < 20) ? slot_group[5 * (s % 20) +: 5] : 5'd0;
  end

  assign enable_of = {12'd0, slot_enable};

  function automatic logic [19:0] group_bit(input logic [4:0] group);
    logic [19:0] decoded;
    for (int g = 0; g < 20; g++)
      decoded[g] = group == 5'(g);
    return decoded;
  endfunction

  // SLOT FLAGS AND OAM AGES
  logic [19:0] lock_lost;
  logic [19:0] path_bad;
  logic [19:0] lane_bad;
  logic [19:0] oam_running;              // a BAS block was seen since reset
  logic [7:0]  last_path_id [20];        // path ID of the last BAS block
  logic [15:0] oam_age [20];             // cycles since the last BAS block, held at 0xFFFF
  logic [19:0] slot_fail;

  for (genvar s = 0; s < 20; s++) begin : g_slot
    wire hit = update_valid & (update_slot == 5'(s));
    wire bas_hit = hit & update_bas;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lock_lost[s] <= 1'b1;
        lane_bad[s] <= 1'b0;
        oam_running[s] <= 1'b0;
      end else begin
        if (hit)
          lock_lost[s] <= ~update_locked;
        if (hit && update_lane_error)
          lane_bad[s] <= 1'b1;
        else if (bas_hit)
          lane_bad[s] <= 1'b0;
        if (bas_hit)
          oam_running[s] <= 1'b1;
      end
    end

    always_ff @(posedge clk)
      if (bas_hit)
        last_path_id[s] <= update_path_id;

    // The path ID is compared in every cycle, so that a SLOT_CFG write acts at
    // once and not at the slot's next BAS block. The compare is left
    // unregistered to change in the same cycle as slot_enable.
    assign path_bad[s] = last_path_id[s] != slot_path_id[8 * s +: 8];

    always_ff @(posedge clk) begin
      if (bas_hit)
        oam_age[s] <= '0;
      else
        oam_age[s] <= oam_age[s] + {15'd0, oam_age[s] != 16'hFFFF};
    end

    assign slot_fail[s] = lock_lost[s] | path_bad[s] | lane_bad[s] | ~oam_running[s];
  end

  // SIGNAL FAIL SCAN
  // One slot is folded into its group each cycle, so a slot's change reaches sf within 45 cycles.
  // Loss of OAM is decided here, on the scanned slot's age against OAM_TIMEOUT as it
  // stands, so that a write acts at once without a comparator per slot.
  logic [4:0]  scan_slot;
  logic        scan_fail;
  logic [4:0]  scan_group;
  logic        scan_last;
  logic [19:0] fail_gather;
  logic [19:0] fail_scanned;

  wire         scan_oam_lost = oam_age[scan_slot] >= oam_timeout;
  wire [19:0]  scan_hit = scan_fail ? group_bit(scan_group) : 20'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_slot <= '0;
      scan_fail <= 1'b0;
      scan_group <= '0;
      scan_last <= 1'b0;
      fail_gather <= '0;
      fail_scanned <= '1;
      sf <= '1;
    end else begin
      scan_slot <= (scan_slot == 5'd19) ? 5'd0 : scan_slot + 5'd1;
      scan_fail <= (slot_fail[scan_slot] | scan_oam_lost) & enable_of[scan_slot];
      scan_group <= group_of[scan_slot];
      scan_last <= scan_slot == 5'd19;
      if (scan_last) begin
        fail_scanned <= fail_gather | scan_hit;
        fail_gather <= '0;
      end else begin
        fail_gather <= fail_gather | scan_hit;
      end
      sf <= fail_scanned | {20{silent}};
    end
  end

  // BIP ERROR EVENTS
  logic        event_valid;
  logic [4:0]  event_group;
  logic [3:0]  event_errors;

  function automatic logic [3:0] bit_count(input logic [7:0] value);
    logic [3:0] total;
    total = '0;
    for (int i = 0; i < 8; i++)
      total = total + {3'd0, value[i]};
    return total;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n)
      event_valid <= 1'b0;
    else
      event_valid <= update_valid & update_bas & enable_of[update_slot] & (update_bip_difference != 8'd0);
  end

  always_ff @(posedge clk) begin
    event_group <= group_of[update_slot];
    event_errors <= bit_count(update_bip_difference);
  end

  // SD WINDOW
  logic [7:0]  window_ticks;
  logic        window_end;

  wire [7:0]   window_length = (sd_window == 8'd0) ? 8'd1 : sd_window;
  wire [7:0]   window_ticks_next = window_ticks + 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_ticks <= '0;
      window_end <= 1'b0;
    end else begin
      window_end <= tick_ms & (window_ticks_next >= window_length);
      if (tick_ms)
        window_ticks <= (window_ticks_next >= window_length) ? 8'd0 : window_ticks_next;
    end
  end

  // GROUP ERROR COUNTS
  // A window's count is kept past its end until the group is decided, by the
  // group's first event of the next window or else when the signal fail scan
  // pointer, taken as a group number, reaches it within 20 cycles. Two
  // comparators then serve all groups, both against SD_THRESHOLD as it stood
  // at the window end. An event in the cycle of a window end opens the new
  // window with its own errors.
  logic [15:0] group_count [20];
  logic [19:0] undecided;                // count still that of the ended window
  logic [15:0] window_threshold;         // SD_THRESHOLD at the last window end
  logic        check_valid;
  logic [4:0]  check_group;
  logic [15:0] check_count;

  wire         event_known = event_group < 5'd20;
  wire [15:0]  group_current = event_known ? group_count[event_group] : 16'd0;
  wire         event_fresh = window_end | (event_known & undecided[event_group]);
  wire [16:0]  group_sum = {1'b0, group_current} + {13'd0, event_errors};
  wire [15:0]  group_total = event_fresh ? {12'd0, event_errors} : (group_sum[15:0] | {16{group_sum[16]}});
  wire [19:0]  event_hit = event_valid ? group_bit(event_group) : 20'd0;

  wire         decide_scan = undecided[scan_slot] & ~(event_valid & (event_group == scan_slot));
  wire [19:0]  decide_hit = decide_scan ? group_bit(scan_slot) : 20'd0;
  wire         scan_degraded = group_count[scan_slot] >= window_threshold;
  wire         check_degraded = check_count >= window_threshold;
  wire [19:0]  check_hit = check_valid ? group_bit(check_group) : 20'd0;

  for (genvar g = 0; g < 20; g++) begin : g_group
    always_ff @(posedge clk) begin
      if (!rst_n)
        group_count[g] <= '0;
      else if (event_hit[g])
        group_count[g] <= group_total;
      else if (decide_hit[g])
        group_count[g] <= '0;
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        sd[g] <= 1'b0;
      else if (check_hit[g])
        sd[g] <= check_degraded;
      else if (decide_hit[g])
        sd[g] <= scan_degraded;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      undecided <= '0;
      check_valid <= 1'b0;
    end else begin
      undecided <= (undecided | {20{window_end}}) & ~event_hit & ~decide_hit;
      check_valid <= event_valid & event_known & event_fresh;
    end
  end

  always_ff @(posedge clk) begin
    if (window_end)
      window_threshold <= sd_threshold;
    check_group <= event_group;
    check_count <= group_current;
  end

endmodule
