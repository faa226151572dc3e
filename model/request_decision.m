const
  TAGS: 4;                -- one VL fills its two slots and its prepared pair
  SHARED_REQUESTS: 1;
  READS: 2;               -- result reads waiting
  PREPARED: 2;            -- prepared requests of a VL
  HOLDS: 2;               -- hold entries of the egress

type
  tag_t: scalarset(TAGS);
  position_t: 0..TAGS-1;
  tag_count_t: 0..TAGS;
  vl_t: 0..1;
  read_t: 0..READS-1;
  read_count_t: 0..READS;
  open_t: 0..READS+1;     -- reads waiting and the word on its way
  prepared_t: 0..PREPARED-1;
  prepared_count_t: 0..PREPARED;
  hold_t: 0..HOLDS-1;
  grant_t: enum {NO_GRANT, GRANT_VL0, GRANT_VL1};

  event_t: enum {NOTHING, ARRIVE_VL0, ARRIVE_VL1, STORE,
                 LEAVE_VL0, LEAVE_VL1, STOP_TRAFFIC};

  tag_record: record
    used: boolean;
    vl: vl_t;
    stored: boolean;
    resolved: boolean;
    route: boolean;
    result: tag_t;          -- result RAM word, here the tag the route was looked up for
    held: boolean;          -- route kept in a hold entry instead
    slot: hold_t;
    sent: boolean;          -- request left the port
    granted: boolean;
  end;

  flight_record: record
    valid: boolean;
    vl: vl_t;
  end;

  read_record: record
    vl: vl_t;
    tag: tag_t;
  end;

  result_record: record
    valid: boolean;
    vl: vl_t;
    tag: tag_t;
    word: tag_t;
  end;

  hold_record: record
    valid: boolean;
    word: tag_t;
  end;

  request_record: record
    tag: tag_t;
    word: tag_t;
  end;

  order_record: record
    valid: boolean;
    vl: vl_t;
    tag: tag_t;
  end;

  state_t: record
    -- tags and VL queues
    tag: array [tag_t] of tag_record;
    queue: array [vl_t] of array [position_t] of tag_t;
    queue_length: array [vl_t] of tag_count_t;
    request_pointer: array [vl_t] of tag_count_t;
    unstored: array [position_t] of tag_t;
    unstored_length: tag_count_t;

    -- candidates, one cycle old
    candidate_valid: array [vl_t] of boolean;
    candidate_bypass: array [vl_t] of boolean;
    candidate_next: array [vl_t] of boolean;
    bypass_next: array [vl_t] of boolean;
    candidate_held: array [vl_t] of boolean;
    held_next: array [vl_t] of boolean;
    candidate_slot: array [vl_t] of hold_t;
    slot_next: array [vl_t] of hold_t;
    bypass_tag: tag_t;
    bypass_result: tag_t;         -- copy of lk_done

    -- held results
    hold: array [hold_t] of hold_record;
    done_held: boolean;           -- copies made with lk_done
    done_slot: hold_t;
    held_result: result_record;   -- word on its way from a hold entry

    -- decision and result reads
    take_last: array [vl_t] of boolean;
    round_robin: boolean;         -- VL 1 goes first
    reads_open: array [vl_t] of open_t;
    reads: array [read_t] of read_record;
    read_count: read_count_t;
    result: result_record;

    -- prepared requests and launch
    prepared: array [vl_t] of array [prepared_t] of request_record;
    prepared_count: array [vl_t] of prepared_count_t;
    launch_round_robin: boolean;  -- VL 1 goes first
    outstanding: array [vl_t] of tag_count_t;
    shared_used: tag_count_t;
    order: array [vl_t] of array [position_t] of tag_t;
    order_length: array [vl_t] of tag_count_t;
    order_push: order_record;     -- written one cycle after the launch

    -- request and grant path
    request: flight_record;       -- request flop of the port
    pins: flight_record;          -- request flop beside the arbiter pins
    waiting: array [vl_t] of tag_count_t;
    grant_input: flight_record;   -- capture flop beside the arbiter pins
    grant: flight_record;         -- grant flop of the port, counted grants only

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

function dropped(var n: state_t; t: tag_t): boolean;
begin
  return n.tag[t].resolved & !n.tag[t].route;
end;

-- A request may leave only when every packet ahead of it in its VL queue has
-- sent its request already or is dropped.
function older_waiting(var n: state_t; t: tag_t): boolean;
var v: vl_t; found: boolean; older: boolean; u: tag_t;
begin
  v := n.tag[t].vl;
  found := false;
  older := false;
  for i: position_t do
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
function oldest_requested(var n: state_t; v: vl_t): tag_t;
var u: tag_t; found: boolean; oldest: tag_t;
begin
  found := false;
  for i: position_t do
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

procedure request_leaves(var n: state_t; v: vl_t; request: request_record);
var t: tag_t;
begin
  t := request.tag;
  assert n.tag[t].used & n.tag[t].vl = v & !n.tag[t].sent "request for a packet not waiting";
  assert n.tag[t].resolved & n.tag[t].route & request.word = t "request with another packet's route";
  assert !older_waiting(n, t) "requests of one VL out of order";
  n.tag[t].sent := true;
  n.request.valid := true;
  n.request.vl := v;
end;

-- round robin over two VLs
function pick_one(bits: array [vl_t] of boolean; vl1_first: boolean): vl_t;
begin
  if bits[1] & vl1_first then
    return 1;
  elsif bits[0] then
    return 0;
  else
    return 1;
  end;
end;

-- ONE CYCLE

function event_allowed(e: event_t): boolean;
var v: vl_t; h: tag_t;
begin
  switch e
  case ARRIVE_VL0, ARRIVE_VL1:
    return false;           -- rule with a new packet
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

-- A new packet takes tag t, or a lookup ends for tag t.
procedure cycle(e: event_t; done: boolean; route: boolean; room: boolean; slots_full: boolean;
                t: tag_t; respond: boolean; g: grant_t);
var
  n: state_t;
  done_valid: boolean;
  done_tag: tag_t;
  done_route: boolean;
  result_hold: boolean;
  hold_slot: hold_t;
  new_vl: vl_t;
  candidate: array [vl_t] of boolean;
  bypass_ready: array [vl_t] of boolean;
  held_ready: array [vl_t] of boolean;
  entry: array [vl_t] of hold_t;
  decide_room: array [vl_t] of boolean;
  eligible_bypass: array [vl_t] of boolean;
  eligible_held: array [vl_t] of boolean;
  eligible_normal: array [vl_t] of boolean;
  take_normal: boolean;
  take_held: boolean;
  take: array [vl_t] of boolean;
  pick: vl_t;
  pick_held: vl_t;
  freed: hold_t;
  result_read: boolean;
  arrive_result: array [vl_t] of boolean;
  arrive_held: array [vl_t] of boolean;
  arrive: array [vl_t] of boolean;
  arrival: array [vl_t] of request_record;
  want: array [vl_t] of boolean;
  slot_free: array [vl_t] of boolean;
  candidates: array [vl_t] of boolean;
  release_valid: boolean;
  release_shared: boolean;
  release_vl: vl_t;
  launch_valid: boolean;
  launch_vl: vl_t;
  launch_request: request_record;
  shared_up: boolean;
  pop: boolean;
  store: boolean;
  pointer: tag_t;
  following: tag_t;
  has_following: boolean;
  found: boolean;
  found_next: boolean;
  skip: boolean;
  packet: tag_t;
  v: vl_t;
begin
  n := s;

  -- LOOKUP RESULT
  -- A route takes the lowest free hold entry and is written to the RAM only
  -- when every entry is taken. Packets that the model leaves out can hold
  -- every entry, so a route may also find no room.
  done_valid := done;
  result_hold := false;
  if done_valid then
    done_tag := t;
    done_route := route;
    n.tag[done_tag].resolved := true;
    n.tag[done_tag].route := done_route;
    if done_route & room then
      for i: hold_t do
        if !s.hold[i].valid & !result_hold then
          result_hold := true;
          hold_slot := i;
        end;
      end;
    end;
    n.tag[done_tag].held := result_hold;
    if result_hold then
      n.tag[done_tag].slot := hold_slot;
    elsif done_route then
      n.tag[done_tag].result := done_tag;
    end;
  end;

  -- NEW PACKET
  if e = ARRIVE_VL0 | e = ARRIVE_VL1 then
    new_vl := (e = ARRIVE_VL0 ? 0 : 1);
    n.tag[t].used := true;
    n.tag[t].vl := new_vl;
    n.tag[t].stored := false;
    n.tag[t].resolved := false;
    n.tag[t].held := false;
    n.tag[t].sent := false;
    n.tag[t].granted := false;
    n.queue[new_vl][s.queue_length[new_vl]] := t;
    n.queue_length[new_vl] := s.queue_length[new_vl] + 1;
    n.unstored[s.unstored_length] := t;
    n.unstored_length := s.unstored_length + 1;
  end;

  -- DECISION
  -- The flags of the following packet stand in for a VL taken in the
  -- previous cycle. A bypass or a held result waits while a read of its own
  -- VL is open, and a held result is never read from the RAM.
  for w: vl_t do
    candidate[w] := (s.take_last[w] ? s.candidate_next[w] : s.candidate_valid[w]);
    bypass_ready[w] := (s.take_last[w] ? s.bypass_next[w] : s.candidate_bypass[w]);
    held_ready[w] := (s.take_last[w] ? s.held_next[w] : s.candidate_held[w]);
    decide_room[w] := s.reads_open[w] + s.prepared_count[w] < 2;
    eligible_bypass[w] := bypass_ready[w] & decide_room[w] & s.reads_open[w] = 0;
    eligible_held[w] := candidate[w] & held_ready[w] & decide_room[w] & s.reads_open[w] = 0
                        & !eligible_bypass[w];
    eligible_normal[w] := candidate[w] & !held_ready[w] & decide_room[w] & !eligible_bypass[w];
    if eligible_held[w] then
      if s.take_last[w] then
        entry[w] := s.slot_next[w];
      else
        entry[w] := s.candidate_slot[w];
      end;
    end;
  end;
  assert !(eligible_bypass[0] & eligible_bypass[1]) "bypass on two VLs";
  take_normal := s.read_count != READS & (eligible_normal[0] | eligible_normal[1]);
  pick := pick_one(eligible_normal, s.round_robin);
  take_held := eligible_held[0] | eligible_held[1];
  pick_held := pick_one(eligible_held, s.round_robin);
  for w: vl_t do
    take[w] := eligible_bypass[w] | (take_held & pick_held = w) | (take_normal & pick = w);
    if take[w] then
      assert s.request_pointer[w] < s.queue_length[w] "decision without a packet";
      packet := s.queue[w][s.request_pointer[w]];
      assert s.tag[packet].stored & s.tag[packet].resolved & s.tag[packet].route
        "decision for a packet not stored or without a route";
      assert !eligible_bypass[w] | s.bypass_tag = packet "bypass for another packet";
      assert !(take_normal & pick = w) | !isundefined(s.tag[packet].result)
        "result read from the RAM without a write";

      -- The RTL keeps these fields, but nothing reads them after the
      -- decision or the RAM read. They are undefined so that they do not
      -- split states.
      undefine n.tag[packet].held;
      undefine n.tag[packet].slot;
      if !take_normal | pick != w then
        undefine n.tag[packet].result;
      end;
    end;
    n.take_last[w] := take[w];
  end;
  if take_normal then
    n.round_robin := pick = 0;
  elsif take_held then
    n.round_robin := pick_held = 0;
  end;

  -- HELD RESULTS
  -- A held decision copies the word out of its entry and frees the entry.
  -- A bypass frees the entry that its lookup took.
  n.held_result.valid := take_held;
  if take_held then
    freed := entry[pick_held];
    packet := s.queue[pick_held][s.request_pointer[pick_held]];
    assert s.hold[freed].valid "held decision from a free hold entry";
    assert s.hold[freed].word = packet "held decision with another packet's route";
    n.held_result.vl := pick_held;
    n.held_result.tag := packet;
    n.held_result.word := s.hold[freed].word;
    n.hold[freed].valid := false;
    undefine n.hold[freed].word;
  else
    undefine n.held_result.vl;
    undefine n.held_result.tag;
    undefine n.held_result.word;
  end;
  if (eligible_bypass[0] | eligible_bypass[1]) & s.done_held then
    assert n.hold[s.done_slot].valid "hold entry freed twice";
    n.hold[s.done_slot].valid := false;
    undefine n.hold[s.done_slot].word;
  end;
  if result_hold then
    n.hold[hold_slot].valid := true;
    n.hold[hold_slot].word := done_tag;
  end;

  -- RESULT READS
  -- Reads leave in decision order. A result that is not held waits in a
  -- write slot of the RAM, and a read waits only when that result finds
  -- every slot taken, which packets outside the model can cause.
  result_read := s.read_count != 0 & !(done_valid & !result_hold & slots_full);
  if result_read then
    n.result.valid := true;
    n.result.vl := s.reads[0].vl;
    n.result.tag := s.reads[0].tag;
    n.result.word := s.tag[s.reads[0].tag].result;
    undefine n.tag[s.reads[0].tag].result;
    for i: read_t do
      if i + 1 < s.read_count then
        n.reads[i] := s.reads[i + 1];
      end;
    end;
    n.read_count := s.read_count - 1;
    undefine n.reads[n.read_count];
  else
    n.result.valid := false;
    undefine n.result.vl;
    undefine n.result.tag;
    undefine n.result.word;
  end;
  if take_normal then
    assert n.read_count < READS "result reads overflow";
    n.reads[n.read_count].vl := pick;
    n.reads[n.read_count].tag := s.queue[pick][s.request_pointer[pick]];
    n.read_count := n.read_count + 1;
  end;

  -- ARRIVING REQUESTS
  -- A bypass arrives in its decision cycle, a held result in the next cycle
  -- and a read one cycle after the read. The egress takes one arrival a VL,
  -- so a second one in the same cycle would be lost.
  for w: vl_t do
    arrive_result[w] := s.result.valid & s.result.vl = w;
    arrive_held[w] := s.held_result.valid & s.held_result.vl = w;
    assert !(eligible_bypass[w] & (arrive_held[w] | arrive_result[w]))
           & !(arrive_held[w] & arrive_result[w]) "two requests of one VL arrive together";
    arrive[w] := eligible_bypass[w] | arrive_held[w] | arrive_result[w];
    if eligible_bypass[w] then
      arrival[w].tag := s.bypass_tag;
      arrival[w].word := s.bypass_result;
    elsif arrive_held[w] then
      arrival[w].tag := s.held_result.tag;
      arrival[w].word := s.held_result.word;
    elsif arrive_result[w] then
      arrival[w].tag := s.result.tag;
      arrival[w].word := s.result.word;
    end;
    want[w] := s.prepared_count[w] != 0 | arrive[w];
    n.reads_open[w] := s.reads_open[w] + (take_normal & pick = w ? 1 : 0)
                       + (take_held & pick_held = w ? 1 : 0)
                       - (arrive_result[w] ? 1 : 0) - (arrive_held[w] ? 1 : 0);
  end;

  -- LAUNCH
  -- The response goes first, then the VLs in round robin. With every slot
  -- taken, the grant at the grant input frees one of its own VL's slots or a
  -- shared one.
  release_valid := s.grant_input.valid;
  release_shared := false;
  if release_valid then
    release_vl := s.grant_input.vl;
    assert s.outstanding[release_vl] != 0 "grant of a VL without a counted request";
    release_shared := s.outstanding[release_vl] > 1;
  end;
  for w: vl_t do
    slot_free[w] := s.outstanding[w] = 0 | s.shared_used != SHARED_REQUESTS;
    candidates[w] := want[w] & slot_free[w];
  end;
  launch_valid := false;
  if respond then
    undefine launch_vl;
  elsif candidates[0] | candidates[1] then
    launch_valid := true;
    launch_vl := pick_one(candidates, s.launch_round_robin);
  elsif release_valid & want[release_vl] then
    launch_valid := true;
    launch_vl := release_vl;
  elsif release_shared & (want[0] | want[1]) then
    launch_valid := true;
    launch_vl := pick_one(want, s.launch_round_robin);
  end;

  clear_flight(n.request);
  if launch_valid then
    n.launch_round_robin := launch_vl = 0;
    if s.prepared_count[launch_vl] != 0 then
      launch_request := s.prepared[launch_vl][0];
    else
      launch_request := arrival[launch_vl];
    end;
    request_leaves(n, launch_vl, launch_request);
  end;

  -- PREPARED REQUESTS
  for w: vl_t do
    pop := launch_valid & launch_vl = w & s.prepared_count[w] != 0;
    store := arrive[w] & !(launch_valid & launch_vl = w & s.prepared_count[w] = 0);
    if pop then
      for i: prepared_t do
        if i + 1 < s.prepared_count[w] then
          n.prepared[w][i] := s.prepared[w][i + 1];
        end;
      end;
      n.prepared_count[w] := s.prepared_count[w] - 1;
      undefine n.prepared[w][n.prepared_count[w]];
    end;
    if store then
      assert n.prepared_count[w] < PREPARED "prepared requests of a VL overflow";
      n.prepared[w][n.prepared_count[w]] := arrival[w];
      n.prepared_count[w] := n.prepared_count[w] + 1;
    end;
  end;

  -- REQUEST SLOTS
  -- A slot is taken at the launch and given back by the grant at the grant
  -- input. A refill of the releasing VL keeps its count.
  shared_up := launch_valid
               & (s.outstanding[launch_vl] > 1
                  | (s.outstanding[launch_vl] != 0 & !(release_valid & release_vl = launch_vl)));
  n.shared_used := s.shared_used + (shared_up ? 1 : 0) - (release_shared ? 1 : 0);
  for w: vl_t do
    n.outstanding[w] := s.outstanding[w] + (launch_valid & launch_vl = w ? 1 : 0)
                        - (release_valid & release_vl = w ? 1 : 0);
  end;

  -- GRANT FLOP
  if s.grant.valid then
    v := s.grant.vl;
    assert s.order_length[v] != 0 "grant before its order entry";
    packet := s.order[v][0];
    assert packet = oldest_requested(s, v) "grant serves another packet than the oldest";
    n.tag[packet].granted := true;
    for i: position_t do
      if i + 1 < s.order_length[v] then
        n.order[v][i] := s.order[v][i + 1];
      end;
    end;
    n.order_length[v] := s.order_length[v] - 1;
    undefine n.order[v][n.order_length[v]];
  end;
  clear_flight(n.grant);
  if release_valid then
    n.grant.valid := true;
    n.grant.vl := release_vl;
  end;

  -- ORDER ENTRIES
  if s.order_push.valid then
    v := s.order_push.vl;
    n.order[v][n.order_length[v]] := s.order_push.tag;
    n.order_length[v] := n.order_length[v] + 1;
  end;
  n.order_push.valid := launch_valid;
  if launch_valid then
    n.order_push.vl := launch_vl;
    n.order_push.tag := launch_request.tag;
  else
    undefine n.order_push.vl;
    undefine n.order_push.tag;
  end;

  -- ARBITER
  -- A request is held from the cycle it is at the pins, and granted from
  -- the next.
  n.pins := s.request;
  if s.pins.valid then
    n.waiting[s.pins.vl] := s.waiting[s.pins.vl] + 1;
  end;
  clear_flight(n.grant_input);
  if g != NO_GRANT then
    v := (g = GRANT_VL0 ? 0 : 1);
    n.waiting[v] := n.waiting[v] - 1;
    n.grant_input.valid := true;
    n.grant_input.vl := v;
  end;

  -- CANDIDATES
  -- Flags for the packet at the pointer and the one after it. A lookup done
  -- in this cycle makes its packet a bypass candidate in the next. The held
  -- flag and entry are read only beside a candidate, so they are kept only
  -- there.
  for w: vl_t do
    n.candidate_valid[w] := false;
    n.candidate_bypass[w] := false;
    n.candidate_next[w] := false;
    n.bypass_next[w] := false;
    n.candidate_held[w] := false;
    n.held_next[w] := false;
    undefine n.candidate_slot[w];
    undefine n.slot_next[w];
    if s.request_pointer[w] < s.queue_length[w] then
      pointer := s.queue[w][s.request_pointer[w]];
      skip := s.tag[pointer].stored & dropped(s, pointer);
      found := done_valid & done_tag = pointer;
      n.candidate_valid[w] := s.tag[pointer].stored & s.tag[pointer].resolved & s.tag[pointer].route;
      n.candidate_bypass[w] := s.tag[pointer].stored & found & done_route;
      if n.candidate_valid[w] then
        n.candidate_held[w] := s.tag[pointer].held;
        if s.tag[pointer].held then
          n.candidate_slot[w] := s.tag[pointer].slot;
        end;
      end;
      has_following := false;
      if s.request_pointer[w] + 1 < s.queue_length[w] then
        following := s.queue[w][s.request_pointer[w] + 1];
        has_following := s.tag[following].stored;
      end;
      if has_following then
        found_next := done_valid & done_tag = following;
        n.candidate_next[w] := (s.tag[following].resolved & s.tag[following].route)
                               | (found_next & done_route);
        n.bypass_next[w] := found_next & done_route;
        if n.candidate_next[w] then
          if found_next then
            n.held_next[w] := result_hold;
            if result_hold then
              n.slot_next[w] := hold_slot;
            end;
          else
            n.held_next[w] := s.tag[following].held;
            if s.tag[following].held then
              n.slot_next[w] := s.tag[following].slot;
            end;
          end;
        end;
      end;
      if skip | take[w] then
        n.request_pointer[w] := s.request_pointer[w] + 1;
      end;
    end;
  end;

  -- The copies of lk_done are read only by a bypass in the next cycle, and
  -- are left undefined without a bypass candidate.
  if n.candidate_bypass[0] | n.candidate_bypass[1] | n.bypass_next[0] | n.bypass_next[1] then
    n.bypass_tag := done_tag;
    n.bypass_result := done_tag;
    n.done_held := result_hold;
  else
    undefine n.bypass_tag;
    undefine n.bypass_result;
    n.done_held := false;
  end;
  if n.done_held then
    n.done_slot := hold_slot;
  else
    undefine n.done_slot;
  end;

  -- PACKETS STORED AND LEAVING
  if e = STORE then
    n.tag[s.unstored[0]].stored := true;
    for i: position_t do
      if i + 1 < n.unstored_length then
        n.unstored[i] := n.unstored[i + 1];
      end;
    end;
    n.unstored_length := n.unstored_length - 1;
    undefine n.unstored[n.unstored_length];
  end;

  if e = LEAVE_VL0 | e = LEAVE_VL1 then
    v := (e = LEAVE_VL0 ? 0 : 1);
    packet := s.queue[v][0];
    for i: position_t do
      if i + 1 < n.queue_length[v] then
        n.queue[v][i] := n.queue[v][i + 1];
      end;
    end;
    n.queue_length[v] := n.queue_length[v] - 1;
    undefine n.queue[v][n.queue_length[v]];
    assert n.request_pointer[v] > 0 "packet leaves before its request";
    n.request_pointer[v] := n.request_pointer[v] - 1;
    clear_tag(n.tag[packet]);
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

ruleset e: event_t; respond: boolean; g: grant_t do
  rule "cycle"
    event_allowed(e) & grant_allowed(g)
  ==>
  var no_tag: tag_t;
  begin
    undefine no_tag;
    cycle(e, false, false, false, false, no_tag, respond, g);
  end;
end;

ruleset t: tag_t; v: vl_t; respond: boolean; g: grant_t do
  rule "cycle with a new packet"
    !s.draining & !s.tag[t].used & grant_allowed(g)
  ==>
  begin
    cycle((v = 0 ? ARRIVE_VL0 : ARRIVE_VL1), false, false, false, false, t, respond, g);
  end;
end;

ruleset t: tag_t; route: boolean; room: boolean; slots_full: boolean; respond: boolean; g: grant_t do
  rule "cycle with a lookup result"
    s.tag[t].used & !s.tag[t].resolved & grant_allowed(g)
    & (!room | (route & exists i: hold_t do !s.hold[i].valid end))
  ==>
  begin
    cycle(NOTHING, true, route, room, slots_full, t, respond, g);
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
    s.candidate_next[v] := false;
    s.bypass_next[v] := false;
    s.candidate_held[v] := false;
    s.held_next[v] := false;
    s.take_last[v] := false;
    s.reads_open[v] := 0;
    s.prepared_count[v] := 0;
    s.outstanding[v] := 0;
    s.order_length[v] := 0;
    s.waiting[v] := 0;
  end;
  s.unstored_length := 0;
  s.round_robin := false;
  s.read_count := 0;
  s.result.valid := false;
  for i: hold_t do
    s.hold[i].valid := false;
  end;
  s.done_held := false;
  s.held_result.valid := false;
  s.launch_round_robin := false;
  s.shared_used := 0;
  s.order_push.valid := false;
  clear_flight(s.request);
  clear_flight(s.pins);
  clear_flight(s.grant_input);
  clear_flight(s.grant);
  s.draining := false;
  s.idle_toggle := false;
end;

-- PROPERTIES
-- Requests the arbiter holds, those at its pins in this cycle included

function held(v: vl_t): tag_count_t;
begin
  return s.waiting[v] + (s.pins.valid & s.pins.vl = v ? 1 : 0);
end;

invariant "requests of one VL over its limit"
  forall v: vl_t do held(v) <= 1 + SHARED_REQUESTS end;

invariant "shared requests over their limit"
  (held(0) > 1 ? held(0) - 1 : 0) + (held(1) > 1 ? held(1) - 1 : 0) <= SHARED_REQUESTS;

invariant "order entries of a VL overflow"
  forall v: vl_t do s.order_length[v] <= 1 + SHARED_REQUESTS end;

invariant "shared requests counted once"
  s.shared_used = (s.outstanding[0] > 1 ? s.outstanding[0] - 1 : 0)
                  + (s.outstanding[1] > 1 ? s.outstanding[1] - 1 : 0);

invariant "requests counted by the port agree with the arbiter"
  forall v: vl_t do
    s.outstanding[v] = (s.request.valid & s.request.vl = v ? 1 : 0) + held(v)
                       + (s.grant_input.valid & s.grant_input.vl = v ? 1 : 0)
  end;

function reads_of(v: vl_t): tag_count_t;
var count: tag_count_t;
begin
  count := (s.result.valid & s.result.vl = v ? 1 : 0)
           + (s.held_result.valid & s.held_result.vl = v ? 1 : 0);
  for i: read_t do
    if i < s.read_count & s.reads[i].vl = v then
      count := count + 1;
    end;
  end;
  return count;
end;

invariant "open reads counted once"
  forall v: vl_t do s.reads_open[v] = reads_of(v) end;

-- Packets from the request pointer on are not yet decided.
function waiting_at(v: vl_t; p: position_t): boolean;
begin
  return p >= s.request_pointer[v] & p < s.queue_length[v];
end;

function entry_kept(t: tag_t): boolean;
begin
  return !s.tag[t].held | (s.hold[s.tag[t].slot].valid & s.hold[s.tag[t].slot].word = t);
end;

function entry_claimed(i: hold_t): boolean;
var t: tag_t; claimed: boolean;
begin
  claimed := false;
  for v: vl_t do
    for p: position_t do
      if waiting_at(v, p) then
        t := s.queue[v][p];
        if s.tag[t].held & s.tag[t].slot = i then
          claimed := true;
        end;
      end;
    end;
  end;
  return claimed;
end;

invariant "held result lost before its decision"
  forall v: vl_t do
    forall p: position_t do
      waiting_at(v, p) -> entry_kept(s.queue[v][p])
    end
  end;

invariant "hold entry kept after its decision"
  forall i: hold_t do s.hold[i].valid -> entry_claimed(i) end;
