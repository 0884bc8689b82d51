// ---------------------------------------------------------------
// ers_regs.sv  Configuration registers and event counters
// ---------------------------------------------------------------

module ers_regs #(
  parameter int NUM_QUEUES = 16
) (
  input  logic                     clk,
  input  logic                     rst,

  // Register bus from the bridge
  input  logic                     reg_req,
  input  logic                     reg_write,
  input  logic [11:0]              reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]              reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                     reg_size_ok,
  output logic                     reg_ack,
  output logic [31:0]              reg_rdata,
  output logic                     reg_error,

  // Configuration
  output logic [NUM_QUEUES*17-1:0] cfg_rate,
  output logic [NUM_QUEUES*8-1:0]  cfg_burst,
  output logic [NUM_QUEUES-1:0]    cfg_enable,
  output logic [15:0]              cfg_srtt_init,
  output logic                     cfg_srtt_load,
  output logic [15:0]              cfg_replay_timeout,
  output logic                     cfg_replay_timeout_load,

  // Events and status
  input  logic                     ev_grant,
  input  logic [4:0]               ev_grant_queue,
  input  logic                     ev_flit_sent,
  input  logic                     ev_flit_replayed,
  input  logic                     ev_ack,
  input  logic                     ev_nack,
  input  logic                     ev_proto_error,
  input  logic                     ev_timeout,
  input  logic [18:0]              st_srtt,
  input  logic [10:0]              st_free_entries
);

  // ---------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------

  localparam logic [3:0] WORD_ID             = 4'd0;
  localparam logic [3:0] WORD_SRTT_INIT      = 4'd1;
  localparam logic [3:0] WORD_SRTT           = 4'd2;
  localparam logic [3:0] WORD_FREE_ENTRIES   = 4'd3;
  localparam logic [3:0] WORD_FLITS_SENT     = 4'd4;
  localparam logic [3:0] WORD_FLITS_REPLAYED = 4'd5;
  localparam logic [3:0] WORD_ACKS           = 4'd6;
  localparam logic [3:0] WORD_NACKS          = 4'd7;
  localparam logic [3:0] WORD_PROTO_ERRORS   = 4'd8;
  localparam logic [3:0] WORD_REPLAY_TIMEOUT = 4'd9;
  localparam logic [3:0] WORD_TIMEOUTS       = 4'd10;

  localparam logic [1:0] FIELD_RATE          = 2'd0;
  localparam logic [1:0] FIELD_BURST         = 2'd1;
  localparam logic [1:0] FIELD_ENABLE        = 2'd2;
  localparam logic [1:0] FIELD_GRANTS        = 2'd3;

  localparam logic [7:0] QUEUE_BASE          = 8'h10;
  localparam logic [7:0] QUEUE_END           = QUEUE_BASE + 8'(NUM_QUEUES);

  localparam logic [31:0] ID_VALUE           = {16'h4552, 8'h02, 8'(NUM_QUEUES)};

  localparam logic [15:0] SRTT_INIT_RESET    = 16'd64;
  localparam logic [16:0] RATE_RESET         = 17'h10000;
  localparam logic [7:0]  BURST_RESET        = 8'd4;

  // ---------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------

  logic [3:0] word_index;
  logic [1:0] field_index;
  logic [4:0] queue_index;
  logic       link_hit;
  logic       queue_hit;
  logic       legal;
  logic       write_strobe;
  logic       link_write;
  logic       queue_write;

  assign word_index   = reg_addr[5:2];
  assign field_index  = reg_addr[3:2];
  assign queue_index  = reg_addr[8:4] - QUEUE_BASE[4:0];

  assign link_hit     = (reg_addr[11:6] == 6'd0) && (word_index <= WORD_TIMEOUTS);
  assign queue_hit    = (reg_addr[11:4] >= QUEUE_BASE) && (reg_addr[11:4] < QUEUE_END);
  assign legal        = reg_size_ok && (reg_addr[1:0] == 2'b00) && (link_hit || queue_hit);

  assign write_strobe = reg_req && reg_write && legal;
  assign link_write   = write_strobe && link_hit;
  assign queue_write  = write_strobe && queue_hit;

  // ---------------------------------------------------------------
  // Event registers
  // ---------------------------------------------------------------

  // Events and their counters sit near the bridge, far from the units that
  // raise them, so every event is registered once before it counts.
  logic       grant_event;
  logic [4:0] grant_queue;
  logic       flit_sent_event;
  logic       flit_replayed_event;
  logic       ack_event;
  logic       nack_event;
  logic       proto_error_event;
  logic       timeout_event;

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_event         <= 1'b0;
      flit_sent_event     <= 1'b0;
      flit_replayed_event <= 1'b0;
      ack_event           <= 1'b0;
      nack_event          <= 1'b0;
      proto_error_event   <= 1'b0;
      timeout_event       <= 1'b0;
    end else begin
      grant_event         <= ev_grant;
      flit_sent_event     <= ev_flit_sent;
      flit_replayed_event <= ev_flit_replayed;
      ack_event           <= ev_ack;
      nack_event          <= ev_nack;
      proto_error_event   <= ev_proto_error;
      timeout_event       <= ev_timeout;
    end
  end

  always_ff @(posedge clk)
    grant_queue <= ev_grant_queue;

  // ---------------------------------------------------------------
  // Link registers and counters
  // ---------------------------------------------------------------

  logic [15:0] srtt_init;
  logic        srtt_load;
  logic [31:0] flits_sent;
  logic [31:0] flits_replayed;
  logic [31:0] acks;
  logic [31:0] nacks;
  logic [31:0] proto_errors;
  logic [15:0] replay_timeout;
  logic        replay_timeout_load;
  logic [31:0] timeouts;

  always_ff @(posedge clk) begin
    if (rst) begin
      srtt_init <= SRTT_INIT_RESET;
      srtt_load <= 1'b0;
    end else begin
      srtt_load <= link_write && (word_index == WORD_SRTT_INIT);
      if (link_write && (word_index == WORD_SRTT_INIT))
        srtt_init <= reg_wdata[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      replay_timeout      <= 16'd0;
      replay_timeout_load <= 1'b0;
    end else begin
      replay_timeout_load <= link_write && (word_index == WORD_REPLAY_TIMEOUT);
      if (link_write && (word_index == WORD_REPLAY_TIMEOUT))
        replay_timeout <= reg_wdata[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flits_sent     <= 32'd0;
      flits_replayed <= 32'd0;
      acks           <= 32'd0;
      nacks          <= 32'd0;
      proto_errors   <= 32'd0;
      timeouts       <= 32'd0;
    end else begin
      if (flit_sent_event)
        flits_sent <= flits_sent + 32'd1;
      if (flit_replayed_event)
        flits_replayed <= flits_replayed + 32'd1;
      if (ack_event)
        acks <= acks + 32'd1;
      if (nack_event)
        nacks <= nacks + 32'd1;
      if (proto_error_event)
        proto_errors <= proto_errors + 32'd1;
      if (timeout_event)
        timeouts <= timeouts + 32'd1;
    end
  end

  assign cfg_srtt_init = srtt_init;
  assign cfg_srtt_load = srtt_load;

  assign cfg_replay_timeout      = replay_timeout;
  assign cfg_replay_timeout_load = replay_timeout_load;

  // ---------------------------------------------------------------
  // Queue registers and grant counters
  // ---------------------------------------------------------------

  logic [16:0] rate   [NUM_QUEUES];
  logic [7:0]  burst  [NUM_QUEUES];
  logic        enable [NUM_QUEUES];
  logic [31:0] grants [NUM_QUEUES];

  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_queue
    logic selected;

    assign selected = queue_write && (queue_index == 5'(q));

    always_ff @(posedge clk) begin
      if (rst) begin
        rate[q]   <= RATE_RESET;
        burst[q]  <= BURST_RESET;
        enable[q] <= 1'b0;
      end else if (selected) begin
        case (field_index)
          FIELD_RATE:   rate[q]   <= reg_wdata[16:0];
          FIELD_BURST:  burst[q]  <= reg_wdata[7:0];
          FIELD_ENABLE: enable[q] <= reg_wdata[0];
          default:      ;
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (rst)
        grants[q] <= 32'd0;
      else if (grant_event && (grant_queue == 5'(q)))
        grants[q] <= grants[q] + 32'd1;
    end

    assign cfg_rate[q*17 +: 17] = rate[q];
    assign cfg_burst[q*8 +: 8]  = burst[q];
    assign cfg_enable[q]        = enable[q];
  end

  // ---------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------

  logic [31:0] link_value;
  logic [31:0] queue_value;
  logic [31:0] read_value;

  always_comb begin
    case (word_index)
      WORD_ID:             link_value = ID_VALUE;
      WORD_SRTT_INIT:      link_value = {16'd0, srtt_init};
      WORD_SRTT:           link_value = {13'd0, st_srtt};
      WORD_FREE_ENTRIES:   link_value = {21'd0, st_free_entries};
      WORD_FLITS_SENT:     link_value = flits_sent;
      WORD_FLITS_REPLAYED: link_value = flits_replayed;
      WORD_ACKS:           link_value = acks;
      WORD_NACKS:          link_value = nacks;
      WORD_PROTO_ERRORS:   link_value = proto_errors;
      WORD_REPLAY_TIMEOUT: link_value = {16'd0, replay_timeout};
      WORD_TIMEOUTS:       link_value = timeouts;
      default:             link_value = 32'd0;
    endcase
  end

  always_comb begin
    queue_value = 32'd0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (queue_index == 5'(q)) begin
        case (field_index)
          FIELD_RATE:   queue_value = {15'd0, rate[q]};
          FIELD_BURST:  queue_value = {24'd0, burst[q]};
          FIELD_ENABLE: queue_value = {31'd0, enable[q]};
          FIELD_GRANTS: queue_value = grants[q];
        endcase
      end
    end
  end

  assign read_value = queue_hit ? queue_value : link_value;

  // ---------------------------------------------------------------
  // Answer
  // ---------------------------------------------------------------

  // Writes and refused accesses answer zero data, so the bridge can pass
  // reg_rdata to the fabric without looking at the direction.
  always_ff @(posedge clk) begin
    if (rst) begin
      reg_ack   <= 1'b0;
      reg_error <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      reg_ack   <= reg_req;
      reg_error <= reg_req && !legal;
      if (reg_req)
        reg_rdata <= (legal && !reg_write) ? read_value : 32'd0;
    end
  end

endmodule
