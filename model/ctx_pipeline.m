const
  CONTEXTS: 2;
  PSN_COUNT: 4;
  FORWARD_R_FROM_W: true;
  FORWARD_R_FROM_W2: true;
  FORWARD_C_FROM_W: true;
  W_BEFORE_W2: true;

type
  direction_t: 0..1;
  ctx_t: 0..CONTEXTS-1;
  psn_t: 0..PSN_COUNT-1;
  slot_t: record
    busy: boolean;
    ctx: ctx_t;
    change: boolean;
    write: boolean;
    wdata: psn_t;
    expect: psn_t;
    data: psn_t;
  end;
  header_t: record
    valid: boolean;
    ctx: ctx_t;
    change: boolean;
  end;
  result_t: record
    valid: boolean;
    ctx: ctx_t;
    data: psn_t;
  end;

var
  odd: boolean;
  header: array [direction_t] of header_t;
  scan_ctx: ctx_t;
  cfg_pend: boolean;
  cfg_write: boolean;
  cfg_ctx: ctx_t;
  cfg_wdata: psn_t;

  stage_r: slot_t;
  stage_c: slot_t;
  w: result_t;
  w2: result_t;
  ram: array [ctx_t] of psn_t;

  sequential: array [ctx_t] of psn_t;

function checked(old: psn_t; slot: slot_t): psn_t;
begin
  if slot.write then
    return slot.wdata;
  end;
  return (old + 1) % PSN_COUNT;
end;

procedure idle_slot(var slot: slot_t);
begin
  undefine slot;
  slot.busy := false;
end;

procedure idle_result(var result: result_t);
begin
  undefine result;
  result.valid := false;
end;

-- shift every npsn of a context by the same amount, so the sequential one is 0
procedure rotate(var value: psn_t; base: psn_t);
begin
  if !isundefined(value) then
    value := (value + PSN_COUNT - base) % PSN_COUNT;
  end;
end;

procedure rotate_slot(var slot: slot_t; ctx: ctx_t; base: psn_t);
begin
  if slot.busy & slot.ctx = ctx then
    rotate(slot.wdata, base);
    rotate(slot.expect, base);
    rotate(slot.data, base);
  end;
end;

procedure rotate_result(var result: result_t; ctx: ctx_t; base: psn_t);
begin
  if result.valid & result.ctx = ctx then
    rotate(result.data, base);
  end;
end;

procedure normalize();
var base: psn_t;
begin
  for c: ctx_t do
    base := sequential[c];
    rotate_slot(stage_r, c, base);
    rotate_slot(stage_c, c, base);
    rotate_result(w, c, base);
    rotate_result(w2, c, base);
    rotate(ram[c], base);
    if cfg_pend & cfg_ctx = c then
      rotate(cfg_wdata, base);
    end;
    sequential[c] := 0;
  end;
end;

-- one clock cycle, the new slot enters I
procedure clock(ctx: ctx_t; change: boolean; write: boolean; wdata: psn_t);
var
  next_r: slot_t;
  next_c: slot_t;
  next_w: result_t;
  seen: psn_t;
begin
  -- C: check and update
  idle_result(next_w);
  if stage_c.busy then
    undefine seen;
    if FORWARD_C_FROM_W & w.valid & w.ctx = stage_c.ctx then
      seen := w.data;
    elsif !isundefined(stage_c.data) then
      seen := stage_c.data;
    end;
    assert !isundefined(seen) "slot sees undefined macro data";
    assert seen = stage_c.expect "slot sees the sequential context";
    if stage_c.change then
      next_w.valid := true;
      next_w.ctx := stage_c.ctx;
      next_w.data := checked(seen, stage_c);
    end;
  end;

  -- R: forward over the macro read data
  next_c := stage_r;
  if stage_r.busy then
    if W_BEFORE_W2 then
      if FORWARD_R_FROM_W & w.valid & w.ctx = stage_r.ctx then
        next_c.data := w.data;
      elsif FORWARD_R_FROM_W2 & w2.valid & w2.ctx = stage_r.ctx then
        next_c.data := w2.data;
      end;
    else
      if FORWARD_R_FROM_W2 & w2.valid & w2.ctx = stage_r.ctx then
        next_c.data := w2.data;
      elsif FORWARD_R_FROM_W & w.valid & w.ctx = stage_r.ctx then
        next_c.data := w.data;
      end;
    end;
  end;

  -- I: new slot against the sequential machine
  undefine next_r;
  next_r.busy := true;
  next_r.ctx := ctx;
  next_r.change := change;
  next_r.write := write;
  if write then
    next_r.wdata := wdata;
  end;
  next_r.expect := sequential[ctx];
  if change then
    sequential[ctx] := checked(sequential[ctx], next_r);
  end;

  -- a read and a write of one entry in one cycle give undefined data
  if w.valid & w.ctx = ctx then
    undefine next_r.data;
  else
    next_r.data := ram[ctx];
  end;

  -- W: macro write, W moves to W2
  if w.valid then
    ram[w.ctx] := w.data;
  end;
  w2 := w;
  w := next_w;
  stage_c := next_c;
  stage_r := next_r;
  odd := !odd;
  normalize();
end;

startstate "cleared"
  odd := false;
  for d: direction_t do
    undefine header[d];
    header[d].valid := false;
  end;
  scan_ctx := 0;
  cfg_pend := false;
  undefine cfg_write;
  undefine cfg_ctx;
  undefine cfg_wdata;
  idle_slot(stage_r);
  idle_slot(stage_c);
  idle_result(w);
  idle_result(w2);
  for c: ctx_t do
    ram[c] := 0;
    sequential[c] := 0;
  end;
end;

-- direction 0 has the even cycles, direction 1 the odd ones
function direction(): direction_t;
begin
  return odd ? 1 : 0;
end;

rule "header slot"
  header[direction()].valid
==>
var d: direction_t;
begin
  d := direction();
  clock(header[d].ctx, header[d].change, false, 0);
  undefine header[d];
  header[d].valid := false;
end;

rule "idle slot to the context access"
  !header[direction()].valid & cfg_pend
==>
begin
  clock(cfg_ctx, cfg_write, cfg_write, cfg_write ? cfg_wdata : 0);
  cfg_pend := false;
  undefine cfg_write;
  undefine cfg_ctx;
  undefine cfg_wdata;
end;

ruleset change: boolean do
  rule "idle slot to the scanner"
    !header[direction()].valid & !cfg_pend
  ==>
  begin
    clock(scan_ctx, change, false, 0);
    scan_ctx := (scan_ctx + 1) % CONTEXTS;
  end;
end;

ruleset d: direction_t; ctx: ctx_t; change: boolean do
  rule "header reaches the queue head"
    !header[d].valid
  ==>
  begin
    header[d].valid := true;
    header[d].ctx := ctx;
    header[d].change := change;
  end;
end;

ruleset write: boolean; ctx: ctx_t; wdata: psn_t do
  rule "host asks for a context access"
    !cfg_pend & (write | wdata = 0)
  ==>
  begin
    cfg_pend := true;
    cfg_write := write;
    cfg_ctx := ctx;
    if write then
      cfg_wdata := wdata;
    end;
  end;
end;

-- properties
invariant "macro holds the sequential context once the pipeline drains"
  (stage_r.busy & stage_r.change) | (stage_c.busy & stage_c.change) | w.valid
  | forall c: ctx_t do ram[c] = sequential[c] end;

liveness "a waiting context access is served"
  !cfg_pend;
