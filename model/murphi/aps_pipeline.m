const
  ROWS:   64;
  GROUPS: 3;   -- groups modelled, the round robin visits these only
  IDS:    4;   -- issue numbers count modulo this

type
  row_t:   0..ROWS - 1;
  group_t: 0..GROUPS - 1;
  id_t:    0..IDS - 1;
  rx_t:    0..GROUPS;          -- GROUPS means no far-end message
  write_t: 0..GROUPS;          -- GROUPS means no command write

  -- abstract row: update count and tag of the last writer
  cell_t: record
    known:   boolean;
    count:   id_t;
    tag:     id_t;
  end;

  stage_t: record
    valid:   boolean;
    group:   group_t;
    seq:     id_t;       -- issue number of this group
    near:    boolean;    -- group was in compute when issued
    far:     boolean;    -- group was in write when issued
  end;

var
  ram:       array [row_t] of cell_t;
  rdata:     cell_t;     -- register file output, one cycle after the address
  sweeping:  boolean;
  sweep_row: row_t;

  rx_valid:  boolean;    -- far-end message held for issue
  rx_group:  group_t;
  rr:        group_t;

  compute:   stage_t;
  write:     stage_t;
  write_row: cell_t;
  last_row:  cell_t;     -- row written on the previous edge

  tick_pend: array [group_t] of boolean;
  cmd_pend:  array [group_t] of boolean;

  -- checks only
  issued:    array [group_t] of id_t;
  ticks_owed: array [group_t] of 0..2;     -- ticks not yet taken by a visit
  cmd_taken: array [group_t] of boolean;   -- newest command written has been taken
  first:     boolean;                      -- no issue yet since reset

function zero_cell(): cell_t;
var
  c: cell_t;
begin
  c.known := true;
  c.count := 0;
  c.tag := 0;
  return c;
end;

function prev(i: id_t): id_t;
begin
  return (i + IDS - 1) % IDS;
end;

function next(i: id_t): id_t;
begin
  return (i + 1) % IDS;
end;

procedure clear_stage(var s: stage_t);
begin
  s.valid := false;
  undefine s.group;
  undefine s.seq;
  undefine s.near;
  undefine s.far;
end;

procedure reset_core();
begin
  rdata.known := false;
  undefine rdata.count;
  undefine rdata.tag;
  sweeping := true;
  sweep_row := 0;
  rx_valid := false;
  undefine rx_group;
  rr := 0;
  clear_stage(compute);
  clear_stage(write);
  undefine write_row;
  undefine last_row;
  first := true;
  for g: group_t do
    tick_pend[g] := false;
    cmd_pend[g] := false;
    issued[g] := 0;
    ticks_owed[g] := 0;
    cmd_taken[g] := true;
  endfor;
end;

startstate "power-on"
begin
  for r: row_t do
    ram[r].known := false;
    undefine ram[r].count;
    undefine ram[r].tag;
  endfor;
  reset_core();
end;

-- CLOCK EDGE

ruleset rx_in: rx_t; tick: boolean; cmd_write: write_t do
  rule "clock"
    -- Ticks come further apart than one round of visits.
    (!tick | forall g: group_t do
               !tick_pend[g] | (!sweeping & g = (rx_valid ? rx_group : rr))
             end) &
    (cmd_write = GROUPS | !sweeping)
  ==>
  var
    base:         cell_t;
    result:       cell_t;
    issue:        boolean;
    was_sweeping: boolean;
    issue_group:  group_t;
    next_stage:   stage_t;
  begin
    -- compute, row from the stage that still holds it
    if compute.valid then
      if compute.near then
        base := write_row;
      elsif compute.far then
        base := last_row;
      else
        base := rdata;
      endif;
      assert base.known "group row read before it was written";
      assert base.count = prev(compute.seq) "update lost or applied twice";
      assert base.tag = prev(compute.seq) "row last written by another update";
      result := base;
      result.count := next(base.count);
      result.tag := compute.seq;
    else
      undefine result;
    endif;

    -- issue, far-end message ahead of the round robin
    was_sweeping := sweeping;
    issue := !sweeping;
    if issue then
      issue_group := rx_valid ? rx_group : rr;
      assert !first | forall r: row_t do ram[r] = zero_cell() end "row not cleared before the first issue";
      first := false;

      next_stage.valid := true;
      next_stage.group := issue_group;
      next_stage.seq := next(issued[issue_group]);
      next_stage.near := compute.valid & compute.group = issue_group;
      next_stage.far := write.valid & write.group = issue_group;
      issued[issue_group] := next(issued[issue_group]);

      -- Same-edge read of a row being written returns the old row.
      rdata := ram[issue_group];

      -- command and tick taken
      if tick_pend[issue_group] then
        ticks_owed[issue_group] := ticks_owed[issue_group] - 1;
      endif;
      if cmd_pend[issue_group] then
        assert !cmd_taken[issue_group] "command taken twice";
        cmd_taken[issue_group] := true;
      endif;
      tick_pend[issue_group] := false;
      cmd_pend[issue_group] := false;
      if !rx_valid then
        rr := (rr + 1) % GROUPS;
      endif;
    else
      clear_stage(next_stage);
      rdata.known := false;
      undefine rdata.count;
      undefine rdata.tag;
    endif;

    -- write port, sweep first
    if sweeping then
      ram[sweep_row] := zero_cell();
    elsif write.valid then
      ram[write.group] := write_row;
    endif;

    -- advance
    if write.valid then
      last_row := write_row;
    else
      undefine last_row;
    endif;
    write := compute;
    write_row := result;
    compute := next_stage;

    if sweeping then
      if sweep_row = ROWS - 1 then
        sweeping := false;
      else
        sweep_row := sweep_row + 1;
      endif;
    endif;

    -- inputs, set over the clear above
    if tick then
      for g: group_t do
        tick_pend[g] := true;
        ticks_owed[g] := ticks_owed[g] + 1;
      endfor;
    endif;
    if cmd_write != GROUPS then
      cmd_pend[cmd_write] := true;
      cmd_taken[cmd_write] := false;
    endif;
    if rx_in != GROUPS & !was_sweeping then
      rx_valid := true;
      rx_group := rx_in;
    else
      rx_valid := false;
      undefine rx_group;
    endif;
  end;
end;

rule "reset"
begin
  -- The write in flight still reaches the register file.
  if write.valid & !sweeping then
    ram[write.group] := write_row;
  endif;
  reset_core();
end;

-- PROPERTIES

invariant "settled rows hold every update"
  !sweeping ->
  forall g: group_t do
    ((!compute.valid | compute.group != g) & (!write.valid | write.group != g))
    -> ram[g].count = issued[g] & ram[g].tag = issued[g]
  end;

invariant "no tick lost"
  forall g: group_t do
    ticks_owed[g] = (tick_pend[g] ? 1 : 0)
  end;

invariant "no command lost"
  forall g: group_t do
    cmd_pend[g] | cmd_taken[g]
  end;
