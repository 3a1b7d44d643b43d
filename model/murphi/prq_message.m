-- Mizzen-PRQ message model

const
  RECORDS : 3;
  WALKS : 2;
  FENCES : 2;
  HELD : 2;
  PASIDS : 2;
  PAGES : 2;
  CHANGES : 2;
  REQUESTS : 3;
  TX_DEPTH : 5;

  -- Fence rules. The defaults are the design's. The variants in the
  -- Makefile set the rejected rules and expect their counterexamples.
  MARK_BY_PASID : true;
  LATER_HOLDS : false;
  HOLD_BEHIND_WALK : false;
  DEVICE_WAITS : false;

  -- Order of the completions of one walk on TX. A completion may pass an
  -- earlier waiter of its walk only while that waiter is held.
  WALK_ORDER_CHECK : true;
  ORDER_PAST_HELD : true;

type
  record_t : scalarset(RECORDS);
  walk_t : scalarset(WALKS);
  fence_t : scalarset(FENCES);
  pasid_t : scalarset(PASIDS);
  page_t : 0..PAGES-1;
  mask_t : 0..3;
  version_t : 0..1;
  change_t : 0..CHANGES;

  result_t : record
    large : boolean;
    version : array[page_t] of version_t;
  end;

  message_kind_t : enum { completion, invalidation };

  message_t : record
    kind : message_kind_t;
    tag : record_t;
    result : result_t;
    itag : fence_t;
    pasid : pasid_t;
    range : mask_t;
  end;

  walk_state_t : enum { walking, done };

  walk_entry_t : record
    valid : boolean;
    pasid : pasid_t;
    page : page_t;
    state : walk_state_t;
    result : result_t;
    marked : boolean;
    count : 0..RECORDS;
    waiter : array[0..RECORDS-1] of record_t;
    last : record_t;
  end;

  fence_entry_t : record
    valid : boolean;
    pasid : pasid_t;
    range : mask_t;
    change : change_t;
  end;

  held_item_t : record
    item : message_t;
    hold : array[fence_t] of boolean;
    walk : walk_t;
  end;

  command_t : record
    pasid : pasid_t;
    range : mask_t;
    change : change_t;
  end;

  device_request_t : record
    valid : boolean;
    pasid : pasid_t;
    page : page_t;
    discard : mask_t;
  end;

  cache_entry_t : record
    valid : boolean;
    large : boolean;
    version : version_t;
  end;

var
  -- page table and IOMMU core
  table_large : array[pasid_t] of boolean;
  table_version : array[pasid_t] of array[page_t] of version_t;
  changes : change_t;
  requests : 0..REQUESTS;

  -- Change of each page whose invalidation has not completed, 0 for none
  dirty : array[pasid_t] of array[page_t] of change_t;
  core_pending : 0..FENCES;
  command : array[0..FENCES-1] of command_t;
  command_count : 0..FENCES;

  -- device
  device_request : array[record_t] of device_request_t;
  cache : array[pasid_t] of array[page_t] of cache_entry_t;
  answer : array[0..FENCES-1] of fence_t;
  answer_pasid : array[0..FENCES-1] of pasid_t;
  answer_count : 0..FENCES;

  -- links
  rx_request : array[0..RECORDS-1] of record_t;
  rx_request_count : 0..RECORDS;
  rx_icpl : array[0..FENCES-1] of fence_t;
  rx_icpl_count : 0..FENCES;
  tx : array[0..TX_DEPTH-1] of message_t;
  tx_count : 0..TX_DEPTH;

  -- block
  walk : array[walk_t] of walk_entry_t;
  park : array[0..RECORDS-1] of record_t;
  park_count : 0..RECORDS;
  fence : array[fence_t] of fence_entry_t;
  held : array[0..HELD-1] of held_item_t;
  held_count : 0..HELD;
  predecessor : array[record_t] of record_t;
  walk_held : array[walk_t] of 0..HELD;

-- Range helpers

function covers(m : mask_t; x : page_t) : boolean;
begin
  if x = 0 then
    return m = 1 | m = 3;
  else
    return m >= 2;
  endif;
end;

function page_mask(x : page_t) : mask_t;
begin
  if x = 0 then
    return 1;
  else
    return 2;
  endif;
end;

function mask_or(a : mask_t; b : mask_t) : mask_t;
var
  m : mask_t;
begin
  m := 0;
  if covers(a, 0) | covers(b, 0) then
    m := m + 1;
  endif;
  if covers(a, 1) | covers(b, 1) then
    m := m + 2;
  endif;
  return m;
end;

function overlap(a : mask_t; b : mask_t) : boolean;
begin
  return exists x : page_t do covers(a, x) & covers(b, x) endexists;
end;

function result_range(r : result_t; x : page_t) : mask_t;
begin
  if r.large then
    return 3;
  else
    return page_mask(x);
  endif;
end;

function quiet() : boolean;
begin
  return core_pending = 0 & forall r : record_t do !device_request[r].valid endforall;
end;

-- Block helpers

function releasable() : boolean;
begin
  return held_count > 0 & forall e : fence_t do !held[0].hold[e] endforall;
end;

function in_held(r : record_t) : boolean;
begin
  return exists i : 0..HELD-1 do
    i < held_count & held[i].item.kind = completion & held[i].item.tag = r
  endexists;
end;

procedure tx_push(m : message_t);
begin
  assert tx_count < TX_DEPTH "TX queue overflow";
  tx[tx_count] := m;
  tx_count := tx_count + 1;
end;

procedure completion_leaves(r : record_t);
begin
  if WALK_ORDER_CHECK & !isundefined(predecessor[r]) then
    assert ORDER_PAST_HELD & in_held(predecessor[r]) "completion leaves ahead of an earlier waiter of its walk";
  endif;
  for s : record_t do
    if !isundefined(predecessor[s]) then
      if predecessor[s] = r then
        undefine predecessor[s];
      endif;
    endif;
  endfor;
  for w : walk_t do
    if walk[w].valid then
      if !isundefined(walk[w].last) then
        if walk[w].last = r then
          undefine walk[w].last;
        endif;
      endif;
    endif;
  endfor;
end;

procedure join(w : walk_t; r : record_t);
begin
  assert walk[w].count < RECORDS "waiter list overflow";
  walk[w].waiter[walk[w].count] := r;
  walk[w].count := walk[w].count + 1;
  if isundefined(walk[w].last) then
    undefine predecessor[r];
  else
    predecessor[r] := walk[w].last;
  endif;
  walk[w].last := r;
end;

procedure allocate(w : walk_t; r : record_t);
begin
  walk[w].valid := true;
  walk[w].pasid := device_request[r].pasid;
  walk[w].page := device_request[r].page;
  walk[w].state := walking;
  walk[w].marked := false;
  walk[w].count := 0;
  undefine walk[w].last;
  join(w, r);
end;

function hit_walk(r : record_t) : boolean;
begin
  return exists w : walk_t do
    walk[w].valid & !walk[w].marked
    & walk[w].pasid = device_request[r].pasid
    & walk[w].page = device_request[r].page
  endexists;
end;

function free_walk() : boolean;
begin
  return exists w : walk_t do !walk[w].valid endexists;
end;

-- Look up a request, joining a hit, else allocating or parking.
procedure lookup(r : record_t; may_park : boolean);
var
  placed : boolean;
begin
  placed := false;
  for w : walk_t do
    if !placed & walk[w].valid then
      if !walk[w].marked
         & walk[w].pasid = device_request[r].pasid
         & walk[w].page = device_request[r].page then
        join(w, r);
        placed := true;
      endif;
    endif;
  endfor;
  if !placed & (park_count = 0 | !may_park) then
    for w : walk_t do
      if !placed & !walk[w].valid then
        allocate(w, r);
        placed := true;
      endif;
    endfor;
  endif;
  if !placed then
    assert may_park "a retry found no walk entry";
    park[park_count] := r;
    park_count := park_count + 1;
  endif;
end;

procedure free_entry(w : walk_t);
begin
  undefine walk[w];
  walk[w].valid := false;
end;

-- Startstate: a PASID maps its two pages as one large page or as two small
-- pages. PASIDs are symmetric, so only the number of large ones is chosen.
ruleset large : 0..PASIDS do
startstate "reset"
var
  count : 0..PASIDS;
begin
  count := 0;
  for p : pasid_t do
    table_large[p] := count < large;
    count := count + 1;
  endfor;
  for p : pasid_t do
    for x : page_t do
      table_version[p][x] := 0;
      dirty[p][x] := 0;
      undefine cache[p][x];
      cache[p][x].valid := false;
    endfor;
  endfor;
  changes := 0;
  requests := 0;
  core_pending := 0;
  undefine command;
  command_count := 0;
  for r : record_t do
    undefine device_request[r];
    device_request[r].valid := false;
  endfor;
  undefine rx_request;
  rx_request_count := 0;
  undefine rx_icpl;
  rx_icpl_count := 0;
  undefine answer;
  undefine answer_pasid;
  answer_count := 0;
  undefine tx;
  tx_count := 0;
  for w : walk_t do
    free_entry(w);
  endfor;
  undefine park;
  park_count := 0;
  for e : fence_t do
    undefine fence[e];
    fence[e].valid := false;
  endfor;
  undefine held;
  held_count := 0;
  undefine predecessor;
  for w : walk_t do
    walk_held[w] := 0;
  endfor;
end;
end;

-- Software changes one page, then the IOMMU core issues its invalidation.
ruleset p : pasid_t; x : page_t; whole : boolean do
rule "software changes a page and invalidates it"
  changes < CHANGES & table_version[p][x] = 0 & core_pending < FENCES
==>
begin
  table_version[p][x] := 1;
  changes := changes + 1;
  dirty[p][x] := changes;
  command[command_count].pasid := p;
  command[command_count].range := (whole ? 3 : page_mask(x));
  command[command_count].change := changes;
  command_count := command_count + 1;
  core_pending := core_pending + 1;
end;
end;

-- Device issues a translation request on an ATC miss.
ruleset r : record_t; p : pasid_t; x : page_t do
rule "device requests a translation"
  requests < REQUESTS & !device_request[r].valid & !cache[p][x].valid
==>
begin
  requests := requests + 1;
  device_request[r].valid := true;
  device_request[r].pasid := p;
  device_request[r].page := x;
  device_request[r].discard := 0;
  rx_request[rx_request_count] := r;
  rx_request_count := rx_request_count + 1;
end;
end;

-- Device takes the next TX message.
rule "device receives a TX message"
  tx_count > 0
==>
var
  m : message_t;
  r : record_t;
  range : mask_t;
begin
  m := tx[0];
  for i : 0..TX_DEPTH-2 do
    tx[i] := tx[i+1];
  endfor;
  undefine tx[TX_DEPTH-1];
  tx_count := tx_count - 1;

  if m.kind = completion then
    r := m.tag;
    assert device_request[r].valid "completion for a request that is not outstanding";
    range := result_range(m.result, device_request[r].page);
    if !overlap(range, device_request[r].discard) then
      for y : page_t do
        if covers(range, y) then
          cache[device_request[r].pasid][y].valid := true;
          cache[device_request[r].pasid][y].large := m.result.large;
          cache[device_request[r].pasid][y].version := m.result.version[y];
        endif;
      endfor;
    endif;
    undefine device_request[r];
    device_request[r].valid := false;
  else
    for y : page_t do
      if covers(m.range, y) & cache[m.pasid][y].valid then
        if cache[m.pasid][y].large then
          for z : page_t do
            undefine cache[m.pasid][z];
            cache[m.pasid][z].valid := false;
          endfor;
        else
          undefine cache[m.pasid][y];
          cache[m.pasid][y].valid := false;
        endif;
      endif;
    endfor;
    for s : record_t do
      if device_request[s].valid then
        if device_request[s].pasid = m.pasid then
          device_request[s].discard := mask_or(device_request[s].discard, m.range);
        endif;
      endif;
    endfor;
    if DEVICE_WAITS then
      answer[answer_count] := m.itag;
      answer_pasid[answer_count] := m.pasid;
      answer_count := answer_count + 1;
    else
      assert rx_icpl_count < FENCES "invalidation completion queue overflow";
      rx_icpl[rx_icpl_count] := m.itag;
      rx_icpl_count := rx_icpl_count + 1;
    endif;
  endif;
end;

-- Device that answers an invalidation only after its earlier requests of
-- that PASID have completed.
rule "device answers an invalidation after its requests"
  DEVICE_WAITS & answer_count > 0
  & !(exists r : record_t do
        device_request[r].valid & device_request[r].pasid = answer_pasid[0]
        & device_request[r].discard != 0
      endexists)
==>
begin
  rx_icpl[rx_icpl_count] := answer[0];
  rx_icpl_count := rx_icpl_count + 1;
  for i : 0..FENCES-2 do
    if i + 1 < answer_count then
      answer[i] := answer[i+1];
      answer_pasid[i] := answer_pasid[i+1];
    else
      undefine answer[i];
      undefine answer_pasid[i];
    endif;
  endfor;
  undefine answer[FENCES-1];
  undefine answer_pasid[FENCES-1];
  answer_count := answer_count - 1;
end;

-- Ingress looks up the request at the head of RX.
rule "block takes a translation request"
  rx_request_count > 0
==>
var
  r : record_t;
begin
  r := rx_request[0];
  for i : 0..RECORDS-2 do
    if i + 1 < rx_request_count then
      rx_request[i] := rx_request[i+1];
    else
      undefine rx_request[i];
    endif;
  endfor;
  undefine rx_request[RECORDS-1];
  rx_request_count := rx_request_count - 1;
  lookup(r, true);
end;

rule "block retries the oldest parked request"
  park_count > 0 & free_walk()
==>
var
  r : record_t;
begin
  r := park[0];
  for i : 0..RECORDS-2 do
    if i + 1 < park_count then
      park[i] := park[i+1];
    else
      undefine park[i];
    endif;
  endfor;
  undefine park[RECORDS-1];
  park_count := park_count - 1;
  lookup(r, false);
end;

-- Walker reads the page table as it stands and responds.
ruleset w : walk_t do
rule "walker responds"
  walk[w].valid & walk[w].state = walking
==>
var
  p : pasid_t;
begin
  p := walk[w].pasid;
  walk[w].state := done;
  walk[w].result.large := table_large[p];
  undefine walk[w].result.version;
  if table_large[p] then
    for y : page_t do
      walk[w].result.version[y] := table_version[p][y];
    endfor;
  else
    walk[w].result.version[walk[w].page] := table_version[p][walk[w].page];
  endif;
end;
end;

-- Completion engine pops the head waiter and the fence checks it.
ruleset w : walk_t do
rule "block builds a completion"
  walk[w].valid & walk[w].state = done & walk[w].count > 0
  & held_count < HELD & !releasable()
==>
var
  m : message_t;
  r : record_t;
  range : mask_t;
  hold : boolean;
begin
  r := walk[w].waiter[0];
  for i : 0..RECORDS-2 do
    if i + 1 < walk[w].count then
      walk[w].waiter[i] := walk[w].waiter[i+1];
    else
      undefine walk[w].waiter[i];
    endif;
  endfor;
  undefine walk[w].waiter[RECORDS-1];
  walk[w].count := walk[w].count - 1;

  undefine m;
  m.kind := completion;
  m.tag := r;
  m.result := walk[w].result;
  range := result_range(m.result, walk[w].page);

  hold := false;
  undefine held[held_count];
  for e : fence_t do
    held[held_count].hold[e] := false;
    if fence[e].valid & !walk[w].marked then
      if fence[e].pasid = walk[w].pasid & overlap(fence[e].range, range) then
        held[held_count].hold[e] := true;
        hold := true;
      endif;
    endif;
  endfor;
  if HOLD_BEHIND_WALK & walk_held[w] > 0 then
    hold := true;
  endif;

  if hold then
    held[held_count].item := m;
    if HOLD_BEHIND_WALK then
      held[held_count].walk := w;
      walk_held[w] := walk_held[w] + 1;
    endif;
    held_count := held_count + 1;
  else
    undefine held[held_count];
    completion_leaves(r);
    tx_push(m);
  endif;

  if walk[w].count = 0 then
    free_entry(w);
  endif;
end;
end;

rule "fence releases the oldest held message"
  releasable()
==>
var
  m : message_t;
begin
  m := held[0].item;
  if HOLD_BEHIND_WALK & m.kind = completion then
    walk_held[held[0].walk] := walk_held[held[0].walk] - 1;
  endif;
  for i : 0..HELD-2 do
    held[i] := held[i+1];
  endfor;
  undefine held[HELD-1];
  held_count := held_count - 1;
  if m.kind = completion then
    completion_leaves(m.tag);
  endif;
  tx_push(m);
end;

-- Fence accepts an invalidation from the command input.
ruleset e : fence_t do
rule "block accepts an invalidation"
  command_count > 0 & !fence[e].valid & held_count < HELD & !releasable()
==>
var
  c : command_t;
  m : message_t;
begin
  c := command[0];
  for i : 0..FENCES-2 do
    command[i] := command[i+1];
  endfor;
  undefine command[FENCES-1];
  command_count := command_count - 1;

  fence[e].valid := true;
  fence[e].pasid := c.pasid;
  fence[e].range := c.range;
  fence[e].change := c.change;

  for w : walk_t do
    if walk[w].valid then
      if walk[w].pasid = c.pasid & (MARK_BY_PASID | covers(c.range, walk[w].page)) then
        walk[w].marked := true;
      endif;
    endif;
  endfor;

  undefine m;
  m.kind := invalidation;
  m.itag := e;
  m.pasid := c.pasid;
  m.range := c.range;

  if LATER_HOLDS then
    -- First plan: a pending entry holds every matching message, and the
    -- request queues behind every message built before it.
    for i : 0..HELD-1 do
      if i < held_count then
        if held[i].item.kind = completion then
          if device_request[held[i].item.tag].pasid = c.pasid
             & overlap(c.range, result_range(held[i].item.result, device_request[held[i].item.tag].page)) then
            held[i].hold[e] := true;
          endif;
        endif;
      endif;
    endfor;
  endif;

  if LATER_HOLDS & held_count > 0 then
    undefine held[held_count];
    held[held_count].item := m;
    for f : fence_t do
      held[held_count].hold[f] := false;
    endfor;
    held_count := held_count + 1;
  else
    tx_push(m);
  endif;
end;
end;

-- Invalidation completion frees its entry and reports to the core.
rule "block takes an invalidation completion"
  rx_icpl_count > 0
==>
var
  e : fence_t;
  c : change_t;
begin
  e := rx_icpl[0];
  for i : 0..FENCES-2 do
    if i + 1 < rx_icpl_count then
      rx_icpl[i] := rx_icpl[i+1];
    else
      undefine rx_icpl[i];
    endif;
  endfor;
  undefine rx_icpl[FENCES-1];
  rx_icpl_count := rx_icpl_count - 1;

  assert fence[e].valid "invalidation completion with no pending invalidation";
  c := fence[e].change;
  for i : 0..HELD-1 do
    if i < held_count then
      held[i].hold[e] := false;
    endif;
  endfor;
  undefine fence[e];
  fence[e].valid := false;

  assert core_pending > 0 "command done with no pending invalidation";
  core_pending := core_pending - 1;
  for p : pasid_t do
    for x : page_t do
      if dirty[p][x] = c then
        dirty[p][x] := 0;
      endif;
    endfor;
  endfor;
end;

-- Quiet state, so that a stuck state is a deadlock
rule "nothing left to do"
  quiet()
==>
begin
end;

-- Checks

invariant "no stale translation after its invalidation completes"
  forall p : pasid_t do forall x : page_t do
    cache[p][x].valid & cache[p][x].version != table_version[p][x]
    -> dirty[p][x] != 0
  endforall endforall;

invariant "a record is in at most one place"
  forall r : record_t do
    (exists i : 0..RECORDS-1 do i < park_count & park[i] = r endexists)
    -> !(exists w : walk_t do walk[w].valid &
           exists i : 0..RECORDS-1 do i < walk[w].count & walk[w].waiter[i] = r endexists
         endexists)
  endforall;
