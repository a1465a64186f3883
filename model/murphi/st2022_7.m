const
  SLOTS: 4;                  -- window is SLOTS wide, as in the channel
  SEQ_MOD: 16;               -- sequence numbers modulo this
  WORDS: 2;                  -- payload words per datagram
  LAG: 2;                    -- datagrams a path may hold back before it loses one
  AHEAD: 5;                  -- datagrams sent but not yet due for playout, at most
  FLUSH_HEADERS: 2;          -- out-of-window headers in a row before a flush
  JUMP: 8;                   -- size of a sequence jump at the source

type
  seq_t: 0..SEQ_MOD-1;
  slot_t: 0..SLOTS-1;
  path_t: 0..1;              -- 0 is path A, 1 is path B
  word_t: 0..WORDS-1;
  count_t: 0..WORDS;

  slot_state_t: enum { EMPTY, FILLING, FULL };

  slot_rec: record
    state: slot_state_t;
    seq: seq_t;
    writer: array [path_t] of boolean;
    word: array [word_t] of seq_t;   -- seq of the copy that wrote it
  end;

  path_mode_t: enum { IDLE, DATA };

  path_rec: record
    mode: path_mode_t;
    seq: seq_t;                -- datagram in progress
    count: count_t;            -- payload words sent so far
    pending: 0..LAG;           -- sent by the source, not yet started here
  end;

var
  slot: array [slot_t] of slot_rec;
  path: array [path_t] of path_rec;
  source: seq_t;             -- next seq the source sends
  acquired: boolean;
  next: seq_t;               -- next seq to play
  due: 0..AHEAD;             -- sent datagrams whose playout time has not come
  reading: boolean;          -- playout is reading slot next
  last: seq_t;               -- last seq released since acquisition
  out_of_window: 0..FLUSH_HEADERS;
  flushed: boolean;          -- unacquired by a flush, not by reset

-- SLOT TABLE

procedure clear_slot(i: slot_t);
begin
  slot[i].state := EMPTY;
  undefine slot[i].seq;
  for p: path_t do
    slot[i].writer[p] := false;
  end;
  undefine slot[i].word;
end;

function in_window(s: seq_t): boolean;
begin
  return (s + SEQ_MOD - next) % SEQ_MOD < SLOTS;
end;

procedure check_header(p: path_t; s: seq_t; quiet: boolean);
var i: slot_t;
begin
  i := s % SLOTS;

  -- acquisition, after reset or a flush
  if !acquired then
    cover "acquisition after a flush" flushed;
    acquired := true;
    flushed := false;
    next := s;
    due := (source + SEQ_MOD - s) % SEQ_MOD;
    undefine last;

  -- out of window, and the flush
  elsif !in_window(s) then
    if quiet & out_of_window + 1 >= FLUSH_HEADERS then
      cover "flush at a header" true;
      for j: slot_t do
        clear_slot(j);
      end;
      reading := false;
      acquired := false;
      flushed := true;
      undefine next;
      undefine due;
      undefine last;
      out_of_window := 0;
    else
      cover "header ahead of the window" (s + SEQ_MOD - next) % SEQ_MOD < SEQ_MOD / 2;
      cover "late copy of a released seq" (s + SEQ_MOD - next) % SEQ_MOD >= SEQ_MOD / 2;
      if out_of_window < FLUSH_HEADERS then
        out_of_window := out_of_window + 1;
      end;
    end;
    return;
  end;
  out_of_window := 0;

  switch slot[i].state
  case EMPTY:
    slot[i].state := FILLING;
    slot[i].seq := s;
    slot[i].writer[p] := true;
  case FILLING:
    if slot[i].seq != s then
      error "in-window header finds its slot filling with another seq";
    end;
    if slot[i].writer[p] then
      error "second header on one path for a slot it writes";
    end;
    cover "second copy joins a filling slot" true;
    slot[i].writer[p] := true;
  case FULL:
    if slot[i].seq != s then
      error "in-window header finds its slot full with another seq";
    end;
  end;
end;

procedure write_word(p: path_t; s: seq_t; k: word_t);
var i: slot_t;
begin
  i := s % SLOTS;
  if !slot[i].writer[p] then
    cover "word dropped after its slot was released" isundefined(slot[i].seq) | slot[i].seq != s;
    return;
  end;
  if slot[i].seq != s then
    error "writer bit set for a slot holding another seq";
  end;
  switch slot[i].state
  case EMPTY:
    error "word written to an empty slot";
  case FILLING, FULL:
    if !isundefined(slot[i].word[k]) & slot[i].word[k] != s then
      error "word overwritten with another seq";
    end;
    slot[i].word[k] := s;
  end;
end;

procedure end_copy(p: path_t; s: seq_t; complete: boolean);
var i: slot_t;
begin
  i := s % SLOTS;
  if !slot[i].writer[p] then
    return;
  end;
  if slot[i].seq != s then
    error "copy ends on a slot holding another seq";
  end;
  slot[i].writer[p] := false;
  switch slot[i].state
  case EMPTY:
    error "copy ends on an empty slot";
  case FILLING:
    if complete then
      slot[i].state := FULL;
    elsif !slot[i].writer[0] & !slot[i].writer[1] then
      clear_slot(i);
    else
      cover "short copy leaves the slot to the other copy" true;
    end;
  case FULL:
  end;
end;

-- SOURCE

rule "source sends"
  !acquired | due < AHEAD
==>
begin
  for p: path_t do
    if path[p].pending < LAG then
      path[p].pending := path[p].pending + 1;
    end;
  end;
  source := (source + 1) % SEQ_MOD;
  if acquired then
    due := due + 1;
  end;
end;

rule "source jumps"
  path[0].pending = 0 & path[1].pending = 0
==>
begin
  source := (source + JUMP) % SEQ_MOD;
end;

-- PATHS

ruleset p: path_t do

  rule "datagram lost"
    path[p].mode = IDLE & path[p].pending > 0
  ==>
  begin
    path[p].pending := path[p].pending - 1;
  end;

  ruleset quiet: boolean do
  rule "header"
    path[p].mode = IDLE & path[p].pending > 0
    & (!quiet | (acquired & out_of_window + 1 >= FLUSH_HEADERS
                 & !in_window((source + SEQ_MOD - path[p].pending) % SEQ_MOD)))
  ==>
  begin
    path[p].mode := DATA;
    path[p].seq := (source + SEQ_MOD - path[p].pending) % SEQ_MOD;
    path[p].count := 0;
    path[p].pending := path[p].pending - 1;
    check_header(p, path[p].seq, quiet);
  end;
  end;

  rule "payload word"
    path[p].mode = DATA & path[p].count < WORDS
  ==>
  begin
    write_word(p, path[p].seq, path[p].count);
    path[p].count := path[p].count + 1;
  end;

  rule "end"
    path[p].mode = DATA
  ==>
  begin
    end_copy(p, path[p].seq, path[p].count = WORDS);
    path[p].mode := IDLE;
    undefine path[p].seq;
    undefine path[p].count;
  end;

end;

-- PLAYOUT

procedure check_order();
begin
  if !isundefined(last) & next != (last + 1) % SEQ_MOD then
    error "slots released out of sequence order";
  end;
  last := next;
end;

rule "playout starts a slot"
  acquired & !reading & due > 0
==>
var i: slot_t;
begin
  i := next % SLOTS;
  switch slot[i].state
  case FULL:
    if slot[i].seq != next then
      error "full slot at the playout index holds another seq";
    end;
    reading := true;
  case EMPTY, FILLING:
    if slot[i].state = FILLING & slot[i].seq != next then
      error "filling slot at the playout index holds another seq";
    end;
    cover "stalled copy released as fill" slot[i].state = FILLING;
    cover "sequence wraps during playout" next = SEQ_MOD - 1;
    check_order();
    clear_slot(i);
    next := (next + 1) % SEQ_MOD;
    due := due - 1;
  end;
end;

rule "playout ends a slot"
  reading
==>
var i: slot_t;
begin
  i := next % SLOTS;
  if slot[i].state != FULL | slot[i].seq != next then
    error "slot changed while playout read it";
  end;
  for k: word_t do
    if isundefined(slot[i].word[k]) | slot[i].word[k] != next then
      error "played slot holds words of another seq or none";
    end;
  end;
  check_order();
  clear_slot(i);
  next := (next + 1) % SEQ_MOD;
  due := due - 1;
  reading := false;
end;

startstate
begin
  for i: slot_t do
    clear_slot(i);
  end;
  for p: path_t do
    path[p].mode := IDLE;
    undefine path[p].seq;
    undefine path[p].count;
    path[p].pending := 0;
  end;
  source := 0;
  acquired := false;
  undefine next;
  undefine due;
  reading := false;
  undefine last;
  out_of_window := 0;
  flushed := false;
end;

-- PROPERTIES

invariant "one seq per slot, at its own index and in the window"
  forall i: slot_t do
    slot[i].state != EMPTY ->
      (acquired & slot[i].seq % SLOTS = i & in_window(slot[i].seq))
  end;

invariant "writer bit only on a live slot of the path's own datagram"
  forall i: slot_t do
    forall p: path_t do
      slot[i].writer[p] ->
        (slot[i].state != EMPTY & path[p].mode = DATA & path[p].seq = slot[i].seq)
    end
  end;

invariant "no read while unacquired, and a flush leaves the channel unacquired"
  (!acquired -> !reading) & (flushed -> !acquired);

invariant "a full slot holds only its own seq"
  forall i: slot_t do
    slot[i].state = FULL ->
      forall k: word_t do
        !isundefined(slot[i].word[k]) & slot[i].word[k] = slot[i].seq
      end
  end;

liveness "playout releases a slot again"
  acquired & due = 0;
