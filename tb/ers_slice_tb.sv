// ---------------------------------------------------------------------------
// ers_slice_tb.sv  Self-checking testbench of ers_slice
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

`define WAIT_UNTIL(condition, limit, what)                                     \
  begin                                                                        \
    int waited;                                                                \
    waited = 0;                                                                \
    while (!(condition)) begin                                                 \
      @(negedge core_clk);                                                     \
      waited++;                                                                \
      if (waited > (limit))                                                    \
        fail($sformatf("no %s after %0d cycles", what, waited));              \
    end                                                                        \
  end

module ers_slice_tb;

  import ers_ref_pkg::*;
  import ers_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Sizes and register map
  // ---------------------------------------------------------------------------

  // The count ports are wired for the largest legal queue count, and each run
  // reads the design's own count from the ID register.
  localparam int  MAX_QUEUES    = 24;
  localparam real FAB_PERIOD_NS = 2.5;
  localparam int  ENDLESS       = -1;

  // Time for an ack that frees up to 64 entries to release them all
  localparam int  RELEASE_SETTLE = 40;

  // Fab edges with the pin low for transfers inside a fabric reset
  localparam int  LONG_FABRIC_RESET = 16;

  // Write cut by a fabric reset inside a core reset, swept
  localparam real SWEEP_LAG_FROM = -10.0;
  localparam int  SWEEP_LAG      = 23;
  localparam int  SWEEP_NEXT     = 14;

  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_SRTT_INIT      = 12'h004;
  localparam logic [11:0] REG_SRTT           = 12'h008;
  localparam logic [11:0] REG_FREE_ENTRIES   = 12'h00C;
  localparam logic [11:0] REG_FLITS_SENT     = 12'h010;
  localparam logic [11:0] REG_FLITS_REPLAYED = 12'h014;
  localparam logic [11:0] REG_ACKS           = 12'h018;
  localparam logic [11:0] REG_NACKS          = 12'h01C;
  localparam logic [11:0] REG_PROTO_ERRORS   = 12'h020;
  localparam logic [11:0] REG_REPLAY_TIMEOUT = 12'h024;
  localparam logic [11:0] REG_TIMEOUTS       = 12'h028;

  function automatic logic [11:0] reg_rate(int queue);
    return 12'h100 + 12'(16 * queue);
  endfunction

  function automatic logic [11:0] reg_burst(int queue);
    return 12'h104 + 12'(16 * queue);
  endfunction

  function automatic logic [11:0] reg_enable(int queue);
    return 12'h108 + 12'(16 * queue);
  endfunction

  function automatic logic [11:0] reg_grants(int queue);
    return 12'h10C + 12'(16 * queue);
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks, resets and ports
  // ---------------------------------------------------------------------------

  real   period_ns = 1.25;
  real   nominal_period_ns;
  bit    trace_registers;
  string test      = "workload";
  string step      = "reset";
  int unsigned watchdog = 20000;

  logic core_clk   = 1'b0;
  logic fab_clk    = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n  = 1'b0;

  logic [2*MAX_QUEUES-1:0] qm_hoq_count;
  logic                    qm_deq_valid;
  logic [4:0]              qm_deq_queue;
  logic                    qm_flit_valid;
  logic                    qm_flit_ready;
  logic [511:0]            qm_flit_data;
  logic [63:0]             qm_flit_desc;
  logic                    mac_flit_valid;
  logic                    mac_flit_ready;
  logic [511:0]            mac_flit_data;
  logic [63:0]             mac_flit_hdr;
  logic                    ack_valid;
  logic [31:0]             ack_word;
  logic                    ahb_hsel;
  logic [11:0]             ahb_haddr;
  logic [1:0]              ahb_htrans;
  logic                    ahb_hwrite;
  logic [2:0]              ahb_hsize;
  logic [31:0]             ahb_hwdata;
  logic                    ahb_hready;
  logic                    ahb_hreadyout;
  logic                    ahb_hresp;
  logic [31:0]             ahb_hrdata;
  logic                    scan_en = 1'b0;
  logic [15:0]             scan_in = '0;
  logic [15:0]             scan_out;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    nominal_period_ns = period_ns;
    void'($value$plusargs("test=%s", test));
    trace_registers = $test$plusargs("trace_registers");
  end

  always #(period_ns / 2.0) core_clk = ~core_clk;

  // Offset so that no fab_clk edge meets a core_clk edge
  initial begin
    #(0.4);
    forever #(FAB_PERIOD_NS / 2.0) fab_clk = ~fab_clk;
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // ---------------------------------------------------------------------------
  // Design and models
  // ---------------------------------------------------------------------------

  ers_slice dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .fab_clk        (fab_clk),
    .fab_rst_n      (fab_rst_n),
    .qm_hoq_count   (qm_hoq_count),
    .qm_deq_valid   (qm_deq_valid),
    .qm_deq_queue   (qm_deq_queue),
    .qm_flit_valid  (qm_flit_valid),
    .qm_flit_ready  (qm_flit_ready),
    .qm_flit_data   (qm_flit_data),
    .qm_flit_desc   (qm_flit_desc),
    .mac_flit_valid (mac_flit_valid),
    .mac_flit_ready (mac_flit_ready),
    .mac_flit_data  (mac_flit_data),
    .mac_flit_hdr   (mac_flit_hdr),
    .ack_valid      (ack_valid),
    .ack_word       (ack_word),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  ers_qm_model #(.MAX_QUEUES(MAX_QUEUES)) u_qm (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .qm_hoq_count  (qm_hoq_count),
    .qm_deq_valid  (qm_deq_valid),
    .qm_deq_queue  (qm_deq_queue),
    .qm_flit_valid (qm_flit_valid),
    .qm_flit_ready (qm_flit_ready),
    .qm_flit_data  (qm_flit_data),
    .qm_flit_desc  (qm_flit_desc)
  );

  ers_far_end u_far (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .mac_flit_valid (mac_flit_valid),
    .mac_flit_ready (mac_flit_ready),
    .mac_flit_hdr   (mac_flit_hdr),
    .ack_valid      (ack_valid),
    .ack_word       (ack_word)
  );

  ers_mac_model u_mac (
    .core_clk       (core_clk),
    .mac_flit_ready (mac_flit_ready)
  );

  ers_ahb_master u_ahb (
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  ers_scoreboard #(.MAX_QUEUES(MAX_QUEUES)) u_sb (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .qm_deq_valid   (qm_deq_valid),
    .qm_deq_queue   (qm_deq_queue),
    .qm_flit_valid  (qm_flit_valid),
    .qm_flit_ready  (qm_flit_ready),
    .qm_flit_data   (qm_flit_data),
    .qm_flit_desc   (qm_flit_desc),
    .mac_flit_valid (mac_flit_valid),
    .mac_flit_ready (mac_flit_ready),
    .mac_flit_data  (mac_flit_data),
    .mac_flit_hdr   (mac_flit_hdr),
    .ack_valid      (ack_valid),
    .ack_word       (ack_word)
  );

  // ---------------------------------------------------------------------------
  // Watchdog, scan outputs and fabric reset
  // ---------------------------------------------------------------------------

  always @(posedge core_clk) begin
    if (cycle >= watchdog)
      fail($sformatf("watchdog after %0d cycles in step '%s'", cycle, step));
    if (u_sb.active && scan_out != 0)
      fail($sformatf("scan_out is 0x%04h with scan_en low", scan_out));
  end

  // Fabric domain in reset from edge f+2 to r+1, seen at the next edge. A
  // transfer taken at edge t in that time gets the two-cycle ERROR, seen at
  // t+1 and t+2, and the outputs are idle otherwise. Judging starts at f+4,
  // since values before it may come from random power-up state.
  int unsigned fab_edge    = 0;
  int unsigned fab_fall    = 0;
  int unsigned fab_rise    = 0;
  bit          fab_low     = 0;
  bit          fab_seen    = 0;
  int unsigned fab_take    = 0;
  bit          take_last   = 0;
  bit          take_before = 0;

  always @(posedge fab_clk) begin
    bit take;
    fab_edge <= fab_edge + 1;
    if (!fab_rst_n && !fab_low) begin
      fab_low  = 1;
      fab_fall = fab_edge;
    end else if (fab_rst_n && fab_low) begin
      fab_low  = 0;
      fab_rise = fab_edge;
      fab_seen = 1;
    end
    if (fab_edge >= fab_fall + 4 && (fab_low || fab_edge <= fab_rise + 2))
      if (ahb_hreadyout != !take_last || ahb_hresp != (take_last || take_before)
          || ahb_hrdata != 0)
        fail($sformatf("fabric reset at fab edge f+%0d in step '%s': hreadyout %b hresp %b hrdata 0x%08h, expected %b %b 0",
                       fab_edge - fab_fall, step, ahb_hreadyout, ahb_hresp, ahb_hrdata,
                       !take_last, take_last || take_before));
    take = ahb_hsel && ahb_hready && ahb_htrans[1];
    if (take)
      fab_take = fab_edge;
    take_before = take_last;
    take_last   = take;
  end

  // ---------------------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------------------

  int          num_queues;
  logic [16:0] queue_rate [MAX_QUEUES];
  logic [7:0]  queue_burst [MAX_QUEUES];

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit abandoned;
    u_ahb.access(1'b0, address, 3'd2, '0, data, error, abandoned);
    if (error || abandoned)
      fail($sformatf("read of 0x%03h answered %s", address, error ? "ERROR" : "nothing"));
    if (trace_registers)
      note($sformatf("read 0x%03h: 0x%08h", address, data));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    bit          abandoned;
    u_ahb.access(1'b1, address, 3'd2, data, unused, error, abandoned);
    if (trace_registers)
      note($sformatf("write 0x%03h: 0x%08h, %s", address, data, error ? "ERROR" : "OKAY"));
    if (error || abandoned)
      fail($sformatf("write of 0x%03h answered %s", address, error ? "ERROR" : "nothing"));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] value,
                            input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== value)
      fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", what, address, data, value));
  endtask

  // Any answer except OKAY fails; the answer is returned for ERROR checks
  task automatic reg_error(input bit write, input logic [11:0] address, input logic [2:0] size,
                           input string what);
    logic [31:0] data;
    bit          error;
    bit          abandoned;
    u_ahb.access(write, address, size, $urandom, data, error, abandoned);
    if (!error)
      fail($sformatf("%s got OKAY, ERROR expected", what));
  endtask

  // ---------------------------------------------------------------------------
  // Queue configuration, told to the scoreboard
  // ---------------------------------------------------------------------------

  task automatic set_rate(int queue, logic [16:0] rate);
    u_sb.shaper_widen(queue, rate, queue_burst[queue]);
    reg_write(reg_rate(queue), 32'(rate));
    wait_core(4);
    queue_rate[queue] = rate;
    u_sb.shaper_set(queue, rate, queue_burst[queue]);
  endtask

  task automatic set_burst(int queue, logic [7:0] burst);
    u_sb.shaper_widen(queue, queue_rate[queue], burst);
    reg_write(reg_burst(queue), 32'(burst));
    wait_core(4);
    queue_burst[queue] = burst;
    u_sb.shaper_set(queue, queue_rate[queue], burst);
  endtask

  task automatic set_enable(int queue, bit on);
    u_sb.enable_changing(queue);
    reg_write(reg_enable(queue), 32'(on));
    wait_core(4);
    u_sb.enable_set(queue, on);
  endtask

  task automatic set_srtt(logic [15:0] cycles);
    reg_write(REG_SRTT_INIT, 32'(cycles));
    u_sb.srtt_loaded(cycles);
  endtask

  function automatic void forget_configuration();
    for (int q = 0; q < MAX_QUEUES; q++) begin
      queue_rate[q]  = 17'h1_0000;
      queue_burst[q] = 8'd4;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  task automatic start();
    logic [31:0] id;
    forget_configuration();
    core_rst_n = 1'b0;
    fab_rst_n  = 1'b0;
    for (int q = 0; q < MAX_QUEUES; q++)
      set_backlog(q, 0);
    #(12 * period_ns + 0.3);
    core_rst_n = 1'b1;
    #(2.1);
    fab_rst_n = 1'b1;
    `WAIT_UNTIL(u_sb.active, 20, "end of reset")
    repeat (3) @(posedge fab_clk);
    step = "identify";
    u_ahb.check_waits = 0;
    reg_read(REG_ID, id);
    u_ahb.check_waits = 1;
    num_queues = id[7:0];
    if (id[31:8] != {ID_NAME, ID_VERSION} || num_queues < 8 || num_queues > MAX_QUEUES)
      fail($sformatf("ID reads 0x%08h", id));
    u_qm.num_queues = num_queues;
    u_sb.num_queues = num_queues;
  endtask

  // The queue manager, far end and scoreboard reset with the pin
  task automatic core_reset(real hold_ns);
    core_rst_n = 1'b0;
    #(hold_ns);
    core_rst_n = 1'b1;
    forget_configuration();
  endtask

  // ---------------------------------------------------------------------------
  // Traffic helpers
  // ---------------------------------------------------------------------------

  function automatic void set_backlog(int queue, int flits);
    u_qm.backlog[queue] = flits;
  endfunction

  function automatic void add_backlog(int queue, int flits);
    if (u_qm.backlog[queue] != ENDLESS)
      u_qm.backlog[queue] = u_qm.backlog[queue] + flits;
  endfunction

  // Endless queues keep their three visible flits, which are still granted
  function automatic void stop_traffic();
    for (int q = 0; q < MAX_QUEUES; q++)
      if (u_qm.backlog[q] == ENDLESS)
        u_qm.backlog[q] = 3;
  endfunction

  function automatic int backlog_left();
    int total;
    total = 0;
    for (int q = 0; q < num_queues; q++)
      if (u_sb.queue_on(q))
        total += u_qm.backlog[q];
    return total;
  endfunction

  function automatic bit link_idle();
    return u_qm.outstanding() == 0 && u_sb.expected.size() == 0
           && u_sb.link.reserved() == 0 && !u_sb.link.owed;
  endfunction

  task automatic drain(int limit);
    step = "drain";
    stop_traffic();
    u_far.hold = 0;
    `WAIT_UNTIL(backlog_left() == 0 && link_idle(), limit, "empty link")
    wait_core(ENTRIES / 2 + 16);
    reg_expect(REG_FREE_ENTRIES, 32'(ENTRIES), "FREE_ENTRIES after drain");
  endtask

  task automatic check_counters();
    step = "counters";
    reg_expect(REG_FLITS_SENT, u_sb.link.flits_sent, "FLITS_SENT");
    reg_expect(REG_FLITS_REPLAYED, u_sb.link.flits_replayed, "FLITS_REPLAYED");
    reg_expect(REG_ACKS, u_sb.link.acks, "ACKS");
    reg_expect(REG_NACKS, u_sb.link.nacks, "NACKS");
    reg_expect(REG_PROTO_ERRORS, u_sb.link.errors, "PROTO_ERRORS");
    reg_expect(REG_TIMEOUTS, u_sb.link.timeouts, "TIMEOUTS");
    for (int q = 0; q < num_queues; q++)
      reg_expect(reg_grants(q), u_sb.grants[q], $sformatf("Q_GRANTS(%0d)", q));
  endtask

  // Rates that rise with the queue number and add up to total
  function automatic logic [16:0] spread_rate(int queue, int queues, longint total);
    return 17'(total * (3 * (queues - 1) + 2 * queue) / (4 * queues * (queues - 1)));
  endfunction

  task automatic open_all_queues(int first, int queues);
    for (int q = first; q < first + queues; q++)
      set_rate(q, spread_rate(q - first, queues, 64'h1_4000));
    for (int q = first; q < first + queues; q++) begin
      set_backlog(q, ENDLESS);
      set_enable(q, 1'b1);
    end
  endtask

  // With acks held and srtt known, each queue takes exactly its own window,
  // so an in-flight count or window product that went to the wrong queue shows
  task automatic audit_windows(int queues);
    int unsigned earlier [MAX_QUEUES];
    localparam int SRTT = 32;
    step = "window audit";
    stop_traffic();
    `WAIT_UNTIL(backlog_left() == 0 && link_idle(), 4000, "quiet link before the audit")
    wait_core(ENTRIES / 2);
    u_far.hold = 1;
    set_srtt(SRTT);
    for (int q = 0; q < queues; q++) begin
      set_rate(q, 17'(('h1_0000 / SRTT) * (8 + q)));
      set_backlog(q, ENDLESS);
      u_sb.window_cap[q] = 8 + q;
      earlier[q] = u_sb.grants[q];
    end
    wait_core(WINDOW_SETTLE);
    for (int q = 0; q < queues; q++)
      set_enable(q, 1'b1);
    wait_core(600);
    for (int q = 0; q < queues; q++)
      if (u_sb.grants[q] - earlier[q] != 8 + q)
        fail($sformatf("queue %0d took %0d grants at a window of %0d",
                       q, u_sb.grants[q] - earlier[q], 8 + q));
    for (int q = 0; q < queues; q++) begin
      set_enable(q, 1'b0);
      u_sb.window_cap[q] = 0;
    end
    u_far.hold = 0;
    `WAIT_UNTIL(link_idle(), 400, "audit flits acknowledged")
    wait_core(RELEASE_SETTLE);
    set_srtt(64);
  endtask

  function automatic real gbps(int unsigned flits, int unsigned cycles);
    return 512.0 * flits / (cycles * period_ns);
  endfunction

  // ---------------------------------------------------------------------------
  // Run parameters
  // ---------------------------------------------------------------------------

  int          sent_back [4]    = '{12, 7, 3, 1};
  int          window_rate [5]  = '{'h8000, 'h4000, 'h1000, 'h0100, 'h10000};
  int          window_flits [5] = '{10, 5, 2, 1, 20};
  int          shaper_rate [4]  = '{'h8000, 'h4000, 'h2000, 'h1000};
  int          shaper_burst [4] = '{4, 4, 2, 0};
  int          round_robin [4]  = '{1, 3, 4, 6};
  logic [11:0] unmapped [7]     = '{12'h02C, 12'h03C, 12'h040, 12'h0FC, 12'h800, 12'hFFC, 12'h0F0};
  real         reset_lead [4]   = '{1.0, 0.3, 1.8, 2.4};
  int          stall_length [3] = '{2, 4, 7};
  real         sweep_ratio [3]  = '{1.0, 3.6, 5.0};

  // ---------------------------------------------------------------------------
  // Run workload: sustained traffic over every queue
  // ---------------------------------------------------------------------------

  task automatic run_workload();
    int unsigned first;
    int unsigned flits;
    localparam int WINDOW = 6000;
    step = "configure";
    u_far.ack_delay = 40;
    u_far.ack_every = 2;
    u_qm.answer_min = 1;
    u_qm.answer_max = ANSWER_LIMIT;
    u_qm.packet_max = 8;
    open_all_queues(0, num_queues);

    step = "warm-up";
    wait_core(1500);

    step = "window";
    first = u_sb.east_flits;
    wait_core(WINDOW);
    flits = u_sb.east_flits - first;
    $display("FIGURE egress_gbps %.3f", gbps(flits, WINDOW));

    drain(3000);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Run latency: forward and replay latency without contention
  // ---------------------------------------------------------------------------

  task automatic run_latency();
    logic [15:0] sent;
    int          nacks;
    step = "configure";
    u_qm.answer_min = 1;
    u_qm.answer_max = 1;
    u_far.ack_delay = 12;
    for (int q = 0; q < 4; q++)
      set_enable(q, 1'b1);
    u_sb.measure = 1;

    step = "forward";
    for (int i = 0; i < 8; i++) begin
      add_backlog(i % 4, 1);
      wait_core(24);
    end
    add_backlog(1, 4);
    wait_core(40);
    `WAIT_UNTIL(link_idle(), 200, "forward flits acknowledged")

    step = "replay";
    u_far.hold = 1;
    add_backlog(2, 12);
    sent = u_sb.link.next_new + 12;
    `WAIT_UNTIL(u_sb.link.next_new == sent, 200, "twelve flits sent")
    wait_core(20);
    nacks = 0;
    foreach (sent_back[i]) begin
      nack_and_wait(u_sb.link.next_new - sent_back[i], 100);
      nacks++;
      wait_core(20);
    end
    if (u_sb.replay_count != nacks || u_sb.forward_count < 12)
      fail($sformatf("measured %0d replays of %0d and %0d forward flits",
                     u_sb.replay_count, nacks, u_sb.forward_count));
    u_sb.measure = 0;
    $display("FIGURE forward_latency_cycles %0d", u_sb.worst_forward);
    $display("FIGURE replay_latency_cycles %0d", u_sb.worst_replay);

    drain(500);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Idle nacks: a nack of S while nothing is outstanding
  // ---------------------------------------------------------------------------

  localparam int IDLE_REPEATS = 5;

  typedef struct {
    logic [31:0] nacks;
    logic [31:0] errors;
    logic [31:0] acks;
    logic [31:0] timeouts;
    logic [31:0] srtt;
  } link_registers_t;

  task automatic read_link_registers(output link_registers_t values);
    reg_read(REG_NACKS, values.nacks);
    reg_read(REG_PROTO_ERRORS, values.errors);
    reg_read(REG_ACKS, values.acks);
    reg_read(REG_TIMEOUTS, values.timeouts);
    reg_read(REG_SRTT, values.srtt);
  endtask

  task automatic expect_link_registers(link_registers_t saved, string what);
    reg_expect(REG_NACKS, saved.nacks, $sformatf("NACKS after %s", what));
    reg_expect(REG_PROTO_ERRORS, saved.errors, $sformatf("PROTO_ERRORS after %s", what));
    reg_expect(REG_ACKS, saved.acks, $sformatf("ACKS after %s", what));
    reg_expect(REG_TIMEOUTS, saved.timeouts, $sformatf("TIMEOUTS after %s", what));
    reg_expect(REG_SRTT, saved.srtt, $sformatf("SRTT after %s", what));
  endtask

  // The link counters against the model, leaving the step name as it is
  task automatic expect_link_counters(string what);
    reg_expect(REG_FLITS_SENT, u_sb.link.flits_sent, $sformatf("FLITS_SENT after %s", what));
    reg_expect(REG_FLITS_REPLAYED, u_sb.link.flits_replayed, $sformatf("FLITS_REPLAYED after %s", what));
    reg_expect(REG_ACKS, u_sb.link.acks, $sformatf("ACKS after %s", what));
    reg_expect(REG_NACKS, u_sb.link.nacks, $sformatf("NACKS after %s", what));
    reg_expect(REG_PROTO_ERRORS, u_sb.link.errors, $sformatf("PROTO_ERRORS after %s", what));
    reg_expect(REG_TIMEOUTS, u_sb.link.timeouts, $sformatf("TIMEOUTS after %s", what));
  endtask

  // Ten held flits are released by a nack of S, which leaves the link idle
  // and makes that nack the far end's last word, the one it repeats. The
  // queue may still hold the visible flits of an endless backlog.
  task automatic end_with_nack_of_s(int queue);
    u_far.hold = 1;
    set_backlog(queue, 10);
    `WAIT_UNTIL(u_qm.backlog[queue] == 0 && u_qm.outstanding() == 0 && u_sb.expected.size() == 0,
                300, "ten flits sent")
    wait_core(12);
    u_far.send_nack(u_sb.link.next_new);
    `WAIT_UNTIL(u_sb.link.outstanding() == 0, 20, "nack of S judged")
    u_far.hold = 0;
    wait_core(RELEASE_SETTLE);
  endtask

  // Every repeat is dropped: no counter, SRTT or flit moves
  task automatic watch_idle_repeats(int count);
    link_registers_t saved;
    int unsigned     repeats;
    int unsigned     idle_nacks;
    int unsigned     offers;
    int unsigned     flits;
    int unsigned     replayed;
    read_link_registers(saved);
    repeats    = u_far.repeats_sent;
    idle_nacks = u_sb.link.idle_nacks;
    offers     = u_sb.east_offers;
    flits      = u_sb.east_flits;
    replayed   = u_sb.link.flits_replayed;
    `WAIT_UNTIL(u_far.repeats_sent >= repeats + count, (count + 1) * u_far.repeat_idle + 100,
                "idle repeats of a nack of S")
    wait_core(12);
    if (u_sb.link.idle_nacks - idle_nacks != u_far.repeats_sent - repeats)
      fail($sformatf("%0d idle repeats sent, the model dropped %0d as nacks of S = A",
                     u_far.repeats_sent - repeats, u_sb.link.idle_nacks - idle_nacks));
    if (u_sb.east_offers != offers || u_sb.east_flits != flits || u_sb.link.flits_replayed != replayed)
      fail($sformatf("%0d cycles with a flit offered at the east port during %0d idle repeats of a nack of S",
                     u_sb.east_offers - offers, u_far.repeats_sent - repeats));
    expect_link_registers(saved, $sformatf("%0d idle repeats of a nack of S", u_far.repeats_sent - repeats));
  endtask

  // ---------------------------------------------------------------------------
  // Run nack: single nacks, a long replay, periodic nacks under load
  // ---------------------------------------------------------------------------

  task automatic run_nack();
    logic [15:0] target;
    logic [15:0] nacked;
    int unsigned replayed;
    int          loaded_outstanding;
    step = "configure";
    u_far.ack_delay   = 24;
    u_far.repeat_idle = 200;
    u_qm.answer_min   = 1;
    u_qm.answer_max   = 8;
    for (int q = 0; q < 4; q++) begin
      set_backlog(q, ENDLESS);
      set_enable(q, 1'b1);
    end

    step = "single nacks";
    for (int i = 0; i < 3; i++) begin
      wait_core(100);
      u_far.lose(u_sb.link.next_new + 16'(20 + 7 * i));
      `WAIT_UNTIL(u_far.losses == i + 1, 200, "lost flit")
      `WAIT_UNTIL(u_sb.link.nacks == i + 1, 200, "nack")
      `WAIT_UNTIL(!u_sb.link.owed, 200, "replay end")
    end

    // R1: 100 flits back with the MAC always ready
    step = "long replay, quiet";
    stop_traffic();
    `WAIT_UNTIL(backlog_left() == 0 && link_idle(), 400, "quiet link")
    wait_core(RELEASE_SETTLE);
    u_far.hold = 1;
    set_srtt(200);
    wait_core(WINDOW_SETTLE);
    add_backlog(0, 120);
    target = u_sb.link.next_new + 120;
    `WAIT_UNTIL(u_sb.link.next_new == target, 400, "120 flits sent")
    wait_core(10);
    nacked   = u_sb.link.next_new - 100;
    replayed = u_sb.link.flits_replayed;
    u_far.send_nack(nacked);
    `WAIT_UNTIL(u_sb.link.flits_replayed == replayed + 100, 200, "100 replayed flits")
    wait_core(4);
    if (u_sb.run_length != 100 || u_sb.run_seq != nacked || u_sb.link.owed)
      fail($sformatf("replay of 100 flits from %0d ran %0d flits from %0d in a row",
                     nacked, u_sb.run_length, u_sb.run_seq));

    step = "long replay, loaded";
    u_far.hold = 0;
    wait_core(40);
    u_far.hold = 1;
    set_backlog(0, ENDLESS);
    set_backlog(1, ENDLESS);
    wait_core(150);
    nacked   = u_sb.link.next_new - 100;
    replayed = u_sb.link.flits_replayed;
    u_far.send_nack(nacked);
    `WAIT_UNTIL(u_sb.link.flits_replayed >= replayed + 100, 200, "100 replayed flits")
    `WAIT_UNTIL(!u_sb.link.owed, 200, "replay end")
    loaded_outstanding = u_qm.max_outstanding;
    if (u_sb.run_length < 100 || u_sb.run_seq != nacked)
      fail($sformatf("loaded replay from %0d ran %0d flits from %0d in a row",
                     nacked, u_sb.run_length, u_sb.run_seq));
    u_far.hold = 0;
    stop_traffic();
    `WAIT_UNTIL(link_idle(), 600, "quiet link")

    // R14: a nack of S is an empty replay
    step = "nack of S, output stage empty";
    u_far.hold = 1;
    add_backlog(0, 10);
    target = u_sb.link.next_new + 10;
    `WAIT_UNTIL(u_sb.link.next_new == target, 200, "ten flits sent")
    wait_core(12);
    replayed = u_sb.link.flits_replayed;
    u_far.send_nack(u_sb.link.next_new);
    wait_core(40);
    if (u_sb.link.flits_replayed != replayed || u_sb.link.outstanding() != 0)
      fail("nack of S replayed flits or left flits outstanding");
    reg_expect(REG_FREE_ENTRIES, 32'(ENTRIES), "FREE_ENTRIES after a nack of S");
    add_backlog(0, 1);
    `WAIT_UNTIL(u_sb.link.next_new == target + 1, 100, "new flit after a nack of S")

    step = "nack of S, output stage full";
    u_mac.pattern = READY_NEVER;
    set_backlog(0, ENDLESS);
    wait_core(60);
    u_far.send_nack(u_sb.link.next_new);
    wait_core(20);
    u_mac.pattern = READY_ALWAYS;
    wait_core(200);
    u_far.hold = 0;
    stop_traffic();
    `WAIT_UNTIL(link_idle(), 600, "quiet link")
    note($sformatf("nack of S with a full output stage replayed %0d flits",
                   u_sb.link.flits_replayed - replayed));

    step = "periodic nacks";
    u_far.lose_every = 150;
    u_qm.answer_max  = ANSWER_LIMIT;
    set_srtt(64);
    for (int q = 4; q < 8; q++)
      set_enable(q, 1'b1);
    for (int q = 0; q < 8; q++)
      set_backlog(q, ENDLESS);
    wait_core(3000);
    if (u_far.losses < 3 + 10)
      fail($sformatf("only %0d flits were lost under load", u_far.losses - 3));
    u_far.lose_every = 0;

    audit_windows(8);
    drain(2000);
    check_counters();

    // Credits return a few cycles after the take, so a long replay under
    // load ends up with every credit spent
    step = "credits during a replay";
    if (loaded_outstanding != CREDITS)
      fail($sformatf("at most %0d grants outstanding during a loaded replay, %0d credits exist",
                     loaded_outstanding, CREDITS));

    begin_step("idle nack repeats");
    set_enable(0, 1'b1);
    end_with_nack_of_s(0);
    watch_idle_repeats(IDLE_REPEATS);

    // Both queues fill their windows before the nack of S. With acks still
    // held they can take a whole window again only from an in-flight count
    // of 0.
    begin_step("nack of S with flits outstanding");
    begin
      int unsigned earlier [2];
      logic [31:0] nacks;
      int unsigned offers;
      set_srtt(32);
      for (int q = 0; q < 2; q++) begin
        set_rate(q, 17'(('h1_0000 / 32) * (8 + q)));
        u_sb.window_cap[q] = 8 + q;
        earlier[q] = u_sb.grants[q];
      end
      wait_core(WINDOW_SETTLE);
      u_far.hold = 1;
      set_backlog(0, 8);
      set_backlog(1, 9);
      set_enable(1, 1'b1);
      `WAIT_UNTIL(u_sb.link.outstanding() == 17 && u_sb.expected.size() == 0
                  && u_qm.outstanding() == 0, 300, "two windows sent")
      wait_core(12);
      reg_expect(REG_FREE_ENTRIES, 32'(ENTRIES - 17), "FREE_ENTRIES with two windows held");
      reg_read(REG_NACKS, nacks);
      replayed = u_sb.link.flits_replayed;
      offers   = u_sb.east_offers;
      u_far.send_nack(u_sb.link.next_new);
      `WAIT_UNTIL(u_sb.link.outstanding() == 0, 20, "nack of S judged")
      wait_core(RELEASE_SETTLE);
      reg_expect(REG_NACKS, nacks + 1, "NACKS after a nack of S with 17 flits outstanding");
      reg_expect(REG_FREE_ENTRIES, 32'(ENTRIES), "FREE_ENTRIES after a nack of S with 17 flits outstanding");
      if (u_sb.link.flits_replayed != replayed || u_sb.east_offers != offers)
        fail($sformatf("nack of S with 17 flits outstanding replayed %0d flits",
                       u_sb.link.flits_replayed - replayed));
      for (int q = 0; q < 2; q++)
        if (u_sb.inflight[q] != 0)
          fail($sformatf("queue %0d has %0d flits in flight in the model after a nack of S",
                         q, u_sb.inflight[q]));
      set_backlog(0, 8);
      set_backlog(1, 9);
      wait_core(300);
      for (int q = 0; q < 2; q++)
        if (u_sb.grants[q] - earlier[q] != 2 * (8 + q))
          fail($sformatf("queue %0d took %0d grants after a nack of S, its window is %0d",
                         q, u_sb.grants[q] - earlier[q] - (8 + q), 8 + q));
      u_far.hold = 0;
      `WAIT_UNTIL(link_idle(), 300, "windows acknowledged")
      wait_core(RELEASE_SETTLE);
      set_enable(1, 1'b0);
      for (int q = 0; q < 2; q++)
        u_sb.window_cap[q] = 0;
      set_srtt(64);
    end

    // The flit waits at the east port and is taken at edge m, and the nack
    // of A = S is sampled at m+offset. For offsets -1 to 1 either outcome
    // is correct: dropped, or judged as a nack of A with that flit counted.
    begin_step("idle nack beside a flit at the east port");
    u_far.repeat_idle = 0;
    begin
      int unsigned meetings;
      int unsigned outcomes;
      meetings = u_sb.idle_meetings;
      outcomes = 0;
      for (int offset = -2; offset <= 2; offset++) begin
        logic [15:0] seq;
        int unsigned taken;
        int unsigned flits;
        int unsigned nacks;
        int unsigned idle_nacks;
        int unsigned delivered;
        int unsigned received_again;
        int unsigned out_of_order;
        int unsigned judged;
        `WAIT_UNTIL(link_idle() && !u_sb.idle_meeting, 200, "idle link")
        wait_core(RELEASE_SETTLE);
        seq            = u_sb.link.next_new;
        flits          = u_sb.east_flits;
        nacks          = u_sb.link.nacks;
        idle_nacks     = u_sb.link.idle_nacks;
        replayed       = u_sb.link.flits_replayed;
        delivered      = u_far.delivered;
        received_again = u_far.received_again;
        out_of_order   = u_far.out_of_order;
        u_mac.script  = 1'b0;
        u_mac.pattern = READY_SCRIPT;
        add_backlog(0, 1);
        `WAIT_UNTIL(mac_flit_valid, 60, "flit held at the east port")
        taken = cycle + 4;
        fork
          send_at(nack_of(seq), taken + offset);
          begin
            while (cycle < taken - 1)
              @(negedge core_clk);
            u_mac.script = 1'b1;
            wait_core(2);
            if (u_sb.east_flits != flits + 1 || u_sb.last_east != taken)
              fail($sformatf("flit %0d meant for edge %0d was taken at edge %0d", seq, taken,
                             u_sb.last_east));
          end
        join
        wait_core(2);
        `WAIT_UNTIL(!u_sb.idle_meeting, 40, "flit that decides the nack")
        u_mac.pattern = READY_ALWAYS;
        `WAIT_UNTIL(link_idle(), 200, "flit acknowledged")
        wait_core(RELEASE_SETTLE);
        judged = u_sb.link.nacks - nacks;
        if (judged > 1 || u_sb.link.idle_nacks - idle_nacks != 1 - judged
            || (offset < -1 && judged != 0) || (offset > 1 && judged != 1))
          fail($sformatf("nack of %0d sampled %0d edges from the take of flit %0d: %0d nacks, %0d dropped",
                         seq, offset, seq, judged, u_sb.link.idle_nacks - idle_nacks));
        if (u_sb.link.flits_replayed - replayed != judged)
          fail($sformatf("nack of %0d sampled %0d edges from the take of flit %0d: %0d nacks, %0d flits replayed",
                         seq, offset, seq, judged, u_sb.link.flits_replayed - replayed));
        if (u_far.delivered - delivered != 1 || u_far.out_of_order != out_of_order
            || u_far.expected != u_sb.link.next_new
            || u_far.received_again - received_again != judged)
          fail($sformatf("flit %0d beside a nack: delivered %0d times, %0d past a gap, %0d again, far end expects %0d",
                         seq, u_far.delivered - delivered, u_far.out_of_order - out_of_order,
                         u_far.received_again - received_again, u_far.expected));
        expect_link_counters($sformatf("a nack of %0d sampled %0d edges from the take of flit %0d",
                                       seq, offset, seq));
        if (offset >= -1 && offset <= 1)
          outcomes = outcomes + judged;
        if (judged)
          note($sformatf("nack of A sampled %0d edges from the take: judged, flit replayed", offset));
        else
          note($sformatf("nack of A sampled %0d edges from the take: dropped", offset));
      end
      if (u_sb.idle_meetings - meetings != 3)
        fail($sformatf("%0d of 3 nacks met a flit whose count was open", u_sb.idle_meetings - meetings));
      note($sformatf("nacks of A at edges m-1 to m+1: %0d judged, %0d dropped", outcomes, 3 - outcomes));
    end
    u_far.repeat_idle = 200;

    // A short timeout never expires on an idle link, whatever the repeats.
    // With flits held, a nack of A or of S that meets an expiry is judged
    // as any in-range word. The expiry is due at edge meet + 1, so a nack
    // at meet puts it off and one at meet + 1 follows it.
    begin_step("idle nack beside a timer expiry");
    end_with_nack_of_s(0);
    u_far.repeat_idle = 100;
    set_timeout(2);
    watch_idle_repeats(IDLE_REPEATS);
    set_timeout(0);
    u_far.repeat_idle = 0;
    for (int q = 0; q < 4; q++) begin
      set_rate(q, 17'h1_0000);
      set_enable(q, 1'b1);
    end
    `WAIT_UNTIL(backlog_left() == 0 && link_idle(), 400, "queues emptied")
    wait_core(RELEASE_SETTLE);
    for (int trial = 0; trial < 6; trial++) begin
      int          offset;
      bit          of_s;
      int unsigned restart;
      int unsigned meet;
      int unsigned nacks;
      int unsigned timeouts;
      of_s   = trial >= 4;
      offset = of_s ? trial - 4 : trial - 1;
      send_block(96);
      nacks    = u_sb.link.nacks;
      timeouts = u_sb.link.timeouts;
      arm_timer(MEET_TIMEOUT, restart);
      meet = restart + 1 + MEET_TIMEOUT;
      send_at(nack_of(of_s ? u_sb.link.next_new : u_sb.link.oldest), meet + offset);
      if (of_s) begin
        `WAIT_UNTIL(!u_sb.link.owed && !u_sb.expiry_open, 400, "end of the replays")
        wait_core(RELEASE_SETTLE);
      end else
        end_replays();
      if (u_sb.link.nacks != nacks + 1 || u_sb.link.timeouts != timeouts + (offset > 0))
        fail($sformatf("nack of %s at edge %0d beside an expiry due at edge %0d: %0d nacks, %0d expiries",
                       of_s ? "S" : "A", meet + offset, meet + 1, u_sb.link.nacks - nacks,
                       u_sb.link.timeouts - timeouts));
      settle_timer();
      expect_link_counters($sformatf("a nack of %s %0d edges from an expiry", of_s ? "S" : "A",
                                     offset - 1));
    end
    u_far.repeat_idle = 200;

    drain(1000);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Run replay_overlap: acks and nacks that meet a replay
  // ---------------------------------------------------------------------------

  // Sends a held-back block of flits and waits until all have left
  task automatic send_block(int flits);
    logic [15:0] target;
    u_far.hold = 1;
    for (int i = 0; i < flits; i++)
      add_backlog(i % 4, 1);
    target = u_sb.link.next_new + 16'(flits);
    `WAIT_UNTIL(u_sb.link.next_new == target, 4 * flits + 200, "block sent")
    wait_core(12);
  endtask

  task automatic settle_block();
    `WAIT_UNTIL(!u_sb.link.owed, 1200, "replay end")
    u_far.hold = 0;
    `WAIT_UNTIL(link_idle(), 600, "block acknowledged")
  endtask

  // Waits until the design has judged the nack and its replay has ended
  task automatic nack_and_wait(logic [15:0] seq, int limit);
    int unsigned nacks;
    nacks = u_sb.link.nacks;
    u_far.send_nack(seq);
    `WAIT_UNTIL(u_sb.link.nacks != nacks, 20, "nack judged")
    `WAIT_UNTIL(!u_sb.link.owed, limit, "replay end")
  endtask

  task automatic wait_replayed(int unsigned count);
    `WAIT_UNTIL(u_sb.link.flits_replayed >= count, 200, "replayed flits")
  endtask

  task automatic run_replay_overlap();
    logic [15:0] first;
    int unsigned base;
    step = "configure";
    u_far.ack_delay = 16;
    u_qm.answer_min = 1;
    u_qm.answer_max = 6;
    set_srtt(400);
    for (int q = 0; q < 4; q++)
      set_enable(q, 1'b1);
    wait_core(WINDOW_SETTLE);

    step = "nack during replay, backwards";
    send_block(200);
    first = u_sb.link.next_new - 150;
    base  = u_sb.link.flits_replayed;
    u_far.send_nack(first);
    wait_replayed(base + 40);
    u_far.send_nack(first + 20);
    settle_block();

    step = "nack during replay, forwards";
    send_block(200);
    first = u_sb.link.next_new - 150;
    base  = u_sb.link.flits_replayed;
    u_far.send_nack(first);
    wait_replayed(base + 30);
    u_far.send_nack(first + 100);
    settle_block();

    step = "ack during replay";
    send_block(200);
    first = u_sb.link.next_new - 150;
    base  = u_sb.link.flits_replayed;
    u_far.send_nack(first);
    wait_replayed(base + 20);
    u_far.send_ack(first + 80);
    settle_block();

    // The read of the next entry may or may not be issued yet
    step = "ack of the entry about to be read";
    for (int ahead = 0; ahead < 10; ahead++) begin
      send_block(60);
      first = u_sb.link.next_new - 40;
      base  = u_sb.link.flits_replayed;
      u_far.send_nack(first);
      wait_replayed(base + 1);
      u_far.send_ack(u_sb.run_seq + 16'(u_sb.run_length) + 16'(ahead));
      settle_block();
    end

    step = "ack of the nacked entry";
    send_block(40);
    first = u_sb.link.next_new - 30;
    u_far.send_nack(first);
    u_far.send_ack(first);
    settle_block();

    step = "ack that ends the replay";
    send_block(120);
    first = u_sb.link.next_new - 100;
    base  = u_sb.link.flits_replayed;
    u_far.send_nack(first);
    wait_replayed(base + 10);
    u_far.send_ack(u_sb.link.next_new - 1);
    settle_block();

    // Each delay puts the release walk at another distance behind the replay
    // reads, so that both meet on one metadata bank in neighbouring cycles
    for (int trial = 0; trial < 24; trial++) begin
      int delay;
      delay = 16 + trial % 8;
      step  = $sformatf("acks %0d cycles behind a replay, one per %0d flits",
                        delay, 1 + trial / 8);
      u_far.ack_delay = delay;
      u_far.ack_every = 1 + trial / 8;
      send_block(90);
      first = u_sb.link.next_new - 80;
      u_far.send_nack(first);
      u_far.hold = 0;
      `WAIT_UNTIL(!u_sb.link.owed, 300, "replay end")
      `WAIT_UNTIL(link_idle(), 300, "block acknowledged")
    end
    u_far.ack_delay = 16;
    u_far.ack_every = 1;

    // T3 and T4: a nack while the output stage holds new flits and the MAC
    // stalls; the new path resumes only after the replay pipe has drained
    for (int repeats = 0; repeats < 3; repeats++) begin
      logic [15:0] seq;
      step = $sformatf("nack during stalls, %0d more nacks behind it", repeats);
      u_far.hold   = 1;
      u_mac.script = 1'b0;
      u_mac.pattern = READY_SCRIPT;
      seq = u_sb.link.next_new;
      add_backlog(0, 4);
      wait_core(40);
      u_mac.script = 1'b1;
      wait_core(1);
      u_mac.script = 1'b0;
      `WAIT_UNTIL(u_sb.link.next_new == seq + 1, 10, "first flit out")
      wait_core(4);
      u_far.send_nack(seq);
      for (int i = 0; i < repeats; i++)
        u_far.send_nack(seq);
      wait_core(1);
      u_mac.script = 1'b1;
      wait_core(1);
      u_mac.script = 1'b0;
      wait_core(8);
      u_mac.pattern = READY_ALWAYS;
      `WAIT_UNTIL(!u_sb.link.owed && u_sb.link.next_new == seq + 4, 100, "replay and flit 4")
      u_far.hold = 0;
      `WAIT_UNTIL(link_idle(), 200, "stalled block acknowledged")
    end

    // T5 and T6: an ack of the whole block at the pointer, while the release
    // walk meets the replay reads on the metadata banks
    for (int gap = 1; gap <= 4; gap++) begin
      logic [15:0] seq;
      step = $sformatf("ack overtaking a replay %0d cycles behind its nack", gap);
      u_far.hold = 1;
      seq = u_sb.link.next_new;
      add_backlog(1, 4);
      `WAIT_UNTIL(u_sb.link.next_new == seq + 4, 60, "block of four sent")
      wait_core(12);
      u_far.send_nack(seq);
      wait_core(gap);
      u_far.send_ack(seq + 3);
      wait_core(30);
      add_backlog(1, 2);
      `WAIT_UNTIL(u_sb.link.next_new == seq + 6, 60, "new flits after the overtaken replay")
      u_far.hold = 0;
      `WAIT_UNTIL(link_idle(), 200, "block acknowledged")
      wait_core(RELEASE_SETTLE);
      reg_expect(REG_FREE_ENTRIES, 32'(ENTRIES), "FREE_ENTRIES after an overtaken replay");
    end

    // A nack of N+100 releases N..N+99 while the replay reads N+100 on. A
    // MAC stall then stands the replay pipe with the walk still running, and
    // each start and length leaves a different entry in the read register
    // while the walk passes its bank.
    foreach (stall_length[i])
      for (int delay = 3; delay < 13; delay++) begin
        logic [15:0] seq;
        int unsigned replayed;
        step = $sformatf("MAC stall of %0d cycles %0d cycles after a nack, release walk behind",
                         stall_length[i], delay);
        u_mac.script  = 1'b1;
        u_mac.pattern = READY_SCRIPT;
        send_block(120);
        seq      = u_sb.link.next_new - 120;
        replayed = u_sb.link.flits_replayed;
        u_far.send_nack(seq + 100);
        wait_core(delay);
        if (u_sb.link.flits_replayed - replayed >= 20)
          fail("replay of 20 flits ended before the MAC stall");
        u_mac.script = 1'b0;
        wait_core(stall_length[i]);
        u_mac.script = 1'b1;
        settle_block();
        if (u_sb.link.flits_replayed - replayed != 20)
          fail($sformatf("nack of %0d with 120 flits held replayed %0d",
                         seq + 100, u_sb.link.flits_replayed - replayed));
      end
    u_mac.pattern = READY_ALWAYS;

    step = "traffic after the replays";
    for (int q = 0; q < 4; q++)
      set_backlog(q, ENDLESS);
    u_far.lose_every = 60;
    wait_core(600);
    u_far.lose_every = 0;

    audit_windows(4);
    drain(1500);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Run bad_acks: words out of range are dropped and counted
  // ---------------------------------------------------------------------------

  task automatic send_and_wait(logic [31:0] word);
    u_far.send_word(word);
    wait_core(6);
  endtask

  function automatic logic [31:0] ack_of(logic [15:0] seq);
    return {15'($urandom), 1'b0, seq};
  endfunction

  function automatic logic [31:0] nack_of(logic [15:0] seq);
    return {15'($urandom), 1'b1, seq};
  endfunction

  task automatic expect_link(int unsigned errors, int unsigned acks, int unsigned nacks,
                             int unsigned repeats, string what);
    if (u_sb.link.errors != errors || u_sb.link.acks != acks || u_sb.link.nacks != nacks
        || u_sb.link.repeats != repeats)
      fail($sformatf("bench model after %s: errors %0d acks %0d nacks %0d repeats %0d",
                     what, u_sb.link.errors, u_sb.link.acks, u_sb.link.nacks,
                     u_sb.link.repeats));
  endtask

  task automatic run_bad_acks();
    logic [15:0] oldest;
    logic [15:0] next;
    int unsigned errors;
    int unsigned acks;
    int unsigned nacks;
    int unsigned repeats;
    int unsigned replayed;
    step = "configure";
    u_far.ack_delay = 10;
    u_qm.answer_min = 1;
    u_qm.answer_max = 4;
    set_enable(0, 1'b1);
    set_enable(1, 1'b1);

    step = "nothing outstanding";
    send_and_wait(ack_of(0));
    send_and_wait(ack_of(16'hFFFF));
    send_and_wait(nack_of(1));
    send_and_wait(ack_of(16'h8000));
    wait_core(4);
    expect_link(3, 0, 0, 1, "words with nothing sent");

    step = "boundaries";
    add_backlog(0, 10);
    `WAIT_UNTIL(link_idle() && u_sb.link.next_new == 10, 200, "ten flits acknowledged")
    u_far.hold = 1;
    add_backlog(1, 20);
    `WAIT_UNTIL(u_sb.link.next_new == 30, 200, "twenty flits sent")
    wait_core(12);
    oldest   = u_sb.link.oldest;
    next     = u_sb.link.next_new;
    errors   = u_sb.link.errors;
    acks     = u_sb.link.acks;
    nacks    = u_sb.link.nacks;
    repeats  = u_sb.link.repeats;
    replayed = u_sb.link.flits_replayed;
    send_and_wait(ack_of(next));
    send_and_wait(ack_of(next + 100));
    send_and_wait(nack_of(next + 1));
    send_and_wait(ack_of(oldest - 2));
    send_and_wait(nack_of(oldest - 1));
    send_and_wait(ack_of(oldest - 1));
    send_and_wait(ack_of(next - 16'd2000));
    wait_core(4);
    expect_link(errors + 6, acks, nacks, repeats + 1, "out-of-range words");
    reg_expect(REG_FREE_ENTRIES, 32'(ENTRIES - 20), "FREE_ENTRIES after dropped words");

    step = "in range among bad words";
    u_far.send_ack(oldest + 4);
    wait_core(6);
    send_and_wait(ack_of(oldest + 2));
    send_and_wait({15'h7FFF, 1'b0, oldest + 16'd9});
    wait_core(4);
    expect_link(errors + 7, acks + 2, nacks, repeats + 1, "mixed words");
    reg_expect(REG_FREE_ENTRIES, 32'(ENTRIES - 10), "FREE_ENTRIES after two acks");

    step = "nack of S";
    u_far.send_nack(next);
    wait_core(30);
    if (u_sb.link.flits_replayed != replayed || u_sb.link.outstanding() != 0)
      fail("nack of S replayed flits or left flits outstanding");
    send_and_wait(nack_of(next));
    send_and_wait(ack_of(next - 1));
    send_and_wait(ack_of(next));
    wait_core(4);

    // The second nack of S finds nothing outstanding and is dropped
    expect_link(errors + 8, acks + 2, nacks + 1, repeats + 2, "nacks of S");
    if (u_sb.link.idle_nacks != 1)
      fail($sformatf("%0d nacks of S dropped while nothing was outstanding, 1 sent",
                     u_sb.link.idle_nacks));
    u_far.hold = 0;

    // R15: the far end repeats its last word after a quiet round trip
    step = "lost nack";
    u_far.repeat_idle = 100;
    u_far.drop_nack   = 1;
    add_backlog(0, 20);
    u_far.lose(u_sb.link.next_new + 5);
    `WAIT_UNTIL(u_far.words_dropped == 1, 200, "nack lost on the wire")
    `WAIT_UNTIL(link_idle(), 600, "recovery from a lost nack")

    // The window of queue 2 is 4 flits, and the one ack that covers them
    // is lost, so only the repeat can restart the queue
    step = "lost ack, window full";
    wait_core(RELEASE_SETTLE);
    set_rate(2, 17'h0_1000);
    set_srtt(64);
    wait_core(WINDOW_SETTLE);
    set_enable(2, 1'b1);
    u_far.ack_every   = 4;
    u_far.flush_after = 1000;
    u_far.drop_words  = 1;
    add_backlog(2, 8);
    `WAIT_UNTIL(u_far.words_dropped == 2, 300, "ack of a full window lost on the wire")
    wait_core(50);
    if (u_sb.grants[2] != 4)
      fail($sformatf("queue 2 took %0d grants with a window of 4 and no ack", u_sb.grants[2]));
    `WAIT_UNTIL(u_sb.grants[2] == 8 && link_idle(), 1200, "queue 2 restarted by a repeated ack")
    u_far.ack_every   = 1;
    u_far.flush_after = 8;
    set_enable(2, 1'b0);

    step = "lost last ack";
    u_far.hold = 1;
    add_backlog(1, 12);
    `WAIT_UNTIL(u_sb.expected.size() == 0 && u_qm.outstanding() == 0 && backlog_left() == 0,
                200, "twelve flits sent")
    wait_core(12);
    u_far.drop_words = 1;
    u_far.hold       = 0;
    `WAIT_UNTIL(u_far.words_dropped == 3, 200, "ack lost on the wire")
    `WAIT_UNTIL(link_idle(), 600, "recovery from a lost ack")
    wait_core(250);
    if (u_sb.link.repeats < repeats + 3)
      fail("an idle link repeated no ack of A-1");
    u_far.repeat_idle = 0;
    wait_core(RELEASE_SETTLE);
    errors = u_sb.link.errors;

    step = "bad words under traffic";
    u_far.ack_every = 1;
    set_backlog(0, ENDLESS);
    set_backlog(1, ENDLESS);
    wait_core(100);
    for (int i = 0; i < 24; i++) begin
      case (i % 4)
        0: u_far.send_word(ack_of(u_sb.link.oldest - 16'(300 + i)));
        1: u_far.send_word(ack_of(u_sb.link.next_new + 16'(200 + i)));
        2: u_far.send_word(nack_of(u_sb.link.next_new + 16'(500 + i)));
        default: u_far.send_word(nack_of(u_sb.link.oldest - 16'(1000 + i)));
      endcase
      wait_core(13 + i);
    end
    wait_core(10);
    if (u_sb.link.errors != errors + 24)
      fail($sformatf("%0d words counted as errors under traffic, 24 sent",
                     u_sb.link.errors - errors));

    drain(600);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Run gating: window limits, shaper rates, round robin
  // ---------------------------------------------------------------------------

  task automatic run_gating();
    int unsigned earlier [MAX_QUEUES];
    int          expected;
    int          low;
    int          position;
    int          last;
    int          taken;
    localparam int SHAPER_WINDOW  = 2048;
    localparam int LOW_RATE       = 16;
    localparam int LOW_RATE_SLACK = 8;

    // Windows with srtt at 20 cycles and no acks, so no sample moves it
    step = "window limits";
    u_far.hold      = 1;
    u_far.ack_delay = 10;
    u_qm.answer_min = 1;
    u_qm.answer_max = 4;
    set_srtt(20);
    set_burst(0, 8);
    for (int q = 0; q < 5; q++) begin
      set_rate(q, window_rate[q]);
      set_backlog(q, ENDLESS);
      u_sb.window_cap[q] = window_flits[q];
    end
    wait_core(WINDOW_SETTLE);
    for (int q = 0; q < 5; q++)
      set_enable(q, 1'b1);
    wait_core(300);
    for (int q = 0; q < 5; q++)
      if (u_sb.grants[q] != window_flits[q])
        fail($sformatf("queue %0d took %0d grants, its window is %0d",
                       q, u_sb.grants[q], window_flits[q]));
    reg_expect(REG_FREE_ENTRIES, 32'(ENTRIES - 38), "FREE_ENTRIES with windows full");
    for (int q = 0; q < 5; q++) begin
      u_sb.window_cap[q] = 0;
      set_enable(q, 1'b0);
    end
    u_far.hold = 0;
    `WAIT_UNTIL(link_idle(), 300, "windows acknowledged")
    wait_core(RELEASE_SETTLE);

    // R5: srtt at its floor, and a rate whose product rounds to zero
    step = "srtt zero";
    set_srtt(0);
    reg_expect(REG_SRTT, 32'(SRTT_ONE), "SRTT after SRTT_INIT 0");
    set_backlog(5, 6);
    set_enable(5, 1'b1);
    `WAIT_UNTIL(u_sb.grants[5] == 6 && link_idle(), 600, "six flits at srtt 1.0")

    step = "low rate at srtt 1";
    set_srtt(0);
    set_rate(6, 17'h0040);
    wait_core(WINDOW_SETTLE);
    u_sb.window_cap[6] = 1;
    set_backlog(6, 4);
    set_enable(6, 1'b1);
    `WAIT_UNTIL(u_sb.grants[6] == 4 && link_idle(), 600, "four flits at rate 1/1024")

    step = "low rate at srtt 400";
    set_srtt(400);
    set_rate(7, 17'h0040);
    wait_core(WINDOW_SETTLE);
    u_sb.window_cap[7] = 1;
    set_backlog(7, 2);
    set_enable(7, 1'b1);
    `WAIT_UNTIL(u_sb.grants[7] == 2 && link_idle(), 600, "two flits at rate 1/1024")
    step = "rate 1/65536 at srtt 1";
    set_srtt(0);
    set_rate(8, 17'h0_0001);
    wait_core(WINDOW_SETTLE);
    u_sb.window_cap[8] = 1;
    set_backlog(8, 2);
    set_enable(8, 1'b1);
    `WAIT_UNTIL(u_sb.grants[8] == 2 && link_idle(), 600, "two flits at rate 1/65536")
    u_sb.window_cap[6] = 0;
    u_sb.window_cap[7] = 0;
    u_sb.window_cap[8] = 0;
    for (int q = 5; q < 9; q++)
      set_enable(q, 1'b0);

    // Rates below the line rate, each queue held to its own
    // A steady round trip keeps the windows from limiting the rates
    step = "shaper rates";
    u_far.ack_delay = 20;
    u_qm.answer_min = 2;
    u_qm.answer_max = 2;
    set_srtt(64);
    for (int q = 0; q < 4; q++) begin
      set_rate(q, shaper_rate[q]);
      set_burst(q, shaper_burst[q]);
      set_backlog(q, ENDLESS);
    end
    for (int q = 0; q < 4; q++)
      set_enable(q, 1'b1);
    wait_core(300);
    for (int q = 0; q < 4; q++)
      earlier[q] = u_sb.grants[q];
    wait_core(SHAPER_WINDOW);
    for (int q = 0; q < 4; q++) begin
      int taken;
      int slack;
      taken    = u_sb.grants[q] - earlier[q];
      expected = int'((longint'(shaper_rate[q]) * SHAPER_WINDOW) >> 16);
      slack    = acting_depth(8'(shaper_burst[q])) / RATE_ONE + 2;
      low      = expected - slack - 2;
      // A one-flit bucket drops tokens while round robin serves others
      if (acting_depth(8'(shaper_burst[q])) == RATE_ONE)
        low = expected * 3 / 4;
      if (taken > expected + slack || taken < low)
        fail($sformatf("queue %0d at rate 0x%05h took %0d grants in %0d cycles, %0d expected",
                       q, shaper_rate[q], taken, SHAPER_WINDOW, expected));
    end
    stop_traffic();
    `WAIT_UNTIL(backlog_left() == 0 && link_idle(), 600, "shaped queues acknowledged")
    for (int q = 0; q < 4; q++)
      set_enable(q, 1'b0);

    // Every queue below the line rate, so each bucket bit counts
    step = "every queue shaped";
    for (int q = 0; q < num_queues; q++) begin
      set_rate(q, spread_rate(q, num_queues, 64'h0_CCCC));
      set_burst(q, 8'd2);
      set_backlog(q, ENDLESS);
    end
    for (int q = 0; q < num_queues; q++)
      set_enable(q, 1'b1);
    wait_core(300);
    for (int q = 0; q < num_queues; q++)
      earlier[q] = u_sb.grants[q];
    wait_core(SHAPER_WINDOW);
    for (int q = 0; q < num_queues; q++) begin
      int taken;
      taken    = u_sb.grants[q] - earlier[q];
      expected = int'((longint'(queue_rate[q]) * SHAPER_WINDOW) >> 16);
      if (taken > expected + 4 || taken < expected - 6)
        fail($sformatf("queue %0d at rate 0x%05h took %0d grants in %0d cycles, %0d expected",
                       q, queue_rate[q], taken, SHAPER_WINDOW, expected));
    end
    stop_traffic();
    `WAIT_UNTIL(backlog_left() == 0 && link_idle(), 600, "shaped queues acknowledged")
    for (int q = 0; q < num_queues; q++)
      set_enable(q, 1'b0);

    // Each queue alone with 1 to 5 flits: grants in consecutive cycles and
    // never one more than the queue manager holds
    step = "count edges";
    for (int q = 0; q < num_queues; q++) begin
      set_rate(q, 17'h1_0000);
      set_burst(q, 8'd8);
    end
    for (int q = 0; q < num_queues; q++)
      set_enable(q, 1'b1);
    for (int q = 0; q < num_queues; q++)
      for (int flits = 1; flits <= 5; flits++) begin
        u_sb.clear_grant_log();
        u_sb.log_grants = 1;
        add_backlog(q, flits);
        wait_core(16);
        u_sb.log_grants = 0;
        if (u_sb.grant_log.size() != flits)
          fail($sformatf("queue %0d with %0d flits took %0d grants", q, flits,
                         u_sb.grant_log.size()));
        foreach (u_sb.grant_log[i])
          if (u_sb.grant_log[i] != q || u_sb.grant_log_cycle[i] != u_sb.grant_log_cycle[0] + i)
            fail($sformatf("queue %0d with %0d flits was not granted in %0d consecutive cycles",
                           q, flits, flits));
      end
    `WAIT_UNTIL(link_idle(), 200, "count-edge flits acknowledged")

    // Each queue alone from a bucket deeper than 64 flits, acks held. Over
    // 220 cycles from its first grant it takes its burst plus 110 flits.
    step = "deep buckets";
    u_far.hold = 1;
    wait_core(RELEASE_SETTLE);
    set_srtt(600);
    for (int q = 0; q < num_queues; q++)
      set_enable(q, 1'b0);
    for (int q = 0; q < num_queues; q++) begin
      set_rate(q, 17'h0_8000);
      set_burst(q, 8'(72 + q));
    end
    wait_core(200);
    for (int q = 0; q < num_queues; q++) begin
      set_srtt(600);
      wait_core(WINDOW_SETTLE);
      u_sb.clear_grant_log();
      u_sb.log_grants = 1;
      set_backlog(q, ENDLESS);
      set_enable(q, 1'b1);
      wait_core(260);
      set_enable(q, 1'b0);
      u_sb.log_grants = 0;
      stop_traffic();
      taken = 0;
      foreach (u_sb.grant_log_cycle[i])
        if (u_sb.grant_log_cycle[i] < u_sb.grant_log_cycle[0] + 220)
          taken++;
      expected = 72 + q + 110;
      if (taken < expected - 2 || taken > expected + 2)
        fail($sformatf("queue %0d with burst %0d took %0d grants in 220 cycles, %0d expected",
                       q, 72 + q, taken, expected));
      `WAIT_UNTIL(u_qm.outstanding() == 0 && u_sb.expected.size() == 0, 100, "deep-bucket flits sent")
      u_far.hold = 0;
      `WAIT_UNTIL(link_idle(), 300, "deep-bucket flits acknowledged")
      wait_core(ENTRIES / 4);
      u_far.hold = 1;
    end
    u_far.hold = 0;
    set_srtt(64);

    // Round robin from the queue after the last one granted
    step = "round robin";
    for (int i = 0; i < 4; i++) begin
      set_rate(round_robin[i], 17'h1_0000);
      set_burst(round_robin[i], 8'd4);
      set_enable(round_robin[i], 1'b1);
    end
    u_sb.clear_grant_log();
    last = u_sb.last_queue;
    u_sb.log_grants = 1;
    for (int i = 0; i < 4; i++)
      set_backlog(round_robin[i], ENDLESS);
    wait_core(120);
    u_sb.log_grants = 0;
    position = 0;
    for (int i = 3; i >= 0; i--)
      if (round_robin[i] > last)
        position = i;
    foreach (u_sb.grant_log[i]) begin
      if (u_sb.grant_log[i] != round_robin[position])
        fail($sformatf("grant %0d went to queue %0d, round robin gives %0d",
                       i, u_sb.grant_log[i], round_robin[position]));
      position = (position + 1) % 4;
    end
    if (u_sb.grant_log.size() < 100)
      fail($sformatf("%0d grants in 120 cycles on four full-rate queues", u_sb.grant_log.size()));

    // Queue q at 16 + q units of 2^-16 flits per cycle with a one-flit
    // bucket takes one grant from its full bucket. It must take its second
    // as soon as the model's bucket holds a flit again, 1,681 to 4,096
    // cycles later, so that every low rate bit shows in the grant time.
    step = "lowest rates";
    stop_traffic();
    `WAIT_UNTIL(backlog_left() == 0 && link_idle(), 600, "round-robin flits acknowledged")
    for (int q = 0; q < num_queues; q++) begin
      set_enable(q, 1'b0);
      set_burst(q, 8'd1);
      set_rate(q, 17'(LOW_RATE + q));
      set_backlog(q, 2);
      earlier[q] = u_sb.grants[q];
    end
    fork
      for (int q = 0; q < num_queues; q++)
        set_enable(q, 1'b1);
      begin
        int unsigned refilled [MAX_QUEUES];
        bit          done [MAX_QUEUES];
        int          left;
        int          waited;
        for (int q = 0; q < num_queues; q++) begin
          refilled[q] = 0;
          done[q]     = 0;
        end
        left   = num_queues;
        waited = 0;
        while (left > 0) begin
          @(negedge core_clk);
          waited++;
          if (waited > 8000)
            fail($sformatf("%0d queues at the lowest rates still wait for their second grant", left));
          for (int q = 0; q < num_queues; q++) begin
            taken = u_sb.grants[q] - earlier[q];
            if (taken == 1 && refilled[q] == 0 && u_sb.bucket[q] >= RATE_ONE)
              refilled[q] = cycle;
            if (taken == 2 && !done[q]) begin
              if (refilled[q] == 0 || cycle > refilled[q] + LOW_RATE_SLACK)
                fail($sformatf("queue %0d at rate 0x%05h took its second grant in cycle %0d, its bucket held a flit from cycle %0d",
                               q, LOW_RATE + q, cycle, refilled[q]));
              done[q] = 1;
              left--;
            end
          end
        end
      end
    join

    drain(800);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Run full_rate: one queue at rate 1.0 and burst 2 for over 65,536 cycles
  // ---------------------------------------------------------------------------

  // Lone flits at the end of the first lap, each sent with SRTT loaded far
  // above its round trip
  localparam logic [15:0] LAP_PROBE [3] = '{16'd65024, 16'd65535, 16'd0};
  localparam logic [15:0] LAP_SRTT      = 16'd5000;

  task automatic run_full_rate();
    int unsigned first;
    int unsigned granted;
    int unsigned errors;
    int unsigned flits;
    int          window_queue;
    logic [31:0] srtt;
    logic [15:0] seq;
    localparam int WINDOW           = 65_600;
    localparam int COALESCED_SETTLE = 1500;
    localparam int COALESCED_WINDOW = 2000;
    step = "configure";
    u_far.ack_delay = 8;
    u_qm.answer_min = 3;
    u_qm.answer_max = 3;
    u_qm.packet_max = 16;
    set_rate(0, 17'h1_0000);
    set_burst(0, 8'd2);
    set_enable(0, 1'b1);

    // The nack of 0 starts a replay of flits 0 to 3, and the ack of 3 at the
    // next edge ends it after its one read. The release walk then frees 0
    // to 3 in two steps of two entries.
    step = "ack that ends a replay after one read";
    u_far.hold = 1;
    add_backlog(0, 4);
    `WAIT_UNTIL(u_sb.link.next_new == 16'd4 && u_qm.outstanding() == 0, 100, "flits 0 to 3 sent")
    wait_core(12);
    u_far.send_word(32'h0001_0000);
    u_far.send_word(32'h0000_0003);
    u_far.unacked = 0;
    `WAIT_UNTIL(u_sb.link.oldest == 16'd4 && u_sb.link.flits_replayed == 1, 40, "flit 0 replayed")
    wait_core(RELEASE_SETTLE);
    if (u_sb.link.flits_replayed != 1 || u_sb.run_seq != 16'd0)
      fail($sformatf("replay from 0 ended by an ack at the next edge sent %0d flits from %0d",
                     u_sb.link.flits_replayed, u_sb.run_seq));
    u_far.hold = 0;
    set_backlog(0, ENDLESS);

    // Words out of range while S passes 32,768, with acks for every second
    // flit so that each word finds a free cycle on the ack port. A flit is
    // lost near S = 4,096, 12,288, 20,480 and 28,672, so that a replay runs
    // in each of the first four eighths of the sequence space.
    step = "out-of-range words as S grows";
    u_far.ack_every = 2;
    errors = u_sb.link.errors;
    for (int i = 0; i < 540; i++) begin
      wait_core(64);
      if (i % 128 == 64)
        u_far.lose(u_sb.link.next_new + 16'd16);
      case (i % 4)
        0: u_far.send_word(ack_of(u_sb.link.next_new + 16'(100 + i % 50)));
        1: u_far.send_word(ack_of(u_sb.link.oldest - 16'(300 + i % 100)));
        2: u_far.send_word(nack_of(u_sb.link.next_new + 16'(60 + i % 30)));
        default: u_far.send_word(nack_of(u_sb.link.oldest - 16'(2 + i % 500)));
      endcase
    end
    wait_core(20);
    if (u_sb.link.errors - errors != 540)
      fail($sformatf("%0d of 540 out-of-range words counted", u_sb.link.errors - errors));
    if (u_far.losses != 4)
      fail($sformatf("%0d of 4 flits lost as S grows", u_far.losses));
    note($sformatf("out-of-range words sent up to sequence %0d", u_sb.link.next_new));

    // The replay of flit 0 ended below flit 1, and sequence numbers 64,513
    // to 0 lie less than 1,024 below it modulo 2^16. Their acks must give
    // samples all the same.
    step = "lone acks at the end of the first lap";
    `WAIT_UNTIL(u_sb.link.next_grant == LAP_PROBE[0] - 16'd3, 40_000, "grant of flit 65,020")
    stop_traffic();
    foreach (LAP_PROBE[i]) begin
      `WAIT_UNTIL(backlog_left() == 0 && link_idle(), 800, "quiet link before a lone flit")
      if (u_sb.link.next_new != LAP_PROBE[i]) begin
        add_backlog(0, int'(LAP_PROBE[i] - u_sb.link.next_new));
        `WAIT_UNTIL(backlog_left() == 0 && link_idle(), 1200, "quiet link before a lone flit")
      end
      wait_core(RELEASE_SETTLE);
      set_srtt(LAP_SRTT);
      u_sb.track_srtt = 1;
      send_one(seq);
      `WAIT_UNTIL(link_idle(), 200, "lone flit acknowledged")
      wait_core(RELEASE_SETTLE);
      expect_srtt($sformatf("after the lone ack of flit %0d, loaded with 0x%05h", seq,
                            srtt_load(LAP_SRTT)), srtt);
      u_sb.track_srtt = 0;
      note($sformatf("SRTT 0x%05h after the lone ack of flit %0d, model 0x%05h..0x%05h",
                     srtt, seq, u_sb.srtt_low, u_sb.srtt_high));
    end
    set_srtt(64);
    u_far.ack_every = 1;

    // Queue 0 has taken every grant of the first lap and the window runs on
    // another queue, so that two grant counters carry into bit 16
    step = "grant counter after the first lap";
    if (u_sb.grants[0] < 32'h1_0000)
      fail($sformatf("queue 0 took %0d grants in the first lap", u_sb.grants[0]));
    reg_expect(reg_grants(0), u_sb.grants[0], "Q_GRANTS(0) after the first lap");
    window_queue = num_queues - 3;
    set_rate(window_queue, 17'h1_0000);
    set_burst(window_queue, 8'd2);
    set_enable(window_queue, 1'b1);
    set_backlog(window_queue, ENDLESS);
    wait_core(400);

    step = "window";
    first = u_sb.grants[window_queue];
    wait_core(WINDOW);
    granted = u_sb.grants[window_queue] - first;
    if (granted != WINDOW)
      fail($sformatf("%0d grants in %0d cycles at rate 1.0, %0d missed",
                     granted, WINDOW, WINDOW - granted));
    note($sformatf("%0d grants in %0d cycles, sequence now %0d",
                   granted, WINDOW, u_sb.link.next_new));

    // One ack per 32 flits. The window must cover the oldest entry of each
    // ack, which waits up to 31 cycles longer than the entry named.
    step = "coalesced acks";
    u_far.ack_delay   = 40;
    u_far.ack_every   = 32;
    u_far.coalesce    = 1;
    u_far.flush_after = 16;
    u_far.repeat_idle = 200;
    set_srtt(64);
    u_sb.track_srtt   = 1;
    wait_core(COALESCED_SETTLE);
    first = u_sb.east_flits;
    wait_core(COALESCED_WINDOW);
    flits = u_sb.east_flits - first;
    $display("coalesced acks egress_gbps %.3f (%0d flits in %0d cycles)",
             gbps(flits, COALESCED_WINDOW), flits, COALESCED_WINDOW);
    if (flits != COALESCED_WINDOW)
      fail($sformatf("one queue with one ack per 32 flits carried %.3f Gb/s, the line rate is %.3f",
                     gbps(flits, COALESCED_WINDOW), gbps(COALESCED_WINDOW, COALESCED_WINDOW)));
    reg_read(REG_SRTT, srtt);
    u_sb.track_srtt = 0;
    if (srtt + SRTT_ONE < u_sb.srtt_low || srtt > u_sb.srtt_high + SRTT_ONE)
      fail($sformatf("SRTT reads 0x%05h with coalesced acks, the bench bounds it to 0x%05h..0x%05h",
                     srtt, u_sb.srtt_low, u_sb.srtt_high));
    note($sformatf("SRTT %0d cycles with coalesced acks", srtt / SRTT_ONE));

    drain(400);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Run backpressure: MAC ready patterns
  // ---------------------------------------------------------------------------

  task automatic run_backpressure();
    int unsigned ready_before;
    int unsigned idle_before;
    int unsigned sent_before;
    int unsigned ready;
    step = "configure";
    u_far.ack_delay = 30;
    u_qm.answer_min = 1;
    u_qm.answer_max = ANSWER_LIMIT;
    u_mac.pattern   = READY_TWO_OF_THREE;
    for (int q = 0; q < 4; q++) begin
      set_backlog(q, ENDLESS);
      set_enable(q, 1'b1);
    end

    step = "ready two cycles in three";
    wait_core(300);
    ready_before = u_sb.ready_cycles;
    idle_before  = u_sb.east_idle_ready;
    sent_before  = u_sb.east_flits;
    wait_core(1500);
    ready = u_sb.ready_cycles - ready_before;
    if (u_sb.east_idle_ready != idle_before || u_sb.east_flits - sent_before != ready)
      fail($sformatf("%0d flits in %0d ready cycles", u_sb.east_flits - sent_before, ready));

    step = "random ready with nacks";
    u_mac.pattern     = READY_RANDOM;
    u_mac.low_percent = 35;
    u_far.lose_every  = 180;
    wait_core(2000);

    step = "short replays under stalls";
    u_mac.low_percent = 50;
    u_far.lose_every  = 30;
    wait_core(2000);

    step = "long stalls";
    u_mac.pattern    = READY_STALLS;
    u_far.lose_every = 250;
    wait_core(1500);
    u_far.lose_every = 0;
    if (u_far.losses < 8)
      fail($sformatf("only %0d flits were lost under backpressure", u_far.losses));

    u_mac.pattern = READY_ALWAYS;
    audit_windows(4);
    drain(1500);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Run oversubscribed: windows far beyond the buffer
  // ---------------------------------------------------------------------------

  task automatic run_oversubscribed();
    int unsigned most;
    int unsigned replayed;
    step = "configure";
    u_far.ack_delay = 1100;
    u_qm.answer_min = 1;
    u_qm.answer_max = ANSWER_LIMIT;
    set_srtt(600);
    for (int q = 0; q < num_queues; q++)
      set_rate(q, 17'h0_4000);
    for (int q = 0; q < num_queues; q++) begin
      set_backlog(q, ENDLESS);
      set_enable(q, 1'b1);
    end

    step = "buffer full";
    most = 0;
    repeat (1600) begin
      wait_core(1);
      if (u_sb.link.reserved() > most)
        most = u_sb.link.reserved();
    end
    if (most != ENTRIES)
      fail($sformatf("at most %0d entries in use, %0d expected", most, ENTRIES));

    step = "nack with the buffer full";
    u_far.lose(u_sb.link.next_new + 5);
    `WAIT_UNTIL(u_far.losses == 1, 200, "lost flit")
    `WAIT_UNTIL(u_sb.link.nacks == 1, 1200, "nack")
    wait_core(300);

    // A nack of A with all 1,024 entries held replays every one of them
    step = "replay of the whole buffer";
    stop_traffic();
    `WAIT_UNTIL(backlog_left() == 0 && link_idle(), 4000, "quiet link")
    wait_core(ENTRIES / 2);
    u_far.ack_delay = 40;
    u_far.hold      = 1;
    set_srtt(2048);
    for (int q = 0; q < num_queues; q++)
      set_backlog(q, ENDLESS);
    `WAIT_UNTIL(u_sb.link.outstanding() == ENTRIES, 1500, "1,024 flits held")
    wait_core(12);
    replayed = u_sb.link.flits_replayed;
    nack_and_wait(u_sb.link.oldest, 1200);
    if (u_sb.link.flits_replayed - replayed != ENTRIES || u_sb.run_length != ENTRIES)
      fail($sformatf("nack of A with 1,024 flits held replayed %0d, %0d in a row",
                     u_sb.link.flits_replayed - replayed, u_sb.run_length));
    replayed = u_sb.link.flits_replayed;
    nack_and_wait(u_sb.link.oldest + 1, 1200);
    if (u_sb.link.flits_replayed - replayed != ENTRIES - 1)
      fail($sformatf("nack of A+1 with 1,024 flits held replayed %0d",
                     u_sb.link.flits_replayed - replayed));

    // The oldest entry moves on by one per trial, so that it lies once in
    // each of the four banks. An ack frees it, the one new flit that this
    // admits fills the buffer again, written just before the oldest entry,
    // and a nack of the new oldest replays all 1,024 entries.
    step = "replay of the whole buffer from each bank";
    for (int trial = 0; trial < 4; trial++) begin
      logic [15:0] oldest;
      oldest = u_sb.link.oldest;
      u_far.send_ack(oldest);
      `WAIT_UNTIL(u_sb.link.oldest == oldest + 1 && u_sb.link.outstanding() == ENTRIES
                  && u_sb.expected.size() == 0, 200, "buffer filled again by one new flit")
      wait_core(12);
      replayed = u_sb.link.flits_replayed;
      nack_and_wait(u_sb.link.oldest, 1200);
      if (u_sb.link.flits_replayed - replayed != ENTRIES || u_sb.run_length != ENTRIES)
        fail($sformatf("nack of %0d with 1,024 flits held replayed %0d, %0d in a row",
                       oldest + 1, u_sb.link.flits_replayed - replayed, u_sb.run_length));
    end
    u_far.hold = 0;

    audit_windows(num_queues);
    drain(4000);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Run one_queue: one queue at full rate, slowest queue manager
  // ---------------------------------------------------------------------------

  task automatic run_one_queue();
    int unsigned first;
    int unsigned flits;
    real         rate;
    logic [31:0] srtt;
    localparam int WINDOW = 2000;
    step = "configure";
    u_far.ack_delay = 60;
    u_qm.answer_min = ANSWER_LIMIT;
    u_qm.answer_max = ANSWER_LIMIT;
    u_sb.track_srtt = 1;
    set_backlog(0, ENDLESS);
    set_enable(0, 1'b1);
    wait_core(800);

    step = "window";
    first = u_sb.east_flits;
    wait_core(WINDOW);
    flits = u_sb.east_flits - first;
    rate  = gbps(flits, WINDOW);
    $display("one_queue egress_gbps %.3f (%0d flits in %0d cycles)", rate, flits, WINDOW);
    if (flits != WINDOW)
      fail($sformatf("one queue carried %.3f Gb/s, the line rate is %.3f",
                     rate, gbps(WINDOW, WINDOW)));

    // R18: a steady sample is reached exactly, a whole number of cycles
    step = "steady srtt";
    reg_read(REG_SRTT, srtt);
    if (srtt % SRTT_ONE != 0 || srtt + SRTT_ONE < u_sb.srtt_low || srtt > u_sb.srtt_high + SRTT_ONE)
      fail($sformatf("SRTT reads 0x%05h after a steady round trip, the bench bounds it to 0x%05h..0x%05h",
                     srtt, u_sb.srtt_low, u_sb.srtt_high));
    note($sformatf("steady SRTT %0d cycles", srtt / SRTT_ONE));

    // R17: a product above the buffer leaves the limit at the free entries
    step = "srtt above the buffer";
    u_sb.track_srtt = 0;
    u_far.hold      = 1;
    wait_core(200);
    set_srtt(2048);
    `WAIT_UNTIL(u_sb.link.reserved() == ENTRIES, 1500, "all 1,024 entries in use at SRTT_INIT 2048")

    drain(1500);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Run timestamp_wrap: round trips across the 16-bit timestamp wrap
  // ---------------------------------------------------------------------------

  localparam int          WRAP        = 65_536;
  localparam logic [16:0] WRAP_RATE   = 17'h0_0200;
  localparam int          WRAP_WINDOW = 300;

  // One flit on queue 0, returned once the east port has taken it
  task automatic send_one(output logic [15:0] seq);
    seq = u_sb.link.next_new;
    add_backlog(0, 1);
    `WAIT_UNTIL(u_sb.link.next_new == seq + 16'd1, 200, "flit sent")
  endtask

  task automatic expect_srtt(input string what, output logic [31:0] srtt);
    reg_read(REG_SRTT, srtt);
    if (srtt + SRTT_ONE < u_sb.srtt_low || srtt > u_sb.srtt_high + SRTT_ONE)
      fail($sformatf("SRTT reads 0x%05h %s, the model bounds it to 0x%05h..0x%05h after a sample of %0d..%0d cycles",
                     srtt, what, u_sb.srtt_low, u_sb.srtt_high, u_sb.sample_low, u_sb.sample_high));
  endtask

  // With acks held, queue 1 takes exactly the window that the model gives
  // for the SRTT read back
  task automatic expect_window(input logic [31:0] srtt, output int unsigned window);
    int unsigned earlier;
    window  = window_limit(ENTRIES, 0, WRAP_RATE, 19'(srtt));
    earlier = u_sb.grants[1];
    u_far.hold         = 1;
    u_sb.window_cap[1] = window;
    set_backlog(1, ENDLESS);
    set_enable(1, 1'b1);
    wait_core(WRAP_WINDOW);
    if (u_sb.grants[1] - earlier != window)
      fail($sformatf("queue 1 at rate 0x%05h took %0d grants at SRTT 0x%05h, the model's window is %0d",
                     WRAP_RATE, u_sb.grants[1] - earlier, srtt, window));
    set_enable(1, 1'b0);
    stop_traffic();
    u_sb.window_cap[1] = 0;
    u_far.hold         = 0;
    `WAIT_UNTIL(link_idle(), 400, "window acknowledged")
    wait_core(RELEASE_SETTLE);
  endtask

  task automatic run_timestamp_wrap();
    logic [15:0] held;
    logic [15:0] previous;
    logic [31:0] srtt;
    logic [31:0] srtt_before;
    int unsigned first;
    int unsigned samples;
    int unsigned window_before;
    int unsigned window_after;
    localparam int CHAIN_HOLD = 2_600;
    localparam int LONG_HOLD  = WRAP + 400;

    step = "configure";
    u_far.ack_delay = 16;
    u_qm.answer_min = 1;
    u_qm.answer_max = 4;
    set_burst(1, 8'd255);
    set_enable(0, 1'b1);
    set_srtt(1000);
    u_sb.track_srtt = 1;

    // The bench cannot see where the design's timestamp wraps. Each flit is
    // held until the next one has been granted, so the holds overlap and
    // together span more than 65,536 cycles, and at least one of them is
    // granted before the wrap and released after it.
    step = "round trips across the timestamp wrap";
    u_far.hold = 1;
    first      = cycle;
    samples    = 0;
    send_one(held);
    while (cycle - first < WRAP + CHAIN_HOLD) begin
      int hold;
      hold = CHAIN_HOLD + 97 * (samples % 7);
      wait_core(hold / 2);
      previous = held;
      send_one(held);
      wait_core(hold / 2);
      u_far.send_ack(previous);
      `WAIT_UNTIL(u_sb.link.oldest == held, 20, "ack judged")
      wait_core(RELEASE_SETTLE);
      samples++;
      expect_srtt($sformatf("after round trip %0d", samples), srtt);
    end
    u_far.hold = 0;
    `WAIT_UNTIL(link_idle(), 200, "last held flit acknowledged")
    wait_core(RELEASE_SETTLE);
    samples++;
    expect_srtt("after the last round trip", srtt);
    note($sformatf("%0d round trips of %0d to %0d cycles over %0d cycles, SRTT 0x%05h",
                   samples, CHAIN_HOLD, CHAIN_HOLD + 97 * 6, cycle - first, srtt));

    step = "window after the wrap";
    set_rate(1, WRAP_RATE);
    wait_core(WINDOW_SETTLE);
    expect_window(srtt, window_before);

    // The MAC may hold ready low for any time. A round trip of 65,536
    // cycles or more is sampled modulo 2^16, far below its true length.
    step = "flit held behind the MAC for over 65,536 cycles";
    expect_srtt("before the long stall", srtt_before);
    u_mac.pattern = READY_NEVER;
    held = u_sb.link.next_grant;
    add_backlog(0, 1);
    `WAIT_UNTIL(u_sb.link.next_grant == held + 1, 100, "grant of the held flit")
    wait_core(LONG_HOLD);
    u_mac.pattern = READY_ALWAYS;
    `WAIT_UNTIL(link_idle(), 200, "held flit acknowledged")
    wait_core(RELEASE_SETTLE);
    expect_srtt($sformatf("after a round trip of over %0d cycles", LONG_HOLD), srtt);
    note($sformatf("SRTT 0x%05h before the long stall and 0x%05h after it, model sample %0d..%0d cycles",
                   srtt_before, srtt, u_sb.sample_low, u_sb.sample_high));

    step = "window after the long stall";
    expect_window(srtt, window_after);
    note($sformatf("queue 1 at rate 0x%05h: window %0d after the wrap, %0d after the long stall",
                   WRAP_RATE, window_before, window_after));

    drain(600);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Run replay_samples: no round-trip sample from entries read for a replay
  // ---------------------------------------------------------------------------

  // Each nack replays the 67 flits of one round trip, so the replay from
  // the first loss ends at 118, more than 1,024 entries below the second
  // loss
  localparam logic [15:0] FIRST_LOSS   = 16'd52;
  localparam logic [15:0] SECOND_LOSS  = 16'd1145;
  localparam int          SKIPPED_ACKS = 7;

  // Restart of a replay below the entries that its first pass has read
  localparam logic [15:0] RESTART_SRTT  = 16'd5000;
  localparam int          RESTART_STALL = 40;

  task automatic run_replay_samples();
    logic [31:0] steady;
    logic [31:0] srtt;
    int unsigned samples;
    int unsigned skips;
    int unsigned reads;
    int unsigned losses;
    logic [15:0] first;
    int unsigned replayed;
    int unsigned restart;
    step = "configure";
    losses            = u_far.losses;
    u_far.ack_delay   = 64;
    u_far.ack_every   = 10;
    u_far.flush_after = 16;
    u_sb.track_srtt   = 1;
    u_far.lose(FIRST_LOSS);

    // SRTT starts above the round trip, so the window never holds the
    // queue below rate 1.0 and each replay spans a whole round trip
    set_srtt(100);
    set_backlog(0, ENDLESS);
    set_enable(0, 1'b1);

    step = "replay from the first loss";
    `WAIT_UNTIL(u_far.losses == losses + 1, 400, "loss of the first flit")
    u_far.lose(SECOND_LOSS);
    `WAIT_UNTIL(u_sb.link.nacks == 1 && !u_sb.link.owed, 400, "replay from the first loss")
    note($sformatf("replay of %0d flits from %0d", u_sb.run_length, u_sb.run_seq));

    // The acks of 1154 to 1214 each free an entry read for the replay
    // first, so SRTT must hold through them
    step = "acks of entries read for the replay from the second loss";
    `WAIT_UNTIL(u_sb.link.nacks == 2, 2000, "nack of the second loss")
    `WAIT_UNTIL(cycle >= u_sb.sample_sampled + RELEASE_SETTLE, 2 * RELEASE_SETTLE,
                "last sample before the nack")
    samples = u_sb.srtt_samples;
    skips   = u_sb.srtt_skips;
    expect_srtt("before the acks of replayed entries", steady);
    reads = 0;
    while (u_sb.srtt_samples == samples) begin
      reg_read(REG_SRTT, srtt);
      if (u_sb.srtt_samples != samples)
        break;
      reads++;
      if (srtt != steady)
        fail($sformatf("SRTT moved from 0x%05h to 0x%05h through %0d acks of entries read for the replay from %0d, which give no sample",
                       steady, srtt, u_sb.srtt_skips - skips, SECOND_LOSS));
      if (reads > 40)
        fail("no sample after the acks of replayed entries");
    end
    if (u_sb.run_seq != SECOND_LOSS || u_sb.srtt_skips - skips < SKIPPED_ACKS)
      fail($sformatf("replay of %0d flits from %0d and %0d acks of replayed entries, expected a replay from %0d and %0d acks",
                     u_sb.run_length, u_sb.run_seq, u_sb.srtt_skips - skips, SECOND_LOSS,
                     SKIPPED_ACKS));
    note($sformatf("SRTT 0x%05h in %0d reads through %0d acks of entries replayed from %0d to %0d",
                   steady, reads + 1, u_sb.srtt_skips - skips, u_sb.run_seq,
                   u_sb.run_seq + 16'(u_sb.run_length) - 16'd1));

    step = "samples after the replay";
    wait_core(400);
    drain(600);
    expect_srtt("after the drain", srtt);

    // A nack restarts a replay 20 entries above its start, below what the
    // first pass has read, and a MAC stall stops the restarted pass after
    // its first reads. An ack then moves the standing pointer onto an entry
    // read by the first pass, and the next ack releases that entry first.
    // Neither ack gives a sample, so SRTT keeps the value loaded.
    step = "acks of replayed entries while a restarted replay stands";
    u_far.hold = 1;
    set_srtt(RESTART_SRTT);
    u_sb.track_srtt = 1;
    wait_core(WINDOW_SETTLE);
    first = u_sb.link.next_new;
    add_backlog(0, 200);
    `WAIT_UNTIL(u_sb.link.next_new == first + 16'd200 && u_sb.expected.size() == 0, 600,
                "200 flits held")
    wait_core(12);
    replayed = u_sb.link.flits_replayed;
    u_far.send_nack(first);
    wait_replayed(replayed + 60);
    restart = cycle + 4;
    send_at(nack_of(first + 16'd20), restart);
    wait_core(1);
    u_mac.script  = 1'b0;
    u_mac.pattern = READY_SCRIPT;
    wait_core(4);
    u_far.send_ack(first + 16'd30);
    wait_core(4);
    u_far.send_ack(first + 16'd40);
    wait_core(RESTART_STALL);
    u_mac.pattern = READY_ALWAYS;
    `WAIT_UNTIL(!u_sb.link.owed, 400, "end of the restarted replay")
    wait_core(RELEASE_SETTLE);
    expect_srtt("after acks of replayed entries while a restarted replay stood", srtt);
    if (srtt != 32'(srtt_load(RESTART_SRTT)) || u_sb.link.oldest != first + 16'd41)
      fail($sformatf("SRTT 0x%05h and A %0d after acks up to %0d under a restarted replay",
                     srtt, u_sb.link.oldest, first + 16'd40));
    u_sb.track_srtt = 0;
    u_far.hold      = 0;
    `WAIT_UNTIL(link_idle(), 600, "restarted block acknowledged")

    drain(600);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Run registers: map, access rules and counters
  // ---------------------------------------------------------------------------

  // Cycles between the two trials of the odd release walk
  localparam int ODD_TRIAL_GAP = 4096;

  function automatic int unsigned bench_count(logic [11:0] address);
    case (address)
      REG_FLITS_SENT:     return u_sb.link.flits_sent;
      REG_FLITS_REPLAYED: return u_sb.link.flits_replayed;
      REG_ACKS:           return u_sb.link.acks;
      REG_NACKS:          return u_sb.link.nacks;
      REG_PROTO_ERRORS:   return u_sb.link.errors;
      default:            return u_sb.grants[(address - 12'h10C) / 16];
    endcase
  endfunction

  // A counter counts within 8 cycles of its event, and a read may see
  // either side of an increment
  task automatic check_read_while_counting(logic [11:0] address, string what);
    int unsigned low;
    logic [31:0] data;
    low = bench_count(address);
    wait_core(10);
    reg_read(address, data);
    if (data < low || data > bench_count(address))
      fail($sformatf("%s read %0d while counting between %0d and %0d", what, data,
                     low, bench_count(address)));
  endtask

  // Counters are left to check_counters, since words may arrive at once
  task automatic check_reset_values();
    reg_expect(REG_ID, id_value(num_queues), "ID");
    reg_expect(REG_SRTT_INIT, 32'd64, "SRTT_INIT at reset");
    reg_expect(REG_SRTT, 32'h200, "SRTT at reset");
    reg_expect(REG_FREE_ENTRIES, 32'(ENTRIES), "FREE_ENTRIES at reset");
    reg_expect(REG_REPLAY_TIMEOUT, 0, "REPLAY_TIMEOUT at reset");
    for (int q = 0; q < num_queues; q++) begin
      reg_expect(reg_rate(q), 32'h1_0000, $sformatf("Q_RATE(%0d) at reset", q));
      reg_expect(reg_burst(q), 32'd4, $sformatf("Q_BURST(%0d) at reset", q));
      reg_expect(reg_enable(q), 0, $sformatf("Q_ENABLE(%0d) at reset", q));
    end
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] read_a;
    logic [31:0] read_b;
    bit          error_a;
    bit          error_b;
    logic [16:0] rate;
    logic [15:0] held_from;

    step = "reset values";
    check_reset_values();
    check_counters();

    // Raw writes below leave the shaper model at its widest, an upper bound
    step = "read and write";
    for (int q = 0; q < num_queues; q++)
      u_sb.shaper_widen(q, 17'h1_0000, 8'hFF);
    reg_write(REG_SRTT_INIT, 32'hFFFF_FFFF);
    reg_expect(REG_SRTT_INIT, 32'h0000_FFFF, "SRTT_INIT after all ones");
    reg_expect(REG_SRTT, 32'h7_FFF8, "SRTT after SRTT_INIT 0xFFFF");
    reg_write(REG_SRTT_INIT, 0);
    reg_expect(REG_SRTT_INIT, 0, "SRTT_INIT after zero");
    reg_expect(REG_SRTT, 32'(SRTT_ONE), "SRTT after SRTT_INIT 0");
    set_srtt(37);
    reg_expect(REG_SRTT, 32'(srtt_load(37)), "SRTT after SRTT_INIT 37");
    for (int q = 0; q < num_queues; q++) begin
      reg_write(reg_rate(q), 32'hFFFF_FFFF);
      reg_write(reg_burst(q), 32'hFFFF_FFFF);
      reg_write(reg_enable(q), 32'hFFFF_FFFE);
    end
    for (int q = 0; q < num_queues; q++) begin
      reg_expect(reg_rate(q), 32'h0001_FFFF, "Q_RATE after all ones");
      reg_expect(reg_burst(q), 32'h0000_00FF, "Q_BURST after all ones");
      reg_expect(reg_enable(q), 0, "Q_ENABLE after 0xFFFFFFFE");
    end
    for (int q = 0; q < num_queues; q++) begin
      rate = 17'(q * 17'h1111 + 17'h0A5A5);
      reg_write(reg_rate(q), 32'(rate));
      reg_write(reg_burst(q), 32'(q * 9 + 1));
    end
    for (int q = 0; q < num_queues; q++) begin
      rate = 17'(q * 17'h1111 + 17'h0A5A5);
      reg_expect(reg_rate(q), 32'(rate), $sformatf("Q_RATE(%0d)", q));
      reg_expect(reg_burst(q), (q * 9 + 1) & 32'hFF, $sformatf("Q_BURST(%0d)", q));
    end

    step = "read-only registers";
    reg_write(REG_ID, 32'h0);
    reg_write(REG_SRTT, 32'hFFFF_FFFF);
    reg_write(REG_FREE_ENTRIES, 32'h0);
    reg_write(REG_FLITS_SENT, 32'h1234);
    reg_write(REG_FLITS_REPLAYED, 32'h1234);
    reg_write(REG_ACKS, 32'h1234);
    reg_write(REG_NACKS, 32'h1234);
    reg_write(REG_PROTO_ERRORS, 32'h1234);
    reg_write(reg_grants(0), 32'h1234);
    reg_write(reg_grants(num_queues - 1), 32'h1234);
    reg_expect(REG_ID, id_value(num_queues), "ID after a write");
    reg_expect(REG_SRTT, 32'(srtt_load(37)), "SRTT after a write");
    reg_expect(REG_FREE_ENTRIES, 32'(ENTRIES), "FREE_ENTRIES after a write");
    reg_expect(REG_FLITS_SENT, 0, "FLITS_SENT after a write");
    reg_expect(REG_FLITS_REPLAYED, 0, "FLITS_REPLAYED after a write");
    reg_expect(REG_ACKS, 0, "ACKS after a write");
    reg_expect(REG_NACKS, 0, "NACKS after a write");
    reg_expect(REG_PROTO_ERRORS, 0, "PROTO_ERRORS after a write");
    reg_expect(reg_grants(0), 0, "Q_GRANTS(0) after a write");
    reg_expect(reg_grants(num_queues - 1), 0, "Q_GRANTS(last) after a write");

    step = "ERROR answers";
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        reg_error(1'b1, reg_burst(0), 3'(size), $sformatf("write of size %0d", size));
        reg_error(1'b0, reg_burst(0), 3'(size), $sformatf("read of size %0d", size));
      end
    for (int offset = 1; offset < 4; offset++) begin
      reg_error(1'b1, reg_burst(1) + 12'(offset), 3'd2, "unaligned write");
      reg_error(1'b0, reg_rate(1) + 12'(offset), 3'd2, "unaligned read");
    end
    foreach (unmapped[i]) begin
      reg_error(1'b1, unmapped[i], 3'd2, $sformatf("write of 0x%03h", unmapped[i]));
      reg_error(1'b0, unmapped[i], 3'd2, $sformatf("read of 0x%03h", unmapped[i]));
    end
    for (int q = num_queues; q < 32; q++) begin
      reg_error(1'b1, reg_rate(q), 3'd2, $sformatf("write of Q_RATE(%0d)", q));
      reg_error(1'b1, reg_burst(q), 3'd2, $sformatf("write of Q_BURST(%0d)", q));
      reg_error(1'b1, reg_enable(q), 3'd2, $sformatf("write of Q_ENABLE(%0d)", q));
      reg_error(1'b0, reg_grants(q), 3'd2, $sformatf("read of Q_GRANTS(%0d)", q));
    end
    reg_expect(REG_SRTT_INIT, 32'd37, "SRTT_INIT after ERROR writes");
    for (int q = 0; q < num_queues; q++) begin
      rate = 17'(q * 17'h1111 + 17'h0A5A5);
      reg_expect(reg_rate(q), 32'(rate), "Q_RATE after ERROR writes");
      reg_expect(reg_burst(q), (q * 9 + 1) & 32'hFF, "Q_BURST after ERROR writes");
      reg_expect(reg_enable(q), 0, "Q_ENABLE after ERROR writes");
    end

    step = "bus protocol";
    u_ahb.idle_transfer(2'b00, reg_burst(2));
    u_ahb.idle_transfer(2'b01, reg_burst(2));
    reg_expect(reg_burst(2), 32'd19, "Q_BURST(2) after IDLE and BUSY");
    begin
      bit error;
      bit abandoned;
      u_ahb.access(1'b1, reg_burst(3), 3'd2, 32'd77, data, error, abandoned, 3);
      if (error)
        fail("write held by another slave's wait states got ERROR");
    end
    reg_expect(reg_burst(3), 32'd77, "Q_BURST(3) after a held write");
    u_ahb.access_pair(1'b1, reg_burst(4), 32'd55, 1'b0, reg_burst(4), 0,
                      read_a, read_b, error_a, error_b);
    if (error_a || error_b || read_b != 55)
      fail($sformatf("write then read back to back read 0x%08h", read_b));
    u_ahb.access_pair(1'b0, REG_ID, 0, 1'b0, reg_burst(3), 0, read_a, read_b, error_a, error_b);
    if (error_a || error_b || read_a != id_value(num_queues) || read_b != 77)
      fail($sformatf("two reads back to back read 0x%08h and 0x%08h", read_a, read_b));
    u_ahb.access_pair(1'b0, 12'h02C, 0, 1'b0, reg_burst(4), 0, read_a, read_b, error_a, error_b);
    if (!error_a || error_b || read_b != 55)
      fail("ERROR then read back to back did not answer ERROR then 55");

    // Counters against the scoreboard, read while they count
    step = "counters under traffic";
    for (int q = 0; q < 2; q++) begin
      queue_rate[q]  = 17'h1_0000;
      queue_burst[q] = 8'hFF;
      set_rate(q, 17'h0_8000);
      set_burst(q, 8'd4);
    end
    u_far.ack_delay   = 20;
    u_far.repeat_idle = 120;
    u_qm.answer_max   = 8;
    set_backlog(0, ENDLESS);
    set_backlog(1, ENDLESS);
    set_enable(0, 1'b1);
    set_enable(1, 1'b1);
    wait_core(100);
    u_far.lose(u_sb.link.next_new + 30);
    u_far.send_word(ack_of(u_sb.link.next_new + 16'd900));
    check_read_while_counting(REG_FLITS_SENT, "FLITS_SENT");
    check_read_while_counting(REG_ACKS, "ACKS");
    check_read_while_counting(reg_grants(0), "Q_GRANTS(0)");
    check_read_while_counting(reg_grants(1), "Q_GRANTS(1)");
    u_far.send_word(nack_of(u_sb.link.oldest - 16'd50));
    wait_core(200);
    if (u_far.losses != 1)
      fail("the lost flit was not lost");
    stop_traffic();
    `WAIT_UNTIL(link_idle(), 600, "quiet link")
    wait_core(200);
    check_counters();

    // Free entries with flits held, then srtt against the bench's bounds
    step = "free entries and srtt";
    set_rate(0, 17'h1_0000);
    wait_core(RELEASE_SETTLE);
    set_srtt(64);
    u_far.hold = 1;
    add_backlog(0, 30);
    `WAIT_UNTIL(u_sb.expected.size() == 0 && u_qm.outstanding() == 0
                && u_sb.link.outstanding() == 30, 300, "thirty flits held")
    reg_expect(REG_FREE_ENTRIES, 32'(ENTRIES - 30), "FREE_ENTRIES with 30 flits held");
    u_far.hold = 0;
    `WAIT_UNTIL(link_idle(), 300, "held flits acknowledged")
    wait_core(RELEASE_SETTLE);
    u_far.repeat_idle = 0;
    set_srtt(50);
    u_sb.track_srtt = 1;
    u_far.ack_delay = 40;
    add_backlog(0, 300);
    `WAIT_UNTIL(backlog_left() == 0 && link_idle(), 800, "300 flits acknowledged")
    wait_core(20);
    u_sb.track_srtt = 0;
    reg_read(REG_SRTT, data);
    if (data + SRTT_ONE < u_sb.srtt_low || data > u_sb.srtt_high + SRTT_ONE)
      fail($sformatf("SRTT reads 0x%05h, the bench bounds it to 0x%05h..0x%05h",
                     data, u_sb.srtt_low, u_sb.srtt_high));
    note($sformatf("SRTT 0x%05h within 0x%05h..0x%05h", data, u_sb.srtt_low, u_sb.srtt_high));

    // One ack releases ten entries, and the sample is the round trip of the
    // oldest, granted 100 cycles before the one the ack names. A nack, an
    // entry read for a replay and a repeated ack give none.
    step = "srtt samples";
    wait_core(RELEASE_SETTLE);
    u_far.hold = 1;
    set_srtt(10);
    u_sb.track_srtt = 1;
    add_backlog(0, 1);
    wait_core(100);
    add_backlog(0, 9);
    `WAIT_UNTIL(u_sb.expected.size() == 0 && u_qm.outstanding() == 0 && backlog_left() == 0
                && u_sb.link.outstanding() == 10, 300, "ten flits held")
    wait_core(50);
    u_far.hold = 0;
    `WAIT_UNTIL(link_idle(), 300, "ten flits acknowledged")
    wait_core(RELEASE_SETTLE);
    u_sb.track_srtt = 0;
    reg_read(REG_SRTT, data);
    if (data + SRTT_ONE < u_sb.srtt_low || data > u_sb.srtt_high + SRTT_ONE)
      fail($sformatf("SRTT reads 0x%05h after one sample, the bench bounds it to 0x%05h..0x%05h",
                     data, u_sb.srtt_low, u_sb.srtt_high));
    u_far.hold = 1;
    add_backlog(0, 6);
    `WAIT_UNTIL(u_sb.expected.size() == 0 && u_qm.outstanding() == 0 && backlog_left() == 0
                && u_sb.link.outstanding() == 6, 300, "six flits held")
    wait_core(12);
    nack_and_wait(u_sb.link.next_new - 3, 100);
    wait_core(12);
    u_far.hold = 0;
    `WAIT_UNTIL(link_idle(), 300, "replayed flits acknowledged")
    wait_core(RELEASE_SETTLE);
    u_far.send_word(ack_of(u_sb.link.oldest - 1));
    wait_core(RELEASE_SETTLE);
    reg_expect(REG_SRTT, data, "SRTT after a nack, acks of replayed entries and a repeated ack");

    // One ack releases 128 held entries and a second, ten cycles later,
    // the next two. The walk reaches the second ack's oldest entry about 55
    // cycles after that ack arrives, and its sample must wait for it.
    step = "sample behind the release walk";
    u_far.hold = 1;
    set_srtt(200);
    wait_core(WINDOW_SETTLE);
    add_backlog(0, 134);
    `WAIT_UNTIL(u_sb.expected.size() == 0 && u_qm.outstanding() == 0 && backlog_left() == 0
                && u_sb.link.outstanding() == 134, 400, "134 flits held")
    wait_core(12);
    set_srtt(10);
    u_sb.track_srtt = 1;
    held_from = u_sb.link.oldest;
    u_far.send_ack(held_from + 127);
    wait_core(10);
    u_far.send_ack(held_from + 129);
    wait_core(2 * RELEASE_SETTLE);
    u_sb.track_srtt = 0;
    reg_read(REG_SRTT, data);
    if (data + SRTT_ONE < u_sb.srtt_low || data > u_sb.srtt_high + SRTT_ONE)
      fail($sformatf("SRTT reads 0x%05h after an ack behind the release walk, the bench bounds it to 0x%05h..0x%05h",
                     data, u_sb.srtt_low, u_sb.srtt_high));
    note($sformatf("SRTT 0x%05h within 0x%05h..0x%05h after an ack behind the release walk",
                   data, u_sb.srtt_low, u_sb.srtt_high));
    u_far.hold = 0;
    u_far.send_ack(u_sb.link.next_new - 1);
    `WAIT_UNTIL(link_idle(), 300, "held flits acknowledged")

    // The same with 127 entries in the first ack, so that the walk frees the
    // second ack's oldest entry as the second of a pair. Its flit is added
    // at a fixed cycle, 4,096 cycles later in the second trial, so that
    // bit 12 of its grant timestamp differs between the two trials.
    begin
      int unsigned added;
      for (int trial = 0; trial < 2; trial++) begin
        step = $sformatf("sample behind the release walk, odd first ack, trial %0d", trial);
        u_far.hold = 1;
        set_srtt(200);
        wait_core(WINDOW_SETTLE);
        add_backlog(0, 127);
        `WAIT_UNTIL(u_sb.expected.size() == 0 && u_qm.outstanding() == 0 && backlog_left() == 0
                    && u_sb.link.outstanding() == 127, 400, "127 flits held")
        added = (trial == 0) ? cycle + 20 : added + ODD_TRIAL_GAP;
        while (cycle < added)
          @(negedge core_clk);
        add_backlog(0, 3);
        `WAIT_UNTIL(u_sb.expected.size() == 0 && u_qm.outstanding() == 0 && backlog_left() == 0
                    && u_sb.link.outstanding() == 130, 100, "130 flits held")
        wait_core(12);
        set_srtt(10);
        u_sb.track_srtt = 1;
        held_from = u_sb.link.oldest;
        u_far.send_ack(held_from + 126);
        wait_core(10);
        u_far.send_ack(held_from + 128);
        wait_core(2 * RELEASE_SETTLE);
        u_sb.track_srtt = 0;
        reg_read(REG_SRTT, data);
        if (data + SRTT_ONE < u_sb.srtt_low || data > u_sb.srtt_high + SRTT_ONE)
          fail($sformatf("SRTT reads 0x%05h after an ack behind an odd release walk, the bench bounds it to 0x%05h..0x%05h",
                         data, u_sb.srtt_low, u_sb.srtt_high));
        note($sformatf("SRTT 0x%05h within 0x%05h..0x%05h, flit %0d granted in cycle %0d",
                       data, u_sb.srtt_low, u_sb.srtt_high, held_from + 127,
                       u_sb.grant_cycle[(held_from + 127) % ENTRIES]));
        u_far.hold = 0;
        u_far.send_ack(u_sb.link.next_new - 1);
        `WAIT_UNTIL(link_idle(), 300, "held flits acknowledged")
      end
    end

    drain(300);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Run resets: each domain alone, in mid-traffic
  // ---------------------------------------------------------------------------

  // Starts traffic on four queues after a core reset
  task automatic restart_traffic();
    u_far.ack_delay = 20;
    u_far.ack_every = 1;
    u_qm.answer_min = 1;
    u_qm.answer_max = ANSWER_LIMIT;
    for (int q = 0; q < 4; q++) begin
      set_backlog(q, ENDLESS);
      set_enable(q, 1'b1);
    end
  endtask

  // Returns after fab edge r, so that the next access is taken at r+2
  task automatic wait_fabric_reset_end();
    int waited;
    waited = 0;
    do begin
      @(negedge fab_clk);
      waited++;
      if (waited > 20)
        fail("no end of fabric reset");
    end while (!(fab_seen && !fab_low && fab_edge == fab_rise + 1));
  endtask

  task automatic check_fabric_idle();
    @(posedge fab_clk);
    if (!ahb_hreadyout || ahb_hresp)
      fail($sformatf("hreadyout %b hresp %b after the ERROR answers, still in the fabric reset",
                     ahb_hreadyout, ahb_hresp));
  endtask

  // Every queue's RATE, BURST and ENABLE, then SRTT_INIT
  function automatic logic [11:0] config_address(int index);
    if (index == 3 * num_queues)
      return REG_SRTT_INIT;
    return 12'h100 + 12'(16 * (index / 3) + 4 * (index % 3));
  endfunction

  task automatic write_near_reset(input logic [11:0] address, input logic [31:0] value,
                                  output bit error);
    logic [31:0] data;
    bit          abandoned;
    u_ahb.access(1'b1, address, 3'd2, value, data, error, abandoned);
    if (abandoned)
      fail("write near a core reset was abandoned");
  endtask

  // Queues 6 and 7 take the writes that meet resets, since they carry no
  // traffic and the shaper model need not follow them.
  task automatic run_resets();
    bit          error;
    bit          abandoned;
    logic [31:0] data;
    logic [31:0] snapshot [3 * MAX_QUEUES + 1];
    logic [31:0] kept;
    int          write_waits;
    u_ahb.check_waits = 0;

    // R8: core reset alone with grants outstanding
    step = "traffic before core reset";
    restart_traffic();
    set_srtt(33);
    for (int q = 0; q < num_queues; q++) begin
      set_rate(q, 17'h0_F000 - 17'(q * 'h111));
      set_burst(q, 8'(5 + q));
      if (q >= 4)
        set_enable(q, 1'b1);
    end
    wait_core(400);
    if (u_qm.outstanding() == 0)
      fail("no grant outstanding before the core reset");

    step = "core reset in mid-traffic";
    u_qm.stale_offer = 6;
    @(negedge core_clk);
    #(0.2);
    core_rst_n = 1'b0;
    for (int q = 0; q < MAX_QUEUES; q++)
      set_backlog(q, 0);
    #(4 * period_ns + 0.2);
    core_rst_n = 1'b1;
    forget_configuration();
    fork
      begin
        write_near_reset(reg_burst(6), 32'd7, error);
        reg_expect(reg_burst(6), error ? 32'd4 : 32'd7,
                   "Q_BURST(6) after a write as the core reset ended");
      end
      begin
        `WAIT_UNTIL(!u_sb.pin_low && cycle == u_sb.reset_rise + 2, 20, "end of core reset")
        u_far.send_word(ack_of(16'd7));
        wait_core(1);
        u_far.send_word(nack_of(16'd0));
      end
    join
    u_qm.stale_offer = 0;
    wait_core(12);

    // The nack of 0 finds nothing outstanding and is dropped
    expect_link(1, 0, 0, 0, "words right after the core reset");
    if (u_sb.link.idle_nacks != 1)
      fail($sformatf("%0d nacks of 0 dropped right after the core reset, 1 sent",
                     u_sb.link.idle_nacks));
    reg_write(reg_burst(6), 32'd4);
    check_reset_values();
    check_counters();

    // First grant after the reset searches from queue 0
    step = "first grant after core reset";
    set_enable(5, 1'b1);
    set_enable(0, 1'b1);
    set_enable(3, 1'b1);
    u_sb.log_grants = 1;
    set_backlog(0, ENDLESS);
    set_backlog(3, ENDLESS);
    set_backlog(5, ENDLESS);
    wait_core(30);
    u_sb.log_grants = 0;
    if (u_sb.grant_log.size() < 3 || u_sb.grant_log[0] != 0 || u_sb.grant_log[1] != 3
        || u_sb.grant_log[2] != 5)
      fail("grants after core reset do not start at queue 0 in round-robin order");
    stop_traffic();
    `WAIT_UNTIL(backlog_left() == 0, 100, "queue 5 drained")
    set_enable(5, 1'b0);
    restart_traffic();
    wait_core(500);

    // Fabric reset alone, with a write in flight
    step = "fabric reset in mid-traffic";
    fork
      begin
        u_ahb.access(1'b1, reg_burst(6), 3'd2, 32'd9, data, error, abandoned);
        if (!abandoned)
          fail("write was not interrupted by the fabric reset");
      end
      begin
        repeat (3) @(posedge fab_clk);
        #(0.7);
        fab_rst_n = 1'b0;
        #(4 * FAB_PERIOD_NS + 0.2);
        fab_rst_n = 1'b1;
      end
    join
    wait_fabric_reset_end();
    @(posedge fab_clk);
    reg_read(reg_burst(6), data);
    if (data != 4 && data != 9)
      fail($sformatf("Q_BURST(6) reads %0d after an interrupted write of 9", data));
    reg_expect(reg_burst(7), 32'd4, "Q_BURST(7) after fabric reset");
    reg_expect(reg_rate(6), 32'h1_0000, "Q_RATE(6) after fabric reset");
    reg_expect(reg_enable(2), 1, "Q_ENABLE(2) after fabric reset");
    reg_write(reg_burst(6), 32'd4);

    // The interrupted write lands once or not at all, and the next access is
    // performed on its own, wherever the reset cut the handshake
    for (int cut = 0; cut < 14; cut++) begin
      logic [31:0] before_cut;
      step = $sformatf("fabric reset %0d edges into a write", cut);
      reg_read(reg_burst(6), before_cut);
      fork
        u_ahb.access(1'b1, reg_burst(6), 3'd2, 32'(20 + cut), data, error, abandoned);
        begin
          repeat (cut + 1) @(posedge fab_clk);
          #(0.7);
          fab_rst_n = 1'b0;
          #(4 * FAB_PERIOD_NS + 0.2);
          fab_rst_n = 1'b1;
        end
      join
      wait_fabric_reset_end();
      @(posedge fab_clk);
      write_near_reset(reg_burst(7), 32'(60 + cut), error);
      if (error)
        fail("first write after a fabric reset got ERROR");
      reg_expect(reg_burst(7), 32'(60 + cut), "Q_BURST(7) written right after a fabric reset");
      reg_read(reg_burst(6), data);
      if (data != before_cut && data != 20 + cut)
        fail($sformatf("Q_BURST(6) reads %0d after a write of %0d cut by a fabric reset",
                       data, 20 + cut));
    end
    reg_write(reg_burst(6), 32'd4);
    reg_write(reg_burst(7), 32'd4);

    // The pin falls at each edge from the address phase of a Q_RATE(2)
    // write to just past its answer, with queue 2 carrying traffic.
    step = "configuration before rate writes cut by a fabric reset";
    set_rate(2, 17'h0_E000);
    write_waits = u_ahb.last_waits;
    for (int index = 0; index <= 3 * num_queues; index++)
      reg_read(config_address(index), snapshot[index]);
    for (int late = 0; late <= write_waits + 2; late++) begin
      logic [16:0] before_cut;
      logic [16:0] rate;
      int unsigned base;
      step = $sformatf("fabric reset %0d edges after the address phase of a Q_RATE(2) write", late);
      before_cut = queue_rate[2];
      rate       = 17'h0_C000 + 17'(late * 'h300);
      u_sb.shaper_widen(2, rate, queue_burst[2]);
      @(negedge fab_clk);
      base = fab_edge;
      @(posedge fab_clk);
      fork
        u_ahb.access(1'b1, reg_rate(2), 3'd2, 32'(rate), data, error, abandoned);
        begin
          repeat (late) @(posedge fab_clk);
          #(0.7);
          fab_rst_n = 1'b0;
          #(4 * FAB_PERIOD_NS + 0.2);
          fab_rst_n = 1'b1;
        end
      join
      if (fab_take != base + 1 || fab_fall != base + 1 + late)
        fail($sformatf("write taken at fab edge %0d and pin seen low at %0d, expected %0d and %0d",
                       fab_take, fab_fall, base + 1, base + 1 + late));
      wait_fabric_reset_end();
      @(posedge fab_clk);
      reg_read(reg_rate(2), data);
      if (data != before_cut && data != rate)
        fail($sformatf("Q_RATE(2) reads 0x%05h after a write of 0x%05h cut by a fabric reset, it was 0x%05h",
                       data, rate, before_cut));
      queue_rate[2] = 17'(data);
      u_sb.shaper_set(2, 17'(data), queue_burst[2]);
      for (int index = 0; index <= 3 * num_queues; index++)
        if (config_address(index) != reg_rate(2))
          reg_expect(config_address(index), snapshot[index],
                     "register after a Q_RATE(2) write cut by a fabric reset");
    end
    set_rate(2, 17'h1_0000);

    // Write and read well inside a long fabric reset, from a master on a
    // reset of its own. Each gets the two-cycle ERROR at once, and the
    // outputs stay idle until the reset ends.
    step = "write and read inside a long fabric reset";
    reg_read(reg_burst(6), kept);
    u_ahb.separate_reset = 1;
    fork
      begin
        @(negedge fab_clk);
        fab_rst_n = 1'b0;
        repeat (LONG_FABRIC_RESET) @(posedge fab_clk);
        #(0.7);
        fab_rst_n = 1'b1;
      end
      begin
        @(negedge fab_clk);
        repeat (5) @(posedge fab_clk);
        for (int trial = 0; trial < 2; trial++) begin
          bit    write;
          string kind;
          write = (trial == 0);
          kind  = write ? "write" : "read";
          u_ahb.access(write, reg_burst(6), 3'd2, 32'd51, data, error, abandoned);
          if (abandoned || !error)
            fail($sformatf("%s taken at fab edge f+%0d of a fabric reset got %s", kind,
                           fab_take - fab_fall, abandoned ? "no answer" : "OKAY"));
          if (u_ahb.last_waits != 1 || fab_rst_n)
            fail($sformatf("%s taken at fab edge f+%0d of a fabric reset got ERROR after %0d wait states, with the pin %s",
                           kind, fab_take - fab_fall, u_ahb.last_waits, fab_rst_n ? "high" : "low"));
          if (!write && data != 0)
            fail($sformatf("read inside a fabric reset returned 0x%08h", data));
        end

        // Idle outputs up to edge r+2, which shows the last edge in reset
        while (!fab_rst_n)
          check_fabric_idle();
        repeat (2)
          check_fabric_idle();
      end
    join
    u_ahb.separate_reset = 0;
    reg_expect(reg_burst(6), kept, "Q_BURST(6) after a write inside a fabric reset");

    // Transfers taken at edges r, r+1 and r+2 of a fabric reset. The slave
    // is still in reset at r and r+1, so these get ERROR at once.
    for (int trial = 0; trial < 6; trial++) begin
      logic [31:0] stored;
      bit          write;
      string       kind;
      int          late;
      write = (trial % 2 == 0);
      kind  = write ? "write" : "read";
      late  = trial / 2;
      step  = $sformatf("%s taken at fabric edge r+%0d", kind, late);
      reg_read(reg_burst(6), stored);
      @(negedge fab_clk);
      fab_rst_n = 1'b0;
      repeat (5) @(posedge fab_clk);
      #(0.7);
      fab_rst_n = 1'b1;
      repeat (late) @(posedge fab_clk);
      u_ahb.access(write, reg_burst(6), 3'd2, 32'(30 + trial), data, error, abandoned);
      if (abandoned || fab_take != fab_rise + late)
        fail($sformatf("%s meant for fab edge r+%0d was taken at r+%0d", kind, late,
                       fab_take - fab_rise));
      if (late < 2 && !error)
        fail($sformatf("%s taken at fab edge r+%0d, in the fabric reset, got OKAY", kind, late));
      if (late == 2 && error)
        fail($sformatf("%s taken at fab edge r+2 got ERROR", kind));
      if (!write && !error && data != stored)
        fail($sformatf("read of Q_BURST(6) taken at fab edge r+%0d gave 0x%08h, it holds 0x%08h",
                       late, data, stored));
      reg_expect(reg_burst(6), (write && late == 2) ? 32'(30 + trial) : stored,
                 $sformatf("Q_BURST(6) after a %s taken at fab edge r+%0d", kind, late));
    end
    reg_write(reg_burst(6), 32'd4);
    wait_core(300);
    stop_traffic();
    `WAIT_UNTIL(backlog_left() == 0 && link_idle(), 800, "quiet link before slowing the core")

    // With a slow core the acknowledge of a cut write can arrive after the
    // fabric has left its reset. The switch is made at a core edge, which
    // keeps core edges apart from fab edges.
    @(posedge core_clk);
    period_ns = 5 * nominal_period_ns;
    for (int trial = 0; trial < 48; trial++) begin
      logic [31:0] before_cut;
      int          cut;
      int          later;
      cut   = trial / 12;
      later = trial % 12;
      step  = $sformatf("fabric reset %0d edges into a write, next access %0d edges late, slow core",
                        cut, later);
      reg_read(reg_burst(6), before_cut);
      fork
        u_ahb.access(1'b1, reg_burst(6), 3'd2, 32'(40 + trial), data, error, abandoned);
        begin
          repeat (cut + 1) @(posedge fab_clk);
          #(0.7);
          fab_rst_n = 1'b0;
          #(4 * FAB_PERIOD_NS + 0.2);
          fab_rst_n = 1'b1;
        end
      join
      wait_fabric_reset_end();
      repeat (later + 1) @(posedge fab_clk);
      write_near_reset(reg_burst(7), 32'(100 + trial), error);
      if (error)
        fail("first write after a fabric reset got ERROR");
      reg_expect(reg_burst(7), 32'(100 + trial), "Q_BURST(7) written after a fabric reset");
      reg_read(reg_burst(6), data);
      if (data != before_cut && data != 40 + trial)
        fail($sformatf("Q_BURST(6) reads %0d after a write of %0d cut by a fabric reset",
                       data, 40 + trial));
    end
    @(posedge core_clk);
    period_ns = nominal_period_ns;
    reg_write(reg_burst(6), 32'd4);
    reg_write(reg_burst(7), 32'd4);
    restart_traffic();
    wait_core(100);
    stop_traffic();
    `WAIT_UNTIL(backlog_left() == 0 && link_idle(), 800, "quiet link before counters")
    check_counters();

    // Long core reset: a transfer well inside it gets ERROR
    step = "transfer inside a core reset";
    restart_traffic();
    wait_core(200);
    fork
      core_reset(80 * FAB_PERIOD_NS);
      begin
        repeat (10) @(posedge fab_clk);
        u_ahb.access(1'b1, reg_burst(6), 3'd2, 32'd66, data, error, abandoned);
        if (!error)
          fail("write well inside a core reset was answered OKAY");
        if (core_rst_n)
          fail("write well inside a core reset was answered only after the reset");
      end
    join
    repeat (9) @(posedge fab_clk);
    reg_expect(reg_burst(6), 32'd4, "Q_BURST(6) after a write inside a core reset");

    // R9: core reset asserted shortly before a write
    foreach (reset_lead[i]) begin
      step = $sformatf("core reset %.1f ns before a write", reset_lead[i]);
      restart_traffic();
      wait_core(100);
      @(posedge fab_clk);
      fork
        begin
          #(FAB_PERIOD_NS - reset_lead[i]);
          core_reset(4 * period_ns + 0.2);
        end
        write_near_reset(reg_burst(7), 32'd90, error);
      join
      repeat (9) @(posedge fab_clk);
      reg_expect(reg_burst(7), 32'd4, "Q_BURST(7) after a write that met a core reset");
      write_near_reset(reg_burst(7), 32'd91, error);
      if (error)
        fail("write 8 fabric cycles after a core reset got ERROR");

      reg_expect(reg_burst(7), 32'd91, "Q_BURST(7) written after the core reset");
      reg_write(reg_burst(7), 32'd4);
      // A read cut the same way answers ERROR with zero data, or the value
      step = $sformatf("core reset %.1f ns before a read", reset_lead[i]);
      restart_traffic();
      wait_core(100);
      @(posedge fab_clk);
      fork
        begin
          #(FAB_PERIOD_NS - reset_lead[i]);
          core_reset(4 * period_ns + 0.2);
        end
        u_ahb.access(1'b0, REG_ID, 3'd2, '0, data, error, abandoned);
      join
      if (!error && data != id_value(num_queues))
        fail($sformatf("read of ID near a core reset answered OKAY with 0x%08h", data));
      repeat (9) @(posedge fab_clk);
    end

    // Access in the first fabric cycle after a core reset ends
    step = "write in the first cycle after a core reset";
    restart_traffic();
    wait_core(100);
    core_reset(6 * period_ns);
    write_near_reset(reg_burst(7), 32'd12, error);
    reg_expect(reg_burst(7), error ? 32'd4 : 32'd12, "Q_BURST(7) after a write as reset ended");

    step = "traffic after resets";
    u_ahb.check_waits = 1;
    restart_traffic();
    wait_core(400);
    drain(800);
    check_counters();

    // A write cut by a fabric reset inside a core reset can still be seen by
    // the core as it leaves reset. Its error acknowledge then reaches the
    // fabric after the fabric's own reset, and the next write must not take
    // it for an answer of its own. The core pin falls shortly before the
    // first write's request rises, so that the core never starts it. The
    // sweep moves the fabric pin across the end of the core reset and the
    // next write across the acknowledge, at three core periods.
    u_ahb.check_waits = 0;
    foreach (sweep_ratio[i]) begin
      @(posedge core_clk);
      period_ns = sweep_ratio[i] * nominal_period_ns;
      for (int trial = 0; trial < SWEEP_LAG * SWEEP_NEXT; trial++) begin
        real         lag;
        int          next;
        real         core_low;
        real         lead;
        int          delay;
        real         raise_at;
        int          rise_edge;
        bit          cut_done;
        logic [31:0] next_data;
        bit          next_error;
        bit          next_abandoned;
        lag       = SWEEP_LAG_FROM + 1.25 * (trial / SWEEP_NEXT);
        next      = 1 + trial % SWEEP_NEXT;
        step      = $sformatf("write cut by a fabric reset %.2f ns after a core reset, next write %0d edges after it, core period %.2f ns",
                              lag, next, period_ns);
        core_low  = 5 * period_ns + 0.2;
        lead      = 1.5 * period_ns + 1.0;
        delay     = $rtoi((lead + 0.1) / FAB_PERIOD_NS);
        raise_at  = (delay + 2) * FAB_PERIOD_NS;
        rise_edge = $rtoi((raise_at - lead + core_low) / FAB_PERIOD_NS) + 1;
        cut_done  = 0;
        repeat (12) @(posedge fab_clk);
        #(0.1);
        fork
          begin
            repeat (delay) @(posedge fab_clk);
            u_ahb.access(1'b1, reg_burst(6), 3'd2, 32'(200 - trial % 150), data, error, abandoned);
            cut_done = 1;
          end
          begin
            #(raise_at - lead - 0.1);
            core_rst_n = 1'b0;
            #(core_low);
            core_rst_n = 1'b1;
            forget_configuration();
          end
          begin
            #(raise_at - lead - 0.1 + core_low + lag);
            fab_rst_n = 1'b0;
            #(4 * FAB_PERIOD_NS + 0.2);
            fab_rst_n = 1'b1;
          end
          begin
            int edges;
            edges = 0;
            while (edges < rise_edge + next - 2 || !cut_done || !fab_rst_n) begin
              @(posedge fab_clk);
              edges++;
            end
            u_ahb.access(1'b1, reg_burst(7), 3'd2, 32'(8 + trial % 150), next_data, next_error,
                         next_abandoned);
          end
        join
        repeat (12) @(posedge fab_clk);
        reg_expect(reg_burst(6), 32'd4, "Q_BURST(6) after a write cut inside a core reset");
        reg_read(reg_burst(7), data);
        if (next_abandoned && data != 4 && data != 8 + trial % 150)
          fail($sformatf("Q_BURST(7) reads %0d after a write of %0d cut by the fabric reset",
                         data, 8 + trial % 150));
        if (!next_abandoned && next_error && data != 4)
          fail($sformatf("Q_BURST(7) reads %0d after a write of %0d near both resets answered ERROR",
                         data, 8 + trial % 150));
        if (!next_abandoned && !next_error && data != 8 + trial % 150)
          fail($sformatf("Q_BURST(7) reads %0d after a write of %0d near both resets answered OKAY",
                         data, 8 + trial % 150));
        write_near_reset(reg_burst(7), 32'd4, error);
        if (error)
          fail("write after both resets had ended got ERROR");
      end
    end

    @(posedge core_clk);
    period_ns = nominal_period_ns;

    // Nacks of 0 after a core reset find nothing outstanding. A nack of a
    // sequence number from before the reset, still on the wire, is out of
    // range.
    begin_step("idle nack after a core reset");
    begin
      logic [15:0] stale;
      int unsigned rise;
      int unsigned offers;
      restart_traffic();
      wait_core(300);
      stale = u_sb.link.oldest;
      if (stale == 0)
        fail("no flit acknowledged in 300 cycles of traffic before the core reset");
      core_rst_n = 1'b0;
      for (int q = 0; q < MAX_QUEUES; q++)
        set_backlog(q, 0);
      #(6 * period_ns);
      core_rst_n = 1'b1;
      forget_configuration();
      rise   = cycle;
      offers = u_sb.east_offers;
      send_at(nack_of(16'd0), rise + 3);
      if (u_sb.reset_rise != rise)
        fail($sformatf("core reset ended at edge %0d, expected %0d", u_sb.reset_rise, rise));
      send_at(nack_of(stale), rise + 23);
      for (int i = 1; i < 4; i++)
        send_at(nack_of(16'd0), rise + 3 + 40 * i);
      wait_core(12);
      expect_link(1, 0, 0, 0, "nacks of 0 and a stale nack after a core reset");
      if (u_sb.link.idle_nacks != 4)
        fail($sformatf("%0d of 4 nacks of 0 dropped after a core reset", u_sb.link.idle_nacks));
      reg_expect(REG_NACKS, 0, "NACKS after nacks of 0 on a link just reset");
      reg_expect(REG_PROTO_ERRORS, 1, "PROTO_ERRORS after a stale nack on a link just reset");
      if (u_sb.east_offers != offers)
        fail($sformatf("%0d cycles with a flit offered at the east port after the core reset",
                       u_sb.east_offers - offers));
    end

    // The core domain runs on through a fabric reset. The far end's repeat
    // of its nack of S is sampled in the first core cycle after the pin
    // rises, or up to three cycles later.
    begin_step("idle nack in the first cycle after a fabric reset");
    set_enable(0, 1'b1);
    end_with_nack_of_s(0);
    for (int late = 0; late < 4; late++) begin
      logic [31:0] nacks;
      logic [31:0] errors;
      int unsigned release_edge;
      int unsigned idle_nacks;
      int unsigned offers;
      reg_read(REG_NACKS, nacks);
      reg_read(REG_PROTO_ERRORS, errors);
      idle_nacks = u_sb.link.idle_nacks;
      offers     = u_sb.east_offers;
      @(negedge core_clk);
      fab_rst_n    = 1'b0;
      release_edge = cycle + 12;
      fork
        send_at(nack_of(u_sb.link.next_new), release_edge + late);
        begin
          while (cycle < release_edge)
            @(negedge core_clk);
          fab_rst_n = 1'b1;
        end
      join
      repeat (4) @(posedge fab_clk);
      reg_expect(REG_NACKS, nacks,
                 $sformatf("NACKS after a nack of S = A sampled %0d core cycles after a fabric reset", late));
      reg_expect(REG_PROTO_ERRORS, errors,
                 $sformatf("PROTO_ERRORS after a nack of S = A sampled %0d core cycles after a fabric reset", late));
      if (u_sb.link.idle_nacks != idle_nacks + 1 || u_sb.east_offers != offers)
        fail($sformatf("nack of S = A %0d core cycles after a fabric reset: %0d dropped, %0d cycles with a flit offered",
                       late, u_sb.link.idle_nacks - idle_nacks, u_sb.east_offers - offers));
    end

    drain(800);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Run replay_timer: expiries of the replay timer and what meets them
  // ---------------------------------------------------------------------------

  localparam int MEET_TIMEOUT = 30;

  // One ack word per 32 flits, and a timeout below the gap between two acks
  localparam int SPARSE_TIMEOUT = 20;
  localparam int SPARSE_FLITS   = 248;

  // The largest value sets every bit of the count on its way up
  int exact_timeouts [7] = '{1, 2, 3, 8, 40, 300, 65535};
  int rewrite_old [3]    = '{200, 200, 200};
  int rewrite_at [3]     = '{60, 150, 60};
  int rewrite_new [3]    = '{200, 100, 50};

  task automatic begin_step(string name);
    step = name;
    note($sformatf("step %s", name));
  endtask

  task automatic set_timeout(logic [31:0] value);
    u_sb.timeout_write_start(value);
    reg_write(REG_REPLAY_TIMEOUT, value);
    u_sb.timeout_write_end(1'b1);
  endtask

  // The far end drives an injected word at its next edge, and the design
  // samples it one edge later
  task automatic send_at(logic [31:0] word, int unsigned sampled);
    if (cycle > sampled - 1)
      fail($sformatf("word for edge %0d asked for in cycle %0d", sampled, cycle));
    while (cycle < sampled - 1)
      @(negedge core_clk);
    u_far.send_word(word);
    wait_core(2);
    if (u_sb.last_word_sampled != sampled)
      fail($sformatf("word meant for edge %0d was sampled at edge %0d", sampled,
                     u_sb.last_word_sampled));
  endtask

  // Acks of successive flits, one a cycle, cover every cycle in which the
  // write may act, so that the count restarts exactly at the last of them
  task automatic arm_timer(logic [15:0] value, output int unsigned restart);
    logic [15:0] seq;
    bit          written;
    int          after;
    if (u_sb.link.outstanding() < 64 || u_sb.link.owed || u_sb.timer.timeout != 0)
      fail("timer armed with fewer than 64 flits held, in a replay or while on");
    seq     = u_sb.link.oldest;
    written = 0;
    after   = 0;
    fork
      begin
        wait_core(4);
        set_timeout(32'(value));
        written = 1;
      end
      while (after < 3) begin
        @(negedge core_clk);
        u_far.send_word(ack_of(seq));
        seq++;
        if (written)
          after++;
      end
    join
    wait_core(4);
    restart = u_sb.last_word_sampled;
    if (u_sb.link.outstanding() < 16)
      fail($sformatf("%0d flits left after arming the timer", u_sb.link.outstanding()));
  endtask

  // An ack of every flit, sent while a dozen replayed flits are still to come,
  // when the replay holds the timer for certain
  task automatic end_replays();
    `WAIT_UNTIL(u_sb.link.owed && seq_distance(u_sb.link.run_next, u_sb.link.next_new) >= 12,
                4000, "replay to end with an ack")
    u_far.send_ack(u_sb.link.next_new - 1);
    `WAIT_UNTIL(u_sb.link.outstanding() == 0, 20, "ack of every flit judged")
    `WAIT_UNTIL(!u_sb.link.owed && !u_sb.expiry_open, 400, "end of the replays")
    wait_core(RELEASE_SETTLE);
  endtask

  task automatic settle_timer();
    u_far.hold = 0;
    `WAIT_UNTIL(link_idle(), 600, "quiet link")
    set_timeout(0);
    wait_core(RELEASE_SETTLE);
  endtask

  task automatic nack_latency(output int latency);
    int unsigned sampled;
    sampled = cycle + 4;
    send_at(nack_of(u_sb.link.oldest), sampled);
    `WAIT_UNTIL(u_sb.run_start_edge == sampled && !u_sb.run_fresh, 40,
                "first flit of a nack's replay")
    latency = u_sb.run_first_shown - 1 - sampled;
    `WAIT_UNTIL(!u_sb.link.owed, 400, "end of the nack's replay")
    wait_core(24);
  endtask

  // The first flit of the next timer replay, with the edge of its expiry as
  // the model placed it and the latency from that edge
  task automatic wait_timer_replay(int unsigned timeouts, int limit,
                                   output int unsigned expiry, output int latency);
    `WAIT_UNTIL(u_sb.link.timeouts > timeouts && !u_sb.run_fresh, limit, "replay of the timer")
    if (!u_sb.run_by_timer)
      fail("the replay after an expiry was started by a word");
    expiry  = u_sb.run_start_edge;
    latency = u_sb.run_first_shown - 1 - expiry;
  endtask

  // Expiry edge that the first flit of a timer replay gives, when the east
  // port was idle and ready from the expiry on
  function automatic int unsigned shown_expiry();
    return u_sb.run_first_shown - 1 - u_sb.timeout_latency;
  endfunction

  task automatic run_replay_timer();
    logic [31:0] data;
    bit          error;
    bit          abandoned;
    int unsigned restart;
    int unsigned expiry;
    int unsigned base_timeouts;
    int unsigned base_nacks;
    int unsigned base_errors;
    int unsigned base_repeats;
    int unsigned base_replayed;
    int unsigned dropped;
    int          latency;
    int          nack_cycles;
    int          worst;
    int          old_first;
    int          write_first;
    step = "configure";
    u_far.ack_delay   = 16;
    u_qm.answer_min   = 1;
    u_qm.answer_max   = 4;
    for (int q = 0; q < 4; q++)
      set_enable(q, 1'b1);

    begin_step("timer registers");
    reg_expect(REG_REPLAY_TIMEOUT, 0, "REPLAY_TIMEOUT at reset");
    reg_expect(REG_TIMEOUTS, 0, "TIMEOUTS at reset");
    set_timeout(32'hFFFF_FFFF);
    reg_expect(REG_REPLAY_TIMEOUT, 32'h0000_FFFF, "REPLAY_TIMEOUT after all ones");
    set_timeout(32'h0001_0000);
    reg_expect(REG_REPLAY_TIMEOUT, 0, "REPLAY_TIMEOUT after 0x0001_0000");
    reg_write(REG_TIMEOUTS, 32'h1234);
    reg_expect(REG_TIMEOUTS, 0, "TIMEOUTS after a write");
    reg_error(1'b1, REG_REPLAY_TIMEOUT + 12'd2, 3'd2, "unaligned write of REPLAY_TIMEOUT");
    reg_error(1'b1, REG_REPLAY_TIMEOUT, 3'd1, "halfword write of REPLAY_TIMEOUT");
    reg_error(1'b0, REG_TIMEOUTS, 3'd1, "halfword read of TIMEOUTS");
    reg_expect(REG_REPLAY_TIMEOUT, 0, "REPLAY_TIMEOUT after ERROR writes");

    // The expiry acts as a nack sampled one edge earlier, so its replay
    // comes one cycle sooner after the expiry than a nack's after the nack
    begin_step("exact expiry");
    worst = 0;
    foreach (exact_timeouts[i]) begin
      int timeout;
      timeout = exact_timeouts[i];
      send_block(96);
      nack_latency(nack_cycles);
      base_timeouts = u_sb.link.timeouts;
      arm_timer(16'(timeout), restart);
      wait_timer_replay(base_timeouts, timeout + 40, expiry, latency);
      if (expiry != restart + 2 + timeout)
        fail($sformatf("expiry placed at edge %0d, a word at edge %0d and REPLAY_TIMEOUT %0d give %0d",
                       expiry, restart, timeout, restart + 2 + timeout));
      if (latency != nack_cycles - 1)
        fail($sformatf("timer replay at REPLAY_TIMEOUT %0d came %0d cycles after its expiry, a nack's %0d cycles after the nack",
                       timeout, latency, nack_cycles));
      if (u_sb.timeout_latency == 0)
        u_sb.timeout_latency = latency;
      if (latency > worst)
        worst = latency;
      note($sformatf("REPLAY_TIMEOUT %0d: word at edge %0d, expiry at edge %0d, first replayed flit %0d cycles later",
                     timeout, restart, expiry, latency));
      end_replays();
      settle_timer();
    end
    $display("FIGURE timeout_replay_cycles %0d", worst);
    if (worst > 8)
      fail($sformatf("timeout replay latency %0d cycles, the limit is 8", worst));
    check_counters();

    begin_step("timer off");
    send_block(96);
    base_timeouts = u_sb.link.timeouts;
    base_replayed = u_sb.link.flits_replayed;
    wait_core(3000);
    arm_timer(100, restart);
    while (cycle < restart + 50)
      @(negedge core_clk);
    set_timeout(0);
    wait_core(1500);
    if (u_sb.link.flits_replayed != base_replayed || u_sb.link.timeouts != base_timeouts)
      fail("a timer that is off replayed flits");
    u_far.send_ack(u_sb.link.next_new - 1);
    `WAIT_UNTIL(u_sb.link.outstanding() == 0, 20, "ack of every flit judged")
    settle_timer();
    check_counters();

    // Nothing is outstanding, so even a short timeout never expires
    begin_step("quiet link");
    base_timeouts = u_sb.link.timeouts;
    set_timeout(8);
    wait_core(800);
    set_timeout(0);
    if (u_sb.link.timeouts != base_timeouts)
      fail("the timer expired on a quiet link");
    check_counters();

    // A word sampled at edge e-1 of an expiry due at edge e, or before it,
    // restarts the count
    begin_step("expiry meets an in-range ack");
    for (int offset = -2; offset <= 2; offset++) begin
      int unsigned meet;
      send_block(96);
      base_timeouts = u_sb.link.timeouts;
      arm_timer(MEET_TIMEOUT, restart);
      meet = restart + 1 + MEET_TIMEOUT;
      send_at(ack_of(u_sb.link.oldest), meet + offset);
      wait_timer_replay(base_timeouts, 3 * MEET_TIMEOUT, expiry, latency);
      if (offset <= 0 && (expiry != meet + offset + 2 + MEET_TIMEOUT || latency != u_sb.timeout_latency))
        fail($sformatf("ack at edge %0d met an expiry due at edge %0d, expiry placed at %0d with latency %0d",
                       meet + offset, meet + 1, expiry, latency));
      if (offset > 0 && expiry != meet + 1)
        fail($sformatf("ack at edge %0d came after an expiry due at edge %0d, expiry placed at %0d",
                       meet + offset, meet + 1, expiry));
      end_replays();
      settle_timer();
    end
    check_counters();

    // One word at edge e-1 puts the expiry off to e+1, and one at e-2 leaves
    // it at e. The last trial sends words at e-1 and e.
    begin_step("expiry meets an out-of-range word");
    for (int trial = 0; trial < 7; trial++) begin
      logic [31:0] word;
      int unsigned meet;
      int unsigned due;
      send_block(96);
      base_timeouts = u_sb.link.timeouts;
      base_errors   = u_sb.link.errors;
      base_repeats  = u_sb.link.repeats;
      arm_timer(MEET_TIMEOUT, restart);
      meet  = restart + 1 + MEET_TIMEOUT;
      case (trial % 3)
        0:       word = ack_of(u_sb.link.next_new + 16'd40);
        1:       word = nack_of(u_sb.link.oldest - 16'd3);
        default: word = ack_of(u_sb.link.oldest - 16'd1);
      endcase
      if (trial < 3) begin
        send_at(word, meet);
        due = meet + 2;
      end else if (trial < 6) begin
        send_at(word, meet - 1);
        due = meet + 1;
      end else begin
        while (cycle < meet - 1)
          @(negedge core_clk);
        u_far.send_word(word);
        u_far.send_word(ack_of(u_sb.link.oldest - 16'd1));
        wait_core(3);
        if (u_sb.last_word_sampled != meet + 1)
          fail($sformatf("second word meant for edge %0d was sampled at edge %0d", meet + 1,
                         u_sb.last_word_sampled));
        due = meet + 3;
      end
      wait_timer_replay(base_timeouts, 3 * MEET_TIMEOUT, expiry, latency);
      if (expiry != due || latency != u_sb.timeout_latency)
        fail($sformatf("word 0x%08h at edge %0d beside an expiry due at edge %0d: expiry at %0d, latency %0d, due at %0d",
                       word, (trial < 3 || trial == 6) ? meet : meet - 1, meet + 1, expiry, latency, due));
      if (u_sb.link.errors != base_errors + (trial % 3 != 2)
          || u_sb.link.repeats != base_repeats + (trial % 3 == 2) + (trial == 6))
        fail($sformatf("word 0x%08h beside an expiry: %0d errors and %0d repeats", word,
                       u_sb.link.errors - base_errors, u_sb.link.repeats - base_repeats));
      end_replays();
      settle_timer();
    end
    check_counters();

    // A write restarts the count, and the new value acts from there
    begin_step("write while counting");
    foreach (rewrite_old[i]) begin
      int unsigned first;
      int unsigned last;
      send_block(96);
      base_timeouts = u_sb.link.timeouts;
      arm_timer(16'(rewrite_old[i]), restart);
      while (cycle < restart + rewrite_at[i])
        @(negedge core_clk);
      first = cycle;
      set_timeout(rewrite_new[i]);
      last = cycle;
      wait_timer_replay(base_timeouts, rewrite_new[i] + 200, expiry, latency);
      expiry = shown_expiry();
      if (expiry < first + rewrite_new[i] || expiry > last + 2 + rewrite_new[i])
        fail($sformatf("REPLAY_TIMEOUT %0d written in cycles %0d..%0d, %0d cycles after a word with %0d: expiry at edge %0d",
                       rewrite_new[i], first, last, rewrite_at[i], rewrite_old[i], expiry));
      end_replays();
      settle_timer();
    end
    check_counters();

    // Each write starts at another cycle around the expiry on the old value
    begin_step("write in the expiry cycle");
    old_first   = 0;
    write_first = 0;
    for (int offset = -36; offset <= 4; offset += 4) begin
      int unsigned due;
      send_block(96);
      base_timeouts = u_sb.link.timeouts;
      arm_timer(40, restart);
      due = restart + 42;
      while (cycle < due + offset)
        @(negedge core_clk);
      set_timeout(25);
      reg_expect(REG_REPLAY_TIMEOUT, 25, "REPLAY_TIMEOUT written around an expiry");
      wait_timer_replay(base_timeouts, 200, expiry, latency);
      if (shown_expiry() == due)
        old_first++;
      else
        write_first++;
      `WAIT_UNTIL(u_sb.link.timeouts >= base_timeouts + 2, 400, "expiry on the written value")
      end_replays();
      settle_timer();
    end
    note($sformatf("writes around an expiry: %0d after the expiry on the old value, %0d restarted the count first",
                   old_first, write_first));
    check_counters();

    // A replay holds the timer, even while the MAC stalls it
    begin_step("replay longer than the timeout");
    for (int trial = 0; trial < 3; trial++) begin
      int unsigned sampled;
      send_block(120);
      base_timeouts = u_sb.link.timeouts;
      sampled = cycle + 4;
      send_at(nack_of(u_sb.link.oldest), sampled);
      `WAIT_UNTIL(u_sb.run_start_edge == sampled && !u_sb.run_fresh, 40,
                  "first flit of the nack's replay")
      set_timeout(20);
      case (trial)
        1: u_mac.pattern = READY_TWO_OF_THREE;
        2: begin
          u_mac.script  = 1'b0;
          u_mac.pattern = READY_SCRIPT;
          wait_core(60);
          u_mac.script = 1'b1;
        end
        default: ;
      endcase
      `WAIT_UNTIL(!u_sb.link.owed, 600, "end of the nack's replay")
      if (u_sb.link.timeouts != base_timeouts)
        fail("the timer expired during a replay");
      if (trial == 0 && u_sb.run_length != 120)
        fail($sformatf("replay of 120 flits ran %0d in a row", u_sb.run_length));
      u_mac.pattern = READY_ALWAYS;
      wait_timer_replay(base_timeouts, 200, expiry, latency);
      end_replays();
      settle_timer();
    end
    check_counters();

    begin_step("expiry with the output stage full");
    begin
      int unsigned sent;
      int unsigned early;
      logic [15:0] oldest;
      logic [15:0] newest;
      send_block(80);
      base_timeouts = u_sb.link.timeouts;
      arm_timer(60, restart);
      u_mac.pattern = READY_NEVER;
      sent = u_sb.link.flits_sent;
      add_backlog(0, 6);
      while (cycle < restart + 90)
        @(negedge core_clk);
      if (u_sb.link.timeouts != base_timeouts + 1 || u_sb.expected.size() < 2)
        fail($sformatf("%0d expiries with the MAC stalled, %0d new flits waiting",
                       u_sb.link.timeouts - base_timeouts, u_sb.expected.size()));
      oldest = u_sb.link.oldest;
      u_mac.pattern = READY_ALWAYS;
      `WAIT_UNTIL(!u_sb.run_fresh, 40, "first replayed flit")
      early  = u_sb.link.flits_sent - sent;
      newest = u_sb.link.next_new;
      `WAIT_UNTIL(!u_sb.link.owed, 200, "end of the replay")
      if (early < 1 || u_sb.run_seq != oldest || u_sb.run_length != seq_distance(oldest, newest))
        fail($sformatf("%0d new flits left first, then %0d replayed from %0d, where %0d..%0d were due",
                       early, u_sb.run_length, u_sb.run_seq, oldest, newest - 1));
      note($sformatf("%0d new flits left ahead of a replay of %0d", early, u_sb.run_length));
      settle_timer();
    end
    check_counters();

    begin_step("lost nack");
    set_timeout(64);
    base_timeouts = u_sb.link.timeouts;
    base_nacks    = u_sb.link.nacks;
    dropped       = u_far.words_dropped;
    u_far.drop_nack = 1;
    for (int q = 0; q < 4; q++)
      set_backlog(q, ENDLESS);
    wait_core(100);
    u_far.lose(u_sb.link.next_new + 16'd20);
    `WAIT_UNTIL(u_far.words_dropped == dropped + 1, 300, "nack lost on the wire")
    `WAIT_UNTIL(u_sb.link.timeouts == base_timeouts + 1, 400, "expiry after a lost nack")
    wait_core(300);
    stop_traffic();
    `WAIT_UNTIL(backlog_left() == 0 && link_idle(), 1000, "recovery from a lost nack")
    if (u_sb.link.nacks != base_nacks || u_sb.link.timeouts != base_timeouts + 1)
      fail($sformatf("lost nack gave %0d nacks and %0d expiries", u_sb.link.nacks - base_nacks,
                     u_sb.link.timeouts - base_timeouts));
    settle_timer();
    check_counters();

    // The far end answers the replayed flits, and the entries they free
    // give no round-trip sample
    begin_step("lost last ack");
    set_timeout(100);
    set_srtt(300);
    u_far.answer_all = 1;
    u_far.hold       = 1;
    base_timeouts = u_sb.link.timeouts;
    base_nacks    = u_sb.link.nacks;
    base_errors   = u_sb.link.errors;
    base_replayed = u_sb.link.flits_replayed;
    dropped       = u_far.words_dropped;
    add_backlog(1, 12);
    `WAIT_UNTIL(u_sb.expected.size() == 0 && u_qm.outstanding() == 0 && backlog_left() == 0,
                200, "twelve flits sent")
    wait_core(12);
    u_far.drop_words = 1;
    u_far.hold       = 0;
    `WAIT_UNTIL(u_far.words_dropped == dropped + 1, 200, "ack lost on the wire")
    `WAIT_UNTIL(u_sb.link.timeouts == base_timeouts + 1, 300, "expiry after a lost ack")
    `WAIT_UNTIL(link_idle(), 300, "recovery from a lost ack")
    wait_core(RELEASE_SETTLE);
    if (u_sb.link.flits_replayed - base_replayed != 12 || u_sb.link.nacks != base_nacks
        || u_sb.link.errors != base_errors)
      fail($sformatf("lost last ack of 12 flits: %0d replayed, %0d nacks, %0d errors",
                     u_sb.link.flits_replayed - base_replayed, u_sb.link.nacks - base_nacks,
                     u_sb.link.errors - base_errors));
    reg_expect(REG_SRTT, 32'(srtt_load(300)), "SRTT after acks of entries that the timer replayed");
    u_far.answer_all = 0;
    set_srtt(64);
    settle_timer();
    check_counters();

    // The core domain keeps counting through a fabric reset, and a cut write
    // of REPLAY_TIMEOUT acts once or not at all
    begin_step("fabric reset while counting");
    u_ahb.check_waits = 0;
    send_block(96);
    base_timeouts = u_sb.link.timeouts;
    arm_timer(120, restart);
    while (cycle < restart + 30)
      @(negedge core_clk);
    fork
      begin
        u_ahb.access(1'b1, reg_burst(6), 3'd2, 32'd9, data, error, abandoned);
        if (!abandoned)
          fail("write was not interrupted by the fabric reset");
      end
      begin
        repeat (3) @(posedge fab_clk);
        #(0.7);
        fab_rst_n = 1'b0;
        #(4 * FAB_PERIOD_NS + 0.2);
        fab_rst_n = 1'b1;
      end
    join
    wait_fabric_reset_end();
    @(posedge fab_clk);
    reg_read(reg_burst(6), data);
    if (data != 4 && data != 9)
      fail($sformatf("Q_BURST(6) reads %0d after an interrupted write of 9", data));
    reg_write(reg_burst(6), 32'd4);
    wait_timer_replay(base_timeouts, 200, expiry, latency);
    if (expiry != restart + 122 || latency != u_sb.timeout_latency)
      fail($sformatf("expiry across a fabric reset placed at edge %0d with latency %0d, due at %0d",
                     expiry, latency, restart + 122));
    end_replays();
    settle_timer();
    for (int cut = 0; cut < 12; cut += 3) begin
      int unsigned first;
      step = $sformatf("fabric reset while counting, REPLAY_TIMEOUT write cut %0d edges in", cut);
      send_block(96);
      base_timeouts = u_sb.link.timeouts;
      arm_timer(200, restart);
      while (cycle < restart + 20)
        @(negedge core_clk);
      first = cycle;
      u_sb.timeout_write_start(80);
      fork
        u_ahb.access(1'b1, REG_REPLAY_TIMEOUT, 3'd2, 32'd80, data, error, abandoned);
        begin
          repeat (cut + 1) @(posedge fab_clk);
          #(0.7);
          fab_rst_n = 1'b0;
          #(4 * FAB_PERIOD_NS + 0.2);
          fab_rst_n = 1'b1;
        end
      join
      wait_fabric_reset_end();
      @(posedge fab_clk);
      reg_read(REG_REPLAY_TIMEOUT, data);
      u_sb.timeout_write_end(data == 80);
      if ((data != 200 && data != 80) || (!abandoned && data != (error ? 200 : 80)))
        fail($sformatf("REPLAY_TIMEOUT reads %0d after a write of 80 %s", data,
                       abandoned ? "cut by a fabric reset" : error ? "answered ERROR" : "answered OKAY"));
      wait_timer_replay(base_timeouts, 400, expiry, latency);
      expiry = shown_expiry();
      if (data == 200 ? expiry != restart + 202 : expiry < first + 80 || expiry > cycle + 81)
        fail($sformatf("REPLAY_TIMEOUT %0d after a cut write: expiry at edge %0d, word at edge %0d",
                       data, expiry, restart));
      note($sformatf("write cut %0d edges in: REPLAY_TIMEOUT %0d, expiry %0d cycles after the word",
                     cut, data, expiry - restart));
      end_replays();
      settle_timer();
    end
    check_counters();

    // Nothing expires after a core reset until REPLAY_TIMEOUT is written
    begin_step("core reset while counting");
    set_timeout(200);
    send_block(40);
    send_at(ack_of(u_sb.link.oldest), cycle + 4);
    wait_core(100);
    core_reset(6 * period_ns);
    `WAIT_UNTIL(u_sb.active, 20, "end of core reset")
    repeat (9) @(posedge fab_clk);
    check_reset_values();
    check_counters();
    for (int q = 0; q < 4; q++)
      set_enable(q, 1'b1);
    send_block(40);
    wait_core(600);
    settle_timer();

    // A write in the first cycle after the reset is answered either way
    step = "core reset while counting, write as the reset ends";
    set_timeout(200);
    send_block(40);
    send_at(ack_of(u_sb.link.oldest), cycle + 4);
    wait_core(60);
    core_reset(6 * period_ns);
    u_sb.timeout_write_start(150);
    write_near_reset(REG_REPLAY_TIMEOUT, 32'd150, error);
    u_sb.timeout_write_end(!error);
    reg_expect(REG_REPLAY_TIMEOUT, error ? 32'd0 : 32'd150, "REPLAY_TIMEOUT written as the core reset ended");
    note($sformatf("REPLAY_TIMEOUT write as the core reset ended: %s", error ? "ERROR" : "OKAY"));
    if (error)
      set_timeout(150);
    for (int q = 0; q < 4; q++)
      set_enable(q, 1'b1);
    base_timeouts = u_sb.link.timeouts;
    send_block(40);
    wait_timer_replay(base_timeouts, 400, expiry, latency);
    end_replays();
    settle_timer();
    u_ahb.check_waits = 1;

    // Every gap between two acks ends in an expiry, whose replay sends again
    // flits that the far end already holds
    begin_step("timeout below the round trip");
    begin
      int          ack_every;
      int          flush_after;
      bit          coalesce;
      int unsigned sent;
      int unsigned delivered;
      int unsigned received_again;
      int unsigned out_of_order;
      int unsigned expiries;
      int unsigned meetings;
      int unsigned meetings_expired;
      logic [31:0] timeouts_before;
      logic [31:0] timeouts_after;
      logic [31:0] nacks_before;
      logic [31:0] nacks_after;
      ack_every   = u_far.ack_every;
      flush_after = u_far.flush_after;
      coalesce    = u_far.coalesce;
      reg_read(REG_TIMEOUTS, timeouts_before);
      reg_read(REG_NACKS, nacks_before);
      if (timeouts_before != u_sb.link.timeouts || nacks_before != u_sb.link.nacks)
        fail($sformatf("TIMEOUTS %0d and NACKS %0d before sparse acks, the model counts %0d and %0d",
                       timeouts_before, nacks_before, u_sb.link.timeouts, u_sb.link.nacks));
      base_timeouts  = u_sb.link.timeouts;
      base_nacks     = u_sb.link.nacks;
      base_replayed  = u_sb.link.flits_replayed;
      sent           = u_sb.link.flits_sent;
      delivered      = u_far.delivered;
      received_again = u_far.received_again;
      out_of_order   = u_far.out_of_order;
      meetings         = u_sb.meetings;
      meetings_expired = u_sb.meetings_expired;
      u_sb.decide_by_flits = 1;
      u_far.ack_every      = 32;
      u_far.coalesce       = 1;
      u_far.flush_after    = 16;
      set_timeout(SPARSE_TIMEOUT);
      for (int q = 0; q < 4; q++)
        add_backlog(q, SPARSE_FLITS / 4);
      `WAIT_UNTIL(backlog_left() == 0 && u_qm.outstanding() == 0 && u_sb.expected.size() == 0,
                  10 * SPARSE_FLITS, "sparse-ack traffic sent")

      // Acks stop before the timer is turned off, so that no in-range word
      // meets the write
      u_far.hold = 1;
      `WAIT_UNTIL(u_far.scheduled.size() == 0 && u_far.injected.size() == 0, 100,
                  "last ack word on the wire")
      wait_core(4);
      set_timeout(0);
      `WAIT_UNTIL(!u_sb.link.owed && !u_sb.expiry_open && !u_sb.undecided, 400,
                  "end of the last timer replay")
      u_far.hold = 0;
      `WAIT_UNTIL(link_idle(), 400, "every flit acknowledged after sparse acks")
      wait_core(RELEASE_SETTLE);
      reg_expect(REG_FREE_ENTRIES, 32'(ENTRIES), "FREE_ENTRIES after sparse acks");

      expiries = u_sb.link.timeouts - base_timeouts;
      reg_read(REG_TIMEOUTS, timeouts_after);
      reg_read(REG_NACKS, nacks_after);
      if (timeouts_after - timeouts_before != expiries || expiries < 5)
        fail($sformatf("TIMEOUTS rose by %0d under sparse acks, the model counted %0d expiries",
                       timeouts_after - timeouts_before, expiries));
      if (nacks_after != nacks_before)
        fail($sformatf("NACKS went from %0d to %0d under sparse acks", nacks_before, nacks_after));
      if (u_sb.link.flits_sent - sent != SPARSE_FLITS || u_far.delivered - delivered != SPARSE_FLITS
          || u_far.expected != u_sb.link.next_new)
        fail($sformatf("%0d new flits sent and %0d delivered in order, far end expects %0d, next new is %0d",
                       u_sb.link.flits_sent - sent, u_far.delivered - delivered, u_far.expected,
                       u_sb.link.next_new));
      if (u_far.received_again - received_again != u_sb.link.flits_replayed - base_replayed
          || u_far.out_of_order != out_of_order)
        fail($sformatf("%0d flits replayed, the far end received %0d again and %0d past a gap",
                       u_sb.link.flits_replayed - base_replayed, u_far.received_again - received_again,
                       u_far.out_of_order - out_of_order));
      note($sformatf("sparse acks: %0d flits, %0d expiries, %0d replayed, TIMEOUTS %0d to %0d, NACKS %0d to %0d",
                     SPARSE_FLITS, expiries, u_sb.link.flits_replayed - base_replayed,
                     timeouts_before, timeouts_after, nacks_before, nacks_after));
      note($sformatf("sparse acks: %0d acks met a possible expiry, %0d of them after it",
                     u_sb.meetings - meetings, u_sb.meetings_expired - meetings_expired));
      u_sb.decide_by_flits = 0;
      u_far.ack_every      = ack_every;
      u_far.flush_after    = flush_after;
      u_far.coalesce       = coalesce;
      check_counters();
    end

    drain(1000);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Test selection and verdict
  // ---------------------------------------------------------------------------

  function automatic int run_cycles(string name);
    case (name)
      "full_rate":      return 170_000;
      "gating":         return 50_000;
      "oversubscribed": return 24_000;
      "registers":      return 30_000;
      "replay_overlap": return 40_000;
      "resets":         return 150_000;
      "timestamp_wrap": return 160_000;
      "replay_timer":   return 200_000;
      default:          return 20_000;
    endcase
  endfunction

  task automatic run(string name);
    case (name)
      "workload":       run_workload();
      "latency":        run_latency();
      "nack":           run_nack();
      "replay_overlap": run_replay_overlap();
      "bad_acks":       run_bad_acks();
      "gating":         run_gating();
      "full_rate":      run_full_rate();
      "backpressure":   run_backpressure();
      "oversubscribed": run_oversubscribed();
      "one_queue":      run_one_queue();
      "registers":      run_registers();
      "resets":         run_resets();
      "timestamp_wrap": run_timestamp_wrap();
      "replay_samples": run_replay_samples();
      "replay_timer":   run_replay_timer();
      default:          fail($sformatf("no run named '%s'", name));
    endcase
  endtask

  // Models back to their power-up settings between runs of one sequence
  task automatic default_settings();
    u_far.ack_delay   = 16;
    u_far.ack_every   = 1;
    u_far.flush_after = 8;
    u_far.coalesce    = 0;
    u_far.hold        = 0;
    u_far.lose_every  = 0;
    u_far.repeat_idle = 0;
    u_far.drop_words  = 0;
    u_far.drop_nack   = 0;
    u_far.answer_all  = 0;
    u_qm.answer_min   = 1;
    u_qm.answer_max   = 1;
    u_qm.packet_max   = 4;
    u_qm.stale_offer  = 0;
    u_mac.pattern     = READY_ALWAYS;
    u_sb.measure      = 0;
    u_sb.log_grants   = 0;
    u_sb.track_srtt   = 0;
    u_sb.shaper_check = 1;
    for (int q = 0; q < MAX_QUEUES; q++)
      u_sb.window_cap[q] = 0;
  endtask

  // +test=A+B runs A, then B after a reset of both domains, to stay within
  // the twelve runs that sign-off allows
  initial begin
    string names [$];
    int    from;
    from = 0;
    for (int i = 0; i <= test.len(); i++)
      if (i == test.len() || test[i] == "+") begin
        names.push_back(test.substr(from, i - 1));
        from = i + 1;
      end
    foreach (names[i]) begin
      if (i > 0) begin
        default_settings();
        @(negedge core_clk);
      end
      watchdog = cycle + run_cycles(names[i]);
      start();
      run(names[i]);
    end
    note($sformatf("%0d cycles, %0d flits sent, %0d replayed, %0d ack words (%0d repeats), %0d AHB transfers, at most %0d wait states",
                   cycle, u_sb.link.flits_sent, u_sb.link.flits_replayed, u_far.words_sent,
                   u_far.repeats_sent, u_ahb.accesses, u_ahb.most_waits));
    finished = 1;
    $finish;
  end

  final begin
    if (failure != "")
      $display("BENCH FAIL %s", failure);
    else if (!finished)
      $display("BENCH FAIL stopped before the end of run %s", test);
    else
      $display("BENCH PASS");
  end

endmodule
