package aps_model_pkg;

  // SIZES
  localparam int NUM_SLICES  = 6;
  localparam int PORT_SLICES = 8;              // slices that the top has ports for
  localparam int NUM_SLOTS   = 20;
  localparam int NUM_GROUPS  = 20;
  localparam int OAM_PERIOD  = 16;             // pairs of a slot from one BAS block to the next

  // TOP REGISTERS
  localparam logic [15:0] REG_ID           = 16'h0000;
  localparam logic [15:0] REG_SLICES       = 16'h0004;
  localparam logic [15:0] REG_TICK_MS      = 16'h0008;
  localparam logic [15:0] REG_TICK_S       = 16'h000C;
  localparam logic [15:0] REG_ALARM_STICKY = 16'h0010;
  localparam logic [15:0] REG_ALARM_MASK   = 16'h0014;
  localparam logic [15:0] REG_ALARM_LIVE   = 16'h0018;
  localparam logic [15:0] REG_SCRATCH      = 16'h001C;

  localparam logic [31:0] TOP_ID_VALUE     = 32'h41505301;
  localparam logic [31:0] TICK_MS_RESET    = 32'd1062500;
  localparam logic [31:0] TICK_S_RESET     = 32'd1000;

  // SLICE REGISTERS
  localparam logic [11:0] REG_SLICE_ID      = 12'h000;
  localparam logic [11:0] REG_STATUS        = 12'h004;
  localparam logic [11:0] REG_SILENCE_LIMIT = 12'h008;
  localparam logic [11:0] REG_OAM_TIMEOUT   = 12'h00C;
  localparam logic [11:0] REG_SD_WINDOW     = 12'h010;
  localparam logic [11:0] REG_SD_THRESHOLD  = 12'h014;
  localparam logic [11:0] REG_ALIGN_ERRORS  = 12'h018;
  localparam logic [11:0] REG_LANE_ERRORS   = 12'h01C;
  localparam logic [11:0] REG_SLOT_CFG      = 12'h100;
  localparam logic [11:0] REG_GROUP_CFG     = 12'h200;
  localparam logic [11:0] REG_GROUP_CMD     = 12'h280;
  localparam logic [11:0] REG_GROUP_STATUS  = 12'h300;

  localparam logic [31:0] SLICE_ID_VALUE    = 32'h534C0001;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  function automatic logic [15:0] slice_address(int slice, logic [11:0] offset);
    return 16'((slice + 1) << 12) | 16'(offset);
  endfunction

  // ALIGNMENT MODES
  localparam logic [1:0] MODE_NONE      = 2'd0;
  localparam logic [1:0] MODE_WORKING   = 2'd1;
  localparam logic [1:0] MODE_PROTECT   = 2'd2;
  localparam logic [1:0] MODE_ALIGNED   = 2'd3;

  // REQUESTS
  localparam logic [3:0] REQ_LO   = 4'd15;
  localparam logic [3:0] REQ_SFP  = 4'd14;
  localparam logic [3:0] REQ_FS   = 4'd13;
  localparam logic [3:0] REQ_SF   = 4'd11;
  localparam logic [3:0] REQ_SD   = 4'd9;
  localparam logic [3:0] REQ_MS   = 4'd7;
  localparam logic [3:0] REQ_WTR  = 4'd5;
  localparam logic [3:0] REQ_EXER = 4'd4;
  localparam logic [3:0] REQ_RR   = 4'd2;
  localparam logic [3:0] REQ_DNR  = 4'd1;
  localparam logic [3:0] REQ_NR   = 4'd0;

  // COMMANDS
  localparam int CMD_NONE  = 0;
  localparam int CMD_LO    = 1;
  localparam int CMD_FS    = 2;
  localparam int CMD_MS    = 3;
  localparam int CMD_EXER  = 4;
  localparam int CMD_CLEAR = 5;

  // BLOCK FORMATS
  localparam logic [1:0] SYNC_DATA    = 2'b01;
  localparam logic [1:0] SYNC_CONTROL = 2'b10;
  localparam logic [7:0] OAM_TYPE     = 8'h4B;
  localparam logic [7:0] IDLE_TYPE    = 8'h1E;
  localparam logic [3:0] OAM_MARK     = 4'hC;
  localparam logic [3:0] KIND_BAS     = 4'd1;
  localparam logic [3:0] KIND_APS     = 4'd2;

  function automatic logic [65:0] data_block(logic [63:0] payload);
    return {payload, SYNC_DATA};
  endfunction

  function automatic logic [65:0] idle_block(logic [63:0] fill);
    logic [63:0] payload;
    payload = {fill[63:8], IDLE_TYPE};
    return {payload, SYNC_CONTROL};
  endfunction

  function automatic logic [63:0] oam_payload(logic [3:0] kind, logic [7:0] sequence_number);
    logic [63:0] payload;
    payload = '0;
    payload[7:0]   = OAM_TYPE;
    payload[11:8]  = kind;
    payload[23:16] = sequence_number;
    payload[35:32] = OAM_MARK;
    return payload;
  endfunction

  function automatic logic [65:0] bas_block(logic [7:0] sequence_number, logic [7:0] bip, logic [7:0] path_id);
    logic [63:0] payload;
    payload = oam_payload(KIND_BAS, sequence_number);
    payload[31:24] = bip;
    payload[43:36] = path_id;
    return {payload, SYNC_CONTROL};
  endfunction

  function automatic logic [65:0] aps_block(logic [7:0] sequence_number, logic [3:0] request, logic [3:0] abdr,
                                            logic [7:0] requested, logic [7:0] bridged);
    logic [63:0] payload;
    payload = oam_payload(KIND_APS, sequence_number);
    payload[31:28] = request;
    payload[27:24] = abdr;
    payload[43:36] = requested;
    payload[51:44] = bridged;
    return {payload, SYNC_CONTROL};
  endfunction

  function automatic logic [65:0] other_oam_block(logic [7:0] sequence_number, logic [3:0] kind, logic [7:0] fill);
    logic [63:0] payload;
    payload = oam_payload(kind, sequence_number);
    payload[31:24] = fill;
    return {payload, SYNC_CONTROL};
  endfunction

  function automatic bit is_oam(logic [65:0] block);
    return block[1:0] == SYNC_CONTROL && block[9:2] == OAM_TYPE && block[37:34] == OAM_MARK;
  endfunction

  function automatic logic [3:0] oam_kind(logic [65:0] block);
    return block[13:10];
  endfunction

  function automatic bit is_bas(logic [65:0] block);
    return is_oam(block) && oam_kind(block) == KIND_BAS;
  endfunction

  function automatic bit is_aps(logic [65:0] block);
    return is_oam(block) && oam_kind(block) == KIND_APS;
  endfunction

  function automatic logic [65:0] set_bas_bip(logic [65:0] block, logic [7:0] bip);
    logic [65:0] result;
    result = block;
    result[33:26] = bip;
    return result;
  endfunction

  function automatic logic [7:0] bas_bip(logic [65:0] block);
    return block[33:26];
  endfunction

  // BIP-8
  // XOR of the eight payload bytes of one block, sync header excluded
  function automatic logic [7:0] block_bip(logic [65:0] block);
    logic [7:0] parity;
    parity = '0;
    for (int b = 0; b < 8; b++)
      parity ^= block[2 + 8 * b +: 8];
    return parity;
  endfunction

  // GROUP CONFIGURATION
  typedef struct {
    bit enabled;
    bit one_to_one;
    bit bidirectional;
    bit revertive;
    bit aps_channel;
    int wtr_minutes;
    int holdoff_steps;
  } group_cfg_t;

  function automatic logic [31:0] encode_group_cfg(group_cfg_t cfg);
    logic [31:0] word;
    word = '0;
    word[0] = cfg.enabled;
    word[1] = cfg.one_to_one;
    word[2] = cfg.bidirectional;
    word[3] = cfg.revertive;
    word[4] = cfg.aps_channel;
    word[11:8] = 4'(cfg.wtr_minutes);
    word[22:16] = 7'(cfg.holdoff_steps);
    return word;
  endfunction

  function automatic logic [3:0] cfg_abdr(group_cfg_t cfg);
    return {cfg.aps_channel, cfg.one_to_one, cfg.bidirectional, cfg.revertive};
  endfunction

  function automatic logic [31:0] encode_slot_cfg(bit enabled, int group, logic [7:0] path_id);
    logic [31:0] word;
    word = '0;
    word[4:0] = 5'(group);
    word[15:8] = path_id;
    word[16] = enabled;
    return word;
  endfunction

  // TIMERS
  function automatic int tick_ms_cycles(logic [31:0] value);
    return value < 64 ? 64 : int'(value);
  endfunction

  function automatic int tick_s_ms(logic [31:0] value);
    return value == 0 ? 1 : int'(value);
  endfunction

  function automatic int holdoff_ms(int steps);
    return (steps > 100 ? 100 : steps) * 100;
  endfunction

  function automatic int wtr_seconds(int minutes);
    return (minutes < 5 || minutes > 12 ? 5 : minutes) * 60;
  endfunction

  function automatic int silence_cycles(int value);
    return value < 8 ? 8 : value;
  endfunction

  // PROTECTION STATE
  typedef struct {
    bit sf_working;                            // defects as taken after hold-off
    bit sf_protect;
    bit sd_working;
    bit sd_protect;
    int command;                               // command in force, CMD_NONE to CMD_EXER
    bit wtr_running;
    bit do_not_revert;
    bit far_seen;
    logic [3:0] far_request;
    logic [3:0] far_abdr;
    logic [7:0] far_requested;
    logic [7:0] far_bridged;
    bit far_disagree_failure;                  // requested signals apart for 50 ms ticks
    logic [3:0] local_request;
    bit far_wins;
    bit selector;
    bit bridge;
    logic [3:0] tx_request;
    logic [7:0] tx_requested;
    logic [7:0] tx_bridged;
    bit protocol_failure;
  } group_state_t;

  function automatic group_state_t group_reset();
    group_state_t state;
    state.sf_working = 0;
    state.sf_protect = 0;
    state.sd_working = 0;
    state.sd_protect = 0;
    state.command = CMD_NONE;
    state.wtr_running = 0;
    state.do_not_revert = 0;
    state.far_seen = 0;
    state.far_request = REQ_NR;
    state.far_abdr = '0;
    state.far_requested = '0;
    state.far_bridged = '0;
    state.far_disagree_failure = 0;
    state.local_request = REQ_NR;
    state.far_wins = 0;
    state.selector = 0;
    state.bridge = 0;
    state.tx_request = REQ_NR;
    state.tx_requested = '0;
    state.tx_bridged = '0;
    state.protocol_failure = 0;
    return state;
  endfunction

  // Highest of the requests that do not depend on history
  function automatic logic [3:0] base_request(group_state_t state);
    if (state.command == CMD_LO)
      return REQ_LO;
    if (state.sf_protect)
      return REQ_SFP;
    if (state.command == CMD_FS)
      return REQ_FS;
    if (state.sf_working)
      return REQ_SF;
    if (state.sd_working)
      return REQ_SD;
    if (state.command == CMD_MS)
      return REQ_MS;
    if (state.command == CMD_EXER)
      return REQ_EXER;
    return REQ_NR;
  endfunction

  function automatic bit request_selects_working(logic [3:0] request);
    return request == REQ_LO || request == REQ_SFP || request == REQ_NR;
  endfunction

  function automatic bit request_selects_protect(logic [3:0] request);
    return request == REQ_FS || request == REQ_SF || request == REQ_SD || request == REQ_MS
        || request == REQ_WTR || request == REQ_DNR;
  endfunction

  // Far end B or D bit against the group's own setting
  function automatic bit bd_failure(group_cfg_t cfg, group_state_t state);
    return state.far_seen && (state.far_abdr[2] != cfg.one_to_one || state.far_abdr[1] != cfg.bidirectional);
  endfunction

  // Far-end request as it ranks against the local one
  function automatic logic [3:0] far_rank(logic [3:0] request);
    case (request)
      REQ_LO, REQ_SFP, REQ_FS, REQ_SF, REQ_SD, REQ_MS, REQ_WTR, REQ_EXER, REQ_DNR: return request;
      default: return REQ_NR;
    endcase
  endfunction

  // Far-end DNR, or EXER with signal 1, that a bidirectional non-revertive group takes over
  function automatic bit far_dnr_taken(group_cfg_t cfg, group_state_t state);
    return cfg.bidirectional && !cfg.revertive && state.far_seen
        && (state.far_request == REQ_DNR || (state.far_request == REQ_EXER && state.far_requested == 8'd1));
  endfunction

  // Recomputes a group after any change of its inputs. The previous local
  // request decides whether a cleared SF or SD starts WTR or DNR.
  function automatic group_state_t group_update(group_cfg_t cfg, group_state_t state);
    /* verilator no_inline_task */
    logic [3:0] base;
    logic [3:0] winner;
    bit selector;

    base = base_request(state);

    // wait-to-restore and do-not-revert entry
    if ((state.local_request == REQ_SF || state.local_request == REQ_SD) && base < REQ_WTR) begin
      if (cfg.revertive)
        state.wtr_running = 1;
      else
        state.do_not_revert = 1;
    end
    if (far_dnr_taken(cfg, state))
      state.do_not_revert = 1;
    if (base > REQ_WTR) begin
      state.wtr_running = 0;
      state.do_not_revert = 0;
    end

    state.local_request = base;
    if (state.wtr_running && state.local_request < REQ_WTR)
      state.local_request = REQ_WTR;
    else if (state.do_not_revert && state.local_request < REQ_DNR)
      state.local_request = REQ_DNR;

    // local against far end, where a far EXER beats only NR
    state.far_wins = cfg.bidirectional && state.far_seen && far_rank(state.far_request) > state.local_request
                     && !(state.far_request == REQ_EXER && state.local_request != REQ_NR);
    winner = state.far_wins ? state.far_request : state.local_request;

    // a far request above WTR that wins ends WTR and DNR
    if (state.far_wins && far_rank(state.far_request) > REQ_WTR) begin
      state.wtr_running = 0;
      state.do_not_revert = 0;
    end

    // selector
    selector = state.selector;
    if (request_selects_working(winner))
      selector = 0;
    else if (request_selects_protect(winner))
      selector = 1;
    if (state.local_request == REQ_LO || state.local_request == REQ_SFP)
      selector = 0;
    if (cfg.bidirectional && state.far_seen && (state.far_request == REQ_LO || state.far_request == REQ_SFP))
      selector = 0;
    state.selector = selector;
    state.bridge = cfg.one_to_one ? selector : 1'b1;

    // transmitted message
    if (state.far_wins) begin
      state.tx_request = REQ_RR;
      state.tx_requested = state.far_requested;
    end else begin
      state.tx_request = state.local_request;
      state.tx_requested = {7'd0, selector};
    end
    state.tx_bridged = {7'd0, state.bridge};

    state.protocol_failure = state.far_disagree_failure || bd_failure(cfg, state);
    return state;
  endfunction

  // Requested signals apart, which raises a failure after 50 ms ticks
  function automatic bit requested_disagree(group_cfg_t cfg, group_state_t state);
    return cfg.bidirectional && state.far_seen && state.far_requested != state.tx_requested;
  endfunction

  function automatic group_state_t group_command(group_cfg_t cfg, group_state_t state, int command);
    if (command == CMD_CLEAR) begin
      state.command = CMD_NONE;
      state.wtr_running = 0;
    end else if (command != CMD_NONE) begin
      state.command = command;
    end
    return group_update(cfg, state);
  endfunction

  function automatic group_state_t group_defects(group_cfg_t cfg, group_state_t state,
                                                 bit sf_working, bit sf_protect, bit sd_working, bit sd_protect);
    state.sf_working = sf_working;
    state.sf_protect = sf_protect;
    state.sd_working = sd_working;
    state.sd_protect = sd_protect;
    return group_update(cfg, state);
  endfunction

  // A far-end message that agrees clears the requested-signal failure
  function automatic group_state_t group_far_end(group_cfg_t cfg, group_state_t state,
                                                 logic [3:0] request, logic [3:0] abdr,
                                                 logic [7:0] requested, logic [7:0] bridged);
    state.far_seen = 1;
    state.far_request = request;
    state.far_abdr = abdr;
    state.far_requested = requested;
    state.far_bridged = bridged;
    state = group_update(cfg, state);
    if (!requested_disagree(cfg, state))
      state.far_disagree_failure = 0;
    return group_update(cfg, state);
  endfunction

  function automatic group_state_t group_wtr_expiry(group_cfg_t cfg, group_state_t state);
    state.wtr_running = 0;
    return group_update(cfg, state);
  endfunction

  function automatic group_state_t group_disagree_expiry(group_cfg_t cfg, group_state_t state);
    state.far_disagree_failure = requested_disagree(cfg, state);
    return group_update(cfg, state);
  endfunction

  // APS MESSAGE
  function automatic logic [47:0] aps_message(int group, group_cfg_t cfg, group_state_t state, logic [7:0] count);
    /* verilator no_inline_task */
    logic [47:0] message;
    message[47:40] = 8'(group);
    message[39] = state.wtr_running;
    message[38] = state.protocol_failure;
    message[37] = state.sd_protect;
    message[36] = state.sd_working;
    message[35] = state.sf_protect;
    message[34] = state.sf_working;
    message[33] = state.bridge;
    message[32] = state.selector;
    message[31:28] = state.tx_request;
    message[27:24] = cfg_abdr(cfg);
    message[23:16] = state.tx_requested;
    message[15:8] = state.tx_bridged;
    message[7:0] = count;
    return message;
  endfunction

  // Field-by-field difference of two messages, count excluded
  function automatic string message_diff(logic [47:0] seen, logic [47:0] expected);
    /* verilator no_inline_task */
    string text;
    text = "";
    if (seen[47:40] != expected[47:40]) text = {text, $sformatf(" group %0d/%0d", seen[47:40], expected[47:40])};
    if (seen[39] != expected[39]) text = {text, $sformatf(" wtr %0d/%0d", seen[39], expected[39])};
    if (seen[38] != expected[38]) text = {text, $sformatf(" pf %0d/%0d", seen[38], expected[38])};
    if (seen[37:34] != expected[37:34]) text = {text, $sformatf(" sd_p,sd_w,sf_p,sf_w %b/%b", seen[37:34], expected[37:34])};
    if (seen[33] != expected[33]) text = {text, $sformatf(" bridge %0d/%0d", seen[33], expected[33])};
    if (seen[32] != expected[32]) text = {text, $sformatf(" selector %0d/%0d", seen[32], expected[32])};
    if (seen[31:28] != expected[31:28]) text = {text, $sformatf(" request %0d/%0d", seen[31:28], expected[31:28])};
    if (seen[27:24] != expected[27:24]) text = {text, $sformatf(" abdr %b/%b", seen[27:24], expected[27:24])};
    if (seen[23:16] != expected[23:16]) text = {text, $sformatf(" requested %0d/%0d", seen[23:16], expected[23:16])};
    if (seen[15:8] != expected[15:8]) text = {text, $sformatf(" bridged %0d/%0d", seen[15:8], expected[15:8])};
    return text;
  endfunction

  // GROUP STATUS REGISTER
  localparam logic [31:0] STATUS_CHECKED = 32'h00FF_F0FF;   // all but hold-off running and alignment defect

  function automatic logic [31:0] group_status(group_cfg_t cfg, group_state_t state);
    /* verilator no_inline_task */
    logic [31:0] word;
    word = '0;
    word[0] = state.selector;
    word[1] = state.bridge;
    word[2] = state.sf_working;
    word[3] = state.sf_protect;
    word[4] = state.sd_working;
    word[5] = state.sd_protect;
    word[6] = state.protocol_failure;
    word[7] = state.wtr_running;
    word[15:12] = state.tx_request;
    word[19:16] = state.far_request;
    word[20] = state.far_seen;
    word[23:21] = 3'(state.command);
    return word;
  endfunction

  // SELECTED STREAM
  typedef enum int { SOURCE_WORKING = 0, SOURCE_PROTECT = 1, SOURCE_EITHER = 2 } source_t;

  // Copy that a pair must come from, by alignment mode and group selector.
  // A slot that is disabled, or whose group is disabled, stays on working.
  function automatic source_t expected_source(logic [1:0] mode, bit group_active, bit selector);
    case (mode)
      MODE_WORKING: return SOURCE_WORKING;
      MODE_PROTECT: return SOURCE_PROTECT;
      MODE_ALIGNED: return (group_active && selector) ? SOURCE_PROTECT : SOURCE_WORKING;
      default: return SOURCE_EITHER;
    endcase
  endfunction

  // Each copy counts only the pairs it carried, so the STATUS offset moves by
  // the pairs skipped on either copy.
  function automatic logic [10:0] expected_offset(int skipped_working, int skipped_protect);
    return 11'(skipped_protect - skipped_working);
  endfunction

  // Bits of 66b blocks per ns over a window
  function automatic real block_gbps(longint pairs, longint cycles, real period_ns);
    return (pairs * 132.0) / (cycles * period_ns);
  endfunction

endpackage
