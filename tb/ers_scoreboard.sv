// ---------------------------------------------------------------------------
// ers_scoreboard.sv  Port checks against the reference model
// ---------------------------------------------------------------------------

module ers_scoreboard #(
  parameter int MAX_QUEUES = 24
) (
  input logic         core_clk,
  input logic         core_rst_n,
  input logic         qm_deq_valid,
  input logic [4:0]   qm_deq_queue,
  input logic         qm_flit_valid,
  input logic         qm_flit_ready,
  input logic [511:0] qm_flit_data,
  input logic [63:0]  qm_flit_desc,
  input logic         mac_flit_valid,
  input logic         mac_flit_ready,
  input logic [511:0] mac_flit_data,
  input logic [63:0]  mac_flit_hdr,
  input logic         ack_valid,
  input logic [31:0]  ack_word
);

  import ers_ref_pkg::*;
  import ers_tb_pkg::*;

  localparam int RESET_DELAY = 3;
  localparam int WORD_DELAY  = 2;

  // Replay timer: cycles for late reads to drain after a word moves a
  // replay, ready edges in which a possible expiry must show its replay,
  // and ready edges from a certain expiry to its first replayed flit
  localparam int LATE_DRAIN   = 16;
  localparam int EXPIRY_WATCH = 16;
  localparam int EXPIRY_SHOW  = 12;

  // Ready edges in which a nack of A, judged with a flit that has just left
  // counted, must show its replay
  localparam int NACK_SHOW = 16;

  typedef struct {
    header_t      header;
    logic [511:0] data;
    int unsigned  accept_cycle;
    bit           shown;
  } expected_t;

  typedef struct {
    ack_word_t   word;
    int unsigned sampled;
  } word_t;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  int num_queues  = 0;
  bit measure     = 0;
  bit log_grants  = 0;
  bit track_srtt  = 0;
  int window_cap [MAX_QUEUES];
  bit trace = 0;

  // An in-range ack that meets a possible expiry is taken both ways, and
  // the flits that follow decide between them
  bit decide_by_flits = 0;

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  ers_link_ref link = new();

  // reset edges
  bit          pin_low;
  int unsigned reset_fall;
  int unsigned reset_rise;
  bit          active;

  // west and east
  logic [4:0]   granted [$];
  expected_t    expected [$];
  logic [15:0]  west_seq;
  logic [4:0]   grant_queue [ENTRIES];
  int unsigned  grant_cycle [ENTRIES];
  bit           sent_valid [ENTRIES];
  logic [15:0]  sent_seq [ENTRIES];
  header_t      sent_header [ENTRIES];
  logic [511:0] sent_data [ENTRIES];
  bit           sent_replayed [ENTRIES];
  word_t        words [$];
  logic [15:0]  next_new_history [8];

  bit           held;
  logic [511:0] held_data;
  logic [63:0]  held_header;

  // counts
  int unsigned grants [MAX_QUEUES];
  int          inflight [MAX_QUEUES];
  int unsigned east_flits;
  int unsigned west_flits;
  int unsigned ready_cycles;
  int unsigned east_idle_ready;
  int          grant_log [$];
  int unsigned grant_log_cycle [$];
  int          last_queue;

  // replay runs
  int unsigned run_length;
  logic [15:0] run_seq;
  int unsigned last_east;
  bit          last_east_replay;

  // latency
  int          worst_forward;
  int          worst_replay;
  int unsigned nack_sampled;
  bit          replay_timing;
  int          forward_count;
  int          replay_count;

  // shaper model
  enable_t     enable [MAX_QUEUES];
  logic [16:0] model_rate [MAX_QUEUES];
  logic [7:0]  model_burst [MAX_QUEUES];
  int unsigned bucket [MAX_QUEUES];
  bit          shaper_check = 1;

  // srtt bounds, 16.3 fixed point
  logic [18:0] srtt_low;
  logic [18:0] srtt_high;
  int unsigned release_busy;
  int unsigned release_early;
  logic [15:0] sample_low;
  logic [15:0] sample_high;
  int unsigned srtt_samples;
  int unsigned srtt_skips;
  int unsigned sample_sampled;

  // replay timer
  ers_timer_ref timer = new();
  int unsigned  judged_slot;
  bit           judged_in_range;
  bit           judged_before;
  bit           expiry_open;
  int unsigned  expiry_from;
  int           expiry_watch;
  int unsigned  replay_quiet;
  int unsigned  east_busy_edge;
  int           timeout_latency;
  logic [31:0]  write_value;
  int unsigned  write_from;
  int unsigned  write_to;
  bit           write_performed;
  bit           write_begin_due;
  bit           write_finish_due;

  // latest replay run, for the latency of nacks and expiries alike
  bit           run_fresh;
  bit           run_touched;
  bit           run_by_timer;
  int unsigned  run_start_edge;
  int unsigned  run_first_shown;
  int unsigned  run_timer_from;
  int unsigned  run_timer_to;
  int           run_ready_edges;
  int unsigned  last_word_sampled;

  // ack that met a possible expiry, and the link as that expiry leaves it
  bit           undecided;
  ers_link_ref  expired_link;
  int unsigned  undecided_word;
  int unsigned  undecided_from;
  int           undecided_edges;
  int unsigned  meetings         = 0;
  int unsigned  meetings_expired = 0;

  // nack of A = S beside a new flit, and the link as a judged nack leaves it
  bit           idle_meeting;
  ers_link_ref  nacked_link;
  int unsigned  idle_meeting_word;
  int           idle_meeting_edges;
  int unsigned  idle_meetings        = 0;
  int unsigned  idle_meetings_judged = 0;

  // cycles with a flit offered at the east port
  int unsigned  east_offers = 0;

  initial begin
    trace = $test$plusargs("trace_link");
    for (int q = 0; q < MAX_QUEUES; q++)
      window_cap[q] = 0;
    clear();
  end

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------

  function automatic void clear();
    link.reset();
    granted.delete();
    expected.delete();
    words.delete();
    grant_log.delete();
    grant_log_cycle.delete();
    west_seq   = '0;
    held       = 0;
    east_flits = 0;
    west_flits = 0;
    run_length = 0;
    last_east_replay = 0;
    replay_timing    = 0;
    for (int e = 0; e < ENTRIES; e++) begin
      sent_valid[e]    = 0;
      sent_replayed[e] = 0;
    end
    for (int h = 0; h < 8; h++)
      next_new_history[h] = '0;
    for (int q = 0; q < MAX_QUEUES; q++) begin
      grants[q]      = 0;
      inflight[q]    = 0;
      enable[q]      = QUEUE_OFF;
      model_rate[q]  = 17'h1_0000;
      model_burst[q] = 8'd4;
      bucket[q]      = 0;
    end
    srtt_low     = srtt_load(16'd64);
    srtt_high    = srtt_low;
    release_busy   = 0;
    release_early  = 0;
    srtt_samples   = 0;
    srtt_skips     = 0;
    sample_sampled = 0;
    timer.reset();
    write_begin_due  = 0;
    write_finish_due = 0;
    judged_in_range = 0;
    judged_before   = 0;
    expiry_open     = 0;
    replay_quiet    = 0;
    run_fresh       = 0;
    run_by_timer    = 0;
    undecided       = 0;
    idle_meeting    = 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Configuration as the testbench writes it
  // ---------------------------------------------------------------------------

  // While a write is on its way either value may act, so the model takes
  // the larger, which keeps its bucket an upper bound of the design's.
  function automatic void shaper_widen(int queue, logic [16:0] rate, logic [7:0] burst);
    if (acting_rate(rate) > acting_rate(model_rate[queue]))
      model_rate[queue] = rate;
    if (acting_depth(burst) > acting_depth(model_burst[queue]))
      model_burst[queue] = burst;
  endfunction

  function automatic void shaper_set(int queue, logic [16:0] rate, logic [7:0] burst);
    model_rate[queue]  = rate;
    model_burst[queue] = burst;
    if (bucket[queue] > acting_depth(burst))
      bucket[queue] = acting_depth(burst);
  endfunction

  function automatic void enable_changing(int queue);
    enable[queue] = QUEUE_CHANGING;
  endfunction

  function automatic void enable_set(int queue, bit on);
    enable[queue] = on ? QUEUE_ON : QUEUE_OFF;
  endfunction

  function automatic void clear_grant_log();
    grant_log.delete();
    grant_log_cycle.delete();
  endfunction

  function automatic bit queue_on(int queue);
    return enable[queue] != QUEUE_OFF;
  endfunction

  function automatic void srtt_loaded(logic [15:0] cycles);
    srtt_low  = srtt_load(cycles);
    srtt_high = srtt_low;
  endfunction

  // REPLAY_TIMEOUT may change in any cycle from the start of the access to
  // its answer. The timer is stepped two cycles late, so both ends wait for
  // their cycle.
  function automatic void timeout_write_start(logic [31:0] data);
    write_value      = data;
    write_from       = cycle - 1;
    write_begin_due  = 1;
  endfunction

  function automatic void timeout_write_end(bit performed);
    write_performed  = performed;
    write_to         = cycle + 1;
    write_finish_due = 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  function automatic void check(string message);
    if (message != "")
      fail(message);
  endfunction

  function automatic int unsigned entry(logic [15:0] seq);
    return seq % ENTRIES;
  endfunction

  // Queues of the entries an ack or nack has just acknowledged
  function automatic void acknowledge(logic [15:0] from, logic [15:0] to);
    for (logic [15:0] seq = from; seq != to; seq++)
      inflight[grant_queue[entry(seq)]]--;
  endfunction

  // The sample belongs to the oldest entry that the ack releases. It is
  // freed first, but the upper bound still waits for the whole release,
  // since release reads can stand behind replay reads on the banks. The
  // lower bound waits for the walk of earlier acks, at two entries a cycle.
  // The timestamp has 16 bits, so both bounds are taken modulo 2^16, and a
  // run must keep a long hold clear of the point where they would straddle
  // a multiple of 65,536.
  //
  // An entry counts as read for a replay once its replayed flit has been
  // taken at the east port, until a new flit takes its place. While replay
  // reads are on their way that is not yet known, so a run that tracks srtt
  // must not acknowledge such an entry.
  function automatic void sample_srtt(logic [15:0] oldest, int unsigned sampled, int unsigned freed,
                                      bit reads_open);
    int unsigned earliest;
    int unsigned start;
    earliest      = (release_early > sampled + 4) ? release_early : sampled + 4;
    release_early = earliest + freed / 2;
    start         = (release_busy > sampled + 8) ? release_busy : sampled + 8;
    release_busy  = start + (freed + 1) / 2;
    if (!track_srtt)
      return;
    if (sent_replayed[entry(oldest)]) begin
      srtt_skips++;
      return;
    end
    if (reads_open)
      fail($sformatf("testbench acknowledged flit %0d at edge %0d while replay reads were on their way, so whether it gives a sample is open",
                     oldest, sampled));
    srtt_samples++;
    sample_sampled = sampled;
    sample_low  = 16'(earliest - grant_cycle[entry(oldest)]);
    sample_high = 16'(release_busy - grant_cycle[entry(oldest)] + 2);
    srtt_low    = srtt_next(srtt_low, sample_low);
    srtt_high   = srtt_next(srtt_high, sample_high);
  endfunction

  // ---------------------------------------------------------------------------
  // Replay timer
  // ---------------------------------------------------------------------------

  // Reads issued before a word that moves or starts a replay may still be
  // on their way into the output stage
  function automatic void replay_late(int unsigned slot);
    if (replay_quiet < slot + LATE_DRAIN)
      replay_quiet = slot + LATE_DRAIN;
  endfunction

  function automatic void mark_run(bit by_timer, int unsigned edge_number);
    run_fresh       = 1;
    run_touched     = 0;
    run_by_timer    = by_timer;
    run_start_edge  = edge_number;
    run_ready_edges = 0;
  endfunction

  // The expiry acts as a nack of A judged in cycle 'slot', one of the
  // cycles from expiry_from to 'latest'
  function automatic void apply_expiry(int unsigned slot, int unsigned latest);
    if (trace)
      note($sformatf("timer expiry in cycles %0d..%0d, A %0d S %0d", expiry_from, latest,
                     link.oldest, link.next_new));
    link.timeout();
    timer.expired();
    replay_late(slot);
    mark_run(1'b1, slot + 1);
    run_timer_from = expiry_from;
    run_timer_to   = latest;
    expiry_open    = 0;
  endfunction

  // One cycle of the timer, stepped with the word sampled at its first
  // edge. An in-range word restarts the count after the next cycle. S = A
  // holds for certain up to the edge that takes the first flit and may hold
  // three cycles longer. A replay holds the timer for certain while three of
  // its flits are still to be taken, since the output stage holds two, and
  // may hold it until three cycles after its last flit has been taken.
  function automatic void step_timer();
    int unsigned  slot;
    bit           word_now;
    bit           in_range;
    bit           idle_certain;
    bit           idle_possible;
    bit           run_certain;
    bit           run_possible;
    timer_event_t event_now;
    slot          = cycle - WORD_DELAY;
    word_now      = judged_slot == slot;
    in_range      = word_now && judged_in_range;
    idle_certain  = next_new_history[(slot - 1) % 8] == link.oldest;
    idle_possible = next_new_history[(slot - 4) % 8] == link.oldest;
    run_certain   = link.owed && seq_distance(link.run_next, link.next_new) >= 3;
    run_possible  = link.owed || slot < replay_quiet;
    if (write_begin_due && slot >= write_from) begin
      timer.write_start(write_value);
      write_begin_due = 0;
    end
    if (write_finish_due && !write_begin_due && slot >= write_to) begin
      timer.write_end(write_performed);
      write_finish_due = 0;
    end
    if (in_range && expiry_open)
      fail($sformatf("testbench sent an in-range word at edge %0d while the replay timer may have expired since cycle %0d",
                     slot, expiry_from));
    event_now = timer.step(judged_before || idle_certain || run_certain,
                           idle_possible || run_possible, word_now);
    if (undecided && event_now != TIMER_QUIET)
      fail($sformatf("replay timer may expire at edge %0d, before the ack at edge %0d that met the last expiry is decided",
                     slot, undecided_word));
    if (idle_meeting && event_now != TIMER_QUIET)
      fail($sformatf("replay timer may expire at edge %0d, before the nack at edge %0d beside a new flit is decided",
                     slot, idle_meeting_word));
    judged_before = in_range;
    case (event_now)
      TIMER_EXPIRES: begin
        if (!expiry_open)
          expiry_from = slot;
        apply_expiry(slot, slot);
      end
      TIMER_MAYBE: begin
        if (!expiry_open) begin
          expiry_open = 1;
          expiry_from = slot;
        end
        expiry_watch = EXPIRY_WATCH;
      end
      default: ;
    endcase
  endfunction

  // First sight of a replayed flit. One that the link model cannot place
  // while an expiry may have happened shows that it did.
  function automatic void show_replay(header_t header);
    int unsigned slot;
    if (!header.replay)
      return;
    if (expiry_open && header.seq == link.oldest
        && !((link.owed || link.armed) && link.run_next == header.seq))
      apply_expiry(cycle - WORD_DELAY, cycle - WORD_DELAY);
    if (!run_fresh)
      return;
    run_fresh       = 0;
    run_first_shown = cycle;
    if (!run_by_timer || run_touched)
      return;

    // With the east port idle and ready since the window opened, the first
    // flit fixes the cycle of the expiry through the measured latency
    if (timeout_latency > 0 && east_busy_edge <= run_timer_from) begin
      slot = cycle - 2 - timeout_latency;
      if (slot < run_timer_from || slot > run_timer_to)
        fail($sformatf("first flit of a timer replay at edge %0d puts the expiry in cycle %0d, the rules allow cycles %0d to %0d",
                       cycle, slot, run_timer_from, run_timer_to));
    end
  endfunction

  function automatic void take_word(word_t word);
    word_kind_t  kind;
    word_kind_t  early_kind;
    logic [15:0] oldest;
    logic [15:0] early_sent;
    bit          replaying;
    bit          reads_open;
    ers_link_ref previous;
    ers_link_ref dropped;
    early_sent = next_new_history[(word.sampled - WORD_DELAY) % 8];
    early_kind = judge_word(word.word, link.oldest, early_sent);
    oldest     = link.oldest;
    replaying  = link.owed || link.armed;
    reads_open = replaying || replay_quiet > word.sampled;
    previous  = null;
    if (decide_by_flits && expiry_open && !undecided)
      previous = new link;
    dropped = null;
    if (early_kind == WORD_IDLE_NACK)
      dropped = new link;
    kind      = link.ack_word(word.word);
    if (idle_meeting)
      void'(nacked_link.ack_word(word.word));
    if (dropped != null && kind == WORD_NACK) begin
      open_idle_meeting(dropped, word, early_sent);
      kind = WORD_IDLE_NACK;
    end
    if (undecided) begin
      void'(expired_link.ack_word(word.word));
      if (kind == WORD_ACK || kind == WORD_NACK)
        undecided_word = word.sampled;
    end else if (previous != null && kind == WORD_ACK)
      open_meeting(previous, word);
    judged_slot     = word.sampled;
    judged_in_range = (kind == WORD_ACK || kind == WORD_NACK);
    if (judged_in_range && run_fresh)
      run_touched = 1;
    if (judged_in_range && (replaying || kind == WORD_NACK))
      replay_late(word.sampled);
    if (kind == WORD_NACK && link.owed)
      mark_run(1'b0, word.sampled);
    if (trace)
      note($sformatf("word %s %0d sampled at %0d, judged %s, A %0d S %0d", word.word.nack ? "nack" : "ack",
                     word.word.seq, word.sampled, kind.name(), link.oldest, link.next_new));
    if (kind != early_kind)
      fail($sformatf("testbench sent ack word 0x%08h at cycle %0d, whose range depends on flits in flight",
                     word.word, word.sampled));
    case (kind)
      WORD_ACK: begin
        acknowledge(oldest, link.oldest);
        sample_srtt(oldest, word.sampled, seq_distance(oldest, link.oldest), reads_open);
      end
      WORD_NACK: begin
        acknowledge(oldest, link.oldest);
        if (!replay_timing && link.owed) begin
          replay_timing = 1;
          nack_sampled  = word.sampled;
        end
      end
      default: ;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Ack that meets a possible expiry
  // ---------------------------------------------------------------------------

  // An expiry at an edge up to the word's acts as a nack of A ahead of it.
  // An ack of every flit is not judged this way, because the replay of an
  // expiry ahead of it may show no flit, and only TIMEOUTS would tell.
  function automatic void open_meeting(ers_link_ref previous, word_t word);
    if (link.oldest == link.next_new)
      fail($sformatf("ack word 0x%08h at edge %0d acknowledges every flit while the replay timer may have expired since cycle %0d",
                     word.word, word.sampled, expiry_from));
    expired_link = previous;
    expired_link.timeout();
    void'(expired_link.ack_word(word.word));
    undecided       = 1;
    undecided_word  = word.sampled;
    undecided_from  = expiry_from;
    undecided_edges = 0;
    expiry_open     = 0;
    meetings++;
    if (trace)
      note($sformatf("ack %0d sampled at %0d meets a possible expiry since cycle %0d",
                     word.word.seq, word.sampled, expiry_from));
  endfunction

  // A flit that only the expired link accepts shows that the expiry came
  // first, and one that only the other accepts shows that it never came
  function automatic void decide_meeting(header_t header);
    ers_link_ref kept;
    ers_link_ref expired;
    string       kept_says;
    string       expired_says;
    kept         = new link;
    expired      = new expired_link;
    kept_says    = header.replay ? kept.replayed_flit(header.seq) : kept.new_flit(header.seq);
    expired_says = header.replay ? expired.replayed_flit(header.seq) : expired.new_flit(header.seq);
    if (kept_says != "" && expired_says == "") begin
      if (trace)
        note($sformatf("flit %0d shows the expiry ahead of the ack at edge %0d", header.seq,
                       undecided_word));
      expired_link.next_grant = link.next_grant;
      link                    = expired_link;
      timer.expired();
      replay_late(undecided_word);
      mark_run(1'b1, undecided_from + 1);
      run_touched     = 1;
      run_fresh       = 0;
      run_first_shown = cycle;
      undecided       = 0;
      meetings_expired++;
    end else if (expired_says != "")
      undecided = 0;
    else
      expired_link = expired;
  endfunction

  // ---------------------------------------------------------------------------
  // Idle nack beside a new flit
  // ---------------------------------------------------------------------------

  // A nack of A sampled while S = A, with a new flit taken in the next three
  // cycles, is either dropped or judged as a nack of A with that flit
  // counted. The dropped link goes on as the model's, and the judged one
  // waits beside it.
  function automatic void open_idle_meeting(ers_link_ref dropped, word_t word,
                                            logic [15:0] early_sent);
    if (idle_meeting || undecided || expiry_open)
      fail($sformatf("nack %0d at edge %0d meets a new flit while an earlier word is undecided",
                     word.word.seq, word.sampled));
    void'(dropped.ack_word_against(word.word, early_sent));
    nacked_link        = link;
    link               = dropped;
    idle_meeting       = 1;
    idle_meeting_word  = word.sampled;
    idle_meeting_edges = 0;
    idle_meetings++;
    replay_late(word.sampled);
    if (trace)
      note($sformatf("nack %0d sampled at %0d meets new flit %0d", word.word.seq, word.sampled,
                     link.next_new - 1));
  endfunction

  // A replayed flit that only the judged nack explains shows that the flit
  // was counted, and a flit that only the dropped word explains shows that
  // it was not
  function automatic void decide_idle_nack(header_t header);
    ers_link_ref dropped;
    ers_link_ref nacked;
    string       dropped_says;
    string       nacked_says;
    dropped      = new link;
    nacked       = new nacked_link;
    dropped_says = header.replay ? dropped.replayed_flit(header.seq) : dropped.new_flit(header.seq);
    nacked_says  = header.replay ? nacked.replayed_flit(header.seq) : nacked.new_flit(header.seq);
    if (dropped_says != "" && nacked_says == "") begin
      if (trace)
        note($sformatf("flit %0d shows the nack at edge %0d judged", header.seq, idle_meeting_word));
      nacked_link.next_grant = link.next_grant;
      link                   = nacked_link;
      idle_meeting           = 0;
      idle_meetings_judged++;
    end else if (nacked_says != "")
      idle_meeting = 0;
    else
      nacked_link = nacked;
  endfunction

  // ---------------------------------------------------------------------------
  // Grants
  // ---------------------------------------------------------------------------

  function automatic void take_grant(int queue);
    if (queue >= num_queues)
      fail($sformatf("grant to queue %0d, only %0d exist", queue, num_queues));
    if (enable[queue] == QUEUE_OFF)
      fail($sformatf("grant to queue %0d, which is disabled", queue));
    if (shaper_check && bucket[queue] < RATE_ONE)
      fail($sformatf("grant to queue %0d with its bucket at most 0x%0h", queue, bucket[queue]));
    if (window_cap[queue] > 0 && inflight[queue] >= window_cap[queue])
      fail($sformatf("grant to queue %0d with %0d in flight, window %0d",
                     queue, inflight[queue], window_cap[queue]));
    grant_queue[entry(link.next_grant)] = queue;
    grant_cycle[entry(link.next_grant)] = cycle;
    check(link.grant());
    granted.push_back(queue);
    grants[queue]++;
    inflight[queue]++;
    last_queue = queue;
    if (log_grants) begin
      grant_log.push_back(queue);
      grant_log_cycle.push_back(cycle);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // East port
  // ---------------------------------------------------------------------------

  function automatic void show_flit(header_t header);
    if (!measure)
      return;
    if (!header.replay && expected.size() != 0 && !expected[0].shown
        && expected[0].header.seq == header.seq) begin
      int latency;
      latency = cycle - 1 - expected[0].accept_cycle;
      expected[0].shown = 1;
      forward_count++;
      if (latency > worst_forward)
        worst_forward = latency;
    end
    if (header.replay && replay_timing) begin
      int latency;
      latency       = cycle - 1 - nack_sampled;
      replay_timing = 0;
      replay_count++;
      if (latency > worst_replay)
        worst_replay = latency;
    end
  endfunction

  function automatic void take_flit(header_t header, logic [511:0] data);
    int unsigned slot;
    if (trace)
      note($sformatf("east %0d%s", header.seq, header.replay ? " replayed" : ""));
    slot = entry(header.seq);
    if (undecided)
      decide_meeting(header);
    if (idle_meeting)
      decide_idle_nack(header);
    if (!header.replay) begin
      expected_t flit;
      if (expected.size() == 0)
        fail($sformatf("east port sent new flit %0d that the west port never took", header.seq));
      flit = expected.pop_front();
      if (header != flit.header)
        fail($sformatf("header 0x%016h where 0x%016h was expected", header, flit.header));
      if (data != flit.data)
        fail($sformatf("data of flit %0d differ from the west port's", header.seq));
      check(link.new_flit(header.seq));
      sent_valid[slot]    = 1;
      sent_seq[slot]      = header.seq;
      sent_header[slot]   = header;
      sent_data[slot]     = data;
      sent_replayed[slot] = 0;
    end else begin
      header_t original;
      if (!sent_valid[slot] || sent_seq[slot] != header.seq)
        fail($sformatf("replayed flit %0d is not in the buffer", header.seq));
      original        = sent_header[slot];
      original.replay = 1'b1;
      if (header != original)
        fail($sformatf("replayed header 0x%016h where 0x%016h was sent", header, original));
      if (data != sent_data[slot])
        fail($sformatf("data of replayed flit %0d differ from the first send", header.seq));
      check(link.replayed_flit(header.seq));
      sent_replayed[slot] = 1;
      if (last_east_replay && last_east == cycle - 1)
        run_length++;
      else begin
        run_length = 1;
        run_seq    = header.seq;
      end
    end
    last_east        = cycle;
    last_east_replay = header.replay;
    east_flits++;
  endfunction

  // ---------------------------------------------------------------------------
  // Every core_clk edge
  // ---------------------------------------------------------------------------

  always @(posedge core_clk) begin

    // Reset edges, counted as the design's synchronizer sees the pin
    if (!core_rst_n && !pin_low) begin
      pin_low    = 1;
      reset_fall = cycle;
      active     = 0;
      clear();
    end else if (core_rst_n && pin_low) begin
      pin_low    = 0;
      reset_rise = cycle;
    end

    // Quiet ports while in reset
    if ((pin_low && cycle >= reset_fall + RESET_DELAY + 1)
        || (!pin_low && !active && cycle <= reset_rise + RESET_DELAY)) begin
      if (qm_deq_valid || qm_flit_ready || mac_flit_valid)
        fail($sformatf("core in reset, yet deq_valid %b flit_ready %b mac_valid %b",
                       qm_deq_valid, qm_flit_ready, mac_flit_valid));
    end

    // Shaper model follows from the cycle after the pin rises
    if (!pin_low) begin
      for (int q = 0; q < MAX_QUEUES; q++)
        if (!(qm_deq_valid && active && qm_deq_queue == q))
          bucket[q] = bucket_next(bucket[q], model_rate[q], model_burst[q], 1'b0);
    end

    if (!pin_low && !active && cycle >= reset_rise + RESET_DELAY)
      active = 1;

    if (active) begin

      // Ack words, judged two edges late to know S around them
      if (words.size() != 0 && words[0].sampled + WORD_DELAY <= cycle)
        take_word(words.pop_front());
      step_timer();

      // Grant
      if (qm_deq_valid) begin
        int queue;
        queue = qm_deq_queue;
        take_grant(queue);
        bucket[queue] = bucket_next(bucket[queue], model_rate[queue], model_burst[queue], 1'b1);
      end

      // West transfer
      if (qm_flit_valid && qm_flit_ready) begin
        expected_t flit;
        if (granted.size() == 0)
          fail("west port took a flit with no grant outstanding");
        flit.header       = make_header(west_seq, granted.pop_front(), qm_flit_desc, 1'b0);
        flit.data         = qm_flit_data;
        flit.accept_cycle = cycle;
        flit.shown        = 0;
        expected.push_back(flit);
        west_seq = west_seq + 1;
        west_flits++;
      end

      // East port holds an offered flit until it is taken
      if (held && (!mac_flit_valid || mac_flit_data != held_data || mac_flit_hdr != held_header))
        fail("east port changed an offered flit before it was taken");
      if (mac_flit_valid && !held) begin
        show_replay(mac_flit_hdr);
        show_flit(mac_flit_hdr);
      end
      if (mac_flit_valid && mac_flit_ready && mac_flit_hdr[23] && replay_quiet < cycle + 3)
        replay_quiet = cycle + 3;
      if (mac_flit_ready) begin
        ready_cycles++;
        if (!mac_flit_valid)
          east_idle_ready++;
      end
      if (mac_flit_valid && mac_flit_ready)
        take_flit(mac_flit_hdr, mac_flit_data);
      held        = mac_flit_valid && !mac_flit_ready;
      held_data   = mac_flit_data;
      held_header = mac_flit_hdr;

      // Ack port
      if (ack_valid) begin
        word_t word;
        word.word    = ack_word;
        word.sampled = cycle;
        words.push_back(word);
        last_word_sampled = cycle;
      end

      // Timer bookkeeping. A stall keeps a replay's reads from draining.
      if (expiry_open && mac_flit_ready) begin
        expiry_watch--;
        if (expiry_watch <= 0)
          expiry_open = 0;
      end
      if (!mac_flit_ready && replay_quiet > cycle - WORD_DELAY)
        replay_quiet++;
      if (undecided && mac_flit_ready) begin
        undecided_edges++;
        if (undecided_edges > EXPIRY_SHOW)
          undecided = 0;
      end
      if (idle_meeting && mac_flit_ready) begin
        idle_meeting_edges++;
        if (idle_meeting_edges > NACK_SHOW)
          idle_meeting = 0;
      end
      if (mac_flit_valid)
        east_offers++;
      if (run_fresh && run_by_timer && !run_touched && mac_flit_ready) begin
        run_ready_edges++;
        if (run_ready_edges > EXPIRY_SHOW)
          fail($sformatf("no replayed flit %0d ready cycles after the replay timer expired",
                         run_ready_edges));
      end
      if (mac_flit_valid || !mac_flit_ready || expected.size() != 0)
        east_busy_edge = cycle;
    end

    next_new_history[cycle % 8] = link.next_new;
  end

endmodule
