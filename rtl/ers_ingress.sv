// ---------------------------------------------------------------
// ers_ingress.sv  West input, grant FIFO and header stage
// ---------------------------------------------------------------

module ers_ingress
  import ers_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  qm_flit_valid,
  output logic                  qm_flit_ready,
  input  logic [FLIT_BITS-1:0]  qm_flit_data,
  input  logic [DESC_BITS-1:0]  qm_flit_desc,

  input  logic                  grant_valid,
  input  logic [QUEUE_BITS-1:0] grant_queue,
  input  logic [STAMP_BITS-1:0] grant_stamp,
  output logic                  credit_return,

  input  logic                  advance,
  input  logic                  freeze,

  output logic                  header_valid,
  output logic [FLIT_BITS-1:0]  header_data,
  output logic [META_BITS-1:0]  header_meta,
  output logic                  meta_write
);

  localparam int GRANT_BITS = QUEUE_BITS + STAMP_BITS;
  localparam int SLOT_BITS  = GRANT_BITS + FLIT_BITS + DESC_BITS;

  // ---------------------------------------------------------------
  // Grant FIFO
  // ---------------------------------------------------------------
  logic [GRANT_BITS-1:0] grant_fifo_q [CREDITS];
  logic [4:0]            fifo_write_q;
  logic [4:0]            fifo_read_q;
  logic [5:0]            fifo_count_q;
  logic [GRANT_BITS-1:0] fifo_head;

  always_ff @(posedge clk) begin
    if (grant_valid) begin
      grant_fifo_q[fifo_write_q] <= {grant_stamp, grant_queue};
    end
  end

  assign fifo_head = grant_fifo_q[fifo_read_q];

  // ---------------------------------------------------------------
  // Input slots
  // ---------------------------------------------------------------
  // Two slots because qm_flit_ready is registered: a flit can arrive in the
  // cycle after the header stage stops. A slot is loaded straight from the
  // pins, together with the head of the grant FIFO, whenever ready is high
  // and the write pointer names it. That slot is always empty then, so
  // loading it with no valid flit loses nothing.
  logic                 ready_q;
  logic [1:0]           slot_valid_q;
  logic                 write_slot_q;
  logic                 read_slot_q;
  logic [SLOT_BITS-1:0] slot_q [2];

  for (genvar s = 0; s < 2; s++) begin : g_slot
    ers_station #(
      .WIDTH (SLOT_BITS)
    ) u_slot (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (ready_q && (write_slot_q == 1'(s))),
      .d       ({fifo_head, qm_flit_desc, qm_flit_data}),
      .q       (slot_q[s])
    );
  end

  logic                 accept;
  logic                 head_valid;
  logic [SLOT_BITS-1:0] head;
  logic                 take;

  assign accept     = qm_flit_valid && ready_q;
  assign head_valid = slot_valid_q[read_slot_q];
  assign head       = slot_q[read_slot_q];
  assign take       = advance && head_valid;

  // ---------------------------------------------------------------
  // Ready, FIFO pop and credit
  // ---------------------------------------------------------------
  // A flit taken at the pins moves the read pointer at once, but the count
  // subtracts the take a cycle later from taken_q. Ready is formed both with
  // and without the take, which only selects, so qm_flit_valid stays clear of
  // the count arithmetic.
  logic [5:0] fifo_kept;
  logic [1:0] slots_kept;
  logic       ready_idle;
  logic       ready_taken;
  logic       taken_q;

  assign fifo_kept   = fifo_count_q + 6'(grant_valid) - 6'(taken_q);
  assign slots_kept  = 2'(slot_valid_q[0]) + 2'(slot_valid_q[1]) - 2'(take);
  assign ready_idle  = !freeze && (fifo_kept != '0) && (slots_kept <= 2'd1);
  assign ready_taken = !freeze && (fifo_kept > 6'd1) && (slots_kept == 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q      <= 1'b0;
      taken_q      <= 1'b0;
      slot_valid_q <= 2'b00;
      write_slot_q <= 1'b0;
      read_slot_q  <= 1'b0;
      fifo_write_q <= '0;
      fifo_read_q  <= '0;
      fifo_count_q <= '0;
    end else begin
      ready_q      <= accept ? ready_taken : ready_idle;
      fifo_count_q <= fifo_kept;
      taken_q      <= accept;
      if (ready_q) begin
        slot_valid_q[write_slot_q] <= qm_flit_valid;
      end
      if (accept) begin
        write_slot_q <= !write_slot_q;
        fifo_read_q  <= fifo_read_q + 5'd1;
      end
      if (take) begin
        slot_valid_q[read_slot_q] <= 1'b0;
        read_slot_q               <= !read_slot_q;
      end
      if (grant_valid) begin
        fifo_write_q <= fifo_write_q + 5'd1;
      end
    end
  end

  assign qm_flit_ready = ready_q;

  // The credit comes back from the take at the pins rather than from the
  // header stage, because flits held in the slots through a replay would
  // otherwise keep two credits away from the pick loop.
  assign credit_return = taken_q;

  // ---------------------------------------------------------------
  // Header stage
  // ---------------------------------------------------------------
  logic [SEQ_BITS-1:0]  seq_q;
  logic                 header_valid_q;
  logic                 meta_write_q;
  logic [META_BITS-1:0] meta;

  always_comb begin
    meta                             = '0;
    meta[F_SEQ +: SEQ_BITS]          = seq_q;
    meta[F_QUEUE +: QUEUE_BITS]      = head[SLOT_BITS-GRANT_BITS +: QUEUE_BITS];
    meta[F_SOP]                      = head[FLIT_BITS + 24];
    meta[F_EOP]                      = head[FLIT_BITS + 25];
    meta[F_INFO +: 24]               = head[FLIT_BITS +: 24];
    meta[F_STAMP +: STAMP_BITS]      = head[SLOT_BITS-STAMP_BITS +: STAMP_BITS];
  end

  // One clock gate for each slice group's 128 bits and one for the header
  // word, as at the middle and east-end stations
  ers_sliced_station #(
    .WIDTH      (FLIT_BITS + META_BITS),
    .GROUP_BITS (FLIT_BITS / 4)
  ) u_header (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (take),
    .d       ({meta, head[FLIT_BITS-1:0]}),
    .q       ({header_meta, header_data})
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      seq_q          <= '0;
      header_valid_q <= 1'b0;
      meta_write_q   <= 1'b0;
    end else begin
      meta_write_q <= take;
      if (advance) begin
        header_valid_q <= head_valid;
      end
      if (take) begin
        seq_q <= seq_q + SEQ_BITS'(1);
      end
    end
  end

  assign header_valid  = header_valid_q;
  assign meta_write    = meta_write_q;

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
        accept_into_free_slot: assert (!(accept && slot_valid_q[write_slot_q]));
        ready_has_grant: assert (!ready_q || fifo_count_q > 6'(taken_q));
        accept_has_grant: assert (!accept || fifo_count_q > 6'(taken_q));
        fifo_within_credits: assert (fifo_count_q + 6'(grant_valid) <= 6'(CREDITS));
      end
`endif
    end
  end

endmodule
