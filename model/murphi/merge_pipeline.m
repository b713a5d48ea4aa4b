-- reassembly writer and merge engine, one rule per clock cycle

const
  SEQ_N: 4;
  LATER_MAX: 2;
  TAG_N: 3;
  EVENTS: 1;
  PROGRESS_CYCLES: 64;
  WORD_N: 2;
  BANK_WORDS: 2;
  DESC_N: 2;
  LEN_MAX: 1;
  EGRESS_N: 5;
  EGRESS_READY_FREE: 4;

type
  seq_t: 0..SEQ_N-1;
  tag_t: 0..TAG_N-1;
  word_t: 0..WORD_N-1;
  pointer_t: 0..2*WORD_N-1;
  length_t: 0..LEN_MAX;
  index_t: 0..LEN_MAX-1;
  side_t: enum { H, V };
  kind_t: enum { K_WORD, K_START, K_END, K_ABORT };
  offer_t: enum { O_NONE, O_START_NEXT, O_START_SKIP, O_WORD, O_END, O_ABORT };
  event_t: enum { E_NONE, E_FLUSH, E_AGE_H, E_AGE_V, E_EGRESS_RESET };
  relation_t: enum { R_NONE, R_EQUAL, R_LATER, R_OLDER };
  merge_state_t: enum { M_IDLE, M_READ_H, M_READ_V, M_DONE };

  pair_t: record
    tag: array [side_t] of tag_t;
    length: array [side_t] of length_t;
  end;

  -- ghost contents of a buffer word: which frame wrote it and where
  content_t: record
    tag: tag_t;
    index: index_t;
  end;

  word_state_t: record
    owned: boolean;
    owner: tag_t;
    content: content_t;
  end;

  descriptor_t: record
    seq: seq_t;
    tag: tag_t;
    length: length_t;
    committed: boolean;
    flushed: boolean;
  end;

  -- one stage of the read path
  stage_t: record
    valid: boolean;
    side: side_t;
    content: content_t;
  end;

  read_command_t: record
    valid: boolean;
    side: side_t;
    address: word_t;
  end;

  write_command_t: record
    valid: boolean;
    address: word_t;
    content: content_t;
  end;

  side_state_t: record
    -- deframer stream state
    stream_open: boolean;
    stream_words: length_t;
    stream_seq: seq_t;

    -- input register, df_ready is its empty flag and is low for a cycle after an event is taken
    in_valid: boolean;
    cooldown: boolean;
    in_kind: kind_t;
    in_seq: seq_t;

    write_pointer: pointer_t;
    free_pointer: pointer_t;
    frame_start: pointer_t;
    frame_words: length_t;
    desc: array [0..DESC_N-1] of descriptor_t;
    desc_count: 0..DESC_N;
    write_command: write_command_t;
    buffer: array [word_t] of word_state_t;
  end;

var
  side: array [side_t] of side_state_t;
  expected_valid: boolean;
  expected: seq_t;
  merge_state: merge_state_t;
  fresh: boolean;
  read_pointer: pointer_t;
  remaining: length_t;
  read_command: read_command_t;
  capture: stage_t;
  select: stage_t;
  egress_write: stage_t;
  egress_count: 0..EGRESS_N;
  read_blocked: boolean;

  -- egress checker: pairs announced by len_push, and the next word the first must see
  pairs: array [0..1] of pair_t;
  pair_count: 0..2;
  pair_side: side_t;
  pair_index: index_t;

  events_left: 0..EVENTS;
  calm: boolean;
  calm_cycles: 0..PROGRESS_CYCLES;
  merged: boolean;

function relation(a: seq_t; b: seq_t): relation_t;
var
  d: 0..SEQ_N-1;
begin
  d := (a + SEQ_N - b) % SEQ_N;
  if d = 0 then
    return R_EQUAL;
  elsif d <= LATER_MAX then
    return R_LATER;
  else
    return R_OLDER;
  endif;
end;

function head_relation(x: side_t): relation_t;
begin
  if side[x].desc_count = 0 | side[x].desc[0].flushed then
    return R_NONE;
  endif;
  return relation(side[x].desc[0].seq, expected);
end;

function used_words(x: side_t): 0..WORD_N;
begin
  return (side[x].write_pointer + 2*WORD_N - side[x].free_pointer) % (2*WORD_N);
end;

function owned_words(x: side_t): 0..WORD_N;
var
  n: 0..WORD_N;
begin
  n := 0;
  for w: word_t do
    if side[x].buffer[w].owned then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function bank_of(address: word_t): 0..WORD_N/BANK_WORDS-1;
begin
  return address / BANK_WORDS;
end;

-- ghost tag of a new frame, the lowest one that no held frame carries

function free_tag(x: side_t): tag_t;
begin
  for t: tag_t do
    if !(exists i: 0..DESC_N-1 do i < side[x].desc_count & side[x].desc[i].tag = t endexists) then
      return t;
    endif;
  endfor;
  error "no free tag";
  return 0;
end;

procedure release_frame(x: side_t; tag: tag_t);
begin
  for w: word_t do
    if side[x].buffer[w].owned & side[x].buffer[w].owner = tag then
      side[x].buffer[w].owned := false;
      undefine side[x].buffer[w].owner;
    endif;
  endfor;
end;

procedure pop_head(x: side_t);
begin
  release_frame(x, side[x].desc[0].tag);
  side[x].free_pointer := (side[x].free_pointer + side[x].desc[0].length) % (2*WORD_N);
  for i: 0..DESC_N-2 do
    side[x].desc[i] := side[x].desc[i+1];
  endfor;
  undefine side[x].desc[DESC_N-1];
  side[x].desc_count := side[x].desc_count - 1;
end;

procedure clear_stage(var s: stage_t);
begin
  s.valid := false;
  undefine s.side;
  undefine s.content;
end;

procedure clear_pairs();
begin
  undefine pairs;
  pair_count := 0;
  pair_side := H;
  pair_index := 0;
end;

procedure next_pair();
begin
  pairs[0] := pairs[1];
  undefine pairs[1];
  pair_count := pair_count - 1;
  pair_side := H;
  pair_index := 0;
end;

-- a df transfer into the empty input register, keeping start, words, end or abort in order

procedure offer(x: side_t; o: offer_t);
begin
  if o = O_NONE then
    return;
  endif;
  side[x].in_valid := true;
  switch o
  case O_START_NEXT, O_START_SKIP:
    side[x].in_kind := K_START;
    side[x].stream_seq := (side[x].stream_seq + (o = O_START_NEXT ? 1 : 2)) % SEQ_N;
    side[x].in_seq := side[x].stream_seq;
    side[x].stream_open := true;
    side[x].stream_words := 0;
  case O_WORD:
    side[x].in_kind := K_WORD;
    side[x].stream_words := side[x].stream_words + 1;
  case O_END, O_ABORT:
    side[x].in_kind := (o = O_END ? K_END : K_ABORT);
    side[x].stream_open := false;
    undefine side[x].stream_words;
  endswitch;
end;

function offer_ok(x: side_t; o: offer_t): boolean;
begin
  switch o
  case O_NONE:
    return !calm & x = V;
  case O_START_NEXT:
    return !side[x].stream_open;
  case O_START_SKIP:
    return !side[x].stream_open & !calm & x = H;
  case O_WORD:
    return side[x].stream_open & side[x].stream_words < LEN_MAX;
  case O_END:
    return side[x].stream_open & side[x].stream_words > 0;
  case O_ABORT:
    return side[x].stream_open & !calm & x = V;
  endswitch;
  return false;
end;

-- df_ready is the empty flag of the input register

function offer_used(x: side_t; o: offer_t): boolean;
begin
  if !side[x].in_valid & !side[x].cooldown then
    return offer_ok(x, o);
  endif;
  return o = O_NONE;
end;

-- sequences and buffer addresses only matter by difference, so states are rotated to put
-- H.stream_seq and each free_pointer at 0

procedure normalize();
var
  k: seq_t;
  r: pointer_t;
  old: array [word_t] of word_state_t;
  reading: boolean;
begin
  k := side[H].stream_seq;
  for x: side_t do
    side[x].stream_seq := (side[x].stream_seq + SEQ_N - k) % SEQ_N;
    if side[x].in_valid & side[x].in_kind = K_START then
      side[x].in_seq := (side[x].in_seq + SEQ_N - k) % SEQ_N;
    endif;
    for i: 0..DESC_N-1 do
      if i < side[x].desc_count then
        side[x].desc[i].seq := (side[x].desc[i].seq + SEQ_N - k) % SEQ_N;
      endif;
    endfor;
  endfor;
  if expected_valid then
    expected := (expected + SEQ_N - k) % SEQ_N;
  endif;

  for x: side_t do
    r := side[x].free_pointer;
    old := side[x].buffer;
    for w: word_t do
      side[x].buffer[w] := old[(w + r) % WORD_N];
    endfor;
    side[x].free_pointer := 0;
    side[x].write_pointer := (side[x].write_pointer + 2*WORD_N - r) % (2*WORD_N);
    if !isundefined(side[x].frame_start) then
      side[x].frame_start := (side[x].frame_start + 2*WORD_N - r) % (2*WORD_N);
    endif;
    if side[x].write_command.valid then
      side[x].write_command.address := (side[x].write_command.address + 2*WORD_N - r) % WORD_N;
    endif;
    reading := (merge_state = M_READ_H & x = H) | (merge_state = M_READ_V & x = V);
    reading := reading & !isundefined(read_pointer);
    if reading then
      read_pointer := (read_pointer + 2*WORD_N - r) % (2*WORD_N);
    endif;
    if read_command.valid & read_command.side = x then
      read_command.address := (read_command.address + 2*WORD_N - r) % WORD_N;
    endif;
  endfor;
end;

startstate "reset"
  for x: side_t do
    side[x].stream_open := false;
    undefine side[x].stream_words;
    side[x].stream_seq := 0;
    side[x].in_valid := false;
    side[x].cooldown := false;
    undefine side[x].in_kind;
    undefine side[x].in_seq;
    side[x].write_pointer := 0;
    side[x].free_pointer := 0;
    undefine side[x].frame_start;
    undefine side[x].frame_words;
    undefine side[x].desc;
    side[x].desc_count := 0;
    side[x].write_command.valid := false;
    undefine side[x].write_command.address;
    undefine side[x].write_command.content;
    for w: word_t do
      side[x].buffer[w].owned := false;
      undefine side[x].buffer[w].owner;
      undefine side[x].buffer[w].content;
    endfor;
  endfor;
  expected_valid := false;
  undefine expected;
  merge_state := M_IDLE;
  fresh := false;
  undefine read_pointer;
  undefine remaining;
  read_command.valid := false;
  undefine read_command.side;
  undefine read_command.address;
  clear_stage(capture);
  clear_stage(select);
  clear_stage(egress_write);
  egress_count := 0;
  read_blocked := false;
  clear_pairs();
  events_left := EVENTS;
  calm := false;
  undefine calm_cycles;
  merged := false;
endstartstate;

rule "calm"
  !calm
==>
begin
  calm := true;
  calm_cycles := 0;
  merged := false;
endrule;

ruleset offer_h: offer_t; offer_v: offer_t; event: event_t; egress_pop: boolean do
  rule "cycle"
    (!calm | (event = E_NONE & egress_pop))
    & (event = E_NONE | events_left > 0)
    & offer_used(H, offer_h) & offer_used(V, offer_v)
  ==>
  var
    taken: array [side_t] of boolean;
    wrote_bank: array [side_t] of 0..WORD_N/BANK_WORDS;
    pop: array [side_t] of boolean;
    address: word_t;
    n: 0..DESC_N;
    h: relation_t;
    v: relation_t;
    acted: boolean;
    egress_ready: boolean;
    in_flight: boolean;
    changed: boolean;
    reading: side_t;
    w: word_t;
  begin
    merged := false;
    if event != E_NONE then
      events_left := events_left - 1;
    endif;

    -- macro access at this edge: write commands, then the read command samples
    if read_command.valid then
      assert !side[read_command.side].write_command.valid
           | bank_of(side[read_command.side].write_command.address) != bank_of(read_command.address)
           "bank written and read at one edge";
    endif;
    for x: side_t do
      if side[x].write_command.valid then
        w := side[x].write_command.address;
        side[x].buffer[w].content := side[x].write_command.content;
        side[x].write_command.valid := false;
        undefine side[x].write_command.address;
        undefine side[x].write_command.content;
      endif;
    endfor;

    -- read path to the egress FIFO
    if egress_write.valid then
      assert egress_count < EGRESS_N "egress FIFO overrun";
      assert pair_count > 0 "word outside a pair";
      assert egress_write.side = pair_side
           & egress_write.content.tag = pairs[0].tag[pair_side]
           & egress_write.content.index = pair_index "word out of order or from another frame";
      egress_count := egress_count + 1;
      if pair_index + 1 < pairs[0].length[pair_side] then
        pair_index := pair_index + 1;
      elsif pair_side = H then
        pair_side := V;
        pair_index := 0;
      else
        next_pair();
        merged := true;
      endif;
    endif;
    egress_write := select;
    select := capture;
    if read_command.valid then
      w := read_command.address;
      assert !isundefined(side[read_command.side].buffer[w].content.tag) "read of a word not written";
      capture.valid := true;
      capture.side := read_command.side;
      capture.content := side[read_command.side].buffer[w].content;
    else
      clear_stage(capture);
    endif;
    read_command.valid := false;
      undefine read_command.side;
    undefine read_command.address;

    -- a free word keeps its data until the next edge, then counts as garbage
    for x: side_t do
      for u: word_t do
        if !side[x].buffer[u].owned then
          undefine side[x].buffer[u].content;
        endif;
      endfor;
    endfor;
    if egress_pop & egress_count > 0 then
      egress_count := egress_count - 1;
    endif;
    egress_ready := EGRESS_N - egress_count >= EGRESS_READY_FREE;

    -- writers, one df event every two cycles
    for x: side_t do
      taken[x] := false;
      wrote_bank[x] := WORD_N/BANK_WORDS;
      pop[x] := false;
      if side[x].in_valid then
        n := side[x].desc_count;
        switch side[x].in_kind
        case K_START:
          if n < DESC_N then
            assert n = 0 | side[x].desc[n-1].committed "start while a frame is received";
            side[x].desc[n].seq := side[x].in_seq;
            side[x].desc[n].tag := free_tag(x);
            side[x].desc[n].length := 0;
            side[x].desc[n].committed := false;
            side[x].desc[n].flushed := false;
            side[x].desc_count := n + 1;
            side[x].frame_start := side[x].write_pointer;
            side[x].frame_words := 0;
            taken[x] := true;
          endif;
        case K_WORD:
          assert n > 0 & !side[x].desc[n-1].committed "word outside a frame";
          if used_words(x) < WORD_N then
            address := side[x].write_pointer % WORD_N;
            assert !side[x].buffer[address].owned "word written while owned";
            side[x].buffer[address].owned := true;
            side[x].buffer[address].owner := side[x].desc[n-1].tag;
            side[x].write_command.valid := true;
            side[x].write_command.address := address;
            side[x].write_command.content.tag := side[x].desc[n-1].tag;
            side[x].write_command.content.index := side[x].frame_words;
            side[x].write_pointer := (side[x].write_pointer + 1) % (2*WORD_N);
            side[x].frame_words := side[x].frame_words + 1;
            wrote_bank[x] := bank_of(address);
            taken[x] := true;
          endif;
        case K_END:
          assert n > 0 & !side[x].desc[n-1].committed "end marker without a frame";
          side[x].desc[n-1].length := side[x].frame_words;
          side[x].desc[n-1].committed := true;
          undefine side[x].frame_start;
          undefine side[x].frame_words;
          taken[x] := true;
        case K_ABORT:
          assert n > 0 & !side[x].desc[n-1].committed "abort marker without a frame";
          release_frame(x, side[x].desc[n-1].tag);
          side[x].write_pointer := side[x].frame_start;
          undefine side[x].desc[n-1];
          side[x].desc_count := n - 1;
          undefine side[x].frame_start;
          undefine side[x].frame_words;
          taken[x] := true;
        endswitch;
      endif;
    endfor;

    -- merge engine, from the state before this edge
    -- Idle actions use registered comparisons, so they wait for a cycle in which nothing touched
    -- the heads or the expected sequence.
    acted := false;
    changed := merge_state != M_IDLE | event = E_FLUSH;
    for x: side_t do
      if taken[x] & side[x].in_kind != K_WORD then
        changed := true;
      endif;
    endfor;
    in_flight := merge_state = M_READ_H | merge_state = M_READ_V;
    if in_flight then
      reading := (merge_state = M_READ_H ? H : V);
    endif;
    if merge_state = M_DONE then
      pop[H] := true;
      pop[V] := true;
      if expected_valid then
        expected := (expected + 1) % SEQ_N;
      endif;
      merge_state := M_IDLE;
    elsif in_flight & event = E_EGRESS_RESET then
      merge_state := M_DONE;
      undefine read_pointer;
      undefine remaining;
      read_blocked := false;
    elsif in_flight & remaining = 0 then
      if merge_state = M_READ_H then
        merge_state := M_READ_V;
        read_pointer := side[V].free_pointer;
        remaining := side[V].desc[0].length;
      else
        merge_state := M_DONE;
        undefine read_pointer;
        undefine remaining;
      endif;
    elsif in_flight then
      if !egress_ready then
        read_blocked := false;
      elsif bank_of(read_pointer % WORD_N) = wrote_bank[reading] then
        assert !read_blocked "read waited two cycles";
        read_blocked := true;
      else
        read_blocked := false;
        read_command.valid := true;
        read_command.side := reading;
        read_command.address := read_pointer % WORD_N;
        read_pointer := (read_pointer + 1) % (2*WORD_N);
        remaining := remaining - 1;
      endif;
    elsif fresh & event != E_FLUSH then
      h := (expected_valid ? head_relation(H) : R_NONE);
      v := (expected_valid ? head_relation(V) : R_NONE);
      if side[H].desc_count > 0 & side[H].desc[0].committed
       & (side[H].desc[0].flushed | event = E_AGE_H) then
        pop[H] := true;
      elsif side[V].desc_count > 0 & side[V].desc[0].committed
       & (side[V].desc[0].flushed | event = E_AGE_V) then
        pop[V] := true;
      elsif (side[H].desc_count > 0 & side[H].desc[0].flushed)
          | (side[V].desc_count > 0 & side[V].desc[0].flushed) then
        acted := false;
      elsif !expected_valid | (h = R_OLDER & v = R_OLDER) then
        if side[H].desc_count > 0 & side[V].desc_count > 0 then
          if relation(side[H].desc[0].seq, side[V].desc[0].seq) = R_LATER then
            expected := side[V].desc[0].seq;
          else
            expected := side[H].desc[0].seq;
          endif;
          expected_valid := true;
          acted := true;
        endif;
      elsif h = R_OLDER & side[H].desc[0].committed then
        pop[H] := true;
      elsif v = R_OLDER & side[V].desc[0].committed then
        pop[V] := true;
      elsif h = R_EQUAL & v = R_EQUAL
          & side[H].desc[0].committed & side[V].desc[0].committed then
        if event != E_EGRESS_RESET then
          merge_state := M_READ_H;
          read_pointer := side[H].free_pointer;
          remaining := side[H].desc[0].length;
          assert pair_count < 2 "more than two pairs announced";
          pairs[pair_count].tag[H] := side[H].desc[0].tag;
          pairs[pair_count].tag[V] := side[V].desc[0].tag;
          pairs[pair_count].length[H] := side[H].desc[0].length;
          pairs[pair_count].length[V] := side[V].desc[0].length;
          pair_count := pair_count + 1;
        endif;
      elsif (h = R_LATER & (v = R_EQUAL | v = R_LATER)) | (v = R_LATER & h = R_EQUAL) then
        expected := (expected + 1) % SEQ_N;
        acted := true;
      endif;
    endif;
    if event = E_EGRESS_RESET then
      read_command.valid := false;
          undefine read_command.side;
      undefine read_command.address;
      clear_stage(capture);
      clear_stage(select);
      clear_stage(egress_write);
      egress_count := 0;
      clear_pairs();
    endif;
    fresh := !(changed | acted | pop[H] | pop[V]);

    -- frees take effect after the writer's tail update of this cycle
    for x: side_t do
      if pop[x] then
        pop_head(x);
      endif;
    endfor;

    if event = E_FLUSH then
      for x: side_t do
        for i: 0..DESC_N-1 do
          if i < side[x].desc_count & !(i = 0 & merge_state != M_IDLE) then
            side[x].desc[i].flushed := true;
          endif;
        endfor;
      endfor;
      expected_valid := false;
      undefine expected;
    endif;

    -- df handshake
    for x: side_t do
      if taken[x] then
        side[x].in_valid := false;
        undefine side[x].in_kind;
        undefine side[x].in_seq;
      elsif !side[x].in_valid & !side[x].cooldown then
        offer(x, (x = H ? offer_h : offer_v));
      endif;
      side[x].cooldown := taken[x];
    endfor;

    -- once calm, a pair must reach the egress within a bounded number of cycles
    if calm then
      if merged then
        calm_cycles := 0;
      else
        assert calm_cycles < PROGRESS_CYCLES "merge made no progress";
        calm_cycles := calm_cycles + 1;
      endif;
    endif;
    merged := false;
    normalize();
  endrule;
endruleset;

invariant "buffer words owned by the held frames only"
  forall x: side_t do
    forall w: word_t do
      side[x].buffer[w].owned ->
        exists i: 0..DESC_N-1 do
          i < side[x].desc_count & side[x].desc[i].tag = side[x].buffer[w].owner
        endexists
    endforall
  endforall;

invariant "pointers count the owned words"
  forall x: side_t do
    used_words(x) = owned_words(x)
  endforall;

invariant "pair halves carry one sequence"
  (merge_state = M_READ_H | merge_state = M_READ_V) ->
    (side[H].desc_count > 0 & side[V].desc_count > 0
     & side[H].desc[0].seq = side[V].desc[0].seq
     & pair_count > 0
     & side[H].desc[0].tag = pairs[pair_count-1].tag[H]
     & side[V].desc[0].tag = pairs[pair_count-1].tag[V]);
