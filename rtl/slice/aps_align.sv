// Alignment of the working and protect copies on BAS blocks, and the alignment mode machine.
module aps_align (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [7:0]   silence_limit,
  input  logic [19:0]  slot_enable,
  input  logic [99:0]  slot_group,

  input  logic         wk_present,       // valid pair at the slice input register
  input  logic         pt_present,

  input  logic         wk_bas_valid,
  input  logic [4:0]   wk_bas_slot,
  input  logic [7:0]   wk_bas_sequence,
  input  logic         pt_bas_valid,
  input  logic [4:0]   pt_bas_slot,
  input  logic [7:0]   pt_bas_sequence,

  input  logic [10:0]  wk_write_index,
  input  logic [10:0]  wk_pop_index,
  input  logic [10:0]  pt_write_index,
  input  logic [10:0]  pt_pop_index,

  input  logic         wk_head_valid,
  input  logic [4:0]   wk_head_slot,
  input  logic         pt_head_valid,
  input  logic [4:0]   pt_head_slot,
  input  logic         wk_pop,
  input  logic         pt_pop,

  output logic [1:0]   mode,
  output logic         wk_flush,
  output logic         pt_flush,
  output logic         wk_load,
  output logic         pt_load,
  output logic [10:0]  load_index,
  output logic [10:0]  offset,           // working index minus protect index
  output logic         wk_silent,
  output logic         pt_silent,
  output logic [19:0]  align_defect,
  output logic         align_err_inc
);

  localparam logic [1:0] ModeNone = 2'd0;
  localparam logic [1:0] ModeWorking = 2'd1;
  localparam logic [1:0] ModeProtect = 2'd2;
  localparam logic [1:0] ModeAligned = 2'd3;

  // SLOT TABLE
  logic [4:0]  group_of [32];
  logic [31:0] enable_of;

  always_comb begin
    for (int s = 0; s < 32; s++)
      group_of[s] = (s < 20) ? slot_group[5 * (s % 20) +: 5] : 5'd0;
  end

  assign enable_of = {12'd0, slot_enable};

  // SILENCE
  logic [1:0]  present;
  logic [1:0]  silent;
  logic [7:0]  idle_count [2];

  wire [7:0]   silence_cycles = (silence_limit < 8'd8) ? 8'd8 : silence_limit;

  assign present = {pt_present, wk_present};

  for (genvar c = 0; c < 2; c++) begin : g_silence
    wire [7:0] idle_next = (idle_count[c] == 8'hFF) ? 8'hFF : idle_count[c] + 8'd1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        idle_count[c] <= 8'hFF;
        silent[c] <= 1'b1;
      end else if (present[c]) begin
        idle_count[c] <= '0;
        silent[c] <= 1'b0;
      end else begin
        idle_count[c] <= idle_next;
        if (idle_next >= silence_cycles)
          silent[c] <= 1'b1;
      end
    end
  end

  assign wk_silent = silent[0];
  assign pt_silent = silent[1];

  // BAS EVENTS
  logic [1:0]  bas_valid;
  logic [4:0]  bas_slot [2];
  logic [7:0]  bas_sequence [2];
  logic [10:0] bas_index [2];

  assign bas_valid = {pt_bas_valid, wk_bas_valid};
  assign bas_slot[0] = wk_bas_slot;
  assign bas_slot[1] = pt_bas_slot;
  assign bas_sequence[0] = wk_bas_sequence;
  assign bas_sequence[1] = pt_bas_sequence;
  assign bas_index[0] = wk_write_index;
  assign bas_index[1] = pt_write_index;

  // Offsets are matched on every calendar slot, configured or not; only enabled
  // slots count toward a group's alignment defect.
  logic [1:0]  event_valid;
  logic [1:0]  event_enabled;
  logic [4:0]  event_slot [2];
  logic [7:0]  event_sequence [2];
  logic [10:0] event_index [2];

  always_ff @(posedge clk) begin
    if (!rst_n)
      event_valid <= '0;
    else
      for (int c = 0; c < 2; c++)
        event_valid[c] <= bas_valid[c] & (bas_slot[c] < 5'd20);
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      event_enabled[c] <= enable_of[bas_slot[c]];
      event_slot[c] <= bas_slot[c];
      event_sequence[c] <= bas_sequence[c];
      event_index[c] <= bas_index[c];
    end
  end

  // MATCH TABLE
  // Each slot keeps the last BAS block of either copy. A working and a protect block of one slot
  // in the same cycle are matched once, by the protect lookup, which sees the working event before
  // it reaches the table.
  logic [19:0] entry_valid;
  logic [19:0] entry_protect;
  logic [7:0]  entry_sequence [20];
  logic [10:0] entry_index [20];

  for (genvar s = 0; s < 20; s++) begin : g_entry
    wire write0 = event_valid[0] & (event_slot[0] == 5'(s));
    wire write1 = event_valid[1] & (event_slot[1] == 5'(s));

    always_ff @(posedge clk) begin
      if (!rst_n)
        entry_valid[s] <= 1'b0;
      else if (write0 || write1)
        entry_valid[s] <= 1'b1;
    end

    always_ff @(posedge clk) begin
      if (write1) begin
        entry_protect[s] <= 1'b1;
        entry_sequence[s] <= event_sequence[1];
        entry_index[s] <= event_index[1];
      end else if (write0) begin
        entry_protect[s] <= 1'b0;
        entry_sequence[s] <= event_sequence[0];
        entry_index[s] <= event_index[0];
      end
    end
  end

  // LOOKUP STAGE
  logic [1:0]  lookup_valid;
  logic [1:0]  lookup_enabled;
  logic [4:0]  lookup_slot [2];
  logic [4:0]  lookup_group [2];
  logic [7:0]  lookup_sequence [2];
  logic [10:0] lookup_index [2];
  logic [7:0]  other_sequence [2];
  logic [10:0] other_index [2];

  logic [1:0]  found_valid;
  logic [7:0]  found_sequence [2];
  logic [10:0] found_index [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      found_valid[c] = entry_valid[event_slot[c]] & (entry_protect[event_slot[c]] == (c == 0));
      found_sequence[c] = entry_sequence[event_slot[c]];
      found_index[c] = entry_index[event_slot[c]];
    end
    if (event_valid[0] && event_slot[0] == event_slot[1]) begin
      found_valid[1] = 1'b1;
      found_sequence[1] = event_sequence[0];
      found_index[1] = event_index[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      lookup_valid <= '0;
    else
      for (int c = 0; c < 2; c++)
        lookup_valid[c] <= event_valid[c] & found_valid[c];
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      lookup_enabled[c] <= event_enabled[c];
      lookup_slot[c] <= event_slot[c];
      lookup_group[c] <= group_of[event_slot[c]];
      lookup_sequence[c] <= event_sequence[c];
      lookup_index[c] <= event_index[c];
      other_sequence[c] <= found_sequence[c];
      other_index[c] <= found_index[c];
    end
  end

  // MATCH STAGE
  logic [1:0]  match_valid;
  logic [1:0]  match_enabled;
  logic [4:0]  match_slot [2];
  logic [4:0]  match_group [2];
  logic [10:0] match_offset [2];

  always_ff @(posedge clk) begin
    if (!rst_n)
      match_valid <= '0;
    else
      for (int c = 0; c < 2; c++)
        match_valid[c] <= lookup_valid[c] & (lookup_sequence[c] == other_sequence[c]);
  end

  always_ff @(posedge clk) begin
    match_enabled <= lookup_enabled;
    match_slot[0] <= lookup_slot[0];
    match_slot[1] <= lookup_slot[1];
    match_group[0] <= lookup_group[0];
    match_group[1] <= lookup_group[1];
    match_offset[0] <= lookup_index[0] - other_index[0];
    match_offset[1] <= other_index[1] - lookup_index[1];
  end

  // OFFSET ACCEPTANCE
  logic        candidate_valid;
  logic [4:0]  candidate_slot;
  logic [10:0] candidate_offset;

  wire agree0 = match_valid[0] & candidate_valid & (match_offset[0] == candidate_offset)
              & (match_slot[0] != candidate_slot);
  wire agree1_candidate = candidate_valid & (match_offset[1] == candidate_offset) & (match_slot[1] != candidate_slot);
  wire agree1_working = match_valid[0] & (match_offset[1] == match_offset[0]) & (match_slot[1] != match_slot[0]);
  wire agree1 = match_valid[1] & (agree1_candidate | agree1_working);
  wire accept = agree0 | agree1;
  wire [10:0] accept_offset = agree0 ? match_offset[0] : match_offset[1];

  // CALENDAR SLIPS
  // A group with its own skew gives another offset on its own slots while the
  // other groups still agree with the offset in force. A copy that loses or
  // gains whole calendar rounds gives the new offset on every slot. So a slip
  // is a run of matches on one new offset, from slots of two groups or more,
  // with no match on the offset in force, until a slot of the run matches
  // again. Once a run holds two groups, other offsets leave it alone.
  logic        run_valid;
  logic [10:0] run_offset;
  logic [4:0]  run_group;
  logic        run_enabled;
  logic        run_groups_differ;
  logic [19:0] run_seen;

  logic        run_valid_next;
  logic [10:0] run_offset_next;
  logic [4:0]  run_group_next;
  logic        run_enabled_next;
  logic        run_groups_differ_next;
  logic [19:0] run_seen_next;
  logic        slip_found;
  logic [10:0] slip_offset;

  always_comb begin
    run_valid_next = run_valid;
    run_offset_next = run_offset;
    run_group_next = run_group;
    run_enabled_next = run_enabled;
    run_groups_differ_next = run_groups_differ;
    run_seen_next = run_seen;
    slip_found = 1'b0;
    slip_offset = run_offset;
    for (int c = 0; c < 2; c++) begin
      if (match_valid[c]) begin
        if (match_offset[c] == offset) begin
          run_valid_next = 1'b0;
        end else if (run_valid_next && match_offset[c] == run_offset_next) begin
          if (run_seen_next[match_slot[c]]) begin
            if (run_groups_differ_next && !slip_found) begin
              slip_found = 1'b1;
              slip_offset = run_offset_next;
            end
          end else begin
            run_groups_differ_next = run_groups_differ_next | ~match_enabled[c] | ~run_enabled_next
                                   | (match_group[c] != run_group_next);
            run_seen_next[match_slot[c]] = 1'b1;
          end
        end else if (!run_valid_next || !run_groups_differ_next) begin
          run_valid_next = 1'b1;
          run_offset_next = match_offset[c];
          run_group_next = match_group[c];
          run_enabled_next = match_enabled[c];
          run_groups_differ_next = 1'b0;
          run_seen_next = 20'd1 << match_slot[c];
        end
      end
    end
  end

  // STREAM STARTS
  // Each copy's pairs below its start index belong to a stream that ended in
  // silence, or are older than the buffer holds. A reader is never loaded below it.
  logic [10:0] start_index [2];
  logic [10:0] write_index [2];
  logic [10:0] pop_index [2];

  assign write_index[0] = wk_write_index;
  assign write_index[1] = pt_write_index;
  assign pop_index[0] = wk_pop_index;
  assign pop_index[1] = pt_pop_index;

  for (genvar c = 0; c < 2; c++) begin : g_start
    wire [10:0] stored = write_index[c] - start_index[c];

    always_ff @(posedge clk) begin
      if (!rst_n || silent[c])
        start_index[c] <= write_index[c];
      else if (stored[10:9] != 2'b00)
        start_index[c] <= start_index[c] + 11'd1;
    end
  end

  // JOIN
  // In a single-copy mode the other copy, once an offset is accepted, is
  // loaded JOIN_LEAD pairs ahead of the forwarded head. The forwarded copy goes
  // on alone for those pairs while the loaded queue fills, and the aligned
  // state starts where both heads are the same pair, so the output never waits
  // for the load.
  localparam logic [10:0] JOIN_LEAD = 11'd4;
  localparam logic [10:0] ROOM_LIMIT = 11'd440;

  logic        pending;                  // offset accepted, not yet joined
  logic        join_start;               // load the joining reader in this cycle
  logic        joining;
  logic [2:0]  join_remaining;           // forwarded pairs before the aligned state

  wire         forward_protect = mode == ModeProtect;
  wire         joining_silent = forward_protect ? silent[0] : silent[1];
  wire [10:0]  forward_pop = forward_protect ? pt_pop_index : wk_pop_index;
  wire [10:0]  forward_write = forward_protect ? pt_write_index : wk_write_index;
  wire [10:0]  join_write = forward_protect ? wk_write_index : pt_write_index;
  wire [10:0]  join_start_index = forward_protect ? start_index[0] : start_index[1];
  wire [10:0]  join_index = (forward_protect ? pt_pop_index + offset : wk_pop_index - offset) + JOIN_LEAD;
  wire         forward_pop_now = forward_protect ? pt_pop : wk_pop;

  // Room checks, with every distance below 1024 pairs
  wire [10:0]  join_above_start = join_index - join_start_index;
  wire [10:0]  join_backlog = join_write - join_index;
  wire [10:0]  forward_backlog = forward_write - forward_pop;
  wire [11:0]  forward_after_wait = {1'b0, forward_backlog} - {join_backlog[10], join_backlog};
  wire         join_in_stream = ~join_above_start[10];
  wire         join_room = join_backlog[10] | (join_backlog <= ROOM_LIMIT);
  wire         forward_room = join_backlog[10] ? (forward_after_wait <= {1'b0, ROOM_LIMIT})
                                               : (forward_backlog <= ROOM_LIMIT);
  wire         join_ready = pending & ~join_start & ~joining & ~joining_silent
                          & join_in_stream & join_room & forward_room;
  wire [2:0]   remaining_next = join_start ? 3'(JOIN_LEAD) - {2'd0, forward_pop_now}
                                           : join_remaining - {2'd0, forward_pop_now};
  wire         joined = joining & (join_remaining - {2'd0, forward_pop_now} == 3'd0);

  // MODE MACHINE
  logic [1:0]  mode_next;
  logic [1:0]  backlog_over;
  logic [10:0] backlog [2];

  assign backlog[0] = wk_write_index - wk_pop_index;
  assign backlog[1] = pt_write_index - pt_pop_index;

  wire         mismatch = (mode == ModeAligned) & wk_head_valid & pt_head_valid & (wk_head_slot != pt_head_slot);
  logic        slip;
  logic        slip_to_protect;              // the new offset is lower
  wire [10:0]  slip_step = slip_offset - offset;
  wire         single = (mode == ModeWorking) | (mode == ModeProtect);
  wire         take_offset = single & accept & ~join_start & ~joining & ~silent[0] & ~silent[1];

  always_comb begin
    mode_next = mode;
    case (mode)
      ModeNone: begin
        if (!silent[0])
          mode_next = ModeWorking;
        else if (!silent[1])
          mode_next = ModeProtect;
      end
      ModeWorking: begin
        if (silent[0])
          mode_next = silent[1] ? ModeNone : ModeProtect;
        else if (joined)
          mode_next = ModeAligned;
      end
      ModeProtect: begin
        if (silent[1])
          mode_next = silent[0] ? ModeNone : ModeWorking;
        else if (joined)
          mode_next = ModeAligned;
      end
      default: begin
        // A copy whose backlog passes the limit holds the next pairs, so it is
        // forwarded alone. After a slip the copy that lost pairs is dropped.
        if (silent[0])
          mode_next = silent[1] ? ModeNone : ModeProtect;
        else if (silent[1])
          mode_next = ModeWorking;
        else if (backlog_over[0])
          mode_next = ModeWorking;
        else if (backlog_over[1])
          mode_next = ModeProtect;
        else if (mismatch)
          mode_next = ModeWorking;
        else if (slip)
          mode_next = slip_to_protect ? ModeProtect : ModeWorking;
      end
    endcase
  end

  wire mode_change = mode_next != mode;
  wire candidate_clear = join_start | mode_change;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= ModeNone;
      offset <= '0;
      pending <= 1'b0;
      join_start <= 1'b0;
      joining <= 1'b0;
      join_remaining <= '0;
      candidate_valid <= 1'b0;
      backlog_over <= '0;
      align_err_inc <= 1'b0;
    end else begin
      mode <= mode_next;
      if (take_offset)
        offset <= accept_offset;
      if (mode_change || joining_silent || join_start)
        pending <= 1'b0;
      else if (take_offset)
        pending <= 1'b1;
      join_start <= join_ready & ~take_offset & ~mode_change;
      if (mode_change || joining_silent)
        joining <= 1'b0;
      else if (join_start)
        joining <= 1'b1;
      join_remaining <= remaining_next;
      if (candidate_clear)
        candidate_valid <= 1'b0;
      else if (|match_valid)
        candidate_valid <= 1'b1;
      for (int c = 0; c < 2; c++)
        backlog_over[c] <= ~backlog[c][10] & (backlog[c] > 11'd448);
      align_err_inc <= (mode == ModeAligned) & mode_change;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || mode != ModeAligned || slip) begin
      run_valid <= 1'b0;
      slip <= 1'b0;
    end else begin
      run_valid <= run_valid_next;
      slip <= slip_found & ~mode_change;
    end
  end

  always_ff @(posedge clk) begin
    slip_to_protect <= slip_step[10];
    run_offset <= run_offset_next;
    run_group <= run_group_next;
    run_enabled <= run_enabled_next;
    run_groups_differ <= run_groups_differ_next;
    run_seen <= run_seen_next;
  end

  always_ff @(posedge clk) begin
    if (match_valid[1]) begin
      candidate_slot <= match_slot[1];
      candidate_offset <= match_offset[1];
    end else if (match_valid[0]) begin
      candidate_slot <= match_slot[0];
      candidate_offset <= match_offset[0];
    end
  end

  // READER CONTROL
  // The joining reader is loaded once and then left alone until the aligned state.
  wire join_hold = join_start | joining;

  assign wk_flush = (mode == ModeNone) | ((mode == ModeProtect) & ~join_hold);
  assign pt_flush = (mode == ModeNone) | ((mode == ModeWorking) & ~join_hold);
  assign wk_load = join_start & (mode == ModeProtect);
  assign pt_load = join_start & (mode == ModeWorking);
  assign load_index = join_index;

  // GROUP ALIGNMENT DEFECTS
  for (genvar g = 0; g < 20; g++) begin : g_defect
    wire hit0 = match_valid[0] & match_enabled[0] & (match_group[0] == 5'(g));
    wire hit1 = match_valid[1] & match_enabled[1] & (match_group[1] == 5'(g));

    always_ff @(posedge clk) begin
      if (!rst_n || mode != ModeAligned)
        align_defect[g] <= 1'b0;
      else if (hit0 || hit1)
        align_defect[g] <= (hit0 & (match_offset[0] != offset)) | (hit1 & (match_offset[1] != offset));
    end
  end

endmodule
