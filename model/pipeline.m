-- TRU slice pipeline

const
  WORDS: 2;
  SLOTS: 2;
  PAGES: WORDS * SLOTS;
  COUNT_MAX: 2;
  CEILING: COUNT_MAX;
  -- kill range: the second slot of word 0 and the first slot of word 1
  FIRST: 1;
  LAST: 2;
  -- scan spacing with at most two and with more than two FIFO entries
  SCAN_GAP_LOW: 4;
  SCAN_GAP_HIGH: 16;

type
  word_t: 0..WORDS-1;
  next_t: 0..WORDS;
  slot_t: 0..SLOTS-1;
  page_t: 0..PAGES-1;
  count_t: 0..COUNT_MAX;
  total_t: 0..PAGES*COUNT_MAX;
  gap_t: 0..SCAN_GAP_HIGH-1;
  fault_t: 0..2;

  op_kind_t: enum { NONE, GRANT, RELEASE, SCAN };
  input_kind_t: enum { NO_INPUT, IN_GRANT, IN_RELEASE, IN_KILL, IN_BLOCKED };
  scan_state_t: enum { IDLE, SCANNING, DONE };

  -- count and whether its stored parity bit is wrong
  count_slot_t: record
    count: count_t;
    bad: boolean;
  end;

  data_t: array [slot_t] of count_slot_t;

  -- one pipeline register
  stage_t: record
    kind: op_kind_t;
    word: word_t;
    slot: slot_t;
    scanned: boolean;
    last: boolean;
    raw: data_t;
    raw_undefined: boolean;
    bypass: data_t;
    bypass_valid: boolean;
    result: data_t;
    write: boolean;
    lowered: boolean;
    expected: data_t;
  end;

var
  memory: array [word_t] of data_t;
  reference: array [word_t] of data_t;
  s1: stage_t;
  s2: stage_t;
  s3: stage_t;
  state: scan_state_t;
  next: next_t;
  total: total_t;
  failed: boolean;
  gap: gap_t;

function word_of(page: page_t): word_t;
begin
  return page / SLOTS;
end;

function slot_of(page: page_t): slot_t;
begin
  return page % SLOTS;
end;

function in_range(word: word_t; slot: slot_t): boolean;
begin
  return FIRST <= word * SLOTS + slot & word * SLOTS + slot <= LAST;
end;

function scan_pending(): boolean;
begin
  return state = SCANNING & next <= word_of(LAST);
end;

-- Test whether the scan has passed a page
function scanned(word: word_t; slot: slot_t): boolean;
begin
  if !in_range(word, slot) then
    return false;
  elsif state = DONE then
    return true;
  elsif state = SCANNING then
    return word < next;
  else
    return false;
  endif;
end;

function range_total(): total_t;
var
  sum: total_t;
begin
  sum := 0;
  for word: word_t do
    for slot: slot_t do
      if in_range(word, slot) then
        sum := sum + memory[word][slot].count;
      endif;
    endfor;
  endfor;
  return sum;
end;

-- Apply an update to one count
function apply(kind: op_kind_t; old: count_slot_t): count_slot_t;
var
  new: count_slot_t;
begin
  new := old;
  if !old.bad then
    if kind = GRANT & old.count < CEILING then
      new.count := old.count + 1;
    elsif kind = RELEASE & old.count > 0 then
      new.count := old.count - 1;
    endif;
  endif;
  return new;
end;

function changes(kind: op_kind_t; old: count_slot_t): boolean;
begin
  return !old.bad & ((kind = GRANT & old.count < CEILING) | (kind = RELEASE & old.count > 0));
end;

procedure clear_stage(var stage: stage_t);
begin
  undefine stage;
  stage.kind := NONE;
end;

-- Start with no parity error, or one in word 0 outside or inside the range
ruleset fault: fault_t do
  startstate "reset"
  begin
    for word: word_t do
      for slot: slot_t do
        memory[word][slot].count := 0;
        memory[word][slot].bad := (fault = word * SLOTS + slot + 1);
      endfor;
    endfor;
    reference := memory;
    clear_stage(s1);
    clear_stage(s2);
    clear_stage(s3);
    state := IDLE;
    undefine next;
    undefine total;
    undefine failed;
    gap := 0;
  end;
end;

-- One clock cycle. The input is what the FIFO offers at issue. A grant into
-- the killed range is refused in the filter and never offered after the kill.
-- A blocked input is a grant that waits for a result credit.
ruleset input: input_kind_t; page: page_t; fifo_high: boolean do
  rule "cycle"
    (input = IN_GRANT | input = IN_RELEASE | page = 0)
    & (input != IN_KILL | state = IDLE)
    & (input != IN_GRANT | state = IDLE | !in_range(word_of(page), slot_of(page)))
    & ((!fifo_high & input != IN_BLOCKED) | scan_pending())
  ==>
  var
    selected: data_t;
    new_s1: stage_t;
    new_s2: stage_t;
    new_s3: stage_t;
    forced: boolean;
    issue: op_kind_t;
    word: word_t;
  begin
    -- Compute S2 from the youngest matching word
    clear_stage(new_s3);
    if s2.kind != NONE then
      -- Take S3 (one ahead), then a captured word, then the array
      if s3.kind != NONE & s3.word = s2.word then
        selected := s3.result;
      elsif s2.bypass_valid then
        selected := s2.bypass;
      else
        assert !s2.raw_undefined "S2 uses an undefined SRAM read";
        selected := s2.raw;
      endif;
      new_s3 := s2;
      undefine new_s3.raw;
      undefine new_s3.raw_undefined;
      undefine new_s3.bypass;
      undefine new_s3.bypass_valid;
      new_s3.result := selected;
      if s2.kind = SCAN then
        new_s3.write := false;
        new_s3.lowered := false;
      else
        new_s3.result[s2.slot] := apply(s2.kind, selected[s2.slot]);
        new_s3.write := changes(s2.kind, selected[s2.slot]);
        new_s3.lowered := s2.kind = RELEASE & new_s3.write;
      endif;
    endif;

    -- Retire S3 against the sequential model
    if s3.kind != NONE then
      assert s3.result = s3.expected "S3 result differs from the sequential model";
      if s3.kind = SCAN then
        for slot: slot_t do
          if in_range(s3.word, slot) then
            if s3.result[slot].bad then
              failed := true;
            else
              total := total + s3.result[slot].count;
            endif;
          endif;
        endfor;
        if s3.last then
          state := DONE;
        endif;
      else
        if state != IDLE & in_range(s3.word, s3.slot) & s3.result[s3.slot].bad then
          failed := true;
        endif;
        if s3.scanned & s3.lowered then
          assert total > 0 "partial total below zero";
          total := total - 1;
        endif;
      endif;
    endif;

    -- Issue S0, forcing a scan after a gap
    forced := scan_pending() & ((!fifo_high & gap >= SCAN_GAP_LOW - 1) | (fifo_high & gap >= SCAN_GAP_HIGH - 1));
    if input = IN_KILL then
      issue := NONE;
      state := SCANNING;
      next := word_of(FIRST);
      total := 0;
      failed := false;
    elsif forced then
      issue := SCAN;
    elsif input = IN_GRANT then
      issue := GRANT;
    elsif input = IN_RELEASE then
      issue := RELEASE;
    elsif input = IN_BLOCKED then
      issue := NONE;
    elsif scan_pending() then
      issue := SCAN;
    else
      issue := NONE;
    endif;

    if issue = SCAN then
      gap := 0;
    elsif scan_pending() then
      gap := gap + 1;
    else
      gap := 0;
    endif;

    clear_stage(new_s1);
    if issue != NONE then
      new_s1.kind := issue;
      if issue = SCAN then
        word := next;
        new_s1.word := word;
        new_s1.last := (word = word_of(LAST));
        next := next + 1;
      else
        word := word_of(page);
        new_s1.word := word;
        new_s1.slot := slot_of(page);
        new_s1.scanned := scanned(word, slot_of(page));
        reference[word][slot_of(page)] := apply(issue, reference[word][slot_of(page)]);
      endif;
      new_s1.expected := reference[word];
      -- The array's read of the word written at this edge is undefined, so
      -- take the word in S3 instead (three ahead).
      if s3.kind != NONE & s3.write & s3.word = word then
        new_s1.raw_undefined := true;
      else
        new_s1.raw := memory[word];
        new_s1.raw_undefined := false;
      endif;
      if s3.kind != NONE & s3.word = word then
        new_s1.bypass := s3.result;
        new_s1.bypass_valid := true;
      else
        new_s1.bypass_valid := false;
      endif;
    endif;

    -- Advance S1, taking the word in S3 (two ahead)
    new_s2 := s1;
    if s1.kind != NONE & s3.kind != NONE & s3.word = s1.word then
      new_s2.bypass := s3.result;
      new_s2.bypass_valid := true;
    endif;

    -- Write the array at the clock edge
    if s3.kind != NONE & s3.write then
      memory[s3.word][s3.slot] := s3.result[s3.slot];
    endif;

    if state = DONE then
      undefine next;
    endif;
    s1 := new_s1;
    s2 := new_s2;
    s3 := new_s3;
  end;
end;

invariant "memory equals the sequential model when the pipe is empty"
  (s1.kind = NONE & s2.kind = NONE & s3.kind = NONE) -> memory = reference;

invariant "total equals the in-range counts once the scan is done"
  (state = DONE & !failed)
  -> total = range_total();
