const
  SLOTS: 4;
  SEQ_MOD: 8;
  WORDS: 2;                  -- payload words per datagram
  PAYLOAD_GAP: 1;            -- idle cycles between the header check and the first payload word
  LAG: 2;
  AHEAD: 4;
  FLUSH_HEADERS: 2;
  JUMP: 4;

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
    word: array [word_t] of seq_t;
  end;

  -- decision of the check stage, written to the table one cycle later
  claim_kind_t: enum { CLAIM, JOIN };
  claim_rec: record
    valid: boolean;
    kind: claim_kind_t;
    seq: seq_t;
  end;

  path_mode_t: enum { IDLE, DATA };
  path_rec: record
    mode: path_mode_t;
    seq: seq_t;
    count: count_t;
    age: 0..PAYLOAD_GAP;     -- cycles since the header check, until payload
    pending: 0..LAG;
  end;

  event_t: enum { NONE, HEADER, WORD, WORD_LAST, SHORT_END };
  playout_t: enum { PLAY_NONE, PLAY_START, PLAY_FINISH };

var
  slot: array [slot_t] of slot_rec;
  claim: array [path_t] of claim_rec;
  path: array [path_t] of path_rec;
  source: seq_t;
  acquired: boolean;
  next: seq_t;
  due: 0..AHEAD;
  reading: boolean;
  last: seq_t;
  out_of_window: 0..FLUSH_HEADERS;
  flushed: boolean;          -- unacquired by a flush, not by reset

-- HELPERS

function in_window(s: seq_t; n: seq_t): boolean;
begin
  return (s + SEQ_MOD - n) % SEQ_MOD < SLOTS;
end;

procedure clear_slot(i: slot_t);
begin
  slot[i].state := EMPTY;
  undefine slot[i].seq;
  for p: path_t do
    slot[i].writer[p] := false;
  end;
  undefine slot[i].word;
end;

procedure clear_claim(p: path_t);
begin
  claim[p].valid := false;
  undefine claim[p].kind;
  undefine claim[p].seq;
end;

function event_allowed(p: path_t; e: event_t): boolean;
begin
  switch e
  case NONE:
    return true;
  case HEADER:
    return path[p].mode = IDLE & path[p].pending > 0;
  case WORD:
    return path[p].mode = DATA & path[p].age = PAYLOAD_GAP & path[p].count < WORDS - 1;
  case WORD_LAST:
    return path[p].mode = DATA & path[p].age = PAYLOAD_GAP & path[p].count < WORDS;
  case SHORT_END:
    return path[p].mode = DATA & path[p].count = 0;
  end;
end;

-- ONE CYCLE

ruleset a: event_t; b: event_t; play: playout_t; quiet: boolean do
rule "cycle"
  event_allowed(0, a) & event_allowed(1, b)
  & (play != PLAY_START | (acquired & !reading & due > 0))
  & (play != PLAY_FINISH | reading)
  & (!quiet | (acquired & (a = HEADER | b = HEADER) & out_of_window + 1 >= FLUSH_HEADERS))
==>
var
  event: array [path_t] of event_t;
  old: array [slot_t] of slot_rec;
  pending: array [path_t] of claim_rec;
  decided: array [path_t] of claim_rec;
  window_base: seq_t;
  play_base: seq_t;
  checking: boolean;         -- a window exists for this header
  acquiring: boolean;
  flushing: boolean;
  acquired_seq: seq_t;
  header_seq: seq_t;
  i: slot_t;
  state: slot_state_t;
  owner: seq_t;
begin
  event[0] := a;
  event[1] := b;
  old := slot;
  pending := claim;
  checking := acquired;
  if acquired then
    window_base := next;
    play_base := next;
  else
    undefine window_base;
    undefine play_base;
  end;
  acquiring := false;
  flushing := false;
  undefine acquired_seq;
  for p: path_t do
    clear_claim(p);
    decided[p] := claim[p];
  end;

  -- CHECK STAGE
  for p: path_t do
    if event[p] = HEADER then
      header_seq := (source + SEQ_MOD - path[p].pending) % SEQ_MOD;
      path[p].mode := DATA;
      path[p].seq := header_seq;
      path[p].count := 0;
      path[p].age := 0;
      path[p].pending := path[p].pending - 1;
      i := header_seq % SLOTS;

      if flushing then
        -- A flushed in this cycle, so B's header goes with the table
        cover "header dropped in the cycle of a flush" true;
      elsif checking & !in_window(header_seq, window_base) then
        if quiet & out_of_window + 1 >= FLUSH_HEADERS then
          cover "flush at a header" true;
          flushing := true;
        else
          cover "header ahead of the window" (header_seq + SEQ_MOD - window_base) % SEQ_MOD < SEQ_MOD - LAG;
          cover "late copy of a released seq" (header_seq + SEQ_MOD - window_base) % SEQ_MOD >= SEQ_MOD - LAG;
          if out_of_window < FLUSH_HEADERS then
            out_of_window := out_of_window + 1;
          end;
        end;
      elsif !checking then
        -- acquisition, after reset or a flush; B is then judged against A's window
        cover "acquisition" true;
        cover "acquisition after a flush" flushed;
        cover "acquisition tie" p = 0 & event[1] = HEADER;
        cover "acquisition tie after a flush" p = 0 & event[1] = HEADER & flushed;
        acquiring := true;
        checking := true;
        acquired_seq := header_seq;
        window_base := header_seq;
        out_of_window := 0;
        decided[p].valid := true;
        decided[p].kind := CLAIM;
        decided[p].seq := header_seq;
      else
        out_of_window := 0;

        -- table entry with the previous cycle's claims and A's decision of this cycle
        state := EMPTY;
        undefine owner;
        if !acquiring then
          state := old[i].state;
          if state != EMPTY then
            owner := old[i].seq;
          end;
          for q: path_t do
            if pending[q].valid & pending[q].kind = CLAIM & pending[q].seq % SLOTS = i
               & in_window(pending[q].seq, window_base) then
              cover "claim seen through the bypass" q != p;
              state := FILLING;
              owner := pending[q].seq;
            end;
          end;
        end;
        if p = 1 & decided[0].valid & decided[0].seq % SLOTS = i then
          cover "same-cycle tie" decided[0].seq = header_seq;
          state := FILLING;
          owner := decided[0].seq;
        end;

        switch state
        case EMPTY:
          decided[p].valid := true;
          decided[p].kind := CLAIM;
          decided[p].seq := header_seq;
        case FILLING:
          if owner != header_seq then
            error "in-window header finds its slot filling with another seq";
          end;
          decided[p].valid := true;
          decided[p].kind := JOIN;
          decided[p].seq := header_seq;
        case FULL:
          if owner != header_seq then
            error "in-window header finds its slot full with another seq";
          end;
        end;
      end;
    elsif path[p].mode = DATA & path[p].age < PAYLOAD_GAP then
      path[p].age := path[p].age + 1;
    end;
  end;

  -- WRITE SIDE
  for p: path_t do
    if event[p] = WORD | event[p] = WORD_LAST then
      i := path[p].seq % SLOTS;
      if old[i].writer[p] then
        if old[i].seq != path[p].seq then
          error "writer bit set for a slot holding another seq";
        end;
        slot[i].word[path[p].count] := path[p].seq;
      else
        cover "word dropped, writer bit clear" true;
      end;
      path[p].count := path[p].count + 1;
    end;
  end;

  for p: path_t do
    if event[p] = WORD_LAST | event[p] = SHORT_END then
      i := path[p].seq % SLOTS;
      if old[i].writer[p] then
        if old[i].seq != path[p].seq | old[i].state = EMPTY then
          error "copy ends on a slot it does not own";
        end;
        slot[i].writer[p] := false;
        if path[p].count = WORDS & slot[i].state = FILLING then
          cover "copy completes while the other copy writes" slot[i].writer[1 - p];
          slot[i].state := FULL;
        elsif slot[i].state = FILLING & !slot[i].writer[0] & !slot[i].writer[1] then
          clear_slot(i);
        end;
      end;
      path[p].mode := IDLE;
      undefine path[p].seq;
      undefine path[p].count;
      undefine path[p].age;
    end;
  end;

  -- PLAYOUT
  if play = PLAY_START | play = PLAY_FINISH then
    i := play_base % SLOTS;
    if play = PLAY_START & old[i].state = FULL then
      if old[i].seq != play_base then
        error "full slot at the playout index holds another seq";
      end;
      reading := true;
    else
      if play = PLAY_FINISH then
        if old[i].state != FULL | old[i].seq != play_base then
          error "slot changed while playout read it";
        end;
        for k: word_t do
          if isundefined(old[i].word[k]) | old[i].word[k] != play_base then
            error "played slot holds words of another seq or none";
          end;
        end;
      elsif old[i].state = FILLING then
        cover "stalled copy released as fill" true;
        if old[i].seq != play_base then
          error "filling slot at the playout index holds another seq";
        end;
      end;
      if !isundefined(last) & play_base != (last + 1) % SEQ_MOD then
        error "slots released out of sequence order";
      end;
      cover "sequence wraps during playout" play_base = SEQ_MOD - 1;
      last := play_base;
      clear_slot(i);
      next := (play_base + 1) % SEQ_MOD;
      due := due - 1;
      reading := false;
    end;
  end;

  -- TABLE WRITE OF THE PREVIOUS CYCLE'S DECISIONS
  for p: path_t do
    if pending[p].valid & !flushing then
      i := pending[p].seq % SLOTS;
      if !in_window(pending[p].seq, next) then
        cover "decision dropped, its seq was released" true;
      elsif event[p] = SHORT_END then
        cover "decision dropped, its copy ended" true;
      else
        if slot[i].state = EMPTY then
          cover "join written as a claim" pending[p].kind = JOIN;
          slot[i].state := FILLING;
          slot[i].seq := pending[p].seq;
        end;
        slot[i].writer[p] := true;
      end;
    end;
  end;

  -- FLUSH AND ACQUISITION
  if flushing then
    for j: slot_t do
      clear_slot(j);
    end;
    for p: path_t do
      clear_claim(p);
    end;
    reading := false;
    acquired := false;
    flushed := true;
    undefine next;
    undefine due;
    undefine last;
    out_of_window := 0;
  else
    claim := decided;
  end;
  if acquiring then
    acquired := true;
    flushed := false;
    next := acquired_seq;
    due := (source + SEQ_MOD - acquired_seq) % SEQ_MOD;
    undefine last;
  end;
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

ruleset p: path_t do
  rule "datagram lost"
    path[p].mode = IDLE & path[p].pending > 0
  ==>
  begin
    path[p].pending := path[p].pending - 1;
  end;
end;

startstate
begin
  for i: slot_t do
    clear_slot(i);
  end;
  for p: path_t do
    clear_claim(p);
    path[p].mode := IDLE;
    undefine path[p].seq;
    undefine path[p].count;
    undefine path[p].age;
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
      (acquired & slot[i].seq % SLOTS = i & in_window(slot[i].seq, next))
  end;

invariant "writer bit only on a live slot of the path's own datagram"
  forall i: slot_t do
    forall p: path_t do
      slot[i].writer[p] ->
        (slot[i].state != EMPTY & path[p].mode = DATA & path[p].seq = slot[i].seq)
    end
  end;

invariant "pending decision only for the path's own datagram"
  forall p: path_t do
    claim[p].valid -> (path[p].mode = DATA & path[p].seq = claim[p].seq)
  end;

invariant "no read or decision while unacquired, and a flush leaves the channel unacquired"
  (!acquired -> (!reading & forall p: path_t do !claim[p].valid end))
  & (flushed -> !acquired);

invariant "a full slot holds only its own seq"
  forall i: slot_t do
    slot[i].state = FULL ->
      forall k: word_t do
        !isundefined(slot[i].word[k]) & slot[i].word[k] = slot[i].seq
      end
  end;
