diff --git a/model/ers_ref_pkg.sv b/model/ers_ref_pkg.sv
index 73c1f19..ba08de4 100644
--- a/model/ers_ref_pkg.sv
+++ b/model/ers_ref_pkg.sv
@@ -52,6 +52,7 @@ package ers_ref_pkg;
     WORD_ACK,
     WORD_NACK,
     WORD_REPEAT,
+    WORD_IDLE_NACK,
     WORD_ERROR
   } word_kind_t;
 
@@ -82,13 +83,17 @@ package ers_ref_pkg;
     return distance;
   endfunction
 
-  // Ack words against A (oldest unacknowledged) and S (next new flit)
+  // Ack words against A (oldest unacknowledged) and S (next new flit). A
+  // nack of S while S = A is the far end's idle repeat and is dropped
+  // uncounted, like the repeat of A-1.
   function automatic word_kind_t judge_word(ack_word_t word, logic [15:0] oldest,
                                             logic [15:0] next_new);
     int unsigned offset;
     int unsigned window;
     offset = seq_distance(oldest, word.seq);
     window = seq_distance(oldest, next_new);
+    if (word.nack && offset == 0 && window == 0)
+      return WORD_IDLE_NACK;
     if (word.nack)
       return (offset <= window) ? WORD_NACK : WORD_ERROR;
     if (offset < window)
@@ -291,6 +296,7 @@ package ers_ref_pkg;
     int unsigned acks;
     int unsigned nacks;
     int unsigned repeats;
+    int unsigned idle_nacks;
     int unsigned errors;
     int unsigned flits_sent;
     int unsigned flits_replayed;
@@ -316,6 +322,7 @@ package ers_ref_pkg;
       acks           = 0;
       nacks          = 0;
       repeats        = 0;
+      idle_nacks     = 0;
       errors         = 0;
       flits_sent     = 0;
       flits_replayed = 0;
@@ -359,8 +366,14 @@ package ers_ref_pkg;
     endfunction
 
     function word_kind_t ack_word(ack_word_t word);
+      return ack_word_against(word, next_new);
+    endfunction
+
+    // The range check may count up to three fewer flits than next_new, so
+    // a word can also be judged against an earlier S
+    function word_kind_t ack_word_against(ack_word_t word, logic [15:0] sent);
       word_kind_t kind;
-      kind = judge_word(word, oldest, next_new);
+      kind = judge_word(word, oldest, sent);
       case (kind)
         WORD_ACK: begin
           acks   = acks + 1;
@@ -383,8 +396,9 @@ package ers_ref_pkg;
           owed      = (word.seq != next_new);
           armed     = (word.seq == next_new);
         end
-        WORD_REPEAT: repeats = repeats + 1;
-        default:     errors  = errors + 1;
+        WORD_REPEAT:    repeats    = repeats + 1;
+        WORD_IDLE_NACK: idle_nacks = idle_nacks + 1;
+        default:        errors     = errors + 1;
       endcase
       return kind;
     endfunction
diff --git a/model/murphi/ers_link.m b/model/murphi/ers_link.m
index 57a60f7..ce718eb 100644
--- a/model/murphi/ers_link.m
+++ b/model/murphi/ers_link.m
@@ -171,11 +171,12 @@ begin
   next_send := (next_send + 1) % COUNT;
 end;
 
--- A nack of next_new is in range. The far end sends it when a corrupted
--- duplicate arrives after it holds every flit, and dropping it would lose
--- the acknowledgement that it carries. Every other word out of range is
--- dropped, and the only one a correct far end sends is a repeated ack of
--- oldest - 1.
+-- A nack of next_new is in range while flits are outstanding. The far end
+-- sends it when a corrupted duplicate arrives after it holds every flit,
+-- and dropping it would lose the acknowledgement that it carries. With
+-- nothing outstanding it carries none and is dropped uncounted, like the
+-- far end's repeated ack of oldest - 1. Every other word out of range is
+-- dropped, and the only one a correct far end sends is that repeated ack.
 rule "take ack word"
   reverse_n > 0
 ==>
@@ -190,7 +191,9 @@ begin
   offset := (word.n - wire(oldest) + SEQ_SPACE) % SEQ_SPACE;
   sent := ahead(oldest, next_new);
 
-  if offset < sent | (word.nack & offset = sent) then
+  if word.nack & offset = 0 & sent = 0 then
+    dropped := true;
+  elsif offset < sent | (word.nack & offset = sent) then
     n := (oldest + offset) % COUNT;
     replayed := ahead(oldest, next_send);
     if word.nack then
diff --git a/model/murphi/ers_pipeline.m b/model/murphi/ers_pipeline.m
index 1b77cbe..98051c7 100644
--- a/model/murphi/ers_pipeline.m
+++ b/model/murphi/ers_pipeline.m
@@ -476,13 +476,16 @@ ruleset grant : 0..QUEUES; ready : boolean; deliver : boolean;
       release_at := step(release_at, read_count);
     end;
 
-    -- Range check and ack pointer
+    -- Range check and ack pointer. A nack of sent while nothing is
+    -- outstanding passes the check but is dropped, so it starts no replay.
     next_ack := ack_reg;
     if ack_reg.valid then
       offset := distance(acked, ack_reg.n);
       span := distance(acked, sent);
       assert offset < span | (ack_reg.nack & offset = span) "ack word out of range";
-      if ack_reg.nack then
+      if ack_reg.nack & span = 0 then
+        clear_word(next_ack);
+      elsif ack_reg.nack then
         acked := ack_reg.n;
       else
         acked := step(ack_reg.n, 1);
