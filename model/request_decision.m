const
  TAGS: 4;                -- two packets on each VL meet on the shared request
  SHARED_REQUESTS: 1;
  ARBITER_DELAY: 1;       -- cycles from the request until the arbiter may grant, less one

type
  tag_t: 0..TAGS-1;
  tag_count_t: 0..TAGS;
  vl_t: 0..1;
  count_t: 0..1+SHARED_REQUESTS;
  shared_t: 0..SHARED_REQUESTS;
  delay_t: 0..ARBITER_DELAY-1;
  grant_t: enum {NO_GRANT, GRANT_VL0, GRANT_VL1};

  event_t: enum {NOTHING, ARRIVE_VL0, ARRIVE_VL1, STORE,
                 RESPONSE_FIRST, LEAVE_VL0, LEAVE_VL1, STOP_TRAFFIC};
  done_t: 0..TAGS;        -- TAGS for no lookup result

  tag_record: record
    used: boolean;
    vl: vl_t;
    stored: boolean;
    resolved: boolean;
    route: boolean;
    result: tag_t;          -- result RAM word, here the tag the route was looked up for
    sent: boolean;          -- request left the port
    granted: boolean;
  end;

  flight_record: record
    valid: boolean;
    vl: vl_t;
  end;

  state_t: record
    -- tags and VL queues
    tag: array [tag_t] of tag_record;
    queue: array [vl_t] of array [tag_t] of tag_t;
    queue_length: array [vl_t] of tag_count_t;
    request_pointer: array [vl_t] of tag_count_t;
    unstored: array [tag_t] of tag_t;
    unstored_length: tag_count_t;

    -- candidates and the result RAM
    candidate_valid: array [vl_t] of boolean;
    candidate_bypass: array [vl_t] of boolean;
    bypass_tag: tag_t;
    bypass_result: tag_t;         -- copy of lk_done
    result_busy: boolean;
    result_valid: boolean;
    result_word: tag_t;
    taken_vl: vl_t;
    taken_tag: tag_t;

    -- egress decision and outstanding requests
    take_last: array [vl_t] of boolean;
    round_robin: boolean;         -- VL 1 goes first
    read_open: array [vl_t] of boolean;
    outstanding: array [vl_t] of count_t;
    nonzero: array [vl_t] of boolean;
    shared_used: shared_t;
    shared_room: boolean;
    order: array [vl_t] of array [tag_t] of tag_t;
    order_length: array [vl_t] of tag_count_t;
    order_push: flight_record;    -- written one cycle after the request
    order_tag: tag_t;

    -- arbiter
    flight: array [delay_t] of flight_record;
    waiting: array [vl_t] of count_t;
    grant: flight_record;         -- grant input flop of the port

    draining: boolean;
    idle_toggle: boolean;
  end;

var
  s: state_t;

-- CLEARING

procedure clear_tag(var packet: tag_record);
begin
  undefine packet;
  packet.used := false;
end;

procedure clear_flight(var flight: flight_record);
begin
  flight.valid := false;
  undefine flight.vl;
end;

-- PACKET ORDER

function dropped(n: state_t; t: tag_t): boolean;
begin
  return n.tag[t].resolved & !n.tag[t].route;
end;

-- A request may leave only when every packet ahead of it in its VL queue has
-- sent its request already or is dropped.
function older_waiting(n: state_t; t: tag_t): boolean;
var v: vl_t; found: boolean; older: boolean; u: tag_t;
begin
  v := n.tag[t].vl;
  found := false;
  older := false;
  for i: tag_t do
    if i < n.queue_length[v] & !found then
      u := n.queue[v][i];
      if u = t then
        found := true;
      elsif !n.tag[u].sent & !dropped(n, u) then
        older := true;
      end;
    end;
  end;
  return older;
end;

-- The oldest packet of a VL whose request has left and has no grant yet
function oldest_requested(n: state_t; v: vl_t): tag_t;
var u: tag_t; found: boolean; oldest: tag_t;
begin
  found := false;
  for i: tag_t do
    if i < n.queue_length[v] & !found then
      u := n.queue[v][i];
      if n.tag[u].sent & !n.tag[u].granted then
        found := true;
        oldest := u;
      end;
    end;
  end;
  assert found "no request waits for this grant";
  return oldest;
end;

procedure request_leaves(var n: state_t; v: vl_t; t: tag_t; result: tag_t);
var total: 0..2*(1+SHARED_REQUESTS); shared: 0..2*SHARED_REQUESTS;
begin
  assert n.tag[t].used & n.tag[t].vl = v & !n.tag[t].sent "request for a packet not waiting";
  assert n.tag[t].resolved & n.tag[t].route & result = t "request with another packet's route";
  assert !older_waiting(n, t) "requests of one VL out of order";
  n.tag[t].sent := true;
  n.flight[0].valid := true;
  n.flight[0].vl := v;

  -- limits the arbiter holds the port to
  total := 0;
  shared := 0;
  for w: vl_t do
    total := 0;
    for u: tag_t do
      if n.tag[u].used & n.tag[u].vl = w & n.tag[u].sent & !n.tag[u].granted then
        total := total + 1;
      end;
    end;
    assert total <= 1 + SHARED_REQUESTS "requests of one VL over its limit";
    if total > 1 then
      shared := shared + total - 1;
    end;
  end;
  assert shared <= SHARED_REQUESTS "shared requests over their limit";
end;

-- ONE CYCLE

function event_allowed(e: event_t): boolean;
var v: vl_t; h: tag_t;
begin
  switch e
  case ARRIVE_VL0, ARRIVE_VL1:
    return !s.draining & exists u: tag_t do !s.tag[u].used end;
  case STORE:
    return s.unstored_length > 0;
  case LEAVE_VL0, LEAVE_VL1:
    v := (e = LEAVE_VL0 ? 0 : 1);
    if s.queue_length[v] = 0 then
      return false;
    end;
    h := s.queue[v][0];
    return s.tag[h].granted | (s.tag[h].stored & dropped(s, h));
  case STOP_TRAFFIC:
    return !s.draining;
  else
    return true;
  end;
end;

procedure cycle(e: event_t; d: done_t; route: boolean; g: grant_t);
var
  n: state_t;
  done_valid: boolean;
  done_tag: tag_t;
  done_route: boolean;
  new_tag: tag_t;
  new_vl: vl_t;
  placed: boolean;
  launch_response: boolean;
  has_outstanding: array [vl_t] of boolean;
  can_request: array [vl_t] of boolean;
  eligible_bypass: array [vl_t] of boolean;
  eligible_normal: array [vl_t] of boolean;
  take_bypass: boolean;
  take_normal: boolean;
  take_valid: boolean;
  take: array [vl_t] of boolean;
  pick: vl_t;
  bypass_vl: vl_t;
  grant_pop: boolean;
  grant_vl: vl_t;
  take_same: boolean;
  shared_pending: boolean;
  shared_next: 0..SHARED_REQUESTS+1;
  down: boolean;
  result_read: boolean;
  pointer: tag_t;
  ready: boolean;
  skip: boolean;
  found: boolean;
  t: tag_t;
  v: vl_t;
begin
  n := s;

  -- LOOKUP RESULT
  done_valid := d != TAGS;
  if done_valid then
    done_tag := d;
  end;
  if done_valid then
    done_route := route;
    n.tag[done_tag].resolved := true;
    n.tag[done_tag].route := done_route;
    if done_route then
      n.tag[done_tag].result := done_tag;
    end;
  end;

  -- NEW PACKET
  if e = ARRIVE_VL0 | e = ARRIVE_VL1 then
    new_vl := (e = ARRIVE_VL0 ? 0 : 1);
    placed := false;
    for u: tag_t do
      if !placed & !s.tag[u].used then
        new_tag := u;
        placed := true;
      end;
    end;
    n.tag[new_tag].used := true;
    n.tag[new_tag].vl := new_vl;
    n.tag[new_tag].stored := false;
    n.tag[new_tag].resolved := false;
    n.tag[new_tag].sent := false;
    n.tag[new_tag].granted := false;
    n.queue[new_vl][s.queue_length[new_vl]] := new_tag;
    n.queue_length[new_vl] := s.queue_length[new_vl] + 1;
    n.unstored[s.unstored_length] := new_tag;
    n.unstored_length := s.unstored_length + 1;
  end;

  -- GRANT
  grant_pop := s.grant.valid & s.nonzero[s.grant.vl];
  if s.grant.valid then
    grant_vl := s.grant.vl;
    assert grant_pop "grant of a VL without a counted request";
    assert s.order_length[grant_vl] > 0 "grant before its order entry";
    t := s.order[grant_vl][0];
    assert t = oldest_requested(s, grant_vl) "grant serves another packet than the oldest";
    n.tag[t].granted := true;
    for i: tag_t do
      if i + 1 < s.order_length[grant_vl] then
        n.order[grant_vl][i] := s.order[grant_vl][i + 1];
      end;
    end;
    n.order_length[grant_vl] := s.order_length[grant_vl] - 1;
    undefine n.order[grant_vl][n.order_length[grant_vl]];
  end;

  -- DECISION
  launch_response := e = RESPONSE_FIRST & !s.result_valid;
  for w: vl_t do
    has_outstanding[w] := s.nonzero[w] | s.take_last[w];
    can_request[w] := !has_outstanding[w] | s.shared_room;
    eligible_bypass[w] := s.candidate_bypass[w] & can_request[w] & !s.read_open[w];
    eligible_normal[w] := s.candidate_valid[w] & can_request[w];
  end;
  take_bypass := !launch_response & !s.result_valid & (eligible_bypass[0] | eligible_bypass[1]);
  take_normal := !launch_response & !take_bypass & !s.result_busy
                 & (eligible_normal[0] | eligible_normal[1]);
  take_valid := take_bypass | take_normal;
  if eligible_normal[1] & s.round_robin then
    pick := 1;
  elsif eligible_normal[0] then
    pick := 0;
  else
    pick := 1;
  end;
  bypass_vl := (eligible_bypass[0] ? 0 : 1);
  for w: vl_t do
    take[w] := (take_bypass & eligible_bypass[w]) | (take_normal & pick = w);
  end;

  -- A request leaves from the flop after its decision, or two cycles
  -- after the decision through the result RAM.
  for i: delay_t do
    if i > 0 then
      n.flight[i] := s.flight[i - 1];
    end;
  end;
  clear_flight(n.flight[0]);
  if s.flight[ARBITER_DELAY - 1].valid then
    n.waiting[s.flight[ARBITER_DELAY - 1].vl] := s.waiting[s.flight[ARBITER_DELAY - 1].vl] + 1;
  end;

  clear_flight(n.order_push);
  undefine n.order_tag;
  if s.result_valid then
    request_leaves(n, s.taken_vl, s.taken_tag, s.result_word);
    n.order_push.valid := true;
    n.order_push.vl := s.taken_vl;
    n.order_tag := s.taken_tag;
  elsif take_bypass then
    request_leaves(n, bypass_vl, s.bypass_tag, s.bypass_result);
    n.order_push.valid := true;
    n.order_push.vl := bypass_vl;
    n.order_tag := s.bypass_tag;
  end;
  if s.order_push.valid then
    n.order[s.order_push.vl][n.order_length[s.order_push.vl]] := s.order_tag;
    n.order_length[s.order_push.vl] := n.order_length[s.order_push.vl] + 1;
  end;

  -- OUTSTANDING REQUESTS
  -- The counters take a decision one cycle late, and the registered room
  -- counts the decision of the cycle as shared.
  shared_pending := (s.take_last[0] & s.nonzero[0]) | (s.take_last[1] & s.nonzero[1]);
  take_same := grant_pop & s.take_last[grant_vl];
  shared_next := s.shared_used;
  if shared_pending & !take_same then
    shared_next := shared_next + 1;
  end;
  if grant_pop & s.outstanding[grant_vl] > 1 & !take_same then
    shared_next := shared_next - 1;
  end;
  assert shared_next <= SHARED_REQUESTS "shared request counter overflows";
  n.shared_used := shared_next;
  n.shared_room := shared_next != SHARED_REQUESTS
                   & !(take_valid & shared_next = SHARED_REQUESTS - 1);
  for w: vl_t do
    down := grant_pop & grant_vl = w;
    assert s.outstanding[w] + (s.take_last[w] ? 1 : 0) - (down ? 1 : 0) <= 1 + SHARED_REQUESTS
      "request counter of a VL overflows";
    n.outstanding[w] := s.outstanding[w] + (s.take_last[w] ? 1 : 0) - (down ? 1 : 0);
    n.nonzero[w] := n.outstanding[w] != 0;
    n.take_last[w] := take[w];
  end;
  if s.take_last[0] then
    n.round_robin := true;
  elsif s.take_last[1] then
    n.round_robin := false;
  end;

  -- RESULT RAM
  -- Writes win, and a read waits for a free cycle.
  result_read := s.result_busy & !done_valid;
  n.result_valid := result_read;
  if result_read then
    n.result_word := s.tag[s.taken_tag].result;
  else
    undefine n.result_word;
  end;
  if take_normal then
    n.result_busy := true;
    n.taken_vl := pick;
    n.taken_tag := s.queue[pick][s.request_pointer[pick]];
    for w: vl_t do
      n.read_open[w] := take[w];
    end;
  elsif result_read then
    n.result_busy := false;
  end;
  if s.result_valid & !take_normal then
    for w: vl_t do
      n.read_open[w] := false;
    end;
  end;
  if !n.result_busy & !n.result_valid then
    undefine n.taken_vl;
    undefine n.taken_tag;
  end;

  -- CANDIDATES
  -- The flags are one cycle old. A lookup done in this cycle makes its
  -- packet a bypass candidate in the next.
  for w: vl_t do
    n.candidate_valid[w] := false;
    n.candidate_bypass[w] := false;
    if s.request_pointer[w] < s.queue_length[w] then
      pointer := s.queue[w][s.request_pointer[w]];
      skip := s.tag[pointer].stored & dropped(s, pointer);
      found := done_valid & done_tag = pointer;
      ready := !take[w] & s.tag[pointer].stored;
      n.candidate_valid[w] := ready & s.tag[pointer].resolved & s.tag[pointer].route;
      n.candidate_bypass[w] := ready & found & done_route;
      if skip | take[w] then
        n.request_pointer[w] := s.request_pointer[w] + 1;
      end;
    end;
  end;
  if done_valid & done_route then
    n.bypass_tag := done_tag;
    n.bypass_result := done_tag;
  else
    undefine n.bypass_tag;
    undefine n.bypass_result;
  end;

  -- ARBITER GRANTS
  if g = NO_GRANT then
    clear_flight(n.grant);
  else
    v := (g = GRANT_VL0 ? 0 : 1);
    n.waiting[v] := n.waiting[v] - 1;
    n.grant.valid := true;
    n.grant.vl := v;
  end;

  -- PACKETS STORED AND LEAVING
  if e = STORE then
    n.tag[s.unstored[0]].stored := true;
    for i: tag_t do
      if i + 1 < n.unstored_length then
        n.unstored[i] := n.unstored[i + 1];
      end;
    end;
    n.unstored_length := n.unstored_length - 1;
    undefine n.unstored[n.unstored_length];
  end;

  if e = LEAVE_VL0 | e = LEAVE_VL1 then
    v := (e = LEAVE_VL0 ? 0 : 1);
    t := s.queue[v][0];
    for i: tag_t do
      if i + 1 < n.queue_length[v] then
        n.queue[v][i] := n.queue[v][i + 1];
      end;
    end;
    n.queue_length[v] := n.queue_length[v] - 1;
    undefine n.queue[v][n.queue_length[v]];
    assert n.request_pointer[v] > 0 "packet leaves before its request";
    n.request_pointer[v] := n.request_pointer[v] - 1;
    clear_tag(n.tag[t]);
  end;

  if e = STOP_TRAFFIC then
    n.draining := true;
  end;

  s := n;
end;

function grant_allowed(g: grant_t): boolean;
begin
  return g = NO_GRANT | (g = GRANT_VL0 & s.waiting[0] > 0) | (g = GRANT_VL1 & s.waiting[1] > 0);
end;

ruleset e: event_t; g: grant_t do
  rule "cycle"
    event_allowed(e) & grant_allowed(g)
  ==>
  begin
    cycle(e, TAGS, false, g);
  end;
end;

ruleset d: tag_t; route: boolean; g: grant_t do
  rule "cycle with a lookup result"
    s.tag[d].used & !s.tag[d].resolved & grant_allowed(g)
  ==>
  begin
    cycle(NOTHING, d, route, g);
  end;
end;

-- DRAIN

rule "drained"
  s.draining & forall t: tag_t do !s.tag[t].used end
==>
begin
  s.idle_toggle := !s.idle_toggle;
end;

-- START

startstate "after initialization"
begin
  undefine s;
  for t: tag_t do
    clear_tag(s.tag[t]);
  end;
  for v: vl_t do
    s.queue_length[v] := 0;
    s.request_pointer[v] := 0;
    s.candidate_valid[v] := false;
    s.candidate_bypass[v] := false;
    s.take_last[v] := false;
    s.read_open[v] := false;
    s.outstanding[v] := 0;
    s.nonzero[v] := false;
    s.order_length[v] := 0;
    s.waiting[v] := 0;
  end;
  s.unstored_length := 0;
  s.result_busy := false;
  s.result_valid := false;
  s.round_robin := false;
  s.shared_used := 0;
  s.shared_room := true;
  clear_flight(s.order_push);
  for i: delay_t do
    clear_flight(s.flight[i]);
  end;
  clear_flight(s.grant);
  s.draining := false;
  s.idle_toggle := false;
end;

-- PROPERTIES

invariant "shared requests counted once"
  s.shared_used = (s.outstanding[0] > 1 ? s.outstanding[0] - 1 : 0)
                  + (s.outstanding[1] > 1 ? s.outstanding[1] - 1 : 0);

invariant "requests counted by the port agree with the arbiter"
  forall v: vl_t do
    s.outstanding[v] + (s.take_last[v] ? 1 : 0)
    >= s.waiting[v] + (s.grant.valid & s.grant.vl = v ? 1 : 0)
  end;
