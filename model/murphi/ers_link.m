-- ---------------------------------------------------------------------
-- ers_link.m  Link retry messages, sender to far end
-- ---------------------------------------------------------------------

const
  ENTRIES   : 4;
  SEQ_SPACE : 8;
  COUNT     : 16;
  CHANNEL   : 2;

  -- Without the far end's idle repeat a lost nack, or a lost last ack
  -- with the window full, stops the link, because the sender has no timer.
  FAR_END_REPEATS : true;

type
  seq_t     : 0..SEQ_SPACE-1;
  count_t   : 0..COUNT-1;
  entry_t   : 0..ENTRIES-1;
  fill_t    : 0..CHANNEL;
  slot_t    : 0..CHANNEL-1;

  flit_t : record
    bad     : boolean;
    seq     : seq_t;
    tag     : count_t;
  end;

  word_t : record
    nack    : boolean;
    n       : seq_t;
  end;

  buffer_t : record
    used    : boolean;
    tag     : count_t;
  end;

var
  -- sender
  oldest    : count_t;
  next_new  : count_t;
  next_send : count_t;
  free      : 0..ENTRIES;
  buffer    : array [entry_t] of buffer_t;
  dropped   : boolean;

  -- channels
  forward   : array [slot_t] of flit_t;
  forward_n : fill_t;
  reverse   : array [slot_t] of word_t;
  reverse_n : fill_t;

  -- far end
  expected  : count_t;
  nacked    : boolean;
  owed      : boolean;

-- ---------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------

function ahead(base : count_t; target : count_t) : count_t;
begin
  return (target - base + COUNT) % COUNT;
end;

function wire(value : count_t) : seq_t;
begin
  return value % SEQ_SPACE;
end;

procedure push_flit(bad : boolean; seq : seq_t; tag : count_t);
begin
  forward[forward_n].bad := bad;
  forward[forward_n].seq := seq;
  forward[forward_n].tag := tag;
  forward_n := forward_n + 1;
end;

procedure pop_flit();
begin
  for i : slot_t do
    if i < forward_n - 1 then
      forward[i] := forward[i + 1];
    end;
  end;
  forward_n := forward_n - 1;
  undefine forward[forward_n];
end;

procedure push_word(nack : boolean; n : seq_t);
begin
  reverse[reverse_n].nack := nack;
  reverse[reverse_n].n := n;
  reverse_n := reverse_n + 1;
end;

procedure drop_word(slot : slot_t);
begin
  for i : slot_t do
    if i >= slot & i < reverse_n - 1 then
      reverse[i] := reverse[i + 1];
    end;
  end;
  reverse_n := reverse_n - 1;
  undefine reverse[reverse_n];
end;

procedure release(seq : count_t);
var entry : entry_t;
begin
  entry := seq % ENTRIES;
  assert buffer[entry].used "release of a free entry";
  assert buffer[entry].tag = seq "entry holds another flit";
  buffer[entry].used := false;
  undefine buffer[entry].tag;
  free := free + 1;
end;

-- ---------------------------------------------------------------------
-- Reset
-- ---------------------------------------------------------------------

startstate "reset"
begin
  oldest := 0;
  next_new := 0;
  next_send := 0;
  free := ENTRIES;
  for e : entry_t do
    buffer[e].used := false;
    undefine buffer[e].tag;
  end;
  dropped := false;
  undefine forward;
  forward_n := 0;
  undefine reverse;
  reverse_n := 0;
  expected := 0;
  nacked := false;
  owed := false;
end;

-- ---------------------------------------------------------------------
-- Sender
-- ---------------------------------------------------------------------

rule "send new flit"
  next_send = next_new & free > 0 & forward_n < CHANNEL
==>
var entry : entry_t;
begin
  entry := next_new % ENTRIES;
  assert !buffer[entry].used "entry reused before release";
  buffer[entry].used := true;
  buffer[entry].tag := next_new;
  free := free - 1;
  push_flit(false, wire(next_new), next_new);
  next_new := (next_new + 1) % COUNT;
  next_send := next_new;
end;

rule "send replayed flit"
  next_send != next_new & forward_n < CHANNEL
==>
var entry : entry_t;
begin
  entry := next_send % ENTRIES;
  assert buffer[entry].used "replay of a released entry";
  push_flit(false, wire(next_send), buffer[entry].tag);
  next_send := (next_send + 1) % COUNT;
end;

-- A nack of next_new is in range while flits are outstanding. The far end
-- sends it when a corrupted duplicate arrives after it holds every flit,
-- and dropping it would lose the acknowledgement that it carries. With
-- nothing outstanding it carries none and is dropped uncounted, like the
-- far end's repeated ack of oldest - 1. Every other word out of range is
-- dropped, and the only one a correct far end sends is that repeated ack.
rule "take ack word"
  reverse_n > 0
==>
var word     : word_t;
    offset   : 0..SEQ_SPACE-1;
    sent     : 0..COUNT-1;
    n        : count_t;
    replayed : 0..COUNT-1;
begin
  word := reverse[0];
  drop_word(0);
  offset := (word.n - wire(oldest) + SEQ_SPACE) % SEQ_SPACE;
  sent := ahead(oldest, next_new);

  if word.nack & offset = 0 & sent = 0 then
    dropped := true;
  elsif offset < sent | (word.nack & offset = sent) then
    n := (oldest + offset) % COUNT;
    replayed := ahead(oldest, next_send);
    if word.nack then
      while oldest != n do
        release(oldest);
        oldest := (oldest + 1) % COUNT;
      end;
      next_send := n;
    else
      while oldest != (n + 1) % COUNT do
        release(oldest);
        oldest := (oldest + 1) % COUNT;
      end;
      if replayed <= offset then
        next_send := oldest;
      end;
    end;
  else
    assert !word.nack & word.n = wire((oldest + COUNT - 1) % COUNT)
      "word out of range that the far end cannot send";
    dropped := true;
  end;
end;

-- ---------------------------------------------------------------------
-- Channel faults
-- ---------------------------------------------------------------------

ruleset slot : slot_t do
  rule "corrupt flit"
    slot < forward_n & !forward[slot].bad
  ==>
  begin
    forward[slot].bad := true;
    undefine forward[slot].seq;
    undefine forward[slot].tag;
  end;

  rule "lose word"
    slot < reverse_n
  ==>
  begin
    drop_word(slot);
  end;
end;

-- ---------------------------------------------------------------------
-- Far end
-- ---------------------------------------------------------------------

-- Flits behind the expected one are duplicates of a replay and dropped.
-- A flit ahead of it follows a corrupted flit, which has already been
-- nacked.
rule "receive flit"
  forward_n > 0
==>
var flit   : flit_t;
    offset : 0..SEQ_SPACE-1;
begin
  flit := forward[0];
  pop_flit();

  if flit.bad then
    nacked := true;
    owed := true;
  else
    offset := (flit.seq - wire(expected) + SEQ_SPACE) % SEQ_SPACE;
    if offset = 0 then
      assert flit.tag = expected "wrong flit delivered";
      expected := (expected + 1) % COUNT;
      nacked := false;
      owed := true;
    elsif offset < ENTRIES then
      assert nacked "gap in the flit stream without a loss";
    end;
  end;
end;

rule "send word"
  owed & reverse_n < CHANNEL
==>
begin
  if nacked then
    push_word(true, wire(expected));
  else
    push_word(false, wire((expected + COUNT - 1) % COUNT));
  end;
  owed := false;
end;

rule "repeat word when idle"
  FAR_END_REPEATS & !owed & forward_n = 0 & reverse_n = 0
==>
begin
  owed := true;
end;

-- ---------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------

invariant "window within the buffer"
  ahead(oldest, next_new) <= ENTRIES;

invariant "free count matches the buffer"
  free = ENTRIES - ahead(oldest, next_new);

invariant "unacknowledged flits are held"
  forall e : entry_t do
    (ahead(oldest, (oldest + e) % COUNT) < ahead(oldest, next_new))
      = buffer[(oldest + e) % ENTRIES].used
  end;

invariant "held entries keep their flit"
  forall e : entry_t do
    buffer[e].used ->
      (buffer[e].tag % ENTRIES = e &
       ahead(oldest, buffer[e].tag) < ahead(oldest, next_new))
  end;

invariant "send pointer inside the window"
  ahead(oldest, next_send) <= ahead(oldest, next_new);

invariant "far end between oldest and newest"
  ahead(oldest, expected) <= ahead(oldest, next_new);

liveness "every flit is acknowledged again"
  oldest = next_new;

liveness "delivery goes on"
  expected = 0;
