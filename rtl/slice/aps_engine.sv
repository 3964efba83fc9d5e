// Linear APS engine for the twenty path groups of a slice.
module aps_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sweep_active,     // register file clearing after reset
  input  logic [5:0]   sweep_row,

  input  logic         tick_ms,
  input  logic         tick_s,

  input  logic [19:0]  grp_enable,
  input  logic [19:0]  grp_one_to_one,
  input  logic [19:0]  grp_bidir,
  input  logic [19:0]  grp_revertive,
  input  logic [19:0]  grp_aps_a,
  input  logic [79:0]  grp_wtr_min,      // 4 bits a group, 5 to 12
  input  logic [139:0] grp_holdoff,      // 7 bits a group, 0 to 100

  input  logic [19:0]  cmd_pending,
  input  logic [59:0]  cmd_code,         // 3 bits a group
  output logic [19:0]  cmd_taken,

  input  logic [19:0]  sf_w,
  input  logic [19:0]  sf_p,
  input  logic [19:0]  sd_w,
  input  logic [19:0]  sd_p,

  input  logic         rx_valid,         // far-end APS block, already mapped to its group
  input  logic [4:0]   rx_group,
  input  logic [3:0]   rx_req,
  input  logic [3:0]   rx_abdr,
  input  logic [7:0]   rx_reqsig,
  input  logic [7:0]   rx_bridged,

  output logic [19:0]  sel_protect,
  output logic [479:0] grp_status,       // 24 bits a group, GROUP_STATUS layout, bit 9 zero

  output logic         msg_valid,
  output logic [47:0]  msg_data,
  input  logic         msg_ready
);

  localparam int GROUPS = 20;

  localparam logic [3:0] REQ_NR = 4'd0;
  localparam logic [3:0] REQ_DNR = 4'd1;
  localparam logic [3:0] REQ_RR = 4'd2;
  localparam logic [3:0] REQ_EXER = 4'd4;
  localparam logic [3:0] REQ_WTR = 4'd5;
  localparam logic [3:0] REQ_MS = 4'd7;
  localparam logic [3:0] REQ_SD = 4'd9;
  localparam logic [3:0] REQ_SF = 4'd11;
  localparam logic [3:0] REQ_FS = 4'd13;
  localparam logic [3:0] REQ_SFP = 4'd14;
  localparam logic [3:0] REQ_LO = 4'd15;

  localparam logic [2:0] CMD_LO = 3'd1;
  localparam logic [2:0] CMD_FS = 3'd2;
  localparam logic [2:0] CMD_MS = 3'd3;
  localparam logic [2:0] CMD_EXER = 3'd4;
  localparam logic [2:0] CMD_CLEAR = 3'd5;

  // Group row in the register file. Counters run up from zero, and each due
  // flag says that the next tick ends its timer, so that the compute stage
  // needs no compare on the row it has just read.
  typedef struct packed {
    logic       active;        // enabled at the last visit
    logic [3:0] tx_abdr;
    logic       tx_reqsig;     // transmitted requested signal is 1
    logic [5:0] mismatch;      // ms ticks of requested signal mismatch
    logic       failure;
    logic       selector;
    logic [3:0] tx_req;
    logic       far_seen;
    logic       far_normal;    // far requested signal 1
    logic       far_null;      // far requested signal 0
    logic [3:0] far_req;
    logic [3:0] command;       // one-hot LO, FS, MS, EXER in force
    logic       dnr;
    logic       wtr_run;
    logic       wtr_due;
    logic [3:0] wtr_minutes;
    logic [5:0] wtr_seconds;
    logic       hold_run;
    logic       hold_due;
    logic [6:0] hold_steps;    // 100 ms steps
    logic [6:0] hold_ms;
    logic [3:0] defects;       // SD-P, SD-W, SF-P, SF-W in force
  } group_row_t;

  localparam int ROW_BITS = $bits(group_row_t);

  // Per-group registers behind the status and message fields
  typedef struct packed {
    logic       tx_reqsig;
    logic [3:0] tx_abdr;
    logic [2:0] command;
    logic       far_seen;
    logic [3:0] far_req;
    logic [3:0] tx_req;
    logic       hold_run;
    logic       wtr_run;
    logic       failure;
    logic [3:0] defects;
    logic       bridge;
    logic       selector;
  } group_state_t;

  // Far-end fields other than B and D take no part in the protocol checks.
  logic unused_rx;
  assign unused_rx = ^{rx_abdr[3], rx_abdr[0], rx_bridged};

  // FAR-END MESSAGE HOLD
  logic       hold_valid;
  logic [4:0] hold_group;
  logic [3:0] hold_req;
  logic [1:0] hold_bd;
  logic       hold_normal;
  logic       hold_null;

  always_ff @(posedge clk)
    if (!rst_n)
      hold_valid <= 1'b0;
    else
      hold_valid <= rx_valid & ~sweep_active & (rx_group < 5'd20);

  always_ff @(posedge clk) begin
    hold_group <= rx_group;
    hold_req <= rx_req;
    hold_bd <= rx_abdr[2:1];
    hold_normal <= (rx_reqsig == 8'd1);
    hold_null <= (rx_reqsig == 8'd0);
  end

  // ISSUE
  logic       issue_valid;
  logic [4:0] issue_group;
  logic [4:0] rr_group;

  assign issue_valid = ~sweep_active;
  assign issue_group = hold_valid ? hold_group : rr_group;

  always_ff @(posedge clk)
    if (!rst_n)
      rr_group <= 5'd0;
    else if (issue_valid && !hold_valid)
      rr_group <= (rr_group == 5'd19) ? 5'd0 : rr_group + 5'd1;

  // tick flags, set wins over the clear of a visit
  logic [19:0] ms_pending;
  logic [19:0] s_pending;
  logic [19:0] issue_onehot;

  always_comb
    for (int g = 0; g < GROUPS; g++)
      issue_onehot[g] = issue_valid && (issue_group == 5'(g));

  always_ff @(posedge clk)
    if (!rst_n) begin
      ms_pending <= '0;
      s_pending <= '0;
    end else begin
      ms_pending <= (ms_pending & ~issue_onehot) | {GROUPS{tick_ms}};
      s_pending <= (s_pending & ~issue_onehot) | {GROUPS{tick_s}};
    end

  assign cmd_taken = issue_onehot & cmd_pending;

  // inputs of the issued group
  logic [2:0] issue_code;
  logic [6:0] issue_holdoff;
  logic [3:0] issue_wtr_min;
  logic [3:0] issue_command;

  assign issue_code = cmd_code[3 * issue_group +: 3];
  assign issue_holdoff = grp_holdoff[7 * issue_group +: 7];
  assign issue_wtr_min = grp_wtr_min[4 * issue_group +: 4];

  always_comb begin
    issue_command = 4'b0000;
    if (cmd_pending[issue_group])
      case (issue_code)
        CMD_LO:   issue_command = 4'b1000;
        CMD_FS:   issue_command = 4'b0100;
        CMD_MS:   issue_command = 4'b0010;
        CMD_EXER: issue_command = 4'b0001;
        default:  issue_command = 4'b0000;
      endcase
  end

  // COMPUTE STAGE REGISTERS
  logic       compute_valid;
  logic [4:0] compute_group;
  logic       compute_near;      // group was in compute at issue, take the write stage row
  logic       compute_far;       // group was in write at issue, take the row written then
  logic       compute_rx;
  logic [3:0] compute_rx_req;
  logic       compute_rx_normal;
  logic       compute_rx_null;
  logic       compute_bd_error;
  logic       compute_tick_ms;
  logic       compute_tick_s;
  logic [3:0] compute_command;
  logic       compute_clear;
  logic [3:0] compute_defects;
  logic       compute_enable;
  logic       compute_one_to_one;
  logic       compute_bidir;
  logic       compute_revertive;
  logic       compute_aps_a;
  logic       compute_hold_zero;
  logic [6:0] compute_hold_last;  // hold-off steps minus one
  logic [3:0] compute_wtr_last;   // WTR minutes minus one

  logic       write_valid;
  logic [4:0] write_group;

  always_ff @(posedge clk)
    if (!rst_n)
      compute_valid <= 1'b0;
    else
      compute_valid <= issue_valid;

  always_ff @(posedge clk) begin
    compute_group <= issue_group;
    compute_near <= compute_valid && (compute_group == issue_group);
    compute_far <= write_valid && (write_group == issue_group);
    compute_rx <= hold_valid;
    compute_rx_req <= hold_req;
    compute_rx_normal <= hold_normal;
    compute_rx_null <= hold_null;
    compute_bd_error <= (hold_bd[1] != grp_one_to_one[issue_group]) || (hold_bd[0] != grp_bidir[issue_group]);
    compute_tick_ms <= ms_pending[issue_group];
    compute_tick_s <= s_pending[issue_group];
    compute_command <= issue_command;
    compute_clear <= cmd_pending[issue_group] && (issue_code == CMD_CLEAR);
    compute_defects <= {sd_p[issue_group], sd_w[issue_group], sf_p[issue_group], sf_w[issue_group]};
    compute_enable <= grp_enable[issue_group];
    compute_one_to_one <= grp_one_to_one[issue_group];
    compute_bidir <= grp_bidir[issue_group];
    compute_revertive <= grp_revertive[issue_group];
    compute_aps_a <= grp_aps_a[issue_group];
    compute_hold_zero <= (issue_holdoff == 7'd0);
    compute_hold_last <= issue_holdoff - 7'd1;
    compute_wtr_last <= issue_wtr_min - 4'd1;
  end

  // REGISTER FILE
  logic [63:0]  rf_read_data;
  logic         rf_write_enable;
  logic [5:0]   rf_write_address;
  logic [63:0]  rf_write_data;
  group_row_t   final_row;
  group_row_t   last_row;

  aps_rf_64x64 group_rows (
    .clk           (clk),
    .read_enable   (issue_valid),
    .read_address  ({1'b0, issue_group}),
    .read_data     (rf_read_data),
    .write_enable  (rf_write_enable),
    .write_address (rf_write_address),
    .write_data    (rf_write_data)
  );

  assign rf_write_enable = sweep_active | write_valid;
  assign rf_write_address = sweep_active ? sweep_row : {1'b0, write_group};
  assign rf_write_data = sweep_active ? 64'd0 : 64'(final_row);

  // Bits above the row are written as zero and never read.
  logic unused_rf;
  assign unused_rf = ^rf_read_data[63:ROW_BITS];

  // COMPUTE
  group_row_t old_row;
  group_row_t new_row;

  logic [3:0] taken;
  logic       hold_expire;
  logic       hold_start;
  logic       hold_count;
  logic [6:0] hold_ms_next;
  logic [6:0] hold_steps_next;
  logic       wtr_expire;
  logic       wtr_count;
  logic       wtr_continue;
  logic [5:0] wtr_seconds_next;
  logic [3:0] wtr_minutes_next;

  logic [3:0] command;
  logic       command_higher;
  logic [3:0] far_req;
  logic       far_normal;
  logic       old_tx_sf_sd;
  logic       wtr_candidate;
  logic       dnr_candidate;
  logic       dnr_taken_over;

  logic       local_lo;
  logic       local_sfp;
  logic       local_fs;
  logic       local_sf;
  logic       local_sd;
  logic       local_ms;
  logic       local_exer;
  logic       at_lo;
  logic       at_sfp;
  logic       at_fs;
  logic       at_sf;
  logic       at_sd;
  logic       at_ms;
  logic       at_wtr;
  logic       at_dnr;
  logic [3:0] local_req;
  logic       local_selector;

  logic       far_lo;
  logic       far_sfp;
  logic       far_fs;
  logic       far_sf;
  logic       far_sd;
  logic       far_ms;
  logic       far_wtr;
  logic       far_exer;
  logic       far_dnr;
  logic       far_wins;
  logic       far_selector;
  logic       above_wtr;
  logic       selector;

  always_comb begin
    if (compute_near)
      old_row = final_row;
    else if (compute_far)
      old_row = last_row;
    else
      old_row = group_row_t'(rf_read_data[ROW_BITS-1:0]);
  end

  // defects and hold-off
  assign hold_expire = compute_tick_ms & old_row.hold_run & old_row.hold_due;
  assign taken = compute_defects & (old_row.defects | {4{hold_expire | compute_hold_zero}});
  assign hold_start = ~compute_hold_zero & ~old_row.hold_run & (|(compute_defects & ~old_row.defects));
  assign hold_count = compute_tick_ms & old_row.hold_run & ~compute_hold_zero;
  assign hold_ms_next = (old_row.hold_ms == 7'd99) ? 7'd0 : old_row.hold_ms + 7'd1;
  assign hold_steps_next = (old_row.hold_ms == 7'd99) ? old_row.hold_steps + 7'd1 : old_row.hold_steps;

  // wait-to-restore count
  assign wtr_expire = compute_tick_s & old_row.wtr_run & old_row.wtr_due;
  assign wtr_count = compute_tick_s & old_row.wtr_run;
  assign wtr_continue = old_row.wtr_run & ~wtr_expire & ~compute_clear;
  assign wtr_seconds_next = (old_row.wtr_seconds == 6'd59) ? 6'd0 : old_row.wtr_seconds + 6'd1;
  assign wtr_minutes_next = (old_row.wtr_seconds == 6'd59) ? old_row.wtr_minutes + 4'd1 : old_row.wtr_minutes;

  // command in force, taken only above the one there
  assign command_higher = (compute_command[3] & ~old_row.command[3])
                        | (compute_command[2] & ~(|old_row.command[3:2]))
                        | (compute_command[1] & ~(|old_row.command[3:1]))
                        | (compute_command[0] & ~(|old_row.command[3:0]));
  assign command = compute_clear ? 4'b0000 : (command_higher ? compute_command : old_row.command);

  // far end
  assign far_req = compute_rx ? compute_rx_req : old_row.far_req;
  assign far_normal = compute_rx ? compute_rx_normal : old_row.far_normal;

  // A far-end DNR, sent as DNR or under EXER with signal 1, is taken over so
  // that an EXER from either end cannot move a non-revertive group off protect.
  assign dnr_taken_over = compute_bidir & ~compute_revertive
                        & ((far_req == REQ_DNR) | ((far_req == REQ_EXER) & far_normal));

  // A winning SF or SD that clears leaves WTR or DNR as a candidate. A higher
  // request stops it below, so the candidate needs no compare of its own.
  assign old_tx_sf_sd = (old_row.tx_req == REQ_SF) | (old_row.tx_req == REQ_SD);
  assign wtr_candidate = wtr_continue | (old_tx_sf_sd & compute_revertive);
  assign dnr_candidate = old_row.dnr | (old_tx_sf_sd & ~compute_revertive) | dnr_taken_over;

  // local request
  assign local_lo = command[3];
  assign local_sfp = taken[1];
  assign local_fs = command[2];
  assign local_sf = taken[0];
  assign local_sd = taken[2];
  assign local_ms = command[1];
  assign local_exer = command[0];

  assign at_lo = local_lo;
  assign at_sfp = at_lo | local_sfp;
  assign at_fs = at_sfp | local_fs;
  assign at_sf = at_fs | local_sf;
  assign at_sd = at_sf | local_sd;
  assign at_ms = at_sd | local_ms;
  assign at_wtr = at_ms | wtr_candidate;
  assign at_dnr = at_wtr | local_exer | dnr_candidate;

  always_comb begin
    if (local_lo)
      local_req = REQ_LO;
    else if (local_sfp)
      local_req = REQ_SFP;
    else if (local_fs)
      local_req = REQ_FS;
    else if (local_sf)
      local_req = REQ_SF;
    else if (local_sd)
      local_req = REQ_SD;
    else if (local_ms)
      local_req = REQ_MS;
    else if (wtr_candidate)
      local_req = REQ_WTR;
    else if (local_exer)
      local_req = REQ_EXER;
    else if (dnr_candidate)
      local_req = REQ_DNR;
    else
      local_req = REQ_NR;
  end

  assign local_selector = ~at_sfp & (at_wtr | dnr_candidate);

  // RR and unused codes rank as NR, and a far EXER does not beat a local DNR.
  assign far_lo = (far_req == REQ_LO);
  assign far_sfp = (far_req == REQ_SFP);
  assign far_fs = (far_req == REQ_FS);
  assign far_sf = (far_req == REQ_SF);
  assign far_sd = (far_req == REQ_SD);
  assign far_ms = (far_req == REQ_MS);
  assign far_wtr = (far_req == REQ_WTR);
  assign far_exer = (far_req == REQ_EXER);
  assign far_dnr = (far_req == REQ_DNR);

  assign far_wins = compute_bidir & ((far_lo & ~at_lo)
                                   | (far_sfp & ~at_sfp)
                                   | (far_fs & ~at_fs)
                                   | (far_sf & ~at_sf)
                                   | (far_sd & ~at_sd)
                                   | (far_ms & ~at_ms)
                                   | (far_wtr & ~at_wtr)
                                   | ((far_exer | far_dnr) & ~at_dnr));

  // A far EXER wins only over NR, so it always selects working here.
  assign far_selector = far_fs | far_sf | far_sd | far_ms | far_wtr | far_dnr;
  assign above_wtr = at_ms | (far_wins & (far_lo | far_sfp | far_fs | far_sf | far_sd | far_ms));
  assign selector = far_wins ? far_selector : local_selector;

  always_comb begin
    new_row = old_row;
    new_row.active = 1'b1;
    new_row.tx_abdr = {compute_aps_a, compute_one_to_one, compute_bidir, compute_revertive};
    new_row.tx_reqsig = far_wins ? far_normal : selector;
    new_row.selector = selector;
    new_row.tx_req = far_wins ? REQ_RR : local_req;
    new_row.command = command;
    new_row.dnr = dnr_candidate & ~above_wtr;
    new_row.wtr_run = wtr_candidate & ~above_wtr;
    new_row.defects = taken;

    // far-end fields; failure and mismatch are settled in the write stage
    if (compute_rx) begin
      new_row.far_seen = 1'b1;
      new_row.far_req = compute_rx_req;
      new_row.far_normal = compute_rx_normal;
      new_row.far_null = compute_rx_null;
    end

    // hold-off timer
    if (!old_row.hold_run || hold_expire || compute_hold_zero) begin
      new_row.hold_run = hold_start;
      new_row.hold_ms = 7'd0;
      new_row.hold_steps = 7'd0;
    end else if (hold_count) begin
      new_row.hold_ms = hold_ms_next;
      new_row.hold_steps = hold_steps_next;
    end
    new_row.hold_due = (new_row.hold_ms == 7'd99) && (new_row.hold_steps >= compute_hold_last);

    // WTR timer, from zero unless it was running and goes on
    if (!wtr_continue) begin
      new_row.wtr_seconds = 6'd0;
      new_row.wtr_minutes = 4'd0;
    end else if (wtr_count) begin
      new_row.wtr_seconds = wtr_seconds_next;
      new_row.wtr_minutes = wtr_minutes_next;
    end
    new_row.wtr_due = (new_row.wtr_seconds == 6'd59) && (new_row.wtr_minutes >= compute_wtr_last);
  end

  // message fields before the visit
  logic [16:0] old_fields;
  logic        old_active;

  assign old_active = old_row.active;
  assign old_fields = {old_row.wtr_run, old_row.failure, old_row.defects,
                       ~old_row.tx_abdr[2] | old_row.selector, old_row.selector,
                       old_row.tx_req, old_row.tx_abdr, old_row.tx_reqsig};

  // WRITE STAGE REGISTERS
  group_row_t  write_row;
  logic        write_rx;
  logic        write_bd_error;
  logic        write_tick_ms;
  logic        write_group_enable;
  logic [16:0] write_old_fields;
  logic        write_old_active;

  always_ff @(posedge clk)
    if (!rst_n)
      write_valid <= 1'b0;
    else
      write_valid <= compute_valid;

  always_ff @(posedge clk) begin
    write_group <= compute_group;
    write_row <= new_row;
    write_rx <= compute_rx;
    write_bd_error <= compute_bd_error;
    write_tick_ms <= compute_tick_ms;
    write_group_enable <= compute_enable;
    write_old_fields <= old_fields;
    write_old_active <= old_active;
  end

  // WRITE
  // Protocol failure reads only settled fields, so it is resolved here to keep
  // it off the compute path. The bypass takes the final row from this stage.
  logic       signal_agrees;
  logic       mismatch;
  logic       mismatch_full;
  logic       message_agrees;
  logic       bridge;
  logic [16:0] new_fields;
  logic       message_due;

  assign signal_agrees = write_row.tx_reqsig ? write_row.far_normal : write_row.far_null;
  assign mismatch = write_row.tx_abdr[1] & ~signal_agrees;
  assign mismatch_full = write_tick_ms & (write_row.mismatch == 6'd49);
  assign message_agrees = write_rx & ~write_bd_error & (~write_row.tx_abdr[1] | signal_agrees);

  always_comb begin
    final_row = write_row;
    if (!mismatch)
      final_row.mismatch = 6'd0;
    else if (write_tick_ms && write_row.mismatch != 6'd50)
      final_row.mismatch = write_row.mismatch + 6'd1;
    final_row.failure = (write_row.failure & ~message_agrees) | (write_rx & write_bd_error) | (mismatch & mismatch_full);
    if (!write_group_enable)
      final_row = '0;
  end

  assign bridge = ~final_row.tx_abdr[2] | final_row.selector;
  assign new_fields = {final_row.wtr_run, final_row.failure, final_row.defects, bridge, final_row.selector,
                       final_row.tx_req, final_row.tx_abdr, final_row.tx_reqsig};
  assign message_due = write_group_enable & (~write_old_active | (new_fields != write_old_fields));

  always_ff @(posedge clk)
    last_row <= final_row;

  // GROUP STATE REGISTERS
  logic [$bits(group_state_t)-1:0] state [GROUPS];
  group_state_t next_state;
  logic [16:0]  state_fields [GROUPS];     // message fields

  always_comb begin
    next_state.tx_reqsig = final_row.tx_reqsig;
    next_state.tx_abdr = final_row.tx_abdr;
    next_state.command = {final_row.command[0], final_row.command[2] | final_row.command[1], final_row.command[3] | final_row.command[1]};
    next_state.far_seen = final_row.far_seen;
    next_state.far_req = final_row.far_req;
    next_state.tx_req = final_row.tx_req;
    next_state.hold_run = final_row.hold_run;
    next_state.wtr_run = final_row.wtr_run;
    next_state.failure = final_row.failure;
    next_state.defects = final_row.defects;
    next_state.bridge = bridge & write_group_enable;
    next_state.selector = final_row.selector;
  end

  always_ff @(posedge clk)
    for (int g = 0; g < GROUPS; g++)
      if (!rst_n)
        state[g] <= '0;
      else if (write_valid && write_group == 5'(g))
        state[g] <= next_state;

  always_comb begin
    group_state_t entry;
    for (int g = 0; g < GROUPS; g++) begin
      entry = group_state_t'(state[g]);
      sel_protect[g] = entry.selector;
      grp_status[24 * g +: 24] = {entry.command, entry.far_seen, entry.far_req, entry.tx_req,
                                  3'b000, entry.hold_run, entry.wtr_run, entry.failure,
                                  entry.defects, entry.bridge, entry.selector};
      state_fields[g] = {entry.wtr_run, entry.failure, entry.defects, entry.bridge, entry.selector,
                         entry.tx_req, entry.tx_abdr, entry.tx_reqsig};
    end
  end

  // MESSAGE SELECTION
  // The next group to send is chosen a cycle ahead into pick, so that the
  // round robin and the field multiplexer do not share one cycle. A group
  // pending for less than a cycle waits for the next choice.
  logic [19:0] msg_pending;
  logic [19:0] write_onehot;
  logic [4:0]  last_sent;
  logic [19:0] pick;
  logic [4:0]  pick_group;
  logic [19:0] next_pick;
  logic [4:0]  next_group;
  logic [19:0] after_last;
  logic [19:0] after_pick;
  logic        msg_free;
  logic        msg_load;
  logic        msg_take;
  logic [7:0]  msg_count;
  logic [16:0] pick_fields;

  function automatic logic [19:0] first_after(input logic [19:0] pending, input logic [19:0] after);
    logic [19:0] candidates;
    logic [19:0] first;
    logic        seen;
    candidates = (|(pending & after)) ? (pending & after) : pending;
    seen = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      first[g] = candidates[g] & ~seen;
      seen = seen | candidates[g];
    end
    return first;
  endfunction

  always_comb
    for (int g = 0; g < GROUPS; g++) begin
      write_onehot[g] = write_valid && (write_group == 5'(g));
      after_last[g] = (5'(g) > last_sent);
      after_pick[g] = (5'(g) > pick_group);
    end

  // A disabled group can lose its flag after it was picked, so the load
  // checks that the pick is still pending.
  assign msg_free = ~msg_valid | msg_ready;
  assign msg_load = msg_free & (|(pick & msg_pending));
  assign msg_take = msg_valid & msg_ready;
  assign next_pick = msg_load ? first_after(msg_pending & ~pick, after_pick) : first_after(msg_pending, after_last);

  always_comb begin
    next_group = 5'd0;
    pick_fields = '0;
    for (int g = 0; g < GROUPS; g++) begin
      next_group = next_group | ({5{next_pick[g]}} & 5'(g));
      pick_fields = pick_fields | ({17{pick[g]}} & state_fields[g]);
    end
  end

  // A due message sets its flag over the clear of the same cycle, and a
  // disabled group drops what it had pending.
  always_ff @(posedge clk)
    if (!rst_n)
      msg_pending <= '0;
    else
      for (int g = 0; g < GROUPS; g++)
        if (write_onehot[g] && !write_group_enable)
          msg_pending[g] <= 1'b0;
        else if (write_onehot[g] && message_due)
          msg_pending[g] <= 1'b1;
        else if (msg_load && pick[g])
          msg_pending[g] <= 1'b0;

  always_ff @(posedge clk)
    if (!rst_n) begin
      pick <= '0;
      pick_group <= 5'd0;
      last_sent <= 5'd19;
      msg_valid <= 1'b0;
      msg_count <= 8'd0;
    end else begin
      pick <= next_pick;
      pick_group <= next_group;
      if (msg_load)
        last_sent <= pick_group;
      if (msg_free)
        msg_valid <= msg_load;
      if (msg_take)
        msg_count <= msg_count + 8'd1;
    end

  // MESSAGE DATA
  always_ff @(posedge clk)
    if (msg_load)
      msg_data <= {3'b000, pick_group, pick_fields[16:1],
                   7'd0, pick_fields[0],
                   7'd0, pick_fields[10],
                   msg_count + {7'd0, msg_take}};

endmodule
