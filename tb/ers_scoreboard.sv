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
    release_busy  = 0;
    release_early = 0;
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
  function automatic void sample_srtt(logic [15:0] oldest, int unsigned sampled, int unsigned freed);
    int unsigned earliest;
    int unsigned start;
    earliest      = (release_early > sampled + 4) ? release_early : sampled + 4;
    release_early = earliest + freed / 2;
    start         = (release_busy > sampled + 8) ? release_busy : sampled + 8;
    release_busy  = start + (freed + 1) / 2;
    if (!track_srtt || sent_replayed[entry(oldest)])
      return;
    sample_low  = 16'(earliest - grant_cycle[entry(oldest)]);
    sample_high = 16'(release_busy - grant_cycle[entry(oldest)] + 2);
    srtt_low    = srtt_next(srtt_low, sample_low);
    srtt_high   = srtt_next(srtt_high, sample_high);
  endfunction

  function automatic void take_word(word_t word);
    word_kind_t  kind;
    word_kind_t  early_kind;
    logic [15:0] oldest;
    early_kind = judge_word(word.word, link.oldest,
                            next_new_history[(word.sampled - WORD_DELAY) % 8]);
    oldest = link.oldest;
    kind   = link.ack_word(word.word);
    if (trace)
      note($sformatf("word %s %0d sampled at %0d, judged %s, A %0d S %0d", word.word.nack ? "nack" : "ack",
                     word.word.seq, word.sampled, kind.name(), link.oldest, link.next_new));
    if (kind != early_kind)
      fail($sformatf("testbench sent ack word 0x%08h at cycle %0d, whose range depends on flits in flight",
                     word.word, word.sampled));
    case (kind)
      WORD_ACK: begin
        acknowledge(oldest, link.oldest);
        sample_srtt(oldest, word.sampled, seq_distance(oldest, link.oldest));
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
      if (mac_flit_valid && !held)
        show_flit(mac_flit_hdr);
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
      end
    end

    next_new_history[cycle % 8] = link.next_new;
  end

endmodule
