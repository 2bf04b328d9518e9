const
  SLOTS: 2;
  WAYS: 2;
  UPDATES: 1;
  GENERATIONS: 4;
  UPDATE_LIMIT: 2;
  RESET_LIMIT: 2;
  ANSWER_DEPTH: 3;
  TAG_LIMIT: 2;
  BARRIERS: RESET_LIMIT + 1;

type
  -- a_level1 is the parent of a_level0, and all three share one set
  brick: enum { a_level0, a_level1, b_level0 };
  region: enum { region_a, region_b };
  level: 0..1;
  slot_id: 0..SLOTS - 1;
  update_id: 0..UPDATES - 1;
  generation: 0..GENERATIONS - 1;
  version: 0..UPDATE_LIMIT;
  tag_value: 0..TAG_LIMIT + BARRIERS;
  answer_index: 0..ANSWER_DEPTH - 1;

  phase: enum { idle, up_check, up_commit, fill_check, fill_commit, fill_wait,
                down_check, down_commit };
  fill_status: enum { present, empty, coarser, refined };

  -- name and data hold the brick in the slice, undefined when there is none
  slot_state: record
    gen: generation;
    live: boolean;
    window: boolean;
    name: brick;
    data: version;
  end;

  handle: record
    gen: generation;
    name: brick;
  end;

  update: record
    slot: slot_id;
    gen: generation;
    name: brick;
    in_window: boolean;
    accepted: boolean;
  end;

  answer: record
    barrier: boolean;
    tag: tag_value;
    status: fill_status;
    name: brick;
    data: version;
  end;

var
  -- selector and sequencer
  -- one set of WAYS ways, kept by brick since the way a brick sits in does not matter
  table: array [brick] of slot_id;
  slots: array [slot_id] of slot_state;
  step: phase;
  wanted: brick;
  far: boolean;
  fill_name: brick;
  source: slot_id;
  target: slot_id;
  victim: slot_id;
  reserved: slot_id;

  -- link
  barrier_wait: boolean;
  barrier_number: 0..BARRIERS - 1;
  next_tag: 1..TAG_LIMIT;
  fill_tag: tag_value;
  answers: array [answer_index] of answer;
  answer_count: 0..ANSWER_DEPTH;

  -- fabric
  stored: array [brick] of version;
  held_level: array [region] of level;

  -- projection unit and crossbar
  handles: array [slot_id] of handle;
  updates: array [update_id] of update;
  updates_left: 0..UPDATE_LIMIT;
  resets_left: 0..RESET_LIMIT;

  -- checker state
  truth: array [region] of version;
  aliased: boolean;

function region_of(n: brick): region;
begin
  if n = b_level0 then
    return region_b;
  end;
  return region_a;
end;

function level_of(n: brick): level;
begin
  if n = a_level1 then
    return 1;
  end;
  return 0;
end;

function brick_at(r: region; l: level): brick;
begin
  if r = region_b then
    return b_level0;
  elsif l = 1 then
    return a_level1;
  end;
  return a_level0;
end;

function resident(n: brick): boolean;
begin
  return !isundefined(table[n]);
end;

function slot_of(n: brick): slot_id;
begin
  assert resident(n) "brick is not resident";
  return table[n];
end;

function referenced(s: slot_id): boolean;
begin
  return exists n: brick do resident(n) & table[n] = s endexists;
end;

function entries(): 0..3;
var k: 0..3;
begin
  k := 0;
  for n: brick do
    if resident(n) then
      k := k + 1;
    end;
  end;
  return k;
end;

function free(s: slot_id): boolean;
begin
  return !referenced(s) & (isundefined(reserved) | reserved != s);
end;

function any_free(): boolean;
begin
  return exists s: slot_id do free(s) endexists;
end;

function lowest_free(): slot_id;
begin
  for s: slot_id do
    if free(s) then
      return s;
    end;
  end;
  error "no free slot";
end;

function eligible(s: slot_id): boolean;
begin
  return referenced(s) & !slots[s].window
         & (isundefined(reserved) | reserved != s)
         & forall u: update_id do
             isundefined(updates[u].slot) | updates[u].slot != s
           endforall;
end;

-- what a fill of the region's recorded level brings back
function fabric_view(r: region): version;
begin
  if isundefined(held_level[r]) then
    return 0;
  elsif isundefined(stored[brick_at(r, held_level[r])]) then
    return 0;
  end;
  return stored[brick_at(r, held_level[r])];
end;

procedure clear_request();
begin
  step := idle;
  undefine wanted;
  undefine far;
  undefine fill_name;
  undefine source;
  undefine target;
  undefine victim;
  undefine reserved;
end;

procedure grant(n: brick);
var s: slot_id;
begin
  s := slot_of(n);
  slots[s].window := true;
  handles[s].gen := slots[s].gen;
  handles[s].name := n;
  clear_request();
end;

procedure retire(s: slot_id);
begin
  slots[s].live := false;
end;

procedure drop_entry(n: brick);
begin
  undefine table[n];
end;

procedure empty_slot(s: slot_id);
begin
  undefine slots[s].name;
  undefine slots[s].data;
end;

-- the slot is retired before it is read, so a late update is dropped and not lost
procedure evict(s: slot_id);
var n: brick;
begin
  n := slots[s].name;
  retire(s);
  stored[n] := slots[s].data;
  held_level[region_of(n)] := level_of(n);
  drop_entry(n);
  empty_slot(s);
end;

procedure allocate(s: slot_id; n: brick; d: version);
begin
  slots[s].gen := (slots[s].gen + 1) % GENERATIONS;
  slots[s].live := true;
  slots[s].name := n;
  slots[s].data := d;

  -- a handle that meets its generation again is the projection unit's to avoid, so it is forgotten
  if !isundefined(handles[s].gen) then
    if handles[s].gen = slots[s].gen then
      undefine handles[s];
    end;
  end;
  for u: update_id do
    if !isundefined(updates[u].slot) then
      if updates[u].slot = s & updates[u].gen = slots[s].gen then
        aliased := true;
      end;
    end;
  end;

  assert entries() < WAYS "no way left in the set";
  table[n] := s;
end;

procedure send_fill();
var n: brick;
    r: region;
    reply: answer;
begin
  n := fill_name;
  r := region_of(n);
  reply.barrier := false;
  reply.tag := next_tag;
  reply.name := n;
  undefine reply.data;

  -- fabric side
  if isundefined(held_level[r]) then
    reply.status := empty;
    held_level[r] := level_of(n);
  elsif held_level[r] = level_of(n) then
    if isundefined(stored[n]) then
      reply.status := empty;
    else
      reply.status := present;
      reply.data := stored[n];
    end;
  elsif held_level[r] > level_of(n) then
    reply.status := coarser;
  else
    reply.status := refined;
  end;

  answers[answer_count] := reply;
  answer_count := answer_count + 1;
  fill_tag := next_tag;
  if next_tag = TAG_LIMIT then
    next_tag := 1;
  else
    next_tag := next_tag + 1;
  end;
  step := fill_wait;
end;

procedure lookup();
begin
  if resident(wanted) then
    grant(wanted);
  elsif wanted = a_level0 & resident(a_level1) then
    source := slot_of(a_level1);
    step := up_check;
  else
    fill_name := wanted;
    step := fill_check;
  end;
end;

startstate "power on"
begin
  for n: brick do
    undefine table[n];
  end;
  for s: slot_id do
    slots[s].gen := 0;
    slots[s].live := false;
    slots[s].window := false;
    empty_slot(s);
    undefine handles[s];
  end;
  for u: update_id do
    undefine updates[u];
  end;
  clear_request();

  barrier_wait := true;
  next_tag := 1;
  undefine fill_tag;
  for i: answer_index do
    undefine answers[i];
  end;
  barrier_number := 0;
  answers[0].barrier := true;
  answers[0].tag := 0;
  answer_count := 1;

  for n: brick do
    undefine stored[n];
  end;
  for r: region do
    undefine held_level[r];
    truth[r] := 0;
  end;
  updates_left := UPDATE_LIMIT;
  resets_left := RESET_LIMIT;
  aliased := false;
end;

-- projection unit

ruleset n: brick; distant: boolean do
  rule "allocation request"
    step = idle & (n = a_level1 | !distant)
  ==>
  begin
    wanted := n;
    far := distant;
    lookup();
  end;
end;

ruleset s: slot_id; u: update_id do
  rule "present update"
    !isundefined(handles[s].gen) & updates_left > 0 & isundefined(updates[u].slot)
    & forall v: update_id do v >= u | !isundefined(updates[v].slot) endforall
  ==>
  begin
    updates[u].slot := s;
    updates[u].gen := handles[s].gen;
    updates[u].name := handles[s].name;
    updates[u].in_window := slots[s].window;
    updates[u].accepted := false;
    updates_left := updates_left - 1;
  end;
end;

ruleset u: update_id do
  rule "accept update"
    !isundefined(updates[u].slot) & !updates[u].accepted
  ==>
  begin
    cover !updates[u].in_window "update accepted after it was presented outside its window";
    cover updates[u].in_window & !slots[updates[u].slot].window "update held at the port past its window";
    updates[u].accepted := true;
  end;

  rule "fuse update"
    !isundefined(updates[u].slot) & updates[u].accepted
  ==>
  var s: slot_id;
  begin
    s := updates[u].slot;
    if slots[s].live & slots[s].gen = updates[u].gen then
      assert slots[s].name = updates[u].name "update fused into another brick";
      assert slots[s].data < UPDATE_LIMIT "version range";
      slots[s].data := slots[s].data + 1;
      truth[region_of(updates[u].name)] := truth[region_of(updates[u].name)] + 1;
      cover !updates[u].in_window "late update fused";
    else
      assert !updates[u].in_window "update within its window dropped";
      cover step = fill_wait & !isundefined(reserved) & reserved = s "late update dropped while its slot waits for fill data";
      cover true "late update dropped";
    end;
    undefine updates[u];
  end;
end;

ruleset s: slot_id do
  rule "window closes"
    slots[s].window
  ==>
  begin
    slots[s].window := false;
  end;
end;

-- selector

ruleset pick: slot_id do
  rule "upsample check"
    step = up_check
    & (any_free() -> pick = lowest_free())
    & (!any_free() -> (eligible(pick) & pick != source))
    & eligible(source)
  ==>
  begin
    target := pick;
    if !free(pick) then
      victim := pick;
    end;
    step := up_commit;
  end;

  rule "fill check"
    step = fill_check
    & (any_free() -> pick = lowest_free())
    & (!any_free() -> eligible(pick))
  ==>
  begin
    target := pick;
    if !free(pick) then
      victim := pick;
    end;
    step := fill_commit;
  end;

  rule "downsample check"
    step = down_check
    & (any_free() -> pick = lowest_free())
    & (!any_free() -> (eligible(pick) & pick != source))
    & eligible(source)
  ==>
  begin
    target := pick;
    if !free(pick) then
      victim := pick;
    end;
    step := down_commit;
  end;
end;

rule "retry"
  ((step = up_check | step = down_check)
   & (!eligible(source)
      | (!any_free() & forall s: slot_id do s = source | !eligible(s) endforall)))
  | (step = fill_check & !any_free() & forall s: slot_id do !eligible(s) endforall)
==>
begin
  cover step = down_check & exists u: update_id do
    !isundefined(updates[u].slot) & updates[u].slot = source endexists
    "level change retried while updates are in flight";
  clear_request();
end;

rule "upsample"
  step = up_commit
==>
var d: version;
begin
  retire(source);
  if !isundefined(victim) then
    evict(victim);
  end;
  d := slots[source].data;
  drop_entry(a_level1);
  empty_slot(source);
  allocate(target, a_level0, d);
  held_level[region_a] := 0;
  cover true "upsample";
  grant(a_level0);
end;

rule "downsample"
  step = down_commit
==>
var d: version;
begin
  retire(source);
  if !isundefined(victim) then
    evict(victim);
  end;
  d := slots[source].data;
  drop_entry(a_level0);
  empty_slot(source);
  allocate(target, a_level1, d);
  held_level[region_a] := 1;
  cover true "downsample";
  grant(a_level1);
end;

rule "send fill"
  step = fill_commit & !barrier_wait & answer_count < ANSWER_DEPTH
==>
begin
  if !isundefined(victim) then
    evict(victim);
    undefine victim;
  end;
  reserved := target;
  send_fill();
end;

-- link and the answer path

rule "fabric answer"
  answer_count > 0
==>
var reply: answer;
    d: version;
begin
  reply := answers[0];
  for i: answer_index do
    if i + 1 < ANSWER_DEPTH then
      answers[i] := answers[i + 1];
    end;
  end;
  undefine answers[ANSWER_DEPTH - 1];
  answer_count := answer_count - 1;

  if barrier_wait then
    if reply.barrier & reply.tag = barrier_number then
      barrier_wait := false;
    elsif reply.barrier then
      cover true "barrier answer from before a reset dropped";
    else
      cover true "old fill answer dropped after a reset";
    end;
  else
    assert !reply.barrier "BARRIER answer while the link is open";
    assert step = fill_wait "FILL answer with no FILL outstanding";
    assert reply.tag = fill_tag "FILL answer with another tag";
    assert reply.name = fill_name "FILL answer for another brick";
    undefine fill_tag;

    switch reply.status
    case present, empty:
      if reply.status = present then
        d := reply.data;
        cover true "fill present";
      else
        d := 0;
        cover true "fill empty";
      end;
      allocate(reserved, fill_name, d);
      undefine reserved;
      if fill_name = wanted then
        grant(wanted);
      elsif fill_name = a_level1 then
        source := slot_of(a_level1);
        step := up_check;
      else
        source := slot_of(a_level0);
        step := down_check;
      end;

    case coarser:
      assert fill_name = a_level0 "COARSER for a brick with no coarser level";
      cover true "coarser";
      fill_name := a_level1;
      step := fill_commit;

    case refined:
      assert fill_name = a_level1 "REFINED for a brick with no finer level";
      if far & resident(a_level0) then
        cover true "refined, children resident";
        undefine reserved;
        source := slot_of(a_level0);
        step := down_check;
      elsif far then
        cover true "refined, children filled";
        fill_name := a_level0;
        step := fill_commit;
      else
        cover true "refined inside the hysteresis margin";
        undefine reserved;
        undefine fill_name;
        wanted := a_level0;
        lookup();
      end;
    endswitch;
  end;
end;

-- core reset

rule "core reset"
  resets_left > 0 & answer_count < ANSWER_DEPTH
==>
begin
  for n: brick do
    undefine table[n];
  end;
  for s: slot_id do
    slots[s].gen := 0;
    slots[s].live := false;
    slots[s].window := false;
    empty_slot(s);
    undefine handles[s];
  end;
  for u: update_id do
    undefine updates[u];
  end;
  clear_request();

  -- the barrier number is kept through a core reset, so an older barrier answer cannot open the link
  barrier_wait := true;
  next_tag := 1;
  undefine fill_tag;
  barrier_number := (barrier_number + 1) % BARRIERS;
  answers[answer_count].barrier := true;
  answers[answer_count].tag := barrier_number;
  answer_count := answer_count + 1;

  -- resident bricks are lost without write-back
  for r: region do
    truth[r] := fabric_view(r);
  end;
  resets_left := resets_left - 1;
end;

assume "no generation met again" !aliased;

invariant "a slot holds one brick"
  forall n: brick do
    !resident(n)
    | (slots[table[n]].live & slots[table[n]].name = n
       & forall m: brick do m = n | !resident(m) | table[m] != table[n] endforall)
  endforall;

invariant "a live slot is in the table"
  forall s: slot_id do !slots[s].live | referenced(s) endforall;

invariant "a region is held at one level"
  !(resident(a_level0) & resident(a_level1));

invariant "the fabric records the resident level"
  forall n: brick do
    !resident(n) | (!isundefined(held_level[region_of(n)]) & held_level[region_of(n)] = level_of(n))
  endforall;

invariant "resident data is current"
  forall n: brick do
    !resident(n) | slots[slot_of(n)].data = truth[region_of(n)]
  endforall;

invariant "stored data is current"
  forall r: region do
    resident(brick_at(r, 0)) | resident(brick_at(r, 1)) | fabric_view(r) = truth[r]
  endforall;

liveness "requests finish" step = idle & answer_count = 0 & !barrier_wait;
