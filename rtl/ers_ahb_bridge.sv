// ---------------------------------------------------------------
// ers_ahb_bridge.sv  AHB-Lite slave and register bus crossing
// ---------------------------------------------------------------

module ers_ahb_bridge (
  // Fabric domain
  input  logic        fab_clk,
  input  logic        fab_rst,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // Core domain
  input  logic        core_clk,
  input  logic        core_rst,
  output logic        reg_req,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  output logic        reg_size_ok,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;
  localparam logic [2:0] HSIZE_WORD    = 3'b010;

  typedef enum logic [2:0] {
    FAB_IDLE,
    FAB_DATA,
    FAB_SETTLE,
    FAB_WAIT,
    FAB_ERROR_FIRST,
    FAB_ERROR_LAST
  } fab_state_t;

  // Crossing signals
  logic        req;
  logic        req_sync;
  logic        ack;
  logic        ack_sync;
  logic        core_down;
  logic        armed;
  logic        core_ready;
  logic [11:0] hold_addr;
  logic        hold_write;
  logic        hold_size_ok;
  logic [31:0] hold_wdata;
  logic [31:0] core_rdata;
  logic        core_error;

  // ---------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------

  ers_sync u_sync_req (
    .clk (core_clk),
    .d   (req),
    .q   (req_sync)
  );

  ers_sync u_sync_ack (
    .clk (fab_clk),
    .d   (ack),
    .q   (ack_sync)
  );

  ers_sync u_sync_core_rst (
    .clk (fab_clk),
    .d   (core_rst),
    .q   (core_down)
  );

  ers_sync u_sync_armed (
    .clk (fab_clk),
    .d   (armed),
    .q   (core_ready)
  );

  // ---------------------------------------------------------------
  // Fabric side, AHB-Lite slave
  // ---------------------------------------------------------------

  fab_state_t  state;
  fab_state_t  state_next;
  logic        ack_copy;
  logic        take;
  logic        handshake_idle;
  logic        raise;
  logic        answer;
  logic [11:0] access_addr;
  logic        access_write;
  logic        access_size_ok;
  logic [31:0] access_wdata;

  assign take = ahb_hsel && ahb_hready && ((ahb_htrans == HTRANS_NONSEQ) || (ahb_htrans == HTRANS_SEQ));

  assign handshake_idle = !req && !ack_copy && !ack_sync && core_ready;
  assign raise          = ((state == FAB_DATA) || (state == FAB_SETTLE)) && !core_down && handshake_idle;
  assign answer         = (state == FAB_WAIT) && ack_sync;

  always_comb begin
    state_next = state;
    case (state)
      FAB_IDLE, FAB_ERROR_LAST: begin
        if (!take)
          state_next = FAB_IDLE;
        else if (core_down)
          state_next = FAB_ERROR_FIRST;
        else
          state_next = FAB_DATA;
      end
      FAB_DATA, FAB_SETTLE: begin
        if (core_down)
          state_next = FAB_ERROR_FIRST;
        else if (handshake_idle)
          state_next = FAB_WAIT;
        else
          state_next = FAB_SETTLE;
      end
      FAB_WAIT: begin
        if (ack_sync && core_error)
          state_next = FAB_ERROR_FIRST;
        else if (ack_sync)
          state_next = FAB_IDLE;
        else if (!core_ready)
          state_next = FAB_ERROR_FIRST;
      end
      FAB_ERROR_FIRST:
        state_next = FAB_ERROR_LAST;
      default:
        state_next = FAB_IDLE;
    endcase
  end

  // State and response
  // A transfer taken while the fabric side is in reset, which lasts two edges
  // beyond the pin for its synchronizer, gets the two-cycle ERROR response at
  // once and is not performed. In reset the state follows the registered
  // response, not its own old value, so an unknown power-up state is gone
  // after two edges.
  logic error_first;

  assign error_first = !ahb_hreadyout && ahb_hresp;

  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      state         <= take ? FAB_ERROR_FIRST : (error_first ? FAB_ERROR_LAST : FAB_IDLE);
      ahb_hreadyout <= !take;
      ahb_hresp     <= take || error_first;
      ahb_hrdata    <= 32'd0;
    end else begin
      state         <= state_next;
      ahb_hreadyout <= (state_next == FAB_IDLE) || (state_next == FAB_ERROR_LAST);
      ahb_hresp     <= (state_next == FAB_ERROR_FIRST) || (state_next == FAB_ERROR_LAST);
      ahb_hrdata    <= answer ? core_rdata : 32'd0;
    end
  end

  // Handshake
  // A fabric reset keeps a raised request up until the core answers it,
  // because a request cut short may still be seen by the core and answered
  // after a new access has started. Once the core has been reset it answers
  // no request that it saw before its reset, so the request is dropped and
  // the transfer gets ERROR here. A new request waits until the core is
  // armed again, which it becomes only after seeing the request low.
  always_ff @(posedge fab_clk) begin
    if (fab_rst)
      req <= req && !ack_sync && core_ready;
    else if (ack_sync || !core_ready)
      req <= 1'b0;
    else if (raise)
      req <= 1'b1;
  end

  always_ff @(posedge fab_clk) begin
    if (fab_rst)
      ack_copy <= 1'b1;
    else
      ack_copy <= ack_sync;
  end

  // Access registers
  // Write data are taken in the first data-phase cycle and kept apart from
  // the held copy, which must not change while a request from before a
  // fabric reset is still up.
  always_ff @(posedge fab_clk) begin
    if (take) begin
      access_addr    <= ahb_haddr;
      access_write   <= ahb_hwrite;
      access_size_ok <= (ahb_hsize == HSIZE_WORD);
    end
    if (state == FAB_DATA)
      access_wdata <= ahb_hwdata;
  end

  // Held for the core while the request is up
  always_ff @(posedge fab_clk) begin
    if (raise) begin
      hold_addr    <= access_addr;
      hold_write   <= access_write;
      hold_size_ok <= access_size_ok;
      hold_wdata   <= (state == FAB_DATA) ? ahb_hwdata : access_wdata;
    end
  end

  // ---------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------

  logic [1:0] settle;
  logic       busy;
  logic       start;

  assign start = req_sync && !busy && !ack;

  // The core acts only on a request that rose after its own reset ended. The
  // synchronizer shows a request up to two cycles late, so a low req_sync
  // arms the core only from the third cycle after reset. A request seen
  // high before that is not answered at all, because the fabric side may
  // already have dropped it and raised a new one, which a late answer would
  // then close. The fabric side answers it with ERROR when it sees the core
  // unarmed.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      settle  <= 2'b00;
      armed   <= 1'b0;
      busy    <= 1'b0;
      ack     <= 1'b0;
      reg_req <= 1'b0;
    end else begin
      settle  <= {settle[0], 1'b1};
      armed   <= armed || (settle[1] && !req_sync);
      reg_req <= start && armed;
      if (start && armed)
        busy <= 1'b1;
      else if (reg_ack)
        busy <= 1'b0;
      if (busy && reg_ack)
        ack <= 1'b1;
      else if (!req_sync)
        ack <= 1'b0;
    end
  end

  // Request capture
  always_ff @(posedge core_clk) begin
    if (start && armed) begin
      reg_addr    <= hold_addr;
      reg_write   <= hold_write;
      reg_size_ok <= hold_size_ok;
      reg_wdata   <= hold_wdata;
    end
  end

  // Answer, held for the fabric while the acknowledge is up
  always_ff @(posedge core_clk) begin
    if (busy && reg_ack) begin
      core_rdata <= reg_rdata;
      core_error <= reg_error;
    end
  end

  // ---------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------
  // The core takes the held copy up to three core cycles after the request
  // rises, so it must not change, not even in a fabric reset, until the
  // handshake is idle again.
`ifndef SYNTHESIS
  // Checked from the first fabric reset on, since random starts fire them
  // earlier
  logic fab_reset_seen = 1'b0;

  always @(posedge fab_clk)
    if (fab_rst)
      fab_reset_seen <= 1'b1;

  hold_stable_unless_raised: assert property (
    @(posedge fab_clk) disable iff (!fab_reset_seen)
    !raise |=> $stable({hold_addr, hold_write, hold_size_ok, hold_wdata}));

  // ack_sync powers up unknown, and for two fabric edges after the core reset
  // it still shows ack from before that reset. $rose looks one edge further
  // back, so the acknowledge check starts no earlier than the fourth fabric
  // edge after the core side has seen its reset.
  logic       core_reset_seen  = 1'b0;
  logic [3:0] core_reset_edges = 4'b0000;

  always @(posedge core_clk)
    if (core_rst)
      core_reset_seen <= 1'b1;

  always @(posedge fab_clk)
    core_reset_edges <= {core_reset_edges[2:0], core_reset_seen};

  // The core acknowledges only a request it has seen, so the synchronized
  // acknowledge never rises while the request is low. handshake_idle relies
  // on this when it leaves ack_sync to ack_copy.
  ack_rises_under_request: assert property (
    @(posedge fab_clk) disable iff (!fab_reset_seen || !core_reset_edges[3])
    $rose(ack_sync) |-> req);
`endif

endmodule
