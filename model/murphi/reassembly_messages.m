-- bonding reassembly, message level

const
  SEQ_N: 8;
  LATER_MAX: 4;
  OLDER_MIN: 5;
  ID_N: 16;
  ORDER_MAX: 7;
  ORDER_AGE: 5;
  DESC_N: 2;
  NO_HEADER_LIMIT: 2;
  SKEW_MAX: 2;
  FALSE_HEADERS: 1;
  FLUSH_MARKS: true;
  AGE_LIMIT: 3;

type
  seq_t: 0..SEQ_N-1;
  id_t: 0..ID_N-1;
  side_t: enum { H, V };
  kind_t: enum { K_START, K_END, K_ABORT };
  relation_t: enum { R_NONE, R_EQUAL, R_LATER, R_OLDER };
  outcome_t: 0..SEQ_N+1;

  message_t: record
    kind: kind_t;
    seq: seq_t;
    id: id_t;
    garbage: boolean;
  end;

  descriptor_t: record
    seq: seq_t;
    id: id_t;
    garbage: boolean;
    committed: boolean;
    flushed: boolean;
  end;

  side_state_t: record
    next_id: id_t;
    history: boolean;
    last_seq: seq_t;
    since: 0..NO_HEADER_LIMIT-1;
    candidate_valid: boolean;
    candidate: seq_t;
    open: boolean;
    link: array [0..1] of message_t;
    link_count: 0..2;
    desc: array [0..DESC_N-1] of descriptor_t;
    desc_count: 0..DESC_N;
  end;

var
  side: array [side_t] of side_state_t;
  expected_valid: boolean;
  expected: seq_t;
  sent_valid: boolean;
  sent_id: id_t;
  false_left: 0..FALSE_HEADERS;
  calm: boolean;
  egress_ready: boolean;
  merged: boolean;

-- sequence relation of a to b

function relation(a: seq_t; b: seq_t): relation_t;
var
  d: 0..SEQ_N-1;
begin
  d := (a + SEQ_N - b) % SEQ_N;
  if d = 0 then
    return R_EQUAL;
  elsif d <= LATER_MAX then
    return R_LATER;
  elsif d >= OLDER_MIN then
    return R_OLDER;
  else
    return R_NONE;
  endif;
end;

function head_relation(x: side_t): relation_t;
begin
  if side[x].desc_count = 0 | side[x].desc[0].flushed then
    return R_NONE;
  endif;
  return relation(side[x].desc[0].seq, expected);
end;

function skew_ok(lead: id_t; lag: id_t): boolean;
var
  d: 0..ID_N-1;
begin
  d := (lead + ID_N - lag) % ID_N;
  return d <= SKEW_MAX | d >= ID_N - SKEW_MAX;
end;

-- queue helpers

procedure pop_head(x: side_t);
begin
  for i: 0..DESC_N-2 do
    side[x].desc[i] := side[x].desc[i+1];
  endfor;
  undefine side[x].desc[DESC_N-1];
  side[x].desc_count := side[x].desc_count - 1;
end;

procedure push_link(x: side_t; kind: kind_t; seq: seq_t; id: id_t; garbage: boolean);
var
  n: 0..2;
begin
  n := side[x].link_count;
  assert n < 2 "link overrun";
  side[x].link[n].kind := kind;
  if kind = K_START then
    side[x].link[n].seq := seq;
    side[x].link[n].id := id;
    side[x].link[n].garbage := garbage;
  endif;
  side[x].link_count := n + 1;
end;

procedure lose_history(x: side_t);
begin
  side[x].history := false;
  undefine side[x].last_seq;
  undefine side[x].since;
  side[x].candidate_valid := false;
  undefine side[x].candidate;
end;

-- sequences are only compared by difference, so every state is shifted to put next_id of H at 0

procedure normalize();
var
  k: id_t;
  ks: seq_t;
begin
  k := side[H].next_id;
  ks := k % SEQ_N;
  for x: side_t do
    side[x].next_id := (side[x].next_id + ID_N - k) % ID_N;
    if side[x].history then
      side[x].last_seq := (side[x].last_seq + SEQ_N - ks) % SEQ_N;
    endif;
    if side[x].candidate_valid then
      side[x].candidate := (side[x].candidate + SEQ_N - ks) % SEQ_N;
    endif;
    for i: 0..1 do
      if i < side[x].link_count & side[x].link[i].kind = K_START then
        side[x].link[i].seq := (side[x].link[i].seq + SEQ_N - ks) % SEQ_N;
        side[x].link[i].id := (side[x].link[i].id + ID_N - k) % ID_N;
      endif;
    endfor;
    for i: 0..DESC_N-1 do
      if i < side[x].desc_count then
        side[x].desc[i].seq := (side[x].desc[i].seq + SEQ_N - ks) % SEQ_N;
        side[x].desc[i].id := (side[x].desc[i].id + ID_N - k) % ID_N;
      endif;
    endfor;
  endfor;
  if expected_valid then
    expected := (expected + SEQ_N - ks) % SEQ_N;
  endif;
  if sent_valid then
    sent_id := (sent_id + ID_N - k) % ID_N;
    -- past this age a frame id no longer tells later from older
    if sent_id < ID_N - ORDER_AGE then
      sent_valid := false;
      undefine sent_id;
    endif;
  endif;
end;

-- flush after loss of lock or a side without headers

procedure flush();
begin
  for x: side_t do
    if FLUSH_MARKS then
      for i: 0..DESC_N-1 do
        if i < side[x].desc_count then
          side[x].desc[i].flushed := true;
        endif;
      endfor;
    else
      undefine side[x].desc;
      side[x].desc_count := 0;
    endif;
  endfor;
  expected_valid := false;
  undefine expected;
end;

-- reassembly guards; the reassembly runs thousands of times faster than frames arrive

function head_age(x: side_t): 0..ID_N-1;
begin
  return (side[x].next_id + ID_N - side[x].desc[0].id) % ID_N;
end;

function can_take(x: side_t): boolean;
begin
  return side[x].link_count > 0
    & (side[x].link[0].kind != K_START | side[x].desc_count < DESC_N);
end;

function can_discard_flushed(x: side_t): boolean;
begin
  return side[x].desc_count > 0 & side[x].desc[0].flushed & side[x].desc[0].committed;
end;

function both_older(): boolean;
begin
  return expected_valid & head_relation(H) = R_OLDER & head_relation(V) = R_OLDER;
end;

function can_discard_older(x: side_t): boolean;
begin
  return expected_valid & head_relation(x) = R_OLDER & side[x].desc[0].committed & !both_older();
end;

function can_age_out(x: side_t): boolean;
begin
  return side[x].desc_count > 0 & side[x].desc[0].committed & head_age(x) >= AGE_LIMIT;
end;

function can_restart(): boolean;
begin
  return (!expected_valid | both_older())
    & side[H].desc_count > 0 & !side[H].desc[0].flushed
    & side[V].desc_count > 0 & !side[V].desc[0].flushed;
end;

function can_merge(): boolean;
begin
  return expected_valid & egress_ready
    & head_relation(H) = R_EQUAL & side[H].desc[0].committed
    & head_relation(V) = R_EQUAL & side[V].desc[0].committed;
end;

function can_skip(): boolean;
begin
  return expected_valid
    & ((head_relation(H) = R_LATER & (head_relation(V) = R_EQUAL | head_relation(V) = R_LATER))
     | (head_relation(V) = R_LATER & head_relation(H) = R_EQUAL));
end;

function reassembly_busy(): boolean;
begin
  return can_take(H) | can_take(V)
    | can_discard_flushed(H) | can_discard_flushed(V)
    | can_discard_older(H) | can_discard_older(V)
    | can_age_out(H) | can_age_out(V)
    | can_restart() | can_merge() | can_skip();
end;

startstate "reset"
  for x: side_t do
    side[x].next_id := 0;
    side[x].open := false;
    undefine side[x].link;
    side[x].link_count := 0;
    undefine side[x].desc;
    side[x].desc_count := 0;
    lose_history(x);
  endfor;
  expected_valid := false;
  undefine expected;
  sent_valid := false;
  undefine sent_id;
  false_left := FALSE_HEADERS;
  calm := false;
  egress_ready := true;
  merged := false;
endstartstate;

-- from here on only good frames arrive, which is when the merge must make progress

rule "calm"
  !calm
==>
begin
  merged := false;
  calm := true;
endrule;

-- far end and deframer

ruleset x: side_t; outcome: outcome_t do
  rule "frame arrives"
    !side[x].open
    & skew_ok((side[x].next_id + 1) % ID_N, side[(x = H ? V : H)].next_id)
    & (outcome < 2 | false_left > 0)
    & (!calm | outcome = 1)
    & !reassembly_busy()
  ==>
  var
    id: id_t;
    seq: seq_t;
    garbage: boolean;
    since: 0..NO_HEADER_LIMIT;
    accepted: boolean;
  begin
    merged := false;
    id := side[x].next_id;
    side[x].next_id := (id + 1) % ID_N;
    garbage := outcome >= 2;
    if garbage then
      false_left := false_left - 1;
      seq := outcome - 2;
    else
      seq := id % SEQ_N;
    endif;

    accepted := false;
    if side[x].history then
      since := side[x].since + 1;
    endif;
    if outcome != 0 then
      if !side[x].history then
        accepted := true;
      elsif seq = (side[x].last_seq + since) % SEQ_N then
        accepted := true;
      elsif side[x].candidate_valid & seq = (side[x].candidate + 1) % SEQ_N then
        accepted := true;
      else
        side[x].candidate_valid := true;
        side[x].candidate := seq;
      endif;
    endif;

    if accepted then
      side[x].history := true;
      side[x].last_seq := seq;
      side[x].since := 0;
      side[x].candidate_valid := false;
      undefine side[x].candidate;
      -- start and its closing marker need two places, else the deframe buffer overflows
      if side[x].link_count = 0 then
        push_link(x, K_START, seq, id, garbage);
        side[x].open := true;
      endif;
    elsif side[x].history then
      if since = NO_HEADER_LIMIT then
        lose_history(x);
        flush();
      else
        side[x].since := since;
      endif;
    endif;
    normalize();
  endrule;
endruleset;

ruleset x: side_t; abort: boolean do
  rule "frame closes"
    side[x].open & (!calm | !abort)
  ==>
  begin
    merged := false;
    if abort then
      push_link(x, K_ABORT, 0, 0, false);
    else
      push_link(x, K_END, 0, 0, false);
    endif;
    side[x].open := false;
  endrule;
endruleset;

rule "loss of lock"
  !calm
==>
begin
  merged := false;
  for x: side_t do
    if side[x].open then
      push_link(x, K_ABORT, 0, 0, false);
      side[x].open := false;
    endif;
    lose_history(x);
  endfor;
  flush();
endrule;

-- reassembly side

ruleset x: side_t do
  rule "take marker"
    can_take(x)
  ==>
  var
    m: message_t;
    n: 0..DESC_N;
  begin
    merged := false;
    m := side[x].link[0];
    side[x].link[0] := side[x].link[1];
    undefine side[x].link[1];
    side[x].link_count := side[x].link_count - 1;
    n := side[x].desc_count;

    switch m.kind
    case K_START:
      assert n = 0 | side[x].desc[n-1].committed "start while a frame is received";
      side[x].desc[n].seq := m.seq;
      side[x].desc[n].id := m.id;
      side[x].desc[n].garbage := m.garbage;
      side[x].desc[n].committed := false;
      side[x].desc[n].flushed := false;
      side[x].desc_count := n + 1;
    case K_END:
      assert n > 0 & !side[x].desc[n-1].committed "end marker without a frame";
      side[x].desc[n-1].committed := true;
    case K_ABORT:
      assert n > 0 & !side[x].desc[n-1].committed "abort marker without a frame";
      undefine side[x].desc[n-1];
      side[x].desc_count := n - 1;
    endswitch;
  endrule;
endruleset;

-- merge engine

ruleset x: side_t do
  rule "discard flushed head"
    can_discard_flushed(x)
  ==>
  begin
    merged := false;
    pop_head(x);
  endrule;

  rule "discard older head"
    can_discard_older(x)
  ==>
  begin
    merged := false;
    pop_head(x);
  endrule;

  rule "age out head"
    can_age_out(x)
  ==>
  begin
    merged := false;
    pop_head(x);
  endrule;
endruleset;

rule "restart expected"
  can_restart()
==>
var
  r: relation_t;
begin
  merged := false;
  r := relation(side[H].desc[0].seq, side[V].desc[0].seq);
  assert r != R_NONE "heads not comparable";
  if r = R_LATER then
    expected := side[V].desc[0].seq;
  else
    expected := side[H].desc[0].seq;
  endif;
  expected_valid := true;
endrule;

rule "merge pair"
  can_merge()
==>
var
  h: descriptor_t;
  v: descriptor_t;
  id: id_t;
begin
  h := side[H].desc[0];
  v := side[V].desc[0];
  assert h.garbage | v.garbage | h.id = v.id "halves of different frames merged";
  if !h.garbage | !v.garbage then
    id := (h.garbage ? v.id : h.id);
    if sent_valid then
      assert (id + ID_N - sent_id) % ID_N >= 1 & (id + ID_N - sent_id) % ID_N <= ORDER_MAX "egress order";
    endif;
    sent_valid := true;
    sent_id := id;
  endif;
  pop_head(H);
  pop_head(V);
  expected := (expected + 1) % SEQ_N;
  merged := true;
endrule;

rule "skip expected"
  can_skip()
==>
begin
  merged := false;
  expected := (expected + 1) % SEQ_N;
endrule;

-- properties

invariant "one frame received per side"
  forall x: side_t do
    forall i: 0..DESC_N-2 do
      i + 1 < side[x].desc_count -> side[x].desc[i].committed
    endforall
  endforall;

invariant "marker order"
  forall x: side_t do
    side[x].link_count = 2 -> (side[x].link[0].kind = K_START & side[x].link[1].kind != K_START)
  endforall;

liveness "merge makes progress"
  !calm | merged;
