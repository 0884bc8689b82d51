// ---------------------------------------------------------------
// ers_slice.sv  Link-retry egress shaper for one port
// ---------------------------------------------------------------

module ers_slice
  import ers_pkg::*;
#(
  parameter int NUM_QUEUES = 24
)
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    fab_clk,
  input  logic                    fab_rst_n,

  input  logic [2*NUM_QUEUES-1:0] qm_hoq_count,
  output logic                    qm_deq_valid,
  output logic [4:0]              qm_deq_queue,
  input  logic                    qm_flit_valid,
  output logic                    qm_flit_ready,
  input  logic [511:0]            qm_flit_data,
  input  logic [63:0]             qm_flit_desc,

  output logic                    mac_flit_valid,
  input  logic                    mac_flit_ready,
  output logic [511:0]            mac_flit_data,
  output logic [63:0]             mac_flit_hdr,

  input  logic                    ack_valid,
  input  logic [31:0]             ack_word,

  input  logic                    ahb_hsel,
  input  logic [11:0]             ahb_haddr,
  input  logic [1:0]              ahb_htrans,
  input  logic                    ahb_hwrite,
  input  logic [2:0]              ahb_hsize,
  input  logic [31:0]             ahb_hwdata,
  input  logic                    ahb_hready,
  output logic                    ahb_hreadyout,
  output logic                    ahb_hresp,
  output logic [31:0]             ahb_hrdata,

  input  logic                    scan_en,
  input  logic [15:0]             scan_in,
  output logic [15:0]             scan_out
);

  // ---------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------
  logic core_rst_n_sync;
  logic core_rst;
  logic fab_rst_n_sync;
  logic fab_rst;

  ers_sync #(
    .WIDTH (1)
  ) u_core_rst_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_rst_n_sync)
  );

  always_ff @(posedge core_clk) begin
    core_rst <= !core_rst_n_sync;
  end

  ers_sync #(
    .WIDTH (1)
  ) u_fab_rst_sync (
    .clk (fab_clk),
    .d   (fab_rst_n),
    .q   (fab_rst_n_sync)
  );

  assign fab_rst = !fab_rst_n_sync;

  // ---------------------------------------------------------------
  // Registers and bridge
  // ---------------------------------------------------------------
  logic                             reg_req;
  logic                             reg_write;
  logic [11:0]                      reg_addr;
  logic [31:0]                      reg_wdata;
  logic                             reg_size_ok;
  logic                             reg_ack;
  logic [31:0]                      reg_rdata;
  logic                             reg_error;

  logic [NUM_QUEUES*RATE_BITS-1:0]  cfg_rate;
  logic [NUM_QUEUES*BURST_BITS-1:0] cfg_burst;
  logic [NUM_QUEUES-1:0]            cfg_enable;
  logic [15:0]                      cfg_srtt_init;
  logic                             cfg_srtt_load;
  logic [15:0]                      cfg_replay_timeout;
  logic                             cfg_replay_timeout_load;

  logic                             grant_valid;
  logic [QUEUE_BITS-1:0]            grant_queue;
  logic                             flit_sent;
  logic                             flit_replayed;
  logic                             word_valid;
  logic                             word_nack;
  logic                             word_timeout;
  logic                             proto_error;
  logic [SRTT_BITS-1:0]             srtt;
  logic [LIMIT_BITS-1:0]            free_entries;

  ers_ahb_bridge u_ahb_bridge (
    .fab_clk       (fab_clk),
    .fab_rst       (fab_rst),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_size_ok   (reg_size_ok),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_error     (reg_error)
  );

  ers_regs #(
    .NUM_QUEUES (NUM_QUEUES)
  ) u_regs (
    .clk                     (core_clk),
    .rst                     (core_rst),
    .reg_req                 (reg_req),
    .reg_write               (reg_write),
    .reg_addr                (reg_addr),
    .reg_wdata               (reg_wdata),
    .reg_size_ok             (reg_size_ok),
    .reg_ack                 (reg_ack),
    .reg_rdata               (reg_rdata),
    .reg_error               (reg_error),
    .cfg_rate                (cfg_rate),
    .cfg_burst               (cfg_burst),
    .cfg_enable              (cfg_enable),
    .cfg_srtt_init           (cfg_srtt_init),
    .cfg_srtt_load           (cfg_srtt_load),
    .cfg_replay_timeout      (cfg_replay_timeout),
    .cfg_replay_timeout_load (cfg_replay_timeout_load),
    .ev_grant                (grant_valid),
    .ev_grant_queue          (grant_queue),
    .ev_flit_sent            (flit_sent),
    .ev_flit_replayed        (flit_replayed),
    .ev_ack                  (word_valid && !word_nack),
    .ev_nack                 (word_valid && word_nack && !word_timeout),
    .ev_proto_error          (proto_error),
    .ev_timeout              (word_timeout),
    .st_srtt                 (srtt),
    .st_free_entries         (free_entries)
  );

  // ---------------------------------------------------------------
  // Pick loop and window
  // ---------------------------------------------------------------
  logic [NUM_QUEUES*RATE_BITS-1:0] queue_rate;
  logic                            window_load;
  logic [QUEUE_BITS-1:0]           window_queue;
  logic [LIMIT_BITS-1:0]           window_value;
  logic [2*NUM_QUEUES-1:0]         release_count;
  logic [1:0]                      release_total;
  logic                            credit_return;
  logic [STAMP_BITS-1:0]           grant_stamp;
  logic [STAMP_BITS-1:0]           cycle_count;
  logic                            sample_valid;
  logic [STAMP_BITS-1:0]           sample;

  ers_pick #(
    .NUM_QUEUES (NUM_QUEUES)
  ) u_pick (
    .clk           (core_clk),
    .rst           (core_rst),
    .cfg_rate      (cfg_rate),
    .cfg_burst     (cfg_burst),
    .cfg_enable    (cfg_enable),
    .qm_hoq_count  (qm_hoq_count),
    .window_load   (window_load),
    .window_queue  (window_queue),
    .window_value  (window_value),
    .queue_rate    (queue_rate),
    .release_count (release_count),
    .release_total (release_total),
    .credit_return (credit_return),
    .grant_valid   (grant_valid),
    .grant_queue   (grant_queue),
    .grant_stamp   (grant_stamp),
    .cycle_count   (cycle_count),
    .free_entries  (free_entries)
  );

  assign qm_deq_valid = grant_valid;
  assign qm_deq_queue = grant_queue;

  ers_window #(
    .NUM_QUEUES (NUM_QUEUES)
  ) u_window (
    .clk           (core_clk),
    .rst           (core_rst),
    .cfg_srtt_init (cfg_srtt_init),
    .cfg_srtt_load (cfg_srtt_load),
    .sample_valid  (sample_valid),
    .sample        (sample),
    .queue_rate    (queue_rate),
    .window_load   (window_load),
    .window_queue  (window_queue),
    .window_value  (window_value),
    .srtt          (srtt)
  );

  // ---------------------------------------------------------------
  // Ack, release and replay control
  // ---------------------------------------------------------------
  logic [SEQ_BITS-1:0]   sent;
  logic [SEQ_BITS-1:0]   entered;
  logic [SEQ_BITS-1:0]   word_seq;
  logic [SEQ_BITS-1:0]   word_from;
  logic [SEQ_BITS-1:0]   acked;
  logic [SEQ_BITS-1:0]   release_at;
  logic                  advance;
  logic                  frozen;
  logic                  read_valid;
  logic [ENTRY_BITS-1:0] read_entry;
  logic                  replay_meta_read;
  logic [ENTRY_BITS-1:0] replay_meta_entry;
  logic [7:0]            blocked_banks;
  logic                  east_load;
  logic                  replay_valid;
  logic                  sample_skip;
  logic                  word_present;
  logic                  idle;
  logic                  expire;
  logic                  replaying;
  logic [1:0]            release_meta_read;
  logic [ENTRY_BITS-1:0] release_meta_entry [2];
  logic [META_BITS-1:0]  release_meta       [2];

  ers_ack u_ack (
    .clk          (core_clk),
    .rst          (core_rst),
    .ack_valid    (ack_valid),
    .ack_word     (ack_word[16:0]),
    .sent         (sent),
    .expire       (expire),
    .word_present (word_present),
    .idle         (idle),
    .word_valid   (word_valid),
    .word_nack    (word_nack),
    .word_seq     (word_seq),
    .word_from    (word_from),
    .acked        (acked),
    .word_timeout (word_timeout),
    .proto_error  (proto_error)
  );

  ers_replay_timer u_replay_timer (
    .clk          (core_clk),
    .rst          (core_rst),
    .timeout      (cfg_replay_timeout),
    .timeout_load (cfg_replay_timeout_load),
    .word_present (word_present),
    .judged       (word_valid),
    .idle         (idle),
    .replaying    (replaying),
    .expire       (expire)
  );

  ers_release #(
    .NUM_QUEUES (NUM_QUEUES)
  ) u_release (
    .clk           (core_clk),
    .rst           (core_rst),
    .acked         (acked),
    .word_valid    (word_valid),
    .word_nack     (word_nack),
    .word_from     (word_from),
    .sample_skip   (sample_skip),
    .cycle_count   (cycle_count),
    .blocked_banks (blocked_banks),
    .meta_read     (release_meta_read),
    .meta_entry    (release_meta_entry),
    .meta_data     (release_meta),
    .release_at    (release_at),
    .release_count (release_count),
    .release_total (release_total),
    .sample_valid  (sample_valid),
    .sample        (sample)
  );

  ers_replay u_replay (
    .clk           (core_clk),
    .rst           (core_rst),
    .word_valid    (word_valid),
    .word_nack     (word_nack),
    .word_seq      (word_seq),
    .word_from     (word_from),
    .entered       (entered),
    .release_at    (release_at),
    .enable        (advance),
    .frozen        (frozen),
    .read_valid    (read_valid),
    .read_entry    (read_entry),
    .meta_read     (replay_meta_read),
    .meta_entry    (replay_meta_entry),
    .blocked_banks (blocked_banks),
    .east_load     (east_load),
    .replay_valid  (replay_valid),
    .replaying     (replaying),
    .sample_skip   (sample_skip)
  );

  // ---------------------------------------------------------------
  // West input and header stage
  // ---------------------------------------------------------------
  logic                 new_advance;
  logic                 header_valid;
  logic [FLIT_BITS-1:0] header_data;
  logic [META_BITS-1:0] header_meta;
  logic                 meta_write;

  assign new_advance = advance && !frozen;

  ers_ingress u_ingress (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .qm_flit_valid (qm_flit_valid),
    .qm_flit_ready (qm_flit_ready),
    .qm_flit_data  (qm_flit_data),
    .qm_flit_desc  (qm_flit_desc[DESC_BITS-1:0]),
    .grant_valid   (grant_valid),
    .grant_queue   (grant_queue),
    .grant_stamp   (grant_stamp),
    .credit_return (credit_return),
    .advance       (new_advance),
    .freeze        (frozen),
    .header_valid  (header_valid),
    .header_data   (header_data),
    .header_meta   (header_meta),
    .meta_write    (meta_write)
  );

  // ---------------------------------------------------------------
  // Memories
  // ---------------------------------------------------------------
  logic                 buffer_write;
  logic [FLIT_BITS-1:0] read_data;
  logic [META_BITS-1:0] replay_meta;

  assign buffer_write = new_advance && header_valid;

  ers_meta_store u_meta_store (
    .clk           (core_clk),
    .rst           (core_rst),
    .write_enable  (meta_write),
    .write_entry   (header_meta[ENTRY_BITS-1:0]),
    .write_data    (header_meta),
    .replay_read   (replay_meta_read),
    .replay_entry  (replay_meta_entry),
    .replay_meta   (replay_meta),
    .release_read  (release_meta_read),
    .release_entry (release_meta_entry),
    .release_meta  (release_meta)
  );

  ers_replay_buffer u_replay_buffer (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .write_load  (buffer_write),
    .write_entry (header_meta[ENTRY_BITS-1:0]),
    .write_data  (header_data),
    .advance     (advance),
    .read_valid  (read_valid),
    .read_entry  (read_entry),
    .read_data   (read_data)
  );

  // ---------------------------------------------------------------
  // Middle and east stations
  // ---------------------------------------------------------------
  // Both carry the 48 live header bits. The top 16 are zero and are added
  // at the output stage.
  localparam int CARRY_BITS = FLIT_BITS + 48;
  // Each station has one clock gate for each slice group of the replay
  // buffer, whose 128 bits its flops follow along the band, and one for the
  // header bits (ers_sliced_station).
  localparam int SLICE_BITS = FLIT_BITS / 4;

  logic                  middle_valid_q;
  logic [CARRY_BITS-1:0] middle_q;
  logic [47:0]           replay_header;
  logic [CARRY_BITS-1:0] east_q;

  ers_sliced_station #(
    .WIDTH      (CARRY_BITS),
    .GROUP_BITS (SLICE_BITS)
  ) u_middle_station (
    .clk     (core_clk),
    .scan_en (scan_en),
    .enable  (buffer_write),
    .d       ({header_meta[47:0], header_data}),
    .q       (middle_q)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      middle_valid_q <= 1'b0;
    end else if (new_advance) begin
      middle_valid_q <= header_valid;
    end
  end

  assign replay_header = {replay_meta[47:F_REPLAY+1], 1'b1, replay_meta[F_REPLAY-1:0]};

  ers_sliced_station #(
    .WIDTH      (CARRY_BITS),
    .GROUP_BITS (SLICE_BITS)
  ) u_east_station (
    .clk     (core_clk),
    .scan_en (scan_en),
    .enable  (east_load),
    .d       ({replay_header, read_data}),
    .q       (east_q)
  );

  // ---------------------------------------------------------------
  // Output stage
  // ---------------------------------------------------------------
  ers_egress u_egress (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .new_valid      (middle_valid_q && !frozen),
    .new_data       (middle_q[FLIT_BITS-1:0]),
    .new_header     ({16'd0, middle_q[FLIT_BITS +: 48]}),
    .replay_valid   (replay_valid),
    .replay_data    (east_q[FLIT_BITS-1:0]),
    .replay_header  ({16'd0, east_q[FLIT_BITS +: 48]}),
    .advance        (advance),
    .mac_flit_valid (mac_flit_valid),
    .mac_flit_ready (mac_flit_ready),
    .mac_flit_data  (mac_flit_data),
    .mac_flit_hdr   (mac_flit_hdr),
    .sent           (sent),
    .entered        (entered),
    .flit_sent      (flit_sent),
    .flit_replayed  (flit_replayed)
  );

  // ---------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------
  // An entry is written only after the release engine has passed the flit
  // that held it before.
  always_ff @(posedge core_clk) begin
    if (!core_rst) begin
`ifndef SYNTHESIS
      // Checked from the first reset on, since random starts fire them earlier
      static logic reset_seen = 1'b0;

      if ($past(core_rst))
        reset_seen = 1'b1;

      if (reset_seen) begin
        entry_free_when_written: assert (!meta_write || (header_meta[F_SEQ +: SEQ_BITS] - release_at) < SEQ_BITS'(ENTRIES));
      end
`endif
    end
  end

  // ---------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------
  // Chains are stitched after synthesis. Until then scan_out is held low.
  logic unused_inputs;

  assign scan_out      = '0;
  assign unused_inputs = ^{scan_in, qm_flit_desc[63:DESC_BITS], ack_word[31:17], replay_meta[63:48], replay_meta[F_REPLAY]};

endmodule
