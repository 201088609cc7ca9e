-- sizes
const
  WAVES: 2;
  OPENS: 3;
  LINES: 2;
  SLOTS: 3;
  PIPE_DEPTH: 2;
  ADMIT_FREE_SLOTS: 2;
  BUFFER_LINES: 1;
  RESPONSE_DEPTH: 2;
  CHUNKS: LINES * 2;
  BASES: 2;
  WRITES: 3;

-- fixes that can be switched off to show the failures they cure
  FORCED_DRAIN: true;
  PREDECESSOR_RULE: true;

type
  wave_t: 0..WAVES-1;
  line_t: 0..LINES-1;
  half_t: 0..1;
  chunk_t: 0..CHUNKS-1;
  pointer_t: 0..CHUNKS;
  index_t: 0..WRITES;
  slot_t: 0..SLOTS-1;
  kind_t: enum { OPEN, DATA, CLOSE };
  state_t: enum { IDLE, OPENED, CLOSED };
  wave_set_t: array [wave_t] of boolean;

  record_t: record
    kind: kind_t;
    wave: wave_t;
    line: line_t;
    half: half_t;
    index: index_t;
  end;

  slot_entry_t: record
    valid: boolean;
    tag: line_t;
    waves: wave_set_t;
    mask: array [half_t] of boolean;
    data: array [half_t] of index_t;
    eligible: boolean;
    draining: boolean;
    has_predecessor: boolean;
    predecessor: slot_t;
  end;

  line_entry_t: record
    tag: line_t;
    waves: wave_set_t;
    strobe: array [half_t] of boolean;
    data: array [half_t] of index_t;
  end;

var
  -- top: wave table and traversal unit
  wave_state: array [wave_t] of state_t;
  opens: 0..OPENS;
  pointer: array [wave_t] of pointer_t;

  -- edges 1 to 5, in order
  pipe: array [0..PIPE_DEPTH-1] of record_t;
  pipe_count: 0..PIPE_DEPTH;

  -- bank
  closed: array [wave_t] of boolean;
  slot: array [slot_t] of slot_entry_t;

  -- write buffer, response fifo, wave counts
  buffer: array [0..BUFFER_LINES-1] of line_entry_t;
  buffer_count: 0..BUFFER_LINES;
  response: array [0..RESPONSE_DEPTH-1] of wave_set_t;
  response_count: 0..RESPONSE_DEPTH;
  line_count: array [wave_t] of 0..BUFFER_LINES+RESPONSE_DEPTH;

  -- l2 memory and the reference
  memory: array [chunk_t] of index_t;
  accepted: array [chunk_t] of index_t;
  last_writer: array [chunk_t] of wave_t;

function free_slots(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if !slot[s].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function ray_ready(): boolean;
begin
  return pipe_count < PIPE_DEPTH & free_slots() >= ADMIT_FREE_SLOTS;
end;

procedure push(kind: kind_t; wave: wave_t; chunk: pointer_t; index: index_t);
begin
  pipe[pipe_count].kind := kind;
  pipe[pipe_count].wave := wave;
  if kind = DATA then
    pipe[pipe_count].line := chunk / 2;
    pipe[pipe_count].half := chunk % 2;
    pipe[pipe_count].index := index;
  endif;
  pipe_count := pipe_count + 1;
end;

procedure pop();
begin
  for i: 0..PIPE_DEPTH-2 do
    pipe[i] := pipe[i+1];
  endfor;
  undefine pipe[PIPE_DEPTH-1];
  pipe_count := pipe_count - 1;
end;

procedure clear_slot(s: slot_t);
begin
  undefine slot[s];
  slot[s].valid := false;
end;

function all_closed(s: slot_t): boolean;
begin
  for w: wave_t do
    if slot[s].waves[w] & !closed[w] then return false; endif;
  endfor;
  return true;
end;

procedure update_eligible();
begin
  for s: slot_t do
    if slot[s].valid & !slot[s].eligible then
      if (slot[s].mask[0] & slot[s].mask[1]) | all_closed(s) then
        slot[s].eligible := true;
      endif;
    endif;
  endfor;
end;

function holds_wave(w: wave_t): boolean;
begin
  for s: slot_t do
    if slot[s].valid then
      if slot[s].waves[w] then return true; endif;
    endif;
  endfor;
  return false;
end;

function in_pipe(w: wave_t): boolean;
begin
  for i: 0..PIPE_DEPTH-1 do
    if i < pipe_count then
      if pipe[i].wave = w then return true; endif;
    endif;
  endfor;
  return false;
end;

-- copies of one accepted write of one chunk, wherever it is
function copies(c: chunk_t; index: index_t): 0..10;
var n: 0..10;
begin
  n := 0;
  for i: 0..PIPE_DEPTH-1 do
    if i < pipe_count then
      if pipe[i].kind = DATA then
        if pipe[i].line * 2 + pipe[i].half = c & pipe[i].index = index then n := n + 1; endif;
      endif;
    endif;
  endfor;
  for s: slot_t do
    if slot[s].valid then
      if slot[s].tag = c / 2 & slot[s].mask[c % 2] then
        if slot[s].data[c % 2] = index then n := n + 1; endif;
      endif;
    endif;
  endfor;
  for b: 0..BUFFER_LINES-1 do
    if b < buffer_count then
      if buffer[b].tag = c / 2 & buffer[b].strobe[c % 2] then
        if buffer[b].data[c % 2] = index then n := n + 1; endif;
      endif;
    endif;
  endfor;
  if memory[c] = index then n := n + 1; endif;
  return n;
end;

function lines_counted(w: wave_t): 0..BUFFER_LINES+RESPONSE_DEPTH;
var n: 0..BUFFER_LINES+RESPONSE_DEPTH;
begin
  n := 0;
  for b: 0..BUFFER_LINES-1 do
    if b < buffer_count then
      if buffer[b].waves[w] then n := n + 1; endif;
    endif;
  endfor;
  for r: 0..RESPONSE_DEPTH-1 do
    if r < response_count then
      if response[r][w] then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

startstate
begin
  for w: wave_t do
    wave_state[w] := IDLE;
    undefine pointer[w];
    closed[w] := true;
    line_count[w] := 0;
  endfor;
  opens := 0;
  undefine pipe;
  pipe_count := 0;
  for s: slot_t do
    clear_slot(s);
  endfor;
  undefine buffer;
  buffer_count := 0;
  undefine response;
  response_count := 0;
  for c: chunk_t do
    memory[c] := 0;
    accepted[c] := 0;
    undefine last_writer[c];
  endfor;
end;

-- traversal unit and edge 1

ruleset w: wave_t; base: 0..BASES-1 do
  rule "open"
    ray_ready() & wave_state[w] = IDLE & opens < OPENS
  ==>
  begin
    wave_state[w] := OPENED;
    opens := opens + 1;
    pointer[w] := base;
    push(OPEN, w, 0, 0);
  end;
end;

ruleset w: wave_t do
  rule "data"
    ray_ready() & wave_state[w] = OPENED & pointer[w] < CHUNKS
  ==>
  var c: chunk_t;
  begin
    c := pointer[w];
    assert accepted[c] < WRITES "more writes to one chunk than sized";
    accepted[c] := accepted[c] + 1;
    last_writer[c] := w;
    push(DATA, w, c, accepted[c]);
    pointer[w] := pointer[w] + 1;
  end;

  rule "close"
    ray_ready() & wave_state[w] = OPENED
  ==>
  begin
    wave_state[w] := CLOSED;
    undefine pointer[w];
    push(CLOSE, w, 0, 0);
  end;
end;

-- bank edges 5 and 6

rule "bank takes a record"
  pipe_count > 0
==>
var head: record_t; target: slot_t; found: boolean;
begin
  head := pipe[0];
  pop();
  switch head.kind
  case OPEN:
    assert closed[head.wave] "open marker for a wave the bank holds open";
    assert !holds_wave(head.wave) "open marker while the bank holds lines of the wave";
    closed[head.wave] := false;

  case CLOSE:
    assert !closed[head.wave] "close marker for a wave the bank holds closed";
    closed[head.wave] := true;
    update_eligible();

  case DATA:
    assert !closed[head.wave] "data record behind its close marker";

    -- tag match
    found := false;
    for s: slot_t do
      if slot[s].valid & !found then
        if !slot[s].eligible & slot[s].tag = head.line then
          target := s;
          found := true;
        endif;
      endif;
    endfor;

    -- allocation
    if !found then
      for s: slot_t do
        if !slot[s].valid & !found then
          target := s;
          found := true;
        endif;
      endfor;
      assert found "no free slot for an admitted record";
      slot[target].valid := true;
      slot[target].tag := head.line;
      for v: wave_t do slot[target].waves[v] := false; endfor;
      slot[target].mask[0] := false;
      slot[target].mask[1] := false;
      slot[target].eligible := false;
      slot[target].draining := false;
      slot[target].has_predecessor := false;

      -- newest older slot of the same tag, the one that no slot follows yet
      if PREDECESSOR_RULE then
        for s: slot_t do
          if s != target & slot[s].valid then
            if slot[s].tag = head.line then
              assert slot[s].eligible "two matchable slots of one line";
              if !(exists t: slot_t do
                     t != target & slot[t].valid & slot[t].has_predecessor &
                     slot[t].predecessor = s
                   endexists) then
                slot[target].has_predecessor := true;
                slot[target].predecessor := s;
              endif;
            endif;
          endif;
        endfor;
      endif;
    endif;

    -- merge
    slot[target].waves[head.wave] := true;
    slot[target].mask[head.half] := true;
    slot[target].data[head.half] := head.index;
    update_eligible();
  endswitch;
end;

-- picker

ruleset s: slot_t do
  rule "pick"
    slot[s].valid &
    slot[s].eligible &
    !slot[s].draining &
    !slot[s].has_predecessor &
    !(exists t: slot_t do slot[t].valid & slot[t].draining endexists)
  ==>
  begin
    slot[s].draining := true;
  end;
end;

rule "forced drain"
  FORCED_DRAIN &
  free_slots() < ADMIT_FREE_SLOTS &
  !(exists t: slot_t do slot[t].valid & slot[t].eligible endexists) &
  (exists t: slot_t do slot[t].valid endexists)
==>
var done: boolean;
begin
  done := false;
  for s: slot_t do
    if slot[s].valid & !done then
      slot[s].eligible := true;
      done := true;
    endif;
  endfor;
end;

-- drain into the write buffer, slot freed on the last beat

ruleset s: slot_t do
  rule "drain"
    slot[s].valid & slot[s].draining & buffer_count < BUFFER_LINES
  ==>
  begin
    assert !slot[s].has_predecessor "slot drained ahead of its predecessor";
    buffer[buffer_count].tag := slot[s].tag;
    buffer[buffer_count].waves := slot[s].waves;
    for h: half_t do
      buffer[buffer_count].strobe[h] := slot[s].mask[h];
      if slot[s].mask[h] then
        buffer[buffer_count].data[h] := slot[s].data[h];
      else
        undefine buffer[buffer_count].data[h];
      endif;
    endfor;
    buffer_count := buffer_count + 1;
    for w: wave_t do
      if slot[s].waves[w] then line_count[w] := line_count[w] + 1; endif;
    endfor;
    clear_slot(s);
    for t: slot_t do
      if slot[t].valid then
        if slot[t].has_predecessor then
          if slot[t].predecessor = s then
            slot[t].has_predecessor := false;
            undefine slot[t].predecessor;
          endif;
        endif;
      endif;
    endfor;
  end;
end;

-- axi issue: the l2 takes the burst in order

rule "issue"
  buffer_count > 0 & response_count < RESPONSE_DEPTH
==>
var c: chunk_t;
begin
  for h: half_t do
    if buffer[0].strobe[h] then
      c := buffer[0].tag * 2 + h;
      assert buffer[0].data[h] > memory[c] "line of one address reached memory out of order";
      memory[c] := buffer[0].data[h];
    endif;
  endfor;
  response[response_count] := buffer[0].waves;
  response_count := response_count + 1;
  for b: 0..BUFFER_LINES-1 do
    if b + 1 < BUFFER_LINES then buffer[b] := buffer[b+1]; endif;
  endfor;
  undefine buffer[BUFFER_LINES-1];
  buffer_count := buffer_count - 1;
end;

rule "write response"
  response_count > 0
==>
begin
  for w: wave_t do
    if response[0][w] then
      assert line_count[w] > 0 "write response for a wave with no line";
      line_count[w] := line_count[w] - 1;
    endif;
  endfor;
  for r: 0..RESPONSE_DEPTH-2 do
    response[r] := response[r+1];
  endfor;
  undefine response[RESPONSE_DEPTH-1];
  response_count := response_count - 1;
end;

-- retire

ruleset w: wave_t do
  rule "retire"
    wave_state[w] = CLOSED &
    !in_pipe(w) &
    !holds_wave(w) &
    line_count[w] = 0
  ==>
  begin
    assert closed[w] "retire before the close marker reached the bank";
    for c: chunk_t do
      if accepted[c] > 0 then
        if last_writer[c] = w then
          assert memory[c] = accepted[c] "wave retired before its bytes reached memory";
        endif;
      endif;
    endfor;
    wave_state[w] := IDLE;
  end;
end;

rule "quiet"
  pipe_count = 0 & buffer_count = 0 & response_count = 0 &
  forall w: wave_t do wave_state[w] = IDLE endforall & opens = OPENS
==>
begin
end;

-- ownership

invariant "one matchable slot per line"
  forall s: slot_t do forall t: slot_t do
    (s != t & slot[s].valid & slot[t].valid) ->
      !(slot[s].tag = slot[t].tag & !slot[s].eligible & !slot[t].eligible)
  endforall endforall;

invariant "predecessor is an older eligible slot of the same line"
  forall s: slot_t do
    (slot[s].valid & slot[s].has_predecessor) ->
      (slot[slot[s].predecessor].valid &
       slot[slot[s].predecessor].eligible &
       slot[slot[s].predecessor].tag = slot[s].tag)
  endforall;

invariant "latest write of a chunk is in exactly one place"
  forall c: chunk_t do
    accepted[c] > 0 -> copies(c, accepted[c]) = 1
  endforall;

invariant "older writes are never duplicated"
  forall c: chunk_t do forall i: index_t do
    (i > 0 & i < accepted[c]) -> copies(c, i) <= 1
  endforall endforall;

invariant "wave count covers its lines"
  forall w: wave_t do line_count[w] = lines_counted(w) endforall;

-- data

invariant "memory holds the later accepted bytes once quiet"
  (pipe_count = 0 & buffer_count = 0 & response_count = 0 &
   forall s: slot_t do !slot[s].valid endforall) ->
    forall c: chunk_t do memory[c] = accepted[c] endforall;

-- deadlock

ruleset w: wave_t do
  liveness "closed wave retires"
    wave_state[w] != CLOSED;
end;

liveness "admission reopens"
  ray_ready() | forall w: wave_t do wave_state[w] = IDLE endforall & opens = OPENS;
