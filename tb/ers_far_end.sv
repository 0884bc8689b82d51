// ---------------------------------------------------------------------------
// ers_far_end.sv  Far end of the link, acks and nacks
// ---------------------------------------------------------------------------

module ers_far_end (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        mac_flit_valid,
  input  logic        mac_flit_ready,
  input  logic [63:0] mac_flit_hdr,
  output logic        ack_valid,
  output logic [31:0] ack_word
);

  import ers_ref_pkg::*;
  import ers_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  int ack_delay   = 16;
  int ack_every   = 1;
  int flush_after = 8;
  bit coalesce    = 0;
  bit hold        = 0;
  int lose_every  = 0;
  int repeat_idle = 0;
  int drop_words  = 0;
  bit drop_nack   = 0;
  bit answer_all  = 0;

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  typedef struct {
    int unsigned due;
    ack_word_t   word;
  } scheduled_t;

  scheduled_t  scheduled [$];
  ack_word_t   injected [$];
  logic [15:0] expected;
  logic [15:0] last_accepted;
  int          unacked;
  int unsigned first_unacked;
  int unsigned last_flit;
  bit          lose_armed;
  logic [15:0] lose_seq;
  int          since_loss;
  ack_word_t   last_word;
  bit          last_word_valid;
  int unsigned words_sent;
  int unsigned words_dropped;
  int unsigned repeats_sent;
  int unsigned losses;

  // Delivered stream: flits taken in order, flits already held, and flits
  // that arrived past a gap
  int unsigned delivered      = 0;
  int unsigned received_again = 0;
  int unsigned out_of_order   = 0;

  initial begin
    ack_valid = 1'b0;
    ack_word  = '0;
  end

  function automatic ack_word_t make_word(logic [15:0] seq, bit nack);
    ack_word_t word;
    word.reserved = 15'($urandom);
    word.nack     = nack;
    word.seq      = seq;
    return word;
  endfunction

  function automatic void schedule(ack_word_t word, int unsigned due);
    scheduled_t entry;
    int         slot;
    entry.due  = due;
    entry.word = word;
    slot       = scheduled.size();
    while (slot > 0 && scheduled[slot-1].due > due)
      slot--;
    scheduled.insert(slot, entry);
  endfunction

  // A nack rewinds the receiver, so acks it had queued for later flits go
  function automatic void forget_from(logic [15:0] seq);
    for (int slot = scheduled.size() - 1; slot >= 0; slot--)
      if (!scheduled[slot].word.nack
          && seq_distance(seq, scheduled[slot].word.seq) < ENTRIES)
        scheduled.delete(slot);
    expected = seq;
    unacked  = 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Test controls
  // ---------------------------------------------------------------------------

  function automatic void send_word(logic [31:0] word);
    injected.push_back(word);
  endfunction

  function automatic void send_ack(logic [15:0] seq);
    send_word(make_word(seq, 1'b0));
    if (seq_distance(expected, seq) < ENTRIES) begin
      expected = seq + 1;
      unacked  = 0;
    end
  endfunction

  function automatic void send_nack(logic [15:0] seq);
    forget_from(seq);
    send_word(make_word(seq, 1'b1));
  endfunction

  function automatic void lose(logic [15:0] seq);
    lose_armed = 1;
    lose_seq   = seq;
  endfunction

  // ---------------------------------------------------------------------------
  // Receiver and ack port
  // ---------------------------------------------------------------------------

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      scheduled.delete();
      injected.delete();
      expected        = '0;
      last_accepted   = '0;
      unacked         = 0;
      lose_armed      = 0;
      since_loss      = 0;
      last_word_valid = 0;
      last_flit       = cycle;
      ack_valid      <= 1'b0;
      ack_word       <= $urandom;
    end else begin

      // Flit in order, or lost on purpose
      if (mac_flit_valid && mac_flit_ready) begin
        logic [15:0] seq;
        seq       = mac_flit_hdr[15:0];
        last_flit = cycle;
        if (seq != expected) begin
          if (seq_distance(seq, expected) - 1 < ENTRIES)
            received_again = received_again + 1;
          else
            out_of_order = out_of_order + 1;
        end
        if (seq == expected) begin
          since_loss = since_loss + 1;
          if (lose_every > 0 && since_loss >= lose_every && !lose_armed) begin
            lose_armed = 1;
            lose_seq   = seq;
          end
          if (lose_armed && seq == lose_seq) begin
            lose_armed = 0;
            since_loss = 0;
            losses     = losses + 1;
            forget_from(seq);
            schedule(make_word(seq, 1'b1), cycle + ack_delay);
          end else begin
            delivered     = delivered + 1;
            expected      = seq + 1;
            last_accepted = seq;
            if (unacked == 0)
              first_unacked = cycle;
            unacked = unacked + 1;
          end

        // A flit received again is answered with the last ack, so that a
        // replay started by the design's timer ends
        end else if (answer_all && seq_distance(seq, expected) - 1 < ENTRIES) begin
          if (unacked == 0)
            first_unacked = cycle;
          unacked = unacked + 1;
        end
      end

      // Acks, every few flits or after a wait. A coalescing receiver times
      // its flush from the last flit, so a steady stream gets one ack per
      // ack_every flits.
      if (!hold && unacked > 0
          && (unacked >= ack_every
              || cycle - (coalesce ? last_flit : first_unacked) >= flush_after)) begin
        schedule(make_word(last_accepted, 1'b0), cycle + ack_delay);
        unacked = 0;
      end

      // Repeat the last word after a quiet round trip
      if (repeat_idle > 0 && last_word_valid && cycle - last_flit >= repeat_idle
          && scheduled.size() == 0 && injected.size() == 0) begin
        schedule(make_word(last_word.seq, last_word.nack), cycle + 1);
        repeats_sent = repeats_sent + 1;
        last_flit    = cycle;
      end

      // One word per cycle, sampled at the next edge; a dropped word is
      // lost on the wire but counts as sent
      begin
        bit send;
        send = 1;
        if (injected.size() != 0)
          last_word = injected.pop_front();
        else if (scheduled.size() != 0 && scheduled[0].due <= cycle + 1)
          last_word = scheduled.pop_front().word;
        else
          send = 0;
        if (send) begin
          last_word_valid = 1;
          words_sent      = words_sent + 1;
        end
        if (send && (drop_words > 0 || (drop_nack && last_word.nack))) begin
          if (last_word.nack)
            drop_nack = 0;
          else
            drop_words = drop_words - 1;
          words_dropped = words_dropped + 1;
          send          = 0;
        end
        ack_valid <= send;
        ack_word  <= send ? 32'(last_word) : $urandom;
      end
    end
  end

endmodule
