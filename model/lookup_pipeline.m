const
  TAGS: 3;
  CREDITS: 2;             -- probe credits, spine contexts and local completions
  KEYS: 2;                -- key 0 takes the writes, key 1 keeps a long route

type
  tag_t: 0..TAGS-1;
  tag_count_t: 0..TAGS;
  credit_t: 0..CREDITS-1;
  credit_count_t: 0..CREDITS;
  key_t: 0..KEYS-1;
  value_t: enum {ROUTE_LONG, ROUTE_SHORT, NO_ROUTE};

  lookup_t: enum {WAITING, IN_FLIGHT};
  candidate_t: enum {CANDIDATE_LONG, CANDIDATE_SHORT};
  context_t: enum {AT_BANK, RETRYING, RETURNING, READY};
  engine_t: enum {IDLE, FILTER_DECODE, FILTER_RESPOND,
                  ROUTE_DECODE, ROUTE_READ, ROUTE_CAPTURE, ROUTE_WRITE, ROUTE_RESPOND};
  write_kind_t: enum {FILTER_WORD, ROUTE_ENTRY};

  event_t: enum {NOTHING, LOOKUP_K0, LOOKUP_K1, WRITE_ROUTE, WRITE_FILTER, STOP_TRAFFIC};

  tag_record: record
    used: boolean;
    key: key_t;             -- key store
    stale: boolean;
    lookup: lookup_t;
    in_flight: boolean;     -- started before a write the port took
  end;

  stage_record: record
    valid: boolean;
    tag: tag_t;
    match: boolean;
    filter_bit: boolean;
    value: value_t;
  end;

  context_record: record
    valid: boolean;
    tag: tag_t;
    phase: context_t;
    wait: 0..3;
    candidate: candidate_t;
    hit: boolean;
    value: value_t;
  end;

  local_record: record
    tag: tag_t;
    value: value_t;
  end;

  write_record: record
    valid: boolean;
    kind: write_kind_t;
    value: boolean;
  end;

  state_t: record
    -- long route of key 0 and its filter bit
    entry: boolean;
    filter: boolean;

    -- configuration engine and its broadcast
    engine: engine_t;
    command: write_record;
    spine_write: write_record;    -- cfg_wr flops in the spine
    port_write: write_record;     -- cfg_wr input flops in the port
    pin_write: write_record;      -- filter macro inputs

    -- tags, and a lookup started in the last cycle
    tag: array [tag_t] of tag_record;
    lookup_last: boolean;

    -- admission
    credits: credit_count_t;
    pending: array [tag_t] of tag_t;
    pending_length: tag_count_t;
    fetch: stage_record;
    replay: stage_record;

    -- cache and its stages
    cache: stage_record;
    cache_key: key_t;
    fill_last: boolean;
    compare: stage_record;
    select: stage_record;
    decide: stage_record;
    local: array [credit_t] of local_record;
    local_count: credit_count_t;

    -- spine
    context: array [credit_t] of context_record;

    -- a filter write taken by the port and not yet in the macro, and a
    -- route write in the bank and not yet taken by the port
    filter_taken: boolean;
    route_unseen: boolean;
    draining: boolean;
    idle_toggle: boolean;
  end;

var
  s: state_t;

-- ROUTES

function has_short(k: key_t): boolean;
begin
  return k = 0;
end;

function entry_of(k: key_t): boolean;
begin
  return k = 1 | s.entry;
end;

function filter_of(k: key_t): boolean;
begin
  return k = 1 | s.filter;
end;

-- Route of a key while no write is on its way
function route_of(k: key_t): value_t;
begin
  if entry_of(k) & filter_of(k) then
    return ROUTE_LONG;
  elsif has_short(k) then
    return ROUTE_SHORT;
  else
    return NO_ROUTE;
  end;
end;

-- CLEARING

procedure clear_stage(var stage: stage_record);
begin
  stage.valid := false;
  undefine stage.tag;
  undefine stage.match;
  undefine stage.filter_bit;
  undefine stage.value;
end;

procedure clear_write(var write: write_record);
begin
  write.valid := false;
  undefine write.kind;
  undefine write.value;
end;

procedure clear_context(var context: context_record);
begin
  undefine context;
  context.valid := false;
end;

procedure clear_tag(var packet: tag_record);
begin
  undefine packet;
  packet.used := false;
end;

-- ONE CYCLE

function event_allowed(e: event_t): boolean;
begin
  switch e
  case LOOKUP_K0, LOOKUP_K1:
    return !s.draining & !s.lookup_last & exists t: tag_t do !s.tag[t].used end;
  case WRITE_ROUTE, WRITE_FILTER:
    return !s.draining & s.engine = IDLE;
  case STOP_TRAFFIC:
    return !s.draining;
  else
    return true;
  end;
end;

function can_serve(c: credit_t): boolean;
begin
  return s.context[c].valid & s.context[c].phase = AT_BANK
    & s.engine != ROUTE_READ & s.engine != ROUTE_WRITE;
end;

ruleset e: event_t; serve_0: boolean; serve_1: boolean do
  rule "cycle"
    event_allowed(e) & (!serve_0 | can_serve(0)) & (!serve_1 | can_serve(1))
  ==>
  var
    n: state_t;
    cache_clear: boolean;
    filter_write_valid: boolean;
    response_valid: boolean;
    response_context: credit_t;
    done_valid: boolean;
    done_tag: tag_t;
    done_value: value_t;
    done_hit: boolean;
    new_lookup: boolean;
    new_tag: tag_t;
    admit_open: boolean;
    admit_direct: boolean;
    admit: boolean;
    admit_tag: tag_t;
    fetch_move: boolean;
    queue_pop: boolean;
    finish_local: boolean;
    probe: boolean;
    fill: boolean;
    served: boolean;
    key: key_t;
    t: tag_t;
    placed: boolean;
  begin
    n := s;

    -- WRITES SEEN BY THE PORT
    cache_clear := s.port_write.valid;
    filter_write_valid := s.port_write.valid & s.port_write.kind = FILTER_WORD;

    -- COMPLETION
    response_valid := false;
    for c: credit_t do
      if !response_valid & s.context[c].valid & s.context[c].phase = READY then
        response_valid := true;
        response_context := c;
      end;
    end;

    done_valid := false;
    if response_valid then
      done_valid := true;
      done_tag := s.context[response_context].tag;
      done_hit := s.context[response_context].hit;
      done_value := s.context[response_context].value;
      clear_context(n.context[response_context]);
    elsif s.local_count > 0 then
      done_valid := true;
      done_tag := s.local[0].tag;
      done_value := s.local[0].value;
      for i: credit_t do
        if i + 1 < s.local_count then
          n.local[i] := s.local[i + 1];
        end;
      end;
      n.local_count := s.local_count - 1;
      undefine n.local[n.local_count];
    end;

    -- A lookup started after the last write the port took returns the
    -- route of the present configuration. The packet leaves with it at
    -- once, which frees its tag sooner than the egress would.
    if done_valid then
      assert s.tag[done_tag].used & s.tag[done_tag].lookup = IN_FLIGHT "lk_done for a tag without a lookup";
      assert s.tag[done_tag].in_flight | s.route_unseen | s.filter_taken
             | done_value = route_of(s.tag[done_tag].key) "stale route after a write took effect";
      clear_tag(n.tag[done_tag]);
    end;

    -- NEW LOOKUP
    -- Packets are two beats or longer, so lookups start at most every other
    -- cycle.
    new_lookup := e = LOOKUP_K0 | e = LOOKUP_K1;
    n.lookup_last := new_lookup;
    if new_lookup then
      placed := false;
      for u: tag_t do
        if !placed & !s.tag[u].used then
          new_tag := u;
          placed := true;
        end;
      end;
      n.tag[new_tag].used := true;
      n.tag[new_tag].key := (e = LOOKUP_K0 ? 0 : 1);
      n.tag[new_tag].lookup := WAITING;
    end;

    -- ADMISSION
    admit_open := !filter_write_valid & (s.credits != 0 | done_valid);
    admit_direct := admit_open & !s.replay.valid & !s.fetch.valid & s.pending_length = 0;
    admit := (admit_open & s.replay.valid) | (new_lookup & admit_direct);
    if admit then
      admit_tag := (s.replay.valid ? s.replay.tag : new_tag);
    end;
    fetch_move := s.fetch.valid & (!s.replay.valid | admit_open);
    queue_pop := s.pending_length > 0 & (!s.fetch.valid | fetch_move);

    if new_lookup & !admit_direct then
      n.pending[s.pending_length] := new_tag;
      n.pending_length := s.pending_length + 1;
    end;
    if queue_pop then
      for i: tag_t do
        if i + 1 < n.pending_length then
          n.pending[i] := n.pending[i + 1];
        end;
      end;
      n.pending_length := n.pending_length - 1;
      undefine n.pending[n.pending_length];
      n.fetch.valid := true;
      n.fetch.tag := s.pending[0];
    elsif fetch_move then
      clear_stage(n.fetch);
    end;
    if fetch_move then
      n.replay.valid := true;
      n.replay.tag := s.fetch.tag;
    elsif admit then
      clear_stage(n.replay);
    end;

    if done_valid & !admit then
      n.credits := s.credits + 1;
    elsif admit & !done_valid then
      n.credits := s.credits - 1;
    end;

    if admit then
      n.tag[admit_tag].lookup := IN_FLIGHT;
      n.tag[admit_tag].stale := false;
      n.tag[admit_tag].in_flight := false;
    end;

    -- COMPARE, SELECT AND DECIDE
    if s.compare.valid then
      t := s.compare.tag;
      key := s.tag[t].key;
      assert !s.pin_write.valid "filter read meets a filter write";
      n.select.valid := true;
      n.select.tag := t;
      n.select.match := s.cache.valid & s.cache_key = key;
      n.select.filter_bit := filter_of(key);
      assert !s.filter_taken | s.tag[t].in_flight "filter word read after the port took its write";
    else
      clear_stage(n.select);
    end;

    if s.select.valid then
      n.decide.valid := true;
      n.decide.tag := s.select.tag;
      n.decide.match := s.select.match & !s.fill_last;
      n.decide.filter_bit := s.select.filter_bit;
      if n.decide.match then
        n.decide.value := s.cache.value;
      end;
    else
      clear_stage(n.decide);
    end;

    if admit then
      n.compare.valid := true;
      n.compare.tag := admit_tag;
    else
      clear_stage(n.compare);
    end;

    finish_local := false;
    probe := false;
    if s.decide.valid then
      key := s.tag[s.decide.tag].key;
      finish_local := s.decide.match | (!s.decide.filter_bit & !has_short(key));
      probe := !finish_local;
    end;

    if finish_local then
      n.local[n.local_count].tag := s.decide.tag;
      n.local[n.local_count].value := (s.decide.match ? s.decide.value : NO_ROUTE);
      n.local_count := n.local_count + 1;
    end;

    -- SPINE
    -- A probe reaches its bank two cycles after the decision, a retry three
    -- cycles after the read that missed, and the response the port four
    -- cycles after the read.
    for c: credit_t do
      if s.context[c].valid then
        switch s.context[c].phase
        case AT_BANK:
          served := (c = 0 ? serve_0 : serve_1);
          if served then
            key := s.tag[s.context[c].tag].key;
            n.context[c].phase := RETURNING;
            n.context[c].wait := 3;
            n.context[c].hit := true;
            if s.context[c].candidate = CANDIDATE_SHORT then
              n.context[c].value := ROUTE_SHORT;
            else
              if entry_of(key) then
                n.context[c].value := ROUTE_LONG;
              elsif has_short(key) then
                n.context[c].phase := RETRYING;
                n.context[c].wait := 2;
                n.context[c].candidate := CANDIDATE_SHORT;
                undefine n.context[c].hit;
              else
                n.context[c].hit := false;
                n.context[c].value := NO_ROUTE;
              end;
            end;
          end;
        case RETRYING, RETURNING:
          if s.context[c].wait > 1 then
            n.context[c].wait := s.context[c].wait - 1;
          else
            n.context[c].phase := (s.context[c].phase = RETRYING ? AT_BANK : READY);
            undefine n.context[c].wait;
          end;
        case READY:
        end;
      end;
    end;

    if probe then
      placed := false;
      for c: credit_t do
        if !placed & !n.context[c].valid then
          placed := true;
          n.context[c].valid := true;
          n.context[c].tag := s.decide.tag;
          n.context[c].phase := RETRYING;
          n.context[c].wait := 1;
          n.context[c].candidate := (s.decide.filter_bit ? CANDIDATE_LONG : CANDIDATE_SHORT);
        end;
      end;
      assert placed "probe without a spine context";
    end;

    -- CACHE
    -- A clear drops the valid bit only. A lookup that matched the entry in
    -- the cycle before still reads its route.
    fill := response_valid & done_hit & !s.tag[done_tag].stale & !cache_clear;
    if cache_clear then
      n.cache.valid := false;
    elsif fill then
      n.cache.valid := true;
      n.cache.value := done_value;
      n.cache_key := s.tag[done_tag].key;
    end;
    n.fill_last := fill;

    -- CONFIGURATION ENGINE
    switch s.engine
    case IDLE:
      if e = WRITE_ROUTE then
        n.engine := ROUTE_DECODE;
        n.command.valid := true;
        n.command.kind := ROUTE_ENTRY;
        n.command.value := !s.entry;
      elsif e = WRITE_FILTER then
        n.engine := FILTER_DECODE;
        n.command.valid := true;
        n.command.kind := FILTER_WORD;
        n.command.value := !s.filter;
      end;
    case FILTER_DECODE:
      n.engine := FILTER_RESPOND;
    case ROUTE_DECODE:
      n.engine := ROUTE_READ;
    case ROUTE_READ:
      n.engine := ROUTE_CAPTURE;
    case ROUTE_CAPTURE:
      n.engine := ROUTE_WRITE;
    case ROUTE_WRITE:
      n.engine := ROUTE_RESPOND;
    case FILTER_RESPOND, ROUTE_RESPOND:
      n.engine := IDLE;
      clear_write(n.command);
    end;

    if s.engine = FILTER_DECODE | s.engine = ROUTE_WRITE then
      n.spine_write := s.command;
    else
      clear_write(n.spine_write);
    end;
    n.port_write := s.spine_write;
    if filter_write_valid then
      n.pin_write := s.port_write;
    else
      clear_write(n.pin_write);
    end;

    -- The bank write comes before the port takes it, the filter write after.
    if s.engine = ROUTE_WRITE then
      n.entry := s.command.value;
      n.route_unseen := true;
    end;
    if s.pin_write.valid then
      n.filter := s.pin_write.value;
      n.filter_taken := false;
    end;

    -- Every lookup started so far may hold a route from before the write.
    if cache_clear then
      n.filter_taken := filter_write_valid;
      n.route_unseen := false;
      for u: tag_t do
        if n.tag[u].used & n.tag[u].lookup = IN_FLIGHT then
          n.tag[u].in_flight := true;
          n.tag[u].stale := true;
        end;
      end;
    end;

    if e = STOP_TRAFFIC then
      n.draining := true;
    end;

    s := n;
  end;
end;

-- DRAIN

-- Once the traffic has stopped and every lookup has ended, a toggle keeps
-- the state from counting as a deadlock.
rule "drained"
  s.draining & s.engine = IDLE & !s.port_write.valid & !s.spine_write.valid & !s.pin_write.valid
  & forall t: tag_t do !s.tag[t].used end
==>
begin
  s.idle_toggle := !s.idle_toggle;
end;

-- START

startstate "after initialization"
begin
  undefine s;
  s.entry := false;
  s.filter := false;
  s.engine := IDLE;
  clear_write(s.command);
  clear_write(s.spine_write);
  clear_write(s.port_write);
  clear_write(s.pin_write);
  for t: tag_t do
    clear_tag(s.tag[t]);
  end;
  s.lookup_last := false;
  s.credits := CREDITS;
  s.pending_length := 0;
  clear_stage(s.fetch);
  clear_stage(s.replay);
  clear_stage(s.cache);
  s.fill_last := false;
  clear_stage(s.compare);
  clear_stage(s.select);
  clear_stage(s.decide);
  s.local_count := 0;
  for c: credit_t do
    clear_context(s.context[c]);
  end;
  s.filter_taken := false;
  s.route_unseen := false;
  s.draining := false;
  s.idle_toggle := false;
end;

-- PROPERTIES

invariant "cache holds a route from before a write the port took"
  !s.cache.valid | s.route_unseen | s.cache.value = route_of(s.cache_key);

invariant "probe credits balance"
  s.credits + s.local_count
  + (s.compare.valid ? 1 : 0) + (s.select.valid ? 1 : 0) + (s.decide.valid ? 1 : 0)
  + (s.context[0].valid ? 1 : 0) + (s.context[1].valid ? 1 : 0) = CREDITS;
