// ---------------------------------------------------------------
// ers_pick.sv  Queue eligibility, arbiter and grant
// ---------------------------------------------------------------

module ers_pick
  import ers_pkg::*;
#(
  parameter int NUM_QUEUES = 16
)
(
  input  logic                             clk,
  input  logic                             rst,

  input  logic [NUM_QUEUES*RATE_BITS-1:0]  cfg_rate,
  input  logic [NUM_QUEUES*BURST_BITS-1:0] cfg_burst,
  input  logic [NUM_QUEUES-1:0]            cfg_enable,
  input  logic [2*NUM_QUEUES-1:0]          qm_hoq_count,

  input  logic                             window_load,
  input  logic [QUEUE_BITS-1:0]            window_queue,
  input  logic [LIMIT_BITS-1:0]            window_value,
  output logic [NUM_QUEUES*RATE_BITS-1:0]  queue_rate,

  input  logic [2*NUM_QUEUES-1:0]          release_count,
  input  logic [1:0]                       release_total,
  input  logic                             credit_return,

  output logic                             grant_valid,
  output logic [QUEUE_BITS-1:0]            grant_queue,
  output logic [STAMP_BITS-1:0]            grant_stamp,
  output logic [STAMP_BITS-1:0]            cycle_count,
  output logic [LIMIT_BITS-1:0]            free_entries
);

  // ---------------------------------------------------------------
  // Queues
  // ---------------------------------------------------------------
  logic [NUM_QUEUES-1:0] request;
  logic [NUM_QUEUES-1:0] grant;

  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_queue
    ers_queue u_queue (
      .clk           (clk),
      .rst           (rst),
      .cfg_rate      (cfg_rate[q*RATE_BITS +: RATE_BITS]),
      .cfg_burst     (cfg_burst[q*BURST_BITS +: BURST_BITS]),
      .cfg_enable    (cfg_enable[q]),
      .hoq_count     (qm_hoq_count[2*q +: 2]),
      .window_load   (window_load && (window_queue == QUEUE_BITS'(q))),
      .window_value  (window_value),
      .release_count (release_count[2*q +: 2]),
      .grant         (grant[q]),
      .request       (request[q]),
      .rate          (queue_rate[q*RATE_BITS +: RATE_BITS])
    );
  end

  // ---------------------------------------------------------------
  // Shared loop state
  // ---------------------------------------------------------------
  logic [LIMIT_BITS-1:0] free_q;
  logic                  free_ok_q;
  logic [5:0]            credits_q;
  logic                  credit_ok_q;
  logic [1:0]            release_total_q;
  logic                  credit_return_q;
  logic [NUM_QUEUES-1:0] after_q;

  // ---------------------------------------------------------------
  // Round-robin arbiter
  // ---------------------------------------------------------------
  // below(x)[i] is the OR of x[i-1:0], built as a log-depth prefix.
  function automatic logic [NUM_QUEUES-1:0] below(input logic [NUM_QUEUES-1:0] x);
    logic [NUM_QUEUES-1:0] p;
    p = x << 1;
    for (int s = 1; s < NUM_QUEUES; s = s * 2) begin
      p = p | (p << s);
    end
    return p;
  endfunction

  logic [NUM_QUEUES-1:0] eligible;
  logic [NUM_QUEUES-1:0] upper;
  logic [NUM_QUEUES-1:0] first_upper;
  logic [NUM_QUEUES-1:0] first_any;
  logic                  grant_any;

  assign eligible    = request & {NUM_QUEUES{free_ok_q & credit_ok_q}};
  assign upper       = eligible & after_q;
  assign first_upper = upper & ~below(upper);
  assign first_any   = eligible & ~below(eligible);
  assign grant       = (upper != '0) ? first_upper : first_any;
  assign grant_any   = (eligible != '0);

  // ---------------------------------------------------------------
  // Grant number
  // ---------------------------------------------------------------
  logic [QUEUE_BITS-1:0] grant_index;

  always_comb begin
    grant_index = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      grant_index = grant_index | (grant[q] ? QUEUE_BITS'(q) : '0);
    end
  end

  // ---------------------------------------------------------------
  // Free entries and credits
  // ---------------------------------------------------------------
  logic [LIMIT_BITS-1:0] free_raised;
  logic [5:0]            credits_raised;

  assign free_raised    = free_q + LIMIT_BITS'(release_total_q);
  assign credits_raised = credits_q + 6'(credit_return_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      free_q          <= LIMIT_BITS'(ENTRIES);
      free_ok_q       <= 1'b1;
      credits_q       <= 6'(CREDITS);
      credit_ok_q     <= 1'b1;
      release_total_q <= 2'd0;
      credit_return_q <= 1'b0;
      after_q         <= '1;
    end else begin
      release_total_q <= release_total;
      credit_return_q <= credit_return;
      if (grant_any) begin
        free_q      <= free_raised - LIMIT_BITS'(1);
        free_ok_q   <= (free_raised > LIMIT_BITS'(1));
        credits_q   <= credits_raised - 6'd1;
        credit_ok_q <= (credits_raised > 6'd1);
        after_q     <= below(grant);
      end else begin
        free_q      <= free_raised;
        free_ok_q   <= (free_raised != '0);
        credits_q   <= credits_raised;
        credit_ok_q <= (credits_raised != '0);
      end
    end
  end

  assign free_entries = free_q;

  // ---------------------------------------------------------------
  // Grant register and cycle count
  // ---------------------------------------------------------------
  logic                  grant_valid_q;
  logic [QUEUE_BITS-1:0] grant_queue_q;
  logic [STAMP_BITS-1:0] grant_stamp_q;
  logic [STAMP_BITS-1:0] cycle_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_valid_q <= 1'b0;
      grant_queue_q <= '0;
      grant_stamp_q <= '0;
      cycle_q       <= '0;
    end else begin
      grant_valid_q <= grant_any;
      grant_queue_q <= grant_index;
      grant_stamp_q <= cycle_q;
      cycle_q       <= cycle_q + STAMP_BITS'(1);
    end
  end

  assign grant_valid = grant_valid_q;
  assign grant_queue = grant_queue_q;
  assign grant_stamp = grant_stamp_q;
  assign cycle_count = cycle_q;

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
        single_grant: assert ((grant & (grant - 1'b1)) == '0);
        grant_has_entry_and_credit: assert (!grant_any || (free_q != '0 && credits_q != '0));
        counts_within_limits: assert (free_q <= LIMIT_BITS'(ENTRIES) && credits_q <= 6'(CREDITS));
        flags_match_counts: assert (free_ok_q == (free_q != '0) && credit_ok_q == (credits_q != '0));
      end
`endif
    end
  end

endmodule
