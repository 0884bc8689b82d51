-- ---------------------------------------------------------------------
-- ers_pipeline.m  Pick, replay and release pipeline by cycle
-- ---------------------------------------------------------------------

const
  ENTRIES     : 4;
  SEQ_SPACE   : 8;
  QUEUES      : 1;
  CREDITS     : 2;
  META_BANKS  : 2;
  REPLAY_PIPE : 4;
  WORDS       : 1;

  -- Design choices that the model can switch off to show their cause
  WINDOW_FLOOR       : true;
  RESUME_AFTER_DRAIN : true;

type
  seq_t     : 0..SEQ_SPACE-1;
  entry_t   : 0..ENTRIES-1;
  queue_t   : 0..QUEUES-1;
  count_t   : 0..ENTRIES;
  stage_t   : 1..REPLAY_PIPE;
  product_t : 0..2;

  flit_t : record
    valid   : boolean;
    seq     : seq_t;
    queue   : queue_t;
  end;

  read_t : record
    valid   : boolean;
    seq     : seq_t;
  end;

  out_t : record
    seq     : seq_t;
    replay  : boolean;
  end;

  word_t : record
    valid   : boolean;
    nack    : boolean;
    n       : seq_t;
  end;

  meta_t : record
    seq     : seq_t;
    queue   : queue_t;
  end;

  owner_t : record
    busy    : boolean;
    queue   : queue_t;
  end;

  release_t : record
    count   : 0..2;
    first   : seq_t;
    queue   : array [0..1] of queue_t;
  end;

var
  -- pick loop
  product    : array [queue_t] of product_t;
  free       : count_t;
  inflight   : array [queue_t] of count_t;
  grant_seq  : seq_t;
  owner      : array [entry_t] of owner_t;

  -- grants waiting for their flit, header stage, middle station
  waiting    : array [0..CREDITS-1] of queue_t;
  waiting_n  : 0..CREDITS;
  header_seq : seq_t;
  header     : flit_t;
  station    : flit_t;

  -- memories
  meta       : array [entry_t] of meta_t;
  buffer     : array [entry_t] of seq_t;

  -- output stage
  output     : array [0..1] of out_t;
  output_n   : 0..2;
  entered    : seq_t;
  sent       : seq_t;

  -- ack path and release engine
  ack_reg    : word_t;
  checked    : word_t;
  acked      : seq_t;
  release_at : seq_t;
  released   : release_t;

  -- replay controller
  replaying  : boolean;
  pointer    : seq_t;
  last       : seq_t;
  freeze     : boolean;
  pipe       : array [stage_t] of read_t;

  -- far end
  expected   : seq_t;
  nacked     : boolean;
  owed       : boolean;
  words      : array [0..WORDS-1] of word_t;
  words_n    : 0..WORDS;

-- ---------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------

function distance(base : seq_t; target : seq_t) : seq_t;
begin
  return (target - base + SEQ_SPACE) % SEQ_SPACE;
end;

function step(value : seq_t; amount : 0..2) : seq_t;
begin
  return (value + amount) % SEQ_SPACE;
end;

function entry(seq : seq_t) : entry_t;
begin
  return seq % ENTRIES;
end;

function bank(seq : seq_t) : 0..META_BANKS-1;
begin
  return seq % META_BANKS;
end;

function scaled(index : product_t) : 0..ENTRIES;
begin
  if index = 2 then
    return ENTRIES;
  end;
  return index;
end;

function limit(q : queue_t) : count_t;
var window : count_t;
begin
  window := scaled(product[q]);
  if WINDOW_FLOOR & window = 0 then
    window := 1;
  end;
  if free + inflight[q] < window then
    return free + inflight[q];
  end;
  return window;
end;

function eligible(q : queue_t) : boolean;
begin
  return free > 0 & waiting_n < CREDITS & inflight[q] < limit(q);
end;

function in_flight() : boolean;
begin
  return exists s : stage_t do pipe[s].valid end;
end;

-- Round-trip estimator in 16.3 fixed point. Each step moves at least one
-- LSB toward the sample, because a plain shift stops up to 7/8 cycle short.
function smooth(srtt : 8..2047; sample : 1..255) : 0..4095;
var difference : -4095..4095;
begin
  difference := sample * 8 - srtt;
  if difference > 0 then
    return srtt + (difference + 7) / 8;
  elsif difference < 0 then
    return srtt - (7 - difference) / 8;
  end;
  return srtt;
end;

procedure check_estimator();
var srtt : 0..4095;
begin
  for start : 8..1024 do
    for sample : 1..128 do
      srtt := start;
      while srtt != sample * 8 do
        srtt := smooth(srtt, sample);
        assert srtt >= 8 "srtt below one cycle";
      end;
    end;
  end;
end;

procedure push_word(nack : boolean; n : seq_t);
begin
  words[words_n].valid := true;
  words[words_n].nack := nack;
  words[words_n].n := n;
  words_n := words_n + 1;
end;

procedure clear_word(var word : word_t);
begin
  word.valid := false;
  undefine word.nack;
  undefine word.n;
end;

procedure clear_flit(var flit : flit_t);
begin
  flit.valid := false;
  undefine flit.seq;
  undefine flit.queue;
end;

procedure clear_read(var read : read_t);
begin
  read.valid := false;
  undefine read.seq;
end;

-- ---------------------------------------------------------------------
-- Reset
-- ---------------------------------------------------------------------

-- Product 0 stands for a bandwidth-delay product that rounds to zero and
-- product 2 for one larger than the buffer.
ruleset start_product : product_t do
  startstate "reset"
  begin
    if start_product = 0 then
      check_estimator();
    end;

    for q : queue_t do
      product[q] := start_product;
    end;
    free := ENTRIES;
    for q : queue_t do
      inflight[q] := 0;
    end;
    grant_seq := 0;
    for e : entry_t do
      owner[e].busy := false;
      undefine owner[e].queue;
    end;

    undefine waiting;
    waiting_n := 0;
    header_seq := 0;
    clear_flit(header);
    clear_flit(station);

    undefine meta;
    undefine buffer;

    undefine output;
    output_n := 0;
    entered := 0;
    sent := 0;

    clear_word(ack_reg);
    clear_word(checked);
    acked := 0;
    release_at := 0;
    released.count := 0;
    undefine released.first;
    undefine released.queue;

    replaying := false;
    undefine pointer;
    undefine last;
    freeze := false;
    for s : stage_t do
      clear_read(pipe[s]);
    end;

    expected := 0;
    nacked := false;
    owed := false;
    for w : 0..WORDS-1 do
      clear_word(words[w]);
    end;
    words_n := 0;
  end;
end;

-- ---------------------------------------------------------------------
-- One core cycle
-- ---------------------------------------------------------------------

-- grant = QUEUES means no grant. The token buckets and the queue
-- manager's counts are left free, so any eligible queue may be granted
-- in any cycle. A granted flit reaches the header stage as soon as the
-- path lets it.
ruleset grant : 0..QUEUES; ready : boolean; deliver : boolean;
        corrupt : boolean do
  rule "cycle"
    (grant = QUEUES | eligible(grant)) &
    (!deliver | words_n > 0) &
    (!corrupt | (ready & output_n > 0 & words_n < WORDS))
  ==>
  var enable       : boolean;
      frozen       : boolean;
      advance      : boolean;
      popped       : boolean;
      pushed       : boolean;
      push_flit    : out_t;
      head         : out_t;
      offset       : seq_t;
      span         : seq_t;
      meta_busy    : boolean;
      meta_bank    : 0..META_BANKS-1;
      read_count   : 0..2;
      candidate    : seq_t;
      new_released : release_t;
      next_ack     : word_t;
      issue        : read_t;
      moved        : seq_t;
      new_waiting  : 0..CREDITS;
  begin
    -- Path enable from the output stage occupancy
    enable := output_n <= 1;
    frozen := freeze | (checked.valid & checked.nack);
    advance := enable & !frozen;
    popped := ready & output_n > 0;
    pushed := false;
    undefine push_flit;

    -- Replay controller
    if checked.valid then
      if checked.nack then
        replaying := true;
        pointer := checked.n;
        last := entered;
      elsif replaying then
        moved := step(checked.n, 1);
        if distance(pointer, moved) <= distance(pointer, last) then
          pointer := moved;
        end;
      end;
    end;
    if replaying & pointer = last then
      replaying := false;
    end;

    issue.valid := false;
    undefine issue.seq;
    if enable & replaying then
      issue.valid := true;
      issue.seq := pointer;
      pointer := step(pointer, 1);
      if pointer = last then
        replaying := false;
      end;
    end;

    -- Replay read path
    meta_busy := false;
    undefine meta_bank;
    if enable then
      if pipe[REPLAY_PIPE].valid then
        assert !station.valid | frozen "new flit meets a replayed flit";
        pushed := true;
        push_flit.seq := pipe[REPLAY_PIPE].seq;
        push_flit.replay := true;
      end;
      for s := REPLAY_PIPE to 2 by -1 do
        pipe[s] := pipe[s - 1];
      end;
      if pipe[2].valid then
        assert buffer[entry(pipe[2].seq)] = pipe[2].seq "replayed data differ";
        assert meta[entry(pipe[2].seq)].seq = pipe[2].seq "replayed header differs";
        meta_busy := true;
        meta_bank := bank(pipe[2].seq);
      end;
      pipe[1] := issue;
    end;

    -- New flit path
    if advance then
      if station.valid then
        assert !pushed "two flits into the output stage";
        assert !(pipe[2].valid & entry(pipe[2].seq) = entry(station.seq))
          "buffer bank read and written in one cycle";
        buffer[entry(station.seq)] := station.seq;
        pushed := true;
        push_flit.seq := station.seq;
        push_flit.replay := false;
        entered := step(station.seq, 1);
      end;
      station := header;
      if header.valid then
        assert owner[entry(header.seq)].busy "header for a free entry";
        meta[entry(header.seq)].seq := header.seq;
        meta[entry(header.seq)].queue := header.queue;
      end;
      clear_flit(header);
      if waiting_n > 0 then
        header.valid := true;
        header.seq := header_seq;
        header.queue := waiting[0];
        header_seq := step(header_seq, 1);
      end;
    end;

    -- Grants waiting for their flit
    new_waiting := waiting_n;
    if advance & waiting_n > 0 then
      for w := 0 to CREDITS - 2 do
        if w + 1 < waiting_n then
          waiting[w] := waiting[w + 1];
        end;
      end;
      new_waiting := new_waiting - 1;
      undefine waiting[new_waiting];
    end;

    -- Output stage and far end
    if popped then
      head := output[0];
      if output_n = 2 then
        output[0] := output[1];
      end;
      undefine output[1];
      output_n := output_n - 1;

      if !head.replay then
        assert head.seq = sent "new flits leave out of order";
        sent := step(sent, 1);
      end;

      -- Every corrupted flit is nacked, also one of a replay, so the far
      -- end never waits on a nack that the replay has already answered.
      if corrupt then
        nacked := true;
        owed := false;
        push_word(true, expected);
      else
        offset := distance(expected, head.seq);
        if offset = 0 then
          expected := step(expected, 1);
          nacked := false;
          owed := true;
        elsif offset < ENTRIES then
          assert nacked "far end sees a gap without a loss";
        end;
      end;
    end;
    if pushed then
      output[output_n] := push_flit;
      output_n := output_n + 1;
    end;

    if owed & words_n < WORDS then
      push_word(false, (expected + SEQ_SPACE - 1) % SEQ_SPACE);
      owed := false;
    end;

    -- Release engine, replay read wins a metadata bank
    read_count := 0;
    new_released.count := 0;
    undefine new_released.first;
    undefine new_released.queue;
    for k := 0 to 1 do
      candidate := step(release_at, k);
      if read_count = k & distance(release_at, candidate) < distance(release_at, acked)
         & !(meta_busy & bank(candidate) = meta_bank) then
        assert meta[entry(candidate)].seq = candidate "release reads another flit";
        new_released.queue[k] := meta[entry(candidate)].queue;
        read_count := read_count + 1;
      end;
    end;
    if read_count > 0 then
      new_released.count := read_count;
      new_released.first := release_at;
      release_at := step(release_at, read_count);
    end;

    -- Range check and ack pointer. A nack of sent while nothing is
    -- outstanding passes the check but is dropped, so it starts no replay.
    next_ack := ack_reg;
    if ack_reg.valid then
      offset := distance(acked, ack_reg.n);
      span := distance(acked, sent);
      assert offset < span | (ack_reg.nack & offset = span) "ack word out of range";
      if ack_reg.nack & span = 0 then
        clear_word(next_ack);
      elsif ack_reg.nack then
        acked := ack_reg.n;
      else
        acked := step(ack_reg.n, 1);
      end;
    end;
    checked := next_ack;

    -- Ack register at the pins
    clear_word(ack_reg);
    if deliver then
      ack_reg := words[0];
      clear_word(words[0]);
      words_n := words_n - 1;
    end;

    -- Freeze holds until the last issued read has entered the output stage
    if RESUME_AFTER_DRAIN then
      freeze := frozen & (replaying | in_flight());
    else
      freeze := frozen & replaying;
    end;

    -- Pick loop, releases from the previous cycle
    if released.count > 0 then
      for k := 0 to 1 do
        if k < released.count then
          candidate := step(released.first, k);
          owner[entry(candidate)].busy := false;
          undefine owner[entry(candidate)].queue;
          inflight[released.queue[k]] := inflight[released.queue[k]] - 1;
          free := free + 1;
        end;
      end;
    end;
    released := new_released;

    if grant < QUEUES then
      assert !owner[entry(grant_seq)].busy "entry reserved before release";
      owner[entry(grant_seq)].busy := true;
      owner[entry(grant_seq)].queue := grant;
      free := free - 1;
      inflight[grant] := inflight[grant] + 1;
      waiting[new_waiting] := grant;
      new_waiting := new_waiting + 1;
      grant_seq := step(grant_seq, 1);
    end;
    waiting_n := new_waiting;
  end;
end;

-- ---------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------

function held(q : queue_t; any_queue : boolean) : count_t;
var count : count_t;
begin
  count := 0;
  for e : entry_t do
    if owner[e].busy then
      if any_queue | owner[e].queue = q then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

invariant "free count matches the owners"
  free = ENTRIES - held(0, true);

invariant "in-flight counts match the owners"
  forall q : queue_t do
    inflight[q] = held(q, false)
  end;

invariant "window limit never zero"
  forall q : queue_t do
    free + inflight[q] = 0 | limit(q) > 0
  end;

invariant "sent flits stay inside the window"
  distance(acked, sent) <= distance(acked, entered) &
  distance(acked, entered) <= distance(acked, grant_seq) &
  distance(release_at, grant_seq) <= ENTRIES;

invariant "far end between acked and sent"
  distance(acked, expected) <= distance(acked, sent);

liveness "delivery goes on"
  expected = 0;
