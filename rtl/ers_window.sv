// ---------------------------------------------------------------
// ers_window.sv  Round-trip estimator and window limit multiplier
// ---------------------------------------------------------------

module ers_window
  import ers_pkg::*;
#(
  parameter int NUM_QUEUES = 16
)
(
  input  logic                            clk,
  input  logic                            rst,

  input  logic [15:0]                     cfg_srtt_init,
  input  logic                            cfg_srtt_load,
  input  logic                            sample_valid,
  input  logic [STAMP_BITS-1:0]           sample,

  input  logic [NUM_QUEUES*RATE_BITS-1:0] queue_rate,
  output logic                            window_load,
  output logic [QUEUE_BITS-1:0]           window_queue,
  output logic [LIMIT_BITS-1:0]           window_value,
  output logic [SRTT_BITS-1:0]            srtt
);

  // ---------------------------------------------------------------
  // Smoothed round-trip time
  // ---------------------------------------------------------------
  // srtt is 16.3 fixed point. The step (sample - srtt) / 8 is rounded away
  // from zero, so that a steady sample is reached exactly from either side.
  localparam logic [SRTT_BITS-1:0] SRTT_ONE = SRTT_BITS'(8);

  logic                  sample_valid_q;
  logic [STAMP_BITS-1:0] sample_q;
  logic [SRTT_BITS-1:0]  srtt_q;
  logic [SRTT_BITS-1:0]  srtt_start;
  logic signed [SRTT_BITS:0] error;
  logic signed [SRTT_BITS:0] step;
  logic signed [SRTT_BITS:0] moved;

  assign srtt_start = (cfg_srtt_init == 16'd0) ? SRTT_ONE : {cfg_srtt_init, 3'b000};
  assign error      = $signed({1'b0, sample_q, 3'b000}) - $signed({1'b0, srtt_q});
  assign step       = (error > 0) ? ((error + 7) >>> 3) : (error >>> 3);
  assign moved      = $signed({1'b0, srtt_q}) + step;

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_valid_q <= 1'b0;
      sample_q       <= '0;
      srtt_q         <= srtt_start;
    end else begin
      sample_valid_q <= sample_valid;
      sample_q       <= sample;
      if (cfg_srtt_load) begin
        srtt_q <= srtt_start;
      end else if (sample_valid_q) begin
        srtt_q <= (moved < $signed({1'b0, SRTT_ONE})) ? SRTT_ONE : moved[SRTT_BITS-1:0];
      end
    end
  end

  assign srtt = srtt_q;

  // ---------------------------------------------------------------
  // Multiplier operands
  // ---------------------------------------------------------------
  // One queue per cycle, from four 17 x 5 partial products.
  logic [QUEUE_BITS-1:0] index_q;
  logic [RATE_BITS-1:0]  rate_a_q;
  logic [SRTT_BITS-1:0]  srtt_a_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      index_q  <= '0;
      rate_a_q <= '0;
      srtt_a_q <= '0;
    end else begin
      index_q  <= (index_q == QUEUE_BITS'(NUM_QUEUES - 1)) ? '0 : index_q + QUEUE_BITS'(1);
      rate_a_q <= queue_rate[index_q*RATE_BITS +: RATE_BITS];
      srtt_a_q <= srtt_q;
    end
  end

  // ---------------------------------------------------------------
  // Partial products
  // ---------------------------------------------------------------
  logic [21:0] part_q [4];
  logic [26:0] pair_low_q;
  logic [25:0] pair_high_q;
  logic [35:0] product_q;

  always_ff @(posedge clk) begin
    part_q[0]   <= 22'(rate_a_q * srtt_a_q[4:0]);
    part_q[1]   <= 22'(rate_a_q * srtt_a_q[9:5]);
    part_q[2]   <= 22'(rate_a_q * srtt_a_q[14:10]);
    part_q[3]   <= 22'(rate_a_q * srtt_a_q[18:15]);
    pair_low_q  <= {5'd0, part_q[0]} + {part_q[1], 5'd0};
    pair_high_q <= {4'd0, part_q[2]} + {part_q[3][20:0], 5'd0};
    product_q   <= {9'd0, pair_low_q} + {pair_high_q, 10'd0};
  end

  // ---------------------------------------------------------------
  // Limit
  // ---------------------------------------------------------------
  // Rounded up, at least one, and saturated at 2047, which is above any
  // in-flight count.
  logic [16:0] whole;
  logic        fraction;
  logic [11:0] rounded;
  logic [LIMIT_BITS-1:0] limit;

  assign whole    = product_q[35:19];
  assign fraction = (product_q[18:0] != '0);
  assign rounded  = {1'b0, whole[10:0]} + 12'(fraction);

  always_comb begin
    if (whole[16:11] != '0 || rounded[11]) begin
      limit = '1;
    end else if (rounded == '0) begin
      limit = LIMIT_BITS'(1);
    end else begin
      limit = rounded[LIMIT_BITS-1:0];
    end
  end

  // ---------------------------------------------------------------
  // Index pipeline and result register
  // ---------------------------------------------------------------
  localparam int DEPTH = 4;

  logic [QUEUE_BITS-1:0] index_pipe_q [DEPTH];
  logic [DEPTH-1:0]      valid_pipe_q;
  logic                  window_load_q;
  logic [QUEUE_BITS-1:0] window_queue_q;
  logic [LIMIT_BITS-1:0] window_value_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe_q   <= '0;
      window_load_q  <= 1'b0;
      window_queue_q <= '0;
      window_value_q <= LIMIT_BITS'(1);
    end else begin
      valid_pipe_q   <= {valid_pipe_q[DEPTH-2:0], 1'b1};
      window_load_q  <= valid_pipe_q[DEPTH-1];
      window_queue_q <= index_pipe_q[DEPTH-1];
      window_value_q <= limit;
    end
  end

  always_ff @(posedge clk) begin
    index_pipe_q[0] <= index_q;
    for (int s = 1; s < DEPTH; s++) begin
      index_pipe_q[s] <= index_pipe_q[s-1];
    end
  end

  assign window_load  = window_load_q;
  assign window_queue = window_queue_q;
  assign window_value = window_value_q;

endmodule
