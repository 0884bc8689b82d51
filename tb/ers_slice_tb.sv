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
    if (id[31:8] != 24'h4552_01 || num_queues < 8 || num_queues > MAX_QUEUES)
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
  logic [11:0] unmapped [7]     = '{12'h024, 12'h028, 12'h040, 12'h0FC, 12'h800, 12'hFFC, 12'h0F0};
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
    expect_link(errors + 8, acks + 2, nacks + 2, repeats + 2, "nacks of S");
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
    localparam int SHAPER_WINDOW = 2048;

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

    drain(800);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Run full_rate: one queue at rate 1.0 and burst 2 for over 65,536 cycles
  // ---------------------------------------------------------------------------

  task automatic run_full_rate();
    int unsigned first;
    int unsigned granted;
    int unsigned errors;
    int unsigned flits;
    logic [31:0] srtt;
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
    set_backlog(0, ENDLESS);
    set_enable(0, 1'b1);

    // Words out of range while S passes 32,768, with acks for every second
    // flit so that each word finds a free cycle on the ack port
    step = "out-of-range words as S grows";
    u_far.ack_every = 2;
    errors = u_sb.link.errors;
    for (int i = 0; i < 540; i++) begin
      wait_core(64);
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
    note($sformatf("out-of-range words sent up to sequence %0d", u_sb.link.next_new));
    u_far.ack_every = 1;
    wait_core(400);

    step = "window";
    first = u_sb.grants[0];
    wait_core(WINDOW);
    granted = u_sb.grants[0] - first;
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
  // Run registers: map, access rules and counters
  // ---------------------------------------------------------------------------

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
    reg_expect(REG_ID, {24'h4552_01, 8'(num_queues)}, "ID");
    reg_expect(REG_SRTT_INIT, 32'd64, "SRTT_INIT at reset");
    reg_expect(REG_SRTT, 32'h200, "SRTT at reset");
    reg_expect(REG_FREE_ENTRIES, 32'(ENTRIES), "FREE_ENTRIES at reset");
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
    reg_expect(REG_ID, {24'h4552_01, 8'(num_queues)}, "ID after a write");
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
    if (error_a || error_b || read_a != {24'h4552_01, 8'(num_queues)} || read_b != 77)
      fail($sformatf("two reads back to back read 0x%08h and 0x%08h", read_a, read_b));
    u_ahb.access_pair(1'b0, 12'h024, 0, 1'b0, reg_burst(4), 0, read_a, read_b, error_a, error_b);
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
    expect_link(1, 0, 1, 0, "words right after the core reset");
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
      if (!error && data != {24'h4552_01, 8'(num_queues)})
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
  endtask

  // ---------------------------------------------------------------------------
  // Test selection and verdict
  // ---------------------------------------------------------------------------

  initial begin
    case (test)
      "full_rate":      watchdog = 150_000;
      "gating":         watchdog = 40_000;
      "oversubscribed": watchdog = 24_000;
      "registers":      watchdog = 30_000;
      "replay_overlap": watchdog = 40_000;
      "resets":         watchdog = 150_000;
      default:          watchdog = 20_000;
    endcase
    start();
    case (test)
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
      default:          fail($sformatf("no run named '%s'", test));
    endcase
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
