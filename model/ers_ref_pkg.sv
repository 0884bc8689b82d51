// ---------------------------------------------------------------------------
// ers_ref_pkg.sv  Reference model of the link rules
// ---------------------------------------------------------------------------

package ers_ref_pkg;

  // -------------------------------------------------------------------------
  // Sizes
  // -------------------------------------------------------------------------

  localparam int          ENTRIES       = 1024;
  localparam int          CREDITS       = 32;
  localparam int          ANSWER_LIMIT  = 24;
  localparam int          LATE_REPLAYS  = 8;
  localparam int          EARLY_FLITS   = 8;
  localparam int          WINDOW_SETTLE = 32;
  localparam int unsigned RATE_ONE      = 32'h0001_0000;
  localparam int unsigned SRTT_ONE      = 8;

  // ID register: name in [31:16], version in [15:8], queue count in [7:0]
  localparam logic [15:0] ID_NAME       = 16'h4552;
  localparam logic [7:0]  ID_VERSION    = 8'h02;

  // -------------------------------------------------------------------------
  // Formats
  // -------------------------------------------------------------------------

  typedef struct packed {
    logic [15:0] zero;
    logic [23:0] info;
    logic        replay;
    logic        eop;
    logic        sop;
    logic [4:0]  queue;
    logic [15:0] seq;
  } header_t;

  typedef struct packed {
    logic [37:0] reserved;
    logic        eop;
    logic        sop;
    logic [23:0] info;
  } desc_t;

  typedef struct packed {
    logic [14:0] reserved;
    logic        nack;
    logic [15:0] seq;
  } ack_word_t;

  typedef enum int {
    WORD_ACK,
    WORD_NACK,
    WORD_REPEAT,
    WORD_IDLE_NACK,
    WORD_ERROR
  } word_kind_t;

  function automatic header_t make_header(logic [15:0] seq, logic [4:0] queue,
                                          desc_t desc, logic replay);
    header_t header;
    header        = '0;
    header.seq    = seq;
    header.queue  = queue;
    header.sop    = desc.sop;
    header.eop    = desc.eop;
    header.replay = replay;
    header.info   = desc.info;
    return header;
  endfunction

  function automatic logic [31:0] id_value(int queues);
    return {ID_NAME, ID_VERSION, 8'(queues)};
  endfunction

  // -------------------------------------------------------------------------
  // Sequence arithmetic
  // -------------------------------------------------------------------------

  function automatic int unsigned seq_distance(logic [15:0] from, logic [15:0] to);
    logic [15:0] distance;
    distance = to - from;
    return distance;
  endfunction

  // Ack words against A (oldest unacknowledged) and S (next new flit). A
  // nack of S while S = A is the far end's idle repeat and is dropped
  // uncounted, like the repeat of A-1.
  function automatic word_kind_t judge_word(ack_word_t word, logic [15:0] oldest,
                                            logic [15:0] next_new);
    int unsigned offset;
    int unsigned window;
    offset = seq_distance(oldest, word.seq);
    window = seq_distance(oldest, next_new);
    if (word.nack && offset == 0 && window == 0)
      return WORD_IDLE_NACK;
    if (word.nack)
      return (offset <= window) ? WORD_NACK : WORD_ERROR;
    if (offset < window)
      return WORD_ACK;
    if (word.seq == oldest - 16'd1)
      return WORD_REPEAT;
    return WORD_ERROR;
  endfunction

  // -------------------------------------------------------------------------
  // Token bucket, 8.16 fixed point
  // -------------------------------------------------------------------------

  function automatic int unsigned acting_rate(logic [16:0] rate);
    return (rate > RATE_ONE) ? RATE_ONE : int'(rate);
  endfunction

  function automatic int unsigned acting_depth(logic [7:0] burst);
    return ((burst == 0) ? 1 : int'(burst)) * RATE_ONE;
  endfunction

  function automatic int unsigned bucket_next(int unsigned bucket, logic [16:0] rate,
                                              logic [7:0] burst, bit grant);
    longint level;
    level = longint'(bucket) + acting_rate(rate) - (grant ? RATE_ONE : 0);
    if (level > acting_depth(burst))
      level = acting_depth(burst);
    if (level < 0)
      level = 0;
    return int'(level);
  endfunction

  // -------------------------------------------------------------------------
  // Window limit and round-trip estimate
  // -------------------------------------------------------------------------

  // rate has 16 fraction bits and srtt 3, so the product has 19
  function automatic int unsigned window_product(logic [16:0] rate, logic [18:0] srtt);
    longint product;
    longint flits;
    product = longint'(acting_rate(rate)) * longint'(srtt);
    flits   = (product + (64'd1 << 19) - 1) >> 19;
    return (flits < 1) ? 1 : int'(flits);
  endfunction

  function automatic int unsigned window_limit(int unsigned free, int unsigned inflight,
                                               logic [16:0] rate, logic [18:0] srtt);
    int unsigned product;
    product = window_product(rate, srtt);
    return (free + inflight < product) ? free + inflight : product;
  endfunction

  function automatic logic [18:0] srtt_load(logic [15:0] cycles);
    return (cycles == 0) ? 19'(SRTT_ONE) : 19'({cycles, 3'b000});
  endfunction

  // Steps round away from zero, so a steady sample is reached exactly
  function automatic logic [18:0] srtt_next(logic [18:0] srtt, int unsigned sample);
    longint difference;
    longint estimate;
    difference = longint'(sample) * 8 - longint'(srtt);
    estimate   = srtt;
    if (difference > 0)
      estimate = estimate + (difference + 7) / 8;
    else if (difference < 0)
      estimate = estimate - (-difference + 7) / 8;
    if (estimate < SRTT_ONE)
      estimate = SRTT_ONE;
    return 19'(estimate);
  endfunction

  // -------------------------------------------------------------------------
  // Replay timer
  // -------------------------------------------------------------------------

  typedef enum int {
    TIMER_QUIET,
    TIMER_MAYBE,
    TIMER_EXPIRES
  } timer_event_t;

  function automatic logic [15:0] timeout_field(logic [31:0] data);
    return data[15:0];
  endfunction

  // Steps once per cycle, in the order in which the design judges words. A
  // cycle in which a restart rule holds leaves the count at 0 for the next.
  // Where the rules fix the cycle of a restart the count is exact. Where they
  // bound it (S leaving A, the end of a replay's reads, a REPLAY_TIMEOUT
  // write), the caller reports a restart that may apply, and the count
  // becomes a range. A write in flight leaves both values possible, the
  // written one counting from the write's own restart. The count waits at
  // REPLAY_TIMEOUT - 1, so a count at or above it is taken as standing there.
  class ers_timer_ref;

    logic [15:0] timeout;
    logic [15:0] written;
    bit          writing;
    int unsigned write_age;
    int unsigned count_low;
    int unsigned count_high;

    function new();
      reset();
    endfunction

    function void reset();
      timeout    = '0;
      written    = '0;
      writing    = 0;
      write_age  = 0;
      count_low  = 0;
      count_high = 0;
    endfunction

    function void write_start(logic [31:0] data);
      writing   = 1;
      written   = timeout_field(data);
      write_age = 0;
    endfunction

    function void write_end(bit performed);
      writing = 0;
      if (performed) begin
        timeout = written;
        if (count_high > write_age)
          count_high = write_age;
      end
    endfunction

    function bit at_limit(int unsigned count, logic [15:0] value);
      return value != 0 && count + 1 >= value;
    endfunction

    // word: an ack word of any kind was sampled at the edge that starts the
    // cycle, which puts an expiry off
    function timer_event_t step(bit hold, bit may_hold, bit word);
      timer_event_t event_now;
      if (writing)
        write_age = write_age + 1;
      if (!writing && timeout == 0)
        hold = 1;
      if (writing)
        may_hold = 1;
      event_now = TIMER_QUIET;
      if (!hold && !word) begin
        if (!may_hold && at_limit(count_low, timeout))
          event_now = TIMER_EXPIRES;
        else if (at_limit(count_high, timeout) || (writing && written != 0 && write_age > written))
          event_now = TIMER_MAYBE;
      end
      if (hold) begin
        count_low  = 0;
        count_high = 0;
      end else begin
        count_high = count_high + 1;
        count_low  = may_hold ? 0 : count_low + 1;
      end
      return event_now;
    endfunction

    function void expired();
      count_low  = 0;
      count_high = 0;
    endfunction

  endclass

  // -------------------------------------------------------------------------
  // Link state and replay order
  // -------------------------------------------------------------------------

  // Follows the east port and the ack port in the order the design sees them.
  // Each update returns an empty string, or the rule that the design broke.
  //
  // A replay run covers run_start up to the replay end in order. A word that
  // moves or restarts the run leaves the reads already issued, which may
  // still appear, at most LATE_REPLAYS of them after that word and none from
  // before the oldest abandoned pointer. A restart at an entry whose read was
  // issued sends that entry twice, so a flit equal to run_start while the
  // run is shorter than the late allowance is taken as the late read.
  class ers_link_ref;

    logic [15:0] oldest;
    logic [15:0] next_new;
    logic [15:0] next_grant;

    // replay state
    bit          owed;
    bit          armed;
    bit          started;
    logic [15:0] run_start;
    logic [15:0] run_next;
    int          run_count;
    int          early_new;
    int          late_left;
    logic [15:0] late_floor;

    // counts
    int unsigned acks;
    int unsigned nacks;
    int unsigned repeats;
    int unsigned idle_nacks;
    int unsigned errors;
    int unsigned flits_sent;
    int unsigned flits_replayed;
    int unsigned timeouts;

    function new();
      reset();
    endfunction

    function void reset();
      oldest         = '0;
      next_new       = '0;
      next_grant     = '0;
      owed           = 0;
      armed          = 0;
      started        = 0;
      run_start      = '0;
      run_next       = '0;
      run_count      = 0;
      early_new      = 0;
      late_left      = 0;
      late_floor     = '0;
      acks           = 0;
      nacks          = 0;
      repeats        = 0;
      idle_nacks     = 0;
      errors         = 0;
      flits_sent     = 0;
      flits_replayed = 0;
      timeouts       = 0;
    endfunction

    function int unsigned outstanding();
      return seq_distance(oldest, next_new);
    endfunction

    function int unsigned reserved();
      return seq_distance(oldest, next_grant);
    endfunction

    // Grant: the entry of the new sequence number must be free
    function string grant();
      string message;
      message = "";
      if (reserved() >= ENTRIES)
        message = $sformatf("grant reserves sequence %0d while %0d is unacknowledged",
                            next_grant, next_grant - 16'(ENTRIES));
      next_grant = next_grant + 1;
      return message;
    endfunction

    // The run under way gives up its pointer, whose issued reads may follow
    function void abandon_run();
      if (!(owed || armed || started))
        return;
      if (late_left == 0
          || seq_distance(run_next, next_new) > seq_distance(late_floor, next_new))
        late_floor = run_next;
      late_left = LATE_REPLAYS;
    endfunction

    function void start_run(logic [15:0] seq);
      run_start = seq;
      run_next  = seq;
      run_count = 0;
      started   = 0;
    endfunction

    function word_kind_t ack_word(ack_word_t word);
      return ack_word_against(word, next_new);
    endfunction

    // The range check may count up to three fewer flits than next_new, so
    // a word can also be judged against an earlier S
    function word_kind_t ack_word_against(ack_word_t word, logic [15:0] sent);
      word_kind_t kind;
      kind = judge_word(word, oldest, sent);
      case (kind)
        WORD_ACK: begin
          acks   = acks + 1;
          oldest = word.seq + 1;
          if ((owed || armed) && seq_distance(run_next, next_new) > seq_distance(oldest, next_new)) begin
            abandon_run();
            start_run(oldest);
          end
          if (oldest == next_new) begin
            owed  = 0;
            armed = 0;
          end
        end
        WORD_NACK: begin
          nacks = nacks + 1;
          abandon_run();
          oldest = word.seq;
          start_run(word.seq);
          early_new = 0;
          owed      = (word.seq != next_new);
          armed     = (word.seq == next_new);
        end
        WORD_REPEAT:    repeats    = repeats + 1;
        WORD_IDLE_NACK: idle_nacks = idle_nacks + 1;
        default:        errors     = errors + 1;
      endcase
      return kind;
    endfunction

    // A timer expiry acts as a nack of A, counted apart from the nacks
    function void timeout();
      timeouts = timeouts + 1;
      abandon_run();
      start_run(oldest);
      early_new = 0;
      owed      = (oldest != next_new);
      armed     = (oldest == next_new);
    endfunction

    function string new_flit(logic [15:0] seq);
      string message;
      message = "";
      if (seq != next_new)
        message = $sformatf("new flit %0d where %0d was next", seq, next_new);
      else if (owed && started)
        message = $sformatf("new flit %0d while the replay stands at %0d", seq, run_next);
      else if (owed || armed) begin
        early_new = early_new + 1;
        if (early_new > EARLY_FLITS && owed)
          message = $sformatf("%0d new flits after a nack of %0d and no replay", early_new, run_next);
        if (early_new > EARLY_FLITS)
          armed = 0;
      end

      // Flits already in the output stage leave ahead of the replay reads
      if (!((owed || armed) && !started)) begin
        late_left = 0;
        started   = 0;
      end
      next_new   = next_new + 1;
      flits_sent = flits_sent + 1;
      return message;
    endfunction

    function string replayed_flit(logic [15:0] seq);
      string message;
      message = "";
      flits_replayed = flits_replayed + 1;
      if ((owed || armed) && seq == run_next) begin
        started   = 1;
        owed      = 1;
        armed     = 0;
        run_next  = run_next + 1;
        run_count = run_count + 1;
        if (run_next == next_new)
          owed = 0;
      end else if (started && seq == run_start && run_count <= late_left) begin
        late_left = late_left - run_count;
        run_next  = run_start + 1;
        run_count = 1;
        owed      = (run_next != next_new);
      end else if (late_left > 0
                   && seq_distance(late_floor, seq) < seq_distance(late_floor, next_new)) begin
        late_left = late_left - 1;
      end else if (owed || armed)
        message = $sformatf("replayed flit %0d where %0d was next", seq, run_next);
      else
        message = $sformatf("replayed flit %0d with no replay pending", seq);
      if (seq_distance(seq, next_new) == 0 || seq_distance(seq, next_new) > ENTRIES)
        message = $sformatf("replayed flit %0d was never sent (next new %0d)", seq, next_new);
      return message;
    endfunction

  endclass

endpackage
