// ---------------------------------------------------------------
// ers_queue.sv  Per-queue shaper, in-flight count and window
// ---------------------------------------------------------------

module ers_queue
  import ers_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  input  logic [RATE_BITS-1:0]   cfg_rate,
  input  logic [BURST_BITS-1:0]  cfg_burst,
  input  logic                   cfg_enable,
  input  logic [1:0]             hoq_count,

  input  logic                   window_load,
  input  logic [LIMIT_BITS-1:0]  window_value,
  input  logic [1:0]             release_count,

  input  logic                   grant,
  output logic                   request,
  output logic [RATE_BITS-1:0]   rate
);

  // ---------------------------------------------------------------
  // Registered inputs
  // ---------------------------------------------------------------
  localparam logic [RATE_BITS-1:0] RATE_ONE = RATE_BITS'(17'h10000);

  logic [RATE_BITS-1:0]  rate_q;
  logic [BURST_BITS-1:0] burst_q;
  logic                  enable_q;
  logic [1:0]            hoq_q;
  logic [1:0]            release_q;
  logic [LIMIT_BITS-1:0] window_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      rate_q    <= RATE_ONE;
      burst_q   <= BURST_BITS'(4);
      enable_q  <= 1'b0;
      hoq_q     <= 2'd0;
      release_q <= 2'd0;
      window_q  <= LIMIT_BITS'(1);
    end else begin
      rate_q    <= (cfg_rate > RATE_ONE) ? RATE_ONE : cfg_rate;
      burst_q   <= (cfg_burst == '0) ? BURST_BITS'(1) : cfg_burst;
      enable_q  <= cfg_enable;
      hoq_q     <= hoq_count;
      release_q <= release_count;
      if (window_load) begin
        window_q <= window_value;
      end
    end
  end

  assign rate = rate_q;

  // ---------------------------------------------------------------
  // Loop state
  // ---------------------------------------------------------------
  // bucket_ok and under_window are kept as flops beside their values, so
  // the loop starts from flops and the grant is only a late select.
  logic [23:0]           bucket_q;
  logic                  bucket_ok_q;
  logic [LIMIT_BITS-1:0] inflight_q;
  logic                  under_window_q;
  logic                  grant_1_q;
  logic                  grant_2_q;

  // ---------------------------------------------------------------
  // Eligibility
  // ---------------------------------------------------------------
  // The count at the pins already includes grants up to three cycles back,
  // so the grants of the last two cycles are taken off here.
  logic hoq_ok;

  always_comb begin
    case ({grant_1_q, grant_2_q})
      2'b00:   hoq_ok = (hoq_q != 2'd0);
      2'b11:   hoq_ok = (hoq_q == 2'd3);
      default: hoq_ok = hoq_q[1];
    endcase
  end

  assign request = enable_q & bucket_ok_q & under_window_q & hoq_ok;

  // ---------------------------------------------------------------
  // Token bucket candidates
  // ---------------------------------------------------------------
  logic [24:0] fill;
  logic [24:0] fill_charged;
  logic [24:0] depth;
  logic [23:0] bucket_idle;
  logic [23:0] bucket_charged;

  assign fill           = {1'b0, bucket_q} + {8'd0, rate_q};
  assign fill_charged   = fill - 25'h10000;
  assign depth          = {1'b0, burst_q, 16'd0};
  assign bucket_idle    = (fill > depth) ? depth[23:0] : fill[23:0];
  assign bucket_charged = (fill_charged > depth) ? depth[23:0] : fill_charged[23:0];

  // ---------------------------------------------------------------
  // In-flight candidates
  // ---------------------------------------------------------------
  logic [LIMIT_BITS-1:0] window_next;
  logic [LIMIT_BITS-1:0] held;
  logic [LIMIT_BITS-1:0] held_charged;

  assign window_next  = window_load ? window_value : window_q;
  assign held         = inflight_q - LIMIT_BITS'(release_q);
  assign held_charged = held + LIMIT_BITS'(1);

  // ---------------------------------------------------------------
  // State update
  // ---------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      bucket_q       <= '0;
      bucket_ok_q    <= 1'b0;
      inflight_q     <= '0;
      under_window_q <= 1'b1;
      grant_1_q      <= 1'b0;
      grant_2_q      <= 1'b0;
    end else begin
      grant_1_q <= grant;
      grant_2_q <= grant_1_q;
      if (grant) begin
        bucket_q       <= bucket_charged;
        bucket_ok_q    <= (bucket_charged[23:16] != 8'd0);
        inflight_q     <= held_charged;
        under_window_q <= (held_charged < window_next);
      end else begin
        bucket_q       <= bucket_idle;
        bucket_ok_q    <= (bucket_idle[23:16] != 8'd0);
        inflight_q     <= held;
        under_window_q <= (held < window_next);
      end
    end
  end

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
        grant_needs_request: assert (!grant || request);
        release_within_in_flight: assert (inflight_q >= LIMIT_BITS'(release_q));
        in_flight_within_entries: assert (inflight_q <= LIMIT_BITS'(ENTRIES));
      end
`endif
    end
  end

endmodule
