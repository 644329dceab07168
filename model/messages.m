-- TRU message protocol

const
  CONTEXTS: 2;
  PAGES: 3;
  PIPES: 2;
  CEILING: 1;
  QUEUE_DEPTH: 2;
  LANES: 2;
  FAULT_PAGE: PAGES - 1;
  KILLS: 2;
  -- none, a grant or release per page, a kill per range
  MESSAGES: 1 + 2 * PAGES + KILLS;

type
  context_t: 0..CONTEXTS-1;
  page_t: 0..PAGES-1;
  pipe_t: 0..PIPES-1;
  word_t: 0..(PAGES-1)/PIPES;
  count_t: 0..CEILING;
  total_t: 0..PAGES*CEILING;
  slot_t: 0..QUEUE_DEPTH-1;
  fill_t: 0..QUEUE_DEPTH;
  message_t: 0..MESSAGES-1;
  mask_t: array [context_t] of boolean;

  top_state_t: enum { FREE, ACTIVE, REPORTED, CLOSED };
  scan_state_t: enum { IDLE, SCANNING, DONE };
  entry_kind_t: enum { GRANT, RELEASE, KILL };
  request_kind_t: enum { NO_REQUEST, REQ_GRANT, REQ_RELEASE, REQ_KILL };

  -- dispatch queue and slice input FIFO of one pipe, in order
  entry_t: record
    kind: entry_kind_t;
    page: page_t;
    mask: mask_t;
    context: context_t;
    gen: boolean;
    first: page_t;
    last: page_t;
  end;

  queue_t: record
    entries: array [slot_t] of entry_t;
    fill: fill_t;
  end;

  -- filter range table
  range_t: record
    allocated: boolean;
    gen: boolean;
    first: page_t;
    last: page_t;
  end;

  -- slice pipe context
  scan_t: record
    state: scan_state_t;
    gen: boolean;
    failed: boolean;
    next: word_t;
    first: page_t;
    last: page_t;
    total: total_t;
  end;

  -- tot_ done levels as the top sees them
  report_t: record
    done: boolean;
    gen: boolean;
  end;

  top_t: record
    state: top_state_t;
    gen: boolean;
    failed: boolean;
    accept_delivered: boolean;
    free_requested: boolean;
  end;

var
  count: array [page_t] of count_t;
  bad: array [page_t] of boolean;
  draining: boolean;
  owned: array [page_t] of count_t;
  releasing: array [page_t] of count_t;
  ranges: array [context_t] of range_t;
  queue: array [pipe_t] of queue_t;
  scan: array [pipe_t] of array [context_t] of scan_t;
  report: array [pipe_t] of array [context_t] of report_t;
  top: array [context_t] of top_t;
  cpl_done: mask_t;
  cpl_failed: mask_t;
  -- Hosts own a page from the slice's accept; kill accepts travel in no order
  kill_accepts: array [context_t] of boolean;
  kill_accept_gen: array [context_t] of boolean;

-- Map a page to its pipe and word
function pipe_of(page: page_t): pipe_t;
begin
  return page % PIPES;
end;

function word_of(page: page_t): word_t;
begin
  return page / PIPES;
end;

-- Decode a lane's message index
function kind_of(message: message_t): request_kind_t;
begin
  if message = 0 then
    return NO_REQUEST;
  elsif message <= PAGES then
    return REQ_GRANT;
  elsif message <= 2 * PAGES then
    return REQ_RELEASE;
  else
    return REQ_KILL;
  endif;
end;

function page_of(message: message_t): page_t;
begin
  if message <= PAGES then
    return message - 1;
  else
    return message - 1 - PAGES;
  endif;
end;

-- Kill ranges 0..1 and 1..2 overlap on page 1, and each spans both pipes
function kill_first(message: message_t): page_t;
begin
  return message - 2 * PAGES - 1;
end;

function kill_last(message: message_t): page_t;
begin
  return message - 2 * PAGES;
end;

function in_range(page: page_t; first: page_t; last: page_t): boolean;
begin
  return first <= page & page <= last;
end;

-- Test whether the scan has passed a page
function scanned(pipe: pipe_t; context: context_t; page: page_t): boolean;
begin
  if scan[pipe][context].state = DONE then
    return true;
  elsif scan[pipe][context].state = SCANNING then
    return word_of(page) < scan[pipe][context].next;
  else
    return false;
  endif;
end;

-- Stop a pipe's scan at its last word that holds a page
function scan_end(pipe: pipe_t; last: page_t): word_t;
var
  end_page: page_t;
begin
  end_page := last;
  while pipe_of(end_page) != pipe & end_page > 0 do
    end_page := end_page - 1;
  endwhile;
  return word_of(end_page);
end;

function armed(pipe: pipe_t; context: context_t): boolean;
begin
  return scan[pipe][context].state != IDLE;
end;

-- Read a context's tot_ fields, zero while idle
function total_of(pipe: pipe_t; context: context_t): total_t;
begin
  if armed(pipe, context) then
    return scan[pipe][context].total;
  else
    return 0;
  endif;
end;

function failed_of(pipe: pipe_t; context: context_t): boolean;
begin
  return armed(pipe, context) & scan[pipe][context].failed;
end;

function range_count(pipe: pipe_t; first: page_t; last: page_t): total_t;
var
  sum: total_t;
begin
  sum := 0;
  for page: page_t do
    if pipe_of(page) = pipe & in_range(page, first, last) then
      sum := sum + count[page];
    endif;
  endfor;
  return sum;
end;

procedure enqueue(pipe: pipe_t; entry: entry_t);
begin
  assert queue[pipe].fill < QUEUE_DEPTH "dispatch queue overflow";
  queue[pipe].entries[queue[pipe].fill] := entry;
  queue[pipe].fill := queue[pipe].fill + 1;
end;

procedure pop(pipe: pipe_t);
begin
  for slot: slot_t do
    if slot + 1 < queue[pipe].fill then
      queue[pipe].entries[slot] := queue[pipe].entries[slot + 1];
    endif;
  endfor;
  queue[pipe].fill := queue[pipe].fill - 1;
  undefine queue[pipe].entries[queue[pipe].fill];
end;

-- Decode one lane after every lower lane
procedure decode(message: message_t);
var
  entry: entry_t;
  page: page_t;
  killed: boolean;
  found: boolean;
  free_context: context_t;
begin
  undefine entry;
  switch kind_of(message)
  case REQ_GRANT:
    page := page_of(message);
    killed := false;
    for context: context_t do
      if ranges[context].allocated & in_range(page, ranges[context].first, ranges[context].last) then
        killed := true;
      endif;
    endfor;
    -- Queue only accepted grants, because a refusal changes no state here
    if !killed then
      for slot: slot_t do
        if slot < queue[pipe_of(page)].fill then
          if queue[pipe_of(page)].entries[slot].kind = KILL then
            assert !in_range(page, queue[pipe_of(page)].entries[slot].first, queue[pipe_of(page)].entries[slot].last) "grant queued behind a kill of its page";
          endif;
        endif;
      endfor;
      entry.kind := GRANT;
      entry.page := page;
      enqueue(pipe_of(page), entry);
    endif;

  case REQ_RELEASE:
    page := page_of(message);
    owned[page] := owned[page] - 1;
    releasing[page] := releasing[page] + 1;
    entry.kind := RELEASE;
    entry.page := page;
    for context: context_t do
      entry.mask[context] := ranges[context].allocated & in_range(page, ranges[context].first, ranges[context].last);
    endfor;
    enqueue(pipe_of(page), entry);

  case REQ_KILL:
    found := false;
    for context: context_t do
      if !found & !ranges[context].allocated then
        found := true;
        free_context := context;
      endif;
    endfor;
    -- Take the lowest free context, else refuse NO_CONTEXT
    if found then
      assert top[free_context].state = FREE "kill accept for a context that is not free";
      ranges[free_context].allocated := true;
      ranges[free_context].gen := !ranges[free_context].gen;
      ranges[free_context].first := kill_first(message);
      ranges[free_context].last := kill_last(message);
      -- Activate the top context in the same step
      top[free_context].state := ACTIVE;
      top[free_context].gen := ranges[free_context].gen;
      top[free_context].failed := false;
      top[free_context].accept_delivered := false;
      top[free_context].free_requested := false;
      kill_accepts[free_context] := true;
      kill_accept_gen[free_context] := ranges[free_context].gen;
      entry.kind := KILL;
      entry.context := free_context;
      entry.gen := ranges[free_context].gen;
      entry.first := ranges[free_context].first;
      entry.last := ranges[free_context].last;
      for pipe: pipe_t do
        enqueue(pipe, entry);
      endfor;
    endif;

  case NO_REQUEST:
  endswitch;
end;

procedure idle_scan(pipe: pipe_t; context: context_t);
begin
  scan[pipe][context].state := IDLE;
  undefine scan[pipe][context].gen;
  undefine scan[pipe][context].failed;
  undefine scan[pipe][context].next;
  undefine scan[pipe][context].first;
  undefine scan[pipe][context].last;
  undefine scan[pipe][context].total;
end;

procedure idle_report(pipe: pipe_t; context: context_t);
begin
  report[pipe][context].done := false;
  undefine report[pipe][context].gen;
end;

startstate "reset"
begin
  for page: page_t do
    count[page] := 0;
    bad[page] := false;
    owned[page] := 0;
    releasing[page] := 0;
  endfor;
  draining := false;
  for context: context_t do
    ranges[context].allocated := false;
    ranges[context].gen := false;
    undefine ranges[context].first;
    undefine ranges[context].last;
    top[context].state := FREE;
    top[context].gen := false;
    undefine top[context].failed;
    top[context].accept_delivered := false;
    top[context].free_requested := false;
    cpl_done[context] := false;
    cpl_failed[context] := false;
    kill_accepts[context] := false;
    undefine kill_accept_gen[context];
    for pipe: pipe_t do
      idle_scan(pipe, context);
      idle_report(pipe, context);
    endfor;
  endfor;
  for pipe: pipe_t do
    undefine queue[pipe].entries;
    queue[pipe].fill := 0;
  endfor;
end;

-- Accept both lanes in one cycle, lane 0 first. A single message is always
-- taken on lane 0, because a lone message on lane 1 behaves the same.
ruleset lane0: message_t; lane1: message_t do
  rule "accept lanes"
    lane0 != 0
    & (forall pipe: pipe_t do queue[pipe].fill + LANES <= QUEUE_DEPTH endforall)
    & (draining -> (kind_of(lane0) = REQ_RELEASE & kind_of(lane1) != REQ_GRANT & kind_of(lane1) != REQ_KILL))
    & (forall page: page_t do
         ((kind_of(lane0) = REQ_RELEASE & page_of(lane0) = page) ? 1 : 0)
         + ((kind_of(lane1) = REQ_RELEASE & page_of(lane1) = page) ? 1 : 0)
         <= owned[page]
       endforall)
  ==>
  begin
    decode(lane0);
    decode(lane1);
  end;
end;

-- Issue the head of a pipe's queue; the pipe is one step here, the pipeline
-- model covers its cycles.
ruleset pipe: pipe_t do
  rule "issue update"
    queue[pipe].fill > 0
  ==>
  var
    entry: entry_t;
    page: page_t;
  begin
    entry := queue[pipe].entries[0];
    pop(pipe);
    switch entry.kind
    case GRANT:
      page := entry.page;
      for context: context_t do
        if armed(pipe, context) then
          assert !in_range(page, scan[pipe][context].first, scan[pipe][context].last) "grant reached the slice inside an armed range";
        endif;
      endfor;
      -- Refuse PARITY or CEILING with the count unchanged
      if !bad[page] & count[page] < CEILING then
        count[page] := count[page] + 1;
        owned[page] := owned[page] + 1;
      endif;

    case RELEASE:
      page := entry.page;
      releasing[page] := releasing[page] - 1;
      if bad[page] then
        for context: context_t do
          if entry.mask[context] & armed(pipe, context) then
            scan[pipe][context].failed := true;
          endif;
        endfor;
      else
        assert count[page] > 0 "release of a zero count from a host that holds the page";
        count[page] := count[page] - 1;
        for context: context_t do
          if entry.mask[context] & armed(pipe, context) then
            assert in_range(page, scan[pipe][context].first, scan[pipe][context].last) "release mask names another kill";
          endif;
          if entry.mask[context] & scanned(pipe, context, page) then
            scan[pipe][context].total := scan[pipe][context].total - 1;
          endif;
        endfor;
      endif;

    case KILL:
      assert scan[pipe][entry.context].state = IDLE "kill marker for a context that is not idle";
      scan[pipe][entry.context].state := SCANNING;
      scan[pipe][entry.context].gen := entry.gen;
      scan[pipe][entry.context].failed := false;
      scan[pipe][entry.context].first := entry.first;
      scan[pipe][entry.context].last := entry.last;
      if word_of(entry.first) <= scan_end(pipe, entry.last) then
        scan[pipe][entry.context].next := word_of(entry.first);
      else
        scan[pipe][entry.context].next := scan_end(pipe, entry.last);
      endif;
      scan[pipe][entry.context].total := 0;
    endswitch;
  end;
end;

-- Issue a scan operation in any order against updates
ruleset pipe: pipe_t; context: context_t do
  rule "scan word"
    scan[pipe][context].state = SCANNING
  ==>
  var
    word: word_t;
  begin
    word := scan[pipe][context].next;
    for page: page_t do
      if pipe_of(page) = pipe & word_of(page) = word & in_range(page, scan[pipe][context].first, scan[pipe][context].last) then
        if bad[page] then
          scan[pipe][context].failed := true;
        else
          scan[pipe][context].total := scan[pipe][context].total + count[page];
        endif;
      endif;
    endfor;
    if word = scan_end(pipe, scan[pipe][context].last) then
      scan[pipe][context].state := DONE;
      undefine scan[pipe][context].next;
    else
      scan[pipe][context].next := word + 1;
    endif;
  end;
end;

-- Pass the slices' done flags and generations through the tot_ registers
-- and the tree, all pipes in the same cycle. Totals and failed flags are read
-- without that delay, because a total never rises while its scan is done and
-- a failed flag never clears, so the delayed values could only hold a
-- completion back.
ruleset context: context_t do
  rule "report done flags"
    exists pipe: pipe_t do
      (scan[pipe][context].state = DONE) != report[pipe][context].done
      | (report[pipe][context].done & report[pipe][context].gen != scan[pipe][context].gen)
    endexists
  ==>
  begin
    for pipe: pipe_t do
      if scan[pipe][context].state = DONE then
        report[pipe][context].done := true;
        report[pipe][context].gen := scan[pipe][context].gen;
      else
        idle_report(pipe, context);
      endif;
    endfor;
  end;
end;

-- Stop new grants and kills. From here every context must return to free
-- with no further help, so a state without a move is a deadlock.
rule "start draining"
  !draining
==>
begin
  draining := true;
end;

rule "stop draining"
  draining
  & (forall page: page_t do owned[page] = 0 endforall)
  & (forall pipe: pipe_t do queue[pipe].fill = 0 endforall)
  & (forall context: context_t do top[context].state = FREE endforall)
==>
begin
  draining := false;
end;

-- Corrupt the stored parity of the last page
rule "parity fault"
  !bad[FAULT_PAGE] & !draining
==>
begin
  bad[FAULT_PAGE] := true;
end;

ruleset context: context_t do
  rule "complete context"
    top[context].state = ACTIVE
    & (forall pipe: pipe_t do
         report[pipe][context].done & report[pipe][context].gen = top[context].gen
       endforall)
    & ((exists pipe: pipe_t do failed_of(pipe, context) endexists)
       | (forall pipe: pipe_t do total_of(pipe, context) = 0 endforall))
  ==>
  var
    failed: boolean;
  begin
    failed := exists pipe: pipe_t do failed_of(pipe, context) endexists;
    assert ranges[context].allocated "completion of a free range";
    if !failed then
      for page: page_t do
        if in_range(page, ranges[context].first, ranges[context].last) then
          assert owned[page] = 0 "completion while a host holds a page in the range";
          assert count[page] = 0 "completion of a range with a nonzero count";
        endif;
      endfor;
    endif;
    top[context].state := REPORTED;
    top[context].failed := failed;
    cpl_done[context] := true;
    cpl_failed[context] := failed;
  end;

  rule "write CTX_FREE"
    top[context].state = CLOSED & !top[context].free_requested
  ==>
  begin
    top[context].free_requested := true;
  end;

  rule "ctx_free pulse"
    top[context].state = CLOSED & top[context].free_requested & top[context].accept_delivered
  ==>
  begin
    top[context].state := FREE;
    undefine top[context].failed;
    top[context].accept_delivered := false;
    top[context].free_requested := false;
    ranges[context].allocated := false;
    undefine ranges[context].first;
    undefine ranges[context].last;
    for pipe: pipe_t do
      assert scan[pipe][context].state = DONE "context freed while a scan runs";
      idle_scan(pipe, context);
    endfor;
  end;

  rule "deliver kill accept"
    kill_accepts[context]
  ==>
  begin
    assert ranges[context].allocated & ranges[context].gen = kill_accept_gen[context] "kill accept names a context that was reused";
    kill_accepts[context] := false;
    undefine kill_accept_gen[context];
    top[context].accept_delivered := true;
  end;
end;

rule "accept completion"
  exists context: context_t do cpl_done[context] endexists
==>
begin
  for context: context_t do
    if cpl_done[context] then
      assert top[context].state = REPORTED "completion names a context that is not reported";
      top[context].state := CLOSED;
    endif;
    cpl_done[context] := false;
    cpl_failed[context] := false;
  endfor;
end;

invariant "counts equal references"
  forall page: page_t do
    !bad[page] -> count[page] = owned[page] + releasing[page]
  endforall;

invariant "scanned totals equal in-range counts"
  forall pipe: pipe_t do
    forall context: context_t do
      (scan[pipe][context].state = DONE & !scan[pipe][context].failed)
      -> scan[pipe][context].total = range_count(pipe, scan[pipe][context].first, scan[pipe][context].last)
    endforall
  endforall;

invariant "top state follows the filter"
  forall context: context_t do
    top[context].state != FREE -> ranges[context].allocated
  endforall;

invariant "completion mask names reported contexts"
  forall context: context_t do
    cpl_done[context] -> top[context].state = REPORTED
  endforall;

invariant "failed mask within the done mask"
  forall context: context_t do
    cpl_failed[context] -> cpl_done[context]
  endforall;
