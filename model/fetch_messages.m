const
  CONTEXTS: 2;
  REGION: 2;
  OUTSTANDING: 2;
  SEQUENCE: 4;
  PATH: 6;

type
  context_t: 0..CONTEXTS-1;
  slot_t: 0..REGION-1;
  word_t: 0..SEQUENCE-1;
  count_t: 0..REGION;
  outstanding_t: 0..OUTSTANDING;
  path_t: 0..PATH;
  kind_t: enum { request, release };

  down_t: record
    kind: kind_t;
    context: context_t;
    address: slot_t;
    word: word_t;
  end;

  read_t: record
    context: context_t;
    address: slot_t;
    word: word_t;
  end;

  answer_t: record
    context: context_t;
    dry: boolean;
    data: word_t;
  end;

  region_t: record
    first: word_t;
    present: count_t;
    slot: array [slot_t] of word_t;
  end;

var
  -- upstream and the wires between it and the block
  credit: array [context_t] of count_t;
  next_word: array [context_t] of word_t;
  cw_wire: array [context_t] of count_t;
  credit_wire: array [context_t] of count_t;

  -- top
  region: array [context_t] of region_t;
  pending: array [context_t] of count_t;
  started: array [context_t] of boolean;
  reads: array [0..OUTSTANDING-1] of read_t;
  read_count: outstanding_t;

  -- partition to top, in order
  down: array [0..PATH-1] of down_t;
  down_count: path_t;

  -- top to partition, in order
  up: array [0..OUTSTANDING-1] of answer_t;
  up_count: outstanding_t;

  -- partition
  active: context_t;
  outstanding: outstanding_t;
  discard: outstanding_t;
  first: array [context_t] of word_t;
  held: count_t;
  request_word: word_t;

  -- core reset
  in_reset: boolean;
  resets_left: 0..1;

function plus(word: word_t; step: 0..SEQUENCE): word_t;
begin
  return (word + step) % SEQUENCE;
end;

function distance(origin: word_t; target: word_t): word_t;
begin
  return (target + SEQUENCE - origin) % SEQUENCE;
end;

function releases_in_flight(c: context_t): path_t;
var n: path_t;
begin
  n := 0;
  for i: 0..PATH-1 do
    if i < down_count & down[i].kind = release & down[i].context = c then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function requests_on_path(): path_t;
var n: path_t;
begin
  n := 0;
  for i: 0..PATH-1 do
    if i < down_count & down[i].kind = request then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function requested_unread(c: context_t; word: word_t): boolean;
begin
  for i: 0..PATH-1 do
    if i < down_count & down[i].kind = request & down[i].context = c & down[i].word = word then
      return true;
    endif;
  endfor;
  for i: 0..OUTSTANDING-1 do
    if i < read_count & reads[i].context = c & reads[i].word = word then
      return true;
    endif;
  endfor;
  return false;
end;

procedure clear_block();
begin
  for c: context_t do
    region[c].first := 0;
    region[c].present := 0;
    undefine region[c].slot;
    pending[c] := 0;
    started[c] := false;
    first[c] := 0;
    credit[c] := 0;
    next_word[c] := 0;
  endfor;
  undefine reads;
  read_count := 0;
  undefine down;
  down_count := 0;
  undefine up;
  up_count := 0;
  active := 0;
  outstanding := 0;
  discard := 0;
  held := 0;
  request_word := 0;
end;

procedure send_down(kind: kind_t; c: context_t; word: word_t);
begin
  if down_count = PATH then
    error "partition to top path overflow";
  endif;
  down[down_count].kind := kind;
  down[down_count].context := c;
  if kind = request then
    down[down_count].address := word % REGION;
    down[down_count].word := word;
  else
    undefine down[down_count].address;
    undefine down[down_count].word;
  endif;
  down_count := down_count + 1;
end;

procedure pop_down();
begin
  for i: 0..PATH-2 do
    down[i] := down[i+1];
  endfor;
  undefine down[PATH-1];
  down_count := down_count - 1;
end;

procedure pop_read();
begin
  for i: 0..OUTSTANDING-2 do
    reads[i] := reads[i+1];
  endfor;
  undefine reads[OUTSTANDING-1];
  read_count := read_count - 1;
end;

procedure pop_up();
begin
  for i: 0..OUTSTANDING-2 do
    up[i] := up[i+1];
  endfor;
  undefine up[OUTSTANDING-1];
  up_count := up_count - 1;
end;

startstate "reset"
begin
  clear_block();
  for c: context_t do
    cw_wire[c] := 0;
    credit_wire[c] := 0;
  endfor;
  in_reset := false;
  resets_left := 1;
end;

-- upstream

ruleset c: context_t do

  rule "upstream sends a word"
    !in_reset & credit[c] > 0
  ==>
  begin
    credit[c] := credit[c] - 1;
    next_word[c] := plus(next_word[c], 1);
    if cw_wire[c] = REGION then
      error "more words on the wire than credits";
    endif;
    cw_wire[c] := cw_wire[c] + 1;
  end;

  rule "upstream takes a credit"
    credit_wire[c] > 0
  ==>
  begin
    credit_wire[c] := credit_wire[c] - 1;
    if !in_reset then
      if credit[c] = REGION then
        error "credit beyond the region";
      endif;
      credit[c] := credit[c] + 1;
    endif;
  end;

endruleset;

-- top

ruleset c: context_t do

  rule "word arrives"
    cw_wire[c] > 0
  ==>
  var word: word_t;
  begin
    word := (next_word[c] + SEQUENCE - cw_wire[c]) % SEQUENCE;
    cw_wire[c] := cw_wire[c] - 1;
    if !in_reset then
      if region[c].present = REGION then
        error "word for a full region";
      endif;
      region[c].slot[(region[c].first + region[c].present) % REGION] := word;
      region[c].present := region[c].present + 1;
    endif;
  end;

  rule "credit start"
    !in_reset & !started[c]
  ==>
  begin
    started[c] := true;
    if pending[c] != 0 then
      error "credits pending before credit start";
    endif;
    pending[c] := REGION;
  end;

  rule "credit pulse"
    !in_reset & pending[c] > 0
  ==>
  begin
    pending[c] := pending[c] - 1;
    credit_wire[c] := credit_wire[c] + 1;
  end;

endruleset;

rule "request or release reaches the top"
  !in_reset & down_count > 0
==>
var c: context_t;
begin
  c := down[0].context;
  if down[0].kind = release then
    if region[c].present = 0 then
      error "release of an empty region";
    endif;
    undefine region[c].slot[region[c].first % REGION];
    region[c].first := plus(region[c].first, 1);
    region[c].present := region[c].present - 1;
    if pending[c] = REGION then
      error "pending credits beyond the region";
    endif;
    pending[c] := pending[c] + 1;
  else
    if read_count = OUTSTANDING then
      error "more requests than the partition may have outstanding";
    endif;
    reads[read_count].context := c;
    reads[read_count].address := down[0].address;
    reads[read_count].word := down[0].word;
    read_count := read_count + 1;
  endif;
  pop_down();
end;

rule "top reads and answers"
  !in_reset & read_count > 0
==>
var c: context_t;
    offset: slot_t;
begin
  c := reads[0].context;
  if distance(region[c].first, reads[0].word) >= REGION then
    error "request outside the unreleased part of the region";
  endif;
  offset := (reads[0].address + REGION - region[c].first % REGION) % REGION;
  if up_count = OUTSTANDING then
    error "answer path overflow";
  endif;
  up[up_count].context := c;
  up[up_count].dry := offset >= region[c].present;
  if offset >= region[c].present then
    undefine up[up_count].data;
  else
    up[up_count].data := region[c].slot[reads[0].address];
  endif;
  up_count := up_count + 1;
  pop_read();
end;

-- partition

rule "partition requests"
  !in_reset & outstanding < OUTSTANDING & distance(first[active], request_word) < REGION
==>
begin
  send_down(request, active, request_word);
  request_word := plus(request_word, 1);
  outstanding := outstanding + 1;
end;

rule "partition takes an answer"
  !in_reset & up_count > 0
==>
begin
  if outstanding = 0 then
    error "answer with no request outstanding";
  endif;
  outstanding := outstanding - 1;
  if discard > 0 then
    discard := discard - 1;
  elsif up[0].context != active then
    error "answer for another context";
  elsif up[0].dry then
    discard := outstanding;
    request_word := plus(first[active], held);
  else
    if up[0].data != plus(first[active], held) then
      error "accepted word is not the next word of the stream";
    endif;
    held := held + 1;
  endif;
  pop_up();
end;

rule "partition consumes and releases a word"
  !in_reset & held > 0
==>
begin
  if requested_unread(active, first[active]) then
    error "release of a word with a request not yet read";
  endif;
  send_down(release, active, first[active]);
  first[active] := plus(first[active], 1);
  held := held - 1;
end;

-- A context that is the only one active follows itself, which counts as a
-- switch.
ruleset c: context_t do
  rule "context switch"
    !in_reset
  ==>
  begin
    active := c;
    discard := outstanding;
    held := 0;
    request_word := first[active];
  end;
endruleset;

-- core reset

rule "core reset asserted"
  !in_reset & resets_left > 0
==>
begin
  clear_block();
  in_reset := true;
  resets_left := resets_left - 1;
end;

rule "core reset released"
  in_reset
  & forall c: context_t do cw_wire[c] = 0 & credit_wire[c] = 0 endforall
==>
begin
  in_reset := false;
end;

-- checks

invariant "credits add up to the region"
  in_reset | forall c: context_t do
    credit[c] + credit_wire[c] + pending[c] + cw_wire[c] + region[c].present
      = (started[c] ? REGION : 0)
  endforall;

invariant "partition and top agree on the first unreleased word"
  in_reset | forall c: context_t do
    plus(region[c].first, releases_in_flight(c)) = first[c]
  endforall;

invariant "every outstanding request is on its way"
  in_reset | outstanding = requests_on_path() + read_count + up_count;

invariant "discards never exceed outstanding"
  discard <= outstanding;

invariant "partition holds only words it asked for"
  held <= distance(first[active], request_word) & distance(first[active], request_word) <= REGION;

cover "answer of the other context discarded"
  up_count > 0 & discard > 0 & up[0].context != active;

cover "data answer discarded after a restart"
  up_count > 0 & discard > 0 & !up[0].dry;

cover "dry answer about to be taken"
  up_count > 0 & discard = 0 & up[0].dry;

cover "full region with a read waiting"
  read_count > 0 & region[reads[0].context].present = REGION;

cover "word dropped in reset"
  in_reset & exists c: context_t do cw_wire[c] > 0 endexists;

ruleset c: context_t do
  liveness "stream reaches word 0" first[c] = 0;
  liveness "stream reaches word 1" first[c] = 1;
endruleset;
