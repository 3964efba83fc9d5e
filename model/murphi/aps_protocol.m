const
  NR:   0;
  DNR:  1;
  RR:   2;
  EXER: 4;
  WTR:  5;
  MS:   7;
  SD:   9;
  SF:   11;
  FS:   13;
  SFP:  14;
  LO:   15;

  CMD_NONE:  0;
  CMD_LO:    1;
  CMD_FS:    2;
  CMD_MS:    3;
  CMD_EXER:  4;
  CMD_CLEAR: 5;

type
  side_t:    scalarset(2);
  code_t:    0..15;
  signal_t:  0..1;

  message_t: record
    req:      code_t;
    reqsig:   signal_t;
  end;

  -- one-place channel that keeps the newest message
  channel_t: record
    full: boolean;
    msg:  message_t;
  end;

  end_t: record
    sf_w:       boolean;  -- defects as detected
    sf_p:       boolean;
    sd_w:       boolean;
    take_sf_w:  boolean;  -- SF on working in force after hold-off
    holdoff:    boolean;  -- hold-off running
    wtr:        boolean;  -- wait-to-restore running
    dnr:        boolean;
    command:    0..4;     -- LO, FS, MS or EXER in force
    far_req:    code_t;
    far_reqsig: signal_t;
    tx_req:     code_t;
    tx_reqsig:  signal_t;
    sel:        signal_t; -- 1 selects protect
  end;

var
  bidir:        boolean;
  revertive:    boolean;
  node:         array [side_t] of end_t;
  chan:         array [side_t] of channel_t;  -- chan[s] runs from end s to the other

-- PRIORITIES

function command_req(c: 0..4): code_t;
begin
  switch c
  case CMD_LO:   return LO;
  case CMD_FS:   return FS;
  case CMD_MS:   return MS;
  case CMD_EXER: return EXER;
  else           return NR;
  endswitch;
end;

function valid_code(c: code_t): boolean;
begin
  return c = NR | c = DNR | c = RR | c = EXER | c = WTR | c = MS |
         c = SD | c = SF | c = FS | c = SFP | c = LO;
end;

-- An RR only acknowledges, so it ranks as NR at the receiver.
function far_rank(c: code_t): code_t;
begin
  if c = RR | !valid_code(c) then
    return NR;
  endif;
  return c;
end;

function max_code(a: code_t; b: code_t): code_t;
begin
  return (a > b) ? a : b;
end;

-- ENGINE VISIT

procedure visit(var e: end_t);
var
  base:     code_t;
  local:    code_t;
  far:      code_t;
  win:      code_t;
  far_wins: boolean;
begin
  -- hold-off on SF working only, defects clear at once
  e.take_sf_w := e.take_sf_w & e.sf_w;
  if !e.holdoff & e.sf_w & !e.take_sf_w then
    e.holdoff := true;
  endif;

  -- local request without WTR and DNR
  base := command_req(e.command);
  if e.sd_w then base := max_code(base, SD); endif;
  if e.take_sf_w then base := max_code(base, SF); endif;
  if e.sf_p then base := max_code(base, SFP); endif;

  -- a winning SF or SD on working has cleared
  if (e.tx_req = SF | e.tx_req = SD) & base <= EXER then
    if revertive then
      e.wtr := true;
    else
      e.dnr := true;
    endif;
  endif;

  -- far-end DNR, shown directly or under EXER, is taken over
  if bidir & !revertive & (e.far_req = DNR | (e.far_req = EXER & e.far_reqsig = 1)) then
    e.dnr := true;
  endif;

  local := base;
  if e.dnr then local := max_code(local, DNR); endif;
  if e.wtr then local := max_code(local, WTR); endif;

  -- far end, whose EXER does not override a local DNR
  far := far_rank(e.far_req);
  far_wins := bidir & far > local & !(far = EXER & local = DNR);
  win := far_wins ? far : local;

  if win > WTR then
    e.wtr := false;
    e.dnr := false;
  endif;

  -- selector
  if win = LO | win = SFP | win = NR then
    e.sel := 0;
  elsif win = EXER then
    e.sel := e.dnr ? 1 : 0;
  else
    e.sel := 1;
  endif;

  -- transmitted fields
  if far_wins then
    e.tx_req := RR;
    e.tx_reqsig := e.far_reqsig;
  else
    e.tx_req := local;
    e.tx_reqsig := e.sel;
  endif;
end;

-- A message is due when the transmitted request or signal changes.
procedure visit_and_send(s: side_t);
var
  before: end_t;
  again:  end_t;
begin
  before := node[s];
  visit(node[s]);

  again := node[s];
  visit(again);
  assert again = node[s] "second visit without new input changes the state";

  if node[s].tx_req != before.tx_req | node[s].tx_reqsig != before.tx_reqsig then
    chan[s].full := true;
    chan[s].msg.req := node[s].tx_req;
    chan[s].msg.reqsig := node[s].tx_reqsig;
  endif;
end;

-- START

ruleset b: boolean; r: boolean do
  startstate "reset"
  begin
    bidir := b;
    revertive := r;
    for s: side_t do
      node[s].sf_w := false;
      node[s].sf_p := false;
      node[s].sd_w := false;
      node[s].take_sf_w := false;
      node[s].holdoff := false;
      node[s].wtr := false;
      node[s].dnr := false;
      node[s].command := CMD_NONE;
      node[s].far_req := NR;
      node[s].far_reqsig := 0;
      node[s].tx_req := NR;
      node[s].tx_reqsig := 0;
      node[s].sel := 0;
      chan[s].full := false;
      undefine chan[s].msg;
    endfor;
  end;
end;

-- LOCAL EVENTS

ruleset s: side_t do

  rule "SF on working changes"
  begin
    node[s].sf_w := !node[s].sf_w;
    visit_and_send(s);
  end;

  rule "SF on protect changes"
  begin
    node[s].sf_p := !node[s].sf_p;
    visit_and_send(s);
  end;

  rule "SD on working changes"
  begin
    node[s].sd_w := !node[s].sd_w;
    visit_and_send(s);
  end;

  ruleset c: 1..5 do
    rule "command"
    begin
      if c = CMD_CLEAR then
        node[s].command := CMD_NONE;
        node[s].wtr := false;
      elsif command_req(c) > command_req(node[s].command) then
        node[s].command := c;
      endif;
      visit_and_send(s);
    end;
  end;

  rule "hold-off expires"
    node[s].holdoff
  ==>
  begin
    node[s].holdoff := false;
    node[s].take_sf_w := node[s].sf_w;
    visit_and_send(s);
  end;

  rule "WTR expires"
    node[s].wtr
  ==>
  begin
    node[s].wtr := false;
    visit_and_send(s);
  end;

  -- MESSAGE ARRIVAL

  ruleset t: side_t do
    rule "receive"
      s != t & chan[t].full
    ==>
    var
      m: message_t;
    begin
      m := chan[t].msg;
      chan[t].full := false;
      undefine chan[t].msg;

      assert valid_code(m.req) "message with an unknown request";
      assert m.req != RR | bidir "RR in a unidirectional group";
      assert m.req != WTR | revertive "WTR in a non-revertive group";
      assert m.req != DNR | !revertive "DNR in a revertive group";
      assert !(m.req = LO | m.req = SFP | m.req = NR) | m.reqsig = 0 "request for working with signal 1";
      assert !(m.req = DNR | m.req = WTR | m.req = MS | m.req = SD | m.req = SF | m.req = FS) | m.reqsig = 1 "request for protect with signal 0";

      -- Unidirectional ends do not select on far-end state, so it is not kept.
      if bidir then
        node[s].far_req := m.req;
        node[s].far_reqsig := m.reqsig;
        visit_and_send(s);
      endif;
    end;
  end;

end;

-- PROPERTIES

function quiet(): boolean;
begin
  return forall s: side_t do
           !chan[s].full & !node[s].holdoff & !node[s].wtr
         end;
end;

function no_switch_request(s: side_t): boolean;
begin
  return (node[s].command = CMD_NONE | node[s].command = CMD_EXER) &
         !node[s].take_sf_w & !node[s].sf_p & !node[s].sd_w;
end;

invariant "LO or SF-P in force selects working at its own end"
  forall s: side_t do
    (node[s].command = CMD_LO | node[s].sf_p) -> node[s].sel = 0
  end;

invariant "bidirectional selectors agree when quiet"
  (bidir & quiet()) -> forall s: side_t do forall t: side_t do node[s].sel = node[t].sel end end;

invariant "LO or SF-P at either end selects working at both when quiet"
  (bidir & quiet() &
   exists s: side_t do node[s].command = CMD_LO | node[s].sf_p end)
  -> forall s: side_t do node[s].sel = 0 end;

invariant "without a switch request only DNR holds protect when quiet"
  (quiet() & forall s: side_t do no_switch_request(s) end)
  -> forall s: side_t do
       node[s].sel = ((node[s].dnr | (bidir & exists t: side_t do node[t].dnr end)) ? 1 : 0)
     end;

liveness "quiet state reachable"
  quiet();
