diff --git a/tb/ers_scoreboard.sv b/tb/ers_scoreboard.sv
index 9a2ab43..0a6ee4a 100644
--- a/tb/ers_scoreboard.sv
+++ b/tb/ers_scoreboard.sv
@@ -34,6 +34,10 @@ module ers_scoreboard #(
   localparam int EXPIRY_WATCH = 16;
   localparam int EXPIRY_SHOW  = 12;
 
+  // Ready edges in which a nack of A, judged with a flit that has just left
+  // counted, must show its replay
+  localparam int NACK_SHOW = 16;
+
   typedef struct {
     header_t      header;
     logic [511:0] data;
@@ -169,6 +173,17 @@ module ers_scoreboard #(
   int unsigned  meetings         = 0;
   int unsigned  meetings_expired = 0;
 
+  // nack of A = S beside a new flit, and the link as a judged nack leaves it
+  bit           idle_meeting;
+  ers_link_ref  nacked_link;
+  int unsigned  idle_meeting_word;
+  int           idle_meeting_edges;
+  int unsigned  idle_meetings        = 0;
+  int unsigned  idle_meetings_judged = 0;
+
+  // cycles with a flit offered at the east port
+  int unsigned  east_offers = 0;
+
   initial begin
     trace = $test$plusargs("trace_link");
     for (int q = 0; q < MAX_QUEUES; q++)
@@ -222,6 +237,7 @@ module ers_scoreboard #(
     run_fresh       = 0;
     run_by_timer    = 0;
     undecided       = 0;
+    idle_meeting    = 0;
   endfunction
 
   // ---------------------------------------------------------------------------
@@ -394,6 +410,9 @@ module ers_scoreboard #(
     if (undecided && event_now != TIMER_QUIET)
       fail($sformatf("replay timer may expire at edge %0d, before the ack at edge %0d that met the last expiry is decided",
                      slot, undecided_word));
+    if (idle_meeting && event_now != TIMER_QUIET)
+      fail($sformatf("replay timer may expire at edge %0d, before the nack at edge %0d beside a new flit is decided",
+                     slot, idle_meeting_word));
     judged_before = in_range;
     case (event_now)
       TIMER_EXPIRES: begin
@@ -442,16 +461,27 @@ module ers_scoreboard #(
     word_kind_t  kind;
     word_kind_t  early_kind;
     logic [15:0] oldest;
+    logic [15:0] early_sent;
     bit          replaying;
     ers_link_ref previous;
-    early_kind = judge_word(word.word, link.oldest,
-                            next_new_history[(word.sampled - WORD_DELAY) % 8]);
+    ers_link_ref dropped;
+    early_sent = next_new_history[(word.sampled - WORD_DELAY) % 8];
+    early_kind = judge_word(word.word, link.oldest, early_sent);
     oldest    = link.oldest;
     replaying = link.owed || link.armed;
     previous  = null;
     if (decide_by_flits && expiry_open && !undecided)
       previous = new link;
+    dropped = null;
+    if (early_kind == WORD_IDLE_NACK)
+      dropped = new link;
     kind      = link.ack_word(word.word);
+    if (idle_meeting)
+      void'(nacked_link.ack_word(word.word));
+    if (dropped != null && kind == WORD_NACK) begin
+      open_idle_meeting(dropped, word, early_sent);
+      kind = WORD_IDLE_NACK;
+    end
     if (undecided) begin
       void'(expired_link.ack_word(word.word));
       if (kind == WORD_ACK || kind == WORD_NACK)
@@ -544,6 +574,57 @@ module ers_scoreboard #(
       expired_link = expired;
   endfunction
 
+  // ---------------------------------------------------------------------------
+  // Idle nack beside a new flit
+  // ---------------------------------------------------------------------------
+
+  // A nack of A sampled while S = A, with a new flit taken in the next three
+  // cycles, is either dropped or judged as a nack of A with that flit
+  // counted. The dropped link goes on as the model's, and the judged one
+  // waits beside it.
+  function automatic void open_idle_meeting(ers_link_ref dropped, word_t word,
+                                            logic [15:0] early_sent);
+    if (idle_meeting || undecided || expiry_open)
+      fail($sformatf("nack %0d at edge %0d meets a new flit while an earlier word is undecided",
+                     word.word.seq, word.sampled));
+    void'(dropped.ack_word_against(word.word, early_sent));
+    nacked_link        = link;
+    link               = dropped;
+    idle_meeting       = 1;
+    idle_meeting_word  = word.sampled;
+    idle_meeting_edges = 0;
+    idle_meetings++;
+    replay_late(word.sampled);
+    if (trace)
+      note($sformatf("nack %0d sampled at %0d meets new flit %0d", word.word.seq, word.sampled,
+                     link.next_new - 1));
+  endfunction
+
+  // A replayed flit that only the judged nack explains shows that the flit
+  // was counted, and a flit that only the dropped word explains shows that
+  // it was not
+  function automatic void decide_idle_nack(header_t header);
+    ers_link_ref dropped;
+    ers_link_ref nacked;
+    string       dropped_says;
+    string       nacked_says;
+    dropped      = new link;
+    nacked       = new nacked_link;
+    dropped_says = header.replay ? dropped.replayed_flit(header.seq) : dropped.new_flit(header.seq);
+    nacked_says  = header.replay ? nacked.replayed_flit(header.seq) : nacked.new_flit(header.seq);
+    if (dropped_says != "" && nacked_says == "") begin
+      if (trace)
+        note($sformatf("flit %0d shows the nack at edge %0d judged", header.seq, idle_meeting_word));
+      nacked_link.next_grant = link.next_grant;
+      link                   = nacked_link;
+      idle_meeting           = 0;
+      idle_meetings_judged++;
+    end else if (nacked_says != "")
+      idle_meeting = 0;
+    else
+      nacked_link = nacked;
+  endfunction
+
   // ---------------------------------------------------------------------------
   // Grants
   // ---------------------------------------------------------------------------
@@ -604,6 +685,8 @@ module ers_scoreboard #(
     slot = entry(header.seq);
     if (undecided)
       decide_meeting(header);
+    if (idle_meeting)
+      decide_idle_nack(header);
     if (!header.replay) begin
       expected_t flit;
       if (expected.size() == 0)
@@ -749,6 +832,13 @@ module ers_scoreboard #(
         if (undecided_edges > EXPIRY_SHOW)
           undecided = 0;
       end
+      if (idle_meeting && mac_flit_ready) begin
+        idle_meeting_edges++;
+        if (idle_meeting_edges > NACK_SHOW)
+          idle_meeting = 0;
+      end
+      if (mac_flit_valid)
+        east_offers++;
       if (run_fresh && run_by_timer && !run_touched && mac_flit_ready) begin
         run_ready_edges++;
         if (run_ready_edges > EXPIRY_SHOW)
diff --git a/tb/ers_slice_tb.sv b/tb/ers_slice_tb.sv
index a915447..dca0c71 100644
--- a/tb/ers_slice_tb.sv
+++ b/tb/ers_slice_tb.sv
@@ -601,6 +601,87 @@ module ers_slice_tb;
     check_counters();
   endtask
 
+  // ---------------------------------------------------------------------------
+  // Idle nacks: a nack of S while nothing is outstanding
+  // ---------------------------------------------------------------------------
+
+  localparam int IDLE_REPEATS = 5;
+
+  typedef struct {
+    logic [31:0] nacks;
+    logic [31:0] errors;
+    logic [31:0] acks;
+    logic [31:0] timeouts;
+    logic [31:0] srtt;
+  } link_registers_t;
+
+  task automatic read_link_registers(output link_registers_t values);
+    reg_read(REG_NACKS, values.nacks);
+    reg_read(REG_PROTO_ERRORS, values.errors);
+    reg_read(REG_ACKS, values.acks);
+    reg_read(REG_TIMEOUTS, values.timeouts);
+    reg_read(REG_SRTT, values.srtt);
+  endtask
+
+  task automatic expect_link_registers(link_registers_t saved, string what);
+    reg_expect(REG_NACKS, saved.nacks, $sformatf("NACKS after %s", what));
+    reg_expect(REG_PROTO_ERRORS, saved.errors, $sformatf("PROTO_ERRORS after %s", what));
+    reg_expect(REG_ACKS, saved.acks, $sformatf("ACKS after %s", what));
+    reg_expect(REG_TIMEOUTS, saved.timeouts, $sformatf("TIMEOUTS after %s", what));
+    reg_expect(REG_SRTT, saved.srtt, $sformatf("SRTT after %s", what));
+  endtask
+
+  // The link counters against the model, leaving the step name as it is
+  task automatic expect_link_counters(string what);
+    reg_expect(REG_FLITS_SENT, u_sb.link.flits_sent, $sformatf("FLITS_SENT after %s", what));
+    reg_expect(REG_FLITS_REPLAYED, u_sb.link.flits_replayed, $sformatf("FLITS_REPLAYED after %s", what));
+    reg_expect(REG_ACKS, u_sb.link.acks, $sformatf("ACKS after %s", what));
+    reg_expect(REG_NACKS, u_sb.link.nacks, $sformatf("NACKS after %s", what));
+    reg_expect(REG_PROTO_ERRORS, u_sb.link.errors, $sformatf("PROTO_ERRORS after %s", what));
+    reg_expect(REG_TIMEOUTS, u_sb.link.timeouts, $sformatf("TIMEOUTS after %s", what));
+  endtask
+
+  // Ten held flits are released by a nack of S, which leaves the link idle
+  // and makes that nack the far end's last word, the one it repeats. The
+  // queue may still hold the visible flits of an endless backlog.
+  task automatic end_with_nack_of_s(int queue);
+    u_far.hold = 1;
+    set_backlog(queue, 10);
+    `WAIT_UNTIL(u_qm.backlog[queue] == 0 && u_qm.outstanding() == 0 && u_sb.expected.size() == 0,
+                300, "ten flits sent")
+    wait_core(12);
+    u_far.send_nack(u_sb.link.next_new);
+    `WAIT_UNTIL(u_sb.link.outstanding() == 0, 20, "nack of S judged")
+    u_far.hold = 0;
+    wait_core(RELEASE_SETTLE);
+  endtask
+
+  // Every repeat is dropped: no counter, SRTT or flit moves
+  task automatic watch_idle_repeats(int count);
+    link_registers_t saved;
+    int unsigned     repeats;
+    int unsigned     idle_nacks;
+    int unsigned     offers;
+    int unsigned     flits;
+    int unsigned     replayed;
+    read_link_registers(saved);
+    repeats    = u_far.repeats_sent;
+    idle_nacks = u_sb.link.idle_nacks;
+    offers     = u_sb.east_offers;
+    flits      = u_sb.east_flits;
+    replayed   = u_sb.link.flits_replayed;
+    `WAIT_UNTIL(u_far.repeats_sent >= repeats + count, (count + 1) * u_far.repeat_idle + 100,
+                "idle repeats of a nack of S")
+    wait_core(12);
+    if (u_sb.link.idle_nacks - idle_nacks != u_far.repeats_sent - repeats)
+      fail($sformatf("%0d idle repeats sent, the model dropped %0d as nacks of S = A",
+                     u_far.repeats_sent - repeats, u_sb.link.idle_nacks - idle_nacks));
+    if (u_sb.east_offers != offers || u_sb.east_flits != flits || u_sb.link.flits_replayed != replayed)
+      fail($sformatf("%0d cycles with a flit offered at the east port during %0d idle repeats of a nack of S",
+                     u_sb.east_offers - offers, u_far.repeats_sent - repeats));
+    expect_link_registers(saved, $sformatf("%0d idle repeats of a nack of S", u_far.repeats_sent - repeats));
+  endtask
+
   // ---------------------------------------------------------------------------
   // Run nack: single nacks, a long replay, periodic nacks under load
   // ---------------------------------------------------------------------------
@@ -723,6 +804,196 @@ module ers_slice_tb;
     if (loaded_outstanding != CREDITS)
       fail($sformatf("at most %0d grants outstanding during a loaded replay, %0d credits exist",
                      loaded_outstanding, CREDITS));
+
+    begin_step("idle nack repeats");
+    set_enable(0, 1'b1);
+    end_with_nack_of_s(0);
+    watch_idle_repeats(IDLE_REPEATS);
+
+    // Both queues fill their windows before the nack of S. With acks still
+    // held they can take a whole window again only from an in-flight count
+    // of 0.
+    begin_step("nack of S with flits outstanding");
+    begin
+      int unsigned earlier [2];
+      logic [31:0] nacks;
+      int unsigned offers;
+      set_srtt(32);
+      for (int q = 0; q < 2; q++) begin
+        set_rate(q, 17'(('h1_0000 / 32) * (8 + q)));
+        u_sb.window_cap[q] = 8 + q;
+        earlier[q] = u_sb.grants[q];
+      end
+      wait_core(WINDOW_SETTLE);
+      u_far.hold = 1;
+      set_backlog(0, 8);
+      set_backlog(1, 9);
+      set_enable(1, 1'b1);
+      `WAIT_UNTIL(u_sb.link.outstanding() == 17 && u_sb.expected.size() == 0
+                  && u_qm.outstanding() == 0, 300, "two windows sent")
+      wait_core(12);
+      reg_expect(REG_FREE_ENTRIES, 32'(ENTRIES - 17), "FREE_ENTRIES with two windows held");
+      reg_read(REG_NACKS, nacks);
+      replayed = u_sb.link.flits_replayed;
+      offers   = u_sb.east_offers;
+      u_far.send_nack(u_sb.link.next_new);
+      `WAIT_UNTIL(u_sb.link.outstanding() == 0, 20, "nack of S judged")
+      wait_core(RELEASE_SETTLE);
+      reg_expect(REG_NACKS, nacks + 1, "NACKS after a nack of S with 17 flits outstanding");
+      reg_expect(REG_FREE_ENTRIES, 32'(ENTRIES), "FREE_ENTRIES after a nack of S with 17 flits outstanding");
+      if (u_sb.link.flits_replayed != replayed || u_sb.east_offers != offers)
+        fail($sformatf("nack of S with 17 flits outstanding replayed %0d flits",
+                       u_sb.link.flits_replayed - replayed));
+      for (int q = 0; q < 2; q++)
+        if (u_sb.inflight[q] != 0)
+          fail($sformatf("queue %0d has %0d flits in flight in the model after a nack of S",
+                         q, u_sb.inflight[q]));
+      set_backlog(0, 8);
+      set_backlog(1, 9);
+      wait_core(300);
+      for (int q = 0; q < 2; q++)
+        if (u_sb.grants[q] - earlier[q] != 2 * (8 + q))
+          fail($sformatf("queue %0d took %0d grants after a nack of S, its window is %0d",
+                         q, u_sb.grants[q] - earlier[q] - (8 + q), 8 + q));
+      u_far.hold = 0;
+      `WAIT_UNTIL(link_idle(), 300, "windows acknowledged")
+      wait_core(RELEASE_SETTLE);
+      set_enable(1, 1'b0);
+      for (int q = 0; q < 2; q++)
+        u_sb.window_cap[q] = 0;
+      set_srtt(64);
+    end
+
+    // The flit waits at the east port and is taken at edge m, and the nack
+    // of A = S is sampled at m+offset. For offsets -1 to 1 either outcome
+    // is correct: dropped, or judged as a nack of A with that flit counted.
+    begin_step("idle nack beside a flit at the east port");
+    u_far.repeat_idle = 0;
+    begin
+      int unsigned meetings;
+      int unsigned outcomes;
+      meetings = u_sb.idle_meetings;
+      outcomes = 0;
+      for (int offset = -2; offset <= 2; offset++) begin
+        logic [15:0] seq;
+        int unsigned taken;
+        int unsigned flits;
+        int unsigned nacks;
+        int unsigned idle_nacks;
+        int unsigned delivered;
+        int unsigned received_again;
+        int unsigned out_of_order;
+        int unsigned judged;
+        `WAIT_UNTIL(link_idle() && !u_sb.idle_meeting, 200, "idle link")
+        wait_core(RELEASE_SETTLE);
+        seq            = u_sb.link.next_new;
+        flits          = u_sb.east_flits;
+        nacks          = u_sb.link.nacks;
+        idle_nacks     = u_sb.link.idle_nacks;
+        replayed       = u_sb.link.flits_replayed;
+        delivered      = u_far.delivered;
+        received_again = u_far.received_again;
+        out_of_order   = u_far.out_of_order;
+        u_mac.script  = 1'b0;
+        u_mac.pattern = READY_SCRIPT;
+        add_backlog(0, 1);
+        `WAIT_UNTIL(mac_flit_valid, 60, "flit held at the east port")
+        taken = cycle + 4;
+        fork
+          send_at(nack_of(seq), taken + offset);
+          begin
+            while (cycle < taken - 1)
+              @(negedge core_clk);
+            u_mac.script = 1'b1;
+            wait_core(2);
+            if (u_sb.east_flits != flits + 1 || u_sb.last_east != taken)
+              fail($sformatf("flit %0d meant for edge %0d was taken at edge %0d", seq, taken,
+                             u_sb.last_east));
+          end
+        join
+        wait_core(2);
+        `WAIT_UNTIL(!u_sb.idle_meeting, 40, "flit that decides the nack")
+        u_mac.pattern = READY_ALWAYS;
+        `WAIT_UNTIL(link_idle(), 200, "flit acknowledged")
+        wait_core(RELEASE_SETTLE);
+        judged = u_sb.link.nacks - nacks;
+        if (judged > 1 || u_sb.link.idle_nacks - idle_nacks != 1 - judged
+            || (offset < -1 && judged != 0) || (offset > 1 && judged != 1))
+          fail($sformatf("nack of %0d sampled %0d edges from the take of flit %0d: %0d nacks, %0d dropped",
+                         seq, offset, seq, judged, u_sb.link.idle_nacks - idle_nacks));
+        if (u_sb.link.flits_replayed - replayed != judged)
+          fail($sformatf("nack of %0d sampled %0d edges from the take of flit %0d: %0d nacks, %0d flits replayed",
+                         seq, offset, seq, judged, u_sb.link.flits_replayed - replayed));
+        if (u_far.delivered - delivered != 1 || u_far.out_of_order != out_of_order
+            || u_far.expected != u_sb.link.next_new
+            || u_far.received_again - received_again != judged)
+          fail($sformatf("flit %0d beside a nack: delivered %0d times, %0d past a gap, %0d again, far end expects %0d",
+                         seq, u_far.delivered - delivered, u_far.out_of_order - out_of_order,
+                         u_far.received_again - received_again, u_far.expected));
+        expect_link_counters($sformatf("a nack of %0d sampled %0d edges from the take of flit %0d",
+                                       seq, offset, seq));
+        if (offset >= -1 && offset <= 1)
+          outcomes = outcomes + judged;
+        if (judged)
+          note($sformatf("nack of A sampled %0d edges from the take: judged, flit replayed", offset));
+        else
+          note($sformatf("nack of A sampled %0d edges from the take: dropped", offset));
+      end
+      if (u_sb.idle_meetings - meetings != 3)
+        fail($sformatf("%0d of 3 nacks met a flit whose count was open", u_sb.idle_meetings - meetings));
+      note($sformatf("nacks of A at edges m-1 to m+1: %0d judged, %0d dropped", outcomes, 3 - outcomes));
+    end
+    u_far.repeat_idle = 200;
+
+    // A short timeout never expires on an idle link, whatever the repeats.
+    // With flits held, a nack of A or of S that meets an expiry is judged
+    // as any in-range word. The expiry is due at edge meet + 1, so a nack
+    // at meet puts it off and one at meet + 1 follows it.
+    begin_step("idle nack beside a timer expiry");
+    end_with_nack_of_s(0);
+    u_far.repeat_idle = 100;
+    set_timeout(2);
+    watch_idle_repeats(IDLE_REPEATS);
+    set_timeout(0);
+    u_far.repeat_idle = 0;
+    for (int q = 0; q < 4; q++) begin
+      set_rate(q, 17'h1_0000);
+      set_enable(q, 1'b1);
+    end
+    `WAIT_UNTIL(backlog_left() == 0 && link_idle(), 400, "queues emptied")
+    wait_core(RELEASE_SETTLE);
+    for (int trial = 0; trial < 6; trial++) begin
+      int          offset;
+      bit          of_s;
+      int unsigned restart;
+      int unsigned meet;
+      int unsigned nacks;
+      int unsigned timeouts;
+      of_s   = trial >= 4;
+      offset = of_s ? trial - 4 : trial - 1;
+      send_block(96);
+      nacks    = u_sb.link.nacks;
+      timeouts = u_sb.link.timeouts;
+      arm_timer(MEET_TIMEOUT, restart);
+      meet = restart + 1 + MEET_TIMEOUT;
+      send_at(nack_of(of_s ? u_sb.link.next_new : u_sb.link.oldest), meet + offset);
+      if (of_s) begin
+        `WAIT_UNTIL(!u_sb.link.owed && !u_sb.expiry_open, 400, "end of the replays")
+        wait_core(RELEASE_SETTLE);
+      end else
+        end_replays();
+      if (u_sb.link.nacks != nacks + 1 || u_sb.link.timeouts != timeouts + (offset > 0))
+        fail($sformatf("nack of %s at edge %0d beside an expiry due at edge %0d: %0d nacks, %0d expiries",
+                       of_s ? "S" : "A", meet + offset, meet + 1, u_sb.link.nacks - nacks,
+                       u_sb.link.timeouts - timeouts));
+      settle_timer();
+      expect_link_counters($sformatf("a nack of %s %0d edges from an expiry", of_s ? "S" : "A",
+                                     offset - 1));
+    end
+    u_far.repeat_idle = 200;
+
+    drain(1000);
+    check_counters();
   endtask
 
   // ---------------------------------------------------------------------------
@@ -1030,7 +1301,12 @@ module ers_slice_tb;
     send_and_wait(ack_of(next - 1));
     send_and_wait(ack_of(next));
     wait_core(4);
-    expect_link(errors + 8, acks + 2, nacks + 2, repeats + 2, "nacks of S");
+
+    // The second nack of S finds nothing outstanding and is dropped
+    expect_link(errors + 8, acks + 2, nacks + 1, repeats + 2, "nacks of S");
+    if (u_sb.link.idle_nacks != 1)
+      fail($sformatf("%0d nacks of S dropped while nothing was outstanding, 1 sent",
+                     u_sb.link.idle_nacks));
     u_far.hold = 0;
 
     // R15: the far end repeats its last word after a quiet round trip
@@ -2111,7 +2387,12 @@ module ers_slice_tb;
     join
     u_qm.stale_offer = 0;
     wait_core(12);
-    expect_link(1, 0, 1, 0, "words right after the core reset");
+
+    // The nack of 0 finds nothing outstanding and is dropped
+    expect_link(1, 0, 0, 0, "words right after the core reset");
+    if (u_sb.link.idle_nacks != 1)
+      fail($sformatf("%0d nacks of 0 dropped right after the core reset, 1 sent",
+                     u_sb.link.idle_nacks));
     reg_write(reg_burst(6), 32'd4);
     check_reset_values();
     check_counters();
@@ -2519,6 +2800,84 @@ module ers_slice_tb;
 
     @(posedge core_clk);
     period_ns = nominal_period_ns;
+
+    // Nacks of 0 after a core reset find nothing outstanding. A nack of a
+    // sequence number from before the reset, still on the wire, is out of
+    // range.
+    begin_step("idle nack after a core reset");
+    begin
+      logic [15:0] stale;
+      int unsigned rise;
+      int unsigned offers;
+      restart_traffic();
+      wait_core(300);
+      stale = u_sb.link.oldest;
+      if (stale == 0)
+        fail("no flit acknowledged in 300 cycles of traffic before the core reset");
+      core_rst_n = 1'b0;
+      for (int q = 0; q < MAX_QUEUES; q++)
+        set_backlog(q, 0);
+      #(6 * period_ns);
+      core_rst_n = 1'b1;
+      forget_configuration();
+      rise   = cycle;
+      offers = u_sb.east_offers;
+      send_at(nack_of(16'd0), rise + 3);
+      if (u_sb.reset_rise != rise)
+        fail($sformatf("core reset ended at edge %0d, expected %0d", u_sb.reset_rise, rise));
+      send_at(nack_of(stale), rise + 23);
+      for (int i = 1; i < 4; i++)
+        send_at(nack_of(16'd0), rise + 3 + 40 * i);
+      wait_core(12);
+      expect_link(1, 0, 0, 0, "nacks of 0 and a stale nack after a core reset");
+      if (u_sb.link.idle_nacks != 4)
+        fail($sformatf("%0d of 4 nacks of 0 dropped after a core reset", u_sb.link.idle_nacks));
+      reg_expect(REG_NACKS, 0, "NACKS after nacks of 0 on a link just reset");
+      reg_expect(REG_PROTO_ERRORS, 1, "PROTO_ERRORS after a stale nack on a link just reset");
+      if (u_sb.east_offers != offers)
+        fail($sformatf("%0d cycles with a flit offered at the east port after the core reset",
+                       u_sb.east_offers - offers));
+    end
+
+    // The core domain runs on through a fabric reset. The far end's repeat
+    // of its nack of S is sampled in the first core cycle after the pin
+    // rises, or up to three cycles later.
+    begin_step("idle nack in the first cycle after a fabric reset");
+    set_enable(0, 1'b1);
+    end_with_nack_of_s(0);
+    for (int late = 0; late < 4; late++) begin
+      logic [31:0] nacks;
+      logic [31:0] errors;
+      int unsigned release_edge;
+      int unsigned idle_nacks;
+      int unsigned offers;
+      reg_read(REG_NACKS, nacks);
+      reg_read(REG_PROTO_ERRORS, errors);
+      idle_nacks = u_sb.link.idle_nacks;
+      offers     = u_sb.east_offers;
+      @(negedge core_clk);
+      fab_rst_n    = 1'b0;
+      release_edge = cycle + 12;
+      fork
+        send_at(nack_of(u_sb.link.next_new), release_edge + late);
+        begin
+          while (cycle < release_edge)
+            @(negedge core_clk);
+          fab_rst_n = 1'b1;
+        end
+      join
+      repeat (4) @(posedge fab_clk);
+      reg_expect(REG_NACKS, nacks,
+                 $sformatf("NACKS after a nack of S = A sampled %0d core cycles after a fabric reset", late));
+      reg_expect(REG_PROTO_ERRORS, errors,
+                 $sformatf("PROTO_ERRORS after a nack of S = A sampled %0d core cycles after a fabric reset", late));
+      if (u_sb.link.idle_nacks != idle_nacks + 1 || u_sb.east_offers != offers)
+        fail($sformatf("nack of S = A %0d core cycles after a fabric reset: %0d dropped, %0d cycles with a flit offered",
+                       late, u_sb.link.idle_nacks - idle_nacks, u_sb.east_offers - offers));
+    end
+
+    drain(800);
+    check_counters();
   endtask
 
   // ---------------------------------------------------------------------------
