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

  // -------------------------------------------------------------------------
  // Sequence arithmetic
  // -------------------------------------------------------------------------

  function automatic int unsigned seq_distance(logic [15:0] from, logic [15:0] to);
    logic [15:0] distance;
    distance = to - from;
    return distance;
  endfunction

  // Ack words against A (oldest unacknowledged) and S (next new flit)
  function automatic word_kind_t judge_word(ack_word_t word, logic [15:0] oldest,
                                            logic [15:0] next_new);
    int unsigned offset;
    int unsigned window;
    offset = seq_distance(oldest, word.seq);
    window = seq_distance(oldest, next_new);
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
  // Link state and replay order
  // -------------------------------------------------------------------------

  // Follows the east port and the ack port in the order the design sees them.
  // Each update returns an empty string, or the rule that the design broke.
  class ers_link_ref;

    logic [15:0] oldest;
    logic [15:0] next_new;
    logic [15:0] next_grant;

    // replay state
    bit          owed;
    bit          armed;
    bit          started;
    logic [15:0] run_next;
    int          early_new;
    int          late_left;
    logic [15:0] late_next;

    // counts
    int unsigned acks;
    int unsigned nacks;
    int unsigned repeats;
    int unsigned errors;
    int unsigned flits_sent;
    int unsigned flits_replayed;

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
      run_next       = '0;
      early_new      = 0;
      late_left      = 0;
      late_next      = '0;
      acks           = 0;
      nacks          = 0;
      repeats        = 0;
      errors         = 0;
      flits_sent     = 0;
      flits_replayed = 0;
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

    // Older run may still deliver the reads it had issued
    function void keep_late_reads();
      if (owed || armed) begin
        late_next = run_next;
        late_left = LATE_REPLAYS;
      end
    endfunction

    function word_kind_t ack_word(ack_word_t word);
      word_kind_t kind;
      kind = judge_word(word, oldest, next_new);
      case (kind)
        WORD_ACK: begin
          acks   = acks + 1;
          oldest = word.seq + 1;
          if ((owed || armed) && seq_distance(run_next, next_new) > seq_distance(oldest, next_new)) begin
            keep_late_reads();
            run_next = oldest;
          end
          if (oldest == next_new) begin
            owed  = 0;
            armed = 0;
          end
        end
        WORD_NACK: begin
          nacks = nacks + 1;
          keep_late_reads();
          oldest    = word.seq;
          run_next  = word.seq;
          started   = 0;
          early_new = 0;
          owed      = (word.seq != next_new);
          armed     = (word.seq == next_new);
        end
        WORD_REPEAT: repeats = repeats + 1;
        default:     errors  = errors + 1;
      endcase
      return kind;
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
      late_left  = 0;
      next_new   = next_new + 1;
      flits_sent = flits_sent + 1;
      return message;
    endfunction

    function string replayed_flit(logic [15:0] seq);
      string message;
      message = "";
      flits_replayed = flits_replayed + 1;
      if ((owed || armed) && seq == run_next) begin
        late_left = 0;
        started   = 1;
        owed      = 1;
        armed     = 0;
        run_next  = run_next + 1;
        if (run_next == next_new)
          owed = 0;
      end else if (late_left > 0 && seq == late_next) begin
        late_left = late_left - 1;
        late_next = late_next + 1;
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
