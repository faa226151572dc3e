const
  QUEUES: 3;              -- VL 0, VL 1 and VL 15
  VL15: 2;
  TAGS: 4;                -- one kept for each queue, one shared
  SHARED_TAGS: 1;
  CELLS: 5;               -- one kept for each queue, two shared
  SHARED_CELLS: 2;
  RESERVE_CELLS: 1;
  LONGEST: 2;             -- cells of the longest data packet
  SHARED_REQUESTS: 1;
  COMMAND_SLOTS: 1;

type
  queue_t: 0..QUEUES-1;
  data_t: 0..1;
  tag_t: 0..TAGS-1;
  depth_t: 0..TAGS;
  cell_count_t: 0..CELLS;
  tag_count_t: 0..TAGS;
  length_t: 1..LONGEST;
  request_count_t: 0..1+SHARED_REQUESTS;

  status_t: enum {LOOKUP, ROUTED, NO_ROUTE, REQUESTED, READING, SENT};
  response_t: enum {NO_RESPONSE, RESPONSE_WAITS, RESPONSE_REQUESTED, RESPONSE_SENT};
  phase_t: enum {RUN, ADVERTISE, FALLING, RESET, INIT};
  reader_t: enum {READER_IDLE, READER_DATA, READER_RESPONSE};

  tag_record: record
    used: boolean;
    status: status_t;
    arrival: data_t;      -- VL the link layer spent credit on
    queue: data_t;        -- mapped VL
    cells: length_t;
  end;

var
  phase: phase_t;
  advert: 0..QUEUES;
  draining: boolean;
  idle_toggle: boolean;

  -- link layer
  reserve_cells: array [queue_t] of cell_count_t;
  reserve_tags: array [queue_t] of tag_count_t;
  shared_cells: cell_count_t;
  shared_tags: tag_count_t;

  -- port buffer, tags and queues
  free_cells: cell_count_t;
  tag: array [tag_t] of tag_record;
  queue_list: array [data_t] of array [tag_t] of tag_t;
  queue_length: array [data_t] of depth_t;
  request_pointer: array [data_t] of depth_t;
  held_cells: array [queue_t] of cell_count_t;
  held_tags: array [queue_t] of tag_count_t;
  owed_cells: array [queue_t] of cell_count_t;
  owed_tags: array [queue_t] of tag_count_t;

  -- port requests, grants and the response
  outstanding: array [data_t] of request_count_t;
  shared_used: 0..SHARED_REQUESTS;
  order_list: array [data_t] of array [tag_t] of tag_t;
  order_length: array [data_t] of depth_t;
  reader: reader_t;
  reader_tag: tag_t;
  commands: 0..COMMAND_SLOTS;
  response: response_t;

  -- arbiter, and the grant in the boundary flops
  arbiter_requests: array [queue_t] of request_count_t;
  grant_valid: boolean;
  grant_vl: queue_t;

-- PHASES

function link_up(): boolean;
begin
  return phase = RUN | phase = ADVERTISE | phase = INIT;
end;

function port_active(): boolean;
begin
  return phase = RUN | phase = ADVERTISE | phase = FALLING;
end;

-- While rst_n passes the reset flops the port can still take a grant held in
-- the boundary flops and finish a read. Its other steps change only state
-- that the reset then clears, so they are left out of that window.
function port_running(): boolean;
begin
  return phase = RUN | phase = ADVERTISE;
end;

-- CLEARING

procedure clear_tag(t: tag_t);
begin
  tag[t].used := false;
  undefine tag[t].status;
  undefine tag[t].arrival;
  undefine tag[t].queue;
  undefine tag[t].cells;
end;

procedure clear_link();
begin
  for q: queue_t do
    reserve_cells[q] := 0;
    reserve_tags[q] := 0;
  end;
  shared_cells := 0;
  shared_tags := 0;
end;

procedure clear_arbiter();
begin
  for q: queue_t do
    arbiter_requests[q] := 0;
  end;
end;

procedure clear_port();
begin
  free_cells := CELLS;
  for t: tag_t do
    clear_tag(t);
  end;
  for q: queue_t do
    held_cells[q] := 0;
    held_tags[q] := 0;
    owed_cells[q] := 0;
    owed_tags[q] := 0;
  end;
  for v: data_t do
    undefine queue_list[v];
    queue_length[v] := 0;
    request_pointer[v] := 0;
    outstanding[v] := 0;
    undefine order_list[v];
    order_length[v] := 0;
  end;
  shared_used := 0;
  reader := READER_IDLE;
  undefine reader_tag;
  commands := 0;
  response := NO_RESPONSE;
  grant_valid := false;
  undefine grant_vl;
end;

-- MESSAGES

-- A credit message refills the reserve of its VL and gives the rest to the
-- shared pool. Code 14 adds to the shared pool alone.
procedure credit_message(q: queue_t; cells: cell_count_t; tags: tag_count_t; shared: boolean);
var room: cell_count_t;
begin
  if !link_up() then
    return;
  end;

  if shared then
    assert shared_cells + cells <= SHARED_CELLS & shared_tags + tags <= SHARED_TAGS
      "credit overflow in the shared pool";
    shared_cells := shared_cells + cells;
    shared_tags := shared_tags + tags;
    return;
  end;

  room := RESERVE_CELLS - reserve_cells[q];
  if cells <= room then
    reserve_cells[q] := reserve_cells[q] + cells;
  else
    assert shared_cells + cells - room <= SHARED_CELLS "credit overflow in the shared pool";
    reserve_cells[q] := RESERVE_CELLS;
    shared_cells := shared_cells + cells - room;
  end;

  if tags <= 1 - reserve_tags[q] then
    reserve_tags[q] := reserve_tags[q] + tags;
  else
    assert shared_tags + tags - (1 - reserve_tags[q]) <= SHARED_TAGS "credit overflow in the shared pool";
    shared_tags := shared_tags + tags - (1 - reserve_tags[q]);
    reserve_tags[q] := 1;
  end;
end;

procedure arbiter_request(q: queue_t);
var total: 0..QUEUES*(1+SHARED_REQUESTS);
begin
  if !link_up() then
    return;
  end;

  assert arbiter_requests[q] < (q = VL15 ? 1 : 1 + SHARED_REQUESTS) "request over the limit of its VL";
  arbiter_requests[q] := arbiter_requests[q] + 1;
  total := 0;
  for r: queue_t do
    total := total + arbiter_requests[r];
  end;
  assert total <= QUEUES + SHARED_REQUESTS "request over the limit of the port";
end;

-- QUEUES

-- The request pointer passes a packet without a route in the cycle its
-- lookup ends, well before the queue head releases it.
procedure skip_dropped();
begin
  for v: data_t do
    while request_pointer[v] < queue_length[v]
        & tag[queue_list[v][request_pointer[v]]].status = NO_ROUTE do
      request_pointer[v] := request_pointer[v] + 1;
    end;
  end;
end;

-- A queue holds its packets in arrival order until the head is released, so
-- a packet may leave only when no packet ahead of it can still be forwarded.
function older_unsent(t: tag_t): boolean;
var v: data_t; found: boolean; older: boolean;
begin
  v := tag[t].queue;
  found := false;
  older := false;
  for i: tag_t do
    if i < queue_length[v] & !found then
      if queue_list[v][i] = t then
        found := true;
      elsif tag[queue_list[v][i]].status != NO_ROUTE & tag[queue_list[v][i]].status != SENT then
        older := true;
      end;
    end;
  end;
  return older;
end;

-- LINK LAYER

ruleset q: queue_t; cells: length_t; mapped: data_t do
  rule "link sends a packet"
    (phase = RUN | phase = ADVERTISE) & !draining
    & (q != VL15 | (cells = 1 & mapped = 0))
    & reserve_cells[q] + shared_cells >= cells
    & reserve_tags[q] + shared_tags >= 1
  ==>
  var t: tag_t; found: boolean;
  begin
    -- spend the reserve first
    if reserve_cells[q] >= cells then
      reserve_cells[q] := reserve_cells[q] - cells;
    else
      shared_cells := shared_cells - (cells - reserve_cells[q]);
      reserve_cells[q] := 0;
    end;
    if reserve_tags[q] = 1 then
      reserve_tags[q] := 0;
    else
      shared_tags := shared_tags - 1;
    end;

    -- arrival at the port
    found := false;
    for s: tag_t do
      if !found & !tag[s].used then
        t := s;
        found := true;
      end;
    end;
    assert free_cells >= cells & found "buffer overrun";

    -- A command leaves the buffer at the head of its queue a few cycles after
    -- it is captured, and the link layer learns of that only from the credit
    -- message. It is released here at once, to avoid states that the link
    -- layer cannot tell apart.
    if q = VL15 then
      if commands < COMMAND_SLOTS then
        commands := commands + 1;
      end;
      owed_cells[VL15] := owed_cells[VL15] + cells;
      owed_tags[VL15] := owed_tags[VL15] + 1;
    else
      free_cells := free_cells - cells;
      held_cells[q] := held_cells[q] + cells;
      held_tags[q] := held_tags[q] + 1;
      tag[t].used := true;
      tag[t].status := LOOKUP;
      tag[t].arrival := q;
      tag[t].queue := mapped;
      tag[t].cells := cells;
      queue_list[mapped][queue_length[mapped]] := t;
      queue_length[mapped] := queue_length[mapped] + 1;
    end;
  end;
end;

-- PORT

ruleset t: tag_t; route: boolean do
  rule "lookup ends"
    port_running() & tag[t].used & tag[t].status = LOOKUP
  ==>
  begin
    tag[t].status := (route ? ROUTED : NO_ROUTE);
    skip_dropped();
  end;
end;

ruleset v: data_t do
  rule "request for the next packet of a VL"
    port_running()
    & response != RESPONSE_WAITS
    & request_pointer[v] < queue_length[v]
    & tag[queue_list[v][request_pointer[v]]].status = ROUTED
    & (outstanding[v] = 0 | shared_used < SHARED_REQUESTS)
  ==>
  var t: tag_t;
  begin
    t := queue_list[v][request_pointer[v]];
    if outstanding[v] > 0 then
      shared_used := shared_used + 1;
    end;
    outstanding[v] := outstanding[v] + 1;
    order_list[v][order_length[v]] := t;
    order_length[v] := order_length[v] + 1;
    tag[t].status := REQUESTED;
    request_pointer[v] := request_pointer[v] + 1;
    skip_dropped();
    arbiter_request(v);
  end;
end;

rule "request for the response"
  port_running() & response = RESPONSE_WAITS
==>
begin
  response := RESPONSE_REQUESTED;
  arbiter_request(VL15);
end;

rule "command answered by the spine"
  port_running() & commands > 0 & response = NO_RESPONSE
==>
begin
  commands := commands - 1;
  response := RESPONSE_WAITS;
end;

rule "grant taken"
  port_active() & grant_valid
==>
var t: tag_t; v: data_t;
begin
  assert reader = READER_IDLE "grant while a packet is read";
  if grant_vl = VL15 then
    assert response = RESPONSE_REQUESTED "grant of VL 15 without a response request";
    response := RESPONSE_SENT;
    reader := READER_RESPONSE;
  else
    v := grant_vl;
    assert outstanding[v] > 0 "grant of a VL without a request";
    t := order_list[v][0];
    for i: tag_t do
      if i + 1 < order_length[v] then
        order_list[v][i] := order_list[v][i + 1];
      end;
    end;
    order_length[v] := order_length[v] - 1;
    undefine order_list[v][order_length[v]];
    if outstanding[v] > 1 then
      shared_used := shared_used - 1;
    end;
    outstanding[v] := outstanding[v] - 1;
    tag[t].status := READING;
    reader := READER_DATA;
    reader_tag := t;
  end;
  grant_valid := false;
  undefine grant_vl;
end;

rule "last beat leaves"
  port_active() & reader != READER_IDLE
==>
begin
  if reader = READER_RESPONSE then
    response := NO_RESPONSE;
  else
    assert !older_unsent(reader_tag) "packets of one VL out of order";
    tag[reader_tag].status := SENT;
  end;
  reader := READER_IDLE;
  undefine reader_tag;
end;

-- The head of a queue gives back its tag and cells once the packet has left
-- or has been dropped, and owes the credit to the arrival VL.
ruleset v: data_t do
  rule "queue head released"
    port_running() & queue_length[v] > 0
    & (tag[queue_list[v][0]].status = SENT | tag[queue_list[v][0]].status = NO_ROUTE)
  ==>
  var t: tag_t; a: data_t;
  begin
    t := queue_list[v][0];
    a := tag[t].arrival;
    for i: tag_t do
      if i + 1 < queue_length[v] then
        queue_list[v][i] := queue_list[v][i + 1];
      end;
    end;
    queue_length[v] := queue_length[v] - 1;
    undefine queue_list[v][queue_length[v]];
    assert request_pointer[v] > 0 "queue head released before its request";
    request_pointer[v] := request_pointer[v] - 1;

    free_cells := free_cells + tag[t].cells;
    held_cells[a] := held_cells[a] - tag[t].cells;
    held_tags[a] := held_tags[a] - 1;
    owed_cells[a] := owed_cells[a] + tag[t].cells;
    owed_tags[a] := owed_tags[a] + 1;
    clear_tag(t);
  end;
end;

-- Returns wait in their counters until the advertisement is over.
ruleset q: queue_t do
  rule "credit message"
    phase = RUN & owed_tags[q] > 0
  ==>
  begin
    credit_message(q, owed_cells[q], owed_tags[q], false);
    owed_cells[q] := 0;
    owed_tags[q] := 0;
  end;
end;

-- ARBITER

-- The arbiter spaces a port's grants by the previous packet's beats, which
-- here means that the reader is idle when the next grant reaches it.
ruleset q: queue_t do
  rule "arbiter grants"
    link_up() & arbiter_requests[q] > 0 & !grant_valid & reader = READER_IDLE
  ==>
  begin
    arbiter_requests[q] := arbiter_requests[q] - 1;
    grant_valid := true;
    grant_vl := q;
  end;
end;

-- RESET AND INITIALIZATION

-- The link layer and the arbiter take rst_n at once, the port four cycles
-- later through its reset flops.
rule "rst_n falls"
  !draining & (phase = RUN | phase = ADVERTISE | phase = INIT)
==>
begin
  phase := FALLING;
  clear_link();
  clear_arbiter();
end;

rule "reset reaches the port"
  phase = FALLING
==>
begin
  clear_port();
  phase := RESET;
end;

rule "rst_n rises"
  phase = RESET
==>
begin
  phase := INIT;
end;

rule "initialization ends"
  phase = INIT
==>
begin
  phase := ADVERTISE;
  advert := 0;
end;

rule "advertisement"
  phase = ADVERTISE
==>
begin
  if advert < QUEUES then
    credit_message(advert, RESERVE_CELLS, 1, false);
    advert := advert + 1;
  else
    credit_message(0, SHARED_CELLS, SHARED_TAGS, true);
    phase := RUN;
    undefine advert;
  end;
end;

-- DRAIN

-- Deadlock is checked by stopping the traffic at any point. The port must
-- then empty itself and give back every credit. A state whose rules all
-- leave it unchanged is an error, so the empty port toggles a bit.
function quiet(): boolean;
begin
  return phase = RUN & free_cells = CELLS & response = NO_RESPONSE & commands = 0
    & shared_cells = SHARED_CELLS & shared_tags = SHARED_TAGS
    & forall q: queue_t do
        reserve_cells[q] = RESERVE_CELLS & reserve_tags[q] = 1 & owed_tags[q] = 0
      end;
end;

rule "traffic stops"
  !draining & (phase = RUN | phase = ADVERTISE)
==>
begin
  draining := true;
end;

rule "drained"
  draining & quiet()
==>
begin
  idle_toggle := !idle_toggle;
end;

-- START

startstate "initialization"
begin
  phase := INIT;
  undefine advert;
  draining := false;
  idle_toggle := false;
  clear_link();
  clear_arbiter();
  clear_port();
end;

-- PROPERTIES

invariant "cells conserved"
  phase != RUN |
  reserve_cells[0] + reserve_cells[1] + reserve_cells[2] + shared_cells
  + held_cells[0] + held_cells[1] + owed_cells[0] + owed_cells[1] + owed_cells[2] = CELLS;

invariant "tags conserved"
  phase != RUN |
  reserve_tags[0] + reserve_tags[1] + reserve_tags[2] + shared_tags
  + held_tags[0] + held_tags[1] + owed_tags[0] + owed_tags[1] + owed_tags[2] = TAGS;

invariant "no credit lost from a reserve"
  phase != RUN |
  forall q: queue_t do
    RESERVE_CELLS - reserve_cells[q] <= held_cells[q] + owed_cells[q]
    & 1 - reserve_tags[q] <= held_tags[q] + owed_tags[q]
  end;

invariant "requests agree with the arbiter"
  phase != RUN |
  forall q: queue_t do
    arbiter_requests[q] + (grant_valid & grant_vl = q ? 1 : 0)
    = (q = VL15 ? (response = RESPONSE_REQUESTED ? 1 : 0) : outstanding[q])
  end;
