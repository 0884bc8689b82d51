// ---------------------------------------------------------------
// ers_replay.sv  Nack handling, replay pointer and read pipe
// ---------------------------------------------------------------

module ers_replay
  import ers_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  word_valid,
  input  logic                  word_nack,
  input  logic [SEQ_BITS-1:0]   word_seq,
  input  logic [SEQ_BITS-1:0]   word_from,
  input  logic [SEQ_BITS-1:0]   entered,
  input  logic [SEQ_BITS-1:0]   release_at,
  input  logic                  enable,

  output logic                  frozen,
  output logic                  read_valid,
  output logic [ENTRY_BITS-1:0] read_entry,
  output logic                  meta_read,
  output logic [ENTRY_BITS-1:0] meta_entry,
  output logic [7:0]            blocked_banks,
  output logic                  east_load,
  output logic                  replay_valid,
  output logic                  replaying,
  output logic                  sample_skip
);

  // ---------------------------------------------------------------
  // State
  // ---------------------------------------------------------------
  // Stage 0 is the issue register, 2 the SRAM output, 3 the read register
  // and 4 the east station.
  localparam int STAGES = 5;

  logic                  replaying_q;
  logic [SEQ_BITS-1:0]   pointer_q;
  logic [SEQ_BITS-1:0]   last_q;
  logic                  freeze_q;
  logic [STAGES-1:0]     stage_valid_q;
  logic [ENTRY_BITS-1:0] stage_entry_q [4];
  logic                  mark_valid_q;
  logic [SEQ_BITS-1:0]   mark_q;

  // ---------------------------------------------------------------
  // Nack and ack
  // ---------------------------------------------------------------
  // A nack takes the newest flit that entered the output stage as the end,
  // and the new path stops in the same cycle so that the end cannot move.
  // A nack of the end itself replays nothing and does not stop the path.
  // An ack moves the pointer forward, never past the end.
  logic                nack;
  logic                ack_moves;
  logic [SEQ_BITS-1:0] span;
  logic [SEQ_BITS-1:0] moved;
  logic [SEQ_BITS-1:0] pointer;
  logic [SEQ_BITS-1:0] last;
  logic                running;
  logic                one_left;
  logic [SEQ_BITS-1:0] pointer_after;

  assign nack      = word_valid && word_nack;
  assign span      = entered - word_seq;
  assign moved     = word_seq + SEQ_BITS'(1);
  assign ack_moves = word_valid && !word_nack && replaying_q &&
                     ((moved - pointer_q) <= (last_q - pointer_q));

  always_comb begin
    if (nack) begin
      pointer       = word_seq;
      last          = entered;
      running       = (span != '0) && (span <= SEQ_BITS'(ENTRIES));
      one_left      = (span == SEQ_BITS'(1));
      pointer_after = word_seq + SEQ_BITS'(1);
    end else if (ack_moves) begin
      pointer       = moved;
      last          = last_q;
      running       = (moved != last_q);
      one_left      = (moved + SEQ_BITS'(1) == last_q);
      pointer_after = moved + SEQ_BITS'(1);
    end else begin
      pointer       = pointer_q;
      last          = last_q;
      running       = replaying_q;
      one_left      = (pointer_q + SEQ_BITS'(1) == last_q);
      pointer_after = pointer_q + SEQ_BITS'(1);
    end
  end

  // ---------------------------------------------------------------
  // Issue
  // ---------------------------------------------------------------
  logic                  issue;
  logic [STAGES-1:0]     stage_valid_next;
  logic                  pipe_busy;

  assign issue            = enable && running;
  assign frozen           = freeze_q || (nack && (entered != word_seq));
  assign stage_valid_next = enable ? {stage_valid_q[STAGES-2:0], issue} : stage_valid_q;
  assign pipe_busy        = (stage_valid_next != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      replaying_q   <= 1'b0;
      freeze_q      <= 1'b0;
      stage_valid_q <= '0;
    end else begin
      replaying_q   <= running && !(issue && one_left);
      freeze_q      <= frozen && ((running && !(issue && one_left)) || pipe_busy);
      stage_valid_q <= stage_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    pointer_q <= issue ? pointer_after : pointer;
    last_q    <= last;
    if (enable) begin
      stage_entry_q[0] <= pointer[ENTRY_BITS-1:0];
      for (int s = 1; s < 4; s++) begin
        stage_entry_q[s] <= stage_entry_q[s-1];
      end
    end
  end

  // The replay timer holds from the nack until the reads have drained.
  assign replaying    = freeze_q || nack;

  assign read_valid   = stage_valid_q[0];
  assign read_entry   = stage_entry_q[0];
  assign east_load    = enable && stage_valid_q[3];
  assign replay_valid = stage_valid_q[4];

  // ---------------------------------------------------------------
  // Metadata reads
  // ---------------------------------------------------------------
  // The metadata bank is read as the flit leaves the SRAM stage, and its
  // output then stands for the read register. The release engine keeps off
  // the banks of both stages.
  assign meta_read  = enable && stage_valid_q[2];
  assign meta_entry = stage_entry_q[2];

  always_comb begin
    blocked_banks = '0;
    if (stage_valid_q[2]) begin
      blocked_banks[stage_entry_q[2][2:0]] = 1'b1;
    end
    if (stage_valid_q[3]) begin
      blocked_banks[stage_entry_q[3][2:0]] = 1'b1;
    end
  end

  // ---------------------------------------------------------------
  // Replayed entries
  // ---------------------------------------------------------------
  // Every unreleased entry below mark_q has been read for a replay, because
  // the pointer only skips entries that an ack has already freed. The mark
  // is dropped once the release engine has reached or passed it: the engine
  // frees up to two entries a cycle, so release_at can step from mark_q - 1
  // to mark_q + 1. Unpassed, mark_q lies 0 to ENTRIES above release_at. An
  // ack gives no sample when the oldest entry it releases, the sampled one,
  // lies below the mark.
  logic [SEQ_BITS-1:0] mark_gap;
  logic [SEQ_BITS-1:0] mark_ahead;
  logic                mark_reached;

  assign mark_gap     = mark_q - word_from;
  assign sample_skip  = mark_valid_q && (mark_gap != '0) && (mark_gap <= SEQ_BITS'(ENTRIES));
  assign mark_ahead   = mark_q - release_at;
  assign mark_reached = (mark_ahead == '0) || (mark_ahead > SEQ_BITS'(ENTRIES));

  always_ff @(posedge clk) begin
    if (rst) begin
      mark_valid_q <= 1'b0;
      mark_q       <= '0;
    end else begin
      if (issue && (!mark_valid_q || (pointer - mark_q) < SEQ_BITS'(ENTRIES))) begin
        mark_valid_q <= 1'b1;
        mark_q       <= pointer_after;
      end else if (mark_reached) begin
        mark_valid_q <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst) begin
`ifndef SYNTHESIS
      // The checks start only after rst has been seen high. From a random
      // start, rst can read low for a few cycles before any reset has acted.
      static logic reset_seen = 1'b0;

      if ($past(rst))
        reset_seen = 1'b1;

      if (reset_seen) begin
        replay_has_entries_left: assert (!replaying_q || pointer_q != last_q);
        replay_holds_freeze: assert (!replaying_q || freeze_q);
        reads_hold_freeze: assert (!(stage_valid_q != '0) || freeze_q);
        // A set mark lies at most ENTRIES above the release engine, or one
        // entry below it in the cycle after a two-entry step passed it.
        mark_within_reach: assert (!mark_valid_q || (mark_ahead + SEQ_BITS'(1)) <= SEQ_BITS'(ENTRIES + 1));
      end
`endif
    end
  end

endmodule
