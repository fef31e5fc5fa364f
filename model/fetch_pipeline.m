const
  CONTEXTS: 2;
  REGION: 2;
  OUTSTANDING: 2;
  SEQUENCE: 4;
  IDS: 4;
  NONE: CONTEXTS;

type
  context_t: 0..CONTEXTS-1;
  choice_t: 0..CONTEXTS;
  slot_t: 0..REGION-1;
  word_t: 0..SEQUENCE-1;
  count_t: 0..REGION;
  depth_t: 0..OUTSTANDING;
  id_t: 0..IDS-1;

  request_t: record
    context: context_t;
    address: slot_t;
    word: word_t;
    id: id_t;
  end;

  stage_t: record
    valid: boolean;
    context: context_t;
    dry: boolean;
    data: word_t;
    word: word_t;
    id: id_t;
    written: boolean;
  end;

var
  -- queue regions
  memory: array [context_t] of array [slot_t] of word_t;
  write_slot: array [context_t] of slot_t;
  release_slot: array [context_t] of slot_t;
  present: array [context_t] of count_t;

  -- request fifo and read pipeline
  fifo: array [0..OUTSTANDING-1] of request_t;
  fifo_count: depth_t;
  read: stage_t;
  answer: stage_t;

  -- credits
  credit_release: array [context_t] of boolean;
  pending: array [context_t] of count_t;
  cw_credit: array [context_t] of boolean;
  started: array [context_t] of boolean;
  credit: array [context_t] of count_t;

  -- stream positions and request order, not in the design
  written: array [context_t] of word_t;
  released: array [context_t] of word_t;
  next_id: id_t;
  expected_id: id_t;

function plus(word: word_t; step: 0..SEQUENCE): word_t;
begin
  return (word + step) % SEQUENCE;
end;

function distance(origin: word_t; target: word_t): word_t;
begin
  return (target + SEQUENCE - origin) % SEQUENCE;
end;

function in_flight(): 0..OUTSTANDING+2;
begin
  return fifo_count + (read.valid ? 1 : 0) + (answer.valid ? 1 : 0);
end;

function waiting_for(c: context_t; word: word_t): boolean;
begin
  for i: 0..OUTSTANDING-1 do
    if i < fifo_count & fifo[i].context = c & fifo[i].word = word then
      return true;
    endif;
  endfor;
  return false;
end;

procedure idle(var stage: stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

startstate "reset"
begin
  undefine memory;
  for c: context_t do
    write_slot[c] := 0;
    release_slot[c] := 0;
    present[c] := 0;
    credit_release[c] := false;
    pending[c] := 0;
    cw_credit[c] := false;
    started[c] := false;
    credit[c] := 0;
    written[c] := 0;
    released[c] := 0;
  endfor;
  undefine fifo;
  fifo_count := 0;
  idle(read);
  idle(answer);
  next_id := 0;
  expected_id := 0;
end;

-- One rule is one clock cycle. The choices are the inputs of the cycle: an
-- ingress write, a partition request (context and word past its first
-- unreleased word), a release and a CREDIT_START bit. The guards hold the
-- upstream to its credits and the partition to its fetch rules.
ruleset w: choice_t; q: choice_t; o: slot_t; r: choice_t; s: choice_t do
  rule "cycle"
    (w = NONE | credit[w] > 0 | cw_credit[w])
    & (q = NONE | in_flight() - (answer.valid ? 1 : 0) < OUTSTANDING)
    & (q != NONE | o = 0)
    & (r = NONE | (distance(released[r], written[r]) > 0 & !waiting_for(r, released[r])))
    & (s = NONE | !started[s])
  ==>
  var write_fire: boolean;
      release_fire: boolean;
      read_fire: boolean;
      head: request_t;
      offset: slot_t;
      head_dry: boolean;
      next_read: stage_t;
      first: word_t;
  begin
    -- answer leaving the top
    if answer.valid then
      if answer.id != expected_id then
        error "answer out of request order";
      endif;
      if answer.dry != !answer.written then
        error "answer dry when its word was present at the read, or the reverse";
      endif;
      if !answer.dry & answer.data != answer.word then
        error "answer carries the wrong word";
      endif;
      expected_id := (expected_id + 1) % IDS;
    endif;

    -- ingress and release
    write_fire := false;
    if w != NONE then
      if present[w] = REGION then
        error "word for a full region";
      endif;
      write_fire := true;
    endif;
    release_fire := false;
    if r != NONE then
      if present[r] = 0 then
        error "release of an empty region";
      endif;
      release_fire := true;
    endif;

    -- arbiter, a write always wins the port
    read_fire := fifo_count > 0 & w = NONE;
    idle(next_read);
    if read_fire then
      head := fifo[0];
      if distance(released[head.context], head.word) >= REGION then
        error "request outside the unreleased part of the region";
      endif;
      offset := (head.address + REGION - release_slot[head.context]) % REGION;
      head_dry := offset >= present[head.context];
      next_read.valid := true;
      next_read.context := head.context;
      next_read.dry := head_dry;
      if !head_dry then
        if isundefined(memory[head.context][head.address]) then
          error "read of a slot that holds no word";
        endif;
        next_read.data := memory[head.context][head.address];
      endif;
      next_read.word := head.word;
      next_read.id := head.id;
      next_read.written := distance(released[head.context], head.word)
                           < distance(released[head.context], written[head.context]);
      for i: 0..OUTSTANDING-2 do
        fifo[i] := fifo[i+1];
      endfor;
      undefine fifo[OUTSTANDING-1];
      fifo_count := fifo_count - 1;
    endif;

    -- capture
    answer := read;
    read := next_read;

    -- request register into the fifo
    if q != NONE then
      first := released[q];
      if r = q then
        first := plus(first, 1);
      endif;
      if fifo_count = OUTSTANDING then
        error "request fifo overflow";
      endif;
      fifo[fifo_count].context := q;
      fifo[fifo_count].word := plus(first, o);
      fifo[fifo_count].address := plus(first, o) % REGION;
      fifo[fifo_count].id := next_id;
      fifo_count := fifo_count + 1;
      next_id := (next_id + 1) % IDS;
    endif;

    -- region registers and memory
    if write_fire then
      memory[w][write_slot[w]] := written[w];
      write_slot[w] := (write_slot[w] + 1) % REGION;
      present[w] := present[w] + 1;
      written[w] := plus(written[w], 1);
    endif;
    if release_fire then
      undefine memory[r][release_slot[r]];
      release_slot[r] := (release_slot[r] + 1) % REGION;
      present[r] := present[r] - 1;
      released[r] := plus(released[r], 1);
    endif;

    -- credits
    for c: context_t do
      if cw_credit[c] then
        if credit[c] = REGION then
          error "credit beyond the region";
        endif;
        credit[c] := credit[c] + 1;
      endif;
      if w = c then
        credit[c] := credit[c] - 1;
      endif;
      cw_credit[c] := pending[c] != 0;
      if pending[c] != 0 then
        pending[c] := pending[c] - 1;
      endif;
      if credit_release[c] then
        if pending[c] = REGION then
          error "pending credits beyond the region";
        endif;
        pending[c] := pending[c] + 1;
      endif;
      if s = c then
        started[c] := true;
        if pending[c] != 0 then
          error "credits pending before credit start";
        endif;
        pending[c] := REGION;
      endif;
      credit_release[c] := release_fire & r = c;
    endfor;
  end;
endruleset;

invariant "word count matches the stream"
  forall c: context_t do
    present[c] = distance(released[c], written[c]) & present[c] <= REGION
  endforall;

invariant "pointers match the stream"
  forall c: context_t do
    write_slot[c] = written[c] % REGION & release_slot[c] = released[c] % REGION
  endforall;

invariant "credits add up to the region"
  forall c: context_t do
    credit[c] + (cw_credit[c] ? 1 : 0) + pending[c] + (credit_release[c] ? 1 : 0) + present[c]
      = (started[c] ? REGION : 0)
  endforall;

invariant "outstanding requests within the limit"
  in_flight() <= OUTSTANDING;

cover "read stalled by a write"
  fifo_count > 0 & exists c: context_t do credit[c] > 0 endexists;

cover "dry answer"
  answer.valid & answer.dry;

cover "dry answer while the region holds words"
  answer.valid & answer.dry & present[answer.context] > 0;

cover "full region read"
  read.valid & !read.dry & present[read.context] = REGION;

liveness "pipeline drains"
  fifo_count = 0 & !read.valid & !answer.valid;
