-- Mizzen-PRQ slot pipeline model

const
  RECORDS : 3;
  WALKS : 2;
  FENCES : 2;
  HELD : 2;
  KEYS : 3;
  PASIDS : 2;
  REQUESTS : 4;
  INVALIDATIONS : 2;

  -- An invalidation completion in the cycle of a hold decision also clears
  -- its bit in the new hold vector, or that message is held for good.
  ICPL_CLEARS_NEW_VECTOR : true;
  FORWARD_LINK : true;

  -- A list of one waiter also pops in phase A. A request that joins it in
  -- that cycle becomes the whole list, or it is lost with the freed entry.
  REJOIN : true;

  -- The retry takes the oldest parked record from a register loaded in
  -- every cycle. A request parked into an empty list is forwarded into it,
  -- or a retry that a phase A pop starts in the next phase B reads a record
  -- that no park wrote.
  FORWARD_PARK : true;

  -- A parked request can join behind a later request of its key, so only
  -- join order is checked by default.
  ARRIVAL_ORDER_CHECK : false;

type
  record_t : 0..RECORDS-1;
  walk_t : 0..WALKS-1;
  fence_t : 0..FENCES-1;
  key_t : 0..KEYS-1;
  pasid_t : 0..PASIDS-1;
  phase_t : 0..1;
  generation_t : 0..1;

  walk_entry_t : record
    valid : boolean;
    key : key_t;
    done : boolean;
    marked : boolean;
    head : record_t;
    tail : record_t;
    count : 0..RECORDS;
    generation : generation_t;
    last : record_t;
  end;

  link_write_t : record
    valid : boolean;
    address : record_t;
    data : record_t;
  end;

  link_read_t : record
    valid : boolean;
    walk : walk_t;
    address : record_t;
  end;

  completion_t : record
    valid : boolean;
    request : record_t;
    key : key_t;
    marked : boolean;
  end;

  held_item_t : record
    key : key_t;
    hold : array[fence_t] of boolean;
  end;

  fence_entry_t : record
    valid : boolean;
    pasid : pasid_t;
  end;

  request_t : record
    valid : boolean;
    request : record_t;
    key : key_t;
  end;

var
  phase : phase_t;
  drain : boolean;
  requests : 0..REQUESTS;
  invalidations : 0..INVALIDATIONS;

  -- ingress and record store
  rx : request_t;
  record_busy : array[record_t] of boolean;
  record_memory : array[record_t] of key_t;

  -- walk table, waiter links and park list
  walk : array[walk_t] of walk_entry_t;
  link_memory : array[record_t] of record_t;
  link_write : link_write_t;
  link_read : link_read_t;
  park : array[0..RECORDS-1] of record_t;
  park_count : 0..RECORDS;
  retry_busy : boolean;
  rx_waits : 0..3;
  retry_record : record_t;
  park_oldest : record_t;
  round_robin : walk_t;

  -- completion register and fence
  completion : completion_t;
  fence : array[fence_t] of fence_entry_t;
  held : array[0..HELD-1] of held_item_t;
  held_count : 0..HELD;

  -- checker state
  record_walk : array[record_t] of walk_t;
  record_generation : array[record_t] of generation_t;
  record_previous : array[record_t] of record_t;
  older : array[record_t] of array[record_t] of boolean;

function pasid_of(k : key_t) : pasid_t;
begin
  if k < KEYS - 1 then
    return 0;
  else
    return 1;
  endif;
end;

-- Next waiter after x, as the list stands with its link write pending
function next_waiter(x : record_t) : record_t;
begin
  if link_write.valid & link_write.address = x then
    return link_write.data;
  else
    return link_memory[x];
  endif;
end;

function first_waiter(w : walk_t) : record_t;
begin
  if link_read.valid & link_read.walk = w then
    return next_waiter(walk[w].head);
  else
    return walk[w].head;
  endif;
end;

function on_walk(w : walk_t; r : record_t) : boolean;
var
  x : record_t;
  found : boolean;
begin
  if !walk[w].valid | walk[w].count = 0 then
    return false;
  endif;
  found := false;
  x := first_waiter(w);
  for i : 1..RECORDS do
    if i <= walk[w].count then
      if x = r then
        found := true;
      endif;
      if i < walk[w].count then
        x := next_waiter(x);
      endif;
    endif;
  endfor;
  return found;
end;

function places(r : record_t) : 0..RECORDS+4;
var
  n : 0..RECORDS+4;
begin
  n := 0;
  if rx.valid & rx.request = r then
    n := n + 1;
  endif;
  for i : 0..RECORDS-1 do
    if i < park_count & park[i] = r then
      n := n + 1;
    endif;
  endfor;
  if retry_busy & retry_record = r then
    n := n + 1;
  endif;
  for w : walk_t do
    if on_walk(w, r) then
      n := n + 1;
    endif;
  endfor;
  if completion.valid & completion.request = r then
    n := n + 1;
  endif;
  return n;
end;

function free_entry_exists() : boolean;
begin
  return exists w : walk_t do !walk[w].valid endexists;
end;

function releasable() : boolean;
begin
  return held_count > 0 & forall e : fence_t do !held[0].hold[e] endforall;
end;

function quiet() : boolean;
begin
  return !rx.valid & park_count = 0 & !retry_busy & !completion.valid
    & held_count = 0
    & forall r : record_t do !record_busy[r] endforall
    & forall w : walk_t do !walk[w].valid endforall
    & forall e : fence_t do !fence[e].valid endforall;
end;

-- Join r to the list of w; the link word is written in the next phase A.
procedure join(w : walk_t; r : record_t; var new_link : link_write_t);
begin
  if ARRIVAL_ORDER_CHECK then
    for s : record_t do
      if s != r & on_walk(w, s) then
        assert !older[r][s] "a request joins its walk behind a later arrival";
      endif;
    endfor;
  endif;
  new_link.valid := true;
  new_link.address := walk[w].tail;
  new_link.data := r;
  walk[w].tail := r;
  walk[w].count := walk[w].count + 1;
  record_walk[r] := w;
  record_generation[r] := walk[w].generation;
  if isundefined(walk[w].last) then
    undefine record_previous[r];
  else
    record_previous[r] := walk[w].last;
  endif;
  walk[w].last := r;
end;

procedure allocate(w : walk_t; r : record_t; k : key_t);
begin
  walk[w].valid := true;
  walk[w].key := k;
  walk[w].done := false;
  walk[w].marked := false;
  walk[w].head := r;
  walk[w].tail := r;
  walk[w].count := 1;
  walk[w].generation := (walk[w].generation = 0 ? 1 : 0);
  walk[w].last := r;
  record_walk[r] := w;
  record_generation[r] := walk[w].generation;
  undefine record_previous[r];
end;

-- Phase A lookup of one request or one retry, against the table at the
-- start of the cycle.
procedure lookup(r : record_t; k : key_t; is_retry : boolean; var new_link : link_write_t);
var
  placed : boolean;
begin
  placed := false;
  for w : walk_t do
    if !placed & walk[w].valid then
      if !walk[w].marked & walk[w].key = k then
        join(w, r, new_link);
        placed := true;
      endif;
    endif;
  endfor;
  if !placed & (is_retry | park_count = 0) then
    for w : walk_t do
      if !placed & !walk[w].valid then
        allocate(w, r, k);
        placed := true;
      endif;
    endfor;
  endif;
  if !placed then
    assert !is_retry "a retried request parks again";
    park[park_count] := r;
    park_count := park_count + 1;
  endif;
end;

procedure waiter_popped(r : record_t);
begin
  for s : record_t do
    if record_busy[s] & !isundefined(record_previous[s]) then
      if record_previous[s] = r then
        undefine record_previous[s];
      endif;
    endif;
  endfor;
  for w : walk_t do
    if walk[w].valid & !isundefined(walk[w].last) then
      if walk[w].last = r then
        undefine walk[w].last;
      endif;
    endif;
  endfor;
end;

-- Build the completion of the head waiter of w, with the checks of the pop
procedure pop_head(w : walk_t; var popped : completion_t);
var
  r : record_t;
begin
  r := walk[w].head;
  assert record_busy[r] "pop of a record that is not outstanding";
  assert record_walk[r] = w & record_generation[r] = walk[w].generation
    "completion built with another walk's result";
  assert record_memory[r] = walk[w].key "completion for a request of another key";
  assert isundefined(record_previous[r]) "waiters of one walk complete out of order";
  popped.valid := true;
  popped.request := r;
  popped.key := walk[w].key;
  popped.marked := walk[w].marked;
  waiter_popped(r);
end;

procedure release_record(r : record_t);
begin
  record_busy[r] := false;
  undefine record_memory[r];
  undefine record_walk[r];
  undefine record_generation[r];
  undefine record_previous[r];
  for s : record_t do
    undefine older[r][s];
    undefine older[s][r];
  endfor;
end;

procedure free_walk(w : walk_t);
var
  g : generation_t;
begin
  g := walk[w].generation;
  undefine walk[w];
  walk[w].valid := false;
  walk[w].generation := g;
end;

-- One clock cycle. Inputs: a request arriving on RX (key, or KEYS for
-- none), a walk response (walk, or WALKS for none), an invalidation on the
-- command input (PASID, or PASIDS for none) and an invalidation completion
-- (entry, or FENCES for none).
procedure cycle(arrive : 0..KEYS; respond : 0..WALKS; invalidate : 0..PASIDS; icpl : 0..FENCES);
var
  new_link : link_write_t;
  head_walk : 0..WALKS;
  head_data : record_t;
  freed : 0..WALKS;
  responded : 0..WALKS;
  mark : 0..PASIDS;
  r : record_t;
  k : key_t;
  w : walk_t;
  found : boolean;
  take_rx : boolean;
  new_vector : array[fence_t] of boolean;
  store : boolean;
  x : held_item_t;
  current : completion_t;
  popped : completion_t;
  single_pop : 0..WALKS;
  park_was_empty : boolean;
  oldest : record_t;
begin
  current := completion;
  undefine popped;
  popped.valid := false;
  undefine new_link;
  new_link.valid := false;
  head_walk := WALKS;
  undefine head_data;
  freed := WALKS;
  single_pop := WALKS;
  responded := WALKS;
  mark := PASIDS;
  take_rx := false;
  park_was_empty := park_count = 0;
  undefine oldest;
  if !park_was_empty then
    oldest := park[0];
  endif;

  -- walk table and waiter links
  if phase = 0 then
    if link_read.valid then
      head_walk := link_read.walk;
      if FORWARD_LINK then
        head_data := next_waiter(link_read.address);
      else
        head_data := link_memory[link_read.address];
      endif;
      undefine link_read;
      link_read.valid := false;
    endif;
    if link_write.valid then
      link_memory[link_write.address] := link_write.data;
      undefine link_write;
      link_write.valid := false;
    endif;
    -- pop of a list of one waiter, other than the list whose head arrives now
    if !current.valid then
      found := false;
      for i : 0..WALKS-1 do
        w := (round_robin + i) % WALKS;
        if !found & walk[w].valid & w != head_walk then
          if walk[w].done & walk[w].count = 1 then
            found := true;
            r := walk[w].head;
            pop_head(w, popped);
            walk[w].count := 0;
            single_pop := w;
            round_robin := (w + 1) % WALKS;
          endif;
        endif;
      endfor;
    endif;

    -- lookup against the table at the start of the cycle, the popped list
    -- included
    -- count the slots in a row in which a retry made a new request wait
    if retry_busy & rx.valid then
      rx_waits := (rx_waits + 1) % 4;
    else
      rx_waits := 0;
    endif;
    if retry_busy then
      lookup(retry_record, record_memory[retry_record], true, new_link);
      retry_busy := false;
      undefine retry_record;
    elsif rx.valid then
      record_memory[rx.request] := rx.key;
      lookup(rx.request, rx.key, false, new_link);
      take_rx := true;
    endif;
    if FORWARD_PARK & park_was_empty & park_count > 0 then
      oldest := park[0];
    endif;

    -- the popped list is freed, or the request that joined it is its head
    if single_pop < WALKS then
      if walk[single_pop].count = 0 | !REJOIN then
        freed := single_pop;
      else
        walk[single_pop].head := walk[single_pop].tail;
      endif;
    endif;
  else
    -- pop when the completion register is free
    if !current.valid then
      found := false;
      for i : 0..WALKS-1 do
        w := (round_robin + i) % WALKS;
        if !found & walk[w].valid then
          if walk[w].done & walk[w].count > 0 then
            found := true;
            r := walk[w].head;
            pop_head(w, popped);
            if walk[w].count > 1 then
              link_read.valid := true;
              link_read.walk := w;
              link_read.address := r;
            endif;
            walk[w].count := walk[w].count - 1;
            if walk[w].count = 0 then
              freed := w;
            endif;
            round_robin := (w + 1) % WALKS;
          endif;
        endif;
      endfor;
    endif;

    -- retry read of the oldest parked request
    if park_count > 0 & free_entry_exists() & !retry_busy & rx_waits != 3 then
      retry_busy := true;
      retry_record := park_oldest;
      for i : 0..RECORDS-2 do
        if i + 1 < park_count then
          park[i] := park[i+1];
        else
          undefine park[i];
        endif;
      endfor;
      undefine park[RECORDS-1];
      park_count := park_count - 1;
    endif;
  endif;

  -- walker response
  if respond < WALKS then
    assert walk[respond].valid & !walk[respond].done "walk response for no pending walk";
    responded := respond;
  endif;

  -- fence: one of release, completion, invalidation
  for e : fence_t do
    new_vector[e] := false;
  endfor;
  store := false;
  if releasable() then
    for i : 0..HELD-2 do
      if i + 1 < held_count then
        held[i] := held[i+1];
      else
        undefine held[i];
      endif;
    endfor;
    undefine held[HELD-1];
    held_count := held_count - 1;
  elsif current.valid & held_count < HELD then
    if !current.marked then
      for e : fence_t do
        if fence[e].valid & fence[e].pasid = pasid_of(current.key) then
          new_vector[e] := true;
          store := true;
        endif;
      endfor;
    endif;
    if store then
      undefine x;
      x.key := current.key;
      x.hold := new_vector;
      held[held_count] := x;
      held_count := held_count + 1;
    endif;
    release_record(current.request);
    undefine completion;
    completion.valid := false;
  elsif invalidate < PASIDS & held_count < HELD then
    found := false;
    for e : fence_t do
      if !found & !fence[e].valid then
        found := true;
        fence[e].valid := true;
        fence[e].pasid := invalidate;
        mark := invalidate;
      endif;
    endfor;
  endif;

  -- invalidation completion clears its entry in every stored vector
  if icpl < FENCES then
    assert fence[icpl].valid "invalidation completion for no pending entry";
    for i : 0..HELD-1 do
      if i < held_count then
        if ICPL_CLEARS_NEW_VECTOR | !(store & i = held_count - 1) then
          held[i].hold[icpl] := false;
        endif;
      endif;
    endfor;
    undefine fence[icpl];
    fence[icpl].valid := false;
  endif;

  -- end of cycle updates
  if isundefined(oldest) then
    undefine park_oldest;
  else
    park_oldest := oldest;
  endif;
  if head_walk < WALKS then
    walk[head_walk].head := head_data;
  endif;
  if freed < WALKS then
    free_walk(freed);
  endif;
  if responded < WALKS then
    walk[responded].done := true;
  endif;
  if mark < PASIDS then
    for v : walk_t do
      if walk[v].valid then
        if pasid_of(walk[v].key) = mark then
          walk[v].marked := true;
        endif;
      endif;
    endfor;
  endif;
  if new_link.valid then
    link_write := new_link;
  endif;
  if popped.valid then
    completion := popped;
  endif;
  if take_rx then
    undefine rx;
    rx.valid := false;
  endif;

  -- new request into the ingress register, with the lowest free record
  if arrive < KEYS then
    assert !rx.valid "request arrives while ingress is full";
    found := false;
    for s : record_t do
      if !found & !record_busy[s] then
        found := true;
        record_busy[s] := true;
        rx.valid := true;
        rx.request := s;
        rx.key := arrive;
        for t : record_t do
          if t != s then
            if record_busy[t] then
              older[t][s] := true;
              older[s][t] := false;
            endif;
          endif;
        endfor;
      endif;
    endfor;
    assert found "request arrives with no free record";
    requests := requests + 1;
  endif;

  if invalidate < PASIDS & mark < PASIDS then
    invalidations := invalidations + 1;
  endif;

  phase := 1 - phase;
end;

startstate "reset"
begin
  phase := 0;
  drain := false;
  requests := 0;
  invalidations := 0;
  undefine rx;
  rx.valid := false;
  for r : record_t do
    record_busy[r] := false;
  endfor;
  undefine record_memory;
  for w : walk_t do
    undefine walk[w];
    walk[w].valid := false;
    walk[w].generation := 0;
  endfor;
  undefine link_memory;
  undefine link_write;
  link_write.valid := false;
  undefine link_read;
  link_read.valid := false;
  undefine park;
  park_count := 0;
  retry_busy := false;
  rx_waits := 0;
  undefine retry_record;
  undefine park_oldest;
  round_robin := 0;
  undefine completion;
  completion.valid := false;
  for e : fence_t do
    undefine fence[e];
    fence[e].valid := false;
  endfor;
  undefine held;
  held_count := 0;
  undefine record_walk;
  undefine record_generation;
  undefine record_previous;
  undefine older;
end;

-- Normal operation: the inputs take any value that the ports allow.
ruleset arrive : 0..KEYS; respond : 0..WALKS; invalidate : 0..PASIDS; icpl : 0..FENCES do
rule "clock"
  !drain
  & (arrive = KEYS | (requests < REQUESTS & !rx.valid
                      & exists r : record_t do !record_busy[r] endexists))
  & (respond = WALKS | (walk[respond].valid & !walk[respond].done))
  & (invalidate = PASIDS | (invalidations < INVALIDATIONS
                            & exists e : fence_t do !fence[e].valid endexists
                            & !releasable() & !completion.valid & held_count < HELD))
  & (icpl = FENCES | fence[icpl].valid)
==>
begin
  cycle(arrive, respond, invalidate, icpl);
end;
end;

-- Drain: from any slot boundary, stop new work and let the walker and the
-- device answer at once. A drain step that changes nothing is a deadlock.
rule "start drain"
  !drain & phase = 0 & !quiet()
==>
begin
  drain := true;
end;

rule "drain one slot"
  drain & !quiet()
==>
var
  respond : 0..WALKS;
  icpl : 0..FENCES;
begin
  for half : 0..1 do
    respond := WALKS;
    for w : walk_t do
      if respond = WALKS & walk[w].valid & !walk[w].done then
        respond := w;
      endif;
    endfor;
    icpl := FENCES;
    for e : fence_t do
      if icpl = FENCES & fence[e].valid then
        icpl := e;
      endif;
    endfor;
    cycle(KEYS, respond, PASIDS, icpl);
  endfor;
end;

rule "drained"
  drain & quiet()
==>
begin
  drain := false;
end;

-- Checks

invariant "every outstanding request is in exactly one place"
  forall r : record_t do
    places(r) = (record_busy[r] ? 1 : 0)
  endforall;

invariant "the tail of a list is its last waiter"
  forall w : walk_t do
    walk[w].valid & walk[w].count > 0 ->
      on_walk(w, walk[w].tail)
  endforall;

invariant "a walk entry holds at least one waiter"
  forall w : walk_t do
    walk[w].valid -> walk[w].count > 0
  endforall;
