diff --git a/rtl/ers_ack.sv b/rtl/ers_ack.sv
index f1e606c..98e23af 100644
--- a/rtl/ers_ack.sv
+++ b/rtl/ers_ack.sv
@@ -48,14 +48,16 @@ module ers_ack
   // Range check
   // ---------------------------------------------------------------
   // An ack of acked_q - 1 is the far end's idle repeat and is dropped
-  // without counting it as an error. sent is registered once more here
-  // because it comes from the east edge.
+  // without counting it as an error, and so is a nack of sent_q while
+  // nothing is outstanding. sent is registered once more here because it
+  // comes from the east edge.
   logic [SEQ_BITS-1:0] sent_q;
   logic [SEQ_BITS-1:0] acked_q;
   logic [SEQ_BITS-1:0] distance;
   logic [SEQ_BITS-1:0] span;
   logic                in_range;
   logic                repeated;
+  logic                idle_nack;
 
   assign distance = seq_q - acked_q;
   assign span     = sent_q - acked_q;
@@ -64,6 +66,7 @@ module ers_ack
 
   assign word_present = valid_q;
   assign idle         = (sent_q == acked_q);
+  assign idle_nack    = nack_q && idle;
 
   // ---------------------------------------------------------------
   // Result register
@@ -91,7 +94,7 @@ module ers_ack
       proto_error_q  <= 1'b0;
     end else begin
       sent_q         <= sent;
-      word_valid_q   <= (valid_q && in_range) || expire;
+      word_valid_q   <= (valid_q && in_range && !idle_nack) || expire;
       word_nack_q    <= nack_q || expire;
       word_seq_q     <= expire ? acked_q : seq_q;
       word_from_q    <= acked_q;
