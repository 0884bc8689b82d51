// ---------------------------------------------------------------
// ers_ack.sv  Ack register at the north pins and range check
// ---------------------------------------------------------------

module ers_ack
  import ers_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  input  logic                ack_valid,
  input  logic [16:0]         ack_word,
  input  logic [SEQ_BITS-1:0] sent,
  input  logic                expire,

  output logic                word_present,
  output logic                idle,
  output logic                word_valid,
  output logic                word_nack,
  output logic [SEQ_BITS-1:0] word_seq,
  output logic [SEQ_BITS-1:0] word_from,
  output logic [SEQ_BITS-1:0] acked,
  output logic                word_timeout,
  output logic                proto_error
);

  // ---------------------------------------------------------------
  // Pin register
  // ---------------------------------------------------------------
  logic                valid_q;
  logic                nack_q;
  logic [SEQ_BITS-1:0] seq_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= ack_valid;
    end
  end

  always_ff @(posedge clk) begin
    nack_q <= ack_word[16];
    seq_q  <= ack_word[15:0];
  end

  // ---------------------------------------------------------------
  // Range check
  // ---------------------------------------------------------------
  // An ack of acked_q - 1 is the far end's idle repeat and is dropped
  // without counting it as an error, and so is a nack of sent_q while
  // nothing is outstanding. sent is registered once more here because it
  // comes from the east edge.
  logic [SEQ_BITS-1:0] sent_q;
  logic [SEQ_BITS-1:0] acked_q;
  logic [SEQ_BITS-1:0] distance;
  logic [SEQ_BITS-1:0] span;
  logic                in_range;
  logic                repeated;
  logic                idle_nack;

  assign distance = seq_q - acked_q;
  assign span     = sent_q - acked_q;
  assign in_range = nack_q ? (distance <= span) : (distance < span);
  assign repeated = !nack_q && (distance == '1);

  assign word_present = valid_q;
  assign idle         = (sent_q == acked_q);
  assign idle_nack    = nack_q && idle;

  // ---------------------------------------------------------------
  // Result register
  // ---------------------------------------------------------------
  // word_from is A as it stood before the word: for an ack, the oldest
  // entry that the word newly releases. An expiry of the replay timer,
  // which never meets a word on the pin register, enters here as a nack
  // of A.
  logic                word_valid_q;
  logic                word_nack_q;
  logic [SEQ_BITS-1:0] word_seq_q;
  logic [SEQ_BITS-1:0] word_from_q;
  logic                word_timeout_q;
  logic                proto_error_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      sent_q         <= '0;
      acked_q        <= '0;
      word_valid_q   <= 1'b0;
      word_nack_q    <= 1'b0;
      word_seq_q     <= '0;
      word_from_q    <= '0;
      word_timeout_q <= 1'b0;
      proto_error_q  <= 1'b0;
    end else begin
      sent_q         <= sent;
      word_valid_q   <= (valid_q && in_range && !idle_nack) || expire;
      word_nack_q    <= nack_q || expire;
      word_seq_q     <= expire ? acked_q : seq_q;
      word_from_q    <= acked_q;
      word_timeout_q <= expire;
      proto_error_q  <= valid_q && !in_range && !repeated;
      if (valid_q && in_range) begin
        acked_q <= nack_q ? seq_q : seq_q + SEQ_BITS'(1);
      end
    end
  end

  assign word_valid   = word_valid_q;
  assign word_nack    = word_nack_q;
  assign word_seq     = word_seq_q;
  assign word_from    = word_from_q;
  assign acked        = acked_q;
  assign word_timeout = word_timeout_q;
  assign proto_error  = proto_error_q;

endmodule
