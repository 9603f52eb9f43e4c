const
  PSN_COUNT: 8;
  HALF: 4;
  MAX_OUT: 2;
  LINK_CAP: 2;
  RNR_LIMIT: 1;
  RETRY_LIMIT: 1;
  LOSS_BEFORE_TAP: false;
  LOSS_AFTER_TAP: true;
  DUP_BEFORE_TAP: true;

  -- legal traces that the interface rules flag
  EXCUSE_LOST_RNR: true;
  EXCUSE_COPIED_REQUEST: true;

  -- false keeps absolute PSNs, for readable traces
  ROTATE: true;

type
  psn_t: 0..PSN_COUNT-1;
  kind_t: enum { SEND_ONLY, READ_REQ, ACK, NAK_SEQ, NAK_RNR, READ_FIRST, READ_LAST, READ_ONLY };
  op_t: enum { OP_SEND, OP_READ1, OP_READ2, OP_READ2_TAIL };
  event_t: enum { NONE, REQ_GAP, RTX_BAD, ACK_UNSENT, ACK_READ, MSN_BAD, RNR_RETRY, UNCOVERED };
  packet_t: record
    kind: kind_t;
    psn: psn_t;
    len: 1..2;
    msn: psn_t;
    tapped: boolean;
    copy: boolean;
    counted: boolean;
    flagged: boolean;
  end;
  link_t: record
    count: 0..LINK_CAP;
    slot: array [0..LINK_CAP-1] of packet_t;
  end;

var
  req_link: link_t;
  rsp_link: link_t;

  req_npsn: psn_t;
  req_una: psn_t;
  req_ops: array [psn_t] of op_t;
  req_resending: boolean;
  req_resend: psn_t;
  req_read_part: boolean;
  req_rnr_tries: 0..RNR_LIMIT;
  req_retries: 0..RETRY_LIMIT;
  req_error: boolean;
  req_una_msn: psn_t;

  rsp_epsn: psn_t;
  rsp_msn: psn_t;
  rsp_nak_sent: boolean;
  rsp_pending: boolean;
  rsp_pending_psn: psn_t;

  chk_npsn: psn_t;
  chk_una: psn_t;
  chk_msn: psn_t;
  chk_rtx_pend: boolean;
  chk_rtx_psn: psn_t;
  chk_rd_pend: boolean;
  chk_rd_psn: psn_t;
  chk_rnr_count: 0..RNR_LIMIT;
  chk_goback: boolean;
  chk_nak_goback: boolean;
  chk_event: event_t;

  -- observer state for the excuses
  rnr_lost: boolean;

function distance(a: psn_t; b: psn_t): psn_t;
begin
  return (a - b + PSN_COUNT) % PSN_COUNT;
end;

function ahead(a: psn_t; b: psn_t): boolean;
begin
  return distance(a, b) >= 1 & distance(a, b) < HALF;
end;

function plus(a: psn_t; n: 0..PSN_COUNT): psn_t;
begin
  return (a + n) % PSN_COUNT;
end;

function minus_one(a: psn_t): psn_t;
begin
  return (a + PSN_COUNT - 1) % PSN_COUNT;
end;

function messages_before(limit: psn_t): psn_t;
var q: psn_t; count: psn_t;
begin
  count := 0;
  q := req_una;
  while q != limit do
    if req_ops[q] != OP_READ2 then
      count := plus(count, 1);
    end;
    q := plus(q, 1);
  end;
  return count;
end;

-- link fifo
procedure push(var link: link_t; kind: kind_t; psn: psn_t; len: 1..2; msn: psn_t; use_msn: boolean);
begin
  assert link.count < LINK_CAP "link overflow";
  link.slot[link.count].kind := kind;
  link.slot[link.count].psn := psn;
  link.slot[link.count].len := len;
  link.slot[link.count].tapped := false;
  if use_msn then
    link.slot[link.count].msn := msn;
  end;
  link.count := link.count + 1;
end;

procedure send_request(kind: kind_t; psn: psn_t; len: 1..2);
begin
  push(req_link, kind, psn, len, 0, false);
end;

procedure remove(var link: link_t; index: 0..LINK_CAP-1);
begin
  for i := 0 to LINK_CAP-2 do
    if i >= index & i + 1 < link.count then
      link.slot[i] := link.slot[i + 1];
    end;
  end;
  link.count := link.count - 1;
  undefine link.slot[link.count];
end;

procedure duplicate(var link: link_t; index: 0..LINK_CAP-1);
begin
  for k := LINK_CAP-1 to 1 by -1 do
    if k > index & k <= link.count then
      link.slot[k] := link.slot[k - 1];
    end;
  end;
  link.count := link.count + 1;
end;

-- checker context
procedure raise(event: event_t);
begin
  if chk_event = NONE then
    chk_event := event;
  end;
end;

procedure clear_rtx();
begin
  chk_rtx_pend := false;
  undefine chk_rtx_psn;
  undefine chk_nak_goback;
end;

procedure check_request(packet: packet_t);
var p: psn_t;
begin
  p := packet.psn;
  if p = chk_npsn | ahead(p, chk_npsn) then
    if p != chk_npsn then
      raise(REQ_GAP);
    end;
    chk_npsn := plus(p, packet.len);
    chk_msn := plus(chk_msn, 1);
    chk_goback := false;
    if packet.kind = READ_REQ & !chk_rd_pend then
      chk_rd_pend := true;
      chk_rd_psn := p;
    end;
  elsif ahead(chk_npsn, p) then
    chk_goback := true;
    if chk_rtx_pend & (p = chk_rtx_psn | ahead(p, chk_rtx_psn)) then
      if p != chk_rtx_psn & !chk_nak_goback then
        raise(RTX_BAD);
      end;
      clear_rtx();
    end;
  else
    raise(UNCOVERED);
  end;
end;

procedure set_una(p: psn_t);
begin
  assert distance(p, chk_una) <= distance(chk_npsn, chk_una) "checker una moved back";
  chk_una := p;
  if chk_rtx_pend & ahead(chk_una, chk_rtx_psn) then
    clear_rtx();
  end;
  if chk_rd_pend then
    if ahead(chk_una, chk_rd_psn) then
      chk_rd_pend := false;
      undefine chk_rd_psn;
    end;
  end;
end;

function outside(p: psn_t): boolean;
begin
  return distance(p, chk_una) >= distance(chk_npsn, chk_una);
end;

function ignored(packet: packet_t): boolean;
var p: psn_t;
begin
  p := packet.psn;
  return outside(p) & (ahead(chk_una, p) | p = minus_one(chk_una))
    | (packet.kind = NAK_SEQ | packet.kind = NAK_RNR) & p = chk_una & chk_rtx_pend & p = chk_rtx_psn;
end;

procedure check_response(packet: packet_t);
var p: psn_t;
begin
  p := packet.psn;
  if ignored(packet) then
    return;
  end;

  if outside(p) then
    raise(ACK_UNSENT);
    return;
  end;

  switch packet.kind
  case ACK:
    if chk_rd_pend & (p = chk_rd_psn | ahead(p, chk_rd_psn)) then
      raise(ACK_READ);
    else
      set_una(plus(p, 1));
      chk_rnr_count := 0;
      if ahead(packet.msn, chk_msn) then
        raise(MSN_BAD);
      end;
    end;
  case NAK_SEQ:
    set_una(p);
    chk_rtx_pend := true;
    chk_rtx_psn := p;
    chk_nak_goback := chk_goback;
    chk_rnr_count := 0;
  case NAK_RNR:
    set_una(p);
    chk_rtx_pend := true;
    chk_rtx_psn := p;
    chk_nak_goback := chk_goback;
    if chk_rnr_count = RNR_LIMIT then
      raise(RNR_RETRY);
    else
      chk_rnr_count := chk_rnr_count + 1;
    end;
  case READ_FIRST:
    set_una(p);
  case READ_LAST, READ_ONLY:
    set_una(plus(p, 1));
  else
    error "request kind on response link";
  end;
end;

-- requester
procedure req_forget();
begin
  for q: psn_t do
    if !(distance(q, req_una) < distance(req_npsn, req_una)) then
      undefine req_ops[q];
    end;
  end;
end;

procedure req_advance(p: psn_t);
var q: psn_t;
begin
  assert distance(p, req_una) <= distance(req_npsn, req_una) "requester una moved back";
  q := req_una;
  while q != p do
    if req_ops[q] != OP_READ2 then
      req_una_msn := plus(req_una_msn, 1);
    end;
    q := plus(q, 1);
  end;
  req_una := p;
  req_forget();
  if req_resending & distance(req_resend, req_una) >= distance(req_npsn, req_una) then
    req_resending := false;
    undefine req_resend;
  end;
  if req_resending & !(distance(req_resend, req_una) < distance(req_npsn, req_una)) then
    req_resend := req_una;
  end;
end;

procedure req_restart(p: psn_t);
begin
  req_advance(p);
  assert req_ops[p] != OP_READ2_TAIL "restart inside a read";
  req_resending := true;
  req_resend := p;
  req_read_part := false;
end;

procedure req_receive(packet: packet_t);
var p: psn_t; q: psn_t; read_start: psn_t; found: boolean;
begin
  p := packet.psn;
  if ahead(req_una, p) then
    return;
  end;
  assert distance(p, req_una) < distance(req_npsn, req_una) "response for a psn never sent";
  switch packet.kind
  case ACK:
    assert req_ops[p] != OP_READ2 "ack inside a read";
    found := false;
    q := req_una;
    while !found & q != plus(p, 1) do
      if req_ops[q] = OP_READ1 | req_ops[q] = OP_READ2 then
        found := true;
        read_start := q;
      end;
      q := plus(q, 1);
    end;
    if found then
      req_restart(read_start);
    else
      req_advance(plus(p, 1));
      req_rnr_tries := 0;
      req_retries := 0;
    end;
  case NAK_SEQ:
    req_restart(p);
  case NAK_RNR:
    if req_rnr_tries = RNR_LIMIT then
      req_error := true;
    else
      assert isundefined(packet.flagged) "RNR_RETRY before the requester's retry limit";
      req_rnr_tries := req_rnr_tries + 1;
      req_restart(p);
    end;
  case READ_FIRST:
    assert req_ops[p] = OP_READ2 "unexpected read first";
    req_advance(p);
    req_read_part := true;
  case READ_LAST:
    assert req_ops[p] = OP_READ2_TAIL "unexpected read last";
    if req_read_part & req_una = minus_one(p) then
      req_read_part := false;
      req_advance(plus(p, 1));
      req_retries := 0;
    else
      req_restart(minus_one(p));
    end;
  case READ_ONLY:
    assert req_ops[p] = OP_READ1 "unexpected read only";
    req_advance(plus(p, 1));
    req_retries := 0;
  else
    error "request kind at requester";
  end;
end;

-- responder
procedure rsp_answer(packet: packet_t);
var p: psn_t;
begin
  p := packet.psn;
  if packet.kind = SEND_ONLY then
    push(rsp_link, ACK, p, 1, rsp_msn, true);
  elsif packet.len = 1 then
    push(rsp_link, READ_ONLY, p, 1, rsp_msn, false);
  else
    push(rsp_link, READ_FIRST, p, 1, rsp_msn, false);
    rsp_pending := true;
    rsp_pending_psn := plus(p, 1);
  end;
end;

procedure rsp_receive(packet: packet_t);
var p: psn_t;
begin
  p := packet.psn;
  if p = rsp_epsn then
    rsp_nak_sent := false;
    rsp_epsn := plus(p, packet.len);
    rsp_msn := plus(rsp_msn, 1);
    rsp_answer(packet);
  elsif ahead(p, rsp_epsn) then
    if !rsp_nak_sent then
      rsp_nak_sent := true;
      push(rsp_link, NAK_SEQ, rsp_epsn, 1, rsp_msn, false);
    end;
  else
    assert ahead(rsp_epsn, p) "request psn outside both windows";
    rsp_answer(packet);
  end;
end;

-- rotation to requester una 0 and msn 0
procedure rotate(var value: psn_t; base: psn_t);
begin
  if !isundefined(value) then
    value := distance(value, base);
  end;
end;

procedure rotate_link(var link: link_t; base: psn_t; msn_base: psn_t);
begin
  for i := 0 to LINK_CAP-1 do
    if i < link.count then
      rotate(link.slot[i].psn, base);
      rotate(link.slot[i].msn, msn_base);
    end;
  end;
end;

procedure normalize();
var base: psn_t; msn_base: psn_t; ops: array [psn_t] of op_t;
begin
  if !ROTATE then
    return;
  end;
  base := req_una;
  msn_base := req_una_msn;
  undefine ops;
  for q: psn_t do
    if !isundefined(req_ops[plus(q, base)]) then
      ops[q] := req_ops[plus(q, base)];
    end;
  end;
  req_ops := ops;
  rotate_link(req_link, base, msn_base);
  rotate_link(rsp_link, base, msn_base);
  rotate(req_npsn, base);
  rotate(req_una, base);
  rotate(req_resend, base);
  rotate(rsp_epsn, base);
  rotate(rsp_pending_psn, base);
  rotate(chk_npsn, base);
  rotate(chk_una, base);
  rotate(chk_rtx_psn, base);
  rotate(chk_rd_psn, base);
  rotate(req_una_msn, msn_base);
  rotate(rsp_msn, msn_base);
  rotate(chk_msn, msn_base);
end;

procedure reset_all();
begin
  undefine req_link;
  undefine rsp_link;
  req_link.count := 0;
  rsp_link.count := 0;
  req_npsn := 0;
  req_una := 0;
  undefine req_ops;
  req_resending := false;
  undefine req_resend;
  req_read_part := false;
  req_rnr_tries := 0;
  req_retries := 0;
  req_error := false;
  req_una_msn := 0;
  rnr_lost := false;
  rsp_epsn := 0;
  rsp_msn := 0;
  rsp_nak_sent := false;
  rsp_pending := false;
  undefine rsp_pending_psn;
  chk_npsn := 0;
  chk_una := 0;
  chk_msn := 0;
  clear_rtx();
  chk_rd_pend := false;
  undefine chk_rd_psn;
  chk_rnr_count := 0;
  chk_goback := false;
end;

startstate "connected"
  reset_all();
  chk_event := NONE;
end;

-- requester
ruleset len: 0..2 do
  rule "requester sends a new message"
    !req_error & !req_resending & req_link.count < LINK_CAP
    & distance(req_npsn, req_una) + (len = 2 ? 2 : 1) <= MAX_OUT
  ==>
  begin
    if len = 0 then
      req_ops[req_npsn] := OP_SEND;
      send_request(SEND_ONLY, req_npsn, 1);
      req_npsn := plus(req_npsn, 1);
    elsif len = 1 then
      req_ops[req_npsn] := OP_READ1;
      send_request(READ_REQ, req_npsn, 1);
      req_npsn := plus(req_npsn, 1);
    else
      req_ops[req_npsn] := OP_READ2;
      req_ops[plus(req_npsn, 1)] := OP_READ2_TAIL;
      send_request(READ_REQ, req_npsn, 2);
      req_npsn := plus(req_npsn, 2);
    end;
  end;
end;

rule "requester retransmits"
  !req_error & req_resending & req_link.count < LINK_CAP
==>
begin
  switch req_ops[req_resend]
  case OP_SEND:
    send_request(SEND_ONLY, req_resend, 1);
    req_resend := plus(req_resend, 1);
  case OP_READ1:
    send_request(READ_REQ, req_resend, 1);
    req_resend := plus(req_resend, 1);
  case OP_READ2:
    send_request(READ_REQ, req_resend, 2);
    req_resend := plus(req_resend, 2);
  else
    error "retransmission from inside a read";
  end;
  if req_resend = req_npsn then
    req_resending := false;
    undefine req_resend;
  end;
end;

rule "requester times out"
  !req_error & req_una != req_npsn
==>
begin
  if req_retries = RETRY_LIMIT then
    req_error := true;
  else
    req_retries := req_retries + 1;
    req_restart(req_una);
  end;
  normalize();
end;

rule "requester takes a response"
  rsp_link.count > 0 & rsp_link.slot[0].tapped
==>
var packet: packet_t;
begin
  packet := rsp_link.slot[0];
  remove(rsp_link, 0);
  if !req_error then
    req_receive(packet);
  end;
  normalize();
end;

rule "host reconnects after a fatal error"
  req_error
==>
begin
  reset_all();
end;

-- responder
rule "responder sends read last"
  rsp_pending & rsp_link.count < LINK_CAP
==>
begin
  push(rsp_link, READ_LAST, rsp_pending_psn, 1, rsp_msn, false);
  rsp_pending := false;
  undefine rsp_pending_psn;
end;

rule "responder takes a request"
  !rsp_pending & rsp_link.count < LINK_CAP & req_link.count > 0 & req_link.slot[0].tapped
==>
var packet: packet_t;
begin
  packet := req_link.slot[0];
  remove(req_link, 0);
  rsp_receive(packet);
end;

-- RNR NAK for a new SEND Only
rule "responder is not ready"
  !rsp_pending & rsp_link.count < LINK_CAP & req_link.count > 0 & req_link.slot[0].tapped
  & req_link.slot[0].kind = SEND_ONLY & req_link.slot[0].psn = rsp_epsn
==>
var packet: packet_t;
begin
  packet := req_link.slot[0];
  remove(req_link, 0);
  push(rsp_link, NAK_RNR, packet.psn, 1, rsp_msn, false);
end;

-- tap
ruleset i: 0..LINK_CAP-1 do
  rule "tap sees a request"
    i < req_link.count & !req_link.slot[i].tapped & (i = 0 | req_link.slot[i - 1].tapped)
  ==>
  begin
    req_link.slot[i].tapped := true;
    check_request(req_link.slot[i]);
    if chk_event = RTX_BAD & !isundefined(req_link.slot[i].copy) & EXCUSE_COPIED_REQUEST then
      chk_event := NONE;
    end;
    undefine req_link.slot[i].copy;
  end;

  -- RNR_RETRY is judged when the requester takes the NAK
  rule "tap sees a response"
    i < rsp_link.count & !rsp_link.slot[i].tapped & (i = 0 | rsp_link.slot[i - 1].tapped)
  ==>
  begin
    if rsp_link.slot[i].kind = NAK_RNR & !ignored(rsp_link.slot[i]) & !outside(rsp_link.slot[i].psn) then
      rsp_link.slot[i].counted := true;
    end;
    rsp_link.slot[i].tapped := true;
    check_response(rsp_link.slot[i]);
    if chk_rnr_count = 0 then
      rnr_lost := false;
      for k := 0 to LINK_CAP-1 do
        if k < i then
          undefine rsp_link.slot[k].counted;
        end;
      end;
    end;
    if chk_event = RNR_RETRY then
      if !(rnr_lost & EXCUSE_LOST_RNR) then
        rsp_link.slot[i].flagged := true;
      end;
      chk_event := NONE;
    end;
  end;
end;

-- link faults
ruleset i: 0..LINK_CAP-1 do
  rule "request lost"
    i < req_link.count & (req_link.slot[i].tapped ? LOSS_AFTER_TAP : LOSS_BEFORE_TAP)
  ==>
  begin
    remove(req_link, i);
  end;

  rule "response lost"
    i < rsp_link.count & (rsp_link.slot[i].tapped ? LOSS_AFTER_TAP : LOSS_BEFORE_TAP)
  ==>
  begin
    if !isundefined(rsp_link.slot[i].counted) then
      rnr_lost := true;
      for k := 0 to LINK_CAP-1 do
        if EXCUSE_LOST_RNR & k > i & k < rsp_link.count then
          undefine rsp_link.slot[k].flagged;
        end;
      end;
    end;
    remove(rsp_link, i);
  end;

  rule "request duplicated"
    DUP_BEFORE_TAP & i < req_link.count & req_link.count < LINK_CAP & !req_link.slot[i].tapped
  ==>
  begin
    duplicate(req_link, i);
    req_link.slot[i + 1].copy := true;
  end;

  rule "response duplicated"
    DUP_BEFORE_TAP & i < rsp_link.count & rsp_link.count < LINK_CAP & !rsp_link.slot[i].tapped
  ==>
  begin
    duplicate(rsp_link, i);
  end;
end;

-- properties
invariant "checker raises no event on legal traffic"
  chk_event = NONE;

invariant "one owner of the outstanding window"
  distance(req_npsn, req_una) <= MAX_OUT
  & distance(chk_una, req_una) <= distance(rsp_epsn, req_una)
  & distance(rsp_epsn, req_una) <= distance(chk_npsn, req_una)
  & distance(chk_npsn, req_una) <= distance(req_npsn, req_una);

invariant "responder completes messages in order"
  req_error | rsp_msn = plus(req_una_msn, messages_before(rsp_epsn));
