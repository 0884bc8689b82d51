// ---------------------------------------------------------------
// ers_release.sv  Frees acknowledged entries and takes round-trip samples
// ---------------------------------------------------------------

module ers_release
  import ers_pkg::*;
#(
  parameter int NUM_QUEUES = 16
)
(
  input  logic                    clk,
  input  logic                    rst,

  input  logic [SEQ_BITS-1:0]     acked,
  input  logic                    word_valid,
  input  logic                    word_nack,
  input  logic [SEQ_BITS-1:0]     word_from,
  input  logic                    sample_skip,
  input  logic [STAMP_BITS-1:0]   cycle_count,

  input  logic [7:0]              blocked_banks,
  output logic [1:0]              meta_read,
  output logic [ENTRY_BITS-1:0]   meta_entry [2],
  input  logic [META_BITS-1:0]    meta_data  [2],

  output logic [SEQ_BITS-1:0]     release_at,
  output logic [2*NUM_QUEUES-1:0] release_count,
  output logic [1:0]              release_total,
  output logic                    sample_valid,
  output logic [STAMP_BITS-1:0]   sample
);

  // ---------------------------------------------------------------
  // Sample target
  // ---------------------------------------------------------------
  // The sample is taken from the oldest entry that an ack newly releases,
  // which has waited longest for it. An entry that the ack names can be up
  // to a coalescing interval younger, and a window sized to its round trip
  // would hold a queue below its rate. Only the newest ack's target is
  // kept: when acks outrun the release engine, the sample of an older one
  // is lost.
  logic                target_valid_q;
  logic [SEQ_BITS-1:0] target_q;
  logic [1:0]          target_hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      target_valid_q <= 1'b0;
      target_q       <= '0;
    end else if (word_valid && !word_nack) begin
      target_valid_q <= !sample_skip;
      target_q       <= word_from;
    end else if (target_hit != 2'b00) begin
      target_valid_q <= 1'b0;
    end
  end

  // ---------------------------------------------------------------
  // Read two entries
  // ---------------------------------------------------------------
  // Two neighbouring entries always lie in different banks. The second is
  // read only with the first, so entries leave in order.
  logic [SEQ_BITS-1:0] release_at_q;
  logic [SEQ_BITS-1:0] waiting;
  logic [ENTRY_BITS-1:0] second;
  logic [1:0]          take;

  assign waiting = acked - release_at_q;
  assign second  = release_at_q[ENTRY_BITS-1:0] + ENTRY_BITS'(1);
  assign take[0] = (waiting != '0) && !blocked_banks[release_at_q[2:0]];
  assign take[1] = take[0] && (waiting > SEQ_BITS'(1)) && !blocked_banks[second[2:0]];

  assign meta_read     = take;
  assign meta_entry[0] = release_at_q[ENTRY_BITS-1:0];
  assign meta_entry[1] = second;
  assign release_at    = release_at_q;

  logic [1:0]          read_q;
  logic [SEQ_BITS-1:0] read_seq_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      release_at_q <= '0;
      read_q       <= 2'b00;
      read_seq_q   <= '0;
    end else begin
      release_at_q <= release_at_q + SEQ_BITS'(take[0]) + SEQ_BITS'(take[1]);
      read_q       <= take;
      read_seq_q   <= release_at_q;
    end
  end

  // ---------------------------------------------------------------
  // Freed entries
  // ---------------------------------------------------------------
  // The sample is counted to the cycle in which the pick loop first sees the
  // entry free, RELEASE_LAG cycles after its metadata is read out, so that
  // a window of srtt entries keeps a queue at its rate.
  localparam int RELEASE_LAG = 3;

  logic [1:0]            freed_q;
  logic [QUEUE_BITS-1:0] freed_queue_q [2];
  logic                  sample_valid_q;
  logic [STAMP_BITS-1:0] sample_q;
  logic [STAMP_BITS-1:0] age [2];

  for (genvar k = 0; k < 2; k++) begin : g_port
    assign target_hit[k] = read_q[k] && target_valid_q &&
                           (read_seq_q + SEQ_BITS'(k) == target_q);
    assign age[k]        = cycle_count + STAMP_BITS'(RELEASE_LAG) - meta_data[k][F_STAMP +: STAMP_BITS];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      freed_q        <= 2'b00;
      sample_valid_q <= 1'b0;
      sample_q       <= '0;
    end else begin
      freed_q        <= read_q;
      sample_valid_q <= (target_hit != 2'b00);
      sample_q       <= target_hit[1] ? age[1] : age[0];
    end
  end

  always_ff @(posedge clk) begin
    freed_queue_q[0] <= meta_data[0][F_QUEUE +: QUEUE_BITS];
    freed_queue_q[1] <= meta_data[1][F_QUEUE +: QUEUE_BITS];
  end

  // ---------------------------------------------------------------
  // Counts per queue
  // ---------------------------------------------------------------
  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      release_count[2*q +: 2] = 2'(freed_q[0] && freed_queue_q[0] == QUEUE_BITS'(q))
                              + 2'(freed_q[1] && freed_queue_q[1] == QUEUE_BITS'(q));
    end
  end

  assign release_total = 2'(freed_q[0]) + 2'(freed_q[1]);
  assign sample_valid  = sample_valid_q;
  assign sample        = sample_q;

  // ---------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst) begin
`ifndef SYNTHESIS
      // Checked from the first reset on, since random starts fire them earlier
      static logic reset_seen = 1'b0;

      if ($past(rst))
        reset_seen = 1'b1;

      if (reset_seen) begin
        first_metadata_matches: assert (!read_q[0] || meta_data[0][F_SEQ +: SEQ_BITS] == read_seq_q);
        second_metadata_matches: assert (!read_q[1] || meta_data[1][F_SEQ +: SEQ_BITS] == read_seq_q + SEQ_BITS'(1));
        release_within_buffer: assert ((acked - release_at_q) <= SEQ_BITS'(ENTRIES));
      end
`endif
    end
  end

endmodule
