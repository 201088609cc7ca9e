-- sizes
const
  WAVES: 2;
  OPENS: 2;
  LINES: 2;
  BYTES: 4;
  LANES: 2;
  BASES: 1;
  SLOTS: 4;
  ADMIT_FREE_SLOTS: 3;
  BUFFER_LINES: 1;
  RESPONSE_DEPTH: 1;
  HOLD_WAIT: 1;
  WRITES: 2;
  RECORDS: 3;
  ADDRESSES: LINES * BYTES;

-- edges from a hold request to the edge at which its empty cycle passes edge 5
  HOLD_TO_BUBBLE: 7;

-- rules that can be switched off to show the failures they prevent
  WAVE_BYPASS: true;
  POINTER_BYPASS: true;
  MASK_FORWARDING: true;
  WRITE_GUARD: true;
  PREDECESSOR_RULE: true;
  FORCED_DRAIN: true;

type
  wave_t: 0..WAVES-1;
  line_t: 0..LINES-1;
  byte_t: 0..BYTES-1;
  lane_t: 0..LANES-1;
  address_t: 0..ADDRESSES-1;
  pointer_t: 0..ADDRESSES;
  index_t: 0..WRITES;
  slot_t: 0..SLOTS-1;
  edge_t: 0..6;
  kind_t: enum { NONE, OPEN, DATA, CLOSE };
  state_t: enum { IDLE, OPENED, CLOSED };
  wave_set_t: array [wave_t] of boolean;
  byte_mask_t: array [byte_t] of boolean;
  byte_data_t: array [byte_t] of index_t;

  stage_t: record
    kind: kind_t;
    wave: wave_t;
    age: edge_t;
    amount: 1..LANES;
    base: address_t;
    state: state_t;
    pointer: pointer_t;
    tag: line_t;
    rotate: byte_t;
    lane: array [lane_t] of index_t;
    slot: slot_t;
    allocated: boolean;
    mask: byte_mask_t;
    data: byte_data_t;
    read_mask: byte_mask_t;
  end;

  slot_entry_t: record
    valid: boolean;
    tag: line_t;
    waves: wave_set_t;
    eligible: boolean;
    full: boolean;
    read: boolean;
    has_predecessor: boolean;
    predecessor: slot_t;
  end;

  line_entry_t: record
    tag: line_t;
    waves: wave_set_t;
    strobe: byte_mask_t;
    data: byte_data_t;
  end;

var
  -- traversal unit
  sender_state: array [wave_t] of state_t;
  sender_pointer: array [wave_t] of pointer_t;
  sender_records: array [wave_t] of 0..RECORDS;
  opens: 0..OPENS;

  -- top
  ray_ready: boolean;
  stage: array [0..5] of stage_t;
  wave_state: array [wave_t] of state_t;
  pointer: array [wave_t] of pointer_t;
  close_passed: array [wave_t] of boolean;
  retire_valid: boolean;
  retire_wave: wave_t;
  buffer: array [0..BUFFER_LINES-1] of line_entry_t;
  buffer_count: 0..BUFFER_LINES;
  response: array [0..RESPONSE_DEPTH-1] of wave_set_t;
  response_count: 0..RESPONSE_DEPTH;
  line_count: array [wave_t] of 0..BUFFER_LINES+RESPONSE_DEPTH;

  -- bank
  closed: array [wave_t] of boolean;
  slot: array [slot_t] of slot_entry_t;
  data_macro: array [slot_t] of byte_data_t;
  mask_macro: array [slot_t] of byte_mask_t;
  merge_valid: boolean;
  merge_slot: slot_t;
  merge_mask: byte_mask_t;
  drain_busy: boolean;
  drain_beat: 0..1;
  drain_slot: slot_t;
  drain_line: line_entry_t;
  partial_wait: 0..HOLD_WAIT;
  hold_gap: 0..HOLD_TO_BUBBLE;
  status_free: 0..SLOTS;
  status_hold: boolean;
  status_waves: wave_set_t;

  -- l2 memory and the reference
  memory: array [address_t] of index_t;
  accepted: array [address_t] of index_t;
  last_writer: array [address_t] of wave_t;

procedure clear_stage(var entry: stage_t);
begin
  undefine entry;
  entry.kind := NONE;
end;

procedure clear_slot(s: slot_t);
begin
  undefine slot[s];
  slot[s].valid := false;
  undefine data_macro[s];
  undefine mask_macro[s];
end;

function free_count(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if !slot[s].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function stage_holds(w: wave_t): boolean;
begin
  for k: 0..5 do
    if stage[k].kind != NONE then
      if stage[k].wave = w then return true; endif;
    endif;
  endfor;
  return false;
end;

function slots_hold(w: wave_t): boolean;
begin
  for s: slot_t do
    if slot[s].valid then
      if slot[s].waves[w] then return true; endif;
    endif;
  endfor;
  return false;
end;

function all_done(): boolean;
begin
  return opens = OPENS &
    (forall w: wave_t do sender_state[w] = IDLE endforall) &
    (forall k: 0..5 do stage[k].kind = NONE endforall) &
    (forall s: slot_t do !slot[s].valid endforall) &
    buffer_count = 0 & response_count = 0;
end;

-- copies of one accepted byte write, wherever it is
function copies(a: address_t; index: index_t): 0..16;
var n: 0..16; b: byte_t; t: line_t;
begin
  n := 0;
  t := a / BYTES;
  b := a % BYTES;
  for k: 2..4 do
    if stage[k].kind = DATA then
      for j: lane_t do
        if j < stage[k].amount then
          if stage[k].tag * BYTES + (stage[k].rotate + j) % BYTES = a & stage[k].lane[j] = index then
            n := n + 1;
          endif;
        endif;
      endfor;
    endif;
  endfor;
  if stage[5].kind = DATA then
    if slot[stage[5].slot].tag = t & stage[5].mask[b] then
      if stage[5].data[b] = index then n := n + 1; endif;
    endif;
  endif;
  for s: slot_t do
    if slot[s].valid & !(drain_busy & drain_slot = s) then
      if slot[s].tag = t & !isundefined(mask_macro[s][b]) then
        if mask_macro[s][b] then
          if data_macro[s][b] = index then n := n + 1; endif;
        endif;
      endif;
    endif;
  endfor;
  if drain_busy then
    if drain_line.tag = t & drain_line.strobe[b] then
      if drain_line.data[b] = index then n := n + 1; endif;
    endif;
  endif;
  for i: 0..BUFFER_LINES-1 do
    if i < buffer_count then
      if buffer[i].tag = t & buffer[i].strobe[b] then
        if buffer[i].data[b] = index then n := n + 1; endif;
      endif;
    endif;
  endfor;
  if memory[a] = index then n := n + 1; endif;
  return n;
end;

function lines_counted(w: wave_t): 0..BUFFER_LINES+RESPONSE_DEPTH;
var n: 0..BUFFER_LINES+RESPONSE_DEPTH;
begin
  n := 0;
  for i: 0..BUFFER_LINES-1 do
    if i < buffer_count then
      if buffer[i].waves[w] then n := n + 1; endif;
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
    sender_state[w] := IDLE;
    undefine sender_pointer[w];
    undefine sender_records[w];
    wave_state[w] := IDLE;
    undefine pointer[w];
    close_passed[w] := false;
    line_count[w] := 0;
    closed[w] := true;
    status_waves[w] := false;
  endfor;
  opens := 0;
  ray_ready := true;
  for k: 0..5 do clear_stage(stage[k]); endfor;
  retire_valid := false;
  undefine retire_wave;
  undefine buffer;
  buffer_count := 0;
  undefine response;
  response_count := 0;
  for s: slot_t do clear_slot(s); endfor;
  merge_valid := false;
  undefine merge_slot;
  undefine merge_mask;
  drain_busy := false;
  undefine drain_beat;
  undefine drain_slot;
  undefine drain_line;
  partial_wait := 0;
  hold_gap := 0;
  status_free := SLOTS;
  status_hold := false;
  for a: address_t do
    memory[a] := 0;
    accepted[a] := 0;
    undefine last_writer[a];
  endfor;
end;

ruleset kind: kind_t; w: wave_t; choice: 0..LANES-1; answer: boolean do
rule "cycle"
  (kind = NONE & w = 0 & choice = 0) |
  (ray_ready & kind = OPEN & choice < BASES & opens < OPENS & sender_state[w] = IDLE) |
  (ray_ready & kind = DATA & sender_state[w] = OPENED & sender_records[w] < RECORDS &
   sender_pointer[w] + choice + 1 <= ADDRESSES &
   sender_pointer[w] % BYTES + choice + 1 <= BYTES) |
  (ray_ready & kind = CLOSE & choice = 0 & sender_state[w] = OPENED)
==>
var
  old: array [0..5] of stage_t;
  old_slot: array [slot_t] of slot_entry_t;
  old_closed: array [wave_t] of boolean;
  old_mask_macro: array [slot_t] of byte_mask_t;
  old_data_macro: array [slot_t] of byte_data_t;
  old_free: 0..SLOTS;
  old_wave_state: array [wave_t] of state_t;
  old_pointer: array [wave_t] of pointer_t;
  old_close_passed: array [wave_t] of boolean;
  old_line_count: array [wave_t] of 0..BUFFER_LINES+RESPONSE_DEPTH;
  old_buffer_count: 0..BUFFER_LINES;
  old_status_hold: boolean;
  judged: stage_t;
  state: state_t;
  start: pointer_t;
  target: slot_t;
  found: boolean;
  forced: boolean;
  merged: byte_mask_t;
  full: boolean;
  mask_port_busy: boolean;
  picked: boolean;
  partial_waits: boolean;
  writes_now: boolean;
  address: address_t;
  line: line_entry_t;
  handshake: boolean;
  retire_now: boolean;
begin
  old := stage;
  old_slot := slot;
  old_closed := closed;
  old_mask_macro := mask_macro;
  old_data_macro := data_macro;
  old_free := free_count();
  old_wave_state := wave_state;
  old_pointer := pointer;
  old_close_passed := close_passed;
  old_line_count := line_count;
  old_buffer_count := buffer_count;
  old_status_hold := status_hold;
  writes_now := old[5].kind = DATA;
  mask_port_busy := old[4].kind = DATA;

  -- edge 6: merge

  if old[5].kind = DATA then
    assert old[5].age = 5 "merged write not at edge 6";
    target := old[5].slot;
    assert !old_slot[target].read "write to a slot already read for draining";
    if old[5].allocated then
      for b: byte_t do merged[b] := false; endfor;
    elsif MASK_FORWARDING & merge_valid & merge_slot = target then
      merged := merge_mask;
    else
      merged := old[5].read_mask;
    endif;
    full := true;
    for b: byte_t do
      merged[b] := merged[b] | old[5].mask[b];
      if old[5].mask[b] then data_macro[target][b] := old[5].data[b]; endif;
      if !merged[b] then full := false; endif;
    endfor;
    mask_macro[target] := merged;
    if full then
      slot[target].eligible := true;
      slot[target].full := true;
    endif;
    merge_valid := true;
    merge_slot := target;
    merge_mask := merged;
  else
    merge_valid := false;
    undefine merge_slot;
    undefine merge_mask;
    if old[5].kind = CLOSE then
      close_passed[old[5].wave] := true;
    endif;
  endif;

  -- edge 5: markers, tag match or allocation, mask read

  clear_stage(stage[5]);
  switch old[4].kind
  case OPEN:
    assert old_closed[old[4].wave] "open marker for a wave the bank holds open";
    closed[old[4].wave] := false;
    stage[5].kind := OPEN;
    stage[5].wave := old[4].wave;
    stage[5].age := 5;

  case CLOSE:
    assert !old_closed[old[4].wave] "second close marker";
    closed[old[4].wave] := true;
    stage[5].kind := CLOSE;
    stage[5].wave := old[4].wave;
    stage[5].age := 5;

  case DATA:
    assert !old_closed[old[4].wave] "data record behind its close marker";
    found := false;
    for s: slot_t do
      if old_slot[s].valid then
        if !old_slot[s].eligible & old_slot[s].tag = old[4].tag then
          assert !found "two matchable slots of one line";
          target := s;
          found := true;
        endif;
      endif;
    endfor;
    if found then
      stage[5].allocated := false;
      if writes_now & old[5].slot = target then
        undefine stage[5].read_mask;
      else
        stage[5].read_mask := old_mask_macro[target];
      endif;
    else
      for s: slot_t do
        if !old_slot[s].valid & !found then
          target := s;
          found := true;
        endif;
      endfor;
      assert found "no free slot for an admitted record";
      stage[5].allocated := true;
      slot[target].valid := true;
      slot[target].tag := old[4].tag;
      for v: wave_t do slot[target].waves[v] := false; endfor;
      slot[target].eligible := false;
      slot[target].full := false;
      slot[target].read := false;
      slot[target].has_predecessor := false;
      if PREDECESSOR_RULE then
        for s: slot_t do
          if old_slot[s].valid then
            if old_slot[s].tag = old[4].tag &
               !(exists t: slot_t do
                   old_slot[t].valid & old_slot[t].has_predecessor & old_slot[t].predecessor = s
                 endexists) then
              slot[target].has_predecessor := true;
              slot[target].predecessor := s;
            endif;
          endif;
        endfor;
      endif;
    endif;
    slot[target].waves[old[4].wave] := true;
    stage[5].kind := DATA;
    stage[5].wave := old[4].wave;
    stage[5].age := 5;
    stage[5].slot := target;
    for b: byte_t do stage[5].mask[b] := false; endfor;
    for j: lane_t do
      if j < old[4].amount then
        stage[5].mask[(old[4].rotate + j) % BYTES] := true;
        stage[5].data[(old[4].rotate + j) % BYTES] := old[4].lane[j];
      endif;
    endfor;
  endswitch;

  -- edges 3 and 4: broadcast and bank input

  stage[4] := old[3];
  if stage[4].kind != NONE then stage[4].age := 4; endif;
  stage[3] := old[2];
  if stage[3].kind != NONE then stage[3].age := 3; endif;

  -- edge 2: pointer loop

  if old[2].kind = OPEN | old[2].kind = DATA then
    pointer[old[2].wave] := old[2].pointer;
  endif;
  clear_stage(stage[2]);
  if old[1].kind = OPEN then
    stage[2].kind := OPEN;
    stage[2].wave := old[1].wave;
    stage[2].age := 2;
    stage[2].pointer := old[1].base;
  elsif old[1].kind = CLOSE then
    stage[2].kind := CLOSE;
    stage[2].wave := old[1].wave;
    stage[2].age := 2;
  elsif old[1].kind = DATA then
    if POINTER_BYPASS & old[2].kind != NONE & old[2].wave = old[1].wave & old[2].kind != CLOSE then
      start := old[2].pointer;
    else
      start := old_pointer[old[1].wave];
    endif;
    stage[2].kind := DATA;
    stage[2].wave := old[1].wave;
    stage[2].age := 2;
    stage[2].amount := old[1].amount;
    stage[2].pointer := start + old[1].amount;
    stage[2].tag := start / BYTES;
    stage[2].rotate := start % BYTES;
    for j: lane_t do
      if j < old[1].amount then
        address := start + j;
        assert accepted[address] < WRITES "more writes to one byte than sized";
        accepted[address] := accepted[address] + 1;
        last_writer[address] := old[1].wave;
        stage[2].lane[j] := accepted[address];
      endif;
    endfor;
  endif;

  -- edge 1: wave state loop

  if old[1].kind != NONE then
    wave_state[old[1].wave] := old[1].state;
  endif;
  clear_stage(stage[1]);
  if old[0].kind != NONE then
    if WAVE_BYPASS & old[1].kind != NONE & old[1].wave = old[0].wave then
      state := old[1].state;
    else
      state := old_wave_state[old[0].wave];
    endif;
    judged := old[0];
    judged.age := 1;
    switch old[0].kind
    case OPEN:
      assert state = IDLE "open record dropped";
      judged.state := OPENED;
    case DATA:
      assert state = OPENED "data record dropped";
      judged.state := OPENED;
    case CLOSE:
      assert state = OPENED "close record dropped";
      judged.state := CLOSED;
    endswitch;
    stage[1] := judged;
  endif;

  -- edge 0: input register

  clear_stage(stage[0]);
  if kind != NONE then
    stage[0].kind := kind;
    stage[0].wave := w;
    stage[0].age := 0;
    switch kind
    case OPEN:
      stage[0].base := choice * 2;
      sender_state[w] := OPENED;
      sender_pointer[w] := choice * 2;
      sender_records[w] := 0;
      opens := opens + 1;
    case DATA:
      stage[0].amount := choice + 1;
      sender_pointer[w] := sender_pointer[w] + choice + 1;
      sender_records[w] := sender_records[w] + 1;
    case CLOSE:
      sender_state[w] := CLOSED;
      undefine sender_pointer[w];
      undefine sender_records[w];
    endswitch;
  endif;

  -- eligibility by closed waves and forced drain

  for s: slot_t do
    if old_slot[s].valid & !old_slot[s].eligible then
      if forall v: wave_t do old_slot[s].waves[v] -> old_closed[v] endforall then
        slot[s].eligible := true;
      endif;
    endif;
  endfor;
  if FORCED_DRAIN & old_free < ADMIT_FREE_SLOTS &
     !(exists s: slot_t do old_slot[s].valid & old_slot[s].eligible endexists) then
    forced := false;
    for s: slot_t do
      if old_slot[s].valid & !forced then
        slot[s].eligible := true;
        forced := true;
      endif;
    endfor;
  endif;

  -- axi issue and write response

  if answer & response_count > 0 then
    for v: wave_t do
      if response[0][v] then
        assert line_count[v] > 0 "write response for a wave with no line";
        line_count[v] := line_count[v] - 1;
      endif;
    endfor;
    for r: 0..RESPONSE_DEPTH-1 do
      if r + 1 < RESPONSE_DEPTH then response[r] := response[r+1]; endif;
    endfor;
    undefine response[RESPONSE_DEPTH-1];
    response_count := response_count - 1;
  endif;
  if buffer_count > 0 & response_count < RESPONSE_DEPTH then
    for b: byte_t do
      if buffer[0].strobe[b] then
        address := buffer[0].tag * BYTES + b;
        assert buffer[0].data[b] > memory[address] "line of one address reached memory out of order";
        memory[address] := buffer[0].data[b];
      endif;
    endfor;
    response[response_count] := buffer[0].waves;
    response_count := response_count + 1;
    for i: 0..BUFFER_LINES-1 do
      if i + 1 < BUFFER_LINES then buffer[i] := buffer[i+1]; endif;
    endfor;
    undefine buffer[BUFFER_LINES-1];
    buffer_count := buffer_count - 1;
  endif;

  -- drain beats; the slot is freed on the second

  handshake := drain_busy & old_buffer_count < BUFFER_LINES;
  if handshake & drain_beat = 0 then
    drain_beat := 1;
  elsif handshake & drain_beat = 1 then
    buffer[buffer_count] := drain_line;
    buffer_count := buffer_count + 1;
    for v: wave_t do
      if drain_line.waves[v] then line_count[v] := line_count[v] + 1; endif;
    endfor;
    clear_slot(drain_slot);
    for s: slot_t do
      if slot[s].valid then
        if slot[s].has_predecessor then
          if slot[s].predecessor = drain_slot then
            slot[s].has_predecessor := false;
            undefine slot[s].predecessor;
          endif;
        endif;
      endif;
    endfor;
    drain_busy := false;
    undefine drain_beat;
    undefine drain_slot;
    undefine drain_line;
  endif;

  -- picker and drain read

  picked := false;
  partial_waits := false;
  if !drain_busy & !handshake then
    for s: slot_t do
      if !picked & old_slot[s].valid then
        if old_slot[s].eligible & !old_slot[s].has_predecessor &
           !(WRITE_GUARD & writes_now & old[5].slot = s) then
          if old_slot[s].full | !mask_port_busy then
            picked := true;
            drain_busy := true;
            drain_beat := 0;
            drain_slot := s;
            slot[s].read := true;
            line.tag := old_slot[s].tag;
            line.waves := old_slot[s].waves;
            for b: byte_t do
              if writes_now & old[5].slot = s then
                undefine line.strobe[b];
                undefine line.data[b];
              elsif old_slot[s].full then
                line.strobe[b] := true;
                line.data[b] := old_data_macro[s][b];
              else
                line.strobe[b] := old_mask_macro[s][b];
                if line.strobe[b] then
                  line.data[b] := old_data_macro[s][b];
                else
                  undefine line.data[b];
                endif;
              endif;
            endfor;
            drain_line := line;
          else
            partial_waits := true;
          endif;
        endif;
      endif;
    endfor;
  endif;

  -- hold request and its bubble

  if hold_gap = 1 then
    assert old[4].kind = NONE "hold bubble missing at edge 5";
  endif;
  if hold_gap > 0 then hold_gap := hold_gap - 1; endif;
  status_hold := false;
  if partial_waits & !picked then
    if partial_wait < HOLD_WAIT then
      partial_wait := partial_wait + 1;
    elsif hold_gap = 0 then
      status_hold := true;
      hold_gap := HOLD_TO_BUBBLE;
      partial_wait := 0;
    endif;
  else
    partial_wait := 0;
  endif;

  -- retire

  retire_now := retire_valid;
  if retire_now then
    assert !slots_hold(retire_wave) "retire while the bank holds a line of the wave";
    assert line_count[retire_wave] = 0 "retire with lines outstanding";
    assert !stage_holds(retire_wave) "retire with a record in the pipeline";
    for a: address_t do
      if accepted[a] > 0 then
        if last_writer[a] = retire_wave then
          assert memory[a] = accepted[a] "wave retired before its bytes reached memory";
        endif;
      endif;
    endfor;
    wave_state[retire_wave] := IDLE;
    close_passed[retire_wave] := false;
    sender_state[retire_wave] := IDLE;
    retire_valid := false;
    undefine retire_wave;
  elsif !retire_valid then
    for v: wave_t do
      if !retire_valid & old_close_passed[v] & !status_waves[v] & old_line_count[v] = 0 then
        retire_valid := true;
        retire_wave := v;
      endif;
    endfor;
  endif;

  -- status registers and admission

  ray_ready := status_free >= ADMIT_FREE_SLOTS & !old_status_hold;
  status_free := old_free;
  for v: wave_t do
    status_waves[v] := exists s: slot_t do old_slot[s].valid & old_slot[s].waves[v] endexists;
  endfor;
end;
end;

rule "quiet"
  all_done()
==>
begin
end;

-- ownership

invariant "predecessor is an older eligible slot of the same line"
  forall s: slot_t do
    (slot[s].valid & slot[s].has_predecessor) ->
      (slot[slot[s].predecessor].valid &
       slot[slot[s].predecessor].eligible &
       slot[slot[s].predecessor].tag = slot[s].tag)
  endforall;

invariant "latest write of a byte is in exactly one place"
  forall a: address_t do
    accepted[a] > 0 -> copies(a, accepted[a]) = 1
  endforall;

invariant "wave count covers its lines"
  forall w: wave_t do line_count[w] = lines_counted(w) endforall;

-- data

invariant "memory holds the later accepted bytes once quiet"
  all_done() -> forall a: address_t do memory[a] = accepted[a] endforall;

-- deadlock

ruleset w: wave_t do
  liveness "closed wave retires"
    wave_state[w] != CLOSED;
end;

liveness "admission reopens"
  ray_ready | all_done();
