// ---------------------------------------------------------------
// ers_egress.sv  Flit merge and output skid at the east pins
// ---------------------------------------------------------------

module ers_egress
  import ers_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 new_valid,
  input  logic [FLIT_BITS-1:0] new_data,
  input  logic [HDR_BITS-1:0]  new_header,
  input  logic                 replay_valid,
  input  logic [FLIT_BITS-1:0] replay_data,
  input  logic [HDR_BITS-1:0]  replay_header,
  output logic                 advance,

  output logic                 mac_flit_valid,
  input  logic                 mac_flit_ready,
  output logic [FLIT_BITS-1:0] mac_flit_data,
  output logic [HDR_BITS-1:0]  mac_flit_hdr,

  output logic [SEQ_BITS-1:0]  sent,
  output logic [SEQ_BITS-1:0]  entered,
  output logic                 flit_sent,
  output logic                 flit_replayed
);

  localparam int BUS_BITS = FLIT_BITS + HDR_BITS;

  // ---------------------------------------------------------------
  // Merge
  // ---------------------------------------------------------------
  logic                full_q;
  logic                out_valid_q;
  logic                arrive;
  logic [BUS_BITS-1:0] incoming;

  assign advance  = !full_q;
  assign arrive   = advance && (replay_valid || new_valid);
  assign incoming = replay_valid ? {replay_header, replay_data} : {new_header, new_data};

  // ---------------------------------------------------------------
  // Skid and output entries
  // ---------------------------------------------------------------
  // mac_flit_ready reaches only the output entry's clock gate and the two
  // state bits. The advance enable comes from full_q alone, so a stall is
  // absorbed by the skid entry without a further registered enable.
  logic                pop;
  logic [BUS_BITS-1:0] skid_q;
  logic [BUS_BITS-1:0] out_q;

  assign pop = mac_flit_ready && out_valid_q;

  ers_station #(
    .WIDTH (BUS_BITS)
  ) u_skid (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (arrive),
    .d       (incoming),
    .q       (skid_q)
  );

  ers_station #(
    .WIDTH (BUS_BITS)
  ) u_out (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (mac_flit_ready || !out_valid_q),
    .d       (full_q ? skid_q : incoming),
    .q       (out_q)
  );

  assign mac_flit_valid = out_valid_q;
  assign mac_flit_data  = out_q[FLIT_BITS-1:0];
  assign mac_flit_hdr   = out_q[FLIT_BITS +: HDR_BITS];

  // ---------------------------------------------------------------
  // Occupancy and sequence counts
  // ---------------------------------------------------------------
  // sent_q counts from the registered transfer pulse, a cycle late, so that
  // mac_flit_ready does not run into its carry chain. The range check allows
  // for that lag.
  logic                out_replayed;
  logic [SEQ_BITS-1:0] sent_q;
  logic [SEQ_BITS-1:0] entered_q;
  logic                flit_sent_q;
  logic                flit_replayed_q;

  assign out_replayed = out_q[FLIT_BITS + F_REPLAY];

  always_ff @(posedge clk) begin
    if (rst) begin
      full_q          <= 1'b0;
      out_valid_q     <= 1'b0;
      sent_q          <= '0;
      entered_q       <= '0;
      flit_sent_q     <= 1'b0;
      flit_replayed_q <= 1'b0;
    end else begin
      full_q          <= full_q ? !pop : (out_valid_q && !pop && arrive);
      out_valid_q     <= full_q || (out_valid_q && !pop) || arrive;
      flit_sent_q     <= pop && !out_replayed;
      flit_replayed_q <= pop && out_replayed;
      if (flit_sent_q) begin
        sent_q <= sent_q + SEQ_BITS'(1);
      end
      if (arrive && !replay_valid) begin
        entered_q <= entered_q + SEQ_BITS'(1);
      end
    end
  end

  assign sent          = sent_q;
  assign entered       = entered_q;
  assign flit_sent     = flit_sent_q;
  assign flit_replayed = flit_replayed_q;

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
        skid_behind_output: assert (!(full_q && !out_valid_q));
        merge_one_source: assert (!(replay_valid && new_valid));
        new_flits_in_order: assert (!(arrive && !replay_valid && new_header[F_SEQ +: SEQ_BITS] != entered_q));
      end
`endif
    end
  end

endmodule
